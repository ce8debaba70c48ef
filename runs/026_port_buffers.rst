.. ------------------------------------------------------------------
.. 026_port_buffers.rst   port buffers at their pins, views checked
.. ------------------------------------------------------------------

==================================================
Run 026: port buffers at their pins, views checked
==================================================

1 Finding
=========

The new view check (``make view-check``) compares each Liberty view, in
a top that holds one instance of it, with the routed block timed flat at
the same corner. On the run 023 layout it failed four inputs at every
corner, with the view up to 7.5 ps optimistic for hold:

.. code-block:: text

   rr_in_addr[13]     pin load 17.3 fF   setup +6.30 / +7.47 / +6.93   hold -7.47 / -7.23 / -6.18
   dma_cpl_data[175]  pin load 10.8 fF   setup +2.24 / +2.17 / +2.06   hold -1.93 / -2.38 / -2.12

Each of them reached its first cell 70 to 80 um from the pin
(``rebuffer34668``, ``load_slew39414``, ``hold41133``). A port that
already fed a single buffer, which the timing-driven placement had put
near its load, got none from the port buffering, and the later repairs
moved or replaced port buffers. The view lumps such a wire into the pin
capacitance, which the top's driving cell then sees in full. Of 667
signal ports, 159 had their first cell more than 10 um from the pin.

2 Fix
=====

After the port buffering, the placement now puts the lone buffer of each
signal port (663) at its pin, ahead of legalization, and sets the port
net dont_touch, so that no repair moves, replaces or buffers it
(commit ``bb75383``). The farthest input cell now lies 22 um from its
pin, for the completion data whose pins lie over the cache macros. The
same check also found the resets and scan outputs bounded without clock
latency written with the latency in their arcs, which the view stage
now moves (commit ``58d4660``), and the Liberty headers now name each
corner's voltage and temperature (commit ``4fd208a``).

3 Result
========

``make signoff SIGNOFF_ARGS=--record`` on the working build rebuilt the
layout from placement and passed, with the view check among the
project's own checks:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 251 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: PASS, 10 targets
   scan-sim: PASS
   xprop-sim: PASS
   view-check: PASS, corners slow typical fast

The figures before and after are given below.

============================== =============== ===============
Figure                         Run 023/024     Run 026
============================== =============== ===============
setup, func, SS (sign-off)     +51.8 ps        +45.9 ps
hold, FF (sign-off)            +8.2 ps         +11.1 ps
worst hold path class          port            scan
hold buffers                   2,732 (3.03%)   3,165 (3.52%)
cells                          47,447          47,991
cell area (um2)                7,218.2         7,258.9
power (mW)                     37.5            37.5
IR drop, VDD and VSS           1.05%, 0.97%    1.05%, 0.97%
view check, worst difference   7.47 ps (fail)  0.99 ps (pass)
============================== =============== ===============

The hold buffers grew by 433 in every class, since none can stand on a
port net any more. The five worst hold paths are now scan links at
+11.1 to +11.3 ps, which the hold repair left at its 10 ps margin, and
the worst port path has +13.1 ps in the path report. The worst setup
path is still the shaper's credit update.

4 Run 027: DRC draws
====================

``signoff run --only drc --seed N``, each with its own ``--out``, for
seeds 10 to 15 on the run 026 layout, passed every draw, in 424 to 497 s
each.

5 Not run
=========

The figures are of a working build; the clean-checkout run follows. The
DRC windows that no draw took were not checked.
