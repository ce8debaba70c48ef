.. ------------------------------------------------------------------
.. verification.rst   testbench runs, checks and measured figures
.. ------------------------------------------------------------------

==================================
Massasauga-TAS verification
==================================

1 Testbench
===========

The top-level testbench ``tas_tb`` holds the block as ``dut`` with its
default ``NUM_CLASSES``, reads the class count from the ``ID`` register at
run time, and surrounds the block with models of everything it talks to.
Every check is written from the Massasauga-TAS interface document. The
testbench reaches nothing inside the block, overrides no parameter, uses no
DPI and writes no file.

The files of the testbench are listed below.

======================== ============================================================
File                     Content
======================== ============================================================
tb/tas_model.sv          reference model and state shared by the models below
tb/tas_clocks.sv         the three clocks, core period from ``+period_ns``
tb/tas_time_driver.sv    ``tb_tick`` driver and the record of every tick
tb/tas_ring_model.sv     register ring: host, a second node, exit check of the block
tb/tas_dma_model.sv      DMA engine and host memory, request and completion checks
tb/tas_adapter_model.sv  tunneling adapter: credits, entries, link time, done reports
tb/tas_scoreboard.sv     descriptor, arbitration, gate, fit and shaper checks
tb/tas_tb.sv             top: block, register access, resets, events, posting
tb/tas_tb_tests.svh      the runs, included by ``tas_tb``
======================== ============================================================

1.1 Clocks and resets
---------------------

``core_clk`` runs at the period given by ``+period_ns`` (1.176 ns by
default). In the testbench of releases 1.0 to 1.4, ``rr_clk`` runs at 10 ns
and ``tb_clk`` at 8 ns, with their first edges at unrelated offsets. Their
rising edges then meet 147 phases of a 1.176 ns core period in a run, but
only one each at 1.000 ns. The testbench of release 1.5 runs them at
10.006 and 8.006 ns, so that at either core period their rising edges
drift across the core period: 500 phases at 1.000 ns and 588 at 1.176 ns,
all on odd picoseconds, while the core clock's edges fall on even ones.
Every run of that testbench fails if either clock has not risen in each
fiftieth of the core period (section 12.4). At power-up the three resets
are held low together for 200 ns while the clocks run. No output is judged before the resets have acted, so a run
from a random start state is judged like one from zero.

1.2 Models
----------

The DMA engine keeps host memory as descriptors by byte address. It takes a
request when ``dma_req_ready`` is high, which a test sets to a share of the
cycles, and returns the completion after a round trip drawn from a range.
Completions that are due go out in random order, so they overtake each
other. A test can hold the completions of a ring, mark its next request as
erroneous, or insert completions that match no request.

The adapter announces its entries on ``pkt_credit`` once ``txd_active``
rises. It reports each packet done after its latency ``T`` and, when a test
models the link, not before the packet has left at the link rate. After a
core reset it reports the packets it held first and then announces its
entries, so those reports fall before the first credit.

The register ring runs from a host through a second node into the block and
back to the host. The second node consumes requests with hop count 0,
answers them a few cycles later and passes all else, so the block sees
requests for itself (hop 1 at the host), requests for nodes beyond it, and
responses and events of other nodes with every hop count. Register accesses
of the tests go through one server process, one at a time.

The time-base driver raises ``tb_tick`` for every ``tb_clk`` cycle, or for
every sixteenth in the swap run, or for a counted number of ticks. It keeps
the ``tb_clk`` edge and the resulting core time of every tick. The reference
model answers questions about core time with a window, from the count of
ticks 20 core cycles before the moment to the count one cycle before it.
This window covers the lag of core time and the age of the time that a
budget may use (Massasauga-TAS interface, sections 4.7 and 4.8).

2 Checks
========

2.1 Descriptors and arbitration
-------------------------------

The DMA model records every requested descriptor, in fetch order, for the
ring that requested it. The scoreboard checks each cycle of ``txd_valid``
against that record and against the rules below.

================================================ ================================
Check                                            Interface section
================================================ ================================
descriptor equal to the ring's next requested    4.1, 4.3, 4.4
one, so no loss, duplicate or reordering
descriptor taken in a completion at least        4.4
four cycles before it leaves
class equal to the ring's class                  3.1
descriptors at least two cycles apart, one ring  4.4
at least four cycles apart
``txd_active`` high, ``CTRL.ISSUE_EN`` set       4.4
strict priority across classes                   4.4
round robin within a class                       4.4
every ring of a class picked in each sweep when  4.4
the class holds all 64 rings
no pick slot lost while a ring is eligible       4.4
gate open at the pick                            4.7
``LENGTH`` within the budget less bytes in       4.7
flight
at most two descriptors on a stale credit        4.4, 4.6
nothing issued from slots filled before the      7.3
ring was disabled and enabled again
================================================ ================================

A ring counts as eligible for the priority, round-robin and lost-slot
checks only when every condition of section 4.4 has held for 12 cycles,
which covers the latency table of section 4.4 and a completion write that
waits behind issue reads. These three checks run only for classes whose
budget cannot limit a pick, that is before the first swap, because a
failed fit is not seen at the ports.

The gate and fit checks take the entry of the class at each core time of
the window, and the budget from the oldest core time of the window, so a
budget computed before its entry began is allowed. Bytes in flight are the
model's count at the compare, which is never above the block's.

``FIT_FAIL_COUNT`` is compared exactly where the run controls every event
that clears a blocked flag. A blocked ring must fail its fit once when it
is first picked and once more for each packet-done report, and never
between two reports, whatever the other classes do meanwhile.

2.2 DMA requests and completions
--------------------------------

Every request is checked when it is taken: the tag carries the ring's
``GEN`` and the next slot in order, the address is ``BASE + 16 * FETCH``
modulo 2**64, the count is 1 or 2, never 2 at the ring's last index, never
above the descriptors posted or the free slots, and the fields hold while
``dma_req_ready`` is low. The count must be 2 whenever the rule of section
4.2 gives 2, that is with two descriptors posted, two slots free and the
fetch index below the ring's last index. This rule is judged only for
requests whose ring saw no doorbell write and no issue in the 24 cycles
before the request was first presented, because the block takes the
count at its word-1 read and the model sees the ring when the request is
taken. A ring that is enabled, has its doorbell flag set,
descriptors posted and a free slot must make a request within 800 cycles,
or 2,000 cycles in the DMA run, where ``dma_req_ready`` is low 30% of the
time. Each completion is judged by the model as in section 4.3, which gives
the expected ``STALE_CPL_COUNT``, ``DMA_ERROR_COUNT``, ring errors and
causes. At the end of a run ``RING_STATE`` and ``RING_CTRL`` of several
rings are compared with the model: fetch index, slot states, head slot,
doorbell flag, ``ENABLE`` and ``ERROR``. In the arbiter run ``RING_STATE``
of all 64 rings is compared once every ring has fetched and issued all it
was given, so every doorbell flag must read 0.

2.3 Register ring
-----------------

The exit of the block is compared with its entry three ``rr_clk`` edges
earlier in every slot (Massasauga-TAS interface, section 6).

================================================ ================================
Check                                            Interface section
================================================ ================================
request with hop count above 0 leaves with the   6.2
count less one, responses and events unchanged
request for the block arriving while one is held 6.3
answered busy in its own slot
request during core reset answered reset in its  6.3, 8.1
own slot
response only for the held request, echoing its  6.3
tag and address, data 0 for writes
no frame inserted into a slot that was not free  6.5
response ahead of an event for one free slot     6.5, 9
event frame with ``EVENT_TAG``, address 0x0003,  6.4
causes enabled and set
every newly set enabled cause reaches an event   6.4, 8.2
within 4,000 cycles
``rr_out_valid`` low in ring reset               8.2
fields of an empty slot on ``rr_out_*`` held     6.1
from the last frame, or 0 after a ring reset
no event frame after a core reset that overlaps  8.1, 8.4
a ring reset, and the next cause still reported
================================================ ================================

2.4 Registers and counters
--------------------------

A mirror holds the read-write fields with their reset values of section 7,
and every read of them is compared. Unlisted addresses and writes to
read-only registers must be answered error and change nothing. Counters,
``INFLIGHT_BYTES``, ``LAST_DONE`` and ``STATUS.ADAPTER_CREDITS`` are
compared with the model at the end of each run, once the adapter has
reported every packet. ``CREDIT`` is compared with the model whenever the
shaper registers change, with the ticks and the issue stopped, within one
tick of ``SHAPER_IDLE``. At the start of the shaper run the ticks are given
in counted pulses, with issue stopped at each read, and ``CREDIT`` of every
class must then equal the model exactly. ``GATE_STATUS`` must show an entry that the class
runs during the read, with its ``OPEN`` bit, and ``BUDGET`` must not exceed
the model's largest budget. An armed swap must leave ``SWAP_CTRL``,
``STATUS.SWAP_ARMED`` and ``CAUSE.LIST_SWAPPED`` unchanged until core time
reaches ``SWAP_TIME``. While the core is in reset, ``dma_req_valid``,
``dma_cpl_ready``, ``txd_valid`` and ``txd_active`` must be low.

3 Runs
======

Each run is one ``+test=NAME`` plusarg, with ``+period_ns`` added last. A
run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with a
``$error`` at its first failed check. A watchdog ends a run that exceeds its
time. ``+seed=N`` changes the traffic, and ``+max_errors=N`` lets a run go on
past N - 1 failures.

The runs and what they cover are listed below. The design review's findings
are given by label (O1 to O13, L1 to L5), and S1 to S6 are the six cases of
its second reading.

========== ======= ========================================================= =====================
Run        Cycles  Content                                                   Findings
========== ======= ========================================================= =====================
workload   30,976  64 rings, classes spread, all gates open, unshaped,       O4, O10
                   round trip 95 to 105 cycles, request ready 90%, adapter
                   ``T`` = 24 with 32 credits, descriptors of 64 to 1,518
                   bytes, doorbells during traffic, one ring whose base
                   wraps past 2**64, rate over 8,000 cycles
bank       18,383  32 even rings, completions back to back, full issue,      O1
                   rate over 6,000 cycles
resets     31,742  core reset in mid-traffic after an odd number of          L1, L2, L3, S4, S5
                   answers and events, with adapter entries and completions
                   outstanding, ring reset with a request held and an event
                   pending, time-base reset at each Gray count, an access
                   in the first cycle after each reset
swap       53,995  swap with classes open in turn for two ticks, pending     L4, O5, O11, S2
                   writes in the window, a 32-entry list with intervals
                   off the tick, swap armed 200 ns ahead over an open
                   class, O5 list, always-open list with a late head,
                   each class caught up after a swap 5.4 us in the past
shaper     69,250  exact credit of every class over counted ticks, shares    O3, O6, S6
                   of 10, 25 and 40% at once, then 50%, over a saturating
                   class 0, send slope and low limit
fit        20,398  one adapter credit and two rings, three 1,500-byte heads  O2, O9, O13, S1, S3
                   400 ns before a close, a ring blocked by bytes in
                   flight, a blocked ring against 32 single reports
ring       53,349  reset values, errors, write-back, ring context, pending   O12, L5
                   list, busy, second node, pass-through of every kind,
                   response before event, event bursts, a swap armed
                   2**32 ns ahead, core resets around a ring reset's
                   release, core reset answers
arbiter    81,725  all 64 rings in each class in turn, drained doorbell
                   flags of all rings, rings enabled again over stale slots
dma        50,611  rings of eight with completions out of order, error and   O7, O8, O10, O4
                   stale completions of every kind, doorbell swept over a
                   fetch, requests for two, fetch round robin over eight
                   rings, rate of four rings
========== ======= ========================================================= =====================

Two more runs repeat ``dma`` and ``resets`` with ``+seed=2``, which draws
other round trips, lengths, ready cycles and completion orders.

3.1 workload
------------

All 64 rings are posted with ``CTRL.ISSUE_EN`` low, so every cache fills,
and issue then starts. Software keeps every ring posted with doorbell writes
while the rate is measured, so the ring-context memory sees register
accesses beside the fetches. The priority, round-robin and lost-slot checks
run on every pick. The run also gives the activity for power.

3.2 bank
--------

Every active ring is even, so one cache bank serves every issue read and
every completion write. The DMA model returns completions after 30 to 40
cycles with no gap, so completions arrive back to back while the bank is
busy with reads.

3.3 resets
----------

Before the core reset the number of accesses the core has answered and the
number of events are both odd, and the last access enables ring 20. During
the reset a read is answered reset, and reads are repeated until the core
answers again. The first answer must show ring 20 disabled, and no event may
arrive with the causes of before the reset. The adapter then reports the
packets of before the reset ahead of its first credit. ``INFLIGHT_BYTES``,
``DONE_COUNT`` and ``LAST_DONE`` must stay 0, the credits must equal the
eight announced, and the completions of before the reset must be dropped as
stale when they arrive.

The ring reset drops a held read and an event waiting in the crossing. The
first access after it is injected in the first ``rr_clk`` cycle in which the
node takes frames (the fourth edge after the reset rises, through the
synchronizer and the reset tree of the Massasauga-TAS specification,
section 2.2), and an event must follow the reset because a cause is set.

The time-base reset is taken at each of the 16 Gray count values with the
ticks stopped. Core time must not move across it, ``TIME_RUNNING`` must read
0 during it, and three ticks after it must add exactly three ``TICK_NS``. A
last reset with ticks running checks that time resumes.

3.4 swap
--------

The first swap is armed with ticks 16 ``tb_clk`` cycles apart, so the
three-tick window lasts 384 ns and several pending writes land in it. A
write that lands in the window must be answered busy, and one answered busy
must not have landed before it. ``STATUS.SWAP_WINDOW`` must be set in the
window, ``SWAP_CTRL`` must read 1 while armed, and writes to
``SWAP_TIME_LO`` and ``SWAP_CTRL`` while armed must be answered busy.
Every open window of every class must see an issue, and every issue must
fall in an open window. The 32-entry list then runs for two periods with
intervals of 68 to 131 ns, so a drift of the planned ends would move an
issue into a closed entry.

For S2 the class (class 5, or ``NUM_CLASSES`` - 2 below six classes) has
10 us left in its entry when a swap is armed about 200 ns ahead, and the
pending list closes it for 1,000 ns. A 1,500-byte head (300 ns at
``LINK_RATE`` 80) arrives while armed and may leave only after the class
opens again. For O5 the list is open 100 ns, closed 100 ns and open 100 ns,
and the same packet must never leave. In a list of one open 200 ns entry a
head that arrives late in an entry must fail its fit and leave early in the
next entry.

The last phase runs with issue off and the ticks stopped, so core time
stands still between counted ticks. Each class in turn gets six entries of
131, 257, 149, 343, 121 and 293 ns (entries 2 and 5 closed, entry 5
``LAST``), with a closed ``LAST`` entry of 1 ms behind them that must never
run, while every other class holds one closed 1 ms entry. The swap is
armed with ``SWAP_TIME`` about 5.4 us in the past, so the class moves as
fast as its next entries arrive until it reaches the entry of the current
time. After 400 ns, and again after 15 more ticks, ``GATE_STATUS`` must
give the model's entry and gate state, and ``BUDGET`` must equal
``(close - now - GUARD_NS) * LINK_RATE / 16`` exactly.

3.5 shaper
----------

The run starts with one ring of six descriptors in every class, each class
with its own ``SHAPER_IDLE``, ``SHAPER_SEND``, ``SHAPER_HI`` and
``SHAPER_LO``, and issue stopped. The ticks are then given in counted
pulses. Three ticks grow every credit, up to ``SHAPER_HI`` in the even
classes. A short burst of issue charges every class below 0, down to
``SHAPER_LO`` in some of them. One more tick grows the negative credits with
the backlog present, and after the rings are disabled one tick grows them
without it and two more stop them at 0. ``CREDIT`` of every class is read
after each step and must equal the model.

Classes ``NUM_CLASSES`` - 1, - 2 and - 3 are shaped to 10, 25 and 40% of a
link of 10 bytes per ns with 100-byte packets, over class 0 with 200-byte
packets. The adapter transmits at the link rate, so the link is saturated.
Class ``NUM_CLASSES`` - 1 is then shaped to 50% alone, to 5% with
``SHAPER_SEND`` 256 and 512, and to 5% with a low limit of a quarter packet.
Shaper registers change with the ticks and the issue stopped, and the credit
is read at each change.

3.6 fit
-------

With one adapter credit, two rings of the top class share the credit that
each packet-done report returns. The adapter latency alternates between 20
and 21 cycles, so the reports fall in both phases of the pick cadence. For
S1 three rings get 1,500-byte heads 400 ns before their class closes at 5
bytes per ns. For S3 the adapter reports after 300 cycles while
``LINK_RATE`` is 80, three 4,500-byte packets of class 0 are in flight, and
a 1,500-byte head of the top class fails its fit against them. Its
``RING_CTRL.BLOCKED`` must read 1 until the first report, and the head must
leave within 10 cycles of that report.

At ``LINK_RATE`` 1 the top class then runs an open entry of 900 us, so its
budget stays near 56,000 bytes, and a ring of that class gets a head of
65,535 bytes that never fits. Thirty-two descriptors of class 0 are held in
the adapter, and their reports are released one at a time, 40 cycles
apart. The ring must fail its fit once before the first report and exactly
once for each report, while every class between class 0 and the top class
runs entries of 16 ns, so their entry changes fall beside the picks.

3.7 ring
--------

The run checks every reset value, reads and writes every unlisted address
and every read-only register, and writes back each field of the read-write
registers. It checks the shared staging register of the ring context, the
doorbell flag of a disabled ring, and the pending list. Frames of every kind
with hop counts 0 to 15 pass the block. For O12 a response with hop 0 from
the second node passes the block unchanged. For L5 six DMA errors arrive on
consecutive cycles, then four more around a swap in the past. With only
``STALE_CPL`` enabled in ``CAUSE_EN``, a DMA error must send no event and a
stale completion one.

A swap is then armed with ``SWAP_TIME`` 2**32 ns ahead of core time, and
1,500 cycles later it must still be armed, with ``SWAP_WINDOW`` and
``LIST_SWAPPED`` clear. Nine pairs of resets follow. In each, one stale
completion first sends one event, so the event toggle of the crossing
stands at 1. The ring reset is then held for six ``rr_clk`` cycles and a
core reset of four core cycles, the shortest allowed, is released 10 to 30
ns after ``rr_rst_n`` rises, in steps of two core cycles. The ring reset
passes its synchronizer and the two tree registers in that time
(Massasauga-TAS specification, section 2.2), so the core's clear of its
toggle falls at every point of the node's release. No event frame may
follow, because the core reset cleared every cause, and the next stale
completion must again send exactly one event.

3.8 dma
-------

Rings of eight descriptors are refilled five at a time, so requests of one
at the last index are frequent, with round trips of 40 to 300 cycles and
``dma_req_ready`` high 70% of the time. Stale completions are injected with
the wrong ``GEN``, for disabled rings, for free slots and for valid slots.
For O8 the doorbell write is sent 0 to 60 cycles ahead of the issue that
starts a fetch, in steps of one cycle, with the ring holding one descriptor
beyond its slots and every adapter entry taken, so that each released
report makes exactly one pick. A fresh ring with 20 posted must make two
requests for two. For the fetch round robin (interface, section 4.2), the
requests are held while rings 10 and 11 fill the fetch pipeline and eight
more rings (15, 19, 24, 33, 38, 46, 58 and 62) are set up with eight
descriptors each and issue stopped; once released, the 16 requests of the
eight must go to them in turn, each to the first of them above the last one
served that still has a free slot, and all 15 turns must be judged. Four
rings at a round trip of 100 cycles give the few-ring rate.

3.9 arbiter
-----------

All 64 rings are enabled in class 0 with ``CTRL.ISSUE_EN`` low, so every
cache fills. Each class in turn then holds all 64 rings, moved by one
``RING_CTRL`` write per ring while issue is stopped, and issue runs for 500
cycles. The round robin of the class therefore passes every ring, every
boundary between groups of eight and the wrap from ring 63 to ring 0
about four times, under the round-robin and lost-slot checks. Every ring
must be picked at least twice in each class. Once the rings are drained,
``RING_STATE`` of all 64 is compared with the model.

Six rings (3, 15, 27, 39, 51 and 63) are then disabled with four valid
slots each, their completions are held, and they are enabled again in the
top class while issue runs. Nothing may leave them, because the enable
clears their slots and no new completion has arrived. A stale head that is
still seen after the enable can be picked in one cycle only, which is a
pick cycle half of the time, so the round is repeated four times.

3.10 Gate control alone
-----------------------

The top-level testbench sees a class catch up after a late swap only
through register reads, far slower than the rate that the interface gives
for it (section 4.7). A second testbench, ``tas_catchup_tb``, therefore
drives the gate control alone at its ports. The classes that are behind
get six entries of 20 to 27 ns, open and closed in turn, the others one
open entry of 2**29 ns, and the swap is armed with ``SWAP_TIME`` 1,950 ns
in the past. Each move, seen as a change of the class's epoch output, must
follow the previous one within 4 core cycles when class 0 alone is behind,
or within 12 when all eight are, plus one cycle for each step of core time
in between. The class must be caught up within 4 (or 8) cycles a move, plus
the steps and 4 cycles. Once the ticks stop, every class must stand in the
entry that holds core time, with that entry's gate state and the exact
time left to its planned end.

``make catchup`` runs six cases: one class or all eight behind, each with
core time held and with an 8 ns step every 5 and every 10 core cycles. It
is a step of ``make ci``, and ``make catchup-selftest`` shows it failing on
two faults (section 6). Run 019 (commit ``678477c``) gave the figures
below, all within their limits. A step in the path of nearly every move
explains the 4.96 cycles a move of one class with a step every 5 cycles.

===================== ========== ================== =======================
Case                  Moves      Worst gap (cycles) Cycles a move, slowest
===================== ========== ================== =======================
one class, time held  86         4                  3.97
one class, step 5     135        5                  4.96
one class, step 10    101        5                  3.98
eight, time held      602        11                 7.92
eight, step 5         1,162      11                 7.96
eight, step 10        794        11                 7.94
===================== ========== ================== =======================

4 Figures and bounds
====================

The figures printed by the runs and their bounds are listed below.

=============== =========== ============= ==================================
Figure          Run         Bound         Source
=============== =========== ============= ==================================
desc_rate_mps   workload    425 or more   specification, section 5.1
bank_rate_mps   bank        212 or more   derived below (the specification,
                                          section 5.2, gives no value)
cycles          every run   none          simulated core cycles
=============== =========== ============= ==================================

The rate is the floor of the descriptors counted over the window divided by
the window's length in ns, in millions per second. At full rate a 1.176 ns
core gives 425.17, so the check asks for at least one descriptor in every
two cycles of the window, less one.

One descriptor costs the bank one issue read and one write, and issue reads
come at most every second cycle, so writes always find one cycle in two.
Completions therefore never hold the one-bank rate below one descriptor
every four cycles (212 million per second), and the run checks that floor.

The shares are checked against the specification's bound of section 5.4
and the matching lower bound. A class that accrues at every tick and never
reaches ``SHAPER_HI`` is charged exactly what it accrues, less the change of
its credit over the window. The credit stays between ``SHAPER_HI`` and three
charges of ``Lmax`` below zero (one charge, and two on a stale credit), so
the bytes sent over ``W`` ticks are within
``IDLE * W / SEND +- (SHAPER_HI / SEND + 3 * Lmax + 2 * IDLE / SEND)``, the
last term for the ticks at the window's ends. ``SHAPER_HI`` is four packets,
so a class that waits for an adapter entry loses no accrual. With a low limit
of -6,400 each charge ends at the limit, so the class waits
``ceil(6400 / IDLE)`` ticks and at most four more for an entry, and may take
two more packets on a stale credit. Its rate must lie between
``100 / (k + 4)`` and ``300 / k`` bytes per tick, and be at least 1.5 times
the rate without the limit. With ``SHAPER_SEND`` 512 the rate must be at most
two thirds of the rate with 256.

The latency from a packet-done report to the descriptor it makes possible
is at most 10 cycles, because the pick sees the report within 6 cycles
(interface, section 4.4), the issue pipeline adds 3 and the testbench
samples the output one edge later. Four rings at a round trip ``L`` of 100 cycles must
give at least 80% of ``4 * 4 / (L + 10)`` descriptors a cycle, from the
specification's section 5.1, and no more than ``4 * 4 / L``.

5 Results
=========

The runs on the frozen RTL give the results below, from the bench item of
the whole sign-off run 010, which compiled them with Verilator 5.046 and
ran the eleven runs side by side; the times are each run's wall time there.
The ``dma`` run has since gained the fetch round-robin phase (section
3.8); in run 013 it passed in 50,611 cycles and 6.9 s, while another
sign-off run shared the machine. The ``swap`` run has gained the catch-up
phase (section 3.4); in run 017 it passed in 53,995 cycles and 3.0 s.
At 1.176 ns the ring and time-base edges of these runs meet 147 phases
of the core period each (section 1.1). The runs of release 1.5 at both
core periods are given in section 12.4.

============== ====== ========================== ==========
Run            Result Figures                    Time (s)
============== ====== ========================== ==========
workload       pass   desc_rate_mps 425          2.6
bank           pass   bank_rate_mps 425          1.7
resets         pass                              2.2
swap           pass                              2.6
shaper         pass                              4.2
fit            pass                              1.5
ring           pass                              3.2
arbiter        pass                              5.4
dma            pass                              3.5
dma, seed 2    pass                              3.3
resets, seed 2 pass                              1.9
============== ====== ========================== ==========

The workload run made 4,546 requests for 4,985 descriptors, 439 of them for
two, because at full rate the slots free one at a time. The measured shares
were 10.0, 25.0, 40.0 and 50.0%, and 5.0 and 2.4% with ``SHAPER_SEND`` 256
and 512. The low limit raised the 5% class from 3.97 to 11.8 bytes a tick.
Packet-done reports gave a descriptor within 7 cycles in both phases of the
pick cadence. Four rings at a round trip of 100 cycles gave 417 descriptors
in 3,000 cycles, against 436 from ``4 * 4 / (L + 10)``. ``make bench``
runs all eleven in the project's simulator (11 s in all on this machine),
and each must end with ``BENCH PASS``; all passed on the frozen RTL.
``make bench-selftest`` shows the runner failing a run that ends without
it (an unknown test name). Both are steps of ``make ci``. In Verilator from a random start
state every run passes once the RTL's own immediate assertions are switched
off, because they are evaluated before the reset has acted.

6 Checks seen to fail
=====================

Each check was seen to fail on a bad input. Faults of the kinds that the
design review found were put into a copy of the RTL one at a time, and the
runs below failed on each. The block's own assertion on the completion
buffer stops the run first when ``dma_cpl_ready`` ignores a full buffer, so
that fault was also run with the assertions off.

=============================================== ============================ ===========================================
Fault in the copy                               Failing runs                 First failed check
=============================================== ============================ ===========================================
fit threshold leaves out the bytes of the       fit                          1,500 bytes issued with 1,500 in flight
previous issue (O2, S1)                                                      against a budget of 1,995
blocked flags not cleared at packet done (S3)   fit                          the blocked ring did not go at the next
                                                                             packet-done report
doorbell flag cleared at the commit, not at     dma                          doorbell sent 41 cycles before the issue
the word-1 read (O8)                                                         left a descriptor unfetched
every completion writes two slots (O7)          workload, bank, resets,      poison data that no request asked for
                                                swap, shaper, fit, dma       issued
pick ignores the adapter credits (O9)           resets, shaper, fit, dma     descriptor with every adapter entry taken
round-robin pointer never moves                 workload, bank, fit, dma     ring picked while an earlier one in round
                                                                             robin was eligible
no charge at issue (O3, O6)                     shaper                       three descriptors after the credit went
                                                                             negative
``dma_cpl_ready`` ignores a full buffer (O1)    workload, bank, and every    descriptor of another ring issued
                                                run by assertion
no swap clamp of the close while armed (S2)     swap                         1,500 bytes issued with a budget of 975
running flag ignored in the core (L2)           resets                       time-base reset at count 1 moved core
                                                                             time by one tick
responses and events with hop above 0           ring                         pass-through of a response came out with
decremented (O12)                                                            its hop less one
pick slot skipped after every pick              workload, bank, resets,      pick slot lost while a ring was eligible
                                                swap, fit, dma
pending-list writes not busy in the window (L4) swap                         write in the window answered normally
lowest class picked first                       workload, bank, shaper, dma  class 0 picked while class 1 was eligible
event raised for a cause that ``CAUSE_EN``      resets, ring                 event frame with no cause
masks (L5)
=============================================== ============================ ===========================================

The sign-off mutant draw over all modules was also answered with checks of
its own. The survivors of an earlier draw, and the checks that now catch
them, are listed below. Every one was seen to fail on its mutant.

================================================ ========= =================================================
Mutant                                           Run       First failed check
================================================ ========= =================================================
second free slot of one ring never seen, so      workload  ring 17 requests one with 100 posted, 4 slots
every request of that ring is for one                      free and fetch index 0
one step of the find-first tree of class 0       arbiter   class 0 picked ring 43 after ring 41, ring 42
stuck                                                      was eligible first
ring 43 always after the pointer of class 2      arbiter   class 2 picked ring 43 after ring 44, ring 45
                                                           was eligible first
bit 8 of the credit step of class 6 inverted     shaper    class 6 ``CREDIT`` 256 below the model after
                                                           three ticks
bit 23 of the ``CREDIT`` read of class 3 stuck   shaper    class 3 ``CREDIT`` wrong after the charges
at 0
doorbell flag of ring 28 never cleared at the    arbiter   ring 28 doorbell flag 1 once drained
word-1 read
entry change of class 3 taken as a blocked-flag  fit       35 failed fit checks for 32 packet-done
clear for every pick                                       reports
event copy of the node not held for the two      ring      event frame after a core reset released
cycles after a ring reset                                  12.4 ns after the ring reset
swap time saturated to -1 instead of the         ring      event frame for ``LIST_SWAPPED`` while the swap
largest positive value                                     armed 2**32 ns ahead was not due
head of ring 15 valid with the ring disabled     arbiter   ring 15 issued a descriptor with nothing
                                                           cached after it was enabled again
ring output payload loaded in every ``rr_clk``   bank      ring: empty slot changed its fields to
cycle                                                      0004000000000000, held 0000000000000000
list refill of class 4 never taken, so the       swap      swap in the past: class 4 ``GATE_STATUS``
refill read is repeated                                    reads 0000001a at 34056 ns, entry 1 with
                                                           OPEN 1 expected
================================================ ========= =================================================

One fault of the list could not fail: the doorbell flag's clear given
priority over a doorbell write in the same cycle. The register file takes
the ring-context memory first and the word-1 read waits a cycle (interface,
section 9), so the two never meet, and that fault changes no output.

Faults of the testbench itself were also seen on these checks while it was
brought up: a stale completion presented every cycle, a reset value of
``GUARD_NS`` from an older issue of the interface, a swap taken late by the
model, and a shaper register change taken at the response instead of with
the ticks stopped.

The gate-control testbench (section 3.10) was seen to fail on the two
faults below, each patched into a copy of the RTL by
``make catchup-selftest``.

=============================================== ============================ ===========================================
Fault in the copy                               Failing cases                First failed check
=============================================== ============================ ===========================================
list refill never issued in the cycle after     all eight behind, each tick  14 to 18 cycles between moves, limit 12
another                                         setting                      to 16
``LAST`` ignored, so the class reads on past    every case                   class 0 never caught up, and stood in
its last entry                                                               entry 6
=============================================== ============================ ===========================================

6.1 Surviving mutants
---------------------

The sign-off mutant check now catches 29 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic (run 017; 29 and 18 in run
016, 28 and 18 in run 013, 28 and 17 in run 010). The survivors of those draws are caught as
follows. The fetch round-robin pointer moved in every cycle that has a
candidate is caught by the round-robin check of the ``dma`` run. The ring
output payload loaded in every ``rr_clk`` cycle is caught by the check of
held fields in empty slots (section 2.3). The list refill of class 4 never
taken is caught by the catch-up phase of the ``swap`` run (section 3.4).
Two survivors remain, listed below with the reason that no check of the
testbench fails on them.

Each survivor was also compared with the frozen RTL by the equivalence
checker (``make mutant-equivalence``). Each patch of ``tests/mutants`` is
applied to a copy of the RTL, both designs are synthesized to generic
gates, and the checker compares them sequentially at the ports and macro
pins, from the reset of all three domains held for seven rounds of every
clock, in the functional mode (``scan_en`` and ``test_mode`` at 0), with
registers not paired one to one and registers without a reset taken as
alike in both. The comparison has no depth bound. A proof rests on an
inductive relation between the registers of the two designs, which the
checker finds itself or takes from hints that it proves, and a
difference comes with a trace from the reset. Its outcome is given
below. The target's bad cases (``make mutant-equivalence-selftest``) are
two mutants that are not equivalent: the execute stage set by reset,
which the ``resets`` run catches in the sign-off draw, and the
pending-list wait dropped before the response, run with the relation
written for the inverted wait. The checker found the first different at the write enable
of a gate-list macro 14 frames after the reset, in 5 s, and the second
at ``rr_out_addr`` 106 frames after it, in 62 s.

======================================= ============================== ==========================================
Mutant                                  Outcome                        Run
======================================= ============================== ==========================================
pending-list wait of the register       proved equivalent              about 13 s, with a hints file that
pipeline inverted (control)                                            relates the two wait flags to the list
                                                                       access in flight
reset of the class field of             undecided, argument kept       the search for a relation ran out of its
``LAST_DONE`` lost (all)                                               share at 621 s, with no difference at a
                                                                       port found
======================================= ============================== ==========================================

The proof closes the argument for the wait flag. For the ``LAST_DONE``
class field the checker reached no answer, which is no pass, so that
mutant rests on the argument below.

======================================= ==========================================================
Mutant                                  Reason
======================================= ==========================================================
reset of the class field of             Equivalent for every reset the interface allows. While
``LAST_DONE`` lost (all)                the core is in reset the field loads the class of the
                                        ring on ``pkt_done_ring``, and every ``RING_CTRL`` is at
                                        its reset value (class 0) from the first cycle of the
                                        reset. A core reset lasts at least four core cycles
                                        (section 2), so the field is 0 when the reset ends, and
                                        the resets run reads ``LAST_DONE`` as 0 after it.
pending-list wait of the register       Equivalent, proved by the equivalence checker (above), and
pipeline inverted (control)             by the argument that follows. The mutant holds the wait
                                        flag high in almost every cycle, so a list response would
                                        be answered even with no list access waiting. But a list
                                        response only follows a list request, which only follows
                                        the execute stage of a list access, the register pipeline
                                        takes one access at a time, and the core reset clears both
                                        sides. So every response meets the flag high in both
                                        designs, and the answers fall in the same cycles.
======================================= ==========================================================

The class-4 refill mutant was first thought reachable only with entries of
two ticks and every class moving on the same tick. That case cannot reach
it at the testbench's clocks. When the classes move together, round robin
gives the following list reads to the other classes, and a two-tick entry
lasts at least 13 core cycles, longer than the last repeated read takes to
land. A class that is behind its planned ends does reach it. Such a class
moves in the cycle after each read lands, so the repeated reads either
reload the row that has just become current or leave a stale next entry,
and the planned ends then drift for good.

7 Release 1.1
=============

Release 1.1 adds ``FIT_FAIL``, bit 3 of ``CAUSE``, and its enable, bit 3 of
``CAUSE_EN`` (Massasauga-TAS interface, sections 6.4 and 7.1). The frozen
testbench stays as it is, and the change to it is applied as a patch onto a
copy, together with the change to the RTL. Every run of release 1.0 is kept.

7.1 Cause model
---------------

The cause model has four bits, and ``CAUSE_EN`` reads back with mask 0xF.
A failed fit is not seen at the ports, so ``FIT_FAIL`` is predicted from
the conditions under which a fit can fail at all. With no list running the
budget is unlimited, and with ``CTRL.ISSUE_EN`` at 0 for 16 cycles no pick is
made. Outside those cycles the bit is taken as uncertain until ``CAUSE`` is
read back, as for a cause set between a clear and its answer. Every read
of ``FIT_FAIL_COUNT`` is compared with the one before it. A count that moved
while no fit could fail is an error, and a count that moved with no clear of
bit 3 since the earlier read makes the bit certain to be set. At the end of
every run ``FIT_FAIL_COUNT`` and ``CAUSE`` are read once more, so a
``FIT_FAIL`` set in a run without a list fails that run.

7.2 The fitcause run
--------------------

The ``fitcause`` run first issues descriptors of up to 65,535 bytes, with a
DMA error, a stale completion and a swap to a list open everywhere, and
requires ``FIT_FAIL_COUNT`` and ``CAUSE[3]`` to stay 0. It then sets
``LINK_RATE`` to 1, so that the top class has a budget of about 56,000 bytes
and a 65,535-byte head of ring 21 never fits. Ring 20 of class 0 fills the
adapter, whose packet-done reports are released one at a time. Each report
clears the blocked flag, so each gives exactly one failed fit. The phases
and their checks are listed below.

=============================== ==============================================================
Phase                           Checks
=============================== ==============================================================
no list, open list              ``FIT_FAIL_COUNT`` 0 and ``CAUSE[3]`` 0 after issue, reports,
                                a DMA error, a stale completion and a swap
first failed fit, enable 0      count 1, ``CAUSE`` reads 0x8, no event frame
writes of 0 and of 0x7          ``CAUSE`` still reads 0x8
enable written while set        ``CAUSE_EN`` reads 0xF, no event frame, none either at a further
                                failed fit while the bit is set
cleared, then set               ``CAUSE`` reads 0 after the clear, then one event frame with data
                                0x8, tag 0x2D and address 0x0003
disabled again                  the bit sets and counts, no event frame, none when enabled later
merge                           200 frames of other nodes take every slot, a stale completion and
                                then a failed fit follow. Two event frames: 0x4, then 0xC
clear against set               the report is released 0 to 71 core cycles after the clear is
                                sent. An event frame must follow exactly when ``CAUSE[3]`` reads
                                1 afterwards, and both outcomes must occur
ring reset, bit set             in traffic, the first access after the reset reads ``CAUSE``
                                0x8 and ``CAUSE_EN`` 0x8, and exactly one event frame of 0x8
ring reset at a failed fit      at least one event frame of 0x8 after the reset, two at most
time-base reset                 ``CAUSE`` 0x8 during and at the first access after it,
                                ``CAUSE_EN`` 0x8, no event frame
core reset                      ``CAUSE`` is read until the core answers, and bits 3, 1 and 0
                                must then be 0. ``CAUSE_EN`` and the count read 0, no event frame
after the core reset            no list runs, the 65,535-byte head fits, count and bit stay 0
=============================== ==============================================================

Bit 2 is left out of the check after the core reset, because completions
requested before it come back as stale. In the clear-against-set sweep the
failed fit crossed the clear between steps, with 40 steps cleared and 32
left set. The 65,535-byte head never issued while the list ran.

7.3 Mutants of the new logic
----------------------------

Each mutant is a change of the patched register file, kept as a case under
``tests/cases/eco_mutant_*``. ``make eco-bench-selftest`` applies each one
and requires its runs to fail with the lines of its ``expected.txt``. The
mutants and the first failed check are listed below.

================== ============================================ ============= ==================================================
Case               Mutant                                       Run           First failed check
================== ============================================ ============= ==================================================
fit_from_issue     bit 3 set by every issue                     fitcause      ``CAUSE`` bit 3 reads 1, expected 0
                                                                workload      ``CAUSE`` reads 0x8 at the end of the run
clear_ignored      a write of 1 leaves bit 3 set                fitcause      ``CAUSE`` reads 0x8 after the clear
clear_wins         a clear in the set cycle wins for bit 3      fitcause (2)  event frame with data 0 in the sweep
enable_narrow      ``CAUSE_EN[3]`` not writable                 ring,         ``CAUSE_EN`` reads 0x7, 0xF expected
                                                                fitcause
snapshot_no_fit    bit 3 missing from the event snapshot        fitcause      event frame with data 0
no_rise            a newly set bit 3 starts no event            fitcause      no event frame for an enabled failed fit
ringdown_no_fit    bit 3 missing from the ring-down resend      fitcause      no event frame after the ring reset
cause_unreset      a core reset leaves bit 3 set                fitcause      first ``CAUSE`` read after the core reset
read_zero          ``CAUSE`` reads 0 in bit 3                   fitcause      ``CAUSE`` reads 0 after the first failed fit
================== ============================================ ============= ==================================================

The clear_wins case runs ``fitcause`` with seeds 1 and 2, and both fail in
the sweep. It is caught because the event still starts in that cycle while
the bit is lost. A clear that wins and also suppresses the event would only
move the sweep's crossing by one cycle, which the testbench cannot place,
so that variant is a listed miss.

7.4 Results
-----------

The release 1.1 runs give the results below. ``make eco-bench`` ran all
twelve in the project's simulator in 18 s, and the bench item of the
sign-off run passed them in Verilator 5.046 in 44 s. The times in the
table are the ``fitcause`` run's own, with its compilation in the project's
simulator.

============== ====== ========================== ============== ==============
Run            Result Figures                    Simulator (s)  Verilator (s)
============== ====== ========================== ============== ==============
11 runs of 1.0 pass   desc_rate_mps 425
fitcause       pass   94,709 cycles              2.9            6.8
============== ====== ========================== ============== ==============

The testbench of release 1.0, unchanged, passes 10 of its 11 runs on the
patched RTL. The ``ring`` run fails with ``register 0004 reads 0000000f,
expected 00000007``, because it writes all ones to ``CAUSE_EN`` and release
1.0 requires bit 3 to read 0. This is kept as a listed miss of the 1.0
testbench. A ``fitcause`` run with seed 2 also passed, and is left out of
the list because the sign-off bench takes at most twelve runs.

In Verilator a ring reset launched straight after a wait on ``core_clk``
once showed ``rr_out_valid`` at 1 four ``rr_clk`` edges into the reset. The
``fitcause`` run now starts each ring reset one ``rr_clk`` edge after its
last wait, and the cause of the first failure was not found.

8 Release 1.2
=============

Release 1.2 is the 1 GHz grade of the release 1.1 function, with the RTL
unchanged. It gives the reset edges of every domain (Massasauga-TAS
interface, section 2.2) and checks them at exactly those edges, and it adds
a unit testbench of the cause logic. The testbench change is applied as a
patch after the one of release 1.1, and adds ``tas_tb_edges.svh``, included
with the runs, and ``tas_cause_tb.sv``. The design lists twelve runs already,
so the new runs stand beside its bench, in the project's simulator through
``make grade-unit`` and ``make grade-edges`` and in Verilator as further
benches of the sign-off.
The ``fitcause`` run also gains a phase on failed fits while other classes
change entry (section 8.4).

8.1 Ring reset in Verilator
---------------------------

The testbench drives each reset with a nonblocking assignment in the time
step of a clock edge. The project's simulator applies it after every
process of that edge, as the language defines. Verilator makes it visible
to the other processes of the same edge. The design sees the same edge
count in both, because its tree register takes the synchronizer's output
of before the edge. The ring model counted low samples of ``rr_rst_n``, so
in Verilator it took the edge of the fall as the first edge of the reset
and checked ``rr_out_valid`` at the design's third edge, one edge before the
output register resets. A frame that the node put out at its second edge
then failed the check. In the project's simulator the same check fell on
the design's own edge with no margin.

The trace of the first ring reset of the ``fitcause`` run at 1.0 ns, as the
original timing placed it, shows the two orders. The fall is driven at the
edge of 92,648.137 ns.

============ ========= ============== ============== =================
Edge (ns)    Simulator ``rr_rst_n``   Low edges      ``rr_out_valid``
                       at the edge    counted        sampled
============ ========= ============== ============== =================
92,648.137   project   1              0              0
92,648.137   Verilator 0              1              0
92,678.137   project   0              3              1
92,678.137   Verilator 0              4              1, check fails
============ ========= ============== ============== =================

The ring model now counts the low edges from the time of the fall, which
every driver of ``rr_rst_n`` records, and an edge in the time step of the
fall is never counted. The ``fitcause`` run is back at its original timing,
each ring reset started straight after its last wait, and passes in both
simulators.

8.2 The resetedges run
----------------------

The run resets each domain alone 25 times, for every pair of five fall
phases and five release phases. The phases are 5% of a cycle after an
edge, mid-cycle, 5% before an edge, on an edge by a nonblocking assignment
in its time step, and on an edge by a blocking assignment one period after
the edge before, which leaves the order of the two to the simulator. Edges
are numbered from the time of the change, and every output is sampled a
quarter cycle after each edge. The checks are listed below.

=========== ==================================================================
Domain      Checks
=========== ==================================================================
rr_clk      The ring model fills every slot with a numbered frame. After edges
            1 and 2 of the fall the exit carries the frame of the edge before,
            from edge 3 on it is empty with every field 0. After the release
            it stays so up to edge 5, and from edge 6 on it carries the frame
            taken at the edge before.
core_clk    With the core idle, ``txd_active`` and ``dma_cpl_ready`` are 1
            after edges 1 and 2 of the fall and 0 from edge 3, up to edge 4 of
            the release, and 1 from edge 5. ``txd_valid`` and
            ``dma_req_valid`` stay 0. One adapter credit lands on edge 5 or
            edge 6 of the release by turns, and ``STATUS`` must show it only
            when it landed on edge 6.
tb_clk      With the ticks stopped, a tick on edge 1 of the fall and one on
            edge 5 of the release must add two ``TICK_NS`` to core time, and
            ticks on edges 2 and 4 none. After a release on an edge the second
            tick goes on edge 3.
=========== ==================================================================

A release on an edge may be taken at that edge, and its figures are then
one edge earlier. The checker takes that shift from the output at the edge
before the figure and then requires every release check of that reset to
match it. Of the 20 releases on an edge among the ring and core resets of a
run, the project's simulator took the 10 blocking ones at the edge itself,
and Verilator all 20. No shift is allowed at an assertion. The run ends with
a count of 850 checks.

8.3 Cause logic unit testbench
------------------------------

``tas_cause_tb`` holds ``tas_regfile`` alone and plays the ring node's side
of the crossing. Every global write takes effect in the same pipeline
stage, so the edge at which ``CTRL.ISSUE_EN`` follows a write, found three
times, gives the edge of a ``CAUSE`` clear. The testbench then places
``FIT_FAIL``, alone or with bit 0 or bit 2, from three edges before to three
edges after the clear of the same bits, with the bits clear or set before,
and with all causes enabled or none, in 84 trials. Its reference applies
the rules of the Massasauga-TAS interface, sections 6.4 and 7.1, edge by
edge. After each trial ``CAUSE``, the number of events and the causes of the
last event must equal the reference.

8.4 Stale blocks in the fitcause run
------------------------------------

The blocked flag of a ring whose head fails the fit is set two cycles after
its pick. When a packet-done report or an entry change of the picked class
clears the blocked flags between the pick and the set, the issue stage
drops the set, and the ring is tried again against the new count or budget. An entry change
of another class must not drop it, because it leaves the ring's budget as
it was.

The phase follows the clear-against-set sweep of the ``fitcause`` run. Classes
1 to 6 run a list of an open and a closed entry of 16 ns each, so each of
them moves every 16 ns and changes entry once more when its new budget is
known. Class 0 and the top class keep their lists, so the 65,535-byte head of
ring 21 still never fits. The phase then releases 64 packet-done reports one
at a time. Step ``k`` waits for a rising edge of the time-base clock and
then ``k mod 16`` core cycles before it releases its report. After each
report ``FIT_FAIL_COUNT`` must have risen by exactly one, and at the end
``RING_CTRL.BLOCKED`` of ring 21 must read 1. Before step 32 the ticks are
stopped, the next high phase of the time-base clock is held one core period
longer, and the ticks start again. The earlier lists are then restored with
a further swap.

A move falls two cycles after a step of core time. At 1.0 ns a step comes
every 8 core cycles, a whole number, so every move keeps one phase against
the core clock for the whole run. Picks come every second core cycle,
counted from the core reset. The second change after a move comes in the
budget slot of its class, which is also counted from the core reset:
classes 1, 4 and 5 make it on the pick's parity, and classes 2, 3 and 6 on
the other. Those three meet a pick only with a move, and whether their
moves fall on the pick's parity is set by the phase of the time-base clock
against the core reset, which differs between the two simulators. The slip
of one core period is the drift that two free-running clocks have in the
chip: it puts every later move on the other parity, so that one half of the
phase meets the moves of every class on the pick's parity. The wait after
the time-base edge steps the report through the places of the 16 ns
pattern. ``make grade-probe`` counts, from inside the block and in both
simulators, the picks of ring 21 that meet an entry change of each class
before and after the slip (run 049 of the grade's record).

The blocked-ring phase of the ``fit`` run releases its reports 40 cycles
apart, one fixed place, and whether it meets a change depends on the state
at power-up.

8.5 Mutants of the new checks
-----------------------------

Each mutant is a change of the grade's RTL, kept as a case under
``tests/cases/grade_mutant_*``. ``make grade-bench-selftest`` applies each
one, requires every run of its ``runs.txt`` to fail, and requires the lines
of its ``expected.txt``. The mutants and the first failed check are listed
below.

=================== =========================================== =================================================
Case                Mutant                                      First failed check
=================== =========================================== =================================================
clear_wins_silent   clear of bit 3 wins over its set, no event  ``CAUSE`` reads 0 after a set at the clear's edge
clear_wins_event    clear of bit 3 wins, its event still starts ``CAUSE`` reads 0 after a set at the clear's edge
rise_no_clear       set at the clear's edge starts no event     one event fewer than the reference
snapshot_no_fit     bit 3 missing from the event snapshot       event carries 0, 8 expected
ctrl_stuck          ``CTRL.ISSUE_EN`` ignores writes            no commit edge found
ring_reset_late     extra tree register in the ring node        exit not empty at edge 3 of the fall
ring_reset_early    no tree register in the ring node           exit empty at edge 2 of the fall
ring_valid_in_reset ``rr_out_valid`` set in ring reset          ring model: ``rr_out_valid`` is 1 in ring reset
core_reset_late     extra tree register in the issue path       ``txd_active`` still 1 at edge 3 of the fall
core_reset_early    no tree register in the fetch path          ``dma_cpl_ready`` 0 at edge 2 of the fall
credit_ungated      credits taken while ``txd_active`` is low   a credit on edge 5 of the release counts
credit_late         credits taken one edge after ``txd_active`` a credit on edge 6 of the release is lost
tick_late           extra tree register before the time base    core time moved by 8 ns, 16 expected
tick_early          no tree register before the time base       core time moved by 8 ns, 16 expected
clear_pick_any      every class's entry change drops the block  ``FIT_FAIL_COUNT`` up by 2 after one report
clear_pick_class3   class 3's entry change drops every block    ``FIT_FAIL_COUNT`` up by 2 after one report
=================== =========================================== =================================================

The four tree mutants of the ring and the core are also run with
``+max_errors=5000``, and their release checks fail as well, at edge 6 or 5
of a ring release and at edge 5 or 4 of a core release. The shift allowed at a release on an edge hides a release one edge early
or late in 5 of the 25 ring resets, and the other 20 catch it.

The stale-block figures below are from ``fitcause`` runs of the two
cases in the project's simulator with ``+max_errors=5000``, seeds 1 to 3
at 1.0 ns and seed 1 at 1.176 ns. The clear_pick_any case fails 25, 26 and
29 of the 64 stale-block steps at 1.0 ns and 18 at 1.176 ns. In the
project's simulator it also fails the ``fit`` run, with ``txd_valid``
unknown. The ``fit`` run's second swap makes operational the list half in
which classes 1 to 6 were never written, so their entry changes are
unknown, and the mutant takes them into the pick's clear. Verilator fills
that memory with random values, so the case lists the ``fitcause`` run
alone.

The clear_pick_class3 case is the sign-off's mutant 10 of the grade's
draw, class 3's entry change taken into the clear of every pick. It fails
5 to 7 of the 64 steps at 1.0 ns and 5 at 1.176 ns, all at steps 0 to 26,
before the slip. In the sign-off's mutant check (Verilator) the same change
is caught by the design's own ``fitcause`` run at 1.0 ns, at step 32, the
first after the slip. Before the slip was added, with 48 steps and no
time-base edge to start from, that run missed it and the project's
simulator caught it. The phase has no check that a change of each class
actually meets a pick: a change to the pick cadence or to the budget slots
could again leave one class unmet, and only the two mutant cases and the
sign-off's draw would show it.

8.6 Results
-----------

The release 1.2 runs give the results below, on the grade's sources with
the RTL of release 1.1.

==================================== ====== ============================= =======================
Runs                                 Result Project's simulator           Verilator 5.046
==================================== ====== ============================= =======================
12 runs of the design at 1.0 ns      pass   ``make bench``                sign-off bench item
resetedges at 1.0 and 1.176 ns       pass   ``make grade-edges``          sign-off further bench
``tas_cause_tb`` at 1.0 and 1.176 ns pass   ``make grade-unit``           sign-off further bench
16 mutant cases                      fail   ``make grade-bench-selftest``
release 1.1 testbench at 1.176 ns    pass   ``make eco-bench``            ECO sign-off bench item
release 1.1 testbench at 1.0 ns      pass   ``make bench``                sign-off bench item
==================================== ====== ============================= =======================

The further benches run in the sign-off's coverage and mutant checks, not
in its bench item, and not at a release.

The clear of ``FIT_FAIL`` that wins over a set in the same cycle and also
starts no event, the listed miss of release 1.1, is now caught by the unit
testbench. A fall of a reset at an edge is taken as after the edge by both
simulators, because the synchronizer's output changes only after its own
clear. How close to an edge the layout keeps that order is not checked by
the RTL runs.

9 Release 1.3
=============

Release 1.3 is the 1 GHz grade laid out again with spare cells, with the
RTL of release 1.2. Its testbench takes a patch of its own after the three
earlier ones. The patch answers three findings of the review of release
1.2 on the testbench: the release checks of the ``resetedges`` run, the
stale-block phase of the ``fitcause`` run, and the watchdog and status
checks of ``tas_cause_tb``. The runs of release 1.3 are started by the
targets below, on the sources under ``build/spares/src``.

================================ ====================================================================
Target                           Runs
================================ ====================================================================
``make spares-unit``             ``tas_cause_tb`` at 1.0 and 1.176 ns
``make spares-edges``            ``resetedges`` at 1.0 and 1.176 ns
``make spares-runs``             the twelve runs of the design
``make spares-tests``            the three targets above
``make spares-bench-selftest``   the 16 mutant cases of release 1.2, the 9 of release 1.1 and 7 cases
                                 of release 1.3, each of whose runs must fail
``make spares-verilator``        ``resetedges``, ``fitcause`` and ``tas_cause_tb`` at both periods in
                                 Verilator, from a random start state
``make spares-probe``            ``fitcause`` with the probe of the block, in both simulators at both
                                 periods, against the meetings that the testbench counts
``make spares-probe-selftest``   two spoilt copies of a log of ``spares-probe``
================================ ====================================================================

9.1 Releases on an edge
-----------------------

In release 1.2 a release in the time step of an edge (phases 3 and 4 of
section 8.2) was judged by the block's own output: when the exit showed
the release one edge early, every release figure of that reset moved one
edge earlier. In the project's simulator the edge takes the blocking
release and not the nonblocking one. A release one edge early therefore
passed at the five nonblocking ring releases, and one edge late at the
five blocking ones. Verilator takes both, so there a release one edge late
passed at all ten.

The testbench now holds a copy of the first synchronizer stage of each
domain, written as the block's stage and driven by the same clock and
reset, and records the time of the first edge at which the copy sees its
reset high. The figures move one edge earlier only when that edge is the
edge of the release. The time-base reset places its release tick from the
same copy, on the first edge that takes ticks in even resets and on the
last edge that ignores them in odd ones, so that a release one edge early
is caught by the odd resets and one edge late by the even resets. The
number of releases that the copies saw taken at their own edge is given
below, for each domain.

============================ ==== ==== =========
Simulator                    ring core time base
============================ ==== ==== =========
project's, 1.0 and 1.176 ns  5    5    5
Verilator, 1.0 and 1.176 ns  10   10   10
============================ ==== ==== =========

The edge checks of a reset would fail if the copy and the block's stage
took a release at different edges, so the runs passing in both simulators
show that the two are ordered alike. Two mutants change the ring's
synchronizer alone, so that only the release moves. Their ring resets
that fail in ``resetedges`` at 1.0 ns with ``+max_errors=5000``, in the
project's simulator, are listed below.

===================== ========================== ============= =============
Case                  Release of the ring node   1.2 testbench 1.3 testbench
===================== ========================== ============= =============
ring_release_early    one edge early             20 of 25      25 of 25
ring_release_late     one edge late              20 of 25      25 of 25
===================== ========================== ============= =============

The five that the 1.2 testbench passed are the nonblocking releases for
the early mutant and the blocking releases for the late one. The cases
require a failed check at both kinds of release.

9.2 Meetings in the stale-block phase
-------------------------------------

The phase of section 8.4 checked that no entry change of another class
kept the failed ring unblocked, but not that such a change ever met a
pick. The probe of section 8.4, run on the 1.2 sources in the project's
simulator at 1.0 ns, found the picks of ring 21 meeting a change of
classes 1 to 6 in 10, 6, 6, 14, 6 and 6 steps before the slip and in 3, 0,
0, 5, 5 and 0 after it. Classes 2, 3 and 6 met a pick in one half only, and
a change of cadence could have left any class unmet with no failure.

Three changes are made. The time-base clock slips by one core period
before steps 16, 32 and 48, so that at 1.0 ns each half of the phase has 16
steps with the moves on each parity of the pick cadence. Each step starts
at the time-base edge of a tick that moves the classes, taking one whose
move falls on the pick's parity when one of the next four moves does, and
then waits ``k mod 16`` core cycles. Finally, the testbench predicts the
cycle of every move and of the pick that follows each report, counts by
class and half the picks that fall on a move, and fails the run when a
class from 1 to 6 has none in a half. The predictions follow the rules
below, which are taken from the RTL.

=========================== ===========================================================
Event                       Core cycle given by the testbench
=========================== ===========================================================
move of a class             five core edges after the time-base edge that follows a tick
                            whose step takes core time to the end of the class's entry
pick of ring 21             the first cycle of the pick cadence at least three cycles after
                            ``pkt_done_valid``
pick cadence                the parity of the cycles of ``txd_valid`` since the core reset
=========================== ===========================================================

A move is placed at the edge of its tick, from the core edges that come
before the next time-base edge, and the testbench fails when it then
falls elsewhere. ``make spares-probe`` checks every prediction against the
probe of the block: each of the 64 step picks must be a pick of ring 21,
and each class counted must change entry in that cycle. Both simulators
agree at both periods. The counts of classes 1 to 6 are given below, with
the moves that the testbench counts and all the entry changes that the
probe finds at the same picks.

=================== ========= ==================== ====================
Run                 Half      Moves (testbench)    All changes (probe)
=================== ========= ==================== ====================
project's, 1.0 ns   0 to 31   2 2 2 2 2 2          6 2 2 6 4 2
project's, 1.0 ns   32 to 63  2 2 2 2 2 2          6 2 2 6 6 2
project's, 1.176 ns 0 to 31   4 4 4 4 4 4          9 4 4 5 4 4
project's, 1.176 ns 32 to 63  4 4 4 4 4 4          9 4 4 5 4 4
Verilator, 1.0 ns   0 to 31   2 2 2 2 2 2          6 2 2 6 6 2
Verilator, 1.0 ns   32 to 63  2 2 2 2 2 2          6 2 2 6 4 2
Verilator, 1.176 ns 0 to 31   4 4 4 4 4 4          7 4 4 5 4 4
Verilator, 1.176 ns 32 to 63  4 4 4 4 4 4          7 4 4 7 4 4
=================== ========= ==================== ====================

The second change of a class after a move comes in the budget slot of the
class once its next entry is loaded. The testbench does not predict it,
so it counts moves alone, and the probe's figures include both.

The two stale-block mutants of section 8.5 still fail. The steps at which
they fail with ``+max_errors=5000`` are listed below.

==================== ================ ========================== ================================
Case                 Run              1.2 testbench              1.3 testbench
==================== ================ ========================== ================================
clear_pick_class3    project's, 1.0   1, 9, 10, 17, 25, 26       9, 10, 41, 42
clear_pick_class3    project's, 1.176 15 to 18, 25               8, 9, 24, 25, 40, 41, 56, 57
clear_pick_class3    Verilator, 1.0   32 first (section 8.5)     25, 26, 57, 58
clear_pick_class3    Verilator, 1.176 not run                    8, 9, 24, 25, 40, 41, 56, 57
clear_pick_any       project's, 1.0   26 steps                   20 steps, 10 in each half
clear_pick_any       project's, 1.176 18 steps                   20 steps, 10 in each half
==================== ================ ========================== ================================

The class 3 mutant now fails in both halves in both simulators. The
fitcause run lasts 121.3 us of simulated time at 1.0 ns, against 118.8 us
in release 1.2.

9.3 Cause unit testbench
------------------------

In release 1.2 the watchdog counted one failure like any other check, so
under ``+max_errors`` a hung trial would have kept the run going. It now
ends the run whatever ``+max_errors`` allows. The search for the commit
edge did not check the status of its ``CTRL`` writes, and now does. The
trials end after 11.5 us at 1.0 ns and 13.5 us at 1.176 ns, against a
watchdog of 200 us.

At a core period of 20 ns the trials need about 230 us. The watchdog then
fails the run at 200 us, also with ``+max_errors=5000``, where the 1.2
testbench ran on to the end of the trials. With every write answered
busy, the first failure is the status of the first ``CTRL`` write, and
with ``+max_errors=5000`` the 255 failures are the three ``CTRL`` writes
and 84 each of the ``CAUSE_EN`` write, the ``CAUSE`` write of a trial's
preparation and the ``CAUSE`` write of the trial itself.

9.4 Cases
---------

The cases of release 1.3 are listed below with their first failed check.
Each bench case is a patch of the 1.3 sources, or bad plusargs alone.

================================== ============================================ ============================================
Case                               Bad input                                    First failed check
================================== ============================================ ============================================
spares_bench_ring_release_early    the ring synchronizer without its second     exit not empty at edge 5 of a release
                                   stage
spares_bench_ring_release_late     the ring synchronizer with a third stage     exit empty at edge 6 of a release
spares_bench_stale_class_unmet     class 6 keeps its closed list                no pick in steps 0 to 31 meets a move of
                                                                                class 6
spares_bench_stale_cadence_1_2     the stale-block cadence of release 1.2       no pick in steps 32 to 63 meets a move
spares_bench_stale_move_misplaced  moves placed from a time-base period of      a move placed at one cycle comes at another
                                   9 ns
spares_bench_cause_status_busy     every write answered busy                    ``CTRL`` write answered status 1
spares_bench_cause_watchdog        a core period of 20 ns                       watchdog, at 200 us
spares_probe_pick_moved            a digit added to the pick cycle of step 5    no pick of ring 21 at that cycle
spares_probe_class_unchanged       the first meeting also names class 7         no entry change of class 7 at that cycle
================================== ============================================ ============================================

9.5 Results
-----------

The release 1.3 runs give the results below. Times are wall-clock seconds
of one run in the project's simulator with four threads, compile included,
and of one run of the built Verilator bench, each with the time of the same
run on the 1.2 sources in parentheses.

==================================== ====== ================================== ============ ================
Runs                                 Result Target                             Project's    Verilator 5.046
==================================== ====== ================================== ============ ================
resetedges at 1.0 and 1.176 ns       pass   ``spares-edges``                   0.7 (0.7)    2 (2)
fitcause at 1.0 ns                   pass   ``spares-runs``, ``spares-probe``  1.3 (0.9)    8.2 (8.0)
fitcause at 1.176 ns                 pass   ``spares-probe``                   1.3 (0.9)    7.9 (7.3)
``tas_cause_tb`` at 1.0 and 1.176 ns pass   ``spares-unit``                    0.1 (0.1)    1 or less
12 runs of the design at 1.0 ns      pass   ``spares-runs``                    12.5 (11.2)
32 bench cases                       fail   ``spares-bench-selftest``          34 in all
stale-block predictions              agree  ``spares-probe``                   both periods both periods
2 spoilt probe logs                  fail   ``spares-probe-selftest``
==================================== ====== ================================== ============ ================

``make spares-tests`` takes 17 s. Each Verilator build takes about three
minutes, so ``spares-verilator`` and ``spares-probe`` take 3.5 and 3.3
minutes.

9.6 Not run
-----------

The sign-off of release 1.3 was not run, and neither were the twelve runs
on a synthesized or routed netlist. Of the twelve runs, only ``fitcause``
ran in Verilator. The cases ran in the project's simulator only, except
the class 3 mutant, which also ran in Verilator. The rules of section 9.2
are checked against the probe on the RTL only.

10 Not checked
==============

The limits of the testbench are listed below.

================================================ =====================================================
Case                                             Reason
================================================ =====================================================
``TIME_LO`` and ``TIME_HI`` across a wrap of the core time reaches 2**32 ns after 4.3 s at the
low half (O12)                                   largest ``TICK_NS``, far beyond a run. The runs check
                                                 that ``TIME_HI`` returns the half captured by
                                                 ``TIME_LO``, which is 0 throughout.
RING_CTRL write and a completion or a DMA error  the testbench cannot place a register write on a
of the same ring in one cycle (section 9)        given core cycle. Completions of a ring wait while
                                                 its RING_CTRL write is in flight.
CAUSE write of 1 and the same cause set in one   as above. A cause set between the write and its
cycle (section 9)                                answer is accepted either way and read back.
priority, round robin and lost pick slots while  a failed fit is not seen at the ports. The gate,
a list runs                                      fit and window checks cover those runs.
scan shift                                       ``scan_en`` and ``test_mode`` are held at 0
catch-up rate after a swap in the past, at the   register reads are far slower than the rate, so the
block's ports                                    top-level testbench checks the state 400 ns after
                                                 the swap, one class at a time. The rate is checked
                                                 on the gate control alone (section 3.10)
small drift of the planned ends in the long      ``GATE_STATUS`` is checked within the window of its
list of the ``swap`` run                         read and ``BUDGET`` from above only, so a drift of a
                                                 few ns is seen only by the catch-up phase, whose
                                                 ticks are stopped
list rows past ``LAST`` that were never written  they read as zero, so a class that ran through them
                                                 would add no time. Only the catch-up phase puts a
                                                 trap entry behind ``LAST``
================================================ =====================================================

11 Release 1.4
==============

Release 1.4 lets software cancel an armed swap with a write of
``SWAP_CTRL`` with ``ARM`` = 0 (Massasauga-TAS specification, section 15).
Its testbench change is a patch applied after the one of release 1.3. It
adds ``tas_tb_cancel.svh``, included with the runs, and the unit testbench
``tas_cancel_tb.sv``, and it connects the new ports of the register file
and the gate control in ``tas_cause_tb`` and ``tas_catchup_tb``. The
sign-off takes at most twelve runs of the design, and the design lists
twelve, so the cancel is checked inside two of them. The ``swap`` run goes
on into a cancel phase after its content of release 1.0, and the
``workload`` run cancels a swap in mid-traffic after its rate window.
``+test=cancel`` runs the cancel phase alone. The runs of release 1.4 are
started by the targets below, on the sources under
``build/metal_eco/src``.

================================ ==================================================================
Target                           Runs
================================ ==================================================================
``make metal-unit``              ``tas_cause_tb`` and ``tas_cancel_tb`` at 1.0 and 1.176 ns
``make metal-catchup``           the six runs of ``tas_catchup_tb`` on the gate control of release
                                 1.4
``make metal-edges``             ``resetedges`` at 1.0 and 1.176 ns
``make metal-cancel``            the cancel phase alone at 1.0 and 1.176 ns
``make metal-runs``              the twelve runs of the design
``make metal-tests``             the five targets above
``make metal-bench-selftest``    the 16 cases of release 1.4 and the 32 of releases 1.1 to 1.3,
                                 each of whose runs must fail
``make metal-verilator``         ``swap``, ``workload``, the cancel phase at both periods and both
                                 unit testbenches in Verilator, from a random start state
================================ ==================================================================

11.1 Model of the cancel
------------------------

The reference model counts a cancel as in flight from the moment it is
sent, and holds its own swap while one is in flight. A cancel answered
busy met the swap in its own cycle, and the model then takes the swap. One
answered OK while the model's core time was still short of ``SWAP_TIME``
cancelled the swap. One answered OK later either cancelled it or found it
taken, and the model leaves that outcome open until the test reads
``LIST_SWAPPED``. A cancel may be answered busy only while a swap is armed
and core time has reached ``SWAP_TIME``. While a cancel is in flight or
its outcome is open, the fit check bounds each budget without the cap at
``SWAP_TIME``, because the block drops the cap from cycle C + 10 and the
model learns of the cancel only at its answer.

11.2 The cancel phase
---------------------

The phase runs with the ticks stopped, issue off and no events unless a
step says otherwise, so core time stands still between counted ticks and
every gate and budget can be checked exactly. Three lists X, Y and Z give
each class an entry 0 and an entry 1 that differ from list to list, with
budgets below 65,536 bytes. The steps and their checks are listed below.

====================== ============================================================================
Step                   Checks
====================== ============================================================================
nothing armed          With X running and Y pending the cancel is answered OK. ``LIST_SWAPPED``
                       stays 0, ``LIST_RUNNING`` 1 and ``SWAP_TIME`` as written, and gates, budgets
                       and pending entries are unchanged.
armed in the window    ``SWAP_TIME`` two ticks ahead opens the window at once. ``STATUS`` shows
                       both bits, every ``BUDGET`` equals the value capped at ``SWAP_TIME``, and
                       writes of ``SWAP_TIME_LO``, ``SWAP_TIME_HI``, ``ARM`` = 1 and a pending
                       entry are answered busy and not performed.
cancel in the window   Answered OK. ``SWAP_ARMED``, ``SWAP_WINDOW``, ``ARM`` and ``LIST_SWAPPED``
                       read 0, ``SWAP_TIME`` is kept, every ``BUDGET`` equals the uncapped value,
                       and the pending write is answered OK and performed. Four ticks past
                       ``SWAP_TIME`` bring no swap.
new arming             Entries 0 and 1 of every class are rewritten as Z after the cancel and armed
                       one tick ahead. The swap takes place, and every class runs Z with its exact
                       budget.
arming, then a cancel  Section 11.3, with ``SWAP_TIME`` 100 us ahead and 500 ns in the past.
meetings               Section 11.3.
shadow reads           A swap 500 ns in the past opens the top class, whose ring holds descriptors.
                       Its first descriptor must leave as many cycles after an arming that follows
                       a cancel as after one that follows a swap.
resets                 Section 11.3.
blocked ring           With the ticks running, the top class runs a 14 us entry and a 1 ms one, and
                       its only ring holds 60,000-byte descriptors. A swap armed 8 us ahead blocks
                       the ring by the cap. After the cancel, ``BUDGET`` agrees with the model's
                       uncapped value. Up to 500 ns before the move, ``BLOCKED`` stays 1, and
                       neither ``FIT_FAIL_COUNT`` nor the ring's descriptor count moves. Within 1 us
                       of the move the ring issues, no earlier than the move, and ``BLOCKED`` is 0.
====================== ============================================================================

In the ``workload`` run, with all 64 rings at full rate, a swap to a list
that closes every class is armed 3 us ahead and cancelled 1 us later. The
rate up to 2 us past ``SWAP_TIME`` must stay at one descriptor every
second cycle, ``STATUS`` must show no list running and nothing armed, and
an event with ``LIST_SWAPPED`` fails the run. The run then starts a list
that opens every class for 1 ms and arms a swap 2 us ahead, so the budget
is capped. At least one fit must fail in the first microsecond, and the
cancel must be answered OK before ``SWAP_TIME``. From the answer to 2 us
past ``SWAP_TIME`` the rate must stay at one descriptor every second
cycle, the model's pick-slot check runs again from 1 us after the answer,
and ``STATUS`` must show the list running and nothing armed. The rate
figure of the run is taken before both cancels and is unchanged.

11.3 Meetings
-------------

A register write cannot be placed on a core cycle from the ring, so the
meetings with the swap are found by a sweep. Each trial arms a swap one
tick ahead, puts the cancel on the ring at an ``rr_clk`` edge, and lets
the block take a single tick ``k`` core periods after that edge, on a
time-base edge slipped into place. Every trial uses ``rr_clk`` edges of
one phase against ``core_clk``, within 2% of a period, so the cancel
reaches the register file a fixed number of cycles after its edge and the
swap takes place a fixed number of cycles after its tick. One more ``k``
thus moves the swap one cycle later against the cancel, at any core
period. Trials at ``k`` = -16 and 64 must give a swap before the cancel
and a cancel, and halving the span between them finds the first cancelled
``k``. Four trials one period apart around it must then give a swap before
the cancel, the busy answer and two cancels. After every trial entry 10 of
class 0, which differs between the two lists, is read from the pending
list, so a swap that leaves the lists in place is seen.

Each meeting of the specification's section 15.2 is reached as listed
below. The run fails when a meeting that the ring can reach is not met.

================================ ============================== ============= ===========================
Meeting                          How it is reached              Answer        Proof in the run
================================ ============================== ============= ===========================
swap falling due in C            sweep, the trial one period    OK, no swap   counted, the run fails
                                 after the busy one                           without one
swap taking place in C           sweep, the busy trial          busy, swap    counted, the run fails
                                                                              without one
swap taken before C              sweep, the trials before the   OK, swap      ``LIST_SWAPPED`` read in
                                 busy one                                     each trial
swap window open                 cancel two ticks before        OK, no swap   ``STATUS`` read before the
                                 ``SWAP_TIME``                                cancel
overdue swap reading its entries not from the ring, see below   OK, no swap   ``tas_cancel_tb`` counts
arming, then a cancel at once    cancels on every second        OK            the node refused a cancel
                                 ``rr_clk`` edge after the                    before the one it took
                                 arming
pending write in the window      before and after the cancel in busy, then OK both read back
                                 the window
core reset                       reset 1 to 6 ``rr_clk`` edges  reset or OK   both answers counted, each
                                 after the cancel leaves the                  with the reset between the
                                 host                                         cancel and its answer
ring reset before the take       reset 1 or more ``rr_clk``     none          ``SWAP_CTRL`` reads 1,
                                 edges after the cancel leaves                counted
                                 the host
ring reset after the take        the same, until two cancels    none          ``SWAP_CTRL`` reads 0,
                                 are performed                                counted
time-base reset                  reset from before the cancel   OK, no swap   times of the reset and the
                                 until after its answer                       cancel
================================ ============================== ============= ===========================

After each reset the first access goes out at once. After the core reset
``SWAP_CTRL`` is read until the core answers, and it, ``STATUS`` bits 1 to
3, ``SWAP_TIME_LO`` and ``LIST_SWAPPED`` must read 0. After the ring reset
``SWAP_CTRL`` is read on the first ``rr_clk`` edge at which the node takes
frames. After the time-base reset a swap two ticks ahead is armed on the
first ``rr_clk`` edge, and must take place after four ticks.

A swap whose ``SWAP_TIME`` has passed takes place within 24 core cycles of
its arming, and a request reaches the core at least 40 ns after the answer
before it, so a cancel from the ring never meets the shadow reads. The
cancel sent at once behind such an arming finds the swap taken, with
``LIST_SWAPPED`` set. The unit testbench of section 11.4 reaches those
cycles.

11.4 Gate control unit testbench
--------------------------------

``tas_cancel_tb`` drives the gate control alone at its ports, with the
pending lists written through its register port and entry 0 of every class
different between the two lists. A swap with ``SWAP_TIME`` in the past
sets the latency from arming to swap, 18 cycles, within the 24 that the
specification allows. A cancel then follows an arming 1 to 18 cycles
later. Up to the cycle before the swap falls due it meets the shadow
reads, in the due cycle it meets the swap falling due, and in both cases
no swap may follow, ``SWAP_ARMED`` and ``SWAP_WINDOW`` must clear, the
pending list must stay in place, and the next arming must take exactly the
latency again. In the swap's own cycle the swap must go ahead and the
lists change over. Cancels with nothing armed must change nothing, and a
swap cancelled in its window or before it must not take place as core time
passes ``SWAP_TIME``. The run fails when it has no cancel while reading,
none in the due cycle or none in the swap's cycle. It gave 16, 1 and 1 at
both core periods.

11.5 Mutants of the new logic
-----------------------------

Each mutant is a change of the release 1.4 RTL, kept as a case under
``tests/cases/metal_mutant_*`` with the runs that must fail on it. The
mutants and the first failed check of each run are listed below.

===================== ========================== ============================ =======================
Case                  Mutant                     ``swap`` run                 ``tas_cancel_tb``
===================== ========================== ============================ =======================
cancel_ignored        a cancel never acts        armed after the cancel in    not run
                                                 the window; ``workload``
                                                 fails its pick-slot check
                                                 once the swap closes every
                                                 class
window_kept           a cancel leaves            window after the cancel in   window after a cancel 1
                      ``SWAP_WINDOW`` set        the window                   cycle into an arming
shadow_kept           a cancel keeps the shadow  first descriptor 59 cycles   swap 17 cycles after an
                      count                      after an arming that follows arming, 18 expected
                                                 a cancel, 75 after a swap
fire_unheld           a cancel in the due cycle  busy two periods before the  swap after a cancel 17
                      does not hold the swap off first cancel                 cycles into an arming
late_busy_dropped     a cancel in the swap's     no busy trial next to the    not run
                      cycle is answered OK       first cancel
busy_always           a cancel while armed is    cancel answered busy, only   not run
                      always answered busy       OK allowed
idle_lists_exchanged  a cancel with nothing      pending entry 0 reads the    pending entry of the
                      armed exchanges the lists  other list                   other list
idle_list_stopped     a cancel with nothing      ``LIST_RUNNING`` 0           ``LIST_RUNNING`` 0
                      armed stops the list
idle_time_written     a cancel with nothing      ``SWAP_TIME_LO`` reads 0     not run
                      armed writes
                      ``SWAP_TIME_LO``
cancel_beats_swap     in the swap's cycle the    entry 10 of class 0 from the pending entry of the
                      cancel keeps the lists in  wrong list after the busy    wrong list after the
                      place                      trial                        cancel in the swap's
                                                                              cycle
cancel_needs_window   a cancel before the window armed after an arming 100 us armed after a cancel
                      is ignored                 ahead and its cancel         before the window
===================== ========================== ============================ =======================

Before the pending-list read was added to every trial of the sweep,
cancel_beats_swap passed the ``swap`` run, because its busy answer and
``LIST_SWAPPED`` look as they should, and only ``tas_cancel_tb`` caught
it. The mutants of the register file are not run in ``tas_cancel_tb``,
which holds the gate control alone.

Five further cases spoil the testbench. In metal_bench_meeting_unbracketed the sweep ends 8 periods after the
cancel, and the run fails because its last trial gives a swap before the
cancel. In metal_bench_ring_cut_late the ring resets start 6 edges after
the cancel, after the core has taken it, and the run fails because no
reset cut a cancel before the take.
In metal_bench_blocked_past_move the blocked ring is watched until 2 us
past the move, and in metal_bench_blocked_early_look its release is looked
for 200 ns before the move. In metal_bench_capped_far ``SWAP_TIME`` lies
40 us ahead in the ``workload`` run, too far to cap the budget, and the
run fails because no fit failed.

11.6 Results
------------

The release 1.4 runs give the results below. The project's simulator ran
with four threads, compile included, and the Verilator 5.046 bench was
built once by ``make metal-verilator``. The figures in parentheses are
those of release 1.3, run back to back with the 1.4 ones, in Verilator
from the sign-off's build of release 1.3.

================================== ====== ================= ================= ================
Runs                               Result Cycles            Project's (s)     Verilator (s)
================================== ====== ================= ================= ================
``swap`` at 1.0 ns                 pass   136,588 (62,408)  1.1 (0.7)         8.4 (4.0)
``workload`` at 1.0 ns             pass   49,108 (34,998)   0.7 (0.7)         3.0 (2.4)
12 runs of the design at 1.0 ns    pass                     14.7 in all       not run together
cancel phase at 1.0 and 1.176 ns   pass   73,748 and 66,155 2.4 for both      3.6 and 3.2
``resetedges`` at both periods     pass                     2.2 for both      not run
unit testbenches at both periods   pass                     1.0 for all four  below 0.1 each
six runs of ``tas_catchup_tb``     pass                     1.0               not run
48 cases                           fail                     60 in all         not run
release 1.3 testbench, 12 runs     pass                                       not run
================================== ====== ================= ================= ================

The cycle counts are those of ``make metal-runs`` and ``make metal-cancel``
after the blocked-ring step and the capped cancel were added, and the
times were taken before. The sweep finds its first cancel at ``k`` = 32 at 1.0 ns and 27 at 1.176
ns, the same in both simulators, with one busy trial and one cancel in the
due cycle each time. The shadow-read check gave 75 and 75 cycles in the
``swap`` run in the project's simulator and 74 and 74 in Verilator. The
ring resets left the cancel unperformed 3 times and performed it twice,
and the core resets were answered reset 4 times and OK twice. The three
Verilator builds of ``make metal-verilator`` and its seven runs take about
four minutes. From the two runs above, the cancel adds about 5 s to the
sign-off's bench item, whose twelve runs took 44 s on release 1.3.

The release 1.3 testbench passes its twelve runs on the release 1.4 RTL,
because it never writes ``ARM`` = 0 while a swap is armed.

11.7 Not run and not checked
----------------------------

The sign-off of release 1.4 was not run, and neither were the runs on a
synthesized or routed netlist. In Verilator only the runs of section 11.6
ran, and the cases ran in the project's simulator only.

The cycles of the budget cap after a cancel are not placed. The budget is
checked uncapped once the cancel's answer is back, well after cycle C +
10, and the meeting of a cancel with a budget refresh (Massasauga-TAS
interface, section 9) is not reached on its cycle. An arming in flight at
a cancel cannot occur and is not tried. A cancel that meets the shadow
reads is reached in ``tas_cancel_tb`` only. A cancel with nothing armed
also restarts the shadow count, which is 0 then in every state that the
ports can reach, so no test tells that restart from none.

12 Release 1.5
==============

12.1 Function
-------------

Release 1.5 keeps the function of release 1.4 (specification, section
16), so the checks of the locked testbench of release 1.4 run on its RTL
and netlists: the twelve runs of the design at 1.000 and 1.176 ns, the
reset-edge and cancel runs and the unit testbenches of the sign-off
configuration, and the catch-up runs of ``make power-catchup``. The
testbench patch of release 1.5 adds the idle run, a last phase of the
``dma`` run (section 12.3) and the drifting ring and time-base clocks with
their phase check (section 12.4). It changes no other check.

12.2 Idle run
-------------

The run ``+test=idle`` holds the block idle for a window of 20 us, in
which the sign-off's power check measures idle power on the 1.4 and 1.5
netlists alike (specification, section 16.4). After reset the adapter
and the time base are started, with events off. A list of four entries
a class, open and closed by turns, is swapped in before the window, and
a list of six entries is written to the other memory and armed to swap
about halfway through it, so both lists run through their entries in the
window. The window starts at the first whole nanosecond after the last
set-up write is answered and is printed as ``FIGURE idle_start_ns`` and
``FIGURE idle_end_ns``. The checks of the run are listed below.

============================== ==============================================================
Check                          Fails on
============================== ==============================================================
no descriptor, no DMA request  the first ``txd_valid`` or ``dma_req_valid`` in the window
quiet adapter and ring         an adapter report or credit, or a register-ring frame in or
                               out, in the window
time base                      fewer than 2,496 ticks in the window
lists running                  a class that changes gate state fewer than 16 times on each
                               list (the model's count)
swap in the window             a swap outside the middle of the window
state after the window         ``STATUS``, every class's ``GATE_STATUS`` and ``BUDGET``
                               unequal to the model, read once and again 15 ticks later
============================== ==============================================================

The gate changes are counted by the model, since the run uses the ports
alone. The block's own gate state is checked exactly after the window.

12.3 Clock gates
----------------

Each SRAM wrapper asserts that every cycle which enables the macro finds
its clock gate open, and the ring control words assert that no cycle
with their clock shut would have changed a word. Both assertions run in
every run of the design. The ring words are also proved equal to the
1.4 words by ``make power-rings-equivalence``. The bad cases below must
fail (``make power-bench-selftest``, ``make
power-rings-equivalence-selftest``).

=========================================== ================================ =====================================
Case                                        Runs                             Fails on
=========================================== ================================ =====================================
``power_mutant_gate_write_only``            ``bank``, ``workload``           the 128 x 64 wrapper's assertion
``power_mutant_gate_write_only_256x32``     ``idle``, ``tas_cancel_tb``      the 256 x 32 wrapper's assertion and
                                                                             the idle run's gate state
``power_mutant_rings_gate_no_error``        ``dma`` at seeds 1 and 2         the ring words' assertion, and the
                                                                             proof (not equivalent)
``power_bench_idle_ring_started``           ``idle``                         a ring frame and a DMA request in the
                                                                             window
=========================================== ================================ =====================================

A mutant of the sign-off's draw that only keeps a clock gate open
changes power and not function, and no run can catch it. The sign-off of
run 078 set one aside on those grounds (the context memory's gate enable
stuck at 1).

With the ring words gated, a wrong ring decode changes a word only in a
cycle in which a DMA error opens the gate, and then only if the last
register access points at that ring with other data. Mutant 108 of the
run 078 sign-off, ring 21's write decode without its valid term,
survived the twelve runs for that reason. The sign-off takes twelve runs
at most, so the ``dma`` run gains a last phase
(``tas_tb_ring_words.svh``, also run alone as ``+test=ring_words``): the
64 ring words are read, then for each ring in turn a DMA error of another
ring follows a write to that ring's upper base register with data that
would enable it as class 7, and the words are read again. The phase adds
about 60 us to the run.

=========================================== ================================ =====================================
Case                                        Runs                             Fails on
=========================================== ================================ =====================================
``power_mutant_rings_write_hit``            ``dma`` at seeds 1 and 2,        ring 21's word read back after the
                                            ``ring_words``                   errors
=========================================== ================================ =====================================

The case removes the words' assertion as well, since the sign-off's
mutants run without assertions.

12.4 Clock phases
-----------------

The ring and time-base clocks of the release 1.5 testbench run at 10.006
and 8.006 ns (section 1.1), so every run meets the crossings of the
register ring, the Gray steps of the time base and the reset releases
at phases spread over the core period, at 1.000 ns as at 1.176 ns. Every
prediction of their edges in the testbench (the cancel sweep, the
reset-edge placements and the moves of the stale-block phase) takes the
two periods from the model. At the end of a run the testbench counts the
fiftieths of the core period in which each clock rose, from the last
rising core edge, and fails the run if either clock missed one. The
runs print the count (``clock phases:``). With the earlier round periods
every run at 1.000 ns fails it with one phase of 50, and every run at
1.176 ns passes it (``power_bench_clocks_round``).

The twelve runs of the design run at 1.000 ns as the design lists them
and at 1.176 ns as a further bench of the sign-off configuration, and
``make power-runs`` runs both sets in the project's simulator. The
results are given below. Two runs at 1.000 ns fail, each in one
simulator, on a check whose stimulus or allowance was built for the one
phase that round clocks give. Both are listed as misses in
``signoff/pending``, and no fault of the design is known from them.

=============================== ================ ================= ==========================================
Runs                            Verilator        project simulator Fails on
=============================== ================ ================= ==========================================
twelve at 1.000 ns              11 pass          11 pass           see the misses below
twelve at 1.176 ns              12 pass          12 pass
``resetedges`` at both periods  pass             pass, by hand
``cancel`` at 1.176 ns          pass             pass, by hand
``cancel`` at 1.000 ns          not run          pass, by hand
=============================== ================ ================= ==========================================

The misses are the following.

- ``fitcause`` at 1.000 ns, in Verilator: ``stale block: no pick in steps
  32 to 63 meets a move of class 1``. The stale-block phase (section 8.4)
  waits for at most four move ticks whose move falls on the pick's
  parity. With the time-base clock drifting, that parity holds for about
  80 move ticks at a time, so the wait often ends on the wrong parity,
  and only steps 9, 10 and 26 met a move. The one-period slips before
  steps 16, 32 and 48 no longer set the parity of a half.
- ``dma`` at 1.000 ns, in the project's simulator: ``event carries causes
  0110, set causes are 0000``. A DMA error and the stale completion
  behind it raise two events. The second arrives at cycle 8,003, when
  both causes are set, but the testbench judges an event only when its
  handler has finished clearing the first, at cycle 8,693. It allows a
  cause cleared within the last 600 cycles, and ``DMA_ERROR`` was cleared
  at cycle 8,093.

On the netlists of the sign-off's gate-level check (run 083) the
``fitcause`` run fails on the synthesized netlist and the ``dma`` run of
seed 2 on the final netlist, from every start and with the same
messages, and both are listed. Because the ``fitcause`` run fails, the
sign-off measures no coverage and draws no mutant for release 1.5 (both
listed in ``signoff/pending``). Two
bad cases of release 1.3 are left out of ``make power-bench-selftest``.
``spares_bench_stale_move_misplaced`` patches a line that now reads the
period from the model, and ``power_bench_stale_move_misplaced`` takes its
place. ``spares_bench_stale_cadence_1_2``, the stale-block phase on the
cadence of release 1.2, is no longer caught at 1.176 ns, because with a
drifting time-base clock that cadence meets moves in both halves.

=========================================== ================================ =====================================
Case                                        Runs                             Fails on
=========================================== ================================ =====================================
``power_bench_clocks_round``                ``fit`` at 1.000 ns              one phase of 50 for each clock
``power_bench_stale_move_misplaced``        ``fitcause`` at both periods     a move placed one cycle off
=========================================== ================================ =====================================
