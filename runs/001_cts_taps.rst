.. ------------------------------------------------------------------
.. 001_cts_taps.rst   first clock trees and the skew schedule taps
.. ------------------------------------------------------------------

==================================
Run 001: skew branches on far taps
==================================

1 Result
========

The first clock-tree stage built the three trees and hung each
scheduled group on a tap of the core_clk tree. Timing after repair
was met (setup +32.6 ps at SS, hold +10.0 ps at FF), but two groups
missed their offsets by more than 20 ps:

.. code-block:: text

   skew: skew_S1_2 hangs on clknet_1_0__f_core_clk with 0 delay buffers, 213.8 ps against 155.4 ps in func_slow
   skew: skew_S3_0 hangs on clknet_3_6__f_core_clk with 0 delay buffers, 237.7 ps against 195.4 ps in func_slow
   S1     func_slow        4    191.7     -73.4    -100.0     26.6     46.1
   S3     func_slow        2    231.1     -33.9     -60.0     26.1     24.4

2 Cause
=======

The branch delay was learnt at the tap nearest to each branch root and
then added to the arrival of a far tap. The wire from a far tap is
longer, so every far choice came late, and the delay buffers could
only make a branch later. The far taps were also high in the tree, and
the extra load moved the register mean from 255 ps to 265 ps after the
targets had been set.

The core_clk skew of 81.5 ps in the same report was wrong: the group
members were looked up by their database names, which escape the
brackets, so the 577 S4 registers were counted as plain registers. The
plain registers spread over 41 ps.

3 Fix
=====

Run 002 tries the taps that are early enough nearest first, and keeps
the first whose measured arrival is not late. Delay buffers are then
sized one at a time to the remaining gap, and the branch root is sized
for the last few ps. Both steps run twice against the register mean
measured after all branches hang, and members are matched by their
timing names.

The table below compares the two runs after repair, at SS, with the
offsets from the core_clk register mean.

========================  =========  =========
Figure                    Run 001    Run 002
========================  =========  =========
S1 offset, ps             -73.4      -100.1
S2 offset, ps             -83.7      -75.5
S3 offset, ps             -33.9      -59.3
S4 offset, ps             -53.9      -59.5
core_clk skew, ps         81.5       32.9
core_clk mean, ps         265.0      269.4
setup WNS, ps             +32.6      +32.3
hold WNS (FF), ps         +10.0      +10.0
hold buffers, % of area   4.30       4.33
========================  =========  =========

At FF run 002 lands within 4.4 ps of every planned value. All branches
of run 002 hang on the root net (S3 on a first-level net) with one or
two delay buffers each. Clock-pin slew at the typical corner was not
measured in these runs.
