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

7 Runs 048 and 049: clean-checkout sign-off of three releases
=============================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone rebuilds 1.0,
the 1.1 ECO and the grade, and runs the three sign-offs and the
project's own checks on each. Run 048 started it in a clean clone of
``aa44e70``. Release 1.0 ended as below, with every own check passing,
and the 1.1 ECO and grade parts were still running when this record was
written. Run 049, the same at the release commit, was not run.

.. code-block:: text

   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

CI (``.ci/run``) passed 22 of 22 steps in 18 min 11 s in a clean clone of
``fbd587f`` with an empty home folder, close to the 20 minutes allowed.

8 Not run
=========

The view check covers the functional mode alone, as for 1.0 and 1.1. IR
drop is static only. The state of the tree stage's session that pads
hold to twice the margin was not traced.
