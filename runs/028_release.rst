.. ------------------------------------------------------------------
.. 028_release.rst   release 1.0, clean-checkout sign-off
.. ------------------------------------------------------------------

==============================================
Run 028: release 1.0, clean-checkout sign-off
==============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``3356ff4`` rebuilt every stage, the views and the path report in
17 min 53 s on 15 cores. The final DEF was equal byte for byte to run
026's (MD5 ``7631582e...``), and ``runs/signoff.csv`` was rewritten
unchanged. The summary lines are these:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: PASS, 10 targets
   scan-sim: PASS
   xprop-sim: PASS
   view-check: PASS, corners slow typical fast

``signoff run signoff/massasauga_tas.toml --release`` then ran on that
clone's build, with its own ``--out``, and passed every release bar, the
record among them:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 200 s
   PASS  drc          3 of 3 items passed, 525 s
   PASS  ir           2 of 2 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS massasauga_tas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Figures
=========

The figures of the release are given below. Slacks are the sign-off's,
with 5% OCV and the specification's uncertainty.

========================== ========== ========== ==========
Figure                     SS         TT         FF
========================== ========== ========== ==========
setup, func (ps)           +45.9      +316.6     +377.1
hold, func (ps)            +28.7      +18.1      +11.1
setup, shift (ps)          +4,630     +4,719     +4,771
hold, shift (ps)           +28.7      +18.1      +11.1
========================== ========== ========== ==========

Die area 16,127 um2 (265.46 x 60.75 um), power 37.5 mW at TT on the
sustained workload, static IR drop 1.05% on VDD and 0.97% on VSS,
47,991 cells, 3,165 hold buffers (3.52% of cell area: scan 1.58%, ports
0.90%, register ring 0.59%, other 0.45%), offsets S1 to S4 within
13.6 ps of plan, worst view-against-flat difference 0.99 ps.

3 Not run
=========

The release run drew the default DRC windows (38 of 189); seeds 10 to
15 ran on the same layout in run 027. The shift mode has no timing view,
so the view check covers the functional mode alone.

4 Run 029: the release commit
=============================

The mutant equivalence target and a fix of the equivalence netlist for
CI landed after ``3356ff4``, neither of them an input of the layout, so
the run was repeated at the release commit ``bba4100``. ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone rebuilt every stage in 15 min
9 s, with the final DEF again equal to run 026's and ``runs/signoff.csv``
unchanged, and ``signoff run --release`` passed on that layout:

.. code-block:: text

   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: PASS, 10 targets
   scan-sim: PASS
   xprop-sim: PASS
   view-check: PASS, corners slow typical fast
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS massasauga_tas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) passed 11 of 11 steps in 9 min 7 s in a clean clone of
the commit that follows it.
