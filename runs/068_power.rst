.. ------------------------------------------------------------------
.. 068_power.rst   release 1.5 power recovery, runs 068 to 079
.. ------------------------------------------------------------------

=====================================================
Runs 068 to 079: release 1.5, power recovery
=====================================================

1 Breakdown
===========

The power of release 1.4 and of release 1.5 by kind, from the sign-off's
power check on the workload run at TT and its per-instance power (``make
power-breakdown``, ``scripts/power_breakdown.py``), is given below. Release
1.4 is run 068 on the 1.4 final layout (DEF ``d7cba33e``), release 1.5 is
run 078 on the 1.5 final layout (DEF ``b4eefb64``). Every figure of each
report was matched by the sum of its instance table within 0.5%. The
register clock pins are an estimate: half the toggle rate of each
register's clock pin times its master's clock-pin energy from the TT
Liberty. The macros' fixed part is the 2.0 mW a macro of the
specification's limits.

======================================== ======== ======== ======== =====================================
Kind (mW, workload run, TT)              1.4      1.5      Change   Fix that acts on it (section 2)
======================================== ======== ======== ======== =====================================
macro clock pins (Liberty)               18.830   3.815    -15.015  F1 macro clock gates
macro other pins and leakage (Liberty)   1.042    0.993    -0.049   F1
macro fixed part of the limits           14.000   14.000   0
clock tree buffers                       2.672    2.395    -0.277   F1, F2 (trees behind the new gates)
clock gates                              0.109    0.139    +0.030   F1, F2 (eight new gates)
register clock pins (estimate)           3.717    3.237    -0.480   F2 ring control words
register data and leakage                0.312    0.323    +0.012
logic                                    1.160    1.166    +0.006
hold buffers                             0.221    0.258    +0.037   (2,335 and 2,578 buffers)
spare cells                              0.100    0.100    0
lockup latches                           0.004    0.007    +0.003
standard cells                           8.295    7.626    -0.669
total                                    42.166   26.434   -15.732
======================================== ======== ======== ======== =====================================

Leakage is 0.980 mW in 1.4 and 0.973 mW in 1.5, of which the macros'
Liberty gives 0.902 mW. The standard cells leak 0.036 mW at LVT, 0.003 mW
at RVT and 0.039 mW (1.4) and 0.031 mW (1.5) at SLVT, so threshold swaps
were not pursued.

The standard cells by unit: the lookahead 1.012 and 0.997 mW, the
arbiter 0.925 and 0.926 mW, the descriptor cache 0.595 and 0.624 mW, the
gate control 0.540 and 0.550 mW, the ring registers (``u_regfile.u_rings``)
0.477 and 0.015 mW, the prefetch 0.419 and 0.431 mW, the rest below
0.17 mW each (1.4 and 1.5).

The macros' clocks ran in every cycle of the 1.4 workload run. In 1.5
they run in 21.5% (even cache banks), 26.9% (odd banks), 45.1% (context
memory), 0.0% (gate list A) and 0.1% (gate list B) of the cycles.

The large register groups of release 1.4 are listed below with the share
of cycles in which their clock runs while their value stays (idle
share), in the workload run and in the idle run (run 075, section 4),
averaged over the bits.

=============================================== ===== ========== ============= =============
Register group (release 1.4)                    Bits  Power, mW  Idle share,   Idle share,
                                                      (workload) workload      idle run
=============================================== ===== ========== ============= =============
``u_issue_path.u_arbiter.eligible``             512   0.640      99.8%         100.0%
``u_regfile.u_rings.ring_class``                192   0.235      100.0%        100.0%
``u_schedule.u_lookahead.class_budget``         160   0.202      100.0%        99.0%
``u_fetch_path.u_desc_cache.g_entry[*].data``   512   0.181      8.2% (clock   0.0% (clock
                                                                 runs 11.1%)   stopped)
``u_issue_path.u_arbiter.ring_blocked``         64    0.081      100.0%        100.0%
``u_regfile.u_rings.ring_error``                64    0.081      100.0%        100.0%
``u_issue_path.u_arbiter.ring_after``           64    0.079      99.3%         100.0%
``u_regfile.u_rings.ring_enable``               64    0.076      100.0%        100.0%
``u_regfile.u_rings.ring_gen``                  64    0.076      100.0%        100.0%
``u_issue_path.u_arbiter.last_ring``            48    0.059      99.3%         100.0%
=============================================== ===== ========== ============= =============

In release 1.5 the ring words (``ring_class``, ``ring_error``,
``ring_enable``, ``ring_gen``) leave the list. The arbiter's eligibility
registers and the class budgets stay: they compute their value every
cycle, and an enable for them needs a term on the eligibility loop and in
each class (specification, section 16.3).

2 Fixes and their gains
=======================

Each fix was judged on the workload run at the stage named, and each
names the line of section 1 that it acts on.

===== ========================================= ================== ==================================================
Fix   Change                                    Judged             Gain
===== ========================================= ================== ==================================================
F1    each SRAM macro clocked through a gate    run 071, first     42.166 to 27.034 mW in the sign-off's power check
      that its chip enable opens                routed layout      (macro clock pins 18.83 to 3.8 mW)
      (``eco/rtl_1_5.patch``), the gate sized
      to ``ICGx8DC`` and scheduled in its
      macro's place
F2    the 384 ring control words clocked        run 078 against    ring registers 0.477 to 0.015 mW, register clock
      through one gate that a write, a DMA      run 068, by the    pins 3.717 to 3.237 mW
      error or the reset opens                  breakdown
===== ========================================= ================== ==================================================

Two ideas were judged and not taken:

- Run 070, the synthesis tool's own clock gating on the 1.4 RTL: it found
  enables for 219 register bits in 49 sets and left 409 bits in small
  sets ungated; the groups of section 1 that matter are not among them.
- Run 074, the clock tree without ``BUFx12``: 989 clock buffers against
  869 and 4.00 against 4.03 mW of clock power (timer, SS), too little for
  a change of the trees' buffer list.

3 What failed on the way
========================

- Run 071: the gate that synthesis takes from the RTL (``ICGx1``) drove
  a macro's clock pin with a slew of 456 ps and a delay of 182 ps at SS.
  The tree stage now swaps each macro gate to ``ICGx8DC``. The gate adds
  about 35 ps, so the banks and the context memory, hung at the earliest
  tap, arrived at 152 to 195 ps against a mean of 248 ps: S1 and S2 are
  planned 20 ps later (skew schedule, section 10.2).
- Run 072: a ring output register lay 37 to 39 um from the island of its
  band, and the placement found no room for island ``spare_gates_1_0``
  within 10 um. Domain islands sit at the middle of their band's span and
  the island search reaches 14 um in 1.5.
- Run 073, the layout with both gates: S5's latest register came
  21.6 ps after plan at SS (limit 20 ps). Flow slack +28.1 ps (SS setup),
  +10.7 ps (FF hold), 49,223 cells, hold buffers 3.10% of cell area
  (ports 0.88%, scan 1.42%), insertion 295 and 178 ps.
- Run 076: each entry gate hung on a branch of its own with ``ICGx4``
  made it worse, 25.6 ps off plan, with port hold buffers at 1.16% of the
  cell area, over their 1.0% budget. The cause lay in the placement: two
  capture registers of entry gate 1 had been spread 110 um west of the
  other 264. Run 077 moves such strays back to the median of their gate's
  registers before legalizing, and S5's worst sink is 10.2 ps off plan
  (skew schedule, section 10.4).
- Run 077, sign-off of that layout: 28 checks passed and electrical
  failed on 12 pins of the scan enable tree at up to 377 ps at SS, over
  the 320 ps slew limit. The timer holds that tree constant in both modes,
  so neither the flow's repair on the routed layout nor its own limit
  report saw it. The repair on the routed layout now lifts the case on
  ``scan_en`` (``eco_case_ports`` of the 1.5 settings), and 2 buffers
  fixed it in run 078.
- Run 078, sign-off: mutant 108 of the control draw survived: ring 21's
  write decode without its valid term (``tas_regfile_rings.sv`` line 50,
  one bit of the decode). With the ring words gated, the wrong decode
  shows only when a DMA error opens the gate while the last register
  access points at ring 21 with other data, and the twelve runs never met
  that. A first phase with three DMA errors after writes to rings 44, 55
  and 60 did not reach it either. The dma run now ends with a phase
  (``eco/tb_1_5.patch``) in which a DMA error follows a write to each of
  the 64 rings in turn, and the words are compared before and after. The
  case ``power_mutant_rings_write_hit`` (the mutant, with the words'
  assertion removed, as the sign-off's mutants run) fails the dma runs and
  the phase alone (``make power-bench-selftest``). The sign-off's function
  checks, run again with the phase (run 078), caught mutant 108 in the
  dma run: 29 of 30 and 19 of 20, survivors 22 and 92 as for the earlier
  releases; bench 17 of 17 (77 s of runs in all, against 55 s), gatesim
  24 of 24, coverage 98.8% of lines and 97.3% of branches.

4 Idle power
============

Idle power is the sign-off's power check in the window of the idle run
(``+test=idle``, 20 us, every ring stopped, the register ring quiet, the
time base ticking and both gate lists running through their entries), on
the final layout at TT, with ``signoff/massasauga_tas_1ghz_idle.toml``
(``make power-idle``, run 075 on 1.4, repeated in run 078, and run 078 on 1.5). The same
testbench runs on both netlists, since their functions are equal.

======== ============ ============ =========
Release  Window (ns)  Idle, mW     Workload,
                                   mW
======== ============ ============ =========
1.4      10648-30648  41.243       42.166
1.5      10649-30649  21.773       26.434
======== ============ ============ =========

Release 1.5 draws 47.2% less at idle than release 1.4, against the goal
of at least 30%. The idle run's breakdown (``make power-breakdown`` on
both idle runs) is given below in mW. At idle the cache and context
memories are not clocked at all and the gate lists' memories in 2.2% and
2.0% of the cycles, against 100% in 1.4. The figure on the run 077
layout was the same, 21.773 mW.

===================================== ======== ======== ========
Kind (idle run, TT)                   1.4      1.5      Change
===================================== ======== ======== ========
macro clock pins (Liberty)            18.830   0.113    -18.717
macro other pins, leakage, fixed part 14.905   14.903   -0.001
clock tree buffers                    2.494    2.216    -0.279
register clock pins (estimate)        3.466    2.985    -0.481
other standard cells                  1.548    1.556    +0.008
total                                 41.243   21.773   -19.470
===================================== ======== ======== ========

5 Release layout
================

The final layout of release 1.5 (run 078, DEF ``b4eefb64``) keeps the
outline, pins and macro places of release 1.0. Its figures against release
1.4, from the sign-off run 078 and the own checks, are listed below.

================================= ============================== ==============================
Figure                            1.4 (runs 063, 067)            1.5 (run 078)
================================= ============================== ==============================
power, workload / idle, TT        42.2 / 41.2 mW                 26.4 / 21.8 mW
setup func SS / TT / FF           +39.2 / +174.1 / +214.8 ps     +23.0 / +149.4 / +199.0 ps
hold func SS / TT / FF            +30.0 / +18.2 / +10.9 ps       +29.5 / +17.3 / +8.4 ps
setup shift SS / TT / FF          +4,622 / +4,715 / +4,770 ps    +4,651 / +4,736 / +4,783 ps
insertion SS / FF                 283 / 167 ps                   307 / 190 ps
skew of plain flops SS / FF       28 / 23 ps                     41 / 35 ps
offsets, worst sink from plan     13.3 ps (S5)                   17.6 ps (S1, FF); S5 10.2 ps
hold buffers, share of cell area  2.6% (2,335)                   2.8% (2,578)
  ports / scan / ring / other     0.79 / 1.15 / 0.50 / 0.17%     0.87 / 1.23 / 0.42 / 0.17%
SLVT / LVT share of cells         6.3% / 30.6%                   5.4% / 31.6%
static IR drop VDD / VSS          1.15 / 1.06%                   0.74 / 0.69%
cells (placed)                    48,621                         48,926
cell area                         7,352.2 um2                    7,368.4 um2
spare distance, worst kind        35.2 um (after the 1.4 ECO)    34.4 um (ring BUF), none used
mutants all / control             29/30, 19/20                   29/30, 19/20
coverage lines / branches         98.8 / 97.3%                   98.8 / 97.3%
================================= ============================== ==============================

The worst setup path by class at SS (path report, run 078): eligibility
loop +12.6 ps, register +20.0, port +57.7, SRAM read +108.8, SRAM write
+132.0, scan +293.5, crossing bound +465.2 ps (flow timer; the sign-off's
worst is +23.0 ps, ``txd_class[1]`` to ``charge_sum[17]``). The skew of
the plain flops rose from 28 to 41 ps at SS, within the 80 ps limit.

The own checks passed on run 078: targets (11 of 11), scan shift through
12 chains (8,693 flops), the four-state reset run, the view check in
func and shift with the abstract against the GDS, LEF pins equal to
1.0's (669), the floorplan against 1.0, and the spare check (1,112 spares,
none used, every register within 36 um of each kind).

6 DRC draws
===========

The 1.5 layout took seven draws of the sign-off's DRC: the default draw
of run 078 and seeds 10 to 15, each in a folder of its own
(``build/signoff/power_drc_N``). Each draw checks 38 of the 189 windows
with the deck's 258 rules, and every draw passed its 3 items with no
marker (868 to 1,024 s each at two threads).

The 1.4 layout took the six more draws that its review asked for and six
beyond (run 069, seeds 10 to 21), each passing with 3 of 3 items. The
report ``make metal-drc-windows`` matched the drawn windows with the
wiring of the 49 nets that the 1.4 change touched (48 routed, one left
without pins). The seven draws (default and seeds 10 to 15) took 132
windows, held wiring of all 48 routed nets and 468.7 of their 637.5 um,
in 13 of the 22 windows that hold that wiring. All thirteen draws took
152 windows, 614.4 um and 19 of the 22 windows; windows (0,0), (7,2) and
(8,3) were drawn by none. No draw found a marker. The windows (column,
row, of 27 by 7) that hold the touched wiring, and the draws of the seven
that took them, are listed below; the default draw of run 067 took 31 of
the nets, in windows (0,1), (3,1) and (8,5).

=============================================== =======================================
Windows                                         Drawn by
=============================================== =======================================
(0,1)                                           default, 13, 14
(1,1), (2,1)                                    12
(3,1)                                           default, 11, 12, 14
(4,1)                                           10, 12, 14
(5,1)                                           14
(8,1)                                           10, 12, 13
(8,2), (8,4)                                    13, 15
(8,5)                                           default, 11, 13
(9,2)                                           15
(9,3)                                           11, 13
(9,5)                                           11, 12
(0,0), (1,0), (2,0), (3,0), (6,1), (7,1),       none of the seven; (1,0), (2,0), (3,0),
(7,2), (8,3), (9,1)                             (6,1), (7,1) and (9,1) by seeds 16 to 21
=============================================== =======================================

7 Not checked
=============

Idle power is one window of one run. The power figures take the macros'
Liberty and the limits' fixed 2.0 mW a macro, so a gated macro is
credited only for its clock pin. No macro-level or vector-based IR
analysis was run; IR drop is static. A mutant that only keeps a clock
gate open changes power and not function, and no run can catch it; the
sign-off set one such mutant aside in run 078 (number 18, the context
memory's gate enable stuck at 1).

8 Clean-checkout sign-off
=========================

Run 079 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
``c67296f`` beside the lock, with an empty build folder and HOME. It
rebuilt every release and ended as below in 94 min 33 s:

.. code-block:: text

   release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; ...; own checks pass
   release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; ...; own checks pass
   release 1.2 (1 GHz grade): SIGNOFF PASS massasauga_tas_1ghz: 29 passed; ...; own checks pass
   release 1.3 (spare cells): SIGNOFF PASS massasauga_tas_1ghz_spares: 29 passed; ...; own checks pass
   release 1.4 (cancel, metal-only): SIGNOFF PASS massasauga_tas_1ghz_metal_eco: 29 passed; ...; own checks pass
   release 1.5 (gated macro clocks): SIGNOFF PASS massasauga_tas_1ghz_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
   7631582e94dd61065c28494fc380b0ee  build/flow/final.def
   3e5dea26e8499b65de814562ecc041cd  build/eco/final.def
   e404b3af9ef2ac2bc95797b7276533b0  build/grade/final.def
   549ec57f354810aa2d9b7f15e7c8fb67  build/spares/final.def
   d7cba33ed422d20815ff2f1c868b208c  build/metal_eco/final.def
   b4eefb64207a99813b6c36be94b347e0  build/power/final.def

The final DEFs of 1.0 to 1.4 are unchanged, and that of 1.5 equals the
one of run 078. The 1.5 figures of the run equal those of run 078
(power 26.434 mW, setup +23.0 ps at SS, hold +8.4 ps at FF, mutants 29
of 30 and 19 of 20). CI (``.ci/run``) in a clean clone of ``c67296f``
with an empty HOME passed 39 of 39 steps in 26 min 23 s, beside this
run, and in a clean clone of ``2cfba52`` (the records of this run) on an
idle machine in 29 min 9 s, over the 20 minute aim for CI. The steps
were not timed one by one; the ring words phase lengthens every 1.5 dma
run and the new case runs it three times.
