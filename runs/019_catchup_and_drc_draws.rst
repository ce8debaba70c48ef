.. ------------------------------------------------------------------
.. 019_catchup_and_drc_draws.rst   catch-up bench, six more DRC draws
.. ------------------------------------------------------------------

=======================================================
Runs 019 to 021: catch-up bench, DRC draws, sign-off
=======================================================

1 Run 019: catch-up rate of the gate lists
==========================================

The interface gave no rate at which a class catches up after a swap whose
``SWAP_TIME`` has passed, and the top-level testbench could check the gate
state only 400 ns after such a swap. The rate follows from the list read
pipeline: a class moves once its next entry has been read, the read takes
4 core cycles, and the classes share one read port in turn. The interface,
section 4.7, now states it, and a testbench of the gate control alone
checks it (verification document, section 3.10). ``make catchup`` on
commit ``678477c`` passed all six cases:

.. code-block:: text

   catchup: PASS +behind=all +tick_cycles=5
   catchup: PASS, 6 runs

The slowest class needed 3.97 cycles a move alone and 7.96 with all eight
behind, and no two moves were more than 11 cycles apart. ``make
catchup-selftest`` failed both patched copies of the RTL as intended: a
refill port that waits a cycle after each read broke the 12-cycle limit
with all eight classes behind (14 to 18 cycles), and a class that ignores
``LAST`` never caught up. The RTL is unchanged, and a clean clone of
``678477c`` passed ``make ci`` in 6 min 41 s with ten steps.

2 Run 020: six more DRC draws
=============================

The layout in the build folder, with a final DEF equal to run 010's, was
checked by ``signoff run --only drc --seed N`` with seeds 10 to 15, each
with its own ``--out``, three side by side. Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 279 s
           note: the deck ran on 38 of the die's 189 windows; --seed draws others
           note: 29990 markers lie in 14 rules that stock blocks break too, and are not judged

Fifteen draws have now passed (runs 010, 011, 015 and 020). Where the
windows of each draw lie was not worked out, so the windows that no draw
took are not known and remain unchecked.

3 Run 021: whole sign-off from a clean clone
============================================

``make signoff`` in a clean clone of commit ``56bd244`` rebuilt every
stage in 14 min 7 s on 15 cores and ended as below. The final DEF was
equal byte for byte to run 010's, and the project's own checks passed
(9 targets, 12 chains with 8,690 flops and 50 lockup latches, and the
four-state reset run).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 524 s
   SIGNOFF PASS massasauga_tas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack was +35.3 ps and hold slack +7.9 ps, as in run 010. The two
mutant survivors were those of run 017 (``LAST_DONE`` class reset lost,
pending-list wait inverted).
