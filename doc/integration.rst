.. ----------------------------------------------------------------------------
.. integration.rst
.. Orchid-PCL integration notes for the line card top
.. ----------------------------------------------------------------------------

============================
Orchid-PCL integration notes
============================

1 Block
=======

Orchid-PCL is a flat hard block in ASAP7 with 23 SRAM macros, and the line
card top holds four, one for each 400GbE port. Its outline is a 2:1 rectangle
of 410.40 x 205.20 um, fixed at RTL freeze, with its origin at the lower left
corner and the core 2.16 um inside it. The key link is on the west edge and
abuts the parser, the result link is on the east edge, clocks, resets and
AXI4-Lite are on the north edge, and scan and MBIST are on the south edge.
Ports and registers are specified in the Orchid-PCL interface datasheet.

The views and the figures of sections 2, 5, 6.2, 7.1 and 7.3 come from
run 15 of the runs table (commit ``805a9c9``), whose routed database, with
the ``CTRL`` repair, the clock tree repair and the margin ECO, passed the
sign-off command. The other figures come from run 11 (commit ``b85d06a``),
the run of record of release 1.0, unless a sentence names another run, and
were not taken again on run 15's database. Run 12 (commit ``90c1104``), the release 1.0 run,
built run 11's database and views again inside one ``make signoff``, and
every figure that these notes take from run 11 came out equal in it.

The signal pins lie on the four edges as given in the following table. Each
is a 0.024 x 0.084 um shape at the edge, and the span is the range of the
pins' lower left corners along the edge.

====== ===== ===== ================== ================================================
Edge   Layer Pins  Span (um)          Ports
====== ===== ===== ================== ================================================
West   M4    122   y 97.30 to 149.90  ``key_*``, with ``key_ready``, ``key_valid`` and
                                      the DIT index bits at the north end
East   M4    46    y 100.46 to 104.78 ``res_*``
North  M5    102   x 10.13 to 210.00  ``rst_n`` at the west end, ``clk`` and
                                      ``ctl_clk_en`` at x 205.10 and 205.20,
                                      ``ctl_rst_n`` and ``axi_*`` about the centre
South  M5    36    x 165.26 to 206.06 ``scan_*``, ``mbist_*``
====== ===== ===== ================== ================================================

Signals are routed on M2 to M7, and M1 carries the cell rails, so the top must
not route over the block below M8. M8 holds only the supply mesh and M9 only
the supply pins of section 5.

2 Clocks
========

``clk`` enters at the centre of the north edge and drives the block's own
tree, whose sinks are 11,339 scan flops and the 23 SRAM clock pins. The
insertion delay from the ``clk`` pin to the sinks, for the top's own tree, is
given in the following table. It is taken with 20 ps of transition at the
pin, no driver outside the block and the block's 5% OCV, and the mean lies
midway between the early and late arrival of each sink.

====== ============= ============ ==========
Corner Earliest (ps) Latest (ps)  Mean (ps)
====== ============= ============ ==========
SS     335.3         451.7        389.7
FF     215.5         301.7        250.8
====== ============= ============ ==========

Every port budget counts from the block's mean clock arrival at its
registers, so the top balances its own registers on the key, result and
AXI4-Lite links to that arrival. The ``clk`` pin's net presents 25.6 fF at
SS, most of it the wire from the pin to the root buffer, and the top's driver
must be sized for it. The sign-off constraints drive the pin with a
``BUFx2_ASAP7_75t_R``, which moves the mean arrival at SS to 477.8 ps. The
figures above leave that driver out.

Release 1.1 leaves at least 10 ps of hold at FF and of setup at SS in every
mode, timed on the block alone with the sign-off constraints, so that flat
timing at the top, which can read hold inside a block 4 to 6 ps worse, still
passes. The database before the ECO has +4.3 ps of hold at FF. The margin
ECO added 276 hold buffers at the flops that had under 15 ps and moved three
cells of the setup paths to a faster threshold flavour (run 15). The worst
hold path left is at the write enable of tree stage 5's forward SRAM,
which takes no buffer because a macro input may have one gate only, and its
figure rests on the SRAM's typical view. Another edge rate at ``clk`` moves the root buffer's
delay and the spread of the tree below it, so the top should still time hold
inside the block flat, from the routed netlist and its SPEF, at FF.

The control clock is made inside the block by a clock gate that stands beside
the ``ctl_clk_en`` pin. The top drives ``ctl_clk_en`` from a register on
``clk``, high in every other core cycle in ``func`` and ``mbist``, with an
input delay of at most half the core period. A control clock edge is the
``clk`` edge that ends a cycle in which ``ctl_clk_en`` was high. The AXI
master must be clocked on that same phase, because the AXI4-Lite ports are
timed against ``ctl_clk`` with 940 ps each way. In ``shift`` the gate is held
open by ``scan_en`` and ``ctl_clk_en`` has no effect.

3 Resets
========

Both resets are synchronous and active low, and the block has no reset
synchronizer. The top must deliver ``rst_n`` synchronous to ``clk`` and
``ctl_rst_n`` synchronous to the control clock phase.

``rst_n`` enters at the north-west corner, beside the key link, with an input
delay of at most 300 ps. It gates ``key_ready`` combinationally, so the top
should drive it from a register near that corner.

``ctl_rst_n`` must be asserted together with the AXI master's reset and held
low across at least one control clock edge, with ``ctl_clk_en`` toggling. At
power-up both resets are asserted together for at least one control clock
cycle.

4 Port budgets
==============

The budgets of every port group are given in the following table, with input
and output delays as minimum and maximum in ps, counted from the mean clock
arrival at the registers. They are derived in section 7 (Port budgets) of the
Orchid-PCL design specification.

============================================ =========== =========== =========== =====================
Ports                                        Clock       Input       Output      Driver or load
============================================ =========== =========== =========== =====================
``clk``                                      --          --          --          ``BUFx2_ASAP7_75t_R``
``ctl_clk_en``                               ``clk``     0 / 471.5   --          ``BUFx2_ASAP7_75t_R``
``rst_n``                                    ``clk``     0 / 300     --          ``BUFx2_ASAP7_75t_R``
``ctl_rst_n``                                ``ctl_clk`` 0 / 600     --          ``BUFx2_ASAP7_75t_R``
``key_valid``, ``key_data``, ``key_tag``     ``clk``     0 / 380     --          ``BUFx2_ASAP7_75t_R``
``key_ready``                                ``clk``     --          0 / 380     4 fF
``res_*``                                    ``clk``     --          0 / 425     4 fF
``axi_*`` inputs                             ``ctl_clk`` 0 / 940     --          ``BUFx2_ASAP7_75t_R``
``axi_*`` outputs                            ``ctl_clk`` --          0 / 940     4 fF
``scan_en``, ``scan_in``, ``mbist_start``    ``clk``     0 / T/2     --          ``BUFx2_ASAP7_75t_R``
``scan_out``, ``mbist_done``, ``mbist_fail`` ``clk``     --          0 / T/2     4 fF
============================================ =========== =========== =========== =====================

T is the period of ``clk`` in the mode, so T/2 is 471.5 ps in ``func`` and
``mbist`` and 5 ns in ``shift``. In ``shift`` the ports of the control domain
are timed against ``clk`` with the same figures.

5 Power
=======

The block's supply pins are its M9 straps, 38 for each rail. They run north
to south over the whole outline, 1.8 um wide at a pitch of 10.8 um for each
rail, VDD and VSS alternating 5.4 um apart. The first VSS strap starts at
x = 1.76 um and the first VDD strap at x = 7.16 um.

The line card's bumps are not known yet, so the block's IR analysis assumes
16 um square bump pads at a pitch of 50 um for each rail, with the VSS array
offset by half a pitch in both directions and the whole array centred on the
die. This gives 32 bumps for each rail. Each rail is fed at every point of its
own M9 straps under its pads, spaced one strap width apart. Under this
assumption the static drop of run 15 was 1.84% (12.9 mV) on the worse rail,
against the specification's 3%. If the top places its bumps differently or
feeds the block more sparsely, the block's drop must be analysed again with
the real feed points, which ``flow/bump_sources.py`` generates from the bump
pitch, pad size and array origin.

The specification's 3% of static drop per rail is the whole share of this flat
block, from its M9 straps to its cells and macro pins. The drop in the top's
own grid and bumps adds to it, so the top must budget that drop separately.
The sign-off analysis adds the specification's figure for each macro (75 mW
for the 23 macros) to the macros' own power from their Liberty views at the
workload's activity, which was 144.6 mW of the block's 191.4 mW in run 15.

6 Test
======

6.1 Scan
--------

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
of 708 or 709 flops each (11,339 in all), against the specification's 800. Shift
runs with ``scan_en`` at 1 and ``clk`` at 10 ns (100 MHz), and ``scan_en``
also opens every clock gate. Each ``scan_out`` is gated by ``scan_en``, so it
is low in ``func`` and ``mbist``. Every scan flop has only an inverted
output, so each stage of a chain inverts.

The chain order file ``orchid_pcl_scan_chains.txt`` is built by
``flow/handoff_chains.tcl`` from the chain trace of the routed database. It
holds one entry for each chain, made of the lines given in the following
table. Lines that begin with ``#`` are comments.

==================================== =================================================
Line                                 Meaning
==================================== =================================================
``chain N``                          Start of chain N, from 0 to 15
``in scan_in[N]``                    The chain's scan input port
``P INSTANCE PARITY``                The flop at shift position P, from 1 at
                                     ``scan_in``, by its instance name in the netlist
``out scan_out[N] PARITY``           The chain's scan output port
``end``                              End of the entry
==================================== =================================================

PARITY is the number of inversions, modulo 2, from ``scan_in[N]`` to the value
that the flop holds, or to ``scan_out[N]``. A value shifted in reaches
``scan_out[N]`` after as many ``clk`` edges as the chain has flops.

6.2 MBIST
---------

MBIST is started by a rising edge on ``mbist_start`` or by a register write,
and reports on ``mbist_done`` and ``mbist_fail``. It runs March C- on all 23
macros in parallel at core clock, 2,564 cycles in run 15 against the
specification's 6,000. The register map, with the control, status and fail mask
registers, is given in the Orchid-PCL interface datasheet, section 3.1
(Register map), and the MBIST sequence and the bits of the fail mask in
section 3.4 (MBIST). A run leaves every table cleared, so software must
reload the tables and set ``LOOKUP_EN`` afterwards.

7 Hand-off views
================

7.1 Files
---------

``make handoff`` builds every view from the routed database of the margin
ECO (section 2) into ``build/handoff`` without running the flow again, and
``make signoff`` builds them before it runs the sign-off command. The views
are given in the following table, with their sizes in run 15.

================================ ================================================ =========
File                             Contents                                         Size
================================ ================================================ =========
``orchid_pcl.gds``               Routed block, SRAMs as empty references          92.1 MB
``orchid_pcl.v``                 Scan-inserted netlist of the routed block,       8.3 MB
                                 without fill and tap cells
``orchid_pcl_slow.spef``         Parasitics for the slow corner                   93.9 MB
``orchid_pcl_fast.spef``         Parasitics for the fast corner                   93.9 MB
``orchid_pcl_func.sdc``          Stand-alone constraints of ``func``              133 kB
``orchid_pcl_mbist.sdc``         Stand-alone constraints of ``mbist``             135 kB
``orchid_pcl_shift.sdc``         Stand-alone constraints of ``shift``             962 kB
``orchid_pcl.lef``               Abstract of the block                            53 kB
``orchid_pcl_func_*.lib``        Early and late timing models of ``func`` at SS   443 kB each
                                 and FF (section 7.4)
``orchid_pcl_mbist_*.lib``       The same of ``mbist``                            444 kB each
``orchid_pcl_shift_*.lib``       The same of ``shift``                            464 kB each
``orchid_pcl_scan_chains.txt``   Chain order (section 6.1)                        773 kB
``boundary.rst``                 Boundary paths, flat block against the models    5 kB
================================ ================================================ =========

The LEF and the twelve Liberty models are also kept in ``views/`` of the
repository. ``make views`` replaces them there from the build, and every
sign-off run of the ECO's configuration proves that the committed views equal
the ones just built. Each names its generator in its first lines. The views
in ``views/`` come from run 15. The LEF is byte-equal to release 1.0's,
because neither the repairs, the new clock tree nor the ECO change a pin or
the outline. The ``func`` models at SS, built
twice from release 1.0's database, came out byte-equal. The GDS, netlist,
SPEF and SDC are build results and are never committed.

The six model sessions run three side by side at one thread each, and took
19.7 minutes in all on release 1.0's routed database.

ASAP7 ships one set of extraction rules, so the slow and fast SPEF hold the
same extraction, and the corners differ by their cell libraries alone.

7.2 Layout
----------

The abstract holds the outline, every signal pin with its shape and layer as
given in section 1, and the M9 supply pins of section 5. M1 to M7 are
obstructed over the whole outline, and the 38 straps of the M8 mesh are
obstructions as drawn.

The SRAMs are empty references in the GDS. The cells ``fakeram7_256x256``,
``fakeram_256x64`` and ``fakeram7_256x32`` are placed 23 times and hold no
shapes, as read back from run 10's GDS with KLayout. The top merges the SRAM
layouts before its own DRC and LVS.

7.3 Constraints
---------------

Each mode's SDC is written by OpenSTA's ``write_sdc`` from the mode's own
constraints on the routed database, so it sources nothing and gives every
value as a number and every object by name. Times are in ps and loads in fF.
Read back on run 10's database at SS, the ``func`` file gave the worst setup
slack of the project's own constraints (+5.8 ps), and port slacks within
0.2 ps of theirs.

Its clocks are propagated. The SDC is that of the routed block, whose tree is
built, and each port delay counts from the clock arrival at a named register
(``-reference_pin``). An ideal clock would put every register at the clock
edge and leave out the 335 to 452 ps of insertion at SS that the budgets
count from. The reference registers are chosen with SS and FF loaded
together, as the registers nearest the mean arrival at both, and are given in
the following table with their arrivals in run 15, as the model script read
them with 20 ps at the ``clk`` pin and no driver outside the block.

=========== ================= ============================================= ======== ========
Clock       Modes             Reference register                            SS (ps)  FF (ps)
=========== ================= ============================================= ======== ========
``clk``     ``func``,         ``g_rule[7].u_stage.out[47]$_DFF_P_``         389.9    251.0
            ``mbist``
``ctl_clk`` ``func``,         ``u_csr.stage_data[131]$_DFFE_PP_``           385.7    244.0
            ``mbist``
``clk``     ``shift``         ``g_rule[8].u_stage.slot_a[8]$_DFF_P_``       389.7    250.8
=========== ================= ============================================= ======== ========

The sign-off command picks its own reference register at each corner, so its
port slacks may differ from those of these files by the few ps between the
two registers.

In ``shift`` the SDC holds the scan enables of the flops and the scan-out
gates at 1, not the ``scan_en`` port. OpenSTA passes no clock edge through an
ICG whose test enable is held at 1, so the clock gates' test enables are left
free, and every register keeps its clock. In ``mbist`` the SDC holds each
collar select register at 0 on its QN output, which is a select of 1, so the
collar test paths into every macro are timed and the functional SRAM input
paths are not.

7.4 Timing models
-----------------

The Liberty models are written by ``flow/handoff_model.tcl``, one session for
each mode and corner, and each session writes an early and a late model. Each
model holds the cell ``orchid_pcl`` with its area, the capacitance and
``max_transition`` of every input pin, the ``max_capacitance`` of every output
pin, setup and hold of every input against the rising edge of ``clk``, the
clock-to-output delay of every output, the paths from ``rst_n`` and
``ctl_rst_n`` to the readies that they gate, and the insertion of section 2 as
clock tree paths on ``clk``. The models are given in the following table.

==================================== ========= ====== ==========
File                                 Mode      Corner Delays
==================================== ========= ====== ==========
``orchid_pcl_func_SS_early.lib``     ``func``  SS     Earliest
``orchid_pcl_func_SS_late.lib``      ``func``  SS     Latest
``orchid_pcl_func_FF_early.lib``     ``func``  FF     Earliest
``orchid_pcl_func_FF_late.lib``      ``func``  FF     Latest
``orchid_pcl_mbist_SS_early.lib``    ``mbist`` SS     Earliest
``orchid_pcl_mbist_SS_late.lib``     ``mbist`` SS     Latest
``orchid_pcl_mbist_FF_early.lib``    ``mbist`` FF     Earliest
``orchid_pcl_mbist_FF_late.lib``     ``mbist`` FF     Latest
``orchid_pcl_shift_SS_early.lib``    ``shift`` SS     Earliest
``orchid_pcl_shift_SS_late.lib``     ``shift`` SS     Latest
``orchid_pcl_shift_FF_early.lib``    ``shift`` FF     Earliest
``orchid_pcl_shift_FF_late.lib``     ``shift`` FF     Latest
==================================== ========= ====== ==========

The early model's delays are the earliest arrivals, taken with the block's
early OCV derate (0.95 on cells and nets, 0.90 on the SRAMs), and the late
model's the latest, taken with the late derate (1.05 and 1.10). Setup is taken
with late data and an early capture clock, and hold the other way round, as
in the block's own sign-off. Both models of a corner carry the same checks,
clock tree paths and pin limits, and no figure holds clock uncertainty.

Every delay and check is a table. Setup and hold run over the transition at
``clk`` and the input's own transition, clock-to-output delays over the
transition at ``clk`` and the load, the reset paths over the reset's
transition and the load, and the clock tree paths over the transition at
``clk``. The points of each axis are given in the following table.

================== ======================== ====================================================
Axis               Points                   Last point
================== ======================== ====================================================
``clk`` transition 10, 20, 40, 80 ps        Above the 60 ps at TT to which the block's own tree
                                            is built, so that a top's tree built to the same
                                            rule stays inside the table
Input transition   5, 20, 60, 150, 320 ps   The kit's ``max_transition`` of the first cells
                                            behind every input
Load               0.72, 2.88, 11.52,       The kit's ``max_capacitance`` of the output buffers
                   92.16 fF                 (``BUFx2``, LVT and SLVT)
================== ======================== ====================================================

Each input pin's ``max_transition`` is the smallest limit in the kit Liberty
of the cell pins on its net at that corner, 320 ps for every input. Each
output pin's ``max_capacitance`` is its buffer's limit less the buffer's own
net inside the block, from 78.3 to 91.9 fF at both corners. Beyond 80 ps at
``clk`` the tables are extrapolated. Both transition axes hold 20 ps, and
4 fF lies between two loads, so the comparison of section 7.5 reads every
load table between its points. The input axis has a fifth point, because
with four (5, 20, 80 and 320 ps) the setup of ``axi_wdata[0]`` at FF, with
150 ps at the input, came out 4.0 ps below the flat block. Four points on the
other axes keep the six sessions within 20 minutes at three threads
(section 7.1).

The top reads the two models of a corner as that corner's min and max
libraries, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -min orchid_pcl_func_SS_early.lib
   read_liberty -max orchid_pcl_func_SS_late.lib

With one scene for each corner, ``define_scene`` takes the same files with
``-liberty_min`` and ``-liberty_max``. The analysis then takes each file as
given in the following table, at SS and at FF alike.

========== ============================= =============================
Analysis   Block outputs (launch)        Block inputs (capture)
========== ============================= =============================
Setup      Late model, latest delays     Setup tables
Hold       Early model, earliest delays  Hold tables
========== ============================= =============================

The top must also use the models as follows:

- The arcs carry the block's own OCV. The top sets a derate of 1.0 on the
  block's instance, so that the OCV is not counted twice, and applies its own
  clock uncertainty.
- The ``mbist`` model is used in the top's MBIST mode. Its arcs equal those of
  ``func`` at SS. At FF the rising setup of the eight DIT index bits
  (``key_data[103:100]`` and ``key_data[71:68]``) is up to 1.0 ps smaller, on
  the paths through the DIT macro's collar, whose select is held in
  ``mbist``.
- The AXI4-Lite registers are clocked by ``ctl_clk``, every other ``clk``
  edge, while the model's arcs are written against ``clk``. Paths between the
  top's AXI master and the ``axi_*`` pins get a multicycle path of 2 for setup
  and 1 for hold, and so does ``ctl_rst_n``.
- With a propagated clock the arcs count from the clock at the ``clk`` pin.
  With an ideal clock OpenSTA takes the insertion off the pin, so that the
  block's registers stand at the ideal edge like the top's own.
- ``scan_en`` has no arc in the ``func`` and ``mbist`` models, which hold it at
  0. In the ``shift`` model it has setup and hold against the clock gates'
  test enables, its only loads left free there (section 7.3). The top settles
  it within its budget of section 4 before the first shift or capture edge.
- ``axi_bresp[0]``, ``axi_rresp[0]`` and, outside ``shift``, the
  ``scan_out`` pins are constant and have no delay arc.

Each input pin carries the whole capacitance of its port net inside the
block as one lumped capacitance. A driver in the top therefore sees that
capacitance without the wire resistance that shields part of it in the
block, and the model puts the arrival at the pin later than the flat block
does. The model's setup slack then comes out smaller and its hold slack
larger than the block's, by an amount that grows with the port net and
depends on the top's driver. No Liberty table can carry the port net's
resistance, so the gap stays in the model. ``make harness-check``, which
drives every input through an ``INVx2_ASAP7_75t_R``, measured it on release
1.0's routed database with the release 1.1 models. The inputs whose gap
exceeded 3 ps in any mode are given in the following table, with each gap as
model slack less flat slack.

============== ====== ============== ============ ========= =========
Inputs         Corner Port net       Inputs above Setup gap Hold gap
                      (fF)           3 ps         (ps)      (ps)
============== ====== ============== ============ ========= =========
``key_data``   SS     4.9 to 18.6    8            -10.0     +10.8
``key_data``   FF     6.3 to 18.7    5            -7.8      +7.2
``axi_*``      SS     5.1 to 11.9    44           -6.0      +7.0
``axi_*``      FF     6.1 to 12.0    24           -5.9      +5.7
``ctl_clk_en`` SS     6.7            1            --        +3.8
``ctl_clk_en`` FF     6.9            1            -3.4      --
``scan_en``    SS     8.0            1            --        +3.7
============== ====== ============== ============ ========= =========

The largest gaps are at ``key_data[4]`` (16.4 fF) and ``key_data[2]``
(18.6 fF). A top that drives these inputs from a weak cell must take the
hold gap of the table as margin, or time those ports against the flat block,
because the model is optimistic for hold there. The ``scan_en`` row comes
from ``shift``, the only mode that times it. Inputs below 4.8 fF of port net
stayed within 3 ps.

OpenSTA keeps the arrivals under ``ctl_clk``, a generated clock, when only the
transition at ``clk`` changes, and they were 10.4 ps stale at SS between 10
and 80 ps. The generator therefore has every arrival found again
(``sta::arrivals_invalid``) after each change, and so must a top that times
the flat block in OpenSTA at more than one ``clk`` transition in a session.

OpenSTA 3.1 stops with a segmentation fault in ``report_lib_cell`` on these
models, as on those of release 1.0, when it reaches the clock tree paths,
which have no related pin. Reading the models and timing with them are not
affected, and ``report_lib_cell`` lists every other arc when the clock tree
paths are taken out.

OpenROAD's own ``write_timing_model`` was tried on run 10's database with the
``func`` SDC and was not taken. It left out every AXI4-Lite arc, because
``ctl_clk`` is generated inside the block, dropped the OCV derates, and
counted the driving cell of ``clk`` into every arc. On the boundary paths of
section 7.5 its figures were 49 to 121 ps away from the flat block, and five
of the paths were missing.

7.5 Boundary paths
------------------

``make handoff`` also times a few boundary paths of each edge on the flat
routed block and on its models, with ``checks/boundary.tcl``, in every mode at
SS and FF. Both get the same boundary: ``clk`` at the pin with no insertion
outside the block, 20 ps at every input, 4 fF on every output, no
uncertainty, and delays of 0 against ``clk``. The flat block takes the
project's clocks and derates, and the models are read as in section 7.4, the
early one with ``-min`` and the late one with ``-max``. Clock-to-output is
the latest arrival at SS and the earliest at FF. ``checks/boundary.py`` fails
when a path is missing from either view or when the model is more than 5 ps
away from the flat block, and ``make handoff-selftest`` shows it fail on a
late model with the setup tables of one input 20 ps off and on one without
the clock-to-output arc of ``res_valid``.

Setup is the time before the ``clk`` edge at the pin by which an input must
settle, and hold the time after it for which it must stay. The setup of
``key_data[103]`` ends at an address pin of the DIT macro, which takes its
index from the key port, and its hold at the key register. ``scan_in[0]``
ends at the head of chain 0. The figures at SS, built from release 1.0's
routed database, are given in the following table.

========= ===== ================= ============================= ========= ========== ========
Mode      Edge  Port              Figure                        Flat (ps) Model (ps) Gap (ps)
========= ===== ================= ============================= ========= ========== ========
``func``  West  ``key_data[103]`` setup before clk              84.4      84.4       +0.0
``func``  West  ``key_data[103]`` hold after clk                167.4     167.4      +0.0
``func``  West  ``key_valid``     setup before clk              53.7      53.7       +0.0
``func``  West  ``key_ready``     clk to output                 876.9     876.8      -0.1
``func``  East  ``res_valid``     clk to output                 611.1     611.0      -0.1
``func``  East  ``res_action[0]`` clk to output                 550.4     550.4      +0.0
``func``  North ``axi_wdata[0]``  setup before clk              -50.0     -50.0      +0.0
``func``  North ``axi_wdata[0]``  hold after clk                198.7     198.7      +0.0
``func``  North ``axi_awvalid``   setup before clk              68.6      68.6       +0.0
``func``  North ``axi_rdata[0]``  clk to output                 629.1     629.1      +0.0
``func``  North ``axi_bvalid``    clk to output                 648.8     648.8      +0.0
``func``  North ``rst_n``         input to output ``key_ready`` 152.7     152.6      -0.1
``func``  South ``mbist_start``   setup before clk              -74.1     -74.2      -0.1
``func``  South ``mbist_done``    clk to output                 693.8     693.8      +0.0
``mbist`` West  ``key_data[103]`` setup before clk              84.4      84.4       +0.0
``mbist`` West  ``key_data[103]`` hold after clk                167.4     167.4      +0.0
``mbist`` East  ``res_valid``     clk to output                 611.1     611.0      -0.1
``mbist`` North ``axi_wdata[0]``  setup before clk              -50.0     -50.0      +0.0
``mbist`` North ``axi_rdata[0]``  clk to output                 629.1     629.1      +0.0
``mbist`` North ``rst_n``         input to output ``key_ready`` 152.7     152.6      -0.1
``mbist`` South ``mbist_start``   setup before clk              -74.1     -74.2      -0.1
``mbist`` South ``mbist_done``    clk to output                 693.8     693.8      +0.0
``shift`` South ``scan_in[0]``    setup before clk              -65.1     -65.1      +0.0
``shift`` South ``scan_in[0]``    hold after clk                185.6     185.6      +0.0
``shift`` South ``scan_in[15]``   setup before clk              -145.6    -145.6     +0.0
``shift`` South ``scan_out[0]``   clk to output                 768.0     767.9      -0.1
========= ===== ================= ============================= ========= ========== ========

The same paths at FF, with the earliest clock-to-output delays, are given in
the following table.

========= ===== ================= ============================= ========= ========== ========
Mode      Edge  Port              Figure                        Flat (ps) Model (ps) Gap (ps)
========= ===== ================= ============================= ========= ========== ========
``func``  West  ``key_data[103]`` setup before clk              15.2      15.2       +0.0
``func``  West  ``key_data[103]`` hold after clk                160.9     160.9      +0.0
``func``  West  ``key_valid``     setup before clk              13.9      13.9       +0.0
``func``  West  ``key_ready``     clk to output                 363.2     363.1      -0.1
``func``  East  ``res_valid``     clk to output                 325.3     325.3      +0.0
``func``  East  ``res_action[0]`` clk to output                 302.2     302.1      -0.1
``func``  North ``axi_wdata[0]``  setup before clk              -79.1     -79.1      +0.0
``func``  North ``axi_wdata[0]``  hold after clk                150.9     150.9      +0.0
``func``  North ``axi_awvalid``   setup before clk              -18.6     -18.6      +0.0
``func``  North ``axi_rdata[0]``  clk to output                 320.5     320.5      +0.0
``func``  North ``axi_bvalid``    clk to output                 328.5     328.5      +0.0
``func``  North ``rst_n``         input to output ``key_ready`` 73.6      73.5       -0.1
``func``  South ``mbist_start``   setup before clk              -67.1     -67.1      +0.0
``func``  South ``mbist_done``    clk to output                 371.4     371.4      +0.0
``mbist`` West  ``key_data[103]`` setup before clk              15.2      15.2       +0.0
``mbist`` West  ``key_data[103]`` hold after clk                160.9     160.9      +0.0
``mbist`` East  ``res_valid``     clk to output                 325.3     325.3      +0.0
``mbist`` North ``axi_wdata[0]``  setup before clk              -79.1     -79.1      +0.0
``mbist`` North ``axi_rdata[0]``  clk to output                 320.5     320.5      +0.0
``mbist`` North ``rst_n``         input to output ``key_ready`` 73.6      73.5       -0.1
``mbist`` South ``mbist_start``   setup before clk              -67.1     -67.1      +0.0
``mbist`` South ``mbist_done``    clk to output                 371.4     371.4      +0.0
``shift`` South ``scan_in[0]``    setup before clk              -61.2     -61.2      +0.0
``shift`` South ``scan_in[0]``    hold after clk                130.1     130.1      +0.0
``shift`` South ``scan_in[15]``   setup before clk              -110.6    -110.6     +0.0
``shift`` South ``scan_out[0]``   clk to output                 383.2     383.2      +0.0
========= ===== ================= ============================= ========= ========== ========

Away from 20 ps and 4 fF, the same ``func`` paths were timed once outside
``make``, each clock-to-output path with both its earliest and its latest
delay. At SS, with 30 ps at ``clk``, 50 ps at the inputs and 30 fF, the
models were within 0.7 ps of the flat block. At FF, with 60 ps, 230 ps and
50 fF, the middle of the widest span of every axis, they were within 0.6 ps.

7.6 Paths through the SRAMs
---------------------------

The SRAM macros have typical Liberty views only, which stand in for every
corner with a 10% derate. Every figure on a path that starts or ends at a
macro, at SS and at FF, is therefore an estimate. At the boundary these are
the setup and hold of the DIT index bits (``key_data[103:100]`` and
``key_data[71:68]``), ``key_valid`` and ``rst_n`` at the DIT macro's address
and enable pins. No output is driven from a macro, and the other inputs meet
flops and clock gates alone.

8 Not yet included
==================

The hand-off does not yet include the following:

- ATPG patterns. The top has the scan-inserted netlist and the chain order.
- A current map of the block for the top's own IR analysis.
- The line card's bump pitch, which replaces the 50 um assumption of
  section 5.
