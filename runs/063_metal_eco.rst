.. ------------------------------------------------------------------
.. 063_metal_eco.rst   release 1.4 metal-only ECO, runs 063 to 067
.. ------------------------------------------------------------------

==========================================================
Runs 063 to 067: cancel of an armed swap, metal-only ECO
==========================================================

1 Change
========

Release 1.4 adds the cancel of an armed swap (Massasauga-TAS
specification, section 15) to the release 1.3 layout in metal alone. The
start is the 1.3 routed database, which ``make spares-final`` rebuilds
with its final DEF unchanged (MD5 ``549ec57f...``). The RTL change is
``eco/rtl_1_4.patch``, and its synthesized netlist is the netlist that
the sign-off compares the layout with. The edit list
``eco/swap_cancel.edits`` joins 19 spares of six islands in seven groups.
No cell is added, removed, moved or resized, and no spare flop is used,
since the change needs no new state.

2 Edits and spares
==================

The spares used by each group are listed below (``make metal-final``
prints every moved pin). The islands are named by unit region and tile
(specification, section 14.4).

======= ===== ============================================================ ========================
Group   Edits Spares                                                       Islands
======= ===== ============================================================ ========================
cancel  8     NAND3, BUFx4, BUFx4                                          west_0_0, gates_1_2
commit  5     AOI21 (SLVT)                                                 west_0_0
status  14    BUFx4, INVx2, OAI21, NAND3                                   gates_2_1, west_0_0,
                                                                           west_1_0
armed   4     AND2                                                         gates_0_0
window  4     AND2                                                         gates_1_2
fire    4     AO22 (B inputs tied)                                         gates_2_2
shadows 26    AO22, three NAND2 (one SLVT) with three INVx2 (one SLVT),    gates_1_2, gates_2_2
              AND2
======= ===== ============================================================ ========================

By kind the change takes 3 AND2, 2 AO22, 2 NAND3, 3 NAND2, 4 INVx2, 3
BUFx4, 1 OAI21 and 1 AOI21, 19 of the 1,112 spares. The spare check
passes on the result with those 19 named in ``eco/swap_cancel_spares.tcl``,
and every other spare is still tied. The worst distance from a register
to the nearest spare left of each kind changes only for the six kinds
that the change used, as listed below (``make metal-spare-check``). Every
kind stays within the plan's 36 um.

====== ============ =========== ============= ============
Kind   Left in 1.3  Left in 1.4 Worst in 1.3  Worst in 1.4
====== ============ =========== ============= ============
and2   38           35          23.0 um       35.2 um
nand3  38           36          22.4 um       35.2 um
buf4   38           35          22.4 um       32.7 um
mux2   38           36          23.2 um       31.6 um
aoi21s 38           37          26.0 um       29.0 um
oai21  38           37          26.0 um       28.7 um
====== ============ =========== ============= ============

The registers of the register file and the gate control that lost
their nearest AND2 and NAND3 are 35.2 um from the next ones, so a second
change there would reach further or take another kind.

3 Routing
=========

The touched nets were routed four ways before the held route was kept.
The table below gives what each way left.

==================================== ======== =============== ===========================
Routing of the touched nets          Touched  Other nets      Top layer of the new wires
                                     nets     moved
==================================== ======== =============== ===========================
in place, detailed route up to M4    23       9,965 rerouted  stopped at 117,861 markers
in place, guides on M2 to M4         26       4 (one clock)   M7
in place, gates at register inputs   47       3               M7
held route, M2 to M4                 49       0               M4
==================================== ======== =============== ===========================

In place, the detailed router routes every net with wire above its top
layer anew, so a top layer of M4 rerouted 9,965 nets. With the flow's
layers it followed guides on M2 to M4 only in part, took M5 to M7 where
M2 to M4 were crowded around the spare pins, and moved neighbours,
among them ``clknet_4_3__f_core_clk``. The edits were then moved to the
register inputs and to local nets, so that no long net of 1.3 changed
its pins: the cancel gates each register input of the window and the
shadow count, the ready term of the swap and the arming ahead of its
buffer, and ``access_data[0]`` comes from a spare inverter.

The held route (``flow/metal_eco.tcl`` in its edit and finish phases,
``flow/metal_route.tcl``, ``scripts/held_wires.py``) opens only the
touched nets. In a session of its own every other routed net stands as
special wiring, the router routes the open nets on M2 to M4 in about 4 s,
and their wiring is spliced into the edited design, which the finish
phase reads back and judges. The wiring comparison
(``scripts/def_wire_diff.py``) then found changes on the 49 touched nets
alone.

The first sign-off of the held route failed its slew item at SS: the
cancel net, driven by the NAND3 alone over about 120 um to twelve loads,
reached 0.40 ns against 0.32 ns. Two spare BUFx4 now drive it, and the
finish phase fails on any slew, load or fanout violator.

4 Layers
========

The shapes added and removed on each layer are listed below, with vias
counted on their cut layer and their pads on the metal layers beside it.

======= ======= ========
Layer   Added   Removed
======= ======= ========
V1      114     96
M2      226     134
V2      281     87
M3      277     65
V3      249     22
M4      126     14
V4      0       2
M5      0       1
======= ======= ========

Every new wire lies on M2 to M4, and every cell pin is reached on M1
through V1. One net needed its higher layers removed: the input net of
``swap_window`` (``u_schedule.u_gate_control._0777_``) ran from its
AO32 to the register on M5 for 6 um in release 1.3, and the window's
input is gated, so its old route, two V4 cuts and one M5 segment went
with it. M6 to M9 and V5 to V8 are unchanged, and the sign-off's frozen
check holds them.

5 Timing
========

The flow's slack of each scene before and after the change is given
below, from extracted parasitics. The worst paths lie elsewhere.

=========== ============ ============ ============ ============
Scene       Setup before Setup after  Hold before  Hold after
            (ps)         (ps)         (ps)         (ps)
=========== ============ ============ ============ ============
func_slow   33.0         32.4         31.6         31.6
func_fast   214.2        214.2        11.4         11.4
shift_slow  4,623.2      4,623.2      31.6         31.6
shift_fast  4,771.0      4,771.0      11.4         11.4
=========== ============ ============ ============ ============

The worst setup path at func_slow runs from ``swap_fire`` into the
classes' ``time_left`` in both layouts. It lost 0.6 ps, because the
spare buffer that brings ``swap_fire`` to the register file loads the
inverter of the register's output.

Every pin that the edits moved is listed below with its worst slack
(``build/metal_eco/eco_pins.txt``). Setup is at func_slow and hold at
func_fast. The shift scenes give the same hold and 9,000 ps more setup.
The new spare pins have at least 118 ps of setup and 58 ps of hold.

=============================================== ============ ============ ============ ============
Endpoint or moved pin                           Setup before Setup after  Hold before  Hold after
=============================================== ============ ============ ============ ============
``u_regfile._03583_/A2`` (commit term)          187.7        118.1        103.9        108.0
``u_regfile._03674_/C`` (busy answer)           718.8        489.5        48.9         58.3
``rebuffer33836/A`` (next ``swap_armed``)       296.8        230.0        90.4         128.3
``swap_window/D``                               297.4        259.6        71.0         86.9
``u_schedule.u_gate_control._1400_/E``          661.8        387.4        69.4         101.5
``shadow_count[0]/D``                           304.8        264.5        40.6         57.7
``shadow_count[1]/D``                           304.8        259.5        50.0         70.7
``shadow_count[2]/D``                           266.8        220.7        50.4         72.1
``shadow_count[3]/D``                           274.4        232.8        51.1         72.6
``shadow_count[4]/D``                           305.5        248.1        42.8         68.0
=============================================== ============ ============ ============ ============

6 Sign-off and equivalence
==========================

Run 064 ran every check of ``signoff/massasauga_tas_1ghz_metal_eco.toml``
but those of the function group, lock, design and goals on the final
layout (DEF MD5 ``d7cba33e...``):

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 102 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  slack        45 of 45 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 757 s
   PASS  drc          3 of 3 items passed, 902 s
   PASS  rtl          7 of 7 items passed, 998 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49 ...
   SIGNOFF PARTIAL massasauga_tas_1ghz_metal_eco (not signed off): 22 passed; not applicable: antenna

The frozen items were base layers, clock trees, pins, pin order,
outline, ports and the layers V5, M6, V6, M7, V7, M8, V8 and M9, each
with 0 changes. Setup was +39.2 / +174.1 / +214.8 ps and hold +30.0 /
+18.2 / +10.9 ps at SS / TT / FF, against +39.7 / +173.6 / +213.8 and
+30.0 / +18.2 / +10.9 ps for release 1.3. The equivalence check of the
sign-off proved the routed netlist equal to the patched RTL's netlist,
and the project's own proof (``make metal-equivalence-final``) found the
routed netlist equal to the patched RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The rtl check noted that 153 of its 26,879 compare points rest on 20,000
random cycles rather than a proof (the credit registers of the shaper
classes).

Run 065 ran the function group with lock, design and goals on the
patched sources:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 957 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   ERROR goals        1 of 6 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

Lines and branches were covered to 98.8% and 97.3%. The survivors were
22 and 92, as for the earlier releases. The goals check errs in a run
without the layout checks, which measure the figures it reads, so it
stands only in a whole run.

7 Own checks
============

On the held-route layout without the two cancel buffers, every own check
of release 1.4 passed: the target check (11 targets, S5 worst sink 13.3
ps off plan, hold buffers 2,335 with the port cause at 79% of its
budget), the scan shift through all 12 chains, the four-state reset run,
the view check in both modes with the abstract against the GDS (worst
0.93 ps), the LEF pins against 1.0 (669), the spare check with the used
spares named, and the equivalence of the routed netlist with the RTL.
The target check failed once, because the 1.4 folder had no floorplan
DEF, and the ECO stage now copies the 1.3 floorplan next to its result.
The spare check and the wiring comparison were run again on the final
layout. The whole set runs on the final layout in ``make signoff``.

8 Not checked
=============

The DRC deck ran on the default draw of 38 of 189 windows, and whether
it held the new wires was not determined here. Run 069 (run record 068,
section 6) later ran twelve more draws on this layout, all passing, and
matched the drawn windows with the touched nets' wiring. The router's own check over
the whole die found no marker. No gate-level simulation of the routed
netlist was run beyond the sign-off's own. The held route was judged on this
one change; a change whose nets find no path on M2 to M4 with every
other net held would need the layers widened.

9 Clean-checkout sign-off
=========================

Run 067 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
``34b249c`` beside the lock, with an empty build folder and HOME. It
rebuilt every release and ended as below in 70 min 27 s:

.. code-block:: text

   release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; ...; own checks pass
   release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; ...; own checks pass
   release 1.2 (1 GHz grade): SIGNOFF PASS massasauga_tas_1ghz: 29 passed; ...; own checks pass
   release 1.3 (spare cells): SIGNOFF PASS massasauga_tas_1ghz_spares: 29 passed; ...; own checks pass
   release 1.4 (cancel, metal-only): SIGNOFF PASS massasauga_tas_1ghz_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
   7631582e94dd61065c28494fc380b0ee  build/flow/final.def
   3e5dea26e8499b65de814562ecc041cd  build/eco/final.def
   e404b3af9ef2ac2bc95797b7276533b0  build/grade/final.def
   549ec57f354810aa2d9b7f15e7c8fb67  build/spares/final.def
   d7cba33ed422d20815ff2f1c868b208c  build/metal_eco/final.def

The final DEFs of 1.0 to 1.3 are unchanged, and that of 1.4 equals the
one of runs 063 and 064. For 1.4 the goals of no added, removed, moved
or resized cell passed with the frozen check, mutants were 29 of 30 and
19 of 20, coverage 98.8% of lines and 97.3% of branches, and power on
the workload 42.2 mW, up from 41.9 mW in run 064 because the workload run
now holds the capped cancel. The own checks passed, the spare check with
19 spares used and the equivalence of the routed netlist with the RTL
included. Run 066, the same at ``c436ac2``, was stopped after the 1.0
sign-off had passed, so that the run would stand at the final commit.
