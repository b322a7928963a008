.. ----------------------------------------------------------------------------
.. 07_clean_checkout.rst
.. make signoff from a clean checkout, and the slew ECO
.. ----------------------------------------------------------------------------

=================================================================
Run 07: make signoff from a clean checkout, and a slew ECO
=================================================================

1 Run
=====

A fresh clone of commit ``c3b565b`` (the commit of run 06), with an empty
build folder and an empty home folder, ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It rebuilt every stage
from synthesis to GDS in 1 hour 44 minutes (placement 15 minutes, detailed
routing 48 minutes) and started the whole sign-off command on the result.

The synthesized netlist has the same 47,500 cells as run 06's, but 3,658
lines of it differ in cell and net numbering: Yosys numbers the buffers
between aliased wires differently when the sources sit in another folder.
Placement and everything after it therefore differ from run 06, and the
figures below are this run's own.

2 Flow results
==============

The stage figures are given in the following table, with run 06's for
comparison. Setup and hold are the flow's own figures, in ps, at the corner
named.

================================ ====================== ======================
Stage figure                     Run 06                 Run 07
================================ ====================== ======================
Placement, func SS, ideal clocks +11.0                  -52.7 (``rst_n`` to
                                                        ``key_ready``, one
                                                        endpoint)
Clock tree after repair, SS      +11.9                  +9.3
Hold buffers, clock tree SS / FF 1,072 / 3,098          834 / 3,164
Global route after repair, SS    +10.6                  +10.8
Global route hold buffers, FF    310                    264
Detailed route                   0 violations, 46 min   0 violations, 48 min
Cells, utilization               54,365, 55.1%          54,265, 55.1%
================================ ====================== ======================

3 Sign-off before the ECO change
================================

The sign-off command on this first result failed one check:

::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 6 pins over; worst place6715/A 0.3373 ns
                 (at most 0.32), _61549_/A 0.3329 ns (at most 0.32)

The six pins are all behind one flop, ``u_csr.stage_data[196]``, an LVT
SDFHx1 whose output net is long: its own output and the buffers that it
drives reached 329 to 337 ps against the 320 ps Liberty limit at SS. Global
routing's estimate had met the limit. Slack, LVS, equivalence, IR, crossings,
coverage and the other checks that had finished passed; the run was stopped
before DRC and mutants once the miss was known.

4 Change
========

The ECO stage gets a slow-corner session ahead of the hold sessions,
``flow/eco_slew.tcl`` (commit ``9c66960``). It extracts the routed database,
reads the slew violators from the timing checker and moves the driver of
each such net to the next faster threshold flavour of the same cell, which
has the same footprint and pins, so no wire changes. The hold sessions then
leave those drivers as they are. On this database it moved one cell:

::

    eco: round 0, 6 pins over the slew limit
    eco: u_csr.stage_data\[196\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    eco: round 1, 0 pins over the slew limit
    eco: 0 cells moved to a slower threshold in func
    eco: 0 cells moved to a slower threshold in mbist
    eco: 0 cells moved to a slower threshold in shift

Commit ``9c66960`` was then checked out in the same clone and
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran again. The stages
through detailed routing were left as they were, since their inputs had not
changed in content; the ECO stage, the final stage, GDS, the sign-off command
and the project's own checks ran anew.

5 Sign-off
==========

The whole sign-off command of ``make signoff`` on commit ``9c66960``
(38 minutes at eight jobs) ended in:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS orchid_pcl: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The clone stood in a folder with no lock file beside it, so ``lock`` was not
applicable, as in CI; the limits it read are the committed
``signoff/orchid_pcl.limits.toml``. The main figures are given in the
following table.

=============================== ====================== ======================
Figure                          Run 06                 Run 07 after the ECO
=============================== ====================== ======================
Setup slack, SS                 +23.3 ps               +17.3 ps (func and
                                                       mbist)
Setup slack, shift, SS          +4,556.7 ps            +4,573.8 ps
Hold slack, FF, every mode      +2.6 ps                +3.3 ps
Slew, capacitance               pass                   pass
Port-register skew, TT          31.6 ps                27.6 ps
Clock-pin slew, TT              28.9 ps                28.2 ps
Static IR drop, worst rail      1.83% (12.8 mV)        1.83% (12.8 mV)
DRC markers beyond stock rules  0                      0
Power at the workload           191.4 mW               191.3 mW
Wire length                     628,667 um             629,686 um
Cells, cell area                54,365, 8,211.1 um2    54,265, 8,203.5 um2
Coverage, lines and branches    99.4%, 99.3%           99.4%, 99.3%
Mutants caught, all and control 90%, 95%               90%, 95%
=============================== ====================== ======================

The worst setup path runs from a node word register of tree stage 2 to the
address of tree stage 3's forward SRAM; the worst hold path is a scan hop
into tree stage 4. The figures were written to ``runs/signoff.csv``.

6 Own checks
============

``make signoff`` then ran the project's own checks on the same build, and
exited with an error because two of them miss:

=========================== ===================================== ==========
Check                       Figure                                Verdict
=========================== ===================================== ==========
Skew, flops and macro pins  60.1 ps at SS, 48.7 ps at FF          pass
SLVT share                  8.8% of 54,265 cells                  pass
Scan chains                 16 chains, 11,339 flops, all shift    pass
Idle against full load      6.0% (1.447 against 24.090 mW)        pass
Test logic on macro pins    2 gates before g_tree[0] inverted     miss
                            addr_in[5], g_tree[1] forward
                            addr_in[7], g_tree[4] inverted
                            addr_in[7]
Control outputs after reset scan_out unknown at all 125 sampled   miss
                            edges, the other 11 known
=========================== ===================================== ==========

The two misses are the same as in runs 05 and 06, on the same pins, since
the synthesized logic is the same. Both stay in ``signoff/pending``.

7 Not done
==========

The whole chain was not run a second time from an empty folder after the
ECO change; only the stages after routing ran again, as the content of
their inputs required.
