# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from cell rails to the M9 supply pins
# ----------------------------------------------------------------------------

source flow/kit.tcl
source flow/settings.tcl

read_db $build_dir/2_4_tapcell.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each connection climbs one layer, so no via stack leaves a wide pad on M6
# or M7, and the M7 straps stay under the deck's 640 nm width limit. The
# offsets are to strap centres. Both rails of the M8 and M9 mesh have a strap
# within 6 um of every core edge, so the edge SRAMs are fed from above.
# flow/bump_sources.py reads the M9 line for the sign-off IR sources, so rerun
# it whenever those straps change.
define_pdn_grid -name core_grid -voltage_domains CORE -pins [lindex $mesh_layers 1]

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.413
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.400 -starts_with GROUND
add_pdn_stripe -grid core_grid -layer M8 -width 1.8   -spacing 3.6   -pitch 10.8 -offset 0.500 -starts_with GROUND
add_pdn_stripe -grid core_grid -layer M9 -width 1.8   -spacing 3.6   -pitch 10.8 -offset 0.500 -starts_with GROUND

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default cut arrays break the deck's V6 to V8 spacing, so each
# connection above M5 gets its own cut pitch.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. M5 straps over
# each SRAM pick them up and join the core M6 straps above it.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE \
  -orient $macro_orients -halo [lrepeat 4 $macro_halo] -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.600

add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

pdngen

write_db $build_dir/2_floorplan.odb
