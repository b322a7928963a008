# ----------------------------------------------------------------------------
# harness_route.tcl
# Pin access of the LEF abstract, routed from harness registers
# ----------------------------------------------------------------------------

set work         $::env(HARNESS_BUILD)
set abstract     $::env(BLOCK_LEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set route_dir    $work/route
file mkdir $route_dir

proc give_up {reason} {
  puts "FAIL harness-route: $reason"
  exit 2
}

foreach file [list $abstract $::env(HARNESS_NETLIST)] {
  if {![file exists $file]} {
    give_up "no file at $file"
  }
}

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract

foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE}_RVT_SS_nldm_*.lib*] {
  read_liberty $lib
}

read_verilog $::env(HARNESS_NETLIST)
link_design orchid_pcl_harness

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block stands fixed in the middle with 32.4 um of harness on every
# side, enough for a column of registers before each pin group.
set block      [[ord::get_db_block] findInst u_block]
set block_size [list [ord::dbu_to_microns [[$block getMaster] getWidth]] [ord::dbu_to_microns [[$block getMaster] getHeight]]]
set margin     32.4
set die_width  [expr {[lindex $block_size 0] + 2 * $margin}]
set die_height [expr {[lindex $block_size 1] + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl

place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density 0.6 -skip_io
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every signal pin of the block must be reached. A pin without an access
# point stops the detailed router with an error, which fails the check.
global_route -congestion_iterations 50 -congestion_report_file $route_dir/congestion.rpt
if {[catch {detailed_route -output_drc $route_dir/drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  give_up "detailed route stopped, $message"
}

write_db $route_dir/harness_route.odb

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set block_pins 0
set open_pins 0
foreach iterm [$block getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  incr block_pins
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr open_pins
    puts "FAIL harness-route: [$iterm getName] has no routed wire"
  }
}

set violations 0
if {[file exists $route_dir/drc.rpt]} {
  set handle [open $route_dir/drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
} else {
  give_up "no router DRC report at $route_dir/drc.rpt"
}

set summary [format "%d block pins routed of %d, %d router DRC violations" \
  [expr {$block_pins - $open_pins}] $block_pins $violations]
if {$open_pins == 0 && $violations == 0 && $block_pins > 0} {
  puts "PASS harness-route: $summary"
} else {
  puts "FAIL harness-route: $summary"
  exit 1
}
