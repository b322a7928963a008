.. ----------------------------------------------------------------------------
.. 06_gate_enables_eco.rst
.. Gate enables kept from hold repair, FF design rules, threshold ECO
.. ----------------------------------------------------------------------------

=============================================================
Run 06: gate enables kept from hold repair, and a routed ECO
=============================================================

1 Run
=====

The placement of run 05 was taken again from the clock tree to GDS with the
flow changes of commit ``4833dce``
(``make final NUM_CORES=8 FINAL_BUILD=build/final_b``). The routed database
then went through the new ECO stage of commit ``4b3204b``
(``FINAL_BUILD=build/final_c``), and the whole sign-off command was run on
both (``signoff run --record``, the second with ``-D final=build/final_c``).
The RTL, floorplan, power grid and placement are those of run 05.

2 Changes
=========

Run 05 missed sign-off on four small items, each with its cause in the
flow, which are given in the following table.

================================== ============================== ==================================
Miss in run 05                     Cause                          Change
================================== ============================== ==================================
Setup -24.0 ps, ``ctl_clk_en`` to  A hold buffer for              Hold repair leaves the buffer
the control gate enable            ``u_upd.reset_held`` stood     chains into every clock-gate
                                   ahead of the port buffer and   enable alone (marked dont-touch
                                   delayed the enable too         during repair only)
Hold -8.5 ps at SS, ``scan_in[1]`` Routing cost the edge inputs   Scan and control inputs are
and -9.2 ps at FF, ``axi_wdata``   up to 24 ps of hold against    repaired against 25 ps more hold
                                   the global-route estimate      than their budget
Slew 9 ps over the FF limit on     Design rules were repaired at  The FF hold sessions repair slew
29 pins                            SS only                        and capacitance first
================================== ============================== ==================================

3 Flow results
==============

The stage figures are close to run 05: the clock tree stage met setup at SS
(+11.9 ps) and inserted 1,072 hold buffers at SS and 3,098 at FF, global
route left no overflow and met +10.6 ps at SS, its FF session added 310
hold buffers, and the detailed router ended with no violation after 46
minutes. The design has 54,365 cells at 55.1% utilization. The slack per
mode and corner on the routed database with extracted parasitics is given in
the following table, in ps.

============ ====== ============ ============ ============ ============
Mode         Corner Run 05 setup Run 05 hold  Run 06 setup Run 06 hold
============ ====== ============ ============ ============ ============
func         SS     -24.0        -8.5         23.3         16.8
func         FF     128.6        -1.1         126.9        -0.7
mbist        SS     -24.0        -8.5         23.3         16.8
shift        SS     4,493.1      41.1         4,577.5      40.4
shift        FF     4,710.2      13.1         4,711.6      12.9
============ ====== ============ ============ ============ ============

The clock arrivals spread 61.8 ps at SS and 43.6 ps at FF.

4 Sign-off before the ECO
=========================

The sign-off run on the routed database passed every check but ``slack``
(and ``electrical`` and ``slack`` flagged the pending rows of run 05 that no
longer held anything). The one miss was:

::

    fail hold/func/FF: -0.000711 ns (at least 0), mbist_start to
         u_mbist.start_last$_DFF_P_/D; 1 of 26274 endpoints miss
    fail hold/shift/FF: -0.000239 ns (at least 0), mbist_start to
         u_mbist.start_last$_DFF_P_/D; 1 of 26274 endpoints miss

``mbist_start`` is a south-edge test input that was not among the inputs
given 25 ps more hold.

5 ECO
=====

The ECO stage (``flow/eco.tcl``) reads the routed database in one session
for each mode at FF, with the extracted parasitics read back from a SPEF,
and moves a data cell on each path with less than 2 ps of hold to the next
slower threshold flavour of the same cell. The flavours share footprint and
pins, so no wire changes. One cell moved:

::

    eco: place8215 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R
    eco: 1 cells moved to a slower threshold in func
    eco: 0 cells moved to a slower threshold in mbist
    eco: 0 cells moved to a slower threshold in shift

Hold at FF after the ECO is +2.6 ps in ``func`` and ``mbist`` and +12.9 ps in
``shift``. The first attempt timed without parasitics, because the session
does not use extracted parasitics until they are read back, and swapped 31
cells on that false view. It was stopped before the final stage, and the
read-back was added.

The first ECO database was written after extraction, which drops the
router's patches, so sign-off found 14 wires and vias of the database
missing from the GDS (``lvs``, item ``gds/wires``). The ECO sessions now only
write their swaps, and ``flow/eco_apply.tcl`` makes them on the routed
database (commit ``b471d63``).

6 Sign-off
==========

The whole sign-off command on the database after the ECO
(``signoff run signoff/orchid_pcl.toml -D final=build/final_d --record``,
26 minutes at twelve jobs, commit ``b471d63``) ended in:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS orchid_pcl: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are given in the following table.

=============================== ====================== ======================
Figure                          Run 05                 Run 06 after the ECO
=============================== ====================== ======================
Setup slack, SS                 -24.0 ps               +23.3 ps
Hold slack, worst mode          -9.2 ps                +2.6 ps (FF)
Slew over the FF limit          29 pins, 9 ps          none
Port-register skew              22.8 ps                31.6 ps
Clock-pin slew, TT              28.9 ps                28.9 ps
Static IR drop, worst rail      1.83%                  1.83%
DRC markers beyond stock rules  0                      0
Power at the workload           191.4 mW               191.4 mW
Wire length                     628,666 um             628,667 um
=============================== ====================== ======================

The project's own checks on the same netlist still fail on the collar gates
of 3 SRAM inputs and on scan_out after reset, as in run 05 (section 8 of
that record), and pass on skew (63.1 ps at SS, 44.5 ps at FF), SLVT share
(8.8%), idle power (5.9%), chain count and shift.

7 Not done
==========

The layout was built stage by stage in one build folder rather than by one
``make signoff`` from a fresh clone, and the hold margin of the test inputs
(``mbist_start``) was left to the ECO rather than to the repair sessions.
