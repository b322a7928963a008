.. ----------------------------------------------------------------------------
.. integration.rst
.. Orchid-PCL integration notes for the line card top
.. ----------------------------------------------------------------------------

============================
Orchid-PCL integration notes
============================

1 Block
=======

Orchid-PCL is a flat hard block in ASAP7 with 23 SRAM macros, and the line
card top holds four, one for each 400GbE port. Its outline is a 2:1 rectangle
of 410.40 x 205.20 um, fixed at RTL freeze. The key link is on the west edge
and abuts the parser, the result link is on the east edge, clocks, resets and
AXI4-Lite are on the north edge, and scan and MBIST are on the south edge.
Ports and registers are specified in the Orchid-PCL interface datasheet.

2 Clocks
========

``clk`` enters at the centre of the north edge. Every port budget counts from
the block's mean clock arrival at its registers, so the top must balance its
own registers on the key, result and AXI4-Lite links to that arrival, which
the timing model gives.

The control clock is made inside the block by a clock gate that stands beside
the ``ctl_clk_en`` pin. The top drives ``ctl_clk_en`` from a register on
``clk``, high in every other core cycle in ``func`` and ``mbist``, with an
input delay of at most half the core period. A control clock edge is the
``clk`` edge that ends a cycle in which ``ctl_clk_en`` was high. The AXI
master must be clocked on that same phase, because the AXI4-Lite ports are
timed against ``ctl_clk`` with 940 ps each way. In ``shift`` the gate is held
open by ``scan_en`` and ``ctl_clk_en`` has no effect.

3 Resets
========

Both resets are synchronous and active low, and the block has no reset
synchronizer. The top must deliver ``rst_n`` synchronous to ``clk`` and
``ctl_rst_n`` synchronous to the control clock phase.

``rst_n`` enters at the north-west corner, beside the key link, with an input
delay of at most 300 ps. It gates ``key_ready`` combinationally, so the top
should drive it from a register near that corner.

``ctl_rst_n`` must be asserted together with the AXI master's reset and held
low across at least one control clock edge, with ``ctl_clk_en`` toggling. At
power-up both resets are asserted together for at least one control clock
cycle.

4 Port budgets
==============

The budgets by edge are summarised in the following table. The full table,
with the driver and load of every port group, is in section 7 (Port budgets)
of the Orchid-PCL design specification.

====== ================================================ ===========================
Edge   Ports                                            Maximum delay
====== ================================================ ===========================
West   ``key_*``                                        380 ps in and out
East   ``res_*``                                        425 ps out
North  ``axi_*`` (on ``ctl_clk``)                       940 ps in and out
North  ``ctl_clk_en``, ``rst_n``, ``ctl_rst_n``         471.5, 300 and 600 ps in
South  ``scan_*``, ``mbist_*``                          Half the ``clk`` period
====== ================================================ ===========================

The block assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each
output. The minimum delay on every port is 0.

5 Power
=======

The block's supply pins are its M9 straps, 1.8 um wide at a pitch of 10.8 um
for each rail, with VDD and VSS alternating. The line card's bumps are not
known yet, so the block's IR analysis assumes 16 um square bump pads at a
pitch of 50 um for each rail, with the VSS array offset by half a pitch in
both directions and the whole array centred on the die. This gives 32 bumps
for each rail. Each rail is fed at every point of its own M9 straps under its
pads, spaced one strap width apart. If the top places its bumps differently or
feeds the block more sparsely, the block's drop must be analysed again with
the real feed points, which the flow's bump_sources.py generates from the bump
pitch, pad size and array origin.

The requirement's 3% of static drop per rail is the whole share of this flat
block, from its M9 straps to its cells and macro pins. The drop in the top's
own grid and bumps adds to it, so the top must budget that drop separately.
The sign-off analysis adds the requirement's figure for each macro (75 mW
for the 23 macros) to the macros' own power from their Liberty views at the
workload's activity. The macros came to 145 mW in run 03, so the analysed
load is higher than the requirement's and the figure errs on the safe side.

6 Test
======

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
of at most 800 flops each, with ``scan_en`` on the south edge. Shift runs at
``clk`` of 10 ns, and ``scan_en`` also opens every clock gate. Every scan
flop has only an inverted output, so each stage of a chain inverts. The chain
order file lists each chain's flops in shift order, and is built by make with
the other hand-off views.

MBIST is started by a rising edge on ``mbist_start`` or by a register write,
and reports on ``mbist_done`` and ``mbist_fail``. Its registers and the fail
mask are given in the Orchid-PCL interface datasheet, sections 3.1 and 3.4.
A run leaves every table cleared, so software must reload the tables and set
``LOOKUP_EN`` afterwards.

7 Hand-off views
================

The views handed to the top are given in the following table. Make builds
each of them from the repository.

========================= ===================================================
View                      Contents
========================= ===================================================
GDS                       Routed block with its macros
Netlist                   Scan-inserted netlist of the routed block
SDC                       One file for each mode (``func``, ``mbist``,
                          ``shift``)
LEF                       Abstract with pins, obstructions and the M9 supply
                          straps
Liberty                   Timing model at the SS and FF corners
SPEF                      Parasitics extracted from the routed block
Chain order               The 16 scan chains in shift order
========================= ===================================================

The SRAM views are typical only. Timing model figures on paths through a
macro rest on them with a 10% derate, and are estimates.

8 Not yet included
==================

The hand-off does not yet include the following:

- ATPG patterns. The top has the scan-inserted netlist and the chain order.
- A current map of the block for the top's own IR analysis.
- The line card's bump pitch, which replaces the 50 um assumption of
  section 5.
- Figures from a signed-off run. No view has been built from one yet.
