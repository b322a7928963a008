# ----------------------------------------------------------------------------
# eco_apply.tcl
# Routed database with the ECO's threshold swaps
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

set swaps $build_dir/eco_swaps.txt
read_db $build_dir/5_2_route.odb
source flow/eco_swaps.tcl
write_db $build_dir/5_3_eco.odb
