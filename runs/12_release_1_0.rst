.. ----------------------------------------------------------------------------
.. 12_release_1_0.rst
.. Release 1.0: one run from a clean checkout with the views and release bars
.. ----------------------------------------------------------------------------

==========================================
Run 12: release 1.0 from a clean checkout
==========================================

1 Run
=====

Run 12 is one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a
fresh clone of commit ``90c1104``, with no build folder, run to its end with
the hand-off views and every own check. The times of its parts, read from
the run's log and the times of its files, are given in the following table.

=================================== ======== ========
Part                                End      Time
=================================== ======== ========
Start                               17:25    --
Synthesis to GDS                    19:14    1 h 49 min
Final reports                       19:20    6 min
Hand-off views and boundary paths   19:37    18 min
Sign-off command, release bars      20:18    41 min
Own checks                          20:44    25 min
Whole run, exit status 0            20:44    3 h 18 min
=================================== ======== ========

Against run 11's commit ``b85d06a``, commit ``90c1104`` adds the hand-off
generators (``make handoff``), the committed views in ``views/`` bound by
``[[rebuilt]]``, the boundary comparison, the integration notes, run 11's
record and a Makefile comment on release runs. No RTL, constraint, flow
setting or flow stage changed.

2 Flow results
==============

Every stage gave run 11's result: the routed netlist is byte-equal to run
11's, and the GDS equal to it but for its dates (section 3). The ECO
stage's log gives the same swaps (eight at SS, one at FF), the detailed
router ended with 0 violations after 51 min 44 s at a peak of 15.1 GB, and
the routed block has 57,091 cells at 55.3% of the core.

To learn early whether the release bars pass, ``signoff run --release`` ran
at four threads alongside run 12, from 17:26 to 18:37, in a clone of commit
``90c1104`` whose build folder held run 11's routed build and its hand-off
views. It ended in SIGNOFF PASS with the same 30 checks. Of the sign-off
command's 125 figures, run 12's equal that run's in 124; the one that
differs is the wall time of the RTL simulation.

3 Hand-off views
================

``make handoff`` built the views of section 7.1 of the integration notes
in 18 minutes, as part of ``make signoff``. The LEF, the four Liberty
models, the netlist, the three SDC files, the chain order and the boundary
table are byte-equal to those built from run 11's database. The GDS holds
the same records as that build but for the dates of its library and of its
213 structures, and the SPEF differ from it only in their ``*DATE`` line.
The boundary comparison passed on all its paths, each within 0.1 ps of the
flat block, and the sign-off command's ``rebuilt`` check passed 5 of 5
items against ``views/``.

4 Sign-off
==========

The sign-off command ran with ``--release``, so no pending row may stand,
and none does. It ended in:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 98 s
    ...
    PASS  slack        54 of 54 items passed, 584 s
    PASS  gatesim      22 of 22 items passed, 1304 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 2467 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS orchid_pcl: 30 passed; not applicable: frozen, antenna,
    levels, faults

The ``record`` check compared the run with the committed
``runs/signoff.csv`` of run 11 and passed 26 of 26 items. The main figures
are given in the following table; each equals run 11's.

=============================== ==========================================
Figure                          Run 12
=============================== ==========================================
Setup slack, SS                 +5.8 ps (func), +9.3 ps (mbist),
                                +4,564.4 ps (shift)
Hold slack, FF, every mode      +3.3 ps
Port-register skew at clk, TT   32.6 ps
Clock-pin slew, TT              37.5 ps
Die area (goal)                 84,214 um2
Static IR drop, worst rail      1.84% (12.9 mV)
DRC markers beyond stock rules  0 (177 of 882 windows)
Power at the workload           191.4 mW, 144.7 mW in macros
Wire length                     644,388 um
Coverage, lines and branches    99.4%, 99.3%
Mutants caught, all and control 93.3% (28 of 30), 100% (20 of 20)
Throughput, latency             1,060 Mpps, 36 cycles
MBIST run                       2,564 cycles
=============================== ==========================================

The two surviving mutants are those of run 11: the DIT clock gate's test
enable stuck at 1, and the inverted term of index bit 3 in tree stage 0's
cut. Both are argued in the case README.

5 Own checks
============

The own checks ran after the sign-off command in the same ``make signoff``:

=========================== ===================================== ==========
Check                       Figure                                Verdict
=========================== ===================================== ==========
Skew, flops and macro pins  75.5 ps at SS, 58.3 ps at FF (limit   pass
                            80 ps), latest pin a ``collar_sel``
                            register of rule stage 6
SLVT share                  8.7% of 57,091 cells                  pass
Test logic on macro pins    at most one gate on every input of    pass
                            all 23 macros, none after read data
Scan chains                 16 chains of 708 or 709, 11,339       pass
                            flops, all chained once
Scan shift, routed netlist  all 16 chains shift, 773 cycles at    pass
                            10 ns with ``scan_en`` at 1
Control outputs after reset all 12 known, ``scan_out`` included   pass
Idle against full load      5.9% (1.428 against 24.109 mW)        pass
=========================== ===================================== ==========

Each figure equals run 11's.

6 Release deliverables
======================

The files of release 1.0 are those that run 12 built in ``build/handoff``.
Their sizes and SHA-256 digests, read from the run's build with
``sha256sum``, are given in the following table. The GDS and the SPEF carry
the date they were written, so another build of the same commit gives
other digests for those three files; the others came out byte-equal in
the builds of runs 11 and 12.

================================ =========== ================================================================
File                             Bytes       SHA-256
================================ =========== ================================================================
``orchid_pcl.gds``                91,632,264 d55e5bb6e8194c363dc724a33e89e0c6757139916146209e89cf65db61f61fe2
``orchid_pcl.v``                   8,274,885 cf9ba4eb29ac234d08c34a260e1d341e7e329ff5d98bf485bdaae97ce14c90cc
``orchid_pcl_slow.spef``          93,306,252 c44e7a4574f775496888ab6664a163a957cd16c8b959735a98b7be59c933a448
``orchid_pcl_fast.spef``          93,306,252 c44e7a4574f775496888ab6664a163a957cd16c8b959735a98b7be59c933a448
``orchid_pcl_func.sdc``              133,754 0943c0a7308c9fba663d75e1dabf7a475a3aaa585243e9d224f5a1d005a5347d
``orchid_pcl_mbist.sdc``             135,693 a5e39b6b140fd09ca6ff700a33420e6480e848596bdc6ea015d01f5581ee7200
``orchid_pcl_shift.sdc``             132,742 1e68438962498f6e754cf064defbb995232ef9871613eff4bf928bff547a2b40
``orchid_pcl.lef``                    53,461 1c2f8bc001a12e8c2e7d7700b63a66ebb60a3b085c4879f7c84a0fff9433f31c
``orchid_pcl_func_SS.lib``           164,317 73189d8bb13a72cf44a840ed5c2fd54d6bad47ed8cd2c934d424988463924733
``orchid_pcl_func_FF.lib``           164,016 ecc7fa643a2a5cf312d21000f5e921698528924fd34d4253b31f6e19c779987b
``orchid_pcl_shift_SS.lib``          172,861 2b791bab3a9c1d0d1156dd0f0d71a5f3c3fb157120709dd47626085ca8db4686
``orchid_pcl_shift_FF.lib``          172,527 977631af4119063aa06ee72959dbbd28bfe412847aa57379247319c2450caa0b
``orchid_pcl_scan_chains.txt``       773,029 2cec19c91c56fa2a75a0712218c60a517e6d2b8c32da6339f3a139493dc0f88e
================================ =========== ================================================================

The MBIST register map is in the interface datasheet, section 3 (Registers),
and the integration notes say how the top uses each file.

7 Where the router checker's markers lie
========================================

Run 11's record left the 217 markers that ``drt::check_drc`` reads on the
routed database untraced (run 10's database; runs 10, 11 and 12 route
alike). Read again from that report, they are 120 end-of-line keep-out, 40
corner-spacing, 32 metal-spacing, 20 end-of-line spacing and 5 minimum-width
markers, 211 of them on M2 to M4, and only nine lie within 0.5 um of a
macro. All 217 lie within 0.06 um of a line at 1.995 um plus a multiple of
3.99 um in x or in y, 210 of them within 0.03 um, where a random spread of
markers that small would put about eight within 0.03 um. That pitch is
seven global-routing cells of 0.57 um. As OpenROAD's public source sets
them, the checker's own tiles are seven cells wide from the origin, so the
lines run through the middle of its tiles, not along their seams. No supply
strap, row or macro edge of the floorplan has that pitch. The markers
therefore follow a tiling of seven routing cells in the tool rather than
the design, and the sign-off DRC deck reads no marker beyond the stock
rules in the windows of the same block that it reads. Their exact cause in the tool is not traced.

8 Not done
==========

- The release rests on run 11's design: its margins stay thin (skew
  75.5 of 80 ps at SS, setup +5.8 ps at SS, hold +3.3 ps at FF), and the
  integration notes ask the top to time hold inside the block flat.
- The weaknesses of the views stand as the integration notes list them:
  single-value checks at 20 ps of input transition, the latest delays at SS
  and the earliest at FF only, no ``mbist`` model and no
  ``max_capacitance``; the boundary comparison shares its figure definition
  with the generator; the LEF's pin access has not been tried at a top.
- The sign-off DRC deck ran on 177 of the die's 882 windows, as the check
  chooses them; the other windows were not read in this run.
- SRAM timing views are typical only, and the IR figure assumes the
  integration notes' bumps.
- No release-only fault is listed, so the ``faults`` check had nothing to
  judge.
