.. ------------------------------------------------------------------
.. 035_grade.rst   release 1.2, the 1 GHz grade
.. ------------------------------------------------------------------

=============================================
Runs 035 to 049: release 1.2, the 1 GHz grade
=============================================

1 Grade
=======

Release 1.2 lays out the release 1.1 function again from synthesis for a
core period of 1.000 ns, in the outline, regions, macro places and pins
of release 1.0 (specification, section 13). Every run below uses
``make grade-TARGET`` (build folder ``build/grade``, or a copy of it for
the trials) and the grade's settings in ``flow/settings_1ghz.tcl``. The
constraints read the core period from ``CORE_PERIOD_PS``. Rebuilt from
synthesis with that change, the 1.0 final DEF (``7631582e...``) and the
1.1 ECO DEF (``3e5dea26...``) stayed equal to runs 029 and 032.

2 Run 035: synthesis at 1.000 ns
================================

The patched RTL was synthesized at 1.000 ns with three sets of logic
libraries. Synthesis reports its worst slack with ideal clocks and
fan-out wires, and an estimate of the layout (``FLOW-040``).

================== ============ ============= ============== =============
Logic libraries    Cells        SLVT cells    Worst slack    Estimate
================== ============ ============= ============== =============
LVT and RVT        39,647       0             -175.3 ps      missed by 32 ps
LVT alone          39,417       0             -60.1 ps       missed by 4 ps
LVT, RVT and SLVT  39,366       1,691 (4.3%)  -138.9 ps      met, 0 ps
================== ============ ============= ============== =============

The third set meets the clock in the estimate, keeps RVT off the
critical cones and confines SLVT to them, so the grade synthesizes with
it (``CELL_FLAVORS`` holds SL). LVT alone stays the fallback.

3 Run 036: attempt 1, the release 1.0 flow
==========================================

The release 1.0 flow and schedule, with SLVT in its libraries, ran to the
hand-off views. The placed design missed by 264 ps at SS (ideal clocks,
no setup repair yet) on a chain of full adders from ``txd_desc[78]`` to
the carry-save charge of the shaper. Setup repair behind the tree closed
it.

============================= ========== ========== ========== ==========
Stage (flow report)           Setup SS   TNS        Hold FF    SLVT
============================= ========== ========== ========== ==========
placement (ideal clocks)      -263.9     -1,003.2   -7.3       
after the tree and repair     +23.6      0          +10.0      4.74%
after routing                 +16.5      0          +9.7       
final                         +16.5      0          +11.5      5.66%
============================= ========== ========== ========== ==========

Its target check failed on the port hold cause:

.. code-block:: text

   hold_buffer_classes  103% of the fullest budget         each class within budget   FAIL
       port: 855 buffers, 1.03% of cell area, FAIL over 1.0%

Runs 037 and 038 took the sign-off on this layout. The slack, electrical
and clock checks passed (run 037), and the whole run (run 038) passed 29
checks and failed only ``record``, which the run writes when asked. The
sign-off read setup at +24.1 ps (SS) and hold at +11.0 ps (FF).

4 Runs 039 to 042: the port hold cause
======================================

Almost every port hold buffer pads a completion-data input
(``dma_cpl_data`` to ``g_entry[*].data``). The capture registers sit
behind their entry clock gates, about 19 ps later at FF than the register
at the mean arrival from which the port budgets count, so each input needs
some 40 ps of delay. After extraction the padded inputs held a median
+25.5 ps of hold slack against the repair's 10 ps margin. Three trials
did not fix it and were taken back.

============================================== ============ ============ =============
Trial                                          Port cause   Port buffers Result
============================================== ============ ============ =============
run 036, as built                              1.03%        855          over budget
run 039, hold buffers trimmed on the routed    1.06%        886          padded again
layout where slack exceeded their delay by
10 ps
run 040, 6 ps margin and BUFx2 alone           1.15%        1,138        worse
run 041, 6 ps margin                           75.7 um2     896          over budget
============================================== ============ ============ =============

The trim (run 039) removed 970 buffers, but the extracted layout then read
-2.6 ps and the repair added 758 back. Run 042 found the cause. The tree
stage's database was saved just before its hold repair, and the same
repair was run on it in a new session: it inserted 1,567 buffers where
the stage itself had inserted 1,759, and left the completion-data inputs
at a median +15.6 ps instead of about +21 ps. Reading the constraints
again, fresh wire estimates and a setup repair run first in the new
session all left the count at 1,567, so the excess comes from the state
of the session that built the tree, which was not traced further.

5 Runs 043 to 046: hold repair in its own session
=================================================

The grade saves the tree after setup repair and repairs hold in a new
session (``flow/cts_hold.tcl``). Release 1.0 keeps its single session.

======================= ============ ============ ============ ============
Figure (flow report)    Run 036      Run 043      Run 046      Limit
======================= ============ ============ ============ ============
setup, func, SS         +16.5        +30.6        +30.6        0
hold, func, FF          +11.5        +11.5        +11.5        0
hold buffers            2,601        2,468        2,468
hold buffer share       2.98%        2.87%        2.87%        8%
port cause              1.03%        0.98%        0.98%        1.0%
SLVT cells              5.66%        5.79%        5.79%        25%
======================= ============ ============ ============ ============

The whole sign-off on run 043 (run 044) passed every check but
``record``. The view check then failed on one port (run 045):

.. code-block:: text

   FAIL dma_cpl_data[4] hold: view 109.64 against flat 113.02 ps, -3.39 outside 2.26;
        driving cell: the view lumps the port net into 12.7 fF of pin load

The pin of ``dma_cpl_data[4]`` lies over a cache macro, and the router
took its net 70 um around the macro to a buffer 22 um away, where release
1.0 took 21 um. ``dma_cpl_data[137]`` had the same detour (59 um for
16 um). The grade's ECO stage now routes again every port net longer than
twice the distance to its load plus 10 um, and both came out direct. The
view check then passed with a worst difference of 0.95 ps (run 046, final
DEF ``e404b3af...``), and every other figure stayed as in run 043.

6 Run 047: DRC draws
====================

The sign-off's DRC was run on the run 046 layout with seeds 10 to 15,
each in a folder of its own, besides the default draw of the whole run.
Every draw passed, each in 325 to 338 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 333 s        (seed 10)
   PASS  drc          3 of 3 items passed, 328 s        (seed 15)

Each draw takes 38 of the 189 windows, and the windows that no draw took
were not checked.

7 Run 048: clean-checkout sign-off, rehearsal
=============================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone rebuilds 1.0,
the 1.1 ECO and the grade, and runs the three sign-offs and the
project's own checks on each. Run 048 ran it in a clean clone of
``aa44e70`` with an empty home folder, and took 58 min 35 s. Its last
lines were:

.. code-block:: text

   release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks pass
   release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
   release 1.2 (1 GHz grade): SIGNOFF PASS massasauga_tas_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks FAIL: check-targets

The grade's own checks failed in ``check-targets`` alone:

.. code-block:: text

   skew_offsets         not run: doc/skew_schedule.rst: 0 headings read '8.2 Schedule', expected one  FAIL

The target reads the grade's offsets from section 8.2 of the skew
schedule document, which was committed after ``aa44e70`` (in
``6688872``). On the run 046 layout, with the section, the target passes.
The final DEFs were the 1.0 DEF ``7631582e...``, the 1.1 ECO DEF
``3e5dea26...`` and the grade DEF ``e404b3af...``, equal to runs 029, 032
and 046. The run was repeated at the release commit (section 9).

CI (``.ci/run``) passed 22 of 22 steps in 18 min 11 s in a clean clone of
``fbd587f`` and in 18 min 48 s in one of ``87dcdcb``, with an empty home
folder, close to the 20 minutes allowed.

8 Run 049: mutant 10 of the grade's draw
========================================

The sign-off of run 044 left mutant 10 of the grade's ``all`` draw alive:

.. code-block:: text

   10,all,survived,,"...tas_issue.sv:66: 'pick_class == CLASS_BITS'(c)' stuck at 1 as the condition of
   'if (pick_class == CLASS_BITS'(c)) begin', in the logic of u_issue_path.u_issue.clear_pick"

The change takes the entry change of class 3 into the clear of every
pick, so a failed fit of another class that meets it in its pick cycle
leaves the ring unblocked, and the ring fails once more. The stale-block
phase of the ``fitcause`` run (commit ``87dcdcb``) caught the change for
every class, and the class-3 change in the project's simulator, but not
in Verilator. The probe of ``make grade-probe`` prints the picks of ring
21 and the entry changes of every class from inside the block, in both
simulators, and counts the picks that meet a change. It gave the cause:
at 1.0 ns a step of core time comes every 8 core cycles, so every move
keeps one phase against the core clock; picks come every second cycle
from the core reset, and the second change after a move comes in the
budget slot of its class, also counted from the core reset. Class 3's
second change falls on the other parity than the picks, and in the
Verilator run at 1.0 ns its moves did as well, so no change of class 3
met a pick there.

Fix, in the grade's testbench patch: before step 32 of now 64 steps the
ticks stop, the time-base clock's next high phase is held one core
period longer, as two free-running clocks drift in the chip, and the
ticks start again; each step starts from a time-base edge and waits
``k mod 16`` core cycles. The change for class 3 alone joined the mutant
cases (``grade_mutant_clear_pick_class3``). ``make grade-probe`` on the
fixed testbench counts these picks of ring 21 that meet a change, over
the whole ``fitcause`` run, split at the slip:

.. code-block:: text

   class                                  0    1    2    3    4    5    6    7
   project's simulator 1.0 ns, before     0   10    6    6   14    6    6    0
                               after      0    3    0    0    5    5    0    0
   Verilator 1.0 ns,           before     0    3    0    0    3    3    0    0
                               after      0    7    4    4    6    6    4    0
   project's simulator 1.176 ns, before   0    6    5    5    8    8    5    0
                                 after    0    8    0    0    2    2    0    0
   Verilator 1.176 ns,         before     0    9    6    6    8    7    6    0
                               after      0    9    3    3    3    3    3    0

At 1.0 ns classes 2, 3 and 6 meet picks on one side of the slip only,
and the side differs between the simulators. Class 7 is the picked class
itself, and class 0 does not move in the phase.

============================================= =================== ===================
Check                                         before (run 044)    after (run 049)
============================================= =================== ===================
sign-off mutants, grade, all draw             28 of 30            29 of 30
mutant 10                                     survived            caught, ``fitcause`` at 1.0 ns, step 32
mutant cases of the 1.2 checks                15 fail             16 fail
grade bench, 12 runs at 1.0 ns                pass                pass
grade-tests (unit and reset edges)            pass                pass
sign-off bench item, grade                    pass                pass
============================================= =================== ===================

The sign-off runs were ``--only mutants`` (450 s) and ``--only bench``,
each in a folder of its own. The bench runs took 48 s in all with other
runs beside them (40 s in run 048); the sign-off notes that over 40 s
slows its gate-level and mutant checks. Survivors 22 (all) and 92 (control) remain, as for 1.0
(verification document, section 6.1).

9 Run 050: clean-checkout sign-off at the release commit
========================================================

Run 050 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
``75edc66`` with an empty home folder and an empty build folder. It took
55 min 6 s (CI ran beside it for its first 18 minutes) and ended:

.. code-block:: text

   release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks pass
   release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass
   release 1.2 (1 GHz grade): SIGNOFF PASS massasauga_tas_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass

The final DEFs came out as below, each equal to its earlier runs, so
releases 1.0 and 1.1 are unchanged by the grade's work:

============ ====================================== =====================
Release      Final DEF, MD5                         Equal to
============ ====================================== =====================
1.0          ``7631582e94dd61065c28494fc380b0ee``   runs 029 and 048
1.1 ECO      ``3e5dea26e8499b65de814562ecc041cd``   runs 032 and 048
1.2 grade    ``e404b3af9ef2ac2bc95797b7276533b0``   runs 046 and 048
============ ====================================== =====================

The grade's sign-off figures on its final layout are setup +38.4, +176.2
and +217.2 ps and hold +29.3, +18.5 and +10.9 ps in the functional mode at
SS, TT and FF (run 044, before the ECO stage routed the port nets again,
read +217.6 and +11.4 ps at FF), the same hold in the shift mode, power 41.4 mW at TT (leakage 0.98 mW), IR drop 1.14%, 500
million descriptors a second. Its mutant check caught 29 of 30 (mutant 10
by the ``fitcause`` run at 1.0 ns) and 19 of 20 in control logic; the
survivors are 22 and 92, as for 1.0. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote for the three configurations.

10 Not run
==========

The view check covers the functional mode alone, as for 1.0 and 1.1. IR
drop is static only. The state of the tree stage's session that pads
hold to twice the margin was not traced.
