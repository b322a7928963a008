.. ----------------------------------------------------------------------------
.. plan.rst
.. Orchid-PCL design specification
.. ----------------------------------------------------------------------------

===============================
Orchid-PCL design specification
===============================

1 Design
========

Orchid-PCL is the ACL classification block of a 1.6 Tb/s line card. The chip
holds four, one for each 400GbE port. Each classifies one IPv4 5-tuple key per
core clock cycle at 1.06 GHz against an ACL held in 13 + N SRAM macros, where
N = ``RULE_STAGES`` is 10. It is built flat in ASAP7 as the level
``orchid_pcl``. The method is that of *A Scalable Pipeline Architecture for
Line Rate Packet Classification on FPGAs* (Wagner, Jiang and Prasanna),
sections 3 and 4: a direction table, a bidirectional decision-tree pipeline
and a rule-list pipeline.

One lookup per cycle gives 1,060 Mpps, above the 595 Mpps of 400GbE with
64-byte frames. Ports and registers are specified in the Orchid-PCL interface
datasheet.

2 Data flow
===========

A key enters on the west edge. The direction table (DIT) gives its subtree
root and its direction. The tree pipeline walks the decision tree in six
stages, forward keys from west to east and inverted keys from east to west.
The rule pipeline then searches the leaf's rule list in N stages and the
result leaves on the east edge.

The units are listed in the following table. Each is one module in one file.

==================== ================================================================
Module               Contents
==================== ================================================================
``orchid_pcl``       Top level
``pcl_pkg``          Sizes, word formats and slot type
``pcl_key_in``       Key link handshake, lookup enable, bubble insertion, DIT address
``pcl_dit``          256x32 DIT wrapper, registered DIT word, root pointer
``pcl_rev_feed``     Register stage that carries inverted slots to the east end
``pcl_tree_stage``   Two 256x64 wrappers (forward and inverted copy), node word
                     registers, cut logic, pointer select, MBIST comparators
``pcl_cut``          Next pointer from node word and key
``pcl_merge``        Return bus register, forward delay match, merge into one slot
``pcl_rule_stage``   256x256 wrapper, rule word register, rule match, priority select,
                     MBIST comparator
``pcl_result``       Result register on the east edge
``pcl_csr``          AXI4-Lite slave on the control clock, register map, staging
``pcl_upd``          Commit handshake, bubble request, update-in-flight flag,
                     core reset indication
``pcl_mbist``        March C- sequencer and fail flags
``pcl_clk_gate``     ICG wrapper with test enable, used for every clock gate
``pcl_sram_256x32``   256x32 macro and one collar gate on each input
``pcl_sram_256x64``   256x64 macro and one collar gate on each input
``pcl_sram_256x256`` 256x256 macro and one collar gate on each input
==================== ================================================================

3 Classification
================

3.1 Key fields
--------------

The key is SA [103:72], DA [71:40], SP [39:24], DP [23:8] and protocol [7:0].
The DIT address is {SA[31:28], DA[31:28]}.

3.2 Pointer
-----------

A pointer of 20 bits names the next memory access of a slot. Its fields are
given in the following table.

====== ======= ==============================================================
Bits   Field   Meaning
====== ======= ==============================================================
7:0    addr    Tree node address, or rule address when ``node`` is 0
10:8   dist    Tree stages to pass, in the flow's own order, before the read
11     node    1 when the pointer names a tree node, 0 when it names a rule list
15:12  first   First rule stage of the list, from 0
19:16  count   Number of rules in the list, 0 for an empty list
====== ======= ==============================================================

3.3 DIT word
------------

The DIT word is 32 bits, as given in the following table. An all-zero word is
an empty rule list, so a cleared DIT gives no hit.

====== ======= ==============================================================
Bits   Field   Meaning
====== ======= ==============================================================
19:0   ptr     Root pointer (section 3.2)
20     dir     0 forward flow, 1 inverted flow
31:21  --      Zero
====== ======= ==============================================================

3.4 Tree node word
------------------

A tree node word is 64 bits. Bit 11 tells an internal node from a leaf. An
all-zero word is a leaf with an empty list. The leaf word is given in the
following table.

====== ======= ==============================================================
Bits   Field   Meaning
====== ======= ==============================================================
19:0   ptr     Rule-list pointer, with ``node`` (bit 11) 0
63:20  --      Zero
====== ======= ==============================================================

The internal node word is given in the following table. Each field f of the
key is cut by ``count_f`` bits (0 to 7) taken from bit ``shift_f`` upwards,
and those bits are placed at bit ``offset_f`` of the child index.

====== ============ =========================================================
Bits   Field        Meaning
====== ============ =========================================================
7:0    base         Child block address, aligned to the block size
10:8   dist         ``dist`` of the child pointer (child stage distance less 1)
11     internal     1
16:12  shift_sa     Lowest SA bit cut
19:17  count_sa     SA bits cut
22:20  offset_sa    Place of the SA bits in the index
27:23  shift_da
30:28  count_da
33:31  offset_da
37:34  shift_sp     (4 bits)
40:38  count_sp
43:41  offset_sp
47:44  shift_dp     (4 bits)
50:48  count_dp
53:51  offset_dp
56:54  shift_pr     (3 bits)
59:57  count_pr
62:60  offset_pr
63     --           Zero
====== ============ =========================================================

3.5 Rule word
-------------

A rule word is 256 bits, one rule per word. An all-zero word never matches.
Its fields are given in the following table.

======== =========== ======================================================
Bits     Field       Meaning
======== =========== ======================================================
31:0     sa_value    SA prefix, zero outside the mask
63:32    sa_mask     SA prefix mask
95:64    da_value
127:96   da_mask
143:128  sp_lo       Lowest SP in the range
159:144  sp_hi       Highest SP in the range
175:160  dp_lo
191:176  dp_hi
199:192  pr_value    Protocol, zero outside the mask
207:200  pr_mask     0xFF for an exact protocol, 0x00 for any
223:208  action      Returned in ``res_action``
235:224  index       Rule index, returned in ``res_index``. Lower wins
236      valid       1 for a rule
255:237  --          Zero
======== =========== ======================================================

3.6 Lookup
----------

A lookup follows these steps, and the reference model computes exactly the
same result.

1. The DIT word at {SA[31:28], DA[31:28]} gives the pointer p and the flow.
   The forward flow visits tree stages 1 to 6 in that order, the inverted
   flow 6 to 1.
2. At each tree stage of the flow in turn: if p.node is 1 and p.dist is 0,
   the stage reads word w at p.addr of its copy for that flow. If w is a leaf,
   p becomes w[19:0]. If w is internal, p becomes {count 0, first 0, node 1,
   dist w.dist, addr w.base | index}, where index is the OR over the five
   fields of ((f >> shift_f) & (2^count_f - 1)) << offset_f, taken to 8 bits.
   If the stage does not read and p.node is 1, p.dist falls by one. A leaf
   pointer passes unchanged.
3. If p.node is still 1 after the last tree stage, the rule list is empty.
4. Rule stage j (from 0) is active when p.node is 0 and
   p.first <= j < p.first + p.count. It reads rule r at p.addr. r matches when
   r.valid is 1, (SA & sa_mask) = sa_value, (DA & da_mask) = da_value,
   sp_lo <= SP <= sp_hi, dp_lo <= DP <= dp_hi and
   (protocol & pr_mask) = pr_value.
5. The result is the matching rule with the lowest index. With no match,
   ``res_hit``, ``res_action`` and ``res_index`` are 0.

The image builder guarantees that the result equals a linear search of the
ACL by index. A list holds at most N rules and never two rules of the same
index. Where software writes such a pair, the rule from the earlier rule stage
wins. The ``dist`` field of a rule-list pointer is written as 0 and ignored.
A DIT word that is a rule list sends the key down the flow that ``dir`` names,
and no tree stage reads for it.

4 Pipeline and latency
======================

4.1 Slots
---------

Every cycle creates one slot in each tree flow. An accepted key occupies the
slot of its direction and the other slot stays empty, so the two flows never
compete for a stage. A write bubble occupies both. A slot carries valid, kind
(key or bubble), tag, key and pointer. A bubble carries the update target in
place of a key.

Each tree and rule stage takes two cycles. In the first the macro reads at the
pointer's address. In the second the word is registered and the next pointer
(tree) or the match and priority select (rule) is computed. The next stage's
macro is that stage's pipeline register, so the next-pointer path runs from
the registered node word through cut logic, pointer select and collar gate to
the next stage's address pins in one cycle.

4.2 Edges
---------

The edge at which each step ends, counted from the edge that accepts the key,
is given in the following table.

============================================================== ===============
Step                                                           Edge
============================================================== ===============
Key accepted, DIT samples its address from the key port        0
DIT word registered                                            1
First tree stage samples its address (T1f, or T6r over the     2
feed wire, with the feed register at the east end)
Tree stage k of the flow samples its address                   2k
Tree stage k of the flow registers its word                    2k + 1
Tree exit register (forward east, inverted west)               14
Return bus register beside rule stage 1, forward delay match   15
Rule stage j samples its address (j from 1)                    14 + 2j
Rule stage j registers its word                                15 + 2j
Result register of rule stage N                                16 + 2N
============================================================== ===============

The latency is 16 + 2 x N cycles (36 at N = 10), within the specification's bound
of 18 + 2 x N. The two spare cycles are left for a feed or return register
that timing may need.

4.3 Write bubbles
-----------------

A bubble injected at edge 0 writes the DIT at edge 0, tree copy Tkf at edge
2k, tree copy Tkr at edge 14 - 2k and rule stage j at edge 14 + 2j. The last
write of a bubble is at edge 14 + 2N (34 at N = 10).

5 Updates and MBIST
===================

5.1 Updates
-----------

Software fills the 256-bit staging register, the target and the address over
AXI4-Lite and then commits. ``UPD_BUSY`` is set at the control edge that
accepts the commit. The update sequencer holds ``key_ready`` low for one cycle
and injects a write bubble, which occupies the slot of both tree flows and
carries the target and address in its pointer. Each memory is written when
the bubble passes it, at the edges given in section 4.3, so both tree copies
change between the same two keys.

Every AXI write is held (``axi_awready`` and ``axi_wready`` low) until the
bubble has left the last rule stage, because the staging data is broadcast to
the macros' write data pins and is read when the bubble arrives. The core keeps
its own update-in-flight flag for this, so a control reset during an update
does not release the writes early. A core reset drops the bubble and aborts
the update. The core holds its reset indication until a control edge has
sampled it, so even a one-cycle core reset clears ``UPD_BUSY`` and sets
``UPD_ABORTED``. The registers and their sequence are given in the interface
datasheet, section 3.3.

5.2 MBIST
---------

A request clears lookup enable and closes the key link. The run is pending
until any update has finished and the pipeline holds no key, and then runs
March C- on all 13 + N macros in parallel at core clock. Every macro input
(address, chip enable, write enable and write data) passes through one collar
gate, which selects the test value while MBIST runs. The gate is one AND-OR
cell, mapped ahead of the logic optimizer so that no other logic is folded
into it. Read data goes straight
to the functional word registers, and the MBIST comparators read those
registers, so no test logic follows the read data.

The length of a run, from the edge that takes the request to the edge that
sets ``mbist_done``, is derived in the following table, at N = 10.

============================================================ ===============
Part                                                          Cycles
============================================================ ===============
Six March elements, 10 operations a word over 256 words      2,560
Request edge to the first operation                          1
Last read to ``mbist_done`` (compare two cycles after it)    3
Run with an idle pipeline                                    2,564
Pending wait, update in flight (24 + 2N) or keys (16 + 2N)   at most 44
Whole run, worst case                                        2,608
Specification's limit                                        6,000
============================================================ ===============

The run leaves every table cleared. Lookup enable stays clear until software
sets it, and a write that sets ``LOOKUP_EN`` while a run is pending or running
gets ``SLVERR`` and changes nothing (interface datasheet, section 4).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are given in the following table. Their names are those of the SDC
and of the sign-off limits.

=========== ========================================== ========================= =========================
Clock       Source                                     Period                    Use
=========== ========================================== ========================= =========================
``clk``     Port ``clk``, north edge centre            943 ps in ``func`` and    Core pipeline, MBIST,
                                                       ``mbist``, 10 ns in       scan shift
                                                       ``shift``
``ctl_clk`` Output of the control clock gate, from     1,886 ps                  AXI4-Lite, register map,
            edges 1, 2 and 5 of ``clk``                                          staging register
=========== ========================================== ========================= =========================

The control clock gate is a ``pcl_clk_gate`` placed beside the ``ctl_clk_en``
pin at the clock entry. It passes every other ``clk`` pulse, so ``ctl_clk``
has the core clock's high time, twice its period and the same root. There is
no asynchronous crossing. A path from ``clk`` to ``ctl_clk`` or back is timed
in one core period, at the nearest pair of edges.

Timing uses 28 ps of setup and 8 ps of hold uncertainty on both clocks in
every mode. On-chip variation is a 5% derate, early and late, on cell and net
delays. The SRAM views are typical only, so their delays carry 10%.

6.2 Modes
---------

The three modes are given in the following table.

========== ====================== ==================================================
Mode       Clocks                 Held by case analysis
========== ====================== ==================================================
``func``   ``clk``, ``ctl_clk``   ``scan_en`` at 0
``mbist``  ``clk``, ``ctl_clk``   ``scan_en`` at 0, and every collar select on the
                                  test side
``shift``  ``clk`` at 10 ns       The scan enables of the flops and the scan-out
                                  gates at 1. The clock gates' test enables stay
                                  free, because OpenSTA passes no clock through a
                                  gate whose test enable is a constant
========== ====================== ==================================================

In ``shift`` the control gate is open, so the control registers are clocked
by ``clk`` and the ports of the control domain are timed against ``clk``.
Every register is then on one clock, and the chains need no lockup latch.

6.3 Resets
----------

Both resets are synchronous and active low, ``rst_n`` for the core domain and
``ctl_rst_n`` for the control domain. Only control state is reset, and memory
contents survive. What each reset alone does is given in the interface
datasheet, section 5. No port completes a transfer at an edge at which the
logic behind it is in reset, because ``key_ready`` is gated combinationally by
``rst_n``, and every AXI ready and valid by ``ctl_rst_n``. These gating paths
set the reset budgets.

``rst_n`` enters at the north-west corner and ``key_ready`` leaves at the
north end of the west edge, beside it. The path from one pin to the other
must fit in one core period between the input delay of ``rst_n`` and the
output delay of the key link, as given in the following table.

====================================================== ===========
Item                                                    ps
====================================================== ===========
Core period                                             943
``rst_n`` input delay (the specification's maximum)     -300
``key_ready`` output delay (the specification's)          -380
Setup uncertainty                                       -28
Left for ``rst_n`` to ``key_ready``, derated            235
====================================================== ===========

These 235 ps cover an input buffer, the ready gate and an output buffer at
the corner.

``ctl_rst_n`` stands among the AXI4-Lite pins at the north edge. The path from
it through the ready and valid gates to the AXI outputs must fit in one
control period, as given in the following table.

====================================================== ===========
Item                                                    ps
====================================================== ===========
Control period                                          1,886
AXI output delay (the specification's)                    -940
Setup uncertainty                                       -28
Left for the ``ctl_rst_n`` input delay and the path     918
Kept for the path (a buffer, one gate and up to         -318
100 um of wire along the north edge)
``ctl_rst_n`` input delay                               600
====================================================== ===========

6.4 Control clock enable
------------------------

``ctl_clk_en`` is sampled by the control gate, whose clock pin sits near the
clock entry. Port budgets count from the mean clock arrival at the registers,
so the gate sees each ``clk`` edge earlier than that reference by the
insertion delay of the tree below it. The tree's insertion is planned at about
300 ps at SS, and the gate lies about 25 ps from the port, which makes the lead
about 275 ps. The input delay that the gate can accept is derived in the
following table.

====================================================== ===========
Item                                                    ps
====================================================== ===========
Core period                                             943
Lead of the gate's clock pin over the mean arrival      -275
Setup uncertainty                                       -28
Enable setup of the ICG (LVT, SS, 40 ps slews)          -50
Input buffer and wire from the pin to the gate          -50
Largest input delay that the gate accepts               540
====================================================== ===========

The specification budgets ``ctl_clk_en`` at half the core period (471.5 ps),
which keeps about 70 ps for a tree deeper than planned. The line card top
must drive it from a register on ``clk``.

7 Port budgets
==============

Every port budget counts from the mean clock arrival at the registers. The
budgets, drivers and loads of every port group are given in the following
table, with input and output delays as minimum and maximum in ps. The clock
port has a driving cell like every other input.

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

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 2:1 rectangle, long side east-west, sized at 52% starting
utilization over the macros and the cells together. The macro area is given
in the following table.

===================== ====== =================== ============
Macro                 Count  Size (um)           Area (um2)
===================== ====== =================== ============
``fakeram7_256x256``  10     33.25 x 84          27,930.0
``fakeram_256x64``    12     16.72 x 42          8,426.9
``fakeram7_256x32``   1      8.36 x 42           351.1
Total                 23                         36,708.0
===================== ====== =================== ============

The core area is A = (36,708 + A_cells) / 0.52 um2, with a width of
sqrt(2A) and a height of sqrt(A/2). A_cells is the cell area of the first
synthesis, with every flop counted at the area of the scan flop that replaces
it. The ten-stage synthesis gave 5,761.5 um2, so A is 81,573 um2, and the
core is 406.08 x 200.88 um inside a die of 410.40 x 205.20 um, on the
placement grid. The outline is fixed at RTL freeze.

8.2 Macros
----------

Macros are placed from the data flow, as in the following sketch.

::

                  north: rst_n (west end), clk, ctl_clk_en, ctl_rst_n, AXI4-Lite
    +------+-------------------------------+-----------------------------+
    |      | T1f T2f | T3f T4f | T5f T6f   | R1 R3 | R5 R7 | R9          |
  w | key  |  forward flow  ---------->    |                             | e
  e | in   |  inverted feed ---------->    |  slot channel  -------->    | a
  s | DIT  |  return bus  ------------->   |                             | s
  t |      |  <----------  inverted flow   |                             | t
    |      | T1r T2r | T3r T4r | T5r T6r   | R2 R4 | R6 R8 | R10         |
    +------+-------------------------------+-----------------------------+
                  south: scan_en, scan_in, scan_out, mbist_*

Tree stage k has its forward copy (Tkf) in the north row and its inverted
copy (Tkr) below it in the south row. A macro's pins lie on its west edge in
R0 and on its east edge in MY. The columns are paired back to back with a
halo (T1 and T2, T3 and T4, T5 and T6), so neighbouring pairs face each other
across a shared logic channel (T2 and T3, T4 and T5), T1 faces the key input
and T6 faces the rule pipeline. The node word registers and cut logic of a
stage sit in the channel its pins face. A next pointer that crosses a pair
runs over two macro widths (about 40 um) on M5 to M7.

The rule stages alternate north and south along a central slot channel
toward the east edge, paired and mirrored in the same way. The 84 um rule
macros in both rows leave a channel of about 31 um between them. The key
input logic stands at the west edge, with the DIT beside it, flush with the
north-west corner and its pins facing the key input. Every macro is flush with the
core edge, in R0 or MY only. The macro columns take about 275 um of the
406 um core width, which leaves about 131 um for the key input, the channels
and the result register.

8.3 Pins and layers
-------------------

The pins are placed by edge as given in the following table.

====== ===== ================================================================
Edge   Pins  Ports
====== ===== ================================================================
West   122   ``key_*``, with ``key_ready`` at the north end
East   46    ``res_*``
North  102   ``rst_n`` at the west end, ``clk`` and ``ctl_clk_en`` at the
             centre, ``ctl_rst_n`` and ``axi_*`` about the centre
South  36    ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
====== ===== ================================================================

Signals are routed on M2 to M7, and M8 and M9 carry only the supply. The
macros block M1 to M4, so the return bus, the inverted feed and the staging
broadcast are routed over them on M5 to M7.

9 Clock tree, power grid and IR
===============================

9.1 Clock tree
--------------

The clock enters at the north centre. The clock gates at the root, and the
enables that open them one cycle ahead, are given in the following table.
Every gate is a ``pcl_clk_gate``, and ``scan_en`` opens each one through its
test enable.

================ ======================================= =========================================
Gate             Clocks                                  Open when
================ ======================================= =========================================
Forward root     T1f to T6f and the forward flow's       A slot (key or bubble) is in the DIT word
                 registers                               register, a forward slot is in the flow,
                                                         MBIST is busy, or the core is in reset
Inverted root    T1r to T6r, the inverted feed and the   A slot is in the DIT word register, an
                 inverted flow's registers               inverted slot is in the feed or the
                                                         flow, MBIST is busy, or the core is in reset
Rule root        Merge, rule stages and result           A slot is in a tree exit register, the
                                                         merge or a rule stage, MBIST is busy, or the
                                                         core is in reset
Control          ``ctl_clk``                             ``ctl_clk_en`` is high
================ ======================================= =========================================

A slot in the DIT word register opens both tree gates, because its direction
is known only from the word. The core reset term comes from a registered copy
of ``rst_n``, so that the synchronous reset reaches every valid bit behind a
gate at power-up. The key input and DIT region has no valid a cycle earlier,
so it is not gated at the root. The DIT macro and the key registers are
clocked by a leaf gate beside them, opened when a key is accepted, a bubble is
injected or MBIST runs. The DIT word register has its own leaf gate, which
also opens while a slot is in that stage and during core reset.

The tree is balanced to equal insertion over gated and ungated branches and
over flops and macro clock pins. Macros are clocked at the mean arrival, with
no lead. The skew over every flop and macro clock pin must be within 80 ps at
every corner.

9.2 Power grid
--------------

The grid is built from the layers given in the following table.

============ ================================================================
Layer        Use
============ ================================================================
M1, M2       Cell rails
M4           SRAM supply pins (horizontal stripes inside each macro)
M5, M6       Straps over the core, and a macro grid over each SRAM that
             joins its M4 pins
M7           Signals, and the grid's via stacks from M6 to M8
M8, M9       Mesh over the whole block. The M9 straps are the block's
             supply pins
============ ================================================================

9.3 IR drop and idle power
--------------------------

Static IR drop is judged at the workload's power plus 5 mW for each 256x256
macro, 2 mW for each 256x64 and 1 mW for the 256x32 (75 mW at N = 10), and
must be within 3% of the supply on each rail. Each rail is fed at points on
the M9 straps at the line card's bump pitch, not over every strap, which
would hide the drop. The pitch is not known yet, and the analysis assumes
50 um per rail, which gives about 32 feed points per rail on the outline of
section 8.1.

Idle cell power, with both clocks running and no keys, must be within 15% of
full-load cell power. With no slot in flight the three root gates and the
leaf gates of the key input are closed, and the clock trunk, the control
domain and leakage remain. Full-load power is the sign-off power check's
figure on the workload's activity. The idle figure is computed in the same
way from an idle activity by the project's own script.

10 Test
=======

Scan covers every flip-flop. Its figures are given in the following table.

======================== ====================================================
Item                     Value
======================== ====================================================
Chains                   16, from ``scan_in[15:0]`` to ``scan_out[15:0]``
Flops per chain          800 at most
Capacity                 16 x 800 = 12,800, against about 11,000 planned
                         flops (about 690 a chain)
Scan flop                SDFH, which has only an inverted output, so every
                         stage of a chain inverts
Stitching                By location, after global placement
Shift                    ``clk`` at 10 ns, ``scan_en`` 1, every clock gate
                         open
Scan outputs             Each ``scan_out`` is an AND of its chain's last flop
                         with ``scan_en``, so it is low in functional and
                         MBIST operation and known after reset
======================== ====================================================

MBIST adds one collar gate to each macro input and nothing after read data
(section 5.2).

Flops and the clock tree use LVT cells. Other cells use RVT wherever slack
allows, and SLVT only on paths that need it, at most 32% of all cells.

11 Budgets and margins
======================

The figures in this section are derived from the library views and the
floorplan, not measured. Those that rest on the typical-only SRAM views are
estimates.

11.1 Next-pointer path
----------------------

The next-pointer path runs from the registered node word through the cut
logic, the pointer select and the collar gate to the next stage's address
pins, in one cycle. Its budget is derived in the following table.

============================================================== ===========
Item                                                            ps
============================================================== ===========
Core period                                                     943
Setup uncertainty                                               -28
Clock to output of the node word register (SDFHx1, LVT, SS,     -99
40 ps clock slew, 6 fF: 94 ps), with 5%
Setup of the macro address pin (50 ps), with 10%                -55
Local skew, and 5% on the unshared clock branches               -30
Left for cut logic, pointer select, collar gate and wire,       731
derated (696 at library delay)
============================================================== ===========

The 731 ps are shared out as given in the following table.

============================================================== ===========
Part                                                            ps
============================================================== ===========
Cut logic, about eight levels                                   360
Pointer select                                                  50
Collar gate                                                     50
Wire and repeaters to the next stage's pins (up to 40 um)       120
Reserve                                                         151
============================================================== ===========

11.2 SRAM read path
-------------------

The read word goes from the macro's output pins straight to the word
register. Its budget is derived in the following table.

============================================================== ===========
Item                                                            ps
============================================================== ===========
Core period                                                     943
Setup uncertainty                                               -28
Macro clock to output (218 ps), with 10%                        -240
Setup of the word register (SDFHx1, LVT, SS, 40 ps slews)       -25
Local skew, and 5% on the unshared clock branches               -30
Left for wire and buffers, derated                              620
============================================================== ===========

11.3 Long wires and the key leaf gate
-------------------------------------

Three buses cross the block in one core cycle. The staging broadcast runs
from the control registers near the north centre to the write data pins of
every macro, through the collar gate, and has 943 - 28 - 99 - 55 - 30 - 50 =
681 ps for up to about 400 um of wire. The return bus (150 bits) runs from the
tree exit register at the west end to the return bus register beside rule
stage 1, and the inverted feed from the key input to the east end of the
tree. Both are register to register, with 943 - 28 - 99 - 25 - 30 = 761 ps
for about 200 um each.

The enable of the key leaf gate depends on ``key_valid``, which arrives
380 ps after the mean clock arrival. The gate's clock pin leads the mean
arrival by the small tree below it, so the handshake logic and the wire to
the gate have 943 - 380 - 28 - 50 = 485 ps less that lead. This path is
checked at the first placed run.

11.4 Macro hold
---------------

Every macro input needs 50 ps of hold at every corner, on 3,590 pins
(10 x 266 + 12 x 74 + 42). With the macro clocked at the mean arrival, a path
needs about 71 ps at FF: the 50 ps hold, 8 ps of uncertainty and about 13 ps
for local skew and the derate on the unshared clock branches. A register
(SDFHx1, LVT, FF, about 38 ps at 20 ps clock slew and 3 fF) and a collar gate
alone fall short of that, so every input whose only logic is the collar gate
gets a hold buffer. The channels beside the pin edges keep room for these
buffers.

11.5 Skew, latency and IR
-------------------------

The 80 ps skew limit covers every flop and macro clock pin at every corner.
The setup budgets above keep 30 ps for local skew, and the hold budget keeps
13 ps at FF.

The latency is 16 + 2N cycles, counted edge by edge in section 4.2, against
the specification's 18 + 2N. The two spare cycles are kept for a feed or return
bus register that placement may need. Each one spent moves the later edges of
sections 4.2 and 4.3 by one.

The specification's 3% per rail is the whole share of this flat block. It
covers the drop from the feed points through the M9 and M8 mesh and the lower
grid to every cell and macro pin, and is not divided further inside the
block.
