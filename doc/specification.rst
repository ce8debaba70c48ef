.. ------------------------------------------------------------------
.. specification.rst   design specification, floorplan and clocking
.. ------------------------------------------------------------------

==================================
Massasauga-TAS specification
==================================

1 Design
========

Massasauga-TAS is the transmit arbiter of one USB4 host router port. It
decides which of 64 host transmit rings sends its next descriptor to the
tunneling adapter, at up to one descriptor every two core cycles (425
million per second at 850 MHz). Each ring belongs to one traffic class.
Each class has a credit-based shaper and a gate-control list of up to 32
intervals. Classes are served in strict priority, and the rings of one class
in round robin. A lookahead checks that each class's head packet can be sent
before its gate closes. The SoC places two instances, one per USB4 port.

The block is one flat level, ``massasauga_tas``, implemented in ASAP7 with
seven SRAM macros. The behaviour at the ports and registers is given in the
Massasauga-TAS interface document. This document gives the structure, the
rates, the floorplan and the clocking.

``NUM_CLASSES`` (4 to 8) is the sizing parameter. It is set after the first
synthesis to bring the placed cell count nearest 50,000 (section 9). The
decision rate does not depend on it.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are asynchronous to each other in functional mode. Port
and constraint clock names are equal.

The clocks are listed below.

======== ======== ================================ =================================
Clock    Period   Source                           Logic
======== ======== ================================ =================================
core_clk 1.176 ns SoC PLL                          all but the two rows below
rr_clk   10.0 ns  register ring                    ring node input and output stages
tb_clk   8.0 ns   router time-of-day counter       tick counter
======== ======== ================================ =================================

2.2 Resets
----------

Each domain has an active-low reset port, asserted asynchronously and
released through a two-flop reset synchronizer of its own domain
(``tas_reset_sync``). Its output passes one register stage at the top and a
second one at the entry of each unit group, which forms the registered
reset tree. All other flops reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. In test mode each synchronizer is bypassed by its
own reset port. The outcome of a reset of one domain alone is given in the
Massasauga-TAS interface, section 8.

2.3 Modes
---------

Two modes are signed off.

====== ============================================ ===============================
Mode   Clocks                                       Held by case analysis
====== ============================================ ===============================
func   as in section 2.1                            ``scan_en`` 0, ``test_mode`` 0
shift  all three clock ports at 10 ns, in phase     ``scan_en`` 1, ``test_mode`` 1
====== ============================================ ===============================

3 Units
=======

The RTL is divided into the unit groups below. Each is one module with its
submodules, one module per file.

================ =================== ============= ====================================================
Instance         Module              Domain        Function
================ =================== ============= ====================================================
u_ring_node      tas_ring_node       rr            frame input and output stages, request capture,
                                                   response and event insertion
u_regfile        tas_regfile         core          registers, counters, handshake endpoint, access to
                                                   ring context and pending gate list
u_schedule       tas_schedule        tb, core      time base, gate control with both list macros,
                                                   lookahead, one shaper per class
u_fetch_path     tas_fetch_path      core          prefetch with the ring-context macro, descriptor
                                                   cache with four macros, completion buffer
u_issue_path     tas_issue_path      core          eligibility and pick, fit compare and descriptor
                                                   output, packet-done intake and adapter credits
================ =================== ============= ====================================================

SRAMs, clock gates and synchronizers are used only through their wrappers
(``tas_sram_128x64``, ``tas_sram_256x32``, ``tas_clock_gate``,
``tas_sync2`` and ``tas_reset_sync``). Every register bank of 16 bits or
more with a load enable is clocked through its own clock gate, whose test
enable is ``scan_en``.

4 Pipelines
===========

4.1 Issue
---------

The issue pipeline starts a pick every second cycle.

===== ============ ===============================================================
Stage Name         Work
===== ============ ===============================================================
P0    pick         registered eligibility of 64 rings to one ring and class, in one cycle
P1    address      bank row and macro enables to the cache, round-robin pointer,
                   in-flight mask and adapter credit taken, fit threshold of the class
P2    read         bank read, bank mux and fit compare, into the ``txd_*`` registers
===== ============ ===============================================================

The eligibility register loads every cycle and the pick samples it every
second cycle. The ring in P1 is masked out of the next eligibility, so a
ring alone is served at most every fourth cycle. The fit threshold is the
class budget less the bytes in flight, including the descriptor issued by
the previous P2, so that several descriptors of one class never pass one
budget together.

4.2 Packet done
---------------

A packet-done report reaches the registered eligibility within six cycles
without contention, as the plan requires. It is registered at the south
edge (D0). In the next cycle (D1) it returns its adapter credit, removes its
bytes from the bytes in flight, clears the blocked flags and is recorded in
``LAST_DONE``, so the next eligibility sees it two or three cycles after the
port, depending on the phase of the pick cadence.

4.3 Prefetch and cache
----------------------

The prefetch reads word 1 and then word 0 of a ring in two SRAM cycles, and
the fetch index of each ring is kept in flops, so the prefetch never writes
the ring-context macro. Only register writes change that macro, each as a
whole-word write. The cache bank is the ring's parity bit, and the row is
the upper five ring bits with the slot number. The low macro of a bank holds
descriptor bits 63:0 and the high macro bits 127:64. Each bank does one
access a cycle, and an issue read has priority over a completion write.

4.4 Gate lists
--------------

Each class keeps its current and next entry in flops, and one read port of
the operational macro refills the next entries. Each class also keeps the
time left in its current entry as a 32-bit count, which falls with every
tick and grows by the next interval at each move, so no 64-bit compare is
needed and the planned ends never drift. From the arming of a swap on,
entries 0 and 1 of every class are read from the pending macro into shadow
flops, 16 reads at 8 classes. Pending-list writes are answered busy from
three ticks before the swap time, and a write accepted before that is copied
into the shadows. At the swap the shadows load in one cycle.

5 Rates
=======

5.1 Full rate
-------------

A descriptor leaves at most every second core cycle, which is 425.17
million per second at 1.176 ns. A ring holds at most four descriptors,
cached or requested. With a DMA round trip of ``L`` core cycles, one ring
gives at most ``4 / (L + 10)`` descriptors a cycle, so the full rate needs at
least ``(L + 10) / 8`` rings with posted descriptors. With all 64 rings
posted, the full rate holds for ``L`` up to about 500 cycles (590 ns).

The adapter needs at least ``(T + 6) / 2`` credits for the full rate, where
``T`` is its latency in core cycles from ``txd_valid`` to
``pkt_done_valid``.

The sustained-rate test runs 64 rings at ``L`` = 100 cycles, with the
adapter at ``T`` = 24 cycles and 32 credits, and must measure 425 million
per second or more (the specification's goal ``bench_desc_rate_mps``).

5.2 One bank
------------

When every active ring has the same parity, one bank serves every issue read
and every completion write. At the full rate that bank is then busy every
cycle, and completions are delayed behind reads. The rate with one bank is
measured by the one-bank run of the testbench and is reported with its
figure ``bank_rate_mps``.

5.3 Lost pick slots
-------------------

A pick slot is lost when nothing is eligible, and when a head descriptor
fails its fit check. In the second case the ring is blocked until its class
moves to another entry, a swap takes place or a packet-done report arrives.

5.4 Shaper error
----------------

The charge of an issued descriptor reaches eligibility within two picks. A
class can therefore send at most two descriptors beyond its credit after the
one that made its credit negative. With ``SHAPER_SEND = 256`` and
``SHAPER_LO`` at most ``-3 * 256 * Lmax``, where ``Lmax`` is its largest
packet, a class with idle slope ``I`` bytes per tick sends at most
``I * W + SHAPER_HI / 256 + 3 * Lmax`` bytes over an interval of ``W`` ticks.
A higher ``SHAPER_LO`` forgives the part of a charge below it, and the class
then sends more.

6 Memories
==========

The seven macros are ASAP7 fakeram views behind wrapper modules.

========= ================= ======================================== ====================
Instances Macro             Use                                      Wrapper instance
========= ================= ======================================== ====================
1         fakeram7_128x64   ring context, two words per ring         u_ctx_ram
4         fakeram7_128x64   descriptor cache, even and odd banks,    u_bank_even_lo,
                            low and high halves                      u_bank_even_hi,
                                                                     u_bank_odd_lo,
                                                                     u_bank_odd_hi
2         fakeram7_256x32   gate lists, operational and pending      u_list_a, u_list_b
                            by turns
========= ================= ======================================== ====================

The macros have no write mask. Their Liberty is typical only (0.218 ns
clock to output, 0.05 ns setup), so their paths are derated by 10% and the
figures that rest on them are estimates. ``fakeram7_128x64`` ships no
simulation model, so the project keeps its own in ``sim/``, together with a
model of the 256 x 32 macro whose write is plain (the kit's model merges
the new word into the old one).

7 Floorplan
===========

7.1 Outline
-----------

The outline is a strip of about 4.5:1 between the DMA engine to the north
and the tunneling adapter to the south, whose interfaces take the long
edges. The register ring enters on the west edge and leaves on the east
edge. The core area is the placed standard-cell area plus the macro area,
divided by the starting utilization of 54%. The first synthesis fixes it,
and ``runs/`` records the figures of each run.

The macro area is fixed by the kit's views.

================= ====== ================ ===========
Macro             Count  Size (um)        Area (um2)
================= ====== ================ ===========
fakeram7_128x64   5      16.72 x 21.60    1,805.8
fakeram7_256x32   2      8.36 x 42.00     702.2
total                                     2,508.0
================= ====== ================ ===========

7.2 Regions
-----------

The regions run from west to east in the order of the data flow. Each
region's length follows from the cell area of its units and the width of
its macros at a similar local density, starting from the shares below.

================ ========================================================================
Region (share)   Contents
================ ========================================================================
0 to 10%         ring node input stage, register file, time base, reset synchronizers
10 to 42%        both gate-list macros back to back on the north edge, pins facing out to
                 the gate control on either side; shapers and lookahead south of them
42 to 54%        arbiter and eligibility registers, packet-done intake under the
                 ``pkt_*`` pins
54 to 86%        four cache macros on the north edge in two back-to-back pairs (even and
                 odd low halves, even and odd high halves); bank mux, fit compare and
                 ``txd_*`` registers south of them under the ``txd_*`` pins; completion
                 buffer under the ``dma_cpl_*`` pins
86 to 100%       prefetch and ring-context macro, DMA request registers under the
                 ``dma_req_*`` pins, ring node output stage at the east edge
================ ========================================================================

Macros sit flush with the north core edge, so that no short row is left
above them. Two macros either abut or leave a channel of at least 14 um,
because narrower rows get no taps. Routing over the macros uses M5 and
above, and signals use M1 to M7.

7.3 Pins
--------

The pins are placed by interface, as listed below.

======================================= =========== =============================================
Ports                                   Edge        Position
======================================= =========== =============================================
``dma_req_*``                           north       over the prefetch region
``dma_cpl_*``                           north       over the cache region
``core_clk``, ``core_rst_n``            north       middle of the edge
``txd_*``                               south       under the cache region
``pkt_*``                               south       under the arbiter region
``rr_in_*``, ``rr_clk``, ``rr_rst_n``   west        whole edge
``tb_*``, ``scan_en``, ``test_mode``    west        whole edge
``scan_in``                             west        whole edge
``rr_out_*``, ``scan_out``              east        whole edge
======================================= =========== =============================================

8 Clocking
==========

8.1 Core tree
-------------

The core clock enters at the middle of the north edge. Its tree targets at
most 350 ps of insertion delay and 80 ps of skew among flops without a
scheduled offset. Port registers carry no offset, except the
completion-data capture registers, which form the group S5 from release 1.3
on (section 14.8). The ``rr_clk`` and ``tb_clk`` trees start at the west
edge.

8.2 Skew schedule
-----------------

Scheduled offsets close the SRAM and loop paths. All of them are early, so
none adds insertion delay. Buffer delay at FF is about 0.55 times that at
SS, so each offset has a value at each corner, and each must land within
20 ps of it at sign-off. The Massasauga-TAS skew schedule document lists the
groups with the measured arrivals.

9 Size
======

9.1 Count by unit
-----------------

The count of each unit at eight classes, before scan and clock tree, is
given below. The first plan estimated 47,000 cells. The synthesized count
comes from the flat netlist of the frozen RTL (``unit_cells.txt`` of the
synthesis stage, which counts each cell under the first two levels of its
instance name and each macro as one cell). The plan column now holds the
synthesized figures, rounded. The counts are estimates for sizing the
outline, and the design is neither padded nor cut to meet them.

==================================== =========== ============ ===========
Unit                                 First plan  Synthesized  Plan
==================================== =========== ============ ===========
ring node and handshake              1,500       537          550
register file                        6,000       6,650        6,650
time base                            500         313          300
prefetch, with the context macro     6,000       4,205        4,200
descriptor cache, with four macros   5,000       6,114        6,100
gate control, with two macros        5,000       4,830        4,850
lookahead                            3,000       3,180        3,200
shapers (8)                          11,000      5,425        5,400
arbiter                              6,000       5,606        5,600
issue and done                       3,000       843          850
reset synchronizers                  0           9            10
no unit                              0           1,579        1,600
total                                47,000      39,291       39,300
==================================== =========== ============ ===========

The row without a unit holds the cells that synthesis builds across unit
boundaries and names at the top level (1,576), and the three cells of the
unit wrappers. The shapers came out at half the first estimate, because
the charge of an issue is computed once, in carry-save form
(``charge_sum`` and ``charge_carry``), and not in each class. The
issue and done stages hold mostly registers. About 1,100 cells sit in the
instances of each class (550 in its shaper, 430 in its gate list control,
110 in its registers), so each class added or removed moves the count by
about 1,100 plus its share of the arbiter's eligibility logic.

Scan, the clock trees and repair bring the count to 47,991 placed cells in
the final layout (``final_cells.txt``, run 026), of which 3,165 are hold
buffers (section 10.3).

10 Test, power and threshold voltages
=====================================

10.1 Scan
---------

Full scan uses 12 chains, balanced, stitched by location after global
placement. A lockup latch sits wherever a chain changes clock. The reset
synchronizer flops and the first stage of each two-flop synchronizer are
not scanned and stand on no chain, so no chain carries a crossing's
unsettled output on to another scan cell, and no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL, with
``scan_out`` at 0 until the chains are stitched.

10.2 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps over the core and the
macros, M7 straps that join M6 to M8, and M8 straps that are the block's
supply pins. M6 and M8 run horizontal and M7 vertical in ASAP7, so the M7
straps are needed, and they take a fixed share of the M7 tracks. Static
drop must stay within 3% per rail with each SRAM at 2 mW. The kit gives M8
no resistance, so the flow's own drop analysis sets one.

10.3 Threshold voltages
-----------------------

Flops and clock buffers are LVT, and logic LVT and RVT, with SLVT only where
a path needs it (at most 25% of cells). Hold buffers stay under 8% of cell
area at the fast corner. Each buffer is counted against the endpoint that
it protects, and each cause has the budget below, in percent of cell
area. The budgets add up to 5.2%, which leaves the rest of the 8% for
repair after a late change.

============================================ ==========
Cause (endpoint protected)                   Budget (%)
============================================ ==========
scan inputs and lockup latches               2.0
ports                                        1.0
register ring (``rr_clk`` paths)             1.0
losing sides of the skew groups S1 to S4     0.5
crossings between clocks                     0.2
other register paths                         0.5
============================================ ==========

Scan links join a flop's output straight to the next scan input, so a
link between two leaves of the tree needs a buffer whenever the capture
clock is late by more than the clock-to-output less the hold margin. The
chains are therefore ordered by clock net once the tree is built
(Massasauga-TAS skew schedule, section 7). Port inputs have a minimum delay
of 0 from the register at the mean clock arrival, so nearly every input
bit captured later than that register needs a buffer.

11 RTL freeze
=============

The RTL is frozen at commit ``0525c4e``, on which the whole sign-off run
in both modes passed (runs 009 and 010 in ``runs/``). The runs called for
no RTL change after the first whole run. A later RTL change needs a reason
from a sign-off report, a review finding or a failing test, and its commit
names that reason. At 54% utilization the frozen netlist gives a core of
15,427 um2 (263.30 x 58.59 um) and a die of 16,127 um2 (265.46 x
60.75 um).

12 Release 1.1
==============

12.1 Change
-----------

Release 1.1 adds the ``FIT_FAIL`` cause, bit 3 of ``CAUSE`` and
``CAUSE_EN`` (Massasauga-TAS interface, sections 6.4 and 7.1). Nothing
else changes. The frozen RTL and testbench of release 1.0 stay as they are,
so ``make signoff`` still rebuilds the 1.0 layout. The change is a patch to
a copy of the RTL and of the testbench, and the layout change is a
functional ECO on the routed 1.0 database that adds cells and wires and
moves nothing.

In the 1.0 netlist the register file has ``cause[2:0]``,
``cause_enable[2:0]`` and ``event_causes[2:0]``. Synthesis keeps every
register, so the ring node already holds ``event_data[3]``, loaded from a
tie cell, and its output already feeds the slot multiplexer of the event
frame. The ECO therefore needs the logic below, written with the register
values (the scan flops have only an inverted output, so the gates take
the complements where that saves an inverter).

============================ ================================================================
Signal                       Function
============================ ================================================================
``commit``                   ``stage_execute & ~(swap_armed & (write_swap_low | write_swap_high
                             | write_swap_ctrl))``
``clear3``                   ``commit & write_cause & access_data[3]``
``cause[3]`` (new flop)      next ``~reset & (fit_fail_valid | (cause[3] & ~clear3))``
``cause_enable[3]`` (new)    next ``~reset & (commit & write_cause_enable ? access_data[3] :
                             cause_enable[3])``
``event_causes[3]`` (new)    next ``cause[3] & cause_enable[3]``, on the event clock gate
``event_data[3]`` (ring)     next ``event_causes[3]``, in place of the tie cell
``event_pending``            next is the 1.0 function OR ``~reset & ((fit_fail_valid &
                             cause_enable[3] & (~cause[3] | clear3)) | (ring_down & cause[3] &
                             cause_enable[3]))``
``read_data[3]``             next is the 1.0 function OR ``read_global & ((address == 3 &
                             cause[3]) | (address == 4 & cause_enable[3]))``, with the address
                             bits ``access_address[5:0]``
``ring_down``                ``ring_reset_seen | (ring_hold != 0)``, rebuilt from its registers
============================ ================================================================

The OR terms are exact, because bit 3 of the 1.0 functions of
``event_pending`` and ``read_data`` gets no contribution from the cause
register. The new flops take the 1.0 register names with index 3, so that
the equivalence check pairs them with the resynthesized netlist.

12.2 Placement, clocks and scan
-------------------------------

The new flops stand beside their bit-2 neighbours in the register file
region, at the west end of the strip. ``cause[3]`` and
``cause_enable[3]`` join the core tree leaf that clocks ``cause[2]`` and
``cause_enable[2]``, and ``event_causes[3]`` joins the leaf behind the
event clock gate that clocks ``event_causes[2]``, so no clock gate and no
tree buffer is added. Each new flop is stitched into the chains after a
flop of its own clock net, so no lockup latch is needed and the chain count
stays at 12. Of those flops, one in the shortest chain at that point is
taken, the nearest first, so the chains stay balanced at 724 and 725
flops. The new logic is placed at the centre of the cells it connects to.
Filler cells within 3 um of a new cell give way, and every other cell is
locked in place.

``fit_fail_valid`` starts at the issue stage, about 165 um east of the
register file, and already reaches the ``FIT_FAIL_COUNT`` counter there
through repair buffers. The new logic taps the copy of each signal whose
nearest pin lies closest to it, so no long new wire is needed.
``event_causes[3]`` crosses to ``rr_clk`` as held data, like bits 2 to 0,
under the same crossing entry and the 1,176 ps bound between the clocks.
The tie cell that loaded ``event_data[3]`` in 1.0 stays in place with its
output net unloaded, because the ECO removes no cell of the start layout.

Repair (design rules, setup, and hold with the 10 ps margin of the routing
stage) runs with every standing cell and net held, so it can change only
the new cells and nets.

12.3 Targets
------------

The logic above maps to 29 gates: three for ``commit``, one for
``clear3``, two for the next state of ``cause[3]``, four for that of
``cause_enable[3]``, one for ``event_causes[3]``, one inverter for the
crossing, eight for ``event_pending`` with ``ring_down``, and nine for
``read_data[3]``. Hold repair may add a few buffers on each new flop
input, the scan links included, so the ECO allows up to 13 hold buffers.
The nets rerouted are the new nets (one for each new cell) and every
existing net that gains or loses a pin: about 25 source nets of the new
logic, two clock leaves, the scan enable nets, three chain links and the
three rewired data inputs. The bounds below are set as goals of the ECO's
sign-off configuration.

============================ =========== =====================================================
Figure                       Bound       Basis
============================ =========== =====================================================
cells added                  at most 45  3 flops, 29 gates, up to 13 hold buffers
cells removed                0           every start cell stays
cells moved                  0           every start cell locked
cells resized                at most 10  repair of a driver that gains a load
nets rerouted                at most 100 about 45 new nets and 40 changed nets, margin
============================ =========== =====================================================

Filler cells are not counted, since the sign-off's comparison leaves them
out. Every target of the specification holds for the ECO layout as for
1.0, with the same limits.

13 Release 1.2, the 1 GHz grade
===============================

13.1 Grade
----------

Release 1.2 is a speed grade of release 1.1. It has the release 1.1
function (the frozen RTL with the ``FIT_FAIL`` cause of section 12) and
runs the core clock at 1.000 ns (1 GHz). The register ring stays at
100 MHz and the time base at 125 MHz, asynchronous as before, and scan
shift stays at 100 MHz in 12 chains. The grade replaces the 850 MHz part
in the same place in the chip. Outline, rows, unit regions, macro places,
supply pins and every signal pin are those of the release 1.0 floorplan,
so its LEF pins equal those of release 1.0, and every port budget keeps
its value in nanoseconds. Every other target of this specification holds
unchanged. The sustained workload must reach one descriptor every two
cycles, 500 million per second. The limits stand in the grade's own
locked limits file, which differs from that of release 1.0 only in the
core period and the throughput goal.

The grade is synthesized again from the release 1.1 RTL for 1.000 ns and
laid out by the same flow. A path that threshold voltage, sizing,
placement and skew cannot close may take an RTL change for timing. It
keeps every latency and rate of this specification, the release 1.1
testbench must pass on it at both periods, and it is proved equivalent to
the release 1.1 RTL wherever its registers are kept.

13.2 Paths carried to 1.000 ns
------------------------------

The worst setup path of each class of the release 1.1 layout at SS (run
032, path report) is listed below with its slack at 1.176 ns and its
slack with the same cells at 1.000 ns, timed on that layout with the
grade's constraints. Every bound of these classes follows the core period,
the port budgets included, because a budget fixed in nanoseconds takes the
whole 176 ps from the logic between the port and its register. The scan
path ends at a lockup latch, which is checked at the falling edge, so it
loses half as much. The ring, time-base and shift paths keep their periods
and are not listed.

=================== ========================================================= ========== ==========
Class               Worst path of release 1.1 (group)                         1.176 ns   1.000 ns
=================== ========================================================= ========== ==========
register            shaper credit update, ``idle[0]`` to ``credit[15]``       +39.8      -136.2
S4 served side      eligibility to round robin, ``eligible[459]`` to          +89.2      -86.8
                    ``last_ring[0]``
S4 losing side      ring start to eligibility, ``ring_start_ring[4]`` to      +144.5     -31.5
                    ``eligible[31]``
S1 losing side      ``pick_ring[3]`` to the cache bank address                +153.5     -22.5
S2 served side      ring context to the prefetch address adder                +163.2     -12.8
port                ``txd_desc[79]`` to its pin                               +181.5     +5.5
SRAM read           ring context to ``available_one``                         +322.1     +146.1
scan                ``ctx_req_addr[6]`` to a lockup latch                     +407.1     +319.1
crossing bound      ``held_addr[5]`` to ``access_address[5]``                 +664.2     +488.2
eligibility loop    ``ctrl_issue_en`` to ``issue_ok``                         +709.2     +533.2
=================== ========================================================= ========== ==========

Five classes would miss by up to 136 ps, about 14% of the period. The
sign-off of release 1.1 read the shaper path 6 ps better (+45.9 ps), since
it picks its own reference register for the port budgets and times each
corner in a session of its own. The
means that close each of them are given in the next sections, in the order
in which the flow applies them.

13.3 Threshold voltages
-----------------------

The kit's SS tables give the delays below for a few common cells, at the
middle of each table (20 ps input slew, 2.9 fF load, 5.8 fF for the
inverter), relative to RVT.

=========== ======= ======= =======
Cell        RVT     LVT     SLVT
=========== ======= ======= =======
INVx2       100%    81%     68%
NAND2x1     100%    81%     69%
AO21x1      100%    76%     62%
OR3x1       100%    78%     64%
AO32x1      100%    77%     64%
=========== ======= ======= =======

A cone in RVT gains about 20% from LVT, and one in LVT gains 15 to 18%
more from SLVT. Release 1.1 placed 68% of its logic in RVT, but its
critical cones are already LVT (the 28 gates of the shaper credit path
are all LVT), so the grade needs SLVT and new structure on those cones.

Synthesis for the grade maps the logic at 1.000 ns from the LVT, RVT and
SLVT libraries, and keeps flops, latches and clock buffers in LVT and the
clock gates in RVT as before, so the trees and the hold of every flop start where release
1.0 left them. Synthesis takes SLVT only where a path needs it, and the
repair of the layout may swap a further cell only on a failing path. The
SLVT share is planned at under 10% of the cells against the limit of 25%,
and hold buffers stay RVT. At FF the faster cells shorten the short paths
by 14 to 32% (the same cells at FF), so hold repair pads more of them. The
budgets by cause of section 10.3 are kept.

13.4 Structure, sizing and placement
------------------------------------

At 1.176 ns synthesis built the credit update of each shaper as a ripple
of 16 majority gates and four other gates (about 720 ps of the 1,328 ps
arrival). At 1.000 ns
synthesis is given the tighter clock and rebuilds such adders and
compares with shorter carry paths, which is the main gain on the register
class. The charge of an issue is computed once for all classes in
carry-save form, and the full-adder cells of that form sit on the path
from ``txd_desc`` to ``charge_sum`` after placement, where repair must
size them or rebuild them.

The repair behind the clock tree sizes and rebuffers the failing paths
with the set-up margin of release 1.0. The unit regions of release 1.0
stay, so the sources of the critical cones stay near their loads: the
shaper cone runs from the class registers in the west region to the
shapers in the gate region, and the eligibility cone lies within the pick
region. No cell of the grade is fenced beyond the first placement.

13.5 Skew schedule
------------------

Each group's offset trades slack between its served and losing sides.
From the release 1.1 path report, with the slack of each side at zero
offset less 176 ps, the balance points at SS are those below. The FF
offset is 0.55 times the SS offset (section 8.2).

====== ================ ================ ============ ==================
Group  Served at zero   Losing at zero   Balance      Both sides there
====== ================ ================ ============ ==================
S1     -51.0            +84.6            -68 ps       +16.8
S2     -95.3            +262.6           -179 ps      +83.4
S3     hold only                                      
S4     -145.3           +25.9            -86 ps       -59.7
====== ================ ================ ============ ==================

S1 and S2 can therefore close by skew alone, and S4 cannot, since moving
its offset only shares a 120 ps deficit between its two sides. S4 must
gain its slack from structure and threshold voltage. The schedule of the
grade is derived again from the grade's own placed paths, since
resynthesis changes both sides of every group (the Massasauga-TAS skew
schedule, section 8). Moving S4 early by 26 ps would cost about 14 ps of
hold at FF on its served side, the paths from the eligibility registers
to the pick and pointer registers, which the hold repair pads within the
budget of the losing sides.

13.6 Fallback and attempts
--------------------------

The grade is judged at placement and after the tree, and detailed routing
starts only when the worst slack is near zero. A class that still misses
after an attempt is fixed at its cause in the next. The attempts are
planned in this order: the release 1.0 flow with SLVT in synthesis and
repair (attempt 1), the skew schedule derived again for the grade
(attempt 2), and LVT for all logic with setup repair before the tree
(attempt 3). If 1.000 ns is missed after three such attempts, the miss
stays open with its best figure and cause, and the shortest period that
the best layout meets is given.

13.7 Result
-----------

Attempt 1 met 1.000 ns, so attempts 2 and 3 were not needed for timing.
Synthesis at 1.000 ns rebuilt the credit update and the prefetch select
with shorter carry paths, and took 1,691 SLVT cells on the critical
cones (4.3%), with its estimate of the layout meeting the clock. The
release 1.0 flow, unchanged but for SLVT in its libraries, then closed
the grade after the tree (+23.6 ps at SS) and after routing. The derived
schedule (the Massasauga-TAS skew schedule, section 8) showed every side
of every group at least 110 ps clear of the block's worst path, so the
offsets of release 1.0 are kept.

The first layout broke the budget of the port cause (1.03% of cell
area). Hold repair in the session that had built the tree padded the
completion-data inputs to about twice the margin, since a new session on
the same database needed 1,567 buffers where that session placed 1,759.
The grade repairs hold behind the tree in a session of its own. Two
port nets of the completion data were routed 60 and 70 um around the
cache macros, and the timing view of one of them differed from the flat
block by up to 3.4 ps, so the grade's ECO stage routes such nets again.
The runs are recorded in ``runs/`` (runs 035 to 049).

The threshold voltages of the final layout of the grade (run 046) are
given below, by count of cells without fill and taps, beside release 1.0.

============ ================ ================
Flavour      Release 1.0      Grade
============ ================ ================
RVT          32,650 (68.0%)   30,601 (65.0%)
LVT          15,341 (32.0%)   13,782 (29.3%)
SLVT         0                2,730 (5.8%)
============ ================ ================

The hold buffers of the grade by cause are given below, in percent of
its cell area of 7,187.1 um2, against the budgets of section 10.3.

============================================ ========== ========= ==========
Cause                                        Buffers    Share (%) Budget (%)
============================================ ========== ========= ==========
scan inputs and lockup latches               1,140      1.24      2.0
ports                                        760        0.98      1.0
register ring                                447        0.52      1.0
losing sides of the skew groups S1 to S4     0          0         0.5
crossings between clocks                     0          0         0.2
other register paths                         121        0.13      0.5
total                                        2,468      2.87      8.0
============================================ ========== ========= ==========

The port cause uses 98% of its budget, the fullest of all. Nearly every
port buffer pads a completion-data input, whose capture register sits
behind its entry clock gate about 19 ps later at FF than the register at
the mean arrival that the port budgets count from.

14 Release 1.3, spare cells
===========================

14.1 Release
------------

Release 1.3 is the 1 GHz grade of section 13 laid out again with spare
cells, so that a fix found after the base layers are made can be made in
metal alone. Its function, synthesis, limits, outline, pins, supply pins
and macro places are those of the grade. The flow is the grade's, with a
stage after global placement that places the spares, with the two clock
tree changes of section 14.8 and with the hand-off views of the
Massasauga-TAS integration notes. A metal-only change uses only the
spares placed here and the routing above the cells.

14.2 Fixes the spares serve
---------------------------

The kinds follow the fixes that each unit is likely to need, listed
below.

=========================== ================================================ ==============================
Unit                        Likely fix                                       Kinds
=========================== ================================================ ==============================
register file               a cause or enable term gated by another          AND2, OR2, AOI21, OAI21,
(cause and enable logic)    register bit, a bit that must be held one        NAND3, NOR3, flop, clock gate
                            cycle longer
shaper and fit compares     a compare widened by one bit, a carry or         XOR2, XNOR2, AOI22, OAI22,
                            equality term corrected                          NAND2, NOR2
pick                        a qualifier on a critical cone at 1 GHz          SLVT NAND2, NOR2, AOI21,
                                                                             OAI21, INV, BUF
prefetch select             a select term or a swapped mux input             MUX2, INV
any unit                    a polarity, a long net, a delayed hold path      INV, BUF x2, BUF x4
ring node, time base        a qualifier or a synchronizer stage in the       flop pair, NAND2, NOR2, XOR2,
                            slow domains                                     MUX2, INV, BUF
=========================== ================================================ ==============================

ASAP7 has no two-input mux cell, so the mux kind is an AO22 whose select
complement comes from an inverter of the same island.

14.3 Kinds, drive strengths and threshold voltages
--------------------------------------------------

Every island of a unit region holds the cells below. Logic gates have
x1 drive, the AND2, OR2, inverters and buffers x2, and one x4 buffer
drives a long net. The spare flop is the core's scan flop, and the spare
clock gate the design's own clock gate. A fix on a critical cone at 1 GHz needs the faster flavours, so
LVT is the base and each island adds six SLVT cells. The threshold
voltage of a spare cannot change in metal, so both are placed.

========= ====================== ======= =======================
Kind      Cell                   Count   Area (um2, per island)
========= ====================== ======= =======================
nand2     NAND2x1, LVT           2       0.175
nor2      NOR2x1, LVT            2       0.175
and2      AND2x2, LVT            1       0.087
or2       OR2x2, LVT             1       0.087
nand3     NAND3x1, LVT           1       0.160
nor3      NOR3x1, LVT            1       0.160
aoi21     AOI21x1, LVT           1       0.117
oai21     OAI21x1, LVT           1       0.117
aoi22     AOI22x1, LVT           1       0.146
oai22     OAI22x1, LVT           1       0.146
xor2      XOR2x1, LVT            1       0.175
xnor2     XNOR2x1, LVT           1       0.175
mux2      AO22x1, LVT            1       0.131
inv       INVx2, LVT             2       0.117
buf       BUFx2, LVT             1       0.073
buf4      BUFx4, LVT             1       0.102
nand2s    NAND2x1, SLVT          1       0.087
nor2s     NOR2x1, SLVT           1       0.087
aoi21s    AOI21x1, SLVT          1       0.117
oai21s    OAI21x1, SLVT          1       0.117
invs      INVx2, SLVT            1       0.058
bufs      BUFx2, SLVT            1       0.073
flop      SDFHx1, LVT            2       0.729
gate      ICGx1, RVT             1       0.262
total                            28      3.674
========= ====================== ======= =======================

The islands of the ring node's input and output stages and of the time
base hold one NAND2, NOR2, XOR2, MUX2, INV and BUF and a pair of flops on
their own clock, for a qualifier or a synchronizer stage there.

The six SLVT cells of each island add about 0.5% to the SLVT share of
the cells, which stays far inside the limit of 25%.

14.4 Count, places and distance
-------------------------------

Each unit region of section 7.2 is cut into tiles of at most 24 um on a
side, three in the height of the core, and every tile that holds a
register gets one island at its centre. Where a macro, its halo or the
routing band of the gate lists covers the centre, the island goes to the
register nearest it. The registers of each slow domain on each side of
the core are cut into bands of at most 24 um in height, and each band
gets a domain island at the middle of its registers. An island is a
stack of four rows about 5 um long, with its tie cells.

Every register must lie within 36 um (Manhattan, cell origin to cell
origin) of a spare of each kind of the unit islands, and every register
of a slow domain within 36 um of a spare of each kind of its domain's
islands. A tile of at most 23 by
19.5 um puts every point within 21.3 um of its centre, the island adds
its own length of about 5 um, and legalization may move it by up to
10 um. A spare joined over such a distance adds about one gate delay of
wire, which a fix on a path with the grade's margins can take. The
project's spare check measures it on the layout.

The outline of section 7 gives 38 unit islands and 6 domain islands (3
at the ring input stage, 2 at the output stage and 1 at the time base).
The count and area are given below.

=================== ======== ========== ===============================
Part                Islands  Cells      Area (um2)
=================== ======== ========== ===============================
unit islands        38       1,064      139.6
domain islands      6        48         8.0
tie cells           44       360        15.7
total                        1,472      163.4 (2.2% of the cell area)
=================== ======== ========== ===============================

The distance, not the count, sets the number of islands. A metal-only fix
of the kinds of section 14.2 takes from one to a few dozen gates in one
unit, and each unit region holds six or more islands, so such a fix finds
its kinds several times over within reach of its registers.

14.5 Ties, outputs and protection
---------------------------------

Every spare input is tied low through a tie cell of its own island, each
tie cell driving at most eight pins, and every output is left open. The
spares, the tie cells and the tie nets are marked do-not-touch, so that
no repair sizes, buffers or removes them, and the islands are placed as
firm, so that legalization leaves them where they stand. Spare flops are
marked only once the clock trees are built, because the tree builder
stops on a marked flop.

14.6 Spare flops and the clock gate
-----------------------------------

The spare flops hang on the clock tree of their domain (``core_clk`` in
the unit regions, ``rr_clk`` and ``tb_clk`` in the domain islands), with
data, scan input and scan enable tied low. A flop joined later then needs
no clock route and keeps a balanced clock. The cost is 88 sinks beside
about 7,900. The same flow and settings without spares (run 057) against
the release layout (run 055) give the cost of the spares as a whole,
their flops and their place in the rows together, in the table below.

==================================== ============ ============ ========
Figure                               No spares    Spares       Change
==================================== ============ ============ ========
mean insertion, SS and FF            245.1, 142.2 247.5, 144.1 +2.4, +1.9 ps
skew of plain flops, SS and FF       21.2, 14.6   28.0, 23.1   +6.8, +8.5 ps
hold buffers                         2,322        2,335        +13
worst hold, func, FF                 +11.0        +11.4        +0.4 ps
==================================== ============ ============ ========

The flops have no reset, as no ASAP7 scan flop has one,
and a fix that needs a synchronous reset takes a spare AND2 with the
unit's reset register. They are not in the scan chains, which are
stitched before the islands are placed, so a joined spare flop is not
tested by scan.

The spare clock gate has its clock, enable and test enable tied. A gate
on the tree would form a branch that the tree builder balances against
nothing, so it is joined in metal to the leaf net nearest it when used,
and the branch behind it is then balanced by the metal change.

14.7 Fill and decap
-------------------

The flow inserts filler cells only, and no decap cells. The ASAP7 filler
has no metal but the supply rails on M1, so every routing track above
the cells stays free for a later change. A metal-only change keeps every
cell, fill included, where it stands, so it uses the spares and those
tracks, and never a filler site.

14.8 Clock tree changes
-----------------------

Two findings of the review of release 1.2 are fixed at their cause in
this release's flow.

The port budgets count from the register that the constraints find
nearest the mean clock arrival when they are read. The sign-off reads
them after the extracted parasitics. The session that built the tree
read them after its estimated parasitics, and every later session of
the grade read them before any parasitics, which picked a register whose
arrival with wires is 3.3 ps later at FF. Port inputs were then timed
3.3 ps later in the later sessions, and the tree session's hold repair,
the only one that matched the sign-off, placed 1,759 hold buffers where a
new session on the same database placed 1,567. Release 1.3 repairs hold
in the tree session again and reads the constraints in every later stage
once its parasitics stand.

The completion-data capture registers sit behind the two entry clock
gates of the descriptor cache. They arrive at about the mean, but a hold
check takes their late arrival against the early arrival of the
reference register, so the early and late derates put them about 19 ps
behind at FF. Their gates form a fifth scheduled group, S5, hung early
enough that the registers arrive 32 ps (SS) and 18 ps (FF) ahead of the
mean, within the specification's bound of 50 ps for registers on port paths.
Their input paths have over 300 ps of setup margin, and the registers
they feed are reached through the entry select. On the release placement
S5 takes the port hold buffers from 1,001 (1.12% of cell area) to 671
(0.79%), within the port budget of section 10.3 (run 062). The count
moves by about 130 between placements of the same flow, because the
trees behind the two gates are balanced apart and the later entry sets
the padding of each data bit (Massasauga-TAS skew schedule, section 9.2).

15 Release 1.4, cancel of an armed swap
=======================================

15.1 Function
-------------

Release 1.4 lets software cancel an armed swap. It is release 1.3 with
this one change of function, made in metal alone on the release 1.3
layout with the spare cells of section 14. Every other function and
target of release 1.3 holds.

A swap is armed as before. From release 1.4 on, a write of ``SWAP_CTRL``
with ``ARM`` = 0 while a swap is armed is accepted and cancels the swap.
The write is performed in the execute cycle of the register file (cycle
C below), and at the end of that cycle the gate control clears
``SWAP_ARMED`` and ``SWAP_WINDOW`` and restarts its shadow reads at the
first entry. No list changes. The operational list runs on,
``LIST_SWAPPED`` is not set, and the pending list takes writes again
because the window is closed. A later arming reads entries 0 and 1 of
every class afresh, as a first arming does, so every arming takes the
same time to an overdue swap whatever an earlier arming left. Register
writes to those entries reach the shadows at any time (the
Massasauga-TAS interface, section 4.7), so the shadows never hold stale
entries.

A write of ``ARM`` = 0 with nothing armed is answered OK and changes
nothing, as in every release. Writes of ``SWAP_TIME_LO``,
``SWAP_TIME_HI`` and of ``ARM`` = 1 while a swap is armed stay busy.

While a list runs and a swap is armed, every budget is capped at
``SWAP_TIME``. The lookahead samples ``SWAP_ARMED`` as it selects a
class, and its first sample after the cancel is taken in cycle C + 1.
That budget stands in the budget register of its class, which the fit
check and ``BUDGET`` read, from cycle C + 7. Each class is refreshed
every 4 cycles, so every class holds an uncapped budget from cycle
C + 10. A budget sampled in cycle C or earlier keeps the cap, which can
only make it smaller. A ring blocked by a capped budget stays blocked
until its class moves to its next entry, a swap takes place, a
packet-done report arrives or the ring is started again (the
Massasauga-TAS interface, section 4.7). The cancel itself releases no
ring, so with nothing in flight such a ring waits for the end of its
class's entry. A release at the cancel needs an epoch change and a retry
term in each of the eight classes, one or two spare gates a class on top
of the 19 of section 15.5. Release 1.5 has new base layers but keeps
this behaviour, because its function must equal that of release 1.4,
whose testbench checks it (section 16.1). The release is left to a later
functional release.

Software should clear ``LIST_SWAPPED`` before it arms a swap, so that
the bit tells after a cancel whether the swap took place.

15.2 Meetings
-------------

The outcome of a cancel that meets the swap or another event is listed
below, with the status that the cancel is answered. A swap falls due in
the cycle before it takes place, once its time has come and its window
and shadow reads are ready.

=============================== ============================================== ===========
Event met                       Outcome                                        Answer
=============================== ============================================== ===========
swap falling due in cycle C     the cancel wins and no swap takes place        OK
swap taking place in cycle C    the swap goes ahead, the write has no effect,  busy
                                ``LIST_SWAPPED`` is set from C + 2
swap taken place before C       nothing is armed and nothing changes           OK
swap window open                the swap is cancelled and the window closes    OK
overdue swap reading entries    the swap is cancelled and shadow reads stop    OK
arming in flight                cannot occur
pending-list write in window    the list write is answered busy before the     OK
                                cancel and is performed after it
core reset                      every swap register clears, nothing is armed   reset or OK
time-base reset                 core time and ``swap_left`` hold, the cancel   OK
                                takes effect as above
ring reset before the take      the write is not performed                     none
ring reset after the take       the write is performed as in the rows above    none
=============================== ============================================== ===========

A cancel answered busy therefore always means that the swap took place.
A cancel answered OK either cancelled the swap or found nothing armed,
and ``LIST_SWAPPED`` tells the two apart. The bit is set two cycles after
the swap, before any later read can reach the core.

No shadow read is issued in cycle C. Reads issued before it still land
in the shadows by cycle C + 1. They only refresh shadows that the next arming reads again, and
that arming starts its reads in cycle C + 5 at the earliest.

The register file performs one access at a time. It takes an access only
while none is active, and the active flag clears at the answer. An
arming performed in cycle E is answered in E + 1, the next access is
taken in E + 2 at the earliest and performed in E + 4. ``SWAP_ARMED`` is
set from E + 2, so a cancel never meets the arming pulse of cycle E + 1.
Through the ring node the next request is passed only after the response
has left the node, at least 40 ns after the answer. A cancel sent at once
after an arming therefore cancels the swap unless the swap has taken
place by then. A swap whose ``SWAP_TIME`` has passed takes place within
24 core cycles of the arming, before the cancel can reach the core, so
that cancel finds nothing armed and ``LIST_SWAPPED`` is set.

A core reset clears ``SWAP_ARMED``, ``SWAP_WINDOW``, ``SWAP_TIME``, the
shadow count and the access in flight. A cancel in flight is lost and
nothing is armed afterwards, whatever the answer (the Massasauga-TAS
interface, section 8.1).

The register file takes no access while it sees the register ring down,
which is from the synchronized ring reset until 14 core cycles after it.
A ``SWAP_CTRL`` write that the core has not taken by then is not
performed, and an armed swap stays armed. If the node had already passed
it, the core loads its request toggle without the access and answers it
with status reset. A write taken before the ring was seen down is
performed under the rows above. The node drops the answer in both cases,
so a write cut by a ring reset gets no response. Software then reads
``SWAP_CTRL`` and ``CAUSE`` to learn whether a swap is still armed or has
taken place.

15.3 Registers
--------------

``SWAP_CTRL`` keeps its address (0x0014), its reset value and its single
field ``ARM``. Only a write of ``ARM`` = 0 while a swap is armed changes.
The table below gives the outcome of each write to the swap registers.

================== ============== ================= ================================
Write              Nothing armed  Armed, 1.0 to 1.3 Armed, 1.4
================== ============== ================= ================================
SWAP_TIME_LO, _HI  written, OK    busy              busy
SWAP_CTRL, ARM = 1 arms, OK       busy              busy
SWAP_CTRL, ARM = 0 no change, OK  busy              cancels, OK (busy in the cycle
                                                    in which the swap takes place)
================== ============== ================= ================================

A write to a swap register is therefore answered busy while a swap is
armed, except a write of ``ARM`` = 0, which is busy only in the cycle in
which the swap takes place. ``ARM`` reads ``SWAP_ARMED``, so it reads 0
from cycle C + 1 after a cancel.

15.4 Logic
----------

The changed functions are given below with the register values of
release 1.3. ``swap_cancel`` runs from the register file to the gate
control, and ``swap_fire`` from the gate control back to the register
file, both in the core domain.

=========================== ====================================================================
Signal                      Function
=========================== ====================================================================
``swap_write``              ``(write_swap_low | write_swap_high | write_swap_ctrl) &
                            ~(write_swap_ctrl & ~access_data[0])``
``swap_busy``               ``swap_armed & swap_write``
``commit``                  ``stage_execute & ~swap_busy``
``status_busy`` (new net)   ``swap_armed & (write_swap_low | write_swap_high | (write_swap_ctrl
                            & (access_data[0] | swap_fire)))``
``read_status``             busy when ``status_busy`` and no decode error
``swap_cancel`` (new net)   ``stage_execute & write_swap_ctrl & ~access_data[0]``
``swap_arm``                next ``~reset & commit & write_swap_ctrl & access_data[0]``,
                            unchanged, since ``commit`` is that of 1.3 when ``access_data[0]``
                            is 1
``swap_armed``              next ``~reset & ~swap_fire & ~swap_cancel & (swap_armed | swap_arm)``
``swap_window``             next ``~reset & ~swap_fire & ~swap_cancel & (swap_window |
                            ((swap_armed | swap_arm) & window_reached))``
``fire_ready``              ``swap_armed & swap_window & swap_left[31] & shadows_ready &
                            ~step_next & ~swap_fire & ~swap_cancel``
``swap_fire``               next ``~reset & fire_ready``
``seq_issue``               ``(swap_armed | swap_arm) & ~swap_fire & ~swap_cancel &
                            (shadow_count != 16) & ~reg_issue``
``shadow_count``            next 0 when ``reset | swap_fire | swap_cancel``, otherwise
                            ``shadow_count + seq_issue``
=========================== ====================================================================

A write of ``ARM`` = 0 is never held back by ``commit``, and only its
answer is busy when it meets the swap. ``swap_cancel`` reaches the gate
control with nothing armed too, and in the cycle of the swap, where the
swap's own clear of ``swap_armed``, ``swap_window`` and ``shadow_count``
already stands, so neither changes a register.

No new register is needed. ``swap_cancel`` is a pulse formed in the
execute cycle from registers that already hold the access
(``stage_execute``, ``write_swap_ctrl``, ``access_data[0]``), and it acts
only on the next state of registers that release 1.3 has. The change is therefore made of gates
and wires, which the logic spares of section 14 provide. With nothing
armed, ``swap_window`` and ``shadow_count`` are already 0, so a write of
``ARM`` = 0 then changes no register, as in release 1.3.

15.5 Metal change
-----------------

Release 1.4 is the release 1.3 layout with spare cells joined through
the routing layers. Every cell, filler, tap and clock tree stays where
release 1.3 put it. The 1.3 netlist holds each changed term at a net of
its own, so every function of section 15.4 enters at a register input
or at a local net, and no long net of release 1.3 changes its pins. The
edit list ``eco/swap_cancel.edits`` holds one group for each function,
as listed below. Each spare sits in the island nearest to the logic it
serves (section 14.4).

======== ======================================================== ====================================
Group    Function in the 1.3 netlist                              Spares (island)
======== ======================================================== ====================================
cancel   ``swap_cancel`` active low, NAND3 of the nets that feed  NAND3, BUFx4 (west_0_0), BUFx4
         the arming gate, buffered twice on its way east          (gates_1_2)
commit   commit term of the swap writes, AOI21 of                 AOI21, SLVT (west_0_0)
         ``write_swap_ctrl``, ``~access_data[0]`` and the 1.3
         term ``~(three swap writes)``, in place of its inverter
status   ``status_busy`` term, NAND3 of ``~write_swap_high``,     INV, OAI21 (west_0_0), NAND3
         ``~write_swap_low`` and OAI21(``access_data[0]``,        (west_1_0), BUFx4 (gates_2_1)
         ``swap_fire``, ``write_swap_ctrl``), with ``swap_fire``
         buffered from its register
armed    next state of ``swap_armed`` AND ``~swap_cancel``,       AND2 (gates_0_0)
         ahead of the buffer that carries it to the register, the
         window's set term and the shadow read request
window   ``swap_window`` input AND ``~swap_cancel``               AND2 (gates_1_2)
fire     the shadow-ready term of ``fire_ready`` AND              AO22, B inputs tied (gates_2_2)
         ``~swap_cancel``
shadows  each ``shadow_count`` input AND ``~swap_cancel``         AO22, NAND2 and INV three times
                                                                  (gates_1_2), AND2 (gates_2_2)
======== ======================================================== ====================================

The change needs 19 spares of six islands and no spare flop: no new
state is needed (section 15.4). The unused inverter of the 1.3 busy term
is left with its output open.

The touched nets are routed in a session of their own, in which every
other net stands as fixed special wiring, so that no other wire moves.
Their routes are bounded to M2 to M4, and they reach the cell pins on M1
through V1. The swap window's input net of release 1.3 ran on M5, so its
two V4 cuts and one M5 segment go with its old route. M6 to M9 and V5
to V8 are unchanged, and the sign-off holds them.

16 Release 1.5, power recovery
==============================

16.1 Release
------------

Release 1.5 is the 1 GHz grade laid out anew for power, with the
function of release 1.4, the cancel now written in the RTL. Its RTL is
that of release 1.4 with clock gates where registers and macros are
clocked without new data (``eco/rtl_1_5.patch``), and the checks of the
locked 1.4 testbench run on it, with ring and time-base clocks that drift
against the core clock (the verification plan, section 12.4). The function gap of section 15.1, a ring
left blocked by the capped budget after a cancel, therefore stays in
release 1.5. Its goals are listed below. Every other target of the grade
and of sections 13 and 14 holds unchanged, with the outline, pins and
macro places of release 1.0 and the spare islands of section 14.

=================================== ====================================================
Goal                                Value
=================================== ====================================================
power of the workload run, TT       at most 38.0 mW, 10% below release 1.4 (42.2 mW)
idle power, TT                      at least 30% below release 1.4, same run and window
=================================== ====================================================

16.2 Breakdown of release 1.4
-----------------------------

The sign-off's power check of release 1.4 (run 068) gives 42.2 mW, of
which 33.9 mW is the seven macros and 8.3 mW the standard cells. Each
macro's Liberty charges its clock pin 1.345 pJ on each edge, 2.69 mW at
1 GHz whether or not the cycle accesses the macro, and the limits add
2.0 mW a macro. The parts are given below (``make power-breakdown``).

===================================== ========= ==============================================
Part                                  mW        Note
===================================== ========= ==============================================
macro clock pins                      18.83     every macro clocked in 100% of the cycles; chip
                                                enable high in 21 to 45% of them (0.03 and 0.10%
                                                for the gate lists)
macro fixed part (limits)             14.00     7 x 2.0 mW
macro other pins and leakage          1.04      leakage 0.90 mW
clock tree buffers                    2.67      887 buffers
register clock pins (estimate)        3.72      largest idle groups: arbiter eligibility 0.64,
                                                ring control words 0.47, class budgets 0.20
register data                         0.31
logic, hold buffers, spares, latches  1.49
===================================== ========= ==============================================

16.3 Clock gates
----------------

Each SRAM macro takes its clock through a clock gate in its wrapper,
which the macro's chip enable opens. The macro then sees no edge in a
cycle that does not access it, and its read data hold between accesses.
The ungated macro drove unknown read data after such a cycle, so no
reader takes the data there, and the 1.4 testbench, which runs in four
states, passes unchanged. Each wrapper asserts that every access finds
the gate open. The layout sizes each macro's gate to ``ICGx8DC`` and
hangs it in its macro's place in the skew schedule (the skew schedule,
section 10).

The 384 ring control words (``RING_CTRL`` of the 64 rings) take their
clock through one gate, which a write of ``RING_CTRL``, a DMA error of a
ring or the reset opens. These are the only cycles in which a word can
change, so the words are the same as in release 1.4 in every cycle. The
module asserts that no cycle with its gate shut would have changed a
word, and ``make power-rings-equivalence`` proves the gated words equal
to the 1.4 words from the reset on.

Synthesis was also run with its own clock gating on the 1.4 RTL (run
070). It found enables for 219 register bits in 49 sets, left 409 bits in
small sets ungated, and was not taken. The remaining idle groups of
section 16.2 (the arbiter's eligibility registers, the class budgets)
compute their value every cycle, and an enable for them needs a term of
its own on the eligibility loop and in each class, which release 1.5
leaves alone.

16.4 Idle power
---------------

Idle power is measured by the sign-off's power check in the window of the
idle run (``+test=idle``), on the final netlist with extracted wires at
TT, with the configuration ``signoff/massasauga_tas_1ghz_idle.toml``. The
run holds every ring stopped and the register ring quiet while the time
base ticks and both gate lists run through their entries (the
verification plan, section 12.2). The same run and configuration measure
release 1.4 (``-D release=metal_eco``), since both functions are equal.

16.5 Result
-----------

The figures of release 1.5 against its goals and release 1.4 are listed
below (run 078, the sign-off's power check at TT, and ``make
power-idle``). The breakdown of both releases is in run record 068,
section 1.

=================================== =============== =============== ===============
Figure                              Goal            Release 1.4     Release 1.5
=================================== =============== =============== ===============
power of the workload run           at most 38.0 mW 42.2 mW         26.4 mW
idle power                          at most 28.9 mW 41.2 mW         21.8 mW
macro clock pins (workload)                         18.8 mW         3.8 mW
standard cells (workload)                           8.3 mW          7.6 mW
=================================== =============== =============== ===============

Every other target of the grade holds with its margin listed in the
Massasauga-TAS release figures, section 2.
