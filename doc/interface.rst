.. ----------------------------------------------------------------------------
.. interface.rst
.. Orchid-PCL ports, registers and ordering rules
.. ----------------------------------------------------------------------------

==============================
Orchid-PCL interface datasheet
==============================

1 Overview
==========

Orchid-PCL takes one IPv4 5-tuple key per core clock cycle on a valid/ready
link at its west edge and returns the highest-priority matching ACL rule on a
valid-only link at its east edge. Tables are written over an AXI4-Lite slave on
the control clock. March C- self-test covers every SRAM macro. This document
gives what is seen at the ports and registers. Internal structure is in the
Orchid-PCL design specification.

The build parameter ``RULE_STAGES`` (N) sets the number of rule stages and
macros. It is 10 in this design and may lie between 6 and 10. Every figure
that depends on it is given as a formula with its value at N = 10.

2 Ports
=======

2.1 Clocks and resets
---------------------

All ports are synchronous to ``clk``. The control clock ``ctl_clk`` is made
inside the block by gating ``clk`` with ``ctl_clk_en``. The clock and reset
ports are listed in the following table.

============== === ===== ==========================================================
Port           Dir Width Function
============== === ===== ==========================================================
``clk``        in  1     Core clock, 943 ps (1.06 GHz) in ``func`` and ``mbist``,
                         10 ns in ``shift``
``ctl_clk_en`` in  1     High in the core cycle that ends with a control clock edge.
                         Driven high every other cycle in ``func`` and ``mbist``
``rst_n``      in  1     Core reset, synchronous, active low, sampled at every
                         ``clk`` edge
``ctl_rst_n``  in  1     Control reset, synchronous, active low, sampled at
                         ``ctl_clk`` edges. Must be held low across at least one
                         control clock edge
============== === ===== ==========================================================

2.2 Key link (west)
-------------------

A key is accepted at a rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both high. The key link ports are listed in the following
table.

============== === ===== =========================================================
Port           Dir Width Function
============== === ===== =========================================================
``key_valid``  in  1     A key is offered
``key_ready``  out 1     The block accepts a key at the next edge
``key_data``   in  104   SA [103:72], DA [71:40], SP [39:24], DP [23:8],
                         protocol [7:0]
``key_tag``    in  16    Returned unchanged with the result
============== === ===== =========================================================

``key_ready`` is high exactly when all of the following hold: ``rst_n`` is high,
lookup enable (``CTRL.LOOKUP_EN``) is set, no write bubble is being injected in
this cycle, and no MBIST run is pending or running. It depends combinationally
on ``rst_n`` and on internal registers only, never on ``key_valid``. The parser
may hold ``key_valid`` high with changing data. A key offered while
``key_ready`` is low is not accepted, and the parser keeps it.

2.3 Result link (east)
----------------------

The result link has no back-pressure. Its ports are listed in the following
table.

================ === ===== ========================================================
Port             Dir Width Function
================ === ===== ========================================================
``res_valid``    out 1     A result is presented in this cycle
``res_tag``      out 16    ``key_tag`` of the key
``res_hit``      out 1     At least one rule matched
``res_action``   out 16    Action of the winning rule, 0 when ``res_hit`` is 0
``res_index``    out 12    Index of the winning rule, 0 when ``res_hit`` is 0
================ === ===== ========================================================

Every accepted key gives exactly one result, in the order of acceptance, unless
a core reset drops it (section 5). A key accepted at edge 0 gives its result in
the cycle that follows edge L, where the latency L is 16 + 2 x N cycles (36 at
N = 10). The action stage samples it at edge L + 1. L is the same for every key,
whatever its direction through the tree and whatever updates are in flight.
The specification's bound is 18 + 2 x N cycles (38 at N = 10).

``res_tag``, ``res_hit``, ``res_action`` and ``res_index`` are meaningful only
while ``res_valid`` is high.

2.4 AXI4-Lite slave (north)
---------------------------

The slave is clocked by ``ctl_clk`` and reset by ``ctl_rst_n``. It has 8-bit
byte addresses and 32-bit data. ``AxPROT`` is not present. Its ports are listed
in the following table.

================ === ===== ========================================================
Port             Dir Width Function
================ === ===== ========================================================
``axi_awvalid``  in  1     Write address valid
``axi_awready``  out 1     Write address ready
``axi_awaddr``   in  8     Write byte address
``axi_wvalid``   in  1     Write data valid
``axi_wready``   out 1     Write data ready
``axi_wdata``    in  32    Write data
``axi_wstrb``    in  4     Write byte strobes
``axi_bvalid``   out 1     Write response valid
``axi_bready``   in  1     Write response ready
``axi_bresp``    out 2     ``OKAY`` (0) or ``SLVERR`` (2)
``axi_arvalid``  in  1     Read address valid
``axi_arready``  out 1     Read address ready
``axi_araddr``   in  8     Read byte address
``axi_rvalid``   out 1     Read data valid
``axi_rready``   in  1     Read data ready
``axi_rdata``    out 32    Read data
``axi_rresp``    out 2     ``OKAY`` (0) or ``SLVERR`` (2)
================ === ===== ========================================================

The write address and write data channels are accepted independently, each
holding one transfer. A write takes effect at the first control edge after both
its address and its data have been accepted at which no earlier write response
is outstanding. W in section 3.1 and F in section 3.3 are this edge. The
response is presented from the next control cycle until ``axi_bready``. A read
is accepted while no read response is outstanding, and its data is presented
from the next control cycle until ``axi_rready``. The read and write channels
are independent. All readies depend combinationally only on ``ctl_rst_n`` and
internal registers, never on a valid of the same interface.

While an update is busy (``STATUS.UPD_BUSY``), ``axi_awready`` and
``axi_wready`` are low, so every write waits. Reads are served.

2.5 Scan and MBIST (south)
--------------------------

The scan and MBIST ports are listed in the following table.

=============== === ===== ========================================================
Port            Dir Width Function
=============== === ===== ========================================================
``scan_en``     in  1     Shift enable. 0 in ``func`` and ``mbist``. Also opens
                          every clock gate through its test enable
``scan_in``     in  16    Scan chain inputs
``scan_out``    out 16    Scan chain outputs. Tied low in the RTL, driven by the
                          chains after scan insertion
``mbist_start`` in  1     A rising edge requests an MBIST run (section 3.4). An
                          edge whose sample of 1 falls at a ``clk`` edge with
                          ``rst_n`` low is ignored
``mbist_done``  out 1     The last MBIST run has finished. Cleared when a
                          request is taken (the run is then pending) and by
                          ``rst_n``
``mbist_fail``  out 1     The last finished run found a fault in some macro.
                          Valid while ``mbist_done`` is high
=============== === ===== ========================================================

3 Registers
===========

3.1 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses. The register map is
given in the following table. Bits not listed read 0 and ignore writes.

======= =============== ====== ==================================================
Offset  Name            Access Contents
======= =============== ====== ==================================================
0x00    ``ID``          RO     0x4F50_01NN, NN is ``RULE_STAGES`` as a hex byte
                               (0x4F50_010A at N = 10)
0x04    ``CTRL``        RW     [0] ``LOOKUP_EN``, [1] ``MBIST_START`` (write 1,
                               reads 0)
0x08    ``STATUS``      RO     [0] ``UPD_BUSY``, [1] ``UPD_ABORTED`` (cleared by
                               the read that returns it), [2] ``MBIST_BUSY``,
                               [3] ``MBIST_DONE``, [4] ``MBIST_FAIL``,
                               [5] ``CORE_RESET``
0x0C    ``UPD_TARGET``  RW     [4:0] target of the next commit
0x10    ``UPD_ADDR``    RW     [7:0] word address of the next commit
0x14    ``COMMIT``      WO     Write with bit 0 set starts an update. Reads 0
0x18    ``MBIST_FAIL``  RO     [12+N:0] one fail flag per macro (section 3.4)
0x20    ``DATA0``       RW     Staging bits [31:0]
0x24    ``DATA1``       RW     Staging bits [63:32]
...     ...             ...    ...
0x3C    ``DATA7``       RW     Staging bits [255:224]
======= =============== ====== ==================================================

Byte strobes apply to every RW register. A ``CTRL`` or ``COMMIT`` write acts
only on the bits of the bytes that are strobed. A write to ``ID``, ``STATUS``
or ``MBIST_FAIL``, and any access to an offset not in the table (0x1C, 0x40
to 0xFC, and every address whose two low bits are not 00), gets ``SLVERR``
and changes nothing. Reads of unmapped offsets return 0.

``ctl_rst_n`` resets ``UPD_TARGET``, ``UPD_ADDR``, ``UPD_ABORTED`` and the
interface state. The staging words ``DATA0`` to ``DATA7`` have no reset.
``LOOKUP_EN`` lives in the core domain (section 5) and is not changed by
``ctl_rst_n``. A ``CTRL`` write at control edge W that is not refused
(section 4) and does not set ``MBIST_START`` sets or clears it at core edge
W + 1, so a key can be accepted from edge W + 2. A write that sets
``MBIST_START`` does not write ``LOOKUP_EN``, and the request clears it
(section 3.4). If ``rst_n`` is sampled low at W + 1, the reset takes
precedence and the write has no effect. The MBIST results live in the core
domain too.

A read returns every bit, those of the core domain included, as it stands in
the core cycle that ends with the control edge that accepts the read.

3.2 Update targets
------------------

``UPD_TARGET`` selects the memory that a commit writes. The codes, and the
staging bits that each memory takes, are given in the following table. Any
other code makes the commit fail with ``SLVERR``.

=============== ====================== ============== =================
Code            Memory                 Word width     Staging bits
=============== ====================== ============== =================
0x00            Direction table (DIT)  32             [31:0]
0x01 to 0x06    Tree stage 1 to 6,     64             [63:0]
                both copies
0x10 to 0x0F+N  Rule stage 1 to N      256            [255:0]
=============== ====================== ============== =================

3.3 Update sequence
-------------------

Software writes ``DATA0`` to ``DATA7`` (only those that the target takes),
``UPD_TARGET`` and ``UPD_ADDR``, then writes 1 to ``COMMIT``. A commit is
refused with ``SLVERR``, and changes nothing, when the target code is
undefined, when an MBIST run is pending or running, or when the core is in
reset (``STATUS.CORE_RESET``). Otherwise it returns ``OKAY`` and sets
``UPD_BUSY`` at the control edge at which it takes effect.

The core then injects one write bubble: ``key_ready`` is low for one cycle and
the bubble enters the pipeline in the place of a key. For a commit that takes
effect at control edge F, ``key_ready`` is low in the cycle between core edges
F + 1 and F + 2, and the bubble enters at edge F + 2. The word is written into
the target memory when the bubble passes it, in both tree copies for a tree
target. Every key accepted before the bubble is classified with the old word,
and every key accepted after it with the new word, in both flows.
``UPD_BUSY`` falls after the bubble has passed the last rule stage, at most
24 + 2 x N core cycles (44) after the commit. Software must not rely on a
shorter time.

While ``UPD_BUSY`` is set every write waits (section 2.4), so the staging
words, target and address cannot change under a bubble. The core keeps its own
update-in-flight flag, which a control reset does not clear, so writes stay
held after a control reset until the bubble has left.

A core reset while ``UPD_BUSY`` is set drops the bubble, so the update may be
half applied. ``UPD_BUSY`` then clears and ``UPD_ABORTED`` is set. Software
answers by repeating the update. ``STATUS.CORE_RESET`` is 1 at a control edge
when ``rst_n`` is sampled low at that edge or at the core edge before it, so a
core reset of one cycle is enough to abort.

A control reset clears ``UPD_ABORTED``, so after a control reset software
repeats the last update if a core reset may have met it.

3.4 MBIST
---------

A run is requested by writing 1 to ``CTRL.MBIST_START`` or by a rising edge
on ``mbist_start``. A request is taken at the ``clk`` edge that samples
``mbist_start`` at 1 after a 0, or at core edge W + 1 after a ``CTRL`` write at
control edge W. A request while a run is pending or running is ignored, and
the ``CTRL`` write that makes it returns ``OKAY`` unless it also sets
``LOOKUP_EN`` (section 4). The run is pending from the request until any
update in flight has finished and the pipeline holds no key. It then runs
March C- on every macro in parallel at core clock, with solid backgrounds:
up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
``STATUS.MBIST_BUSY`` is set while the run is pending or running.

A request clears ``LOOKUP_EN`` at the next core edge, and ``key_ready`` is low
from the edge that takes it while the run is pending or running. A run leaves
every table cleared, and lookup enable stays clear until software sets it
again after reloading the tables.

At the end ``mbist_done`` and ``STATUS.MBIST_DONE`` are set, ``MBIST_FAIL``
holds one sticky flag for each macro that gave a wrong read, and
``mbist_fail`` and ``STATUS.MBIST_FAIL`` are their OR. The flags are cleared
when a request is taken, so a pending run reads 0, and by ``rst_n``. The bits of ``MBIST_FAIL`` are given in the
following table.

============ ===================================
Bits         Macro
============ ===================================
0            Direction table
1 to 6       Tree stage 1 to 6, forward copy
7 to 12      Tree stage 1 to 6, inverted copy
13 to 12+N   Rule stage 1 to N
============ ===================================

A whole run, from the edge that takes the request to the edge that sets
``mbist_done``, takes 2,564 cycles with an idle pipeline, and at most 2,608
when it waits for an update and for keys in flight, against the specification's
6,000.

4 Ordering rules
================

Where two requests meet on one address or resource, the outcome is given in
the following table.

================================================================= ================================================
Case                                                              Outcome
================================================================= ================================================
Key and update on the same memory word                            Keys accepted before the bubble see the old
                                                                  word, keys after it the new word, in both flows
Commit while ``UPD_BUSY``                                         Cannot happen: the write waits until busy falls
Commit during MBIST, pending or running                           ``SLVERR``, nothing changes
Commit while the core is in reset (``STATUS.CORE_RESET``)         ``SLVERR``, nothing changes
``CTRL`` write while the core is in reset (``STATUS.CORE_RESET``) ``SLVERR`` when byte 0 is strobed, nothing
                                                                  changes
Write setting ``LOOKUP_EN`` during MBIST, pending or running      ``SLVERR``, ``LOOKUP_EN`` stays clear, and an
                                                                  ``MBIST_START`` bit in the same write is ignored
One write setting ``LOOKUP_EN`` and ``MBIST_START``, MBIST idle   MBIST starts, ``LOOKUP_EN`` is not set,
                                                                  ``OKAY``
MBIST request while an update is in flight                        The run waits until the update has finished
MBIST request at the edge that accepts a commit                   The commit is applied first, then the run
MBIST request during traffic                                      ``key_ready`` falls at once, keys in flight
                                                                  complete, then the run starts
AXI read and write in the same control cycle                      Both are served. The read returns the value
                                                                  from before the write
AXI read of ``STATUS`` with ``UPD_ABORTED`` set                   Returns 1, and the bit reads 0 afterwards
                                                                  unless another abort is seen
Write response back-pressure                                      The next write waits until ``axi_bready``
                                                                  takes the response
Read response back-pressure                                       The next read waits until ``axi_rready``
                                                                  takes the data
================================================================= ================================================

5 Resets
========

Each reset acts on its own domain. Memory contents survive both. The effect of
each reset alone is given in the following table.

=============== ==================================================================
Reset           Effect
=============== ==================================================================
``rst_n``       ``key_ready`` is low in every cycle in which ``rst_n`` is low.
                Keys in flight are dropped and give no result, and ``res_valid``
                is low from the first edge that samples ``rst_n`` low until a key
                accepted after the reset gives its result. ``LOOKUP_EN`` is
                cleared, an MBIST run is aborted (``mbist_done`` low, flags
                clear), and an update in flight is aborted as in section 3.3
``ctl_rst_n``   Every AXI ready and valid is low in every cycle in which
                ``ctl_rst_n`` is low, and the register map is reset. The core keeps
                classifying: ``LOOKUP_EN``, the keys in flight, a bubble in flight
                and its update-in-flight flag are not affected. ``UPD_BUSY``
                stays set until the bubble has left
=============== ==================================================================

After ``rst_n`` rises, ``LOOKUP_EN`` is clear, so ``key_ready`` stays low until
software sets it. A key offered in the first cycle after ``LOOKUP_EN`` is set is
accepted. After ``ctl_rst_n`` rises the slave accepts a read or write in the
first control cycle.

At power-up both resets must be asserted together for at least one control
clock cycle, with ``ctl_clk_en`` toggling.
