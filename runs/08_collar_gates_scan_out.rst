.. ----------------------------------------------------------------------------
.. 08_collar_gates_scan_out.rst
.. Collar gates mapped on their own, scan-out gates, from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================================
Run 08: collar gates mapped on their own and scan-out gates
=====================================================================

1 Run
=====

Runs 05 to 07 met sign-off but missed two of the project's own checks:

- ``macro_pins``: 3 of 3,590 SRAM inputs had two gates of test logic
  before the pin, because ABC folded the collar multiplexer into the
  address logic in front of it, through the kept wires on both sides.
- ``xprop``: ``scan_out`` was unknown after reset, because the chains ended
  on flops whose synchronous clear came from other terms than the core
  reset (``u_mbist.element[0]``, the rule-stage fail flags).

Commit ``9f6ca36`` changed two things, and a fresh clone of it ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build
folder, beside run 07 on the same machine:

- Synthesis runs the flow's script through ``flow/synth.tcl``, which maps
  the 3,590 collar multiplexers (the fine-grained multiplexers whose select
  is a wrapper's ``collar_sel`` register) onto one ``AO22x2`` each by
  ``flow/collar_map.v`` before ABC runs. ABC then maps the logic on either
  side and cannot fold the gate in. A first try that mapped the
  multiplexers in an ABC pass of their own gave an inverter on the
  functional value and an OAI21 per input, two gates in the functional
  path; it was not used.
- ``flow/scan.tcl`` puts an AND of each chain's last flop with ``scan_en``
  on ``scan_out``, so that the port is low outside shift, and no longer
  moves the chain ends onto flops with a synchronous clear.

2 Results
=========

The synthesized netlist has 49,895 cells, 2,395 more than before (the
AND-OR gates and the select inverters), and 53.1% utilization at the
floorplan. The stage figures are given in the following table, in ps.

================================ ======================
Stage figure                     Run 08
================================ ======================
Placement, func SS, ideal clocks +0.4
Clock tree after repair, SS      +9.4
Hold buffers, clock tree FF      2,998
Global route after repair, SS    +12.3
Global route hold buffers, FF    205
Detailed route                   0 violations, 56 minutes (beside run 07)
Cells, utilization               56,862, 55.3%
================================ ======================

The sign-off command failed two checks:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 16 ports meet logic with no buffer or pad
                 between: scan_out[0], scan_out[10], scan_out[11], ...
    FAIL  slack        52 of 54 items passed
            fail output_setup/func/SS: -0.053724 ns (at least 0), ctl_rst_n
                 to axi_rvalid; 5 of 88 endpoints miss, by 0.1833 ns in all
            fail output_setup/mbist/SS: -0.053724 ns (at least 0), ...

Size, placement, structure, design, grid, equivalence, crossings, LVS,
bench, parasitics, corners and coverage passed before the run was stopped
during DRC and mutants, once the two misses were known.

The project's own checks on the routed netlist all passed: ``macro_pins``
with at most one gate of test logic on every input of all 23 macros,
``xprop`` with every control output known after reset, ``scan_out``
included, 16 chains of at most 709 flops that all shift through the
scan-out gates, SLVT 8.7%, idle power 5.9%, and skew 78.0 ps at SS and
57.1 ps at FF, the latest pin being a ``collar_sel`` register of rule
stage 6 (limit 80 ps).

3 Diagnosis
===========

- ``port_buffers``: the scan-out gate had replaced the port buffer of
  ``scan_out``, and sign-off wants a buffer between each port and logic.
- ``output_setup``: the path from ``ctl_rst_n`` to ``axi_rvalid`` and four
  other AXI outputs is combinational. It passes the hold buffers that the
  input's register paths need (an HB4xp67 of 145 ps at SS) before the port
  buffer, and missed by 53.7 ps. Run 07's placement met it.

4 Changes
=========

Commit ``11ad5fb``:

- The scan-out gate drives the port buffer instead of replacing it.
- The ECO stage's slow-corner session, now ``flow/eco_fast.tcl`` and run
  once per mode, also takes the setup misses: on each path under 2 ps of
  slack, the cell with the longest delay that has a faster threshold
  flavour moves to it. On run 08's routed database it took ``func`` from
  -53.7 to +9.4 ps with 8 swaps (``hold12087`` from RVT to SLVT, the input
  and output buffers to SLVT, one NOR2 to LVT). The hold sessions leave
  these cells as they are.

Run 09 takes both from a clean checkout.
