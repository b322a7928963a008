.. ----------------------------------------------------------------------------
.. design_review.rst
.. Orchid-PCL plan review findings and their coverage
.. ----------------------------------------------------------------------------

========================
Orchid-PCL design review
========================

The Orchid-PCL plan was checked against the requirement before design work by
working concrete cases through it. Each fault that showed a failing case is
kept here with its severity, the fix as the specifications now state it, and
the testbench run or flow run that covers it. Sections cited are those of the
Orchid-PCL design specification, the Orchid-PCL interface datasheet and the
Orchid-PCL integration notes.

1 Plan review
=============

The findings of the plan review are given in the following table. Runs are
named as a testbench run (``bench: test=NAME``), a flow stage
(``flow: STAGE``) or a sign-off check (``signoff: CHECK``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 37 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bubble writes land from edge 0 (DIT) to edge 30 (rule stage 8), but
       only the next commit was held. The next update's ``DATA0``, written
       at once after a commit to tree stage 1, reached T1r at edge 12 while
       T1f had taken the old word at edge 2.
     - High
     - ``UPD_BUSY`` is set at the control edge that accepts the commit, every
       AXI write waits until the bubble has left the last rule stage, and the
       bubble carries its target and address (interface datasheet, sections
       2.4 and 3.3).
     - ``bench: test=update``
   * - 2
     - MBIST requested from the pin during traffic ended with every word
       zero while lookup enable stayed set, so keys resumed against cleared
       tables. A commit during the run was accepted and lost.
     - High
     - A request clears ``LOOKUP_EN`` and waits for any update to finish.
       The link stays closed until software sets ``LOOKUP_EN`` again, and a
       commit while MBIST is pending or running gets ``SLVERR`` (interface
       datasheet, sections 3.3 and 3.4).
     - ``bench: test=mbist_traffic``,
       ``bench: test=core_reset``
   * - 3
     - A core reset between the forward and inverted writes of a tree update
       left T1f and T1r different while the tables survived, or left the
       update busy for ever.
     - Medium to high
     - Busy and the pending commit live in the control domain. A core reset
       while busy clears ``UPD_BUSY``, sets the sticky ``UPD_ABORTED`` and
       clears ``LOOKUP_EN``, and software repeats the update (interface
       datasheet, sections 3.3 and 5).
     - ``bench: test=core_reset``
   * - 4
     - The control reset cleared lookup enable, so one ``ctl_rst_n`` pulse
       closed the key link until software wrote ``CTRL`` again.
     - Medium
     - ``LOOKUP_EN`` lives in the core domain. Only ``rst_n`` and an MBIST
       request clear it (interface datasheet, section 5).
     - ``bench: test=ctl_reset``
   * - 5
     - With a registered ``key_ready``, the first edge with ``rst_n`` low saw
       valid and ready, so the parser counted a key that the reset dropped.
       AXI handshakes at ``ctl_rst_n`` had the same fault.
     - Medium
     - ``key_ready`` is gated combinationally by ``rst_n``, and every AXI
       ready and valid by ``ctl_rst_n``. ``rst_n`` enters at the north-west
       corner with at most 300 ps of input delay, and ``ctl_rst_n`` is
       asserted with the AXI master's reset (design specification, section
       6.3, and integration notes, section 3).
     - ``bench: test=core_reset``,
       ``bench: test=ctl_reset``,
       ``signoff: slack``
   * - 6
     - The root gate of the key input and DIT region opened only for slots
       already inside, so the first key after an idle stretch was accepted
       but never captured. An enable from ``key_valid`` had too little time
       to reach a gate at the north centre.
     - High
     - The region is not gated at the root. Its registers and the DIT are
       clocked by leaf gates beside them, opened by the key handshake
       (design specification, section 9.1).
     - ``bench: test=small``,
       ``signoff: slack``
   * - 7
     - A catch-all last rule is common to every child, so the tree
       construction pushed it up to the subtree roots, where the memory
       format has no place for it. A key that matched only that rule got
       ``res_hit`` 0 instead of the deny.
     - High to medium
     - The image builder pushes such rules back down into every leaf list
       below, and the model rejects a rule set with a list longer than N
       (design specification, section 3.6).
     - ``bench: test=catchall``
   * - 8
     - ``ctl_clk_en`` budgeted like the AXI inputs at 940 ps could not reach
       the control clock gate, whose clock pin sees each edge about 275 ps
       before the mean register arrival.
     - Medium
     - The gate stands beside the ``ctl_clk_en`` pin at the clock entry, and
       the input is budgeted at half the core period (design specification,
       section 6.4).
     - ``signoff: slack`` (gating, ``func`` and ``mbist``),
       ``signoff: sdc``. Run 11: sdc and slack pass, setup +5.8 ps at SS
       in ``func`` (run 07: +17.3 ps; run 05 missed 24.0 ps on the gate
       enable, through a hold buffer shared with another load)
   * - 9
     - With every M9 strap taken as a feed, the IR analysis read under 1%
       and showed nothing, while feeds at a realistic bump pitch read
       several times more.
     - Medium
     - Each rail is fed at points on the M9 straps at an assumed bump pitch
       of 50 um, stated in the integration notes, section 5. The limit stays the
       specification's 3% for this flat block (design specification, section
       9.3).
     - ``signoff: ir``. Runs 05 to 11: 1.84% at most (runs 10 and 11), fed under
       16 um bump pads at 50 um a rail (run 03, with single points and a thinner mesh:
       6.03% on VDD and 7.34% on VSS)
   * - 10
     - Clocking the macros 40 ps ahead of the flops for their 50 ps hold
       spent half of the 80 ps skew limit to gain about 11 ps on the
       collar-only inputs, and the leaf gates added a gate level that the
       plan had not counted.
     - Medium to low
     - Macros are clocked at the mean arrival, every input whose only logic
       is the collar gate gets a hold buffer, and the tree is balanced over
       gated and ungated branches (design specification, sections 9.1 and
       11.4).
     - ``flow: cts``, ``checks/skew.tcl``,
       ``signoff: slack`` (hold at FF). Run 11: skew 75.5 ps at SS and
       58.3 ps at FF, macros within the spread, and hold +3.3 ps at FF
       (run 07: 60.1 ps and 48.7 ps)
   * - 11
     - Choosing ``RULE_STAGES`` from the first cell count could pick 10
       stages, which gives a latency of 36 cycles against a fixed bound of
       34, and 23 macros against a 21-bit fail mask.
     - Low, conditional
     - The bound follows the parameter as 18 + 2N cycles, the testbench
       reports N, and ``MBIST_FAIL`` has 13 + N bits (interface datasheet,
       sections 2.3 and 3.4).
     - ``signoff: goals``,
       ``bench: test=mbist_fault``

2 Second reading
================

A second reading of the fixed plan found the cases given in the following
table. Their fixes were written into the specifications before the RTL, so
the design had them from its first version. The outcome column gives the run
that checks each case on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - 1
     - A control reset during an update released the hold on AXI writes, so
       new data could enter the staging register while the bubble was still
       to write a rule word from it.
     - High
     - The core keeps an update-in-flight flag that holds AXI writes until
       the bubble has left, whatever ``ctl_rst_n`` does (interface
       datasheet, section 3.3).
     - ``bench: test=ctl_reset``
     - Passes
   * - 2
     - A one-cycle core reset at an odd core edge dropped an update without
       the control domain seeing it, so ``UPD_BUSY`` stayed set and AXI
       writes were blocked for ever.
     - High
     - The core holds its reset indication until a control edge has sampled
       it, so busy clears and ``UPD_ABORTED`` is set (interface datasheet,
       section 3.3).
     - ``bench: test=core_reset``
     - Passes
   * - 3
     - At power-up the root clock gates were closed, so the synchronous
       reset never reached the valid bits behind them, and ``res_valid``
       could rise with no key.
     - High
     - Every root gate opens during core reset from a registered copy of
       ``rst_n``, and stays open while its pipeline holds a slot (design
       specification, section 9.1).
     - ``signoff: gatesim`` (every run from three random starts and
       from all ones)
     - Passes on the synthesized netlist
   * - 4
     - A write could set ``LOOKUP_EN`` while MBIST was pending or running,
       opening the key link on tables that the run was clearing.
     - Medium
     - Such a write gets ``SLVERR``. When one write sets both ``LOOKUP_EN``
       and ``MBIST_START``, MBIST starts and ``LOOKUP_EN`` is not set
       (interface datasheet, section 4).
     - ``bench: test=mbist_traffic``
     - Passes
