# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis: the flow's own script, with the SRAM collar multiplexers mapped
# in an ABC pass of their own
# ----------------------------------------------------------------------------

# One ABC pass over the whole design folded a few collar multiplexers into
# the address logic in front of them, so that those SRAM inputs had two gates
# of test logic before the pin (g_tree[0] inverted addr_in[5], g_tree[1]
# forward addr_in[7], g_tree[4] inverted addr_in[7] in runs 05 and 06). The
# kept wires on both sides of the multiplexer did not stop it, since ABC sees
# through them. Mapped by ABC on their own, the multiplexers came out as an
# inverter on the functional value and an OAI21, two gates in its path.
# Here each collar multiplexer is mapped onto one AND-OR gate by
# flow/collar_map.v before ABC runs, so ABC maps the logic on either side of
# it and cannot fold it in: the functional value passes one gate to the pin.
#
# The collar multiplexers are the fine-grained multiplexer cells whose select
# is a wrapper's collar_sel register: its kept wire, or the inverted output of
# the mapped flop, since the optimizer takes the select inverter away by
# swapping the multiplexer's inputs. Nothing else reads that register, and
# the count must equal the SRAM inputs other than clocks (3,590).

set collar_map [file join [file dirname $::env(SYNTH_SCRIPT)] collar_map.v]

proc collar_abc {args} {
  select -set collar c:*.collar_sel\$_DFF_P_ %co1 w:*.collar_sel %u %co1:+\$_MUX_\[S\] t:\$_MUX_ %i
  set count [lindex [tee -q -s result.string select -count @collar] 0]
  puts "collar_abc: $count collar multiplexers mapped onto AND-OR gates"
  if { $count != 3590 } {
    error "collar_abc: $count multiplexers read a collar_sel register, not 3590"
  }
  techmap -map $::collar_map @collar
  select -clear
  stock_abc {*}$args
}

# The flow's script imports the Yosys commands in its preamble, so the ABC
# command is wrapped as soon as that preamble has been read.
proc wrap_abc {command code result op} {
  if { [file tail [lindex $command end]] eq "synth_preamble.tcl" && [info commands ::stock_abc] eq "" } {
    rename ::abc ::stock_abc
    interp alias {} ::abc {} collar_abc
  }
}
trace add execution source leave wrap_abc

source $::env(SCRIPTS_DIR)/synth.tcl
