.. ------------------------------------------------------------------
.. 062_s5_effect.rst   effect of S5 on the port hold buffers
.. ------------------------------------------------------------------

==================================================
Run 062: effect of S5 on the port hold buffers
==================================================

1 Runs
======

Runs 054 and 055 compared S5 at -20/-12 ps with S5 at -32/-18 ps on two
different placements, while port buffer counts vary by about 100 between
placements of the same flow. Run 062 therefore took the placed database
of release 1.3 (run 055) through the tree stage, routing, the ECO stage,
the final stage and the path report at FF three times, in scratch
folders outside the build, with 4 threads each and two runs side by side:

- with the release 1.3 settings as they are,
- with S5 taken out of the scheduled groups,
- with S5 at -20 ps (SS) and -12 ps (FF), the offsets of run 054.

A fourth run took the tree stage alone on the placement of run 057 (the
1.3 flow without spares), with S5 at -32/-18 ps. No committed flow or
constraint file was changed. The variants came from a scratch settings
file passed as the flow variant, which sources the 1.3 settings and then
edits ``skew_groups``. The tree stage ran its own script unchanged, from
a wrapper that timed the completion-data port paths at FF in the tree
session when its hold repair started and again at the end of the stage.
The wrapper and the measuring scripts are scratch files and are not part
of the project.

The run with the 1.3 settings reproduced release 1.3 exactly (final DEF
``549ec57f``, and the tree-stage DEF of the release), and the fourth run
reproduced the tree-stage DEF of run 057, so the 4-thread runs repeat the
8-thread runs of the records.

2 Result on one placement
=========================

The hold buffers of the three final layouts by cause, from the path
report at FF, are given below with their share of each layout's cell
area. The column -32/-18 is the release layout.

================================ ============ ============ ============ ==========
Cause                            No S5        -20/-12      -32/-18      Budget (%)
================================ ============ ============ ============ ==========
scan inputs and lockup latches   1,167 (1.24) 1,103 (1.16) 1,081 (1.15) 2.0
ports                            1,001 (1.12) 860 (1.02)   671 (0.79)   1.0
register ring                    420 (0.49)   457 (0.51)   422 (0.50)   1.0
other                            263 (0.30)   194 (0.21)   161 (0.17)   0.5
total                            2,851 (3.15) 2,614 (2.89) 2,335 (2.61) 8.0
cell area (um2)                  7,376.6      7,372.7      7,352.2
setup, func, SS (ps)             +20.9        +34.6        +33.0
hold, func, FF (ps)              +10.7        +11.5        +11.4
================================ ============ ============ ============ ==========

The completion-data inputs at FF in the tree session are given below.
The lag is the late arrival of a capture register behind the early
arrival of the reference register of the port budgets, and the data
delay runs from the reference register's clock pin to the register's D
input, over the 512 endpoints.

=========================================== ========== ========== ==========
Figure (tree stage)                         No S5      -20/-12    -32/-18
=========================================== ========== ========== ==========
register lag, mean (ps)                     19.5       15.1       8.7
data delay before repair, mean (ps)         18.3       18.9       18.9
worst port hold before repair (ps)          -21.6      -17.8      -11.3
endpoints under the 10 ps margin            512        512        510
worst port hold after repair (ps)           +12.3      +10.3      +10.1
hold buffers on completion data             662        507        377
hold buffers on all ports                   716 (0.83) 547 (0.60) 418 (0.47)
all hold buffers                            1,591      1,419      1,282
                                            (1.79)     (1.55)     (1.42)
worst hold into the registers, final (ps)   +11.7      +10.9      +13.3
=========================================== ========== ========== ==========

Shares are in percent of the tree-stage cell area. The worst hold path
into the capture registers of the final layout is a port path without
S5 and at -20/-12, and a scan link at -32/-18, whose worst port path has
+16.3 ps. The tree session reported the following for the worst
endpoint, without S5 and with the release settings.

.. code-block:: text

   no S5     reference  u_schedule.u_shaper.g_class[7].u_class.credit[18]$_DFF_P_/CLK early 129.2 late 153.2
             capture registers, late     532  mean   148.8  least   142.7  most   154.2
             worst hold into capture registers -21.6  dma_cpl_data[111] -> u_fetch_path.u_desc_cache.g_entry[0].data[111]$_DFF_P_/D
   -32/-18   reference  u_regfile.cause[2]$_SDFF_PP0_/CLK early 131.2 late 153.1
             capture registers, late     532  mean   139.9  least   135.0  most   146.5
             worst hold into capture registers -11.3  dma_cpl_data[111] -> u_fetch_path.u_desc_cache.g_entry[0].data[111]$_DFF_P_/D

S5 at -32/-18 ps takes 10.8 ps off the register lag, so the shortfall to
the hold margin falls from 12,712 to 6,842 ps summed over the endpoints.
On this placement it takes the port buffers of the final layout from
1,001 to 671, that is from 112% to 79% of the budget of the port cause.
The release layout keeps the budget only because of S5. Moving S5 from
-20/-12 to -32/-18 saved 189 port buffers here, against the 116 that
runs 054 and 055 showed across two placements. The data delay is the
same in the three runs, so the whole change comes from the clock.

3 Variation between placements
==============================

Run 057 laid out the same flow and settings without spares and ended
with 540 port buffers, against 671 in run 055. The tree stages of the
two placements, with S5 at -32/-18 ps, are compared below at FF.

=============================================== ================ ================
Figure (tree stage)                             Run 055          Run 057
                                                placement        placement
=============================================== ================ ================
reference register early, below the mean (ps)   13.7             14.2
data delay before repair, mean (ps)             18.9             18.8
register lag, entry 0 and entry 1 (ps)          10.1, 7.2        7.7, 8.1
gate output to registers, entry 0 and 1 (ps)    48.6, 46.0       46.3, 46.4
bits short of the margin by over 14 ps          172              94
bits short of the margin by over 18 ps          51               0
hold buffers on completion data                 377              303
final port buffers from tree, routing, ECO      418, 248, 5      344, 194, 2
=============================================== ================ ================

The port paths are not the cause. Their data delays agree within 0.1 ps,
and the reference registers, though they differ, sit within 0.5 ps of
the same place below the mean. The cause is the trees behind the two
entry gates. The tree builder balances the registers behind each gate on
their own, and the skew schedule brings only the mean of both to the S5
offset. In run 055 the tree of entry 0 is 2.6 ps longer than that of
entry 1, so entry 0 lags the reference by 10.1 ps and entry 1 by 7.2 ps.
In run 057 the two lie within 0.4 ps. Every data bit feeds one register
in each entry, and the later register sets the padding of the bit. The
shortfall of most bits lies between 10 and 20 ps, near the delay of one
hold buffer at FF (about 14 ps for BUFx2 and 18 ps for BUFx4), so 3 ps in
one entry moves many bits from one buffer to two. The final layouts keep
the same split (entry 0 and entry 1 lag by 11.9 and 7.6 ps in run 055,
and by 7.9 and 8.8 ps in run 057).

4 Not checked
=============

The sign-off was not run on the scratch layouts, and their figures are
the flow's and the path report's. S5 was removed on one placement only.
The port buffers that global routing adds (248 in run 055 and 194 in run
057) were not traced endpoint by endpoint. The 12 ps of setup that the
layout without S5 lost against the release was not traced. No change
that balances the two entry trees against each other was tried.
