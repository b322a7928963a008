.. ----------------------------------------------------------------------------
.. 09_clean_checkout_collar_line.rst
.. make signoff from a clean checkout of the collar and scan-out line
.. ----------------------------------------------------------------------------

=====================================================================
Run 09: clean checkout of the collar and scan-out line
=====================================================================

1 Run
=====

A fresh clone of commit ``5e5f0cd`` (the flow of ``11ad5fb``: collar gates
mapped on their own, scan-out gates ahead of the port buffers and the
slow-corner ECO sessions that take setup misses), with an empty build
folder, ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. The clone
stood beside the locked limits, so ``lock`` was compared and passed. It
reached GDS in 1 hour 44 minutes (detailed routing 48 minutes) and ran the
whole sign-off command and the project's own checks on the result.

2 Flow results
==============

The stage figures are given in the following table, with run 08's for
comparison. Setup and hold are the flow's own figures, in ps, at the corner
named.

================================ ====================== ======================
Stage figure                     Run 08                 Run 09
================================ ====================== ======================
Placement, func SS, ideal clocks +0.4                   +0.4
Clock tree after repair, SS      +9.4                   +9.4
Hold buffers, clock tree FF      2,998                  2,995
Global route after repair, SS    +12.3                  +12.1
Global route hold buffers, FF    205                    214
Detailed route                   0 violations, 56 min   0 violations, 48 min
ECO, slow corner (func)          --                     8 swaps, +8.3
ECO, fast corner (func)          --                     0 swaps, hold -4.0
Cells, utilization               56,862, 55.3%          57,088, 55.3%
================================ ====================== ======================

The slow-corner ECO session took ``ctl_rst_n`` to ``axi_rvalid`` from a miss
to +8.3 ps with eight threshold swaps (``hold12083`` from RVT to SLVT, five
output buffers and one input buffer to SLVT). The port buffer of each
``scan_out`` stood behind its scan-out gate.

3 Sign-off
==========

The whole sign-off command failed two checks:

::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/FF: 24 pins over; worst _53166_/A 0.3346 ns
                 (at most 0.32), _53199_/A 0.3346 ns (at most 0.32)
    FAIL  slack        51 of 54 items passed
            fail hold/func/FF: -0.004036 ns (at least 0),
                 g_tree[5].u_stage.g_half[0].word[25]$_DFF_P_/QN to
                 g_rule[0].u_stage.slot_a[60]$_DFF_P_/SI; 1 of 26274
                 endpoints miss, by 0.004036 ns in all
    PASS  drc          3 of 3 items passed, 2584 s
    SIGNOFF FAIL orchid_pcl (not signed off): 26 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The same two items failed in ``mbist`` and ``shift``. Lock, size, design,
placement, structure, grid, equivalence, parasitics, corners, LVS,
crossings, bench, power, macros, coverage, IR, RTL, gatesim, exceptions,
constrained, clocks, sdc, routing, mutants and DRC passed. Setup was
+8.3 ps at SS, power 191.44 mW and wire length 644,360 um.

4 Own checks
============

Every own check passed. The idle-power check was interrupted when the run
was stopped during it, and ran again on its own on the same build.

=========================== ===================================== ==========
Check                       Figure                                Verdict
=========================== ===================================== ==========
Skew, flops and macro pins  75.6 ps at SS, 58.2 ps at FF (limit   pass
                            80 ps), latest pin a ``collar_sel``
                            register of rule stage 6
SLVT share                  8.7% of 57,088 cells                  pass
Scan chains                 16 chains of 708 or 709, 11,339       pass
                            flops, all shift through the gates
Test logic on macro pins    at most one gate on every input of    pass
                            all 23 macros, none after read data
Control outputs after reset all 12 known, ``scan_out`` included   pass
Idle against full load      5.9% (1.428 against 24.108 mW)        pass
=========================== ===================================== ==========

5 Diagnosis
===========

- Slew: the 24 pins are the loads of ``net6919``, driven by the placement
  buffer ``place6920`` (BUFx10, LVT) with 93 loads and 80.7 fF at FF. It
  read 316.9 ps at SS, which meets the limit, and 334.6 ps at FF. The
  global-route session repairs slew at FF with a 10% margin, so its
  estimate was at most 288 ps: the routed and extracted net is at least
  16% slower than that estimate. Swaps in place, timed in a session on the
  sign-off netlist and parasitics, do not mend it: the driver's SLVT
  flavour took 2.4 ps off, BUFx12f 3.7 ps and BUFx16f 8.2 ps, against
  14.6 ps needed.
- Hold: the path is a scan link with no cell in it, from a register on the
  forward-tree clock branch (clock pin at 243.6 ps at FF) to one on the
  rule-stage branch (289.8 ps). The hold session of the ECO stage moves only
  cells between the registers, and there are none. In the same timing
  session, moving the launching register from LVT to RVT took the hold
  slack from -4.04 to +6.47 ps at FF, and the worst setup slack through it
  at SS from 352.4 to 317.0 ps; moving the capturing register to RVT left
  -0.99 ps.

6 Changes
=========

- Commit ``69c8312`` added a fanout split on the routed database: the far
  half of an over-limit net's loads moves behind a new buffer, legalized
  alone, with the net routed again. The detailed router then took the
  guides of all 568,871 nets and rebuilt every net over the old wires, with
  612,572 violations at 20% of its first pass, so the run was stopped and
  the split was taken out again (commit ``090bbe1``).
- The hold sessions of the ECO stage may slow the launching register of a
  path with no cell in it, where its worst setup slack at SS in every mode
  is at least 60 ps. The slow-corner sessions write that slack for each
  register. On run 09's routed database the func session moved
  ``g_tree[5].u_stage.g_half[0].word[25]`` to RVT, with 352.4 ps of setup
  slack at SS, and the fast corner's hold went from -4.0 to +4.0 ps.
- Commit ``090bbe1``: the global-route hold session repairs slew with a 20%
  margin instead of 10%.

Run 10 takes these changes on a copy of run 09's clone, from the clock-tree
hold session on.
