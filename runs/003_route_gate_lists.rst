.. ------------------------------------------------------------------
.. 003_route_gate_lists.rst   detailed route stalled over the gate lists
.. ------------------------------------------------------------------

==============================================
Run 003: detailed routing stalls at the lists
==============================================

1 Result
========

Global routing of the run 002 clock-tree database ended without
overflow, and repair on its wires met timing (setup +6.9 ps at SS,
hold +10.2 ps at FF). The router warned of the gate-list macros:

.. code-block:: text

   [INFO GRT-9010] 5261 gcell edges exceed the adjusted capacity by 9204 tracks; all have free tracks.
   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 136% near (66.1, 33.1) um.

Detailed routing fell from 11,493 violations to 185 in 14 iterations
(14 minutes) and then stayed between 150 and 235. It was stopped
there. Of the last 167 markers, 126 were shorts and spacing on M6,
all between x = 65 and 83 um, the span of the two gate-list macros,
and none involved a supply net.

2 Cause
=======

The two 256x32 macros stand back to back over 42 of the 60 um of core
height. They block M1 to M4, and M5 and M7 run north to south, so M6
is the only layer on which a net can cross them east to west. Below
them, 17 um of rows give M2, M4 and M6, shared with the cells placed
there. By the placed pins, 1,221 nets cross the macros, against some
1,100 tracks that remain.

Traced through buffers to their drivers, the largest share came from
the per-ring registers of the register file (``u_regfile.u_rings``),
placed in the west region: 64 enables, 192 class bits and 64
generation bits go east to the arbiter, prefetch and cache, and 64
blocked bits come back. Each crossing net also pulls vias down to M4
at the macro edges, where the list pins already take the M4 tracks.

3 Fix
=====

Run 004 carries two changes. The per-ring registers move to the pick
region beside the arbiter, so that only their write and read lines
(about 35 nets) cross the lists. The rows under the two list macros
get a soft placement blockage, so that the crossing nets find M2 and
M4 there. The new floorplan must show less crowding at global route
before detailed routing is started again.

The table below gives the figures of run 003 that the next run is
held to.

===============================================  =========
Figure                                           Run 003
===============================================  =========
nets over the gate lists (by placed pins)        1,221
share of die over detailed-route capacity        9%
peak demand over capacity                        136%
violations after 14 iterations                   185
setup WNS after global-route repair, ps          +6.9
hold WNS after global-route repair (FF), ps      +10.2
===============================================  =========
