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
Final views and GDS of the ECO      FINAL_END FINAL_TIME
Before and after timing reports     REPORT_END REPORT_TIME
Hand-off views and boundary paths   HANDOFF_END HANDOFF_TIME
Sign-off, both configurations       SIGNOFF_END SIGNOFF_TIME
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

SIGNOFF_SECTION

6 Hand-off views and the boundary harness
=========================================

HANDOFF_SECTION

7 Not done or not met
=====================

NOTDONE_SECTION
