# ----------------------------------------------------------------------------
# boundary.tcl
# Boundary path figures of the flat block or its model
# ----------------------------------------------------------------------------

# VIEW is flat (routed database and SPEF) or model (the early and late
# Liberty models in a wrapper). Both views get the same boundary: clk ideal
# at the pin, 20 ps at every input, 4 fF on every output, no uncertainty,
# delays of 0 against clk. The flat view takes the project's clocks and
# derates, and writes the wrapper that the model view reads.
set view   $::env(VIEW)
set mode   $::env(MODE)
set corner $::env(CORNER)
set work   $::env(WORK)
set figure_file $work/${view}_${mode}_$corner.txt
file mkdir $work
file delete $figure_file

proc give_up {reason} {
  puts "FAIL boundary:$::view:$::mode:$::corner - $reason"
  exit 2
}

set period [dict get {func 943 mbist 943 shift 10000} $mode]
set side   [dict get {SS max FF min} $corner]

# Paths by edge: a key input to its first register, a result register to
# its port, AXI in and out, the core reset through key_ready, the MBIST
# pins and scan_in to the chain head.
set paths [dict get {
  func {
    {west  key_data[103] setup}
    {west  key_data[103] hold}
    {west  key_valid     setup}
    {west  key_ready     output}
    {east  res_valid     output}
    {east  res_action[0] output}
    {north axi_wdata[0]  setup}
    {north axi_wdata[0]  hold}
    {north axi_awvalid   setup}
    {north axi_rdata[0]  output}
    {north axi_bvalid    output}
    {north rst_n         through key_ready}
    {south mbist_start   setup}
    {south mbist_done    output}
  }
  mbist {
    {west  key_data[103] setup}
    {west  key_data[103] hold}
    {east  res_valid     output}
    {north axi_wdata[0]  setup}
    {north axi_rdata[0]  output}
    {north rst_n         through key_ready}
    {south mbist_start   setup}
    {south mbist_done    output}
  }
  shift {
    {south scan_in[0]    setup}
    {south scan_in[0]    hold}
    {south scan_in[15]   setup}
    {south scan_out[0]   output}
  }
} $mode]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
  foreach file [list $::env(ODB) $::env(SPEF)] {
    if {![file exists $file]} {
      give_up "no file at $file"
    }
  }
  set kit_corners [list $corner]
  source flow/kit.tcl
  read_db $::env(ODB)

  set core_period   $period
  set control_clock [dict get {func ctl_clk mbist ctl_clk shift clk} $mode]
  set ::clock_tree_built 1
  source constraints/clocks.tcl

  # In shift the scan enables of the flops and scan-out gates are held at 1,
  # not scan_en itself, because OpenSTA passes no clock edge through an ICG
  # whose test enable is held at 1.
  if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$mode eq "mbist"} {
    set collar_select [get_cells -filter "ref_name =~ *DF*" {u_mbist.test_sel* *.collar_sel*}]
    set_case_analysis 0 [get_pins -of_objects $collar_select -filter "name == QN"]
  }
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
    set_case_analysis 1 [get_pins scan_out_gate_*/B]
  }

  # Wrapper with the block's ports, buses whole
  set buses {}
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set out [open $work/wrapper_${mode}_$corner.v w]
  puts $out "module orchid_pcl_wrapper ([join [lsort [dict keys $buses]] {, }]);"
  foreach base [lsort [dict keys $buses]] {
    set indices [dict get $buses $base]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $out "  [dict get $directions $base] $range$base;"
  }
  puts $out "  orchid_pcl u_block ([join [lmap base [lsort [dict keys $buses]] {format ".%s(%s)" $base $base}] {, }]);"
  puts $out "endmodule"
  close $out
} else {
  set wrapper $work/wrapper_${mode}_$corner.v
  foreach file [list $::env(MODEL_EARLY) $::env(MODEL_LATE) $wrapper] {
    if {![file exists $file]} {
      give_up "no file at $file"
    }
  }

  # The early model times the min paths and the late model the max paths.
  read_liberty -min $::env(MODEL_EARLY)
  read_liberty -max $::env(MODEL_LATE)
  read_verilog $wrapper
  link_design orchid_pcl_wrapper

  # The clock is propagated as at a routed top. With an ideal clock the timer
  # takes the model's insertion off the clk pin, so that the block's
  # registers sit at the ideal edge.
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty 0 [all_clocks]
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
set_output_delay 0 -clock clk [all_outputs]

# The parasitics come after the loads, which are otherwise timed wrongly.
if {$view eq "flat"} {
  read_spef $::env(SPEF)
}

proc ps {time} {
  return [sta::time_sta_ui $time]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Outputs come first, while no input has a delay, so that every arrival at
# an output is launched by clk. Clock to output is the slow corner's latest
# arrival and the fast corner's earliest.
set figures {}
set ends_at {}
foreach path $paths {
  lassign $path edge port kind
  if {$kind ne "output"} continue
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    dict set figures "$port output" [ps [$end data_arrival_time]]
    dict set ends_at "$port output" [get_full_name [[[$end path] start_path] pin]]
  }
}

# Setup is the time before the clk edge at the pin by which the data must
# settle, and hold the time after it for which it must stay.
foreach path $paths {
  lassign $path edge port kind target
  if {$kind eq "output"} continue
  set_input_delay 0 -clock clk [get_ports $port]
  if {$kind eq "through"} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_ports $target] -path_delay $side]
    if {[llength $ends]} {
      dict set figures "$port through" [ps [[lindex $ends 0] data_arrival_time]]
    }
    continue
  }
  set check_side [dict get {setup max hold min} $kind]
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $check_side \
                 -group_path_count 100 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set slack [ps [$end slack]]
    set figure [expr {$kind eq "setup" ? $period - $slack : -$slack}]
    if {![dict exists $figures "$port $kind"] || $figure > [dict get $figures "$port $kind"]} {
      dict set figures "$port $kind" $figure
      dict set ends_at "$port $kind" [get_full_name [$end pin]]
    }
  }
}

set out [open $figure_file w]
foreach path $paths {
  lassign $path edge port kind target
  set key "$port $kind"
  set value [expr {[dict exists $figures $key] ? [format %.1f [dict get $figures $key]] : "missing"}]
  puts $out [format "%-6s %-14s %-8s %-10s %s" $edge $port $kind [expr {$target eq "" ? "-" : $target}] $value]
}
close $out
dict for {key pin} $ends_at {
  puts "boundary: $key at $pin"
}
puts "boundary: $view $mode $corner, [dict size $figures] of [llength $paths] figures in $figure_file"
