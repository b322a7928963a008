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

Every figure in these notes comes from run 11 of the runs table (commit
``b85d06a``), the run of record, whose routed database passed the sign-off
command, unless a sentence names another run. Run 10 (commit ``24777b3``)
built the same database, and the hand-off views built from the two are
byte-equal. Run 12 (commit ``90c1104``), the release 1.0 run, built the same
database and views again inside one ``make signoff``, and every figure that
these notes take from run 11 came out equal in it.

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
SS     311.8         505.1        373.7
FF     199.8         318.0        239.3
====== ============= ============ ==========

Every port budget counts from the block's mean clock arrival at its
registers, so the top balances its own registers on the key, result and
AXI4-Lite links to that arrival. The ``clk`` pin presents 24.2 fF at SS, most
of it the wire from the pin to the root buffer, and the top's driver must be
sized for it. The sign-off constraints drive the pin with a
``BUFx2_ASAP7_75t_R``, which moves the mean arrival at SS to 458.7 ps. The
figures above leave that driver out.

The block's hold margin is +3.3 ps at FF in every mode (run 11), timed on the
block alone with the sign-off constraints. That is small against what a top
can change at the pin: another edge rate at ``clk`` moves the root buffer's
delay and the spread of the tree below it, and a top's own parasitic
reading and derates differ from the block's. The top should time hold inside
the block flat, from the routed netlist and its SPEF, at FF, before it
accepts the block, rather than take the margin from the models.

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
assumption the static drop of run 11 was 1.84% (12.9 mV) on the worse rail,
against the requirement's 3%. If the top places its bumps differently or
feeds the block more sparsely, the block's drop must be analysed again with
the real feed points, which ``flow/bump_sources.py`` generates from the bump
pitch, pad size and array origin.

The requirement's 3% of static drop per rail is the whole share of this flat
block, from its M9 straps to its cells and macro pins. The drop in the top's
own grid and bumps adds to it, so the top must budget that drop separately.
The sign-off analysis adds the requirement's figure for each macro (75 mW
for the 23 macros) to the macros' own power from their Liberty views at the
workload's activity, which was 144.7 mW of the block's 191.4 mW in run 11.

6 Test
======

6.1 Scan
--------

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
of 708 or 709 flops each (11,339 in all), against the requirement's 800. Shift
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
macros in parallel at core clock, 2,564 cycles in run 11 against the
requirement's 6,000. The register map, with the control, status and fail mask
registers, is given in the Orchid-PCL interface datasheet, section 3.1
(Register map), and the MBIST sequence and the bits of the fail mask in
section 3.4 (MBIST). A run leaves every table cleared, so software must
reload the tables and set ``LOOKUP_EN`` afterwards.

7 Hand-off views
================

7.1 Files
---------

``make handoff`` builds every view from the routed database into
``build/handoff`` without running the flow again, and ``make signoff`` builds
them before it runs the sign-off command. The views are given in the following
table, with their sizes in run 11.

================================ ================================================ =========
File                             Contents                                         Size
================================ ================================================ =========
``orchid_pcl.gds``               Routed block, SRAMs as empty references          91.6 MB
``orchid_pcl.v``                 Scan-inserted netlist of the routed block,       8.3 MB
                                 without fill and tap cells
``orchid_pcl_slow.spef``         Parasitics for the slow corner                   93.3 MB
``orchid_pcl_fast.spef``         Parasitics for the fast corner                   93.3 MB
``orchid_pcl_func.sdc``          Stand-alone constraints of ``func``              134 kB
``orchid_pcl_mbist.sdc``         Stand-alone constraints of ``mbist``             136 kB
``orchid_pcl_shift.sdc``         Stand-alone constraints of ``shift``             133 kB
``orchid_pcl.lef``               Abstract of the block                            53 kB
``orchid_pcl_func_SS.lib``       Timing model of ``func`` at SS                   164 kB
``orchid_pcl_func_FF.lib``       Timing model of ``func`` at FF                   164 kB
``orchid_pcl_shift_SS.lib``      Timing model of ``shift`` at SS                  173 kB
``orchid_pcl_shift_FF.lib``      Timing model of ``shift`` at FF                  173 kB
``orchid_pcl_scan_chains.txt``   Chain order (section 6.1)                        773 kB
``boundary.rst``                 Boundary paths, flat block against the model     3 kB
================================ ================================================ =========

The LEF and the four Liberty models are also kept in ``views/`` of the
repository. ``make views`` copies them there from the build, and every
sign-off run proves that the committed views equal the ones just built. Each
names its generator in its first lines. Two builds from run 10's database,
one from run 11's and one in run 12 gave byte-equal views. The GDS, netlist,
SPEF and SDC are build results and are never committed.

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
edge and leave out the 312 to 505 ps of insertion at SS that the budgets
count from. The reference registers are chosen with SS and FF loaded
together, as the registers nearest the mean arrival at both, and are given in
the following table with their arrival at each corner.

=========== ========================================== ========== ==========
Clock       Reference register                         SS (ps)    FF (ps)
=========== ========================================== ========== ==========
``clk``     ``g_rule[1].u_stage.out[159]$_DFF_P_``     371.1      238.3
``ctl_clk`` ``u_csr.stage_data[255]$_DFFE_PP_``        450.7      274.7
=========== ========================================== ========== ==========

The sign-off command picks its own reference register at each corner, so its
port slacks may differ from those of these files by the few ps between the
two registers.

In ``shift`` the SDC holds ``scan_en`` at 1. OpenSTA passes no clock edge
through an ICG whose test enable is held at 1, so a top that times shift in
OpenSTA with this file finds the gated registers without a clock. The shift
model of section 7.4 holds the scan enables of the flops and scan-out gates at
1 instead, and leaves the clock gates' test enables free.

7.4 Timing models
-----------------

The Liberty models are written by ``flow/handoff_model.tcl``, one session for
each mode and corner. Each holds the cell ``orchid_pcl`` with its area, the
capacitance of every input pin, setup and hold of every input against the
rising edge of ``clk``, a clock-to-output table of every output over loads
from 0.72 to 46.08 fF, the paths from ``rst_n`` and ``ctl_rst_n`` to the
readies that they gate, and the insertion of section 2 as clock tree paths on
``clk``. The models are given in the following table.

=============================== ========= ====== ===================
File                            Mode      Corner Delays
=============================== ========= ====== ===================
``orchid_pcl_func_SS.lib``      ``func``  SS     Latest, for setup
``orchid_pcl_func_FF.lib``      ``func``  FF     Earliest, for hold
``orchid_pcl_shift_SS.lib``     ``shift`` SS     Latest, for setup
``orchid_pcl_shift_FF.lib``     ``shift`` FF     Earliest, for hold
=============================== ========= ====== ===================

The top must use them as follows:

- Each arc carries the block's own OCV (5% on cells and nets, 10% on the
  SRAMs) and no clock uncertainty. The top sets a derate of 1.0 on the block's
  instance, so that the OCV is not counted twice, and applies its own
  uncertainty.
- Each arc assumes 20 ps of transition at every input pin, ``clk`` included.
- Setup at the block's pins is timed on the SS model and hold on the FF model.
  The SS model's clock-to-output delays are the latest and the FF model's the
  earliest, so hold at SS against the block's outputs is not covered.
- The AXI4-Lite registers are clocked by ``ctl_clk``, every other ``clk``
  edge, while the model's arcs are written against ``clk``. Paths between the
  top's AXI master and the ``axi_*`` pins get a multicycle path of 2 for setup
  and 1 for hold, and so does ``ctl_rst_n``.
- With a propagated clock the arcs count from the clock at the ``clk`` pin.
  With an ideal clock OpenSTA takes the insertion off the pin, so that the
  block's registers stand at the ideal edge like the top's own.
- ``scan_en`` has no arc in the ``func`` model, which holds it at 0. In the
  ``shift`` model it has setup and hold against the clock gates' test enables,
  its only loads left free there (section 7.3). The top settles it within its
  budget of section 4 before the first shift or capture edge.

OpenROAD's own ``write_timing_model`` was tried on run 10's database with the
``func`` SDC and was not taken. It left out every AXI4-Lite arc, because
``ctl_clk`` is generated inside the block, dropped the OCV derates, and
counted the driving cell of ``clk`` into every arc. On the boundary paths of
section 7.5 its figures were 49 to 121 ps away from the flat block, and five
of the paths were missing.

7.5 Boundary paths
------------------

``make handoff`` also times a few boundary paths of each edge on the flat
routed block and on its model, with ``checks/boundary.tcl``. Both get the same
boundary: ``clk`` at the pin with no insertion outside the block, 20 ps at
every input, 4 fF on every output, no uncertainty, and delays of 0 against
``clk``. The flat block takes the project's clocks and derates.
``checks/boundary.py`` fails when a path is missing from either view or when
the model is more than 5 ps away from the flat block, and
``make handoff-selftest`` shows it fail on a model with one setup arc 20 ps
off and on one without the clock-to-output arc of ``res_valid``.

Setup is the time before the ``clk`` edge at the pin by which an input must
settle, and hold the time after it for which it must stay. The setup of
``key_data[103]`` ends at an address pin of the DIT macro, which takes its
index from the key port, and its hold at the key register. ``scan_in[0]``
ends at the head of chain 0. The figures at SS are given in the following
table.

========= ===== ================= ============================= ========= ========== ========
Mode      Edge  Port              Figure                        Flat (ps) Model (ps) Gap (ps)
========= ===== ================= ============================= ========= ========== ========
``func``  West  ``key_data[103]`` setup before clk              84.4      84.4       +0.0
``func``  West  ``key_data[103]`` hold after clk                167.4     167.4      +0.0
``func``  West  ``key_valid``     setup before clk              53.7      53.7       +0.0
``func``  West  ``key_ready``     clk to output                 876.9     876.9      +0.0
``func``  East  ``res_valid``     clk to output                 611.1     611.1      +0.0
``func``  East  ``res_action[0]`` clk to output                 550.4     550.4      +0.0
``func``  North ``axi_wdata[0]``  setup before clk              -50.0     -50.0      +0.0
``func``  North ``axi_wdata[0]``  hold after clk                198.7     198.7      +0.0
``func``  North ``axi_awvalid``   setup before clk              68.6      68.6       +0.0
``func``  North ``axi_rdata[0]``  clk to output                 629.1     629.1      +0.0
``func``  North ``axi_bvalid``    clk to output                 648.8     648.8      +0.0
``func``  North ``rst_n``         input to output ``key_ready`` 152.7     152.7      +0.0
``func``  South ``mbist_start``   setup before clk              -74.1     -74.2      -0.1
``func``  South ``mbist_done``    clk to output                 693.8     693.8      +0.0
``shift`` South ``scan_in[0]``    setup before clk              -65.1     -65.1      +0.0
``shift`` South ``scan_in[0]``    hold after clk                185.6     185.6      +0.0
``shift`` South ``scan_in[15]``   setup before clk              -145.6    -145.6     +0.0
``shift`` South ``scan_out[0]``   clk to output                 768.0     768.0      +0.0
========= ===== ================= ============================= ========= ========== ========

The same paths at FF, with the earliest clock-to-output delays, are given in
the following table.

========= ===== ================= ============================= ========= ========== ========
Mode      Edge  Port              Figure                        Flat (ps) Model (ps) Gap (ps)
========= ===== ================= ============================= ========= ========== ========
``func``  West  ``key_data[103]`` setup before clk              15.2      15.2       +0.0
``func``  West  ``key_data[103]`` hold after clk                160.9     160.9      +0.0
``func``  West  ``key_valid``     setup before clk              13.9      13.9       +0.0
``func``  West  ``key_ready``     clk to output                 363.2     363.2      +0.0
``func``  East  ``res_valid``     clk to output                 325.3     325.3      +0.0
``func``  East  ``res_action[0]`` clk to output                 302.2     302.2      +0.0
``func``  North ``axi_wdata[0]``  setup before clk              -79.1     -79.1      +0.0
``func``  North ``axi_wdata[0]``  hold after clk                150.9     150.9      +0.0
``func``  North ``axi_awvalid``   setup before clk              -18.6     -18.6      +0.0
``func``  North ``axi_rdata[0]``  clk to output                 320.5     320.5      +0.0
``func``  North ``axi_bvalid``    clk to output                 328.5     328.5      +0.0
``func``  North ``rst_n``         input to output ``key_ready`` 73.6      73.6       +0.0
``func``  South ``mbist_start``   setup before clk              -67.1     -67.1      +0.0
``func``  South ``mbist_done``    clk to output                 371.4     371.4      +0.0
``shift`` South ``scan_in[0]``    setup before clk              -61.2     -61.2      +0.0
``shift`` South ``scan_in[0]``    hold after clk                130.1     130.1      +0.0
``shift`` South ``scan_in[15]``   setup before clk              -110.6    -110.6     +0.0
``shift`` South ``scan_out[0]``   clk to output                 383.2     383.2      +0.0
========= ===== ================= ============================= ========= ========== ========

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
- A timing model of ``mbist``, which runs at core clock with the ports of
  ``func``.
- Clock-to-output delays for hold at SS (section 7.4).
- A hold margin inside the block for flat timing at a top (section 2).
