.. ----------------------------------------------------------------------------
.. 14_ctrl_repair_constants.rst
.. Run 14: CTRL repair and mode constants, laid out once
.. ----------------------------------------------------------------------------

=====================================================
Run 14: CTRL repair and mode constants, laid out once
=====================================================

1 Run
=====

Four defects were repaired together and laid out once, by a new run of the
flow with the margin ECO after it:

- A ``CTRL`` write of 0x3 while MBIST was pending or running got ``OKAY``,
  and one met by a core reset got ``OKAY`` and was lost or acted after the
  reset (commit ``7fbafc0``, testbench run ``ctrl_write``).
- The ``mbist`` constraints held every collar select on the functional
  side, because the select registers drive their complement on QN, so
  ``mbist`` timed the functional SRAM inputs and no collar test path.
- The ``shift`` constraints held ``scan_en`` at 1, and OpenSTA then passes
  no clock through a clock gate, so every session that read the file but
  the sign-off command found 11,306 of 11,363 sinks without a clock.

Run 14 built the base database from a fresh clone of commit ``545c332``
(RTL and constraints repaired) into an empty build folder with ``make
final NUM_CORES=8``. The clone then moved to commit ``7b7c589``, whose
flow stages up to GDS have the same inputs, so make kept them, and ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran the reports, the margin
ECO, the hand-off views, both sign-off configurations one after the other,
and the own checks beside them. The times of its parts are given in the
following table.

=================================== ======== ==========
Part                                End      Time
=================================== ======== ==========
Base database to GDS                02:02    1 h 23 min
Place, clock tree and final reports 02:54    12 min
ECO plan, nine timing sessions      03:06    12 min
ECO edits and reroute               03:32    26 min
Before and after timing reports     03:40    7 min
Hand-off views and boundary paths   04:00    20 min
Sign-off, both configurations       05:24    1 h 24 min
=================================== ======== ==========

The first ``make signoff`` stopped in the model sessions of the hand-off at
03:42, on ``check_setup -unclocked``, which is not a flag of OpenSTA's
``check_setup``. The flag was corrected in ``7b7c589`` and the command run
again, and every stage before the models was kept. The check itself was
later dropped (``ecc642c``), because ``check_setup -no_clock`` returned clean
with the old ``shift`` constraints too. The insertion step of the model
script already stops when no clock reaches a sink.

2 Checks of the repairs
=======================

The testbench run ``ctrl_write`` lands each ``CTRL`` write at a chosen
control edge W, with a ``STATUS`` read accepted at the same edge, and
checks the accept edges at the ports. On the RTL before the repair
(``15f8ac8``) it failed with one line for each of its 11 cases, among them::

    rst_n low at W - 6 to W + 4, CTRL = 0x1 at W = 2669: response 0, expected 2
    rst_n low at W + 1, CTRL = 0x1 at W = 3017: key_ready high from edge W + 3, LOOKUP_EN set
    running, CTRL = 0x3 at edge 7223: response 0, expected SLVERR
    last edge of the run, CTRL = 0x3 at edge 13841: response 0, expected SLVERR, mbist_done fell after the run, so a second run started

On the repaired RTL it passes at ``RULE_STAGES`` = 10, and at 6 in a
scratch copy with the package set to 6. The other runs of the testbench
hold case sets for N = 10 only, so they were not run at 6.

The place check (``flow/report_place.tcl``, in CI) now judges
``check_setup`` in ``shift``, and in ``mbist`` it requires every macro
input but the clock to be timed from the sequencer and no functional
register or key or AXI input to reach one. On this run's placed database
the results are given in the following table.

============ ====================================== ======================================
Mode         Old constraints (``15f8ac8``)          Repaired constraints
============ ====================================== ======================================
``shift``    MISS, ``check_setup`` finds unclocked  clean
             points
``mbist``    MISS, 3,590 macro inputs timed from    3,590 of 3,590 macro inputs timed from
             functional registers                   ``u_mbist``, no functional path
============ ====================================== ======================================

A session on the routed base database that applies the model script's
insertion test found 11,306 of 11,363 sinks without a clock arrival with
the old ``shift`` constraints and none with the repaired ones. The sign-off
command's early run on the placed database passed ``sdc``, ``constrained``
and ``exceptions`` with the repaired constraints (5 exceptions).

3 Base database and margin ECO
==============================

The base database reached GDS with 0 router violations after the fourth
pass, 57,476 cells at 55.3% utilization. Its worst setup at SS is +6.8 ps
in ``func`` and ``mbist`` (``ctl_rst_n`` to ``axi_bvalid``) and its worst
hold at FF +2.2 ps in every mode (``g_rule[2].u_stage.out[120]`` to
``g_rule[3].u_stage.slot_a[120]``).

The margin ECO planned 2 swaps and 275 hold buffers, as given in the
following table.

============================================ ===============================
Change                                       Cells
============================================ ===============================
``scan_in_buffer_14`` ``BUFx2`` LVT to SLVT  ``scan_in[14]`` to tree stage
                                             5's word register
``output203`` ``BUFx2`` LVT to SLVT          ``ctl_rst_n`` to ``axi_bvalid``
                                             (+6.8 ps)
Hold buffers ``HB1xp67``                     274
Hold buffers ``HB2xp67``                     1 (``g_rule[3].u_stage.slot_a[120]``,
                                             +2.2 ps before)
============================================ ===============================

Of the 275 buffers, 269 came from ``func``, 6 from ``mbist`` and none from
``shift``. The ``shift`` plan session now times the gated registers, and
its endpoints under 15 ps were all either met by the ``func`` buffers or
macro pins (11.8 to 14.6 ps), which take no buffer. ``eco/apply.tcl``
placed every buffer within 1.03 um of its endpoint and rerouted the 550
touched nets::

    [INFO DRT-0199]   Number of violations = 332.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:17:38, elapsed time = 00:18:54, memory = 15033.50 (MB), peak = 16323.82 (MB)
    eco: 2 swaps, 275 hold buffers, 0 port buffers, 275 fill cells removed, 1815 refilled, 550 nets rerouted

4 Timing before and after
=========================

``eco/report.tcl`` counts the endpoints under +10 ps, setup at SS and hold
at FF, on each database with its SPEF. The counts and the worst slack are
given in the following table.

========= ================= ================= ================= =================
Mode      Setup SS, before  Setup SS, after   Hold FF, before   Hold FF, after
========= ================= ================= ================= =================
``func``  1, +6.8 ps        0, +15.4 ps       36, +2.2 ps       0, +11.9 ps
``mbist`` 1, +6.8 ps        0, +15.4 ps       34, +2.2 ps       0, +15.0 ps
``shift`` 0, +2,978.7 ps    0, +2,978.5 ps    36, +2.2 ps       0, +11.8 ps
========= ================= ================= ================= =================

These sessions read the repaired constraints, so ``shift`` now counts the
same functional hold paths as ``func`` (run 13 read +15.1 ps there, on a
scan path alone), and its setup counts from the input delay of
``scan_en`` into the clock gates' test enables, which were held before.
The worst hold after the ECO is the ``key_data[100]`` input into the
DIT SRAM's address (+11.9 ps in ``func``, +11.8 ps in ``shift``), a macro
pin on the SRAM's typical view.

5 Sign-off
==========

The sign-off command judged the base database from 04:00 to 04:47 and the
ECO's from 04:47 to 05:24, one after the other because ``--record`` renews
``runs/signoff.csv`` for each. Both ended in SIGNOFF PASS::

    SIGNOFF PASS orchid_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS orchid_pcl_eco: 30 passed; not applicable: antenna, levels, faults, record

Each wrote its 24 main figures into ``runs/signoff.csv``. The testbench
passed 15 of 15 items with the new run, and ``gatesim`` 24 of 24 on the
synthesized and routed netlists. The figures of the two databases are
given in the following table.

=============================== ================== ==================
Figure                          Base database      ECO
=============================== ================== ==================
Setup at SS, ``func``           +6.8 ps            +15.4 ps
Setup at SS, ``mbist``          +6.8 ps            +15.4 ps
Setup at SS, ``shift``          +2,978.7 ps        +2,978.5 ps
Hold at FF, ``func``            +2.2 ps            +11.9 ps
Hold at FF, ``mbist``           +2.2 ps            +15.0 ps
Hold at FF, ``shift``           +2.2 ps            +11.8 ps
Hold at TT, ``func``            +8.7 ps            +22.8 ps
Cells added, resized, moved     --                 275, 2, 0
Nets rerouted                   --                 556
Placed cells                    57,476             57,751
Wire                            643,359 um         643,632 um
Vias                            587,603            589,118
Router and DRC violations       0                  0
Power at the workload           191.4 mW           191.5 mW
Static IR drop                  1.84%              1.84%
Line and branch coverage        100%, 100%         100%, 100%
=============================== ================== ==================

The ``shift`` setup slack fell from +4,563.5 ps (run 13) to +2,978.5 ps
because ``scan_en`` now times into the clock gates' test enables, and its
hold is now that of the functional paths, as the sign-off command read it
before. The own checks on the ECO's build passed but two: skew at SS is
98.4 ps over flops and macro clock pins against 80 ps (58.7 ps at FF), and
the boundary harness (section 6). SLVT is 10.0% of 57,751 cells, idle power
5.8% of full load, 16 chains of at most 709 flops all shift, every macro
input has at most one gate, and all 12 control outputs are known after
reset.

6 Hand-off views and the boundary harness
=========================================

``make handoff`` built the views of the ECO's database. ``make views``
copied the LEF and the twelve models into ``views/``, and the ECO's
configuration passed ``rebuilt`` on all 13. The LEF is byte-equal to
release 1.0's. The delivered ``shift`` SDC now holds 11,356 case analysis
lines, one on each flop's scan enable and scan-out gate, and is 961 kB. The
boundary comparison of ``checks/boundary.tcl`` passed all 52 paths within
0.1 ps.

The boundary harness timed the routed block and its models among 305 port
registers at clock transitions of 20 and 60 ps and loads of 4 and 16 fF.
Its results are given in the following table, with each gap as model slack
less flat slack.

========= ======== ========== ==================================================
View      Misses   Worst gap  Where
========= ======== ========== ==================================================
func SS   212      +6.54 ps   hold of ``axi_wstrb[0]``, 60 ps clock, 4 fF
func FF   136      -6.01 ps   setup of ``axi_wvalid``, 60 ps clock, 4 fF
mbist SS  212      +6.54 ps   hold of ``axi_wstrb[0]``
mbist FF  136      -6.01 ps   setup of ``axi_wvalid``
shift SS  216      +6.54 ps   hold of ``axi_wstrb[0]``
shift FF  136      -6.01 ps   setup of ``axi_wvalid``
========= ======== ========== ==================================================

The misses lie on the AXI4-Lite inputs (``axi_wdata``, ``axi_awaddr``,
``axi_araddr`` and the handshakes) and on ``key_data`` (up to 4.5 ps), and
38 checks in ``func`` and ``mbist`` (4 in ``shift``) are untimed in both
views. Run 13's worst gap, +10.8 ps at ``key_data[4]``, is gone with the
new layout. Run 13 traced its misses to port wires inside the block that
the model gives as one lumped pin capacitance. The new gaps were not
traced, and the check stands failed in ``signoff/pending``.

The route trial of the LEF abstract (``make harness-route``) routed all 306
signal pins from the harness registers with 0 router violations::

    PASS harness-route: 306 block pins routed of 306, 0 router DRC violations

7 Not done or not met
=====================

The following parts failed, were not met or were not run.

- Run 14 is not one ``make signoff`` from an empty build folder: the base
  database was built in the clone at ``545c332`` and the rest at
  ``7b7c589`` in the same clone, stage by stage as the stamps allowed. The
  hand-off models were built by the model script of ``7b7c589``, which
  differs from the committed one only by the dropped ``check_setup``
  lines. The release run of release 1.1 is still not run.
- The first ``make signoff`` stopped in the model sessions on a wrong flag
  (section 1).
- ``ctrl_write`` ran at ``RULE_STAGES`` = 6 only in a scratch copy, and
  the other testbench runs not at all at 6.
- The skew check fails at SS (98.4 ps against 80 ps), and stands in
  ``signoff/pending``. The tree of the new layout brings the SRAM clock
  pins of tree stage 2 late, and the cause in clock tree synthesis is not
  traced. The clock tree log shows the own buffers of the forward SRAMs of
  tree stages 1 to 4 fed from leaf nets of ``fwd_clk``, 29.1 to 38.8 um
  from the pin (``sram clock g_tree[2].u_stage.u_fwd_sram.u_macro from
  clknet_4_5__leaf_fwd_clk 33.2 um to the pin``), which is one likely
  cause, not tested. The margin ECO keeps the clock tree, so the fix needs a new
  clock tree run in the flow.
- The boundary harness fails with the gaps of section 6, and stands in
  ``signoff/pending``. The integration notes' figures other than those of
  sections 2 and 7.1 were not taken again on this database.
- The worst hold paths after the ECO end at SRAM pins, so they are
  estimates on typical-only SRAM views, and the DRC deck read 177 of the
  die's 882 windows.
