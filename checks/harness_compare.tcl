# ----------------------------------------------------------------------------
# harness_compare.tcl
# Flat against model slack at every harness register
# ----------------------------------------------------------------------------

# Arguments: bound in ps, then one or more views, each a list of name,
# flat slack file, model slack file and the checks compared (setup, hold).
# Example: tclsh checks/harness_compare.tcl 3 {func_SS flat.txt model.txt {setup hold}}

lassign $argv bound
set views [lrange $argv 1 end]
set failed 0

proc fail {text} {
  puts "FAIL $text"
  set ::failed 1
}

# Every miss goes to the list file, the first 20 of a view to the log.
set miss_file [expr {[info exists ::env(HARNESS_MISSES)] ? $::env(HARNESS_MISSES) : "/dev/null"}]
set miss_list [open $miss_file w]

proc read_slacks {file} {
  if {![file exists $file]} {
    fail "harness: no slack file at $file"
    return {}
  }
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] != 7} {
      fail "harness: unparsed line in $file: $line"
      continue
    }
    lassign $fields transition load mode direction pin setup hold
    foreach value [list $transition $load $setup $hold] {
      if {$value ni {unconstrained constant} && ![string is double -strict $value]} {
        fail "harness: unparsed value in $file: $line"
      }
    }
    dict set slacks [list $transition $load $direction $pin] [dict create setup $setup hold $hold]
  }
  close $handle
  if {[dict size $slacks] == 0} {
    fail "harness: no slacks in $file"
  }
  return $slacks
}

if {![string is double -strict $bound] || [llength $views] == 0} {
  fail "harness: usage is harness_compare.tcl BOUND {NAME FLAT MODEL CHECKS} ..."
  exit 2
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set summary {}
foreach view $views {
  lassign $view name flat_file model_file checks
  set flat  [read_slacks $flat_file]
  set model [read_slacks $model_file]
  if {[dict size $flat] == 0 || [dict size $model] == 0} {
    fail "harness:$name not compared"
    continue
  }

  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      fail "harness:$name register [lrange $key 2 3] is in the model view only"
    }
  }

  set registers {}
  set untimed {}
  set worst {}
  set misses 0
  foreach key [dict keys $flat] {
    lassign $key transition load direction pin
    if {![dict exists $model $key]} {
      fail "harness:$name register $direction $pin is in the flat view only"
      continue
    }
    dict set registers "$direction $pin" 1
    foreach check $checks {
      set flat_slack  [dict get $flat $key $check]
      set model_slack [dict get $model $key $check]
      # A check untimed in both views counts only where the block pin is
      # held constant in the flat view. The model cannot know the constant.
      if {$flat_slack eq "constant" && $model_slack in {unconstrained constant}} {
        dict set untimed "$direction $pin $check" 1
        continue
      }
      if {$flat_slack eq "unconstrained" && $model_slack in {unconstrained constant}} {
        fail "harness:$name $check $direction $pin at clock ${transition} ps, load $load fF is timed in neither view and is not held constant"
        puts $miss_list "$name $check $direction $pin $transition $load $flat_slack $model_slack untimed"
        incr misses
        continue
      }
      if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
        fail "harness:$name $check $direction $pin at clock ${transition} ps, load $load fF is timed in one view only (flat $flat_slack, model $model_slack)"
        puts $miss_list "$name $check $direction $pin $transition $load $flat_slack $model_slack one-view"
        incr misses
        continue
      }

      # A positive gap is a model more optimistic than the block.
      set gap [expr {$model_slack - $flat_slack}]
      if {$worst eq "" || abs($gap) > abs([lindex $worst 0])} {
        set worst [list $gap $check $direction $pin $transition $load $flat_slack $model_slack]
      }
      if {abs($gap) > $bound} {
        incr misses
        puts $miss_list [format "%s %s %s %s %s %s %.2f %.2f %+.2f" $name $check $direction $pin $transition $load \
          $flat_slack $model_slack $gap]
        if {$misses <= 20} {
          fail [format "harness:%s %s %s %s at clock %s ps, load %s fF, flat %.2f, model %.2f, gap %+.2f ps" \
            $name $check $direction $pin $transition $load $flat_slack $model_slack $gap]
        }
      }
    }
  }
  if {$misses > 20} {
    fail "harness:$name [expr {$misses - 20}] more gaps above $bound ps not listed"
  }

  if {$worst eq ""} {
    fail "harness:$name no register compared"
    continue
  }
  lassign $worst gap check direction pin transition load
  set line [format "harness:%s %d registers, %s, %d misses, worst gap %+.2f ps (%s %s %s, clock %s ps, load %s fF), %d untimed" \
    $name [dict size $registers] [join $checks " and "] $misses $gap $check $direction $pin $transition $load [dict size $untimed]]
  if {$misses == 0} {
    puts "PASS $line"
  } else {
    fail $line
  }
}

close $miss_list
exit $failed
