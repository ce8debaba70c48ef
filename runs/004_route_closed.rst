.. ------------------------------------------------------------------
.. 004_route_closed.rst   per-ring registers moved, routing band kept
.. ------------------------------------------------------------------

=======================================
Run 004: routing closes over the lists
=======================================

1 Change
========

Run 004 carries the two fixes of run 003. The per-ring registers
(``u_regfile.u_rings``, 1,267 cells) join the pick region beside the
arbiter, which moves the gate lists about 6 um west, and the rows
under the two gate-list macros carry a soft placement blockage. The
clock-tree stage also starts each branch root at its largest size and
keeps the earliest taps as a last choice, because the first attempt
found no tap that brought the S1 macros to their arrival on the new
floorplan.

2 Result
========

Global routing now shows no crowding that detailed routing cannot
fill:

.. code-block:: text

   run 003: [INFO GRT-9010] 5261 gcell edges exceed the adjusted capacity by 9204 tracks; all have free tracks.
            [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 136% near (66.1, 33.1) um.
   run 004: [INFO GRT-9010] 96 gcell edges exceed the adjusted capacity by 96 tracks; all have free tracks.

Detailed routing reached no violation in its fifth iteration, and the
whole routing stage took 4.5 minutes. The layout picture shows the
crossing nets on M2 in the band under the lists. Placement itself got
worse at ideal clocks (-25.6 ps on a shaper credit path from the class
registers of the register file), which timing repair after the tree
recovered.

The table below compares the two runs. Slack is the worst of the
functional mode, setup at SS and hold at FF, on the database of each
stage.

=====================================================  ==========  ==========
Figure                                                 Run 003     Run 004
=====================================================  ==========  ==========
setup WNS after placement (ideal clocks), ps           +2.7        -25.6
setup WNS after the tree, ps                           +32.3       +37.4
hold WNS after the tree (FF), ps                       +10.0       +10.0
gcell edges over adjusted capacity                     5,261       96
setup WNS after global-route repair, ps                +6.9        +26.2
detailed-route violations                              185 (stop)  0
setup WNS, routed and extracted, ps                    --          +35.9
hold WNS, routed and extracted (FF), ps                --          +6.1
=====================================================  ==========  ==========

3 ECO
=====

The ECO stage found no setup or slew violation on the extracted
routes. Its hold repair, asked for 5 ps of margin, added 817 buffers
and brought hold at FF from +6.1 ps to +9.9 ps, and the incremental
detailed route closed with no violation. Hold buffers then take 5.72%
of the cell area (5,322 buffers, 424.0 um2 of 7,416.9 um2). No cell is
SLVT. The offsets after routing are in the skew schedule document.
