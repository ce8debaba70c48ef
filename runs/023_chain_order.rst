.. ------------------------------------------------------------------
.. 023_chain_order.rst   scan chains ordered by clock net
.. ------------------------------------------------------------------

================================================
Run 023: scan chains ordered by clock net
================================================

1 Finding
=========

The new path report classed every hold buffer of the run 022 layout by
the worst hold path through it at FF. Of 4,850 buffers, 3,725 protected a
scan input or a lockup latch:

.. code-block:: text

   class           buffers  area_um2
   other               172      12.8
   port                632      50.8
   register ring       321      26.3
   scan               3725     286.7
   total              4850     376.6

The chains are stitched by location after the first placement, before
the tree exists, so neighbouring scan cells sit on different leaves. A
scan link has only the clock-to-output of its flop (47 ps at FF) against
the capture clock's lead, the hold time, 8 ps of uncertainty and the
repair's 10 ps margin. One example, with its two buffers:

.. code-block:: text

   137.4 ^ u_fetch_path.u_prefetch.g_ring[38].flag$_SDFFE_PP0P_/CLK
   184.6 v u_fetch_path.u_prefetch.g_ring[38].flag$_SDFFE_PP0P_/QN
   207.2 v hold40060/Y (BUFx2_ASAP7_75t_R)
   219.3 v hold40061/Y (BUFx2_ASAP7_75t_R)
   169.7 ^ u_fetch_path.u_prefetch.g_ring[19].index[1]$_DFF_P_/CLK   (behind a clock gate)
    40.3   slack (MET)

2 Fix
=====

The tree stage now orders the flops between each chain's clock changes
by clock net (``order_chains_by_clock_net``), groups in order of their
mean x, keeping the first and last flop of each run and so every lockup
latch and port connection. It moved 7,228 links and took the clock net
changes along the chains from 5,330 to 1,930. The chains keep their
members and lengths, and the scan shift simulation passed on all 12.

3 Result
========

The flow of commit ``7cd01ee`` rebuilt every stage in about four minutes.
The whole sign-off (``signoff run``, without ``--record``) passed every
check but ``record``, whose recorded cell area (7,380.8 um2) no longer
held:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 168 s
   PASS  drc          3 of 3 items passed, 505 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 7218.2, recorded as 7380.8 (within 148)
   SIGNOFF FAIL massasauga_tas (not signed off): 28 passed; failed: record

The figures before and after are given below.

============================== =============== ===============
Figure                         Run 022         Run 023
============================== =============== ===============
hold buffers                   4,850           2,732
hold buffer area               5.10%           3.03%
of which scan                  3,725           1,363
cells                          49,795          47,447
cell area (um2)                7,380.8         7,218.2
setup, func, SS (sign-off)     +35.3 ps        +51.8 ps
hold, FF (sign-off)            +7.9 ps         +8.2 ps
power (mW)                     37.5            37.5
IR drop, VDD and VSS           1.05%, 0.97%    1.05%, 0.97%
wire length (um)               488,805         487,718
============================== =============== ===============

The sign-off's worst setup path moved from the shaper's ``charge_sum`` to
the class ``idle`` registers into the shaper credit, in the same loop.
The record is renewed by the clean-clone run that follows (run 024).
Not run: the earlier DRC draws (seeds 10 to 15) were made on the run 010
layout, and this layout has so far seen only the default draw.
