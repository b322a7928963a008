# ----------------------------------------------------------------------------
# harness_selftest.tcl
# Passing register choice and one arc edit
# ----------------------------------------------------------------------------

# pick CHECK BOUND FLAT MODEL LIBERTY prints the first input whose register
# passes and that starts no combinational arc of the model.
# edit CHECK PIN DELTA MODEL OUTPUT writes the model with the pin's
# constraint arc moved by DELTA ps, rise and fall, scalar or table.
lassign $argv command check

# ----------------------------------------------------------------------------
# Passing register
# ----------------------------------------------------------------------------

if {$command eq "pick"} {
  lassign $argv - - bound flat_file model_file liberty_file

  # A register that also drives a path through the block, such as rst_n to
  # key_ready, takes its slack from the worse of the two, which can hide an
  # edited constraint arc.
  set handle [open $liberty_file]
  set liberty [read $handle]
  close $handle
  set through {}
  foreach {- related} [regexp -all -inline {related_pin : "([^"]+)" ;\s*timing_sense : \S+ ;\s*timing_type : combinational} $liberty] {
    lappend through $related
  }
  foreach {- related} [regexp -all -inline {related_pin : "([^"]+)" ;\s*timing_type : combinational} $liberty] {
    lappend through $related
  }
  set column [dict get {setup 5 hold 6} $check]
  foreach file [list $flat_file $model_file] side {flat model} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      set fields [regexp -inline -all {\S+} $line]
      if {[lindex $fields 3] ne "in"} continue
      dict lappend slacks([lindex $fields 4]) $side [lindex $fields $column]
    }
    close $handle
  }
  foreach name [lsort -dictionary [array names slacks]] {
    set flat_slacks  [dict get $slacks($name) flat]
    set model_slacks [dict get $slacks($name) model]
    set figures [concat $flat_slacks $model_slacks]
    if {"unconstrained" in $figures || "constant" in $figures || $name in $through} continue
    set passes 1
    foreach a $flat_slacks b $model_slacks {
      if {abs($a - $b) > $bound} {
        set passes 0
      }
    }
    if {$passes} {
      puts $name
      exit 0
    }
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Arc edit
# ----------------------------------------------------------------------------

lassign $argv - - pin delta model_file output_file
set handle [open $model_file]
set text [read $handle]
close $handle

set pin_start [string first "pin ($pin)" $text]
set type_at   [string first "timing_type : ${check}_rising" $text $pin_start]
set next_pin  [string first "pin (" $text [expr {$pin_start + 1}]]
if {$pin_start < 0 || $type_at < 0 || ($next_pin >= 0 && $type_at > $next_pin)} {
  puts "no ${check}_rising arc on $pin"
  exit 1
}

# Timing group around the arc
set group_start [string last "timing ()" $text $type_at]
set depth 0
for {set at [string first "\{" $text $group_start]} {$at < [string length $text]} {incr at} {
  set character [string index $text $at]
  if {$character eq "\{"} {
    incr depth
  } elseif {$character eq "\}" && [incr depth -1] == 0} {
    break
  }
}
set group [string range $text $group_start $at]

# Every number inside the group's values
set edited ""
set rest $group
while {[regexp -indices {values \(([^)]*)\)} $rest -> span]} {
  lassign $span first last
  append edited [string range $rest 0 [expr {$first - 1}]]
  set values [string range $rest $first $last]
  foreach number [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $values] {
    lappend moved [format %.4f [expr {$number + $delta}]]
  }
  set index 0
  set values [regsub -all -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $values "\x01"]
  while {[set at_mark [string first "\x01" $values]] >= 0} {
    set values [string replace $values $at_mark $at_mark [lindex $moved $index]]
    incr index
  }
  set moved {}
  append edited $values
  set rest [string range $rest [expr {$last + 1}] end]
}
append edited $rest

set handle [open $output_file w]
puts -nonewline $handle [string replace $text $group_start $at $edited]
close $handle
