.. ----------------------------------------------------------------------------
.. 15_clock_tree_skew.rst
.. Run 15: clock tree repair for the skew target
.. ----------------------------------------------------------------------------

=============================================
Run 15: clock tree repair for the skew target
=============================================

1 Run
=====

Run 14's layout missed the specification's skew target over the flops and
the macro clock pins: the project's skew check read 98.4 ps at SS against
80 ps (58.7 ps at FF), where run 13 had read 75.5 ps. Run 15 traced the
miss to two causes in the clock tree stage (section 2), mended both in
``flow/cts.tcl`` (commit ``805a9c9``), and laid the block out again from
the clock tree on, with the margin ECO, the hand-off views and both
sign-off configurations after it.

Run 15 ran in one clone of ``805a9c9``. The stages up to placement were
kept from run 14's build, because their inputs are the same to the byte
(synthesis, floorplan and placement of commit ``545c332``); make checked
their stamps and did not run them. ``make cts NUM_CORES=8`` built the new
tree, and one script then ran ``make place-check cts-report final-report
margin-report handoff NUM_CORES=8``, ``make views`` and ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``. The times of its parts are given in
the following table.

=================================== ======== ==========
Part                                End      Time
=================================== ======== ==========
Clock tree and its hold repair      07:25    6 min
Place check, clock tree reports     07:33    4 min
Global route and its hold repair    07:39    6 min
Detailed route                      08:20    41 min
Flow ECO, final views, GDS          08:30    10 min
Final reports                       08:34    4 min
ECO plan, nine timing sessions      08:43    8 min
ECO edits and reroute               09:06    23 min
Before and after timing reports     09:12    6 min
Hand-off views and boundary paths   09:38    26 min
Sign-off, both configurations       11:06    1 h 28 min
=================================== ======== ==========

2 Cause of the skew miss
========================

The causes were read from run 14's routed database with its SPEF at SS, by
tracing the clock path to the earliest and the latest sinks, and by
listing the arrival at every SRAM clock pin with its driver chain. Both
ends of the spread were off the registers' own distribution, whose 1% and
99% points lay at 452.2 and 516.1 ps around a median of 489.4 ps.

Early end. The two earliest registers were ones that the tree builder had
hung on nets that also drive clock buffers, so that they sat above their
siblings in the tree. ``g_rule[4].u_stage.word[232]`` was a load of the
level-5 rule buffer ``clkbuf_5_26__f``, beside its leaf buffers, and was
moved with its copy buffer by the far-sink step: 430.1 ps, 20 ps ahead of
any other register. ``u_csr.stage_data[102]`` was a load of the root net
of ``ctl_clk``: 443.9 ps, against 469 to 521 ps for the leaf registers of
that clock.

Late end. Every SRAM has a clock buffer of its own, fed from the net one
level above the leaf net nearest its pin. The buffer stood beside the leaf
buffer of that net where that buffer lay within a cluster diameter (40 um)
of the pin, and at the pin otherwise. The forward SRAMs of tree stages 1 to
4 got buffers 29.1 to 38.8 um from the pin, which then drove the pin's
25 fF over that wire: 526.1 to 528.5 ps, 37 to 39 ps after the median
register and the four latest sinks of the block. The SRAMs whose buffer
stood at the pin arrived at 456.3 to 494.8 ps, within the registers'
spread, however long the wire ahead of the buffer.

The placement estimate of the clock tree stage could not have shown the
late SRAMs as they are: on run 14's tree it put the SRAM clock pins 23 to
91 ps later than extraction did, the more the longer their wires, against
31 ps at the median register. The estimate of the global route, read on run
14's database after global routing, stood 42 to 63 ps above extraction at
every SRAM clock pin and 50 ps at the median register, so run 15 was judged
at global route, while detailed routing ran.

3 Repair
========

Two steps of ``flow/cts.tcl`` changed, both after the tree builder:

- Stray registers. Below each clock gate, a register on a net that also
  drives clock buffers moves to the nearest net whose loads are registers
  alone, so that every register below a gate sits at leaf depth. On run
  15's placement these were four: ``g_rule[4].u_stage.word[232]`` (2.4 um
  from its new leaf buffer), ``u_csr.stage_data[102]`` (14.6 um),
  ``g_tree[5].u_stage.g_half[1].word[44]`` (11.1 um) and
  ``g_tree[0].u_stage.u_fwd_sram.collar_sel`` (30.1 um).
- SRAM clock buffers. Every SRAM clock buffer stands at its pin, 2.2 to
  3.1 um from it, still fed from the net one level above the nearest leaf
  net, so the long wire lies ahead of the buffer, where it carries only the
  buffer's input.

The tree builder, its settings, the far-sink step for the ungated registers
and the branch balance are as in run 14. The figures of the new tree at
each stage, over every register and SRAM clock pin, are given in the
following table. The stage figures are the flow's own reports, the global
route figure was read with the global route's parasitics, and the last two
rows are the skew check.

=============================================== ============== ==============
Stage and parasitics                            Run 14         Run 15
=============================================== ============== ==============
Tree built, placement estimate, SS              93.0 ps        64.9 ps
After repair, placement estimate, SS            93.2 ps        65.1 ps
Global route estimate, SS, all clocks           114.0 ps       73.4 ps
Routed base database, SPEF, SS, ``clk``         98.4 ps        65.5 ps
Routed base database, SPEF, FF, ``clk``         58.7 ps        57.7 ps
=============================================== ============== ==============

4 Base database and margin ECO
==============================

The base database reached GDS with 0 router violations after the fourth
pass of detailed routing (36 min), 57,414 cells at 55.3% utilization. The
flow's reports give its worst setup at SS as +5.5 ps in ``func`` and
``mbist`` (``scan_in[14]`` to ``g_tree[5].u_stage.g_half[1].word[33]``)
and its worst hold at FF as +4.3 ps in every mode
(``g_rule[2].u_stage.out[120]`` to ``g_rule[3].u_stage.slot_a[120]``).

The margin ECO planned 3 swaps and 276 hold buffers: ``scan_in_buffer_14``
to ``BUFx2`` SLVT, ``_67758_`` to ``NOR2x1`` LVT and ``_63069_`` to
``INVx1`` SLVT on the setup side, and 275 ``HB1xp67`` and one ``HB2xp67``
on the hold side. ``eco/apply.tcl`` rerouted the 552 touched nets::

    [INFO DRT-0199]   Number of violations = 298.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 3 swaps, 276 hold buffers, 0 port buffers, 276 fill cells removed, 1889 refilled, 552 nets rerouted

``eco/report.tcl`` counts the endpoints under +10 ps, setup at SS and hold
at FF, on each database with its SPEF. The counts and the worst slack are
given in the following table.

========= ================= ================= ================= =================
Mode      Setup SS, before  Setup SS, after   Hold FF, before   Hold FF, after
========= ================= ================= ================= =================
``func``  1, +5.5 ps        0, +11.4 ps       9, +4.3 ps        0, +11.6 ps
``mbist`` 1, +5.5 ps        0, +11.4 ps       9, +4.3 ps        0, +12.3 ps
``shift`` 0, +2,970.3 ps    0, +2,970.0 ps    9, +4.3 ps        0, +11.6 ps
========= ================= ================= ================= =================

The worst hold after the ECO ends at a macro pin, the write enable of tree
stage 5's forward SRAM (+11.6 ps in ``func`` and ``shift``), on the SRAM's
typical view; a macro input takes no buffer.

5 Sign-off
==========

The sign-off command judged the base database and then the ECO's, one after
the other because ``--record`` renews ``runs/signoff.csv`` for each, with
the own checks beside them. Both ended in SIGNOFF PASS::

    SIGNOFF PASS orchid_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS orchid_pcl_eco: 30 passed; not applicable: antenna, levels, faults, record

The make target itself returned an error, because the own check
``harness-check`` failed (section 6). The figures of the two databases, as
the sign-off command read them, are given in the following table.

=============================== ================== ==================
Figure                          Base database      ECO
=============================== ================== ==================
Setup at SS, ``func``           +5.5 ps            +11.4 ps
Setup at SS, ``mbist``          +5.5 ps            +11.4 ps
Setup at SS, ``shift``          +2,970.3 ps        +2,970.0 ps
Hold at FF, ``func``            +4.3 ps            +11.6 ps
Hold at FF, ``mbist``           +4.3 ps            +12.3 ps
Hold at FF, ``shift``           +4.3 ps            +11.6 ps
Hold at TT, ``func``            +14.6 ps           +22.4 ps
Port skew at TT, ``clk``        29.5 ps            29.5 ps
Port skew at TT, ``ctl_clk``    21.8 ps            21.8 ps
Clock-pin slew at TT            30.4 ps            30.4 ps
Cells added, resized, moved     --                 276, 3, 0
Nets rerouted                   --                 559
Placed cells                    57,414             57,690
Wire                            643,313 um         643,600 um
Vias                            587,316            588,746
Router and DRC violations       0                  0
Power at the workload           191.4 mW           191.4 mW
Static IR drop                  1.84%              1.84%
Line and branch coverage        100%, 100%         100%, 100%
Mutants caught                  93.3%              93.3%
=============================== ================== ==================

The own checks on the ECO's build passed but the boundary harness
(section 6). Skew over the flops and macro clock pins is 65.5 ps at SS
(453.6 ps at ``g_rule[5].u_stage.out[162]`` to 519.1 ps at
``g_rule[9].u_stage.word[0]``, macro clock pins 456.1 to 514.6 ps) and
57.6 ps at FF, against 80 ps; ``ctl_clk`` gives 34.9 and 30.7 ps. SLVT is
10.0% of 57,690 cells, idle power 5.8% of full load (1.396 against
24.082 mW), 16 chains of at most 709 flops all shift, every macro input has
at most one gate, and all 12 control outputs are known after reset. The
worst hold after the ECO, +11.6 ps at FF, ends at the write enable of tree
stage 5's forward SRAM, on the SRAM's typical view.

6 Hand-off views and the boundary harness
=========================================

``make handoff`` built the views of the ECO's database, and ``make views``
copied the LEF and the twelve models into ``views/``. The LEF is unchanged.
The boundary comparison of ``checks/boundary.tcl`` passed all 52 paths
within 0.1 ps. The insertion of the tree from the ``clk`` pin at 20 ps, as
the model script read it, is 335.3 to 451.7 ps at SS (mean 389.7 ps) and
215.5 to 301.7 ps at FF (mean 250.8 ps), against 301.3 to 446.5 ps and
198.2 to 287.1 ps in run 14. The delivered SDC now count the ports of
``func`` and ``mbist`` from ``g_rule[7].u_stage.out[47]`` on ``clk`` and
``u_csr.stage_data[131]`` on ``ctl_clk``, and those of ``shift`` from
``g_rule[8].u_stage.slot_a[8]``.

The boundary harness timed the routed block and its models among the
port registers. Its results are given in the following table, with each
gap as model slack less flat slack, beside run 14's.

========= ============== ============== =====================================================
View      Misses, run 14 Misses, run 15 Worst gap, run 15
========= ============== ============== =====================================================
func SS   212            300            +6.37 ps, hold of ``axi_wdata[4]``, 60 ps clock, 4 fF
func FF   136            276            -5.84 ps, setup of ``axi_wdata[11]``, 60 ps clock, 4 fF
mbist SS  212            300            +6.37 ps
mbist FF  136            276            -5.84 ps
shift SS  216            304            +6.37 ps
shift FF  136            280            -5.84 ps
========= ============== ============== =====================================================

The worst gaps are a little smaller than run 14's (+6.54 and -6.01 ps),
but more checks lie just over the bound of 3 ps, most of them on the
AXI4-Lite inputs between 3 and 4.6 ps; 38 checks in ``func`` and ``mbist``
(4 in ``shift``) are untimed in both views. The cause of the larger count
was not traced. The route trial of the LEF abstract passed::

    PASS harness-route: 306 block pins routed of 306, 0 router DRC violations

7 Not done or not met
=====================

The following parts failed, were not met or were not run.

- Run 15 is not one ``make signoff`` from an empty build folder: the stages
  up to placement were kept from run 14's build, whose inputs are the same,
  and the clock tree stage ran on its own before the script. The release
  run of release 1.1 is still not run.
- Only one repair of the tree was laid out; no second or third variant was
  tried, since the first met the target.
- The boundary harness still fails (section 6), with more misses than in
  run 14, and stands in ``signoff/pending``; the planned fix
  (``ECO_PORTS=yes``) was not run.
- The ``tail -2`` at the end of the sign-off target printed an error on
  this machine's ``tail`` with two files; it is a report line only.
- Integration-note figures that name an earlier run were not taken again.
