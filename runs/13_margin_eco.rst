.. ----------------------------------------------------------------------------
.. 13_margin_eco.rst
.. Run 13: margin ECO on release 1.0's routed database
.. ----------------------------------------------------------------------------

====================================================
Run 13: margin ECO on release 1.0's routed database
====================================================

1 Run
=====

Release 1.0 left +3.3 ps of hold at FF in every mode and +5.8 ps of setup at
SS in ``func`` (run 12). Flat timing at a top has read hold inside a block 4
to 6 ps worse than the block alone, so release 1.1 asks for at least +10 ps
of hold at FF and of setup at SS in every mode, without a change of RTL,
clock tree, pins or outline.

Run 13 built release 1.0's database from a fresh clone of commit
``feda62c`` into an empty build folder (``make final final-report
place-check cts-report NUM_CORES=8``, 00:21 to 02:22). Its routed netlist is
byte-equal to run 12's. The clone was then moved to the ECO's branch,
whose release 1.0 stages have the same inputs, so make kept them, and
``make margin-report handoff NUM_CORES=8`` applied the ECO and built the
hand-off views. The sign-off command then judged both databases side by
side, each with its own configuration, and the own checks ran beside them.
The times of its parts are given in the following table.

=================================== ======== ========
Part                                End      Time
=================================== ======== ========
Release 1.0 database to GDS         02:22    2 h 1 min
ECO plan, nine timing sessions      02:34    8 min
ECO edits and reroute               03:09    35 min
Final views and GDS of the ECO      03:18    1 min
Before and after timing reports     03:24    6 min
Hand-off views and boundary paths   03:50    26 min
Sign-off, both configurations       04:51    1 h 34 min
=================================== ======== ========

2 Plan
======

``eco/plan.tcl`` times release 1.0's routed database with its own SPEF, in
one session for each mode and corner, as at sign-off. It never writes the
database. Each session applies the change list so far and adds to it, in
three steps:

1. At SS, each path under 15 ps of setup moves its cell with the longest
   delay that has a faster flavour (same footprint and pins) to that
   flavour. Hold buffers and registers are left as they are.
2. At FF, each endpoint under 15 ps of hold gets one buffer in front of it,
   alone on a net of its own: the smallest of ``HB1xp67`` to ``HB4xp67``
   (RVT) that meets 15 ps, provided that three times its delay at FF still
   leaves the endpoint 15 ps of setup at SS in every mode. Macro pins take
   no buffer, because the test logic rules allow one gate on a macro input.
3. At SS again, setup is timed with the buffers in place.

The targets are 5 ps over the goals, so that the new wires and the reroute
of the touched nets cannot take an endpoint under its goal. The plan gave
the changes in the following table.

============================================ ===============================
Change                                       Cells
============================================ ===============================
``place6378`` ``BUFx5`` LVT to SLVT          MBIST write data to tree stage
                                             0's forward SRAM (+5.8 ps)
``_62827_`` ``OR3x1`` RVT to LVT             ``axi_araddr[6]`` to
                                             ``u_csr.axi_rdata[19]``
``_62961_`` ``AND3x1`` RVT to LVT            ``axi_araddr[6]`` to
                                             ``u_csr.axi_rdata[10]``
``_64520_`` ``NOR2x1`` RVT to LVT            ``ctl_rst_n`` to ``axi_rvalid``
Hold buffers ``HB1xp67``                     304
Hold buffers ``HB2xp67``                     1 (``u_merge.return_q[53]``,
                                             +3.3 ps before)
Hold buffers ``HB4xp67``                     1 (``u_mbist.start_last``)
============================================ ===============================

Of the 306 buffers, 301 came from ``func``, 5 from ``mbist`` and none from
``shift``. 213 stand in front of a scan input and 93 in front of a data
input. Setup needed no further swap in the third step.

3 Edits and reroute
===================

``eco/apply.tcl`` reads a copy of release 1.0's routed database and extracts
nothing, because extraction drops the router's patches from the database
(run 11's record, section 7). It makes the swaps, inserts the buffers, and
puts each buffer in a run of abutting filler and decap cells near its
endpoint, in its own row or one nearby, so that no start cell moves. The
rest of each run is filled again with single-site fillers. The wires of the
612 touched nets (the endpoint's old net and the buffer's new one) are
destroyed, and global and detailed routing run by increments. Every buffer
landed within 1.03 um of its endpoint's origin. The detailed router walks
the whole die in its first pass, however few nets are open, which took 20 of
its 29 minutes at eight threads. The session gave these lines:

::

    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0199]   Number of violations = 335.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 03:33:29, elapsed time = 00:29:00, memory = 14948.82 (MB), peak = 16022.54 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    eco: 4 swaps, 306 hold buffers, 307 fill cells removed, 2124 refilled, 612 nets rerouted

``flow/final.tcl`` of release 1.0 then wrote the ECO's database, DEF,
netlist, chain order and SPEF without change. The chain order is
byte-equal to release 1.0's, because buffers on scan links are traced
through.

4 Timing before and after
=========================

``eco/report.tcl`` counts the endpoints under +10 ps, setup at SS and hold
at FF, on each database with its SPEF, in one session for each mode and
corner. The counts and the worst slack are given in the following table.

========= ================= ================= ================= =================
Mode      Setup SS, before  Setup SS, after   Hold FF, before   Hold FF, after
========= ================= ================= ================= =================
``func``  3, +5.8 ps          0, +15.2 ps       36, +3.3 ps       0, +11.3 ps
``mbist`` 2, +9.3 ps          0, +15.2 ps       36, +3.3 ps       0, +11.3 ps
``shift`` 0, +4,554.9 ps      0, +4,554.9 ps    0, +15.1 ps       0, +15.1 ps
========= ================= ================= ================= =================

In ``shift`` these sessions read +15.1 ps of hold at FF before and after,
on a scan path, while the sign-off command's ``shift`` figure is that of the
functional paths (+3.3 ps before, +11.3 ps after, section 5). The
difference between the two readings was not traced.

The worst hold path after the ECO ends at the write enable of rule stage 9's
SRAM (``g_rule[9].u_stage.u_sram.u_macro/we_in``, +11.3 ps), which takes
no buffer as a macro input, and rests on the SRAM's typical view. The worst
setup path is the one from a tree stage 2 register to tree stage 3's
forward SRAM address (+15.3 ps).

5 Sign-off
==========

The sign-off command judged both databases. Release 1.0's configuration
ran from 03:17 to 04:20 at six threads and the ECO's from 03:50 to 04:51 at
seven, with ``--record``. Both ended in SIGNOFF PASS:

::

    SIGNOFF PASS orchid_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS orchid_pcl_eco: 30 passed; not applicable: antenna, levels, faults, record

Release 1.0's configuration no longer binds the views, which now come from
the ECO's database, and its record check passed all 26 figures against the
rows of run 11. The ECO's configuration passed ``frozen`` (7 of 7),
``rebuilt`` (13 of 13 views), its six margin goals and every check of
release 1.0, and wrote its 24 main figures into ``runs/signoff.csv``. The
figures of the two runs are given in the following table.

=============================== ================== ==================
Figure                          Release 1.0        ECO
=============================== ================== ==================
Setup at SS, ``func``           +5.8 ps            +15.2 ps
Setup at SS, ``mbist``          +9.3 ps            +15.2 ps
Setup at SS, ``shift``          +4,564.4 ps        +4,563.5 ps
Hold at FF, every mode          +3.3 ps            +11.3 ps
Hold at TT, every mode          +13.7 ps           +21.5 ps
Cells added, resized, moved     --                 306, 4, 0
Nets rerouted                   --                 624
Placed cells                    57,091             57,397
Wire                            644,388 um         644,720 um
Vias                            585,728            587,402
Router and DRC violations       0                  0
Power at the workload           191.4 mW           191.5 mW
Static IR drop                  1.84%              1.84%
Port skew, clock slew at TT     32.6 ps, 37.5 ps   32.6 ps, 37.5 ps
=============================== ================== ==================

The sign-off command counts 624 rerouted nets where the ECO destroyed the
wires of 612, so the router moved a few neighbours as well. The own checks
all passed on the ECO's build: skew 75.5 ps at SS and 58.2 ps at FF over
flops and macro clock pins, SLVT 8.6% of 57,397 cells, idle power 5.9% of
full load, 16 chains of at most 709 flops that all shift, at most one gate
on every macro input, and all 12 control outputs known after reset.

6 Hand-off views and the boundary harness
=========================================

``make handoff`` built the views of the ECO's database in 25 minutes, the
twelve Liberty models in three sessions side by side (integration notes,
section 7.4). ``make views`` copied the LEF and the models into ``views/``.
The LEF is byte-equal to release 1.0's, because the ECO moves no pin and no
outline, and the chain order equals release 1.0's. The boundary comparison
of ``checks/boundary.tcl`` passed all 52 paths within 0.1 ps. Against the
same paths on release 1.0's database, the ECO moved ``mbist_start`` setup
by 6.5 ps at SS and 2.9 ps at FF, through the hold buffer at
``u_mbist.start_last``, and no other figure by more than 0.5 ps.

The boundary harness (``tests/cases/harness``) timed the ECO's routed block
and its models among 305 port registers, at clock transitions of 20 and
60 ps and loads of 4 and 16 fF, in 30 minutes. Its results are given in the
following table, with each gap as model slack less flat slack.

========= ======== ========== ==================================================
View      Misses   Worst gap  Where
========= ======== ========== ==================================================
func SS   296      +10.8 ps   hold of ``key_data[4]``, 20 ps clock, 4 fF
func FF   220      -7.8 ps    setup of ``key_data[4]``, 20 ps clock, 4 fF
mbist SS  296      +10.8 ps   hold of ``key_data[4]``
mbist FF  220      -7.8 ps    setup of ``key_data[4]``
shift SS  300      +10.8 ps   hold of ``key_data[4]``
shift FF  220      -7.8 ps    setup of ``key_data[4]``, 60 ps clock
========= ======== ========== ==================================================

Every miss is an input whose port wire inside the block carries 4.9 to
18.6 fF. The model gives that wire as one lumped pin capacitance, so the
harness inverter drives the model more slowly than the distributed wire of
the flat block (71.9 against 55.6 ps at ``key_data[4]`` at SS), and the
model's hold at SS is optimistic by up to 10.8 ps. The AXI4-Lite outputs,
the readies and the inputs with short port wires agree within 3 ps. The
check stands failed in ``signoff/pending``.

The route trial of the LEF abstract (``make harness-route``) passed on
release 1.0's LEF, which is byte-equal to run 13's: all 306 signal pins
had access points and were routed with 0 violations. It was not run again
on run 13's build.

7 Not done or not met
=====================

The following parts failed, were not met or were not run.

- Run 13 is not one ``make signoff``. Release 1.0's database was built in
  a clean clone of ``feda62c``, and the ECO, the views and the sign-off
  runs followed in the same clone on the ECO's branch, stage by stage. The
  release run of release 1.1, one ``make signoff NUM_CORES=8
  SIGNOFF_FLAGS=--release`` from a clean checkout of its commit, is not
  yet run.
- The first pass of the ECO's final stage wrote release 1.0's database
  again, because the flow's own ``FLOW_BUILD`` setting came after the
  ECO's on the command line. The before and after reports gave equal
  counts, which showed it. The stage now runs in the ECO's session
  settings (commit ``92a5f4d``), and its stamps and those after it were
  removed by hand, because a stamp holds the inputs of a stage and not its
  command.
- The boundary harness fails with the gaps of section 6, and stands in
  ``signoff/pending``.
- The route trial of the LEF abstract was not run on run 13's build.
- Release 1.0's configuration ran alone from 03:17 and the ECO's from
  03:50 with ``--record``, while ``make signoff`` starts both together.
  The own checks ran by hand on the ECO's build.
- The plan sessions' own stage reports read a worst setup slack of
  -1,073.1 ps at SS (-5,625.6 ps in ``shift``) with no failing endpoint,
  after the session has read the slack of every register data pin. Their
  path reports, the report sessions and the sign-off command read +15.2 ps.
  The cause in the tool was not traced.
- The worst hold path (+11.3 ps at FF) and the worst setup path (+15.3 ps
  at SS) both end at SRAM pins, so both are estimates on typical-only SRAM
  views.
