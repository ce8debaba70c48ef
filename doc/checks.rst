.. ------------------------------------------------------------------
.. checks.rst   the project's own sign-off checks
.. ------------------------------------------------------------------

==================================
Massasauga-TAS own sign-off checks
==================================

1 Design
========

Massasauga-TAS is signed off by the installed ``signoff`` command and by
four checks of the project's own, which cover what the command does not
measure: a shift of every scan chain, a four-state run of the resets, the
targets of the specification that no sign-off check reads, and the
hand-off views against the block they stand for. Each check
is a make target, reads the layout and the reports as they stand and never
rebuilds them. A check that finds no input, cannot parse one or sees its
simulator or timer stop fails as not run.

The checks are listed below.

===================  ==========================================  =================================
Target               Checks                                      Input
===================  ==========================================  =================================
``scan-sim``         every chain shifts exactly, lockup latches  latest layout database, chain
                     where a chain changes clock                 report of the placement log
``xprop-sim``        no control output unknown after reset       RTL and synthesized netlist
``check-targets``    utilization, clock tree, skew schedule,     floorplan and final DEF,
                     hold buffers, SLVT share                    clock arrivals at each corner
``view-check``       every port arc, the clock latency and the   final database and parasitics,
                     pins of each view against the flat block    views of each corner
===================  ==========================================  =================================

The same four checks judge the release 1.1 ECO layout. ``make signoff``
runs them a second time with the ECO's folder, the patched design file and
its synthesized netlist, with the ECO database and the chain report of the
ECO log (``make eco-own-checks``).

The 1 GHz grade runs the four checks in its own folder (``make
grade-check-targets`` and so on), with the target check reading the
grade's offsets from the skew schedule document, section 8.2
(``--schedule-section``). Two more checks hold the grade to the place of
release 1.0 in the chip, as listed below.

========================= ========================================== =================================
Target                    Checks                                     Input
========================= ========================================== =================================
``grade-lef-pins``        every pin of the grade's LEF view has the  the LEF views of the grade and of
                          direction, use, layers and rectangles of   release 1.0
                          the 1.0 view, and the size is the same
``grade-check-floorplan`` outline, rows, macro places and every pin  the grade's placed DEF and the
                          equal those of the 1.0 floorplan, besides  1.0 floorplan DEF
                          the chain and pin checks of the placement
========================= ========================================== =================================

Each fails on a bad case: ``make lef-pins-selftest`` moves one pin of a
small view by one track, and ``make check-floorplan-selftest`` compares
the bad floorplan case with a reference whose outline, rows, one macro and
one pin differ. Both run in CI.

Release 1.3 runs the grade's six checks in ``build/spares`` (``make
spares-check-targets`` and so on), with the offsets of the skew schedule
document, section 9.1, views and a view check in both modes and an
abstract compared with the GDS (section 5), and the spare check of
section 7. Its spare flops are off the scan chains by plan, so the scan
shift and the floorplan check take their name pattern (``spare_*``) and
fail if such a flop lies on a chain or if any other scan flop is on none.

Each check prints one line for each target, with the key first and the
figure after it. That line is the row that ``signoff/pending`` takes while
the target is missed (for example ``hold_buffer_area  9.1% of cell area``).
Each check also has a target with the suffix ``-selftest``, which runs it
on the bad cases of ``tests/cases`` and fails unless every case fails as
expected.

2 Scan shift
============

2.1 Run
-------

The netlist is written from the latest database of the flow (placement,
clock tree or final), so that the chains are checked as stitched and as
buffered later. The cells are modelled from their Liberty functions, and
the clock gates by ``sim/cells/clock_gates.sv``, which opens each gate on
``SE``. The bench ``sim/scan_shift_tb.sv`` holds the shift mode below.

==========================================  ==================================
Signal                                      Value
==========================================  ==================================
``core_clk``, ``rr_clk``, ``tb_clk``        one 10 ns clock, in phase
``scan_en``, ``test_mode``                  1
``core_rst_n``, ``rr_rst_n``, ``tb_rst_n``  1 (inactive)
other inputs                                0
``scan_in[11:0]``                           a separate 32-bit maximal-length
                                            sequence on each chain
==========================================  ==================================

The shift lasts twice the longest chain plus 64 cycles. The bench records
each ``scan_out`` at the falling edge before it drives the next input
bit.

2.2 Pass rule
-------------

A chain of ``L`` flops passes when, from cycle ``L`` to the end, its
output equals its input of ``L`` cycles before, inverted when ``L`` is
odd, because every SDFH flop has only ``QN``. An unknown bit fails. The
chains are also traced in the netlist from ``scan_out`` back to
``scan_in``, through buffers, inverters and lockup latches. The trace must
agree with the flow's chain report in the placement log: the same number
of chains, flops and lockup latches, and each chain of a reported length.
Every scan flop must lie on exactly one chain, and wherever two
neighbouring flops have different clock ports, a lockup latch clocked
like the first of them must sit between them. The check lists every
lockup latch with the clocks on each side.

2.3 Bad cases
-------------

Each case below changes a copy of the database before the netlist is
written.

=========================  ==========================================  ===================================
Case                       Change                                      Expected failure
=========================  ==========================================  ===================================
``scan_gate_closed``       the first clock gate by name has ``ENA``    chains behind the gate give
                           and ``SE`` tied low                         unknown bits
``scan_inverted_link``     an inverter ahead of the last flop of       chain 5 follows its input at the
                           chain 5                                     right delay but not inverted
``scan_missing_lockup``    the first lockup latch by name removed      trace finds a change of clock
                                                                       without a latch, and 53 latches
=========================  ==========================================  ===================================

2.4 Not checked
---------------

The run has no delays, so it shows the order of the chains and not their
timing, which the sign-off shift mode covers. Capture, fault coverage
and the reset ports in test mode are not exercised.

3 Four-state reset run
======================

3.1 Run
-------

The bench ``sim/xprop_tb.sv`` starts every register and memory at X,
holds every input but the clocks and resets at 0, and runs the three
clocks at their functional periods. It runs on the RTL and on the
synthesized netlist, the latter with the kit's Verilog cell models. The
reset sequence is given below.

=====================  ==========  ==========================================
Phase                  Start (ns)  Resets
=====================  ==========  ==========================================
power-up reset         0           all three asserted together
after power-up reset   200         all released
core reset             600         ``core_rst_n`` asserted for 20 cycles
ring reset             1023.5      ``rr_rst_n`` asserted for 20 cycles
time-base reset        1623.5      ``tb_rst_n`` asserted for 20 cycles
end                    2183.5
=====================  ==========  ==========================================

3.2 Pass rule
-------------

From 160 ns, 16 cycles of the slowest clock into the power-up reset, to
the end, every control output is sampled at each falling edge of
``core_clk`` and must be 0 or 1. The control outputs are every output
port but the payloads that a valid qualifies (``txd_desc``, ``txd_ring``,
``txd_class``, ``dma_req_addr``, ``dma_req_tag``, ``dma_req_count`` and
``rr_out_data``), taken from the top module's port list, and the bench must
sample exactly these.

=====================  ==============================================
Clock domain           Control outputs
=====================  ==============================================
``core_clk``           ``dma_req_valid``, ``dma_cpl_ready``,
                       ``txd_valid``, ``txd_active``
``rr_clk``             ``rr_out_valid``, ``rr_out_kind``,
                       ``rr_out_hop``, ``rr_out_tag``, ``rr_out_addr``,
                       ``rr_out_status``
scan                   ``scan_out``
=====================  ==============================================

The check prints, for every port, the samples that were unknown and the
first of them with its phase. An assertion of the RTL that fails ends the
simulator with an error, which the check reads as not run.

3.3 Bad case
------------

The case ``xprop_payload_unreset`` patches a copy of the RTL so that the
ring output stage no longer loads its payload in reset. ``rr_out_kind``,
``rr_out_hop``, ``rr_out_tag``, ``rr_out_addr`` and ``rr_out_status`` must
then be reported unknown.

3.4 Not checked
---------------

The inputs stay idle, so unknown values that only traffic would carry to
an output are not found, and the data buses are not judged. Resets in
mid-traffic are left to the testbench.

4 Targets
=========

4.1 Targets and figures
-----------------------

Each target of the specification that ``signoff`` does not measure is
checked at the stage given below. A target whose input does not exist yet
fails as not run, with the reason.

=====================  ===========================  ==================  =====================
Key                    Figure                       Limit               Stage
=====================  ===========================  ==================  =====================
utilization_start      cell and macro area over     54% within 1        floorplan
                       the core                     point
clock_insertion        latest late arrival at a     at most 350 ps      final, clock tree
                       ``core_clk`` sink                                built
clock_skew             spread of the flops without  at most 80 ps       final
                       an offset, each corner
skew_offset_S1 to S4   worst member's offset from   within 20 ps        final
                       plan, each corner
hold_buffer_area       hold buffer area over cell   under 8%            final
                       area
hold_buffer_classes    hold buffer area of each     budget of each      final, path report
                       cause over cell area         cause
slvt_share             SLVT cells over all cells    at most 25%         final
=====================  ===========================  ==================  =====================

The utilization at start takes the synthesized cells and the macros, at
their LEF sizes, over the core that the rows of the floorplan span. Cell
area counts every standard cell but taps, fill and decap. Hold buffers are
the cells that the router's hold repair names ``hold`` and a number. A
final layout without such cells fails as not run, because the repair's
cells cannot then be told apart.

The causes of the hold buffers come from the path report of the final
layout (``make paths``, ``hold_classes_fast.txt``), which classes each
buffer by the worst hold path through it at FF in either mode: a scan
input or lockup latch at its end, a path of ``rr_clk`` (register ring), a
port at either end, a start in a skew group and an end outside it (that
group's losing side), a path between clocks (crossing), or none of these
(other). The budgets are those of the specification (section 10.3), and
the losing sides of the four groups share one. The check fails as not
run when the report is missing, has a class without a budget or a line
it cannot read, or when its count or area differs from the hold buffers
of the final layout, so that a report of another layout is not taken.

4.2 Clock arrivals
------------------

``flow/clock_arrivals.tcl`` reads the final DEF, the Liberty files of
both corners and the functional constraints, with clocks propagated and
the constraints read as after the clock tree. It takes parasitics from a
SPEF where one is given, else extracts a routed layout, else estimates
from the placement, and names the source in its dump. For every register
and macro clock pin and both corners it writes the early and the late
rising arrival. It first tests the tree: while ``core_clk`` still drives
registers directly, it writes no arrivals and the clock targets fail as
not run.

The flop mean at each corner is the mean of the midpoints between early
and late arrival over the ``core_clk`` flops outside the scheduled groups.
Skew is the spread of the same midpoints. Insertion delay is the latest
late arrival at any ``core_clk`` sink, lockup latches and macros included.
Each member of a group has its offset as its midpoint less the flop mean.

4.3 Skew schedule
-----------------

The members of each group are the instances that match its patterns in
``skew_groups`` of the flow settings. The planned SS and FF offsets come
from the table of the Massasauga-TAS skew schedule, which must have a
``Group`` column with the rows ``S1`` to ``S4`` and one column each whose
heading holds ``SS`` or ``FF`` and not ``measured``. Until that document
exists, the values of ``skew_groups`` are taken, with a note. Where both
exist and differ, the group fails. For each group, the check lists the
three worst setup paths at SS that its sinks launch (the paths that the
early clock serves) and the three that they capture (the paths that lose
the time).

4.4 Bad cases
-------------

Each case below holds only the inputs of the targets that it spoils, so
the other targets print as not run.

=======================  ============================================  ====================
Case                     Input                                         Fails
=======================  ============================================  ====================
targets_utilization      ten gates on a core of four short rows        utilization_start
targets_insertion        arrivals 70 ps later at SS                    clock_insertion
targets_skew             one flop 100 ps early at SS                   clock_skew
targets_offset           ring-context macro 30 ps late at FF           skew_offset_S2
targets_no_tree          dump of a layout without a clock tree         clock targets, not
                                                                       run
targets_hold_area        hold buffers at 11% of cell area              hold_buffer_area
targets_slvt             SLVT cells at 39% of the count                slvt_share
targets_hold_classes     one scan hold buffer, 2.3% of cell area       hold_buffer_classes
=======================  ============================================  ====================

4.5 Not checked
---------------

Timing of the data paths, clock slew and port skew belong to the sign-off
command. The figures rest on the typical-only SRAM views and on placement
estimates wherever the dump names no SPEF or extraction.

5 Hand-off views
================

5.1 Sessions
------------

``flow/view_check.tcl`` runs two sessions at each corner, each with that
corner alone. The flat session reads the final database, the functional
constraints as they are and the final SPEF, which it reads after the
scene is defined because the router leaves parasitics read earlier
unused. It notes each port budget as the constraints set it, with its
reference register, and measures that register's early and late rising
clock arrival. The top session reads the technology and cell LEFs, the
view's LEF abstract, the cell Liberty of the corner and the view, and a
netlist that ``scripts/view_check.py`` writes from the view's pins, with
one instance of the view and every port wired to a top port. It reads
the same functional constraints. No register stands behind its clocks,
so each budget counts from the clock port and is moved by the flat
session's arrival. Input maxima take the late arrival and input minima
the early one, while output maxima give up the early arrival and output
minima the late one, as the flat timing counts them.

For every port each session writes the worst path's figures below. Ports
that the constraints hold constant are written as such, and the clock
ports are judged by their latency.

=====================  ===================================================
Figure                 Definition
=====================  ===================================================
input setup            capturing edge less uncertainty, budget arrival and
                       slack, or the bound less budget arrival and slack
                       for a ``set_max_delay`` path
input hold             budget arrival less slack, uncertainty and the
                       capturing edge
clock to output        arrival at the output port, max and min
clock latency          earliest and latest rising arrival at the
                       registers, without derates, in the block, and in
                       the top the arrival at the view's clock pin plus
                       the view's clock-tree delay at that pin's slew
pins                   layer and rectangle of every shape, from the
                       layout's ports and from the abstract
=====================  ===================================================

5.2 Pass rule
-------------

Each figure of the view must lie within 2 ps or 2% of the flat figure,
whichever is larger. The budgets of each input must be equal on both
sides. Every port must have the same arcs on both sides, and a port that
is not held constant must have at least one. Each pin must have the same
shapes in the abstract as in the layout, on the same layer and edge and
at the same position to 0.5 nm, and the outlines must agree. A figure
whose flat path passes an SRAM, or whose latency ends at an SRAM clock
pin, is marked as an estimate. For each arc outside the tolerance, the
check names a cause: a bound without clock latency, a driving cell whose
delay differs because the view lumps the port net into the pin load, or
else the view's arc itself. A session that stops leaves its result
without the end line, and a missing file, a line that does not parse or
a view without a clock-tree figure fails the corner as not run.

5.3 Bad cases
-------------

Each case below spoils a copy of the typical view, and the check runs
both sessions on it at TT.

=======================  ============================================  =====================================
Case                     Change                                        Expected failure
=======================  ============================================  =====================================
``views_arc_shift``      20 ps added to every clock-to-output delay    ``txd_valid``, max and min clock to
                         of ``txd_valid``                              output
``views_pin_moved``      ``tb_tick`` moved 0.288 um north in the       pin ``tb_tick``, position
                         abstract
``views_pin_dropped``    ``tb_tick`` left out of the Liberty view      ``tb_tick`` on one side only
=======================  ============================================  =====================================

5.4 Not checked
---------------

Releases 1.0 to 1.2 have functional views only. Each port is judged by its worst
path, with rise and fall together. Outputs are compared by arrival, not
slack, because the block's output budgets gain clock reconvergence credit
that a top cannot have. Liberty limits, clock pulse width and period
arcs and the netlist and SPEF views are not compared. In release 1.3 the
abstract's M8 obstructions must equal the GDS metal on M8, and the metal
of every other layer must lie under an obstruction or a pin, which the
whole-outline obstructions below M8 always meet, so they are not
compared in shape.

5.5 Release 1.3
---------------

Release 1.3 writes a shift-mode Liberty view at each corner beside the
functional one, each in a session of its own corner and mode, and the
check times the flat block and the top in each mode. ``scripts/view_check.py
abstract`` reads the GDS with KLayout and compares the abstract's
outline, M8 obstructions and pin shapes with it. The cases
``views_shift_arc_shift`` (20 ps on ``txd_valid`` in the shift view),
``views_abstract_m8_moved`` (one M8 obstruction moved 1.08 um) and
``views_abstract_pin_moved`` (``tb_tick`` moved 0.288 um) fail as
expected.

6 Checks inside the flow
========================

Besides the four checks above, the layout stages stop on a fault that
would make their own results meaningless. ``make ci-flow-selftest`` runs
each on a spoilt input (``flow/checks_selftest.tcl``) and fails unless
each stops.

=======================  ============================================  ==============================
Check                    Stops when                                    Spoilt input
=======================  ============================================  ==============================
``check_endpoints``      an endpoint is untimed in a mode              constraints without an output
                                                                       delay on ``txd_valid``
``check_parasitics``     a driver of a loaded net has no parasitics    the placed layout, no
                         from a file (after routing, in the ECO, the   parasitics file read
                         final stage and each timing view)
``check_macros``         a macro is not fixed, leaves the core, is     one macro moved onto another
                         off the manufacturing grid or overlaps one
``check_supplies``       a supply pin is unconnected or the grid is    one cell's supply pins
                         open                                          disconnected
=======================  ============================================  ==============================


7 Spare check
=============

7.1 Run
-------

``make spares-spare-check`` writes, in a router session on the final
database (``flow/spare_report.tcl``), every spare and tie cell with its
master, place, placement status, do-not-touch flag and the net and other
pins of each pin, and every register with its place and clock port.
``scripts/check_spares.py`` judges that report against the plan in
``flow/settings_spares.tcl`` and the island list of the placement stage.

7.2 Pass rule
-------------

Each island must hold the plan's count of each kind, in the planned
master, placed firm, with every spare, tie cell and tie net marked
do-not-touch. Every spare input must be on a tie net of its own island,
driven by a tie cell alone, each tie driving at most the planned count,
except the clock pin of a spare flop, which must be on its island's
clock. No spare output may drive anything, and no net may be named like a
cell. Every register must lie within ``spare_reach`` (36 um, Manhattan,
cell origin to cell origin) of a spare of each kind of the unit islands,
and every register of a slow domain within that distance of each kind of
its domain's islands. The check prints the count, area and worst
distance of each kind by domain. A report that ends without its end
line, a plan that does not parse or a missing file fails as not run.

7.3 Bad cases
-------------

``make spares-spare-check-selftest`` spoils copies of the report, plan
and island list of the layout in nine ways (a missing kind, a far
register, a loaded output, a missing flag, a tie shared by two islands, a
flop on another clock, a net named like a cell, a plan that does not
parse and a report cut short). Each must fail with its complaint, and no
complaint of a case may appear on the unspoilt copy.

7.4 Not checked
---------------

The check measures distance in a straight Manhattan line, not along
free routing tracks. Whether a spare is fast enough for a given fix is
left to the timing of that fix.
