.. ----------------------------------------------------------------------------
.. 10_grt_slew_margin_launch_swap.rst
.. Global-route slew margin and the launching-register hold swap
.. ----------------------------------------------------------------------------

=====================================================================
Run 10: global-route slew margin and launching-register hold swap
=====================================================================

1 Run
=====

Run 09 missed sign-off on the fast corner's slew behind one BUFx10 with 93
loads and on the hold of one scan link with no cell in it. Run 10 takes
the changes of run 09's record on a copy of run 09's clone, with
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``; the stages ran again
where the content of their inputs had changed:

- ``flow/hold.tcl`` (commit ``090bbe1``): the global-route hold session
  repairs slew with a 20% margin. The clock-tree hold session, which reads
  the same script, ran again and wrote the same database, so global
  routing was kept; the global-route hold session, detailed routing and
  every stage after them ran anew.
- The ECO stage's hold sessions may slow the launching register of a path
  with no cell in it, where the slow-corner sessions found at least 60 ps
  of setup slack on it in every mode.

A first pass on commit ``090bbe1`` was stopped in the ECO stage: the
``shift`` session had written -5,504 ps for every register, which is the
figure of the clock pin and no path's slack (the worst ``shift`` path has
+4,555 ps), so the hold session left the launching register as it was and
the fast corner read -4.4 ps. Commit ``24777b3`` leaves the clock pin out,
and the ECO stage and everything after it ran again.

2 Flow results
==============

The stage figures are given in the following table, with run 09's for
comparison. Setup and hold are the flow's own figures, in ps, at the corner
named.

================================ ====================== ======================
Stage figure                     Run 09                 Run 10
================================ ====================== ======================
Global-route slew repair, FF     --                     3 buffers in 3 nets
Global route hold buffers, FF    214                    214
Detailed route                   0 violations, 48 min   0 violations, 53 min
                                                        (beside other runs)
Worst slew at FF, routed         334.6 (320 limit)      263.3
ECO, slow corner (func)          8 swaps, +8.3          8 swaps, +5.8
ECO, fast corner (func)          0 swaps, -4.0          1 swap, +3.3
Cells, utilization               57,088, 55.3%          57,091, 55.3%
================================ ====================== ======================

3 ECO
=====

The slow-corner sessions made the same eight swaps as in run 09 and left
``func`` at +5.8 ps at SS. The ``func`` hold session then moved the
launching register of the scan link:

::

    eco: g_tree\[5\].u_stage.g_half\[0\].word\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L
         to SDFHx1_ASAP7_75t_R, launching register with 354.1 ps of setup
         slack at SS
    FF          147.4          0.0        3.3          0.0
    eco: 1 cells moved to a slower threshold in func

4 Sign-off
==========

The whole sign-off command of ``make signoff`` on commit ``24777b3``
(44 minutes at eight jobs) ended in:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 479 s
    PASS  slack        54 of 54 items passed, 488 s
    PASS  ir           2 of 2 items passed, 1668 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS orchid_pcl: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are given in the following table.

=============================== ====================== ======================
Figure                          Run 07                 Run 10
=============================== ====================== ======================
Setup slack, SS                 +17.3 ps (func and     +5.8 ps (func),
                                mbist)                 +15.3 ps (mbist)
Setup slack, shift, SS          +4,573.8 ps            +4,564.4 ps
Hold slack, FF, every mode      +3.3 ps                +3.3 ps
Slew, capacitance               pass                   pass
Port-register skew, TT          27.6 ps                32.6 ps
Clock-pin slew, TT              28.2 ps                37.5 ps
Static IR drop, worst rail      1.83% (12.8 mV)        1.84% (12.9 mV)
DRC markers beyond stock rules  0                      0
Power at the workload           191.3 mW               191.4 mW
Wire length                     629,686 um             644,388 um
Cells, cell area                54,265, 8,203.5 um2    57,091, 8,399.2 um2
Coverage, lines and branches    99.4%, 99.3%           99.4%, 99.3%
Mutants caught, all and control 90%, 95%               90%, 95%
=============================== ====================== ======================

The worst setup path at SS runs from the MBIST element register to the
address of tree stage 0's forward SRAM; the worst hold path at FF runs from
an inverted-tree output register of tree stage 0 to the merge stage. The
figures were written to ``runs/signoff.csv``. ``make signoff`` was stopped
once the sign-off command had ended, because the own checks had already
run on the same build (section 6).

5 Worst paths
=============

Slack per mode and corner, in ns, from the sign-off timing reports:

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     0.0058  0.0258
func   FF     0.1474  0.0033
mbist  SS     0.0153  0.0258
mbist  FF     0.1474  0.0033
shift  SS     4.5644  0.0259
shift  FF     4.7192  0.0033
====== ====== ======= =======

6 Own checks
============

The project's own checks ran on the same build with ``make checks``, beside
the sign-off command, and all passed:

=========================== ===================================== ==========
Check                       Figure                                Verdict
=========================== ===================================== ==========
Skew, flops and macro pins  75.5 ps at SS, 58.3 ps at FF (limit   pass
                            80 ps), latest pin a ``collar_sel``
                            register of rule stage 6
SLVT share                  8.7% of 57,091 cells                  pass
Scan chains                 16 chains of 708 or 709, 11,339       pass
                            flops, all shift through the gates
Test logic on macro pins    at most one gate on every input of    pass
                            all 23 macros, none after read data
Control outputs after reset all 12 known, ``scan_out`` included   pass
Idle against full load      5.9% (1.428 against 24.109 mW)        pass
=========================== ===================================== ==========

With these, ``signoff/pending`` has no row left and is removed. The routed
layout is ``doc/layout.png``, written by ``flow/layout_picture.py`` in the
GDS stage of this run.

7 Not done
==========

The whole chain was not run a second time from an empty folder after these
changes; the stages from the clock-tree hold session on ran again in a copy
of run 09's clone, as the content of their inputs required. Run 09 is the
clean checkout of this line.
