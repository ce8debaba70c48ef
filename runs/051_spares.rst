.. ------------------------------------------------------------------
.. 051_spares.rst   release 1.3 runs, spare cells and review fixes
.. ------------------------------------------------------------------

==============================================
Runs 051 to 061: release 1.3, spare cells
==============================================

1 Summary
=========

Release 1.3 is the 1 GHz grade laid out again with spare cells
(specification, section 14). The layout of run 055 carries 1,112 spares
and 360 tie cells in 44 islands, 2.2% of the cell area, and every
register lies within 28.2 um of a spare of each kind, against the planned
36 um. Its sign-off (run 058) passed every check of the configuration
that applies. Every run used 8 threads unless noted, on the same
machine, and the grade's final DEF came out unchanged (``e404b3af``) from
the flow with the 1.3 changes in place.

2 Spare stage
=============

Run 051 took the spare stage through placement in three attempts. The
first stopped because an island's tile centre lay under the routing band
of the gate lists, so an island now goes to the register nearest the
centre where the centre is covered. The second failed the placement check
with 186 overlaps, because rows cut by the macros give several segments
at one height, and the stage walked the segments instead of the heights.
The third stopped on the flow's endpoint check with 50 unclocked register
pins, the spare flops, whose clock pins were tied; the spare flops were
then hung on their domain's clock (specification, section 14.6).

Run 052 was the first whole layout with spares. It ran with the grade's
separate hold session up to the tree and with the later stages already
reading their constraints after their parasitics, so its figures mix the
two flows: setup +16.1 ps (SS), hold +5.2 ps (FF), 3,017 hold buffers
(3.27% of cell area).

3 Scheduled entry gates
=======================

Run 053 added the group S5 of the two entry clock gates. In the first
attempt the gates left the clock with the other scheduled sinks while the
trees were built, so no tree was built behind them, and their 532
registers were reached at 1,220 ps through one gate output. The second
attempt kept the tree builder off the new branch, with the same result,
which showed the cause. A scheduled clock gate now stays on the clock
while the trees are built and moves to its branch afterwards, and its
offset is measured at its registers. Both runs were stopped after the
tree stage.

Run 054 placed S5 at -20 ps (SS) and -12 ps (FF). The registers landed
within 1.2 ps of plan, and the port hold buffers came to 787 (0.87%),
not fewer than the grade's 760. The plan of the spares was reviewed on
this layout (design review, section 5.2).

4 Release layout
================

Run 055 took in the review's fixes: tiles of at most 24 um (ceiling,
not rounding, of the region over the pitch), islands at the tile centre,
domain islands by clock root in bands of the domain's registers, tie nets
named apart from their cells, and S5 at -32 and -18 ps. The flow
lines below are from the final stage of the run.

::

    scene          setup_ps    setup_tns    hold_ps     hold_tns
    func_slow          33.0          0.0       31.6          0.0
    func_fast         214.2          0.0       11.4          0.0
    spares: 44 islands, 1112 spare cells, 360 ties
    spare-check: PASS, 1112 spares and 360 ties in 44 islands, 8710 registers within 36.0 um checked, 0 faults

The figures of the grade (run 046, sign-off run 050) and of release 1.3
(run 055, sign-off run 058) are given below.

===================================== ========================= =========================
Figure                                1.2 grade                 1.3 spares
===================================== ========================= =========================
setup, func, SS / TT / FF             +38.4 / +176.2 / +217.2   +39.7 / +173.6 / +213.8
hold, func, SS / TT / FF              +29.3 / +18.5 / +10.9     +30.0 / +18.2 / +10.9
setup, shift, SS / TT / FF            +4,629 / +4,720 / +4,774  +4,622 / +4,715 / +4,770
hold, shift                           as func                   as func
worst path, register (SS)             +30.6                     +33.0
worst path, port                      +42.9                     +49.5
worst path, SRAM write                +128.4                    +118.5
worst path, SRAM read                 +151.5                    +102.1
worst path, scan                      +323.4                    +210.0
worst path, crossing bound            +470.6                    +510.5
worst path, eligibility loop          +586.1                    +608.7
hold buffers, scan                    1,140 (1.24%)             1,081 (1.15%)
hold buffers, ports                   760 (0.98%)               671 (0.79%)
hold buffers, register ring           447 (0.52%)               422 (0.50%)
hold buffers, other                   121 (0.13%)               161 (0.17%)
hold buffers, total                   2,468 (2.87%)             2,335 (2.61%)
cell area                             7,187.1 um2               7,352.2 um2
utilization, cells and macros         62.8%                     63.9%
SLVT and LVT cells                    5.8%, 29.3%               6.3%, 30.6%
insertion, SS and FF                  289, 172 ps               283, 167 ps
skew, flops without an offset         29, 22 ps                 28, 23 ps
offsets, worst sink off plan          9.7 ps                    13.3 ps (S5)
static IR drop, VDD and VSS           1.14, 1.06%               1.14, 1.06%
power at TT, workload (leakage)       41.4 (0.98) mW            41.6 (0.98) mW
===================================== ========================= =========================

Setup and hold are in ps and come from the sign-off, the worst paths by
class and the hold buffers from the path report at SS and FF, and the
insertion, skew and offsets from the target check. The port cause fell
from 98% to 79% of its budget between these two placements. Run 062 later
measured S5 alone on the run 055 placement: without it the port cause
takes 1,001 buffers (1.12%). The SRAM read path lost 49 ps and the scan
path 113 ps against the grade, with margin left, since the new placement
moved the bank-read registers and a lockup latch.

5 Cause of the tree session's hold padding
==========================================

Run 056 timed one database of the grade, saved by the tree stage ahead of
hold repair, in the state of the tree session and in a new session. Both
found 1,225 hold violations with the same worst slack, but the total
negative slack differed (-14,040 against -12,265 ps), and every
difference lay on a port input path. The port budgets count from the
register that the constraints find nearest the mean clock arrival when
they are read. The tree session read them after its estimated
parasitics, the new session before any parasitics, and the registers
they picked differ at FF::

    tree session:  0.00  132.74 v input external delay
    new session:   0.00  136.07 v input external delay

Reading the constraints again in the tree session after setup repair
changed nothing (1,762 buffers), which ruled out a stale register. The
sign-off reads the extracted parasitics before the constraints, so the
tree session matched it, and the grade's later stages, which read the
constraints before their parasitics, timed port inputs 3.3 ps late. The
1.3 flow repairs hold in the tree session and reads the constraints again
in each later stage once its parasitics stand (specification, section
14.8). Its tree stage placed 1,282 hold buffers.

6 Cost of the spares
====================

Run 057 ran the 1.3 flow and settings with no spare plan, in a scratch
folder, against run 055. The spares cost 2.4 ps of mean insertion at SS
and 1.9 ps at FF, 6.8 and 8.5 ps of skew among the plain flops, and 13
hold buffers. The figures take in the 88 spare flops on the trees and
the displacement of the logic by the islands together (specification,
section 14.6). Setup came out 8.4 ps better with spares, within the
variation between placements.

7 Sign-off of the release layout
================================

Run 058 ran the whole sign-off of ``signoff/massasauga_tas_1ghz_spares.toml``
on run 055 in 23 min. It passed 28 checks. The check ``frozen`` could not
run because the 1.0 layout that it compares with was being rebuilt at its
start, and ``record`` had no rows of the new configuration yet. ``frozen``
alone then passed (4 of 4 items). The project's own checks passed:
targets, scan shift through 12 chains (88 spare flops kept off the chains
by plan), four-state reset run, view check in both modes with the
abstract against the GDS, LEF pins, floorplan against 1.0 and the spare
check. The scan and floorplan checks first failed on the 88 spare flops,
which they counted as scan flops on no chain, and now take the pattern of
the flops that the plan keeps off the chains.

Run 059 ran the sign-off's DRC alone with seeds 10 to 15, each a
different draw of 38 of the 189 windows. Each passed (3 of 3 items, 157
to 191 s a draw), so with the default draw of run 058 seven draws passed.
The windows that no draw took were not checked.

8 Metal-only ECO rehearsal
==========================

Run 060 rehearsed the metal-only ECO procedure (``flow/metal_eco.tcl``)
on a copy of the run 055 layout, with one edit of the kind a register
file fix makes: the D input of ``u_regfile.cause[3]`` driven through the
OR2 spare of its island, the spare's other input left on its tie. Three
nets were routed again, no cell moved, and the router found no marker.
The block's slack did not move, and the edited input gave up 24 ps of
setup (504.3 to 480.4 ps) and gained 12 ps of hold. The rehearsal's own
sign-off configuration passed placement, routing, every timing check,
DRC and LVS, and its frozen check with base layers, clock trees, pins and
outline kept passed once the M1 layer, whose new pin vias any metal-only
change here needs, was no longer held. The record is
``runs/060_rehearsal.rst``.

9 Clean-checkout sign-off
=========================

Run 061 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``7ae374a`` beside the lock, with an empty ``build/``. It rebuilt
1.0 to GDS and its views, the 1.1 ECO, the grade and release 1.3 from
synthesis, and ran the four sign-off configurations and the project's own
checks on each, in 73 min 12 s, of which the sign-off runs and own checks
took 49 min 36 s. CI ran beside it for its first 17 min. The verdict
lines and the final DEFs are below.

::

    release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks pass
    release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
    release 1.2 (1 GHz grade): SIGNOFF PASS massasauga_tas_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
    release 1.3 (spare cells): SIGNOFF PASS massasauga_tas_1ghz_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
    7631582e94dd61065c28494fc380b0ee  build/flow/final.def
    3e5dea26e8499b65de814562ecc041cd  build/eco/final.def
    e404b3af9ef2ac2bc95797b7276533b0  build/grade/final.def
    549ec57f354810aa2d9b7f15e7c8fb67  build/spares/final.def

The DEFs of 1.0, the 1.1 ECO and the grade are those of their releases,
and that of 1.3 is run 055's. The 1.0 views equalled, file by file, those
that commit ``bee2868`` builds in a clone of its own, and the grade's
views were compared the same way when the view changes were made. The
sign-off's worst paths of 1.3 are unchanged from run 058 (func setup
+39.7 ps at SS, hold +10.9 ps at FF). The ``--record`` run renewed
``runs/signoff.csv`` with the rows of the new configuration.
