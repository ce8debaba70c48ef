.. ------------------------------------------------------------------
.. interface.rst   ports, frames, registers and reset behaviour
.. ------------------------------------------------------------------

=================================
Massasauga-TAS interface
=================================

1 Overview
==========

Massasauga-TAS is the transmit arbiter of one USB4 host router port. It
fetches transmit descriptors of 64 host rings from memory, holds up to four
of them per ring, and hands one descriptor at a time to the tunneling
adapter. Rings are grouped into ``NUM_CLASSES`` traffic classes. Each class
has a credit-based shaper and a gate-control list, and classes are served in
strict priority (the highest class number first), the rings of one class in
round robin. At most one descriptor leaves every second core cycle.

This document gives everything that is seen at the ports and registers. The
specification gives the internal structure, the rates and the floorplan.
``NUM_CLASSES`` is a parameter of the top module (4 to 8). Every statement
below holds for any value in that range. Classes at or above
``NUM_CLASSES`` do not exist.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has three clocks, asynchronous to each other. Each has an
active-low reset input, asserted asynchronously and released through a
two-flop synchronizer of its own clock.

The three clock domains are listed below.

======== ======== ============ ===============================================
Clock    Period   Reset        Logic
======== ======== ============ ===============================================
core_clk 1.000 ns core_rst_n   everything not listed below
rr_clk   10.0 ns  rr_rst_n     register-ring input and output stages
tb_clk   8.0 ns   tb_rst_n     time-base tick counter
======== ======== ============ ===============================================

At power-up all three resets must be asserted together for at least 100 ns
while all three clocks run. After that each reset may be asserted alone, for
at least four cycles of its own clock, at any time. Section 8 gives the
outcome of every single-domain reset.

2.2 Reset edges
---------------

A reset input clears its synchronizer at once and then passes two registers
of the reset tree, the first beside the synchronizer and the second at the
entry of each unit group. The flops behind the tree reset synchronously, so
a domain goes on running for two edges of its own clock after its reset
input falls, and its output registers take their reset values at the third
edge. At the release the two synchronizer flops add two edges, and the
domain runs again from the fifth edge.

Edges are counted on the domain's own clock. Edge 1 is the first rising edge
after the reset input changes, and a change at the time of an edge counts
as made after that edge. An output value of edge n is the value that edge
n sets. An input is taken or ignored at edge n when its value at edge n is.
The synchronizer may take a release that coincides with an edge at that edge
itself, and every release figure is then one edge earlier. Assertion figures
hold exactly at any phase.

The edges of every domain are listed below, those of the assertion first
and those of the release after them.

======== ================ ============== ============== ================
Clock    Outputs at reset Inputs ignored Inputs taken   Outputs may
         value from edge  from edge      from edge      change from edge
======== ================ ============== ============== ================
core_clk 3                4              6              5
rr_clk   3                2              5              6
tb_clk   none             2              5              none
======== ================ ============== ============== ================

The core can still complete a DMA request or completion at edge 3 with the
valid or ready that edge 2 set, and its reset discards what it took. A
``pkt_*`` input of edge 3 or earlier has no effect after the reset either.
At the release ``txd_active`` and ``dma_cpl_ready`` rise at edge 5, and the
``pkt_*`` inputs are taken from edge 6, the first edge at which
``txd_active`` is high. The ring node samples ``rr_in_*`` into its input
register, so a frame of edge 1 still leaves at edge 2 and a frame of edge 2
meets the output register in reset. After the release the first frame taken
is that of edge 5, which leaves at edge 6. The time base has no output port.
A ``tb_tick`` of edge 1 of its reset still moves core time, and one of edge 5
after the release is the first counted.

3 Ports
=======

3.1 Port list
-------------

All ports are synchronous to the clock given in the table, except the
resets. An input of a domain is ignored while that domain is in reset, and
an output of a domain is at its reset value, from the edges of section
2.2. The payloads beside a valid (``dma_req_tag``, ``dma_req_addr``,
``dma_req_count``, ``txd_ring``,
``txd_class``, ``txd_desc`` and ``rr_out_data``) have no reset value and
are undefined while their valid is low.

================ ===== ===== ========= =========================================
Port             Dir   Width Clock     Function
================ ===== ===== ========= =========================================
core_clk         in    1               core clock
core_rst_n       in    1               core reset, active low
rr_clk           in    1               register-ring clock
rr_rst_n         in    1               register-ring reset, active low
tb_clk           in    1               time-base clock
tb_rst_n         in    1               time-base reset, active low
dma_req_valid    out   1     core_clk  descriptor fetch request valid
dma_req_ready    in    1     core_clk  DMA engine takes the request
dma_req_tag      out   9     core_clk  request tag (section 5.1)
dma_req_addr     out   64    core_clk  byte address of the first descriptor
dma_req_count    out   2     core_clk  descriptors requested, 1 or 2
dma_cpl_valid    in    1     core_clk  completion valid
dma_cpl_ready    out   1     core_clk  block takes the completion
dma_cpl_tag      in    9     core_clk  tag of the request it completes
dma_cpl_data     in    256   core_clk  descriptors, first in bits 127:0
dma_cpl_error    in    1     core_clk  the request failed, data is void
txd_valid        out   1     core_clk  descriptor issued, one cycle
txd_ring         out   6     core_clk  ring of the descriptor
txd_class        out   3     core_clk  class of the ring
txd_desc         out   128   core_clk  the descriptor
txd_active       out   1     core_clk  core out of reset, credits counted
pkt_done_valid   in    1     core_clk  packet-done report
pkt_done_ring    in    6     core_clk  ring of the finished packet
pkt_done_bytes   in    16    core_clk  bytes of the finished packet
pkt_credit       in    1     core_clk  adapter announces one free entry
rr_in_*          in    63    rr_clk    ring frame in (section 6)
rr_out_*         out   63    rr_clk    ring frame out (section 6)
tb_tick          in    1     tb_clk    one time-base tick per cycle high
scan_en          in    1               scan shift enable
test_mode        in    1               test mode, bypasses reset synchronizers
scan_in          in    12              scan chain inputs
scan_out         out   12              scan chain outputs
================ ===== ===== ========= =========================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0. The
scan chains are inserted in the layout, so in the RTL ``scan_out`` is 0.

3.2 Handshakes
--------------

The DMA request and completion ports use a valid and ready handshake. A
transfer takes place in a cycle with both high. While ``dma_req_valid`` is
high and ``dma_req_ready`` low, the request fields hold. ``dma_cpl_ready``
may fall in any cycle, and the DMA engine must hold the completion until it
is taken.

``txd_valid`` has no ready. The adapter entry that takes the descriptor is
paid for by an adapter credit (section 4.5), so the adapter must take every
descriptor.

``pkt_done_valid`` and ``pkt_credit`` have no ready. Each cycle in which one
of them is high is one report or one credit.

4 Operation
===========

4.1 Rings and descriptors
-------------------------

A ring is an array of ``2**SIZE_LOG2`` descriptors of 16 bytes in host
memory, starting at its 64-bit base address. Software writes descriptors at
the tail and moves the tail with a doorbell write (section 7.3). The block
keeps a fetch index for every ring and fetches the descriptors from the fetch
index up to the tail. The number available is ``(TAIL - FETCH) mod 2**SIZE_LOG2``.

The 128-bit descriptor is passed on unchanged. The block reads one field of
it, which is listed below.

========== ======== ===================================================
Bits       Field    Use
========== ======== ===================================================
79:64      LENGTH   packet length in bytes, for the shaper and the fit check
others     -        not interpreted
========== ======== ===================================================

4.2 Descriptor fetch
--------------------

Each ring has four descriptor slots. A slot is free, requested or valid.
Slots are used in order, as a circular queue. A ring is a fetch candidate
when it is enabled, its doorbell flag is set and it has at least one free
slot. Candidates are served in round robin, one at a time. While
``dma_req_valid`` waits for ``dma_req_ready``, one more request can be
decided behind it, which advances the fetch index and requests its slots,
and that request is presented once the waiting one is taken.

For a candidate, the block reads the ring's word 1 and then word 0 from the
ring-context memory. The doorbell flag clears in the cycle the word-1 read is
issued. A doorbell write in that cycle or later sets it again, since a set
wins over a clear. With ``A`` descriptors available, the request count is 2
when ``A`` is at least 2, two slots are free and the fetch index is not the
ring's last index. It is 1 otherwise, and no request is made when ``A`` is 0.
The count takes the tail at the word-1 read and the free slots at the word-0
read. The fetch index advances by the count, modulo the ring size, and the
slots become requested. When ``A`` exceeds the count, the doorbell flag is
set again, so the rest is fetched later.

A request has ``dma_req_addr = BASE + 16 * FETCH`` (modulo 2**64),
``dma_req_count`` the count, and the tag of section 5.1. A ring may have one
request outstanding for each free slot.

4.3 Completions
---------------

A completion is taken into a two-entry buffer. ``dma_cpl_ready`` is low
while the buffer is full and while the core is in reset. A completion
matches its request when the tag's generation equals the ring's ``GEN``
bit, the ring is enabled, and the slot named by the tag is requested. The
descriptor in bits 127:0 goes to that slot and, for a request of two, the
descriptor in bits 255:128 goes to the next slot (modulo 4). A completion
writes only the slots that its request asked for. Completions may arrive in
any order.

A completion that does not match is dropped, and counts in
``STALE_CPL_COUNT`` and sets the cause bit ``STALE_CPL``. A matching
completion with ``dma_cpl_error`` high writes nothing. It disables the ring
(``ENABLE`` falls, ``ERROR`` rises), counts in ``DMA_ERROR_COUNT`` and sets the
cause bit ``DMA_ERROR``. The completion taken next after a failed one, if it
is of the same ring, may still be judged on the ring's state before the
error. Later completions of the ring are stale.

4.4 Eligibility and issue
-------------------------

A ring is eligible when all of the following hold:

- ``CTRL.ISSUE_EN`` is 1, and ``txd_active`` is 1;
- the ring is enabled, its class is below ``NUM_CLASSES``, and its head slot
  is valid;
- the ring is not blocked (section 4.7) and not in flight;
- its class gate is open (section 4.7) and its class credit is not negative
  (section 4.6);
- at least one adapter credit is free.

The block picks a ring every second core cycle. The pick takes the highest
class that has an eligible ring. Within that class it takes the first
eligible ring after the class's last picked ring, in increasing ring number
with wrap-around. A picked ring is in flight for the next pick, so a ring is
picked at most every fourth cycle.

A pick takes one adapter credit. Two cycles after the pick the head
descriptor is read and its ``LENGTH`` is compared with the class budget
(section 4.7). If it fits, the descriptor leaves on the ``txd_*`` ports in
the next cycle, with ``txd_valid`` high for that one cycle. The head slot
then frees, the class credit is charged and ``LENGTH`` is added to the bytes
in flight. If it does not fit, nothing is issued, the adapter credit is
given back, the ring becomes blocked and ``FIT_FAIL_COUNT`` counts. That
pick slot is lost.

State changes reach eligibility after the following delays, counted from
the cycle of the event to the first pick that sees the change.

====================================== =======================================
Event                                  Seen by the pick
====================================== =======================================
issue of a class's descriptor          charge within two picks
packet-done report at the port         credit and blocked flags within 6 cycles
completion write of a head slot        within 4 cycles
gate closing of a class                within 4 cycles
gate opening of a class                within 12 cycles, once its budget is known
====================================== =======================================

Because the charge reaches eligibility within two picks, at most two further
descriptors of a class can be picked after the one whose charge made its
credit negative.

4.5 Adapter credits and packet done
-----------------------------------

The block counts adapter credits (0 to 63). A ``pkt_credit`` cycle adds one.
A taken ``pkt_done_valid`` cycle adds one, subtracts ``pkt_done_bytes`` from
the bytes in flight (not below 0), counts in ``DONE_COUNT``, clears every
ring's blocked flag, and records the report in ``LAST_DONE``. A pick
subtracts one and a failed fit gives it back. Events in one cycle add up.

After a core reset the count is 0 and ``txd_active`` rises. The adapter must
then finish or drop every descriptor it received before the reset, and
announce all its free entries on ``pkt_credit``. Until the first
``pkt_credit`` after ``txd_active`` rises, ``pkt_done_valid`` is ignored,
and a report in the same cycle as that first credit is ignored too.

For full rate the adapter needs at least ``(T + 6) / 2`` credits, where
``T`` is its latency in core cycles from ``txd_valid`` to
``pkt_done_valid``.

4.6 Shaper
----------

Each class has a credit, a signed 32-bit value in units of 1/256 byte, and
four registers (section 7.2). At each time-base tick, while the class has a
valid head slot in an enabled ring or its credit is negative, the credit
grows by ``SHAPER_IDLE``, but not above ``SHAPER_HI``. Such a tick sets a
credit above ``SHAPER_HI`` to ``SHAPER_HI``. While the class has no valid head
slot in an enabled ring, a positive credit is set to 0 at the next tick. When a
descriptor of the class is issued the credit falls by
``LENGTH * SHAPER_SEND``, but not below ``SHAPER_LO``. A tick and an issue in
one cycle are applied in that order, as one update.

For a link of ``R`` bytes per tick and an idle slope ``I`` (bytes per tick),
the usual setting is ``SHAPER_IDLE = 256 * I``, ``SHAPER_SEND = 256`` (the
send slope ``I - R`` over a packet's transmit time comes out as ``-LENGTH``),
``SHAPER_HI`` a few packets, and ``SHAPER_LO`` at most ``-3 * 256 * Lmax``
(one charge and two more on a stale credit, section 4.4).
With ``SHAPER_SEND = 0`` the class is not shaped. All four registers reset to
0.

4.7 Gate-control lists and the fit check
----------------------------------------

The block holds two gate-control lists of 256 entries, the operational and
the pending list. Class ``c`` owns entries ``32c`` to ``32c + 31`` of each.
Software writes the pending list through the window of section 7.4.

The list entry format is given below.

====== ======== ==========================================================
Bits   Field    Meaning
====== ======== ==========================================================
31     OPEN     gate open during this entry
30     LAST     after this entry the class returns to its entry 0, which
                also follows entry 31 whether or not LAST is set
29:0   INTERVAL duration in ns, at least two ticks
====== ======== ==========================================================

Before the first swap no list runs. Every gate is then open and every budget
is unlimited. A swap is armed by writing ``SWAP_TIME`` and then
``SWAP_CTRL.ARM``. Three ticks before ``SWAP_TIME`` the swap window opens,
and writes to the pending list are answered busy until the swap. When core
time reaches ``SWAP_TIME``, the pending list becomes operational, the other
list becomes pending, every class starts its entry 0 with a planned start
of ``SWAP_TIME``, and the cause bit ``LIST_SWAPPED`` is set. The block reads
entries 0 and 1 of every class from the pending list from the arming on, and
a pending-list write accepted before the window is taken into that copy. An
armed swap whose time has already passed takes place as soon as the block has
read the new entries, within 24 core cycles of the arming. ``SWAP_TIME`` may
lie at most 2**30 ns in the past. It is compared with core time modulo
2**64, so it must lie less than 2**63 ns ahead. From release 1.4 on,
writing ``SWAP_CTRL.ARM`` = 0 cancels an armed swap. The lists then stay as
they are, the window closes, ``LIST_SWAPPED`` is not set, and a later arming
reads the new entries again. Budgets are no longer capped at
``SWAP_TIME`` from 10 core cycles after the cancel, but a ring that a
capped budget blocked stays blocked until its class moves to its next
entry, a packet-done report arrives or the ring is started again.
Releases 1.0 to 1.3 answer that write busy while a swap is armed
(section 7.1).

Entry ``k`` of a class ends at its planned end, which is the planned end of
entry ``k - 1`` plus its ``INTERVAL``. The class moves to its next entry in
the first core cycle in which core time is at or past that end. The planned
ends do not drift, whatever the tick rounding.

A class can move only once its next entry has been read, and the classes
share one read port of the operational list in turn. A class whose planned
end lies well in the past, as after a swap whose ``SWAP_TIME`` has passed,
therefore moves on by one entry every 4 core cycles while it alone is
behind. When all eight classes are behind, each moves on every 8 core
cycles on average, with at most 12 cycles between two moves. A step of core
time delays a move by one cycle. The gate and the budget follow each entry
that the class passes through.

The budget of a class is the number of bytes that can be sent before its
gate closes. It is 0 while the gate is closed. While it is open, the close
is taken at the end of the current entry, or at the end of the next entry
when the next entry is also open. While a list runs and a swap is armed, the
close is never later than ``SWAP_TIME``. The budget is

    ``(close - now - GUARD_NS) * LINK_RATE / 16``

in bytes, at least 0. When it is 65,536 or more the budget is unlimited. The
budget is refreshed every 4 core cycles from a core time at most 10 cycles
old. A gate that opens counts as closed until its first budget is known.

A head descriptor fits when the budget is unlimited, or when
``LENGTH <= budget - bytes in flight``. The bytes in flight include every
descriptor issued before the compare and not yet reported done.

A ring whose descriptor does not fit is blocked. The blocked flags of a
class clear when the class moves to another entry, once more when the
budget of the new entry is known with its next entry loaded, at a swap, and
at every packet-done report.

4.8 Time
--------

The time-base clock counts ``tb_tick`` in a 4-bit Gray counter. The core
samples the count through two-flop synchronizers and adds ``TICK_NS`` to
core time for each step. Core time is a 64-bit count of ns, 0 after a core
reset. Each step is one tick for the shapers. The tick rate must stay below
one quarter of the core clock rate. Core time lags the time base by up to
about one tick and four core cycles, and the budget uses a core time up to
10 cycles older. ``GUARD_NS`` covers both, so it must be at least one tick
plus 14 core cycles (25 ns with 8 ns ticks at 850 MHz).

5 DMA tags
==========

5.1 Request tag
---------------

The 9-bit tag is built as follows.

====== ======== ================================================
Bits   Field    Meaning
====== ======== ================================================
8      GEN      the ring's ``GEN`` bit when the request was made
7:2    RING     ring number
1:0    SLOT     first slot of the request
====== ======== ================================================

The DMA engine returns the tag unchanged on the completion.

6 Register ring
===============

6.1 Frames
----------

The register ring carries one frame slot per ``rr_clk`` cycle. A frame has
the fields below, with the same names on ``rr_in_*`` and ``rr_out_*``.

====== ===== ==============================================================
Field  Width Meaning
====== ===== ==============================================================
valid  1     the slot holds a frame
kind   2     0 read request, 1 write request, 2 response, 3 event
hop    4     requests: nodes still to pass; others: 0
tag    6     requests and responses: the requester's tag; events: EVENT_TAG
addr   16    register address (section 7); events: 0x0003
data   32    write data, read data, or the event's causes
status 2     responses: 0 OK, 1 busy, 2 error, 3 reset; others: 0
====== ===== ==============================================================

On ``rr_out_*`` an empty slot keeps the fields of the last frame that left
the node, or 0 after a ring reset, so the fields toggle only with frames.

6.2 Forwarding
--------------

Every slot passes the node in two ``rr_clk`` cycles. A request with a
non-zero hop count leaves with the count less one. A request with hop count
0 is for this node. Responses and events pass unchanged, whatever their hop
count. An empty slot stays empty unless the node fills it.

6.3 Requests for this node
--------------------------

The node holds one request at a time. A request for this node leaves the
ring, and its slot is free for the node's own frames. The request then
crosses to the core as held data with a request toggle. The core performs
it and returns read data and a status as held data with an acknowledge
toggle. The node puts the response into the next free slot.

The outcomes in the table below take the place of that exchange.

=================================================== ==============================
Case                                                Response, in the request's own slot
=================================================== ==============================
a request arrives while another is held             status busy (1)
the core is in reset, as seen by the node           status reset (3)
=================================================== ==============================

Responses have ``data`` equal to the read data for reads and 0 for writes,
and echo the request's tag and address. An address with no register, or a
write to a read-only register, is answered with status error (2) and
changes nothing. A pending-list write in the swap window is answered busy
and changes nothing.

6.4 Events
----------

The cause register (section 7.1) holds sticky cause bits. When a cause bit
enabled in ``CAUSE_EN`` is newly set, the core sends one event to the node,
carrying a snapshot of ``CAUSE & CAUSE_EN``. The node puts an event frame
into the next free slot, after any waiting response, and then acknowledges
it. While one event is outstanding, further causes merge, and one more event
follows its acknowledgement. No cause is lost, and the number of event
frames may be smaller than the number of causes.

From release 1.1 on, a failed fit check (section 4.4) is a cause of its own,
``FIT_FAIL`` in bit 3. It sets in the cycle in which ``FIT_FAIL_COUNT``
counts, and its events follow the rules above exactly as the other causes
do, so an event frame's data can carry bit 3. In release 1.0 the cause
register has bits 2 to 0 only, and bit 3 of ``CAUSE``, of ``CAUSE_EN`` and of
an event frame's data reads 0.

6.5 Free slots
--------------

A slot is free when it arrives empty, or when it carried a request that this
node consumed. A waiting response takes the first free slot, and a waiting
event the first free slot after that.

7 Registers
===========

Addresses are 16-bit indexes of 32-bit registers. Unlisted addresses are
answered with status error. Reset values apply at a core reset. RW fields
that are not listed read 0 and ignore writes.

7.1 Global registers
--------------------

The global registers are listed below.

======= ================ ==== ============ ========================================
Address Name             Type Reset        Fields
======= ================ ==== ============ ========================================
0x0000  ID               RO   0x4D544100+N N is NUM_CLASSES
0x0001  CTRL             RW   0            [0] ISSUE_EN
0x0002  STATUS           RO   -            [0] TIME_RUNNING, [1] SWAP_ARMED,
                                           [2] SWAP_WINDOW, [3] LIST_RUNNING,
                                           [4] TXD_ACTIVE, [5] CREDIT_SEEN,
                                           [13:8] ADAPTER_CREDITS
0x0003  CAUSE            W1C  0            [0] LIST_SWAPPED, [1] DMA_ERROR,
                                           [2] STALE_CPL, [3] FIT_FAIL (1.1)
0x0004  CAUSE_EN         RW   0            [3:0] one enable per cause bit
                                           ([2:0] in 1.0)
0x0005  EVENT_TAG        RW   0            [5:0] tag of event frames
0x0006  TICK_NS          RW   8            [7:0] ns per tick
0x0007  LINK_RATE        RW   80           [7:0] link rate in 1/16 byte per ns
0x0008  GUARD_NS         RW   25           [15:0] guard for the budget, ns
0x0009  INFLIGHT_BYTES   RO   0            [19:0] bytes in flight, 0xFFFFF while
                                           2**20 or more are in flight (the fit
                                           check uses the full count)
0x000A  LAST_DONE        RO   0            [5:0] ring, [10:8] the ring's class at
                                           the report, [31:16] bytes
0x0010  TIME_LO          RO   0            core time [31:0] in ns
0x0011  TIME_HI          RO   0            core time [63:32]
0x0012  SWAP_TIME_LO     RW   0            swap time [31:0]
0x0013  SWAP_TIME_HI     RW   0            swap time [63:32]
0x0014  SWAP_CTRL        RW   0            [0] ARM (write 1 to arm, reads 1 while
                                           armed, write 0 to cancel (1.4))
0x0020  ISSUED_LO        RO   0            descriptors issued [31:0]
0x0021  ISSUED_HI        RO   0            descriptors issued [63:32]
0x0022  ISSUED_BYTES_LO  RO   0            bytes issued [31:0]
0x0023  ISSUED_BYTES_HI  RO   0            bytes issued [63:32]
0x0024  DONE_COUNT       RO   0            packet-done reports taken
0x0025  FIT_FAIL_COUNT   RO   0            failed fit checks
0x0026  STALE_CPL_COUNT  RO   0            stale completions dropped
0x0027  DMA_ERROR_COUNT  RO   0            completions with an error
======= ================ ==== ============ ========================================

Reading a ``_LO`` register of a 64-bit pair (time, issued, issued bytes)
captures its ``_HI`` half, and a later read of that ``_HI`` returns the
captured value, so a low-then-high pair of reads never tears. Counters wrap.
Writing 1 to a ``CAUSE`` bit clears it, but a cause set in the same cycle
stays set and counts as newly set for the events of section 6.4. Writes
to ``SWAP_TIME_LO``, ``SWAP_TIME_HI`` and ``SWAP_CTRL`` while a swap is
armed are answered busy. From release 1.4 on, a write of ``SWAP_CTRL``
with ``ARM`` = 0 is accepted instead and cancels the swap. It is answered
busy only when the swap takes place in the cycle in which the write is
performed, and the swap then goes ahead. Software should clear
``LIST_SWAPPED`` before it arms a swap, so that after a cancel the bit
tells whether the swap took place.

7.2 Class registers
-------------------

Class ``c`` (0 to NUM_CLASSES - 1) has its registers at ``0x0100 + 16c``.
Addresses of classes at or above NUM_CLASSES are unlisted.

====== ============ ==== ====== =============================================
Offset Name         Type Reset  Fields
====== ============ ==== ====== =============================================
+0     SHAPER_IDLE  RW   0      [23:0] credit per tick, 1/256 byte
+1     SHAPER_SEND  RW   0      [15:0] charge per byte issued, 1/256 byte
+2     SHAPER_HI    RW   0      signed high limit, 1/256 byte
+3     SHAPER_LO    RW   0      signed low limit, 1/256 byte
+4     CREDIT       RO   0      signed credit, 1/256 byte
+5     GATE_STATUS  RO   1      [0] OPEN, [1] NEXT_LOADED, [6:2] ENTRY
+6     BUDGET       RO   -      [19:0] budget in bytes, [31] UNLIMITED
                                ([19:0] reads 0xFFFFF while UNLIMITED is set)
====== ============ ==== ====== =============================================

7.3 Ring registers
------------------

Ring ``r`` (0 to 63) has its registers at ``0x0400 + 8r``.

====== ============ ==== ====== =============================================
Offset Name         Type Reset  Fields
====== ============ ==== ====== =============================================
+0     RING_CTRL    RW   0      [0] ENABLE, [3:1] CLASS, [4] GEN,
                                [8] ERROR (RO), [9] BLOCKED (RO)
+1     BASE_LO      RW   -      write: base staging register; read: word 0 [31:0]
+2     BASE_HI      RW   -      write: word 0 = {data, staging}; read: word 0 [63:32]
+3     DOORBELL     RW   -      [15:0] TAIL, [19:16] SIZE_LOG2, [31:20] stored in
                                word 1 and read back; write sets word 1 and the
                                doorbell flag; read: word 1 [31:0]
+4     RING_STATE   RO   0      [15:0] FETCH, [23:16] slot states (2 bits a
                                slot: 0 free, 1 requested, 2 valid), [25:24] HEAD,
                                [26] DOORBELL flag
====== ============ ==== ====== =============================================

Writing ``RING_CTRL`` with ``ENABLE`` 1 to a disabled ring enables it and
clears its fetch index, slots, ``HEAD``, blocked flag and ``ERROR``. Writing
``ENABLE`` 1 to an enabled ring takes ``CLASS`` at once and keeps its fetch
index and slots. ``GEN`` must not change while the ring is enabled. Writing
``ENABLE`` 0 disables it. Its slots and requests are then void, and
completions for it are stale. A pick already made for the ring still
completes. After a disable, ``FETCH``, the slot states and ``HEAD`` in
``RING_STATE`` are undefined until the ring is enabled again. ``SIZE_LOG2``
must be 2 to 15. ``BASE_LO``, ``BASE_HI`` and ``DOORBELL`` address the
ring-context memory, whose words are 64 bits wide.
The staging register is shared by all rings. ``GEN`` should be flipped each
time a ring is enabled again, so that completions of its earlier requests are
recognised as stale. Because ``GEN`` is one bit, a ring must not be enabled
again while completions of the generation before the last can still arrive.
Enabling a ring keeps its doorbell flag, so the ring context and the doorbell
may be written before ``RING_CTRL``.

7.4 Pending gate list
---------------------

Entry ``e`` (0 to 255) of the pending list is at ``0x1000 + e``, read and
write. Section 4.7 gives the format and the busy window. Entries of classes
at or above NUM_CLASSES are stored and never used.

8 Resets of one domain
======================

8.1 Core reset
--------------

While the core is in reset, ``dma_req_valid``, ``dma_cpl_ready``,
``txd_valid`` and ``txd_active`` are 0 and the ``pkt_*`` inputs are ignored,
from the edges of section 2.2.
Every register of section 7 returns to its reset value, every ring is
disabled, adapter credits and bytes in flight are 0, and no list runs. The
memories keep their contents. A core reset makes the list memory that was
pending at power-up pending again, so after an odd number of swaps the
pending window holds the list that last ran. The node answers requests with
status reset.
A request held in the node when the core reset begins is answered either
normally or with status reset, and a write answered with status reset may or
may not have been performed. After the reset the core takes no request that
the node did not pass to it after the reset, so no access is repeated.

8.2 Register-ring reset
-----------------------

While the ring is in reset, ``rr_out_valid`` is 0 and ``rr_in_*`` is
ignored, from the edges of section 2.2. A request held in the node is
dropped, and the core discards its answer. The core keeps its cause bits. When it sees the ring reset end, it
sends a new event if any enabled cause bit is set, so an event that was
waiting or lost in the reset is sent again.

8.3 Time-base reset
-------------------

The time base's running flag falls at edge 3 of the reset (section 2.2), and
its count clears one cycle later. The core ignores the count
while the flag is low and takes a new baseline when it rises. Core time
therefore holds during the reset and resumes without a jump. Gate lists and
shapers see no ticks meanwhile.

8.4 Crossings across a reset
----------------------------

While either side of a toggle crossing is in reset, the receiving side loads
its copy of the toggle from its synchronizer. A toggle holds its value
through a reset of its own side alone, and clears only while both sides are
in reset. No edge is therefore seen across a reset, in either direction.

9 Order where requests meet
===========================

The table below gives the outcome wherever two requests can meet on one
register, memory or counter in the same cycle.

=============================================== ==========================================
Requests                                        Outcome
=============================================== ==========================================
CAUSE write of 1 and the same cause set         the bit stays set
DOORBELL write and the flag's clear at fetch    the flag is set
RING_CTRL write and a DMA error of that ring    the write first, then the error disables the ring
RING_CTRL enable and a completion of that ring  the completion is judged on the new state
register access and fetch, ring-context memory  the register access first, the fetch a cycle later
issue read and completion write, one cache bank the read first, the write waits
list refill and the swap, operational list      the refill is discarded
pending-list write and the swap window          the write is answered busy
SWAP_CTRL cancel and the swap falling due       from 1.4, the cancel first, and no swap
SWAP_CTRL cancel and the swap taking place      from 1.4, the swap first, the cancel is answered busy
SWAP_CTRL cancel and a budget refresh           from 1.4, that refresh keeps the cap at SWAP_TIME
tick and charge of one class                    one update, tick first
pick, packet done and credit, adapter credits   all are counted
issue and packet done, bytes in flight          both are applied
two causes in one cycle                         one event carries both
response and event waiting for one free slot    the response first
TIME_LO read and a tick                         both halves are from before the tick
=============================================== ==========================================
