# ----------------------------------------------------------------------------
# buffer.tcl
# Hold buffer in front of one endpoint pin, and buffer at an input port
# ----------------------------------------------------------------------------

# insert_buffer appends a counter to the names that it is given, so the
# buffer and its net are renamed to the planned names.
proc hold_buffer {pin master name} {
  set inst [insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins $pin -buffer_name $name \
              -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $inst]
  set net  [[$inst findITerm Y] getNet]
  $inst rename $name
  $net rename ${name}_net
  return $inst
}

# Buffer at an input port, in front of every load of the port's net, so that
# the port's net inside the block is a short stub to one buffer input.
proc port_buffer {port master name} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {![llength $loads]} {
    error "eco: input port $port drives no pin"
  }
  return [hold_buffer $loads $master $name]
}
