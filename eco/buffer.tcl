# ----------------------------------------------------------------------------
# buffer.tcl
# Hold buffer in front of one endpoint pin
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
