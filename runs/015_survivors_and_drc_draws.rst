.. ------------------------------------------------------------------
.. 015_survivors_and_drc_draws.rst   more DRC draws, two survivors caught
.. ------------------------------------------------------------------

=============================================
Runs 015 to 018: DRC draws and mutant answers
=============================================

1 Run 015: six more DRC draws
=============================

The sign-off DRC runs the deck on a sample of the die's windows, 38 of
189 in each draw. Runs 010 and 011 had passed with the default draw and
seeds 2 and 3. The run 010 layout was rebuilt by make from commit
``dd616d2`` (final DEF equal to run 010's, the GDS differing only in its
date fields) and ``signoff run --only drc --seed N`` ran with seeds 4 to 9,
each with its own ``--out``. Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 463 s
           note: the deck ran on 38 of the die's 189 windows; --seed draws others
           note: 28914 markers lie in 16 rules that stock blocks break too, and are not judged

Nine draws in all have now passed. The command does not report where its
windows lie, so how many of the 189 windows no draw took is not known, and
those windows remain unchecked.

2 Runs 016 and 017: two survivors answered
==========================================

Run 013 left four survivors. Two of them are now caught by better tests,
with the RTL unchanged:

- The ring output payload loaded in every ``rr_clk`` cycle moved only the
  fields of empty slots. The output stage gates its payload clock, so those
  fields hold the last frame. The interface, section 6.1, now states the
  hold, and the ring model fails when an empty slot's fields move. On the
  mutant every run failed at 388 ns: ``ring: empty slot changed its fields
  to 0004000000000000, held 0000000000000000``.
- The list refill of class 4 never taken was thought to need two-tick
  entries with every class moving together. Reading the RTL showed that
  case cannot reach it at the testbench's clocks, while a class that is
  behind its planned ends does. The ``swap`` run gained a phase in which
  each class catches up after a swap 5.4 us in the past, with the ticks
  stopped so that ``GATE_STATUS`` and ``BUDGET`` are checked exactly. On
  the mutant: ``swap in the past: class 4 GATE_STATUS reads 0000001a at
  34056 ns, entry 1 with OPEN 1 expected`` (entry 6, the trap behind
  ``LAST``). The same fault put into each of the eight classes in scratch
  copies of the RTL was caught in every one.

``signoff run --only bench,coverage,mutants``, each in a clean clone with
its own ``--out``, gave the figures below.

===================== =========== ============ ============
Figure                Run 013     Run 016      Run 017
===================== =========== ============ ============
commit                ``58016b3`` ``a2995dd``  ``c4498e3``
mutants, all          28 of 30    29 of 30     29 of 30
mutants, control      18 of 20    18 of 20     19 of 20
lines                 98.5%       98.5%        98.5%
branches              97.1%       97.1%        97.1%
bench simulation      33.2 s      26.5 s       27.3 s
swap run, cycles      38,238      38,238       53,995
===================== =========== ============ ============

The survivors left are the reset of the ``LAST_DONE`` class field and the
pending-list wait of the register pipeline, both equivalent by the
arguments in the verification plan, section 6.1. No proof tool was run on
them.

3 Run 018: whole sign-off from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``c4498e3``,
with an empty build folder and an empty ``HOME``, rebuilt every stage to
GDS and the hand-off views in 13 minutes on 15 cores and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 489 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``record`` item is not applicable because ``--record`` writes the
figures instead of comparing them, and the written ``runs/signoff.csv`` is
equal to the committed one. The final DEF equals that of runs 009, 010 and
014 byte for byte, so setup (+35.3 ps), hold (+7.9 ps) and every layout
figure are unchanged. The project's own checks passed: 12 of 12 scan
chains, the four-state reset run on RTL and netlist, and the nine layout
targets.

The flow's own final report reads one SPEF for both corners and gave
+22.9 ps of setup and +10.1 ps of hold at FF, against sign-off's +35.3 and
+7.9 ps. Its hold figure is thus 2.2 ps optimistic, which a hold margin in
the flow must allow for.

The timing views were checked for the trap of several corners in one
session, in which the fast view takes the slow clock-to-output. Each view
is written in a session of its own, and the clock-to-output of
``rr_out_valid`` at the smallest load differs by corner as it should.

======== ===================
Corner   ``rr_out_valid`` (ps)
======== ===================
slow     341.3
typical  246.0
fast     189.9
======== ===================
