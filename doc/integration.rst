.. ------------------------------------------------------------------
.. integration.rst   notes for chip integration and software
.. ------------------------------------------------------------------

====================================
Massasauga-TAS integration notes
====================================

1 Placement in the SoC
======================

The SoC places two instances of ``massasauga_tas``, one per USB4 port.
Each sits between the DMA engine to the north and the tunneling adapter to
the south, with the register ring entering on the west edge and leaving on
the east edge, so that chained instances abut ring out to ring in. The
block's supply pins are M8 straps (section 6). Signals use M1 to M7.

2 Clocks and resets
===================

``core_clk`` comes from the SoC PLL at 1 GHz, ``rr_clk`` from the register
ring at 100 MHz and ``tb_clk`` from the router's time-of-day counter at
125 MHz. The three are asynchronous and each enters on the edge of its
interface. At power-up all three resets must be asserted together for at
least 100 ns with the clocks running. Later, each reset may be asserted
alone, for at least four cycles of its own clock. The outcome of each is
given in the Massasauga-TAS interface, section 8.

In scan shift, all three clock ports run at 10 ns in phase from the tester,
with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset
synchronizers, so the reset ports control the flops directly in test.

2.1 Insertion delay
-------------------

The SoC tree must be balanced against the insertion delay of each clock,
from its port to the registers, given below for the final layout of
release 1.5 (run 078, ``arrivals_CORNER.txt`` of the path report,
``make power-paths``). Each arrival is the rising edge at
the register's clock pin, midway between the early and the late path, on
the extracted parasitics. The registers outside the skew groups are listed
as flops, and the groups S1 to S5 are clocked early on purpose
(Massasauga-TAS skew schedule, section 10). Each macro of S1 to S3 takes its
clock through a gate of its own, and S5, the completion-data capture
registers, is planned 32 ps (SS) and 18 ps (FF) ahead of the mean. Each
group is given by the mean of its sinks. Macro arrivals rest on the
typical-only SRAM model only for their pin loads.

============ ============================= ======== ================ ================ ================
Clock        Sinks                         Count    SS (ps)          TT (ps)          FF (ps)
============ ============================= ======== ================ ================ ================
``core_clk`` flops, mean (least to most)   7,396    256.9 (243.2 to  191.0 (179.0 to  153.6 (142.0 to
                                                    284.3)           216.4)           177.4)
``core_clk`` S1, cache macros              4        175.0            129.6            103.5
``core_clk`` S2, ring-context macro        1        194.1            147.3            120.0
``core_clk`` S3, gate-list macros          2        195.8            144.5            115.4
``core_clk`` S4, eligibility registers     577      191.9            143.3            115.7
``core_clk`` S5, completion-data registers 532      229.5            171.1            138.0
``rr_clk``   flops, mean (least to most)   281      246.4 (242.3 to  183.5 (177.5 to  147.4 (139.8 to
                                                    252.9)           190.0)           153.8)
``tb_clk``   flops, mean (least to most)   12       63.7 (63.5 to    45.7 (45.6 to    35.6 (35.5 to
                                                    63.8)            45.8)            35.7)
============ ============================= ======== ================ ================ ================

3 Peer blocks
=============

3.1 DMA engine
--------------

The DMA engine must return the request's tag unchanged with its completion,
and may complete requests in any order. It must hold a completion while
``dma_cpl_ready`` is low. A failed request is completed with
``dma_cpl_error`` high. The full rate with 64 posted rings holds for a round
trip of up to about 500 core cycles.

3.2 Tunneling adapter
---------------------

The adapter must take every descriptor on ``txd_valid``, and it returns
one adapter credit with each ``pkt_done_valid`` report. After a core reset,
when ``txd_active`` rises, it must finish or drop the descriptors it holds
from before the reset and then announce all its free entries with one
``pkt_credit`` cycle each. For the full rate it needs at least
``(T + 6) / 2`` entries, where ``T`` is its latency in core cycles from
``txd_valid`` to ``pkt_done_valid``.

3.3 Port budgets
----------------

The block is signed off with the port budgets below (constraints of the
functional mode). Each delay counts from the clock edge at the register
of that clock whose arrival lies nearest the mean of its registers, so
that the budget follows the block's own insertion delay (section 2.1).
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads
4 fF. An input's maximum delay is the time that the driving block takes
after that edge, and an output's maximum delay is the time that the
receiving block needs before the next edge.

=================== ================================================ ============ ========== ==========
Interface           Ports                                            Clock        Max (ps)   Min (ps)
=================== ================================================ ============ ========== ==========
DMA, inputs         ``dma_req_ready``, ``dma_cpl_valid``,            ``core_clk`` 530        0
                    ``dma_cpl_tag``, ``dma_cpl_data``,
                    ``dma_cpl_error``
DMA, outputs        ``dma_req_valid``, ``dma_req_tag``,              ``core_clk`` 530        0
                    ``dma_req_addr``, ``dma_req_count``,
                    ``dma_cpl_ready``
adapter, outputs    ``txd_valid``, ``txd_ring``, ``txd_class``,      ``core_clk`` 590        0
                    ``txd_desc``, ``txd_active``
adapter, inputs     ``pkt_done_valid``, ``pkt_done_ring``,           ``core_clk`` 640        0
                    ``pkt_done_bytes``, ``pkt_credit``
ring, inputs        ``rr_in_*``                                      ``rr_clk``   4,000      0
ring, outputs       ``rr_out_*``                                     ``rr_clk``   4,000      0
time base           ``tb_tick``                                      ``tb_clk``   3,200      0
resets              ``core_rst_n``, ``rr_rst_n``, ``tb_rst_n``       own clock    one period no hold
scan outputs        ``scan_out``                                     ``core_clk`` 1,000      no hold
=================== ================================================ ============ ========== ==========

In the shift mode every clock runs at 10 ns, ``scan_en`` and
``test_mode`` are held at 1, and every input and output of each clock,
``scan_in`` and ``scan_out`` with ``core_clk``, has a budget of 4,000 ps
maximum and 0 minimum.

The sign-off command picks the reference register for each corner. For
release 1.5 it picked the registers below (run 083). Their own arrivals
were not taken from the path report.

============ ============================================================
Clock        Register (SS, TT, FF)
============ ============================================================
``core_clk`` ``u_schedule.u_time_base.core_time[59]``,
             ``u_schedule.u_gate_control.g_class[6].u_class.shadow0[18]``,
             ``u_regfile.u_classes.g_class[4].high[11]``
``rr_clk``   ``u_ring_node.u_output.rr_out_hop[2]``,
             ``u_ring_node.u_output.rr_out_data[4]`` (TT and FF)
``tb_clk``   ``u_schedule.u_time_base.gray[3]``, ``u_reset_tb.reset``,
             ``u_schedule.u_time_base.running``
============ ============================================================

4 Software
==========

4.1 Bring-up
------------

A typical sequence after reset is:

1. Write ``TICK_NS``, ``LINK_RATE`` and ``GUARD_NS`` for the time base and
   the link.
2. For each ring, write ``BASE_LO`` and then ``BASE_HI``, then ``RING_CTRL``
   with ``ENABLE``, ``CLASS`` and a flipped ``GEN``, then ``DOORBELL`` with
   the tail and ``SIZE_LOG2``.
3. Program each class's shaper registers, or leave ``SHAPER_SEND`` at 0 for
   an unshaped class.
4. Write the pending gate list, then ``SWAP_TIME`` at least one largest
   packet's transmit time ahead, then ``SWAP_CTRL.ARM``.
5. Set ``CTRL.ISSUE_EN``.

4.2 Events
----------

The ring node sends an event frame when an enabled cause bit is newly set.
Software reads ``CAUSE`` and clears the bits it has handled by writing 1 to
them. Several causes can share one event frame.

5 Hand-off views
================

The Makefile builds the views that chip integration takes: the GDS, a LEF
abstract, Liberty views for the slow, typical and fast corners, the routed
netlist, SPEF for each of these corners, and the constraints of both modes.
Their figures rest on typical-only SRAM timing and are estimates where the
SRAM paths bind.

Each view of release 1.0, the make target that builds it and the place
where it lands under ``build/flow`` are given below. Each later release
writes its views under a folder of its own, and those of release 1.5, the
part handed off, are given in section 5.5. ``make signoff`` builds all of
them from a clean checkout. The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C) of the kit's libraries.

=========================== ============ ======================================== ==========================================
View                        Target       File                                     Rests on
=========================== ============ ======================================== ==========================================
GDS                         ``gds``      ``final.gds``                            the kit's cell layouts; the SRAMs are
                                                                                  empty cells of their LEF size
LEF abstract                ``final``    ``views/massasauga_tas.lef``             the final layout, every used layer
                                                                                  obstructed
netlist                     ``final``    ``views/massasauga_tas.v``               the final layout, without fill
constraints, both modes     ``final``    ``views/massasauga_tas_func.sdc``,       the project's constraints, as the router
                                         ``views/massasauga_tas_shift.sdc``       wrote them after the tree
Liberty, each corner        ``views``    ``views/massasauga_tas_CORNER.lib``      the extracted parasitics and the
                                                                                  typical-only SRAM timing (estimates)
SPEF, each corner           ``views``    ``views/massasauga_tas_CORNER.spef``     the kit's single set of extraction rules
=========================== ============ ======================================== ==========================================

Release 1.1 hands over the same views of the ECO layout, under
``build/eco`` (``make eco-gds``, ``eco-views``). Its LEF abstract, pins and
outline equal those of 1.0, since no port changes. Its Liberty views hold
the same arcs as 1.0's, with every delay and constraint within 0.35 ps of
1.0's and the area 3.9 um2 larger (run 032), so a top built on the 1.0
views takes the 1.1 views in their place. The view check passed on them in
run 032.

The timing model names 0.70 V and 25 C whatever its corner, so the view
stage writes the corner's nominal voltage and temperature into each
Liberty header (since run 026).

Each Liberty view comes from a session that loads its corner alone, times
the block on the parasitics extracted from the final layout, and stops
unless every driver of a loaded net has them. The views of every run up to
021 were timed without any wire parasitics, as the extraction was not read
back: their clock-to-output arcs at FF read about 136 ps where the
corrected views of run 022 read 200 to 225 ps, and they must not be used.

5.1 Views against the flat block
--------------------------------

Each Liberty view is compared with the routed block that it stands for
(``make view-check``, Massasauga-TAS own sign-off checks, section 5). At
each corner the block is timed flat on its own parasitics under the
functional constraints, and a top that holds one instance of the view is
timed under the same clocks, port budgets, driving cells and loads, with
the LEF abstract read. The port budgets of the top count from the clock
port, moved by the clock arrival that the flat session finds at the
budgets' reference register, so both sides carry the same budgets. An arc
passes within 2 ps or 2% of its flat value, whichever is larger.

The worst difference of the view against the flat block in run 026 is
given below, in ps, as the view's figure less the flat one. Setup is the
time before the capturing edge by which data must reach the input port,
and hold is the time after that edge for which it must stay, both ahead
of the driving cell and without clock uncertainty. A positive setup or a
negative hold figure means that the view asks for data earlier than the
block does. Every arc is within its tolerance at every corner.

=========================  ========  ========  ========  ========================
Arc                        SS        TT        FF        Worst port
=========================  ========  ========  ========  ========================
input setup                +0.80     +0.72     +0.90     ``dma_cpl_data[16]``
input hold                 -0.97     -0.88     -0.99     ``dma_cpl_data[16]``
clock to output, max       +0.79     +0.76     +0.61     differs by corner
clock to output, min       -0.46     -0.57     -0.29     differs by corner
clock latency, earliest    +0.26     +0.45     +0.45     ``tb_clk``
clock latency, latest      +0.46     +0.51     +0.63     ``tb_clk``
=========================  ========  ========  ========  ========================

The fast view agrees with the flat block at FF as closely as the others
at their corners, so no view carries another corner's clock-to-output
arcs. The 669 pins of the abstract, with 678 shapes, match the layout in
layer, edge and position.

On the layout of run 023, four inputs lay outside the tolerance at
every corner, as listed below. Each had a port net of 70 to 80 um ahead
of its first cell, a buffer that the timing-driven placement had put
near its load and that the port buffering then left alone. The view
lumps that wire into the pin capacitance, so the top's driving cell saw
all of it, while in the block the wire's resistance shields part of it.
The view was therefore pessimistic for setup and up to 7.5 ps optimistic
for hold on these inputs. Since run 026 the placement puts each port's
buffer at its pin and keeps the port net from repair, and the farthest
input cell lies 22 um from its pin (the completion data, whose pins lie
over the cache macros).

=======================  =========  ========================  ========================
Input (run 023)          Pin load   Setup, SS / TT / FF       Hold, SS / TT / FF
                         (fF)       (ps)                      (ps)
=======================  =========  ========================  ========================
``rr_in_addr[13]``       17.3       +6.30 / +7.47 / +6.93     -7.47 / -7.23 / -6.18
``rr_in_addr[15]``       15.7       +2.88 / +3.17 / +4.37     -3.40 / -3.60 / -3.83
``rr_in_addr[2]``        15.2       +3.06 / +3.16 / +3.62     -3.68 / -3.79 / -4.04
``dma_cpl_data[175]``    10.8       +2.24 / +2.17 / +2.06     -1.93 / -2.38 / -2.12
=======================  =========  ========================  ========================

The resets and the scan outputs are bounded without clock latency
(section 3.3). The timing model writes every arc from the clock pin with
the block's clock latency in it, so the views as first written gave a
top the reset bounds looser and the scan-output bounds tighter than the
block by that latency. The view stage now moves each row of these
tables by the clock arrival at the arc's register for that row's clock
slew (``flow/views.tcl``). The worst differences before and after, on the
layout of run 023, are given below, in ps. In run 026 the moved arcs
agree within 0.56 ps.

=====================  ================  ========  ========  ========
Ports                  Views             SS        TT        FF
=====================  ================  ========  ========  ========
resets, setup          as written        -237.52   -179.15   -144.92
resets, setup          moved             +0.20     +0.16     +0.12
scan outputs, max      as written        +277.71   +206.08   +165.61
scan outputs, max      moved             +0.43     +0.33     +0.33
=====================  ================  ========  ========  ========

A top must bound these ports as the block does, with
``-ignore_clock_latency``. Their arcs serve the functional mode only, and
the scan outputs' arcs, which hold no clock latency, cannot time the
shift mode.

The view's clock-to-output arcs and its clock-tree figures are nominal,
and a top's derates act on them as on its own cells. The setup and hold
arcs already hold the block's derates (0.95 early and 1.05 late, 0.90 and
1.10 on the SRAMs), which a top's derates leave unchanged. The latency
above is therefore compared without derates. With them, the block's
latest ``core_clk`` arrival at SS is 293.4 ps, 14 ps over the view's
279.6 ps (run 026).

The following were not compared.

* The shift mode, for which releases 1.0 to 1.2 write no view (section 5.3).
* Paths other than the worst one of each port, and rise and fall apart.
* Output slack. The block's output budgets share clock tree with their
  reference register and gain clock reconvergence credit (9 ps on
  ``dma_req_valid`` at SS), which a top cannot have, so outputs are
  compared by their arrival.
* Pin capacitance other than as the load of the driving cells, the
  Liberty limits, and the pulse width and period arcs of the clocks.
* The abstract's obstructions, compared from release 1.3 on (section 5.3),
  and the netlist and SPEF views.
* ``scan_en``, ``scan_in`` and ``test_mode``, which the functional mode
  holds at 0 and which have no arcs.

No worst port path of run 026 passes an SRAM. Only the earliest
``core_clk`` latency ends at an SRAM clock pin, and it is an estimate.

5.2 The 1 GHz grade
-------------------

Release 1.2 hands over the same set of views of the grade's layout, under
``build/grade`` (``make grade-gds``, ``grade-views``). Its outline, supply
pins and every signal pin equal those of release 1.0, and its LEF pins
are compared with 1.0's by ``make grade-lef-pins`` (669 pins equal in run
046), so the grade takes the place of the 850 MHz part. Every port budget
keeps its value in nanoseconds, so the neighbours need no change. Its
Liberty views carry the grade's own arcs and a core period of 1.000 ns in
their SDC. The worst difference of the grade's views against its flat
block (run 046) is given below, in ps, as in section 5.1.

=========================  ========  ========  ========
Arc                        SS        TT        FF
=========================  ========  ========  ========
input setup                +0.88     +0.86     +0.89
input hold                 -0.77     -0.95     -0.82
clock to output, max       +0.64     +0.62     +0.55
clock to output, min       -0.63     -0.75     -0.31
clock latency, earliest    +0.21     +0.41     +0.41
clock latency, latest      +0.39     +0.47     +0.52
=========================  ========  ========  ========

The core insertion delay of the grade is 289 ps at SS and 172 ps at FF
(the target check), against 293 and 178 ps for release 1.0, so a top
balanced to the 1.0 views sees the grade's registers a few ps early. Its
power at the sustained workload at TT is 41.4 mW, of which 0.98 mW is
leakage and 33.8 mW lies in the SRAM macros (an estimate), against
37.5 mW and 0.94 mW for release 1.1. Its static drop is 1.14% on VDD and
1.06% on VSS.

5.3 Release 1.3
---------------

Release 1.3 hands over the views of the spare-cell layout under
``build/spares`` (``make spares-gds``, ``spares-views``). Two of them
differ in kind from those of release 1.2.

The LEF abstract obstructs M8 only over the block's own M8 metal, which
is the set of 11 supply straps (section 6), so the SoC router can use the
M8 tracks between them. Every other layer keeps its obstruction over the
whole outline, as in the earlier releases. This abstract is written by
the view stage in place of the one of the final stage.

A Liberty view of the shift mode is written at each corner, in a session
of its own, beside the functional view. It is timed under the shift
constraints (section 3.3), so ``scan_in`` and the hold of the resets
have arcs in it, and it uses the parasitics that the functional session
of the same corner extracted. The shift constraints bound no port without
clock latency, so none of its tables is moved. The views that are new in
release 1.3 are listed below.

=============================== ============================================
View                            File
=============================== ============================================
LEF abstract, M8 over the metal ``views/massasauga_tas.lef``
Liberty, shift mode             ``views/massasauga_tas_shift_CORNER.lib``
slack under the shift view's    ``views/slack_shift_CORNER.rpt``
constraints
=============================== ============================================

The view check (section 5.1) compares the views of each mode with the
flat block timed in that mode, with the same tolerance. It also compares
the abstract with the GDS. The M8 obstructions must cover exactly the M8
metal of the GDS, and the metal of every other layer must lie under an
obstruction or a pin. Every pin of the abstract must equal the GDS pin
shapes of its name in layer and position. The abstract of release 1.2
fails this comparison, because its M8 obstruction covers 11,493 um2
beyond the straps.

The view check passed in both modes on the release 1.3 layout (final
DEF md5 ``17d52c48f14fd079791e8d41242ce1ae``). Its worst differences are
given below, in ps, as in section 5.1. The same ports bind in both modes,
so the figures of the shift mode equal those of the functional mode. The
arcs that only the shift mode times (``scan_in``, the minimum of
``scan_out`` and the hold of the resets) agree within 0.5 ps. The 11 M8
obstructions of the abstract equal the M8 metal of the GDS, and its 669
pins, with 678 shapes, equal the pins of the GDS.

=========================  ========  ========  ========
Arc, either mode           SS        TT        FF
=========================  ========  ========  ========
input setup                +1.11     +1.29     +1.21
input hold                 -1.28     -1.14     -1.34
clock to output, max       +0.69     +0.73     +0.59
clock to output, min       -0.43     -0.60     -0.28
clock latency, earliest    +0.19     +0.40     +0.40
clock latency, latest      +0.38     +0.46     +0.51
=========================  ========  ========  ========

The netlist and SPEF views are still not compared, and the obstructions
below M8 are checked only for covering the metal.

5.4 Forms of the routed design
------------------------------

The routed design is handed over in three forms, listed below. The DEF
and the GDS can be read by any tool of their format. The database can be
read only by the router of the version given in the Massasauga-TAS tool
setup, section 1 (0.25.0). Its schema revision is 0.139, and OpenROAD
26Q2, which reads revisions up to 0.129, stops on it.

======================= ============================================ =======================================
Form                    Files                                        Readers
======================= ============================================ =======================================
DEF with its LEFs       ``final.def``, the kit's technology LEF, the any DEF 5.8 reader
                        cell LEFs of the L, R and SL flavours and
                        the LEFs of ``fakeram7_128x64`` and
                        ``fakeram7_256x32``
GDS                     ``final.gds``                                any GDSII reader
database                ``final.odb``                                the router, 0.25.0
======================= ============================================ =======================================

Each form of the release 1.2 layout (run 046, DEF md5
``e404b3af9ef2ac2bc95797b7276533b0``) was read back as given below.

=========== =============================================================================
Form        Read-back
=========== =============================================================================
DEF         OpenROAD 26Q2 read it with the LEFs above (229,296 components, 49,193 nets,
            2 special nets, 669 pins) and wrote it back equal to ``final.def`` byte for
            byte.
GDS         KLayout 0.30.8 and its Python module 0.30.12 read it (top cell
            ``massasauga_tas``, 255 cells, 265.464 by 60.75 um). It equals, cell by
            cell, a new merge of ``final.def`` with the kit's cell layouts
            (``scripts/gds_merge.py``, compared with KLayout's layout comparison).
database    The router read it (229,296 instances, all placed, 49,195 nets, 669 pins)
            and wrote a DEF equal to ``final.def`` byte for byte. OpenROAD 26Q2 refused
            it with ``incompatible database schema revision 0.139 > 0.129``.
=========== =============================================================================

The same read-backs were made on the release 1.3 layout (DEF md5
``17d52c48f14fd079791e8d41242ce1ae``, 224,292 components, 53,201 nets and
669 pins) with the same results. Both DEFs written back equal
``final.def``, the GDS equals a new merge of the DEF, and OpenROAD 26Q2
refused the database with the same message. OpenROAD 26Q2 also read the
abstract of release 1.3 and found its 669 pins and 11 M8 obstructions.

5.5 Releases 1.4 and 1.5
------------------------

Release 1.5 hands over the views of its layout under ``build/power``, and
release 1.4 those of its metal-only layout under ``build/metal_eco``. Both
sets hold the kinds of release 1.3 (section 5.3), with the abstract that
obstructs M8 only over the straps and a shift-mode Liberty view beside the
functional one at each corner. The views, the make targets of each release
and the files under its folder are listed below.

=============================== ======================== ==========================================
View                            Targets (1.5, 1.4)       File
=============================== ======================== ==========================================
GDS                             ``power-gds``,           ``final.gds``
                                ``metal-gds``
LEF abstract, M8 over the metal ``power-views``,         ``views/massasauga_tas.lef``
                                ``metal-views``
netlist                         ``power-final``,         ``views/massasauga_tas.v``
                                ``metal-final``
constraints, both modes         ``power-final``,         ``views/massasauga_tas_func.sdc``,
                                ``metal-final``          ``views/massasauga_tas_shift.sdc``
Liberty, functional mode        ``power-views``,         ``views/massasauga_tas_CORNER.lib``
                                ``metal-views``
Liberty, shift mode             ``power-views``,         ``views/massasauga_tas_shift_CORNER.lib``
                                ``metal-views``
SPEF, each corner               ``power-views``,         ``views/massasauga_tas_CORNER.spef``
                                ``metal-views``
=============================== ======================== ==========================================

The view check passed in both modes on the release 1.5 layout in run 078,
with the abstract compared with the GDS and a worst difference of 1.13 ps
against the flat block. Its 669 LEF pins equal those of release 1.0.

6 Supplies and routing
======================

The block has one supply, ``VDD`` at the core voltage, and ``VSS``. Its
supply pins are horizontal M8 straps across the whole width, listed
below. The SoC grid joins them from M9 with vias.

======= ===== ============ ============ ===================================== ==================
Net     Layer Width (um)   Pitch (um)   Centre lines, y (um)                  x (um)
======= ===== ============ ============ ===================================== ==================
VDD     M8    1.6          10.8         5.68, 16.48, 27.28, 38.08, 48.88      1.08 to 264.384
VSS     M8    1.6          10.8         3.08, 13.88, 24.68, 35.48, 46.28,     1.08 to 264.384
                                        57.08
======= ===== ============ ============ ===================================== ==================

Inside the block the grid has M1 and M2 rails on every row, M5 and M6
straps at 5.4 um, M7 straps at 10.8 um that join M6 to M8, and the M8
pins. Signals are routed on M2 to M7, with the cell pins on M1, and the
clock trees on M4 to M7. The pins of the signal ports are on M5 on the north
and south edges and on M4 on the west and east edges. The SRAM macros lie inside
the block with a 2 um halo of their own.

The SoC may route on M9 over the block. The layout leaves M8 free between
the supply straps. Up to release 1.2 the LEF abstract obstructs M1 to M8
over the whole outline, so a router that reads it will not use those
tracks. The abstract of release 1.3 obstructs M8 only over the straps
(section 5.3). The block asks for no keep-out beyond its outline.

7 Power
=======

The power of the block at the sustained workload of the testbench (64
rings, ``core_clk`` at 1.000 ns, ``rr_clk`` at 10 ns and ``tb_clk`` at
8 ns), at TT, from the activity of that run on the final layout of release
1.5, is given below (sign-off, run 078, by kind as ``make power-breakdown``
gives it). The SRAM power rests on the typical SRAM model and the fixed
2.0 mW a macro of the specification's limits, and is an estimate.

============================================== ===========
Part                                           Power (mW)
============================================== ===========
SRAM macros, clock pins                        3.82
SRAM macros, other pins, leakage, fixed part   14.99
clock tree buffers and clock gates             2.53
registers                                      3.56
logic, hold buffers, spares, latches           1.53
total, leakage 0.97 included                   26.4
============================================== ===========

The block's own static drop, with ideal supplies on every M8 pin and each
SRAM at 2 mW, is 0.74% on ``VDD`` and 0.69% on ``VSS`` in run 078. The
specification allows 3% per rail in all, so the SoC grid's own drop to the
block's pins must stay under 2.26% on ``VDD`` and 2.31% on ``VSS``. The
drop is static only.

8 Scan
======

Full scan uses 12 chains of 724 or 725 flops, 8,690 flops in all, from
``scan_in[11:0]`` on the west edge to ``scan_out[11:0]`` on the east
edge. Every chain starts and ends on a ``core_clk`` flop, and a lockup
latch (``DLLx1``, on the launching clock) sits wherever it changes clock,
as listed below. The scan flops have only an inverted output, so a
chain inverts once per flop (run 026, ``make scan-sim``).

======== ====== ========= ==================================================
Chain    Flops  Lockups   Clocks along the chain
======== ====== ========= ==================================================
0, 1     725    4 each    core, ring, core, ring, core
2 to 6   724    4 each    core, ring, core, ring, core
7        724    6         core, ring, core, time base, core, ring, core
8        724    8         core, ring, core, time base, core, time base,
                          core, time base, core
9        724    4         core, ring, core, time base, core
10, 11   724    2 each    core, ring, core
======== ====== ========= ==================================================

In release 1.1 chains 4, 5 and 7 gain one flop each (``cause_enable[3]``,
``cause[3]`` and ``event_causes[3]``), so chains 0, 1, 4, 5 and 7 hold 725
flops and the others 724, 8,693 in all, with the lockup latches of 1.0
(run 032, ``make scan-sim`` on the ECO layout).

In shift, ``scan_en`` and ``test_mode`` are held at 1 and all three clocks
run at 10 ns (100 MHz) in phase. The reset synchronizer flops and the
first stage of each two-flop synchronizer stand on no chain. In the
functional mode ``scan_en``, ``test_mode`` and ``scan_in`` must be held at
0, and ``scan_out`` carries no function.
