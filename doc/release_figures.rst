.. ------------------------------------------------------------------
.. release_figures.rst   measured figures of every release
.. ------------------------------------------------------------------

==================================
Massasauga-TAS release figures
==================================

1 Releases
==========

Massasauga-TAS keeps the outline, pins and macro places of release 1.0
in every release. Release 1.1 changed the function of 1.0 by an ECO on
its layout, the 1 GHz grade (1.2) was laid out again from synthesis,
release 1.3 is the grade laid out again with spare cells, release 1.4
changed 1.3 in metal alone, and release 1.5 is the grade laid out again
from the 1.4 function with gated clocks for power. A release is closed by a clean-checkout
sign-off, which rebuilds it and every earlier release.

The releases are listed below with the commit and run of their
clean-checkout sign-off. The sign-off configurations are in
``signoff/``.

======= ======= ============================================== ==================== ================
Release Clock   Change                                         Sign-off             Specification
======= ======= ============================================== ==================== ================
1.0     850 MHz frozen RTL in ``rtl/``                         ``bba4100``, run 029 sections 1 to 11
1.1     850 MHz ``FIT_FAIL`` cause, functional ECO on 1.0      ``82f824a``, run 034 section 12
1.2     1 GHz   speed grade in the outline and pins of 1.0     ``75edc66``, run 050 section 13
1.3     1 GHz   the grade with 1,112 spare cells in 44 islands ``7ae374a``, run 061 section 14
1.4     1 GHz   cancel of an armed swap, metal-only on 1.3     ``34b249c``, run 067 section 15
1.5     1 GHz   power recovery: gated macro and ring-word      ``c67296f``, run 079 section 16
                clocks, laid out anew from synthesis
======= ======= ============================================== ==================== ================

2 Figures
=========

The figures of each release are given below against the targets, with
the runs that gave them in the first row. Every limit is the
specification's, and the spare plan is its section 14.4. Setup and hold
are the sign-off's. SRAM views are typical only, so figures on SRAM
paths are estimates.

============================ ================= ============== ============== ============== ============== ================ ================
Target                       Limit             1.0            1.1 ECO        1.2 grade      1.3 spares     1.4 metal ECO    1.5 power
============================ ================= ============== ============== ============== ============== ================ ================
layout and sign-off runs                       029            032            046, 050       055, 058       063, 067         078, 079
core clock                   release's         850 MHz        850 MHz        1 GHz          1 GHz          1 GHz            1 GHz
rate, workload run           425 / 500 M/s     425            425            500            500            500              500
die area                     at most 16,130    16,127 um2     16,127 um2     16,127 um2     16,127 um2     16,127 um2       16,127 um2
setup, func, SS              at least 0        +45.9 ps       +45.9 ps       +38.4 ps       +39.7 ps       +39.2 ps         +23.0 ps
hold, func, FF               at least 0        +11.1 ps       +11.1 ps       +10.9 ps       +10.9 ps       +10.9 ps         +8.4 ps
hold, shift, FF              at least 0        +11.1 ps       +10.6 ps       +10.9 ps       +10.9 ps       +10.9 ps         +8.4 ps
insertion, SS and FF         at most 350 ps    293, 178 ps    293, 178 ps    289, 172 ps    283, 167 ps    283, 167 ps      307, 190 ps
skew, plain flops            within 80 ps      35, 30 ps      36, 30 ps      29, 22 ps      28, 23 ps      28, 23 ps        41, 35 ps
scheduled offsets            within 20 ps      13.6 ps        13.6 ps        9.7 ps         13.3 ps (S5)   13.3 ps (S5)     17.6 ps (S1)
hold buffers, share of area  under 8%          3.5%           3.5%           2.9%           2.6%           2.6%             2.8%
hold buffers, ports (1.0%)   each within       0.90%          0.90%          0.98%          0.79%          0.79%            0.87%
hold buffers, scan (2.0%)    its budget        1.58%          1.58%          1.24%          1.15%          1.15%            1.23%
SLVT cells                   at most 25%       0%             0%             5.8%           6.3%           6.3%             5.4%
spare cells and ties         spare plan        none           none           none           1,472, 2.2%    19 used          1,472, 2.2%
spare of each kind, distance within 36 um      none           none           none           28.2 um        35.2 um          34.4 um
static IR drop, VDD, VSS     within 3%         1.05, 0.97%    1.05, 0.97%    1.14, 1.06%    1.14, 1.06%    1.15, 1.06%      0.74, 0.69%
power at TT (leakage)        none              37.5 (0.94) mW 37.5 (0.94) mW 41.4 (0.98) mW 41.6 (0.98) mW 42.2 (0.98) mW   26.4 (0.97) mW
idle power at TT             30% below 1.4     not run        not run        not run        not run        41.2 mW          21.8 mW
DRC and LVS                  no marker         pass, 7 draws  pass, 1 draw   pass, 7 draws  pass, 7 draws  pass, 13 draws   pass, 7 draws
scan shift, 12 chains        every chain       8,690 flops    8,693 flops    8,693 flops    8,693 flops    8,693 flops      8,693 flops
four-state reset run         no unknown output pass           pass           pass           pass           pass             pass
views against flat block     2 ps or 2%        0.99 ps        0.99 ps        0.95 ps        0.93 ps        0.93 ps          1.13 ps
shift views, M8 abstract     both modes        none           none           none           pass           pass             pass
LEF pins equal to 1.0        every pin         669            669            669            669            669              669
mutants, all and control     85%, 70%          29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20     29/30, 19/20
coverage, lines, branches    90%               98.5, 97.1%    98.5, 97.1%    98.5, 97.1%    98.5, 97.1%    98.8, 97.3%      98.8, 97.3%
cells changed, masks kept    0 for 1.4         none           none           none           none           0, M6 to M9 kept none
sign-off and own checks      SIGNOFF PASS      pass (029,079) pass (034,079) pass (050,079) pass (061,079) pass (067,079)   pass (079)
============================ ================= ============== ============== ============== ============== ================ ================

3 Sources
=========

Each figure of section 2 was read from the report of the sign-off
command or from one of the project's own checks, as listed below. The
sections given are those of the Massasauga-TAS own sign-off checks.

================================ ===================================================
Source                           Rows
================================ ===================================================
report of the sign-off command   core clock, rate, die area, setup, hold, IR drop,
                                 power, idle power (its power check on the
                                 idle run, ``make power-idle``), DRC and LVS,
                                 mutants, coverage, cells changed and masks
                                 kept
target check, section 4          insertion, skew, offsets, hold buffers, SLVT
scan shift, section 2            scan shift
four-state reset run, section 3  four-state reset run
view check, section 5            views, shift views and M8 abstract
LEF pin check, section 1         LEF pins
spare check, section 7           spare cells, ties and distance
verdicts of ``make signoff``     sign-off and own checks
================================ ===================================================

The run records in ``runs/`` give each run with its commit, the report
lines behind its figures and what it left unchecked, and
``runs/runs.csv`` holds one line for each run. The records of the
releases are listed below.

======= ================================================================ ================
Release Run record                                                       Sign-off
======= ================================================================ ================
1.0     Run 028: release 1.0, clean-checkout sign-off                    section 4
1.1     Runs 030 to 034: release 1.1, the FIT_FAIL ECO                   sections 4 to 6
1.2     Runs 035 to 049: release 1.2, the 1 GHz grade                    section 9
1.3     Runs 051 to 061: release 1.3, spare cells                        sections 7 and 9
1.4     Runs 063 to 067: cancel of an armed swap, metal-only ECO         sections 6 to 9
1.5     Runs 068 to 079: release 1.5, power recovery                     sections 5 and 8
======= ================================================================ ================

Run 079 rebuilt every release from a clean checkout and left the final
DEFs of 1.0 to 1.4 unchanged, so their columns describe the layouts
that it signed off. ``runs/signoff.csv`` keeps the figures of each
configuration as runs 067 and 079 recorded them. The power of 1.4 is
that of run 067, whose workload run holds a cancel under a capped
budget, against 41.9 mW in run 064.
