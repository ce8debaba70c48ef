.. ------------------------------------------------------------------
.. 030_release_1_1.rst   release 1.1, FIT_FAIL ECO on the 1.0 layout
.. ------------------------------------------------------------------

==============================================
Runs 030 to 034: release 1.1, the FIT_FAIL ECO
==============================================

1 Change
========

Release 1.1 adds the ``FIT_FAIL`` cause (Massasauga-TAS interface,
sections 6.4 and 7.1) by a functional ECO on the routed 1.0 database
(specification, section 12). The frozen 1.0 layout was rebuilt first in
this working build, and its final DEF was equal to run 029's (MD5
``7631582e...``). Every ECO run below starts from it.

2 Run 030: repair without a hold on the standing design
=======================================================

The first ECO layout added the 32 cells of the change and then ran the
repairs on the whole design, as the 1.0 ECO stage does. Hold repair found
no violation but padded 40 standing endpoints that met hold narrowly (27
buffers, one cell resized), and the flow's setup at SS fell from +39.8 to
-33.9 ps, with 1,205 ps of total negative slack:

.. code-block:: text

   scene          setup_ps    setup_tns    hold_ps     hold_tns
   func_slow         -33.9      -1205.1       30.5          0.0
   Startpoint: u_issue_path.u_issue.p2_ring[4]$_DFF_P_
   Endpoint: u_issue_path.u_arbiter.eligible[21]$_SDFF_PP0_
        3   39.46  615.44  263.03  617.07 ^ _7404_/Y (INVx1_ASAP7_75t_R)
                                -32.42   slack (VIOLATED)

The padding was not traced cell by cell. The fix holds every standing
cell and net during repair, so repair can change only the new cells and
nets. In the same step the legalizer had moved eight new cells up to
30 um, because fillers gave way only around six anchors. Fillers now give
way within 3 um of each new cell once it stands at the centre of the cells
it connects to.

3 Run 031: first ECO sign-off
=============================

With the held repair, the design review's finding E1 (each new flop now
joins the shortest chain after a flop of its own clock net) and distinct
names for new cells and their nets (the first frozen check stopped on a
netlist where both were ``eco_address_high_set``), repair added no cell,
65 nets were routed with no router marker, and the chains stayed at 724
and 725 flops. ``make eco-signoff SIGNOFF_ARGS=--record`` passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst hold of the ECO layout was a new path, the crossing of the
event bit in the shift mode, where all clocks run in phase:

.. code-block:: text

   shift hold at FF, worst 1
         7.0 ps  crossing bound   u_regfile.event_causes[3]$_DFF_P_ -> u_ring_node.event_data[3]$_DFF_P_/D

The ECO had repaired hold with the 5 ps margin of the 1.0 ECO stage,
while the rest of the block was repaired at 10 ps in the routing stage.
The ECO now uses the routing stage's margin.

4 Run 032: release 1.1 layout
=============================

One hold buffer went onto the crossing, and the ECO layout passed its
sign-off and the project's own checks, renewing the ECO's rows of
``runs/signoff.csv``:

.. code-block:: text

   figures: ... cells_added=33 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=73
   SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-targets: PASS, 10 targets
   scan-sim: 8693 flops and 50 lockup latches traced on 12 chains, 1514 shift cycles
   xprop-sim: PASS
   view-check: PASS, corners slow typical fast

The ECO added 3 flops, 29 gates and 1 hold buffer, resized and moved
nothing, and rerouted 73 nets by the sign-off's count (65 by the ECO's
own, which leaves out nets that only lost a pin). The frozen check found
no change of placement, pins, pin order, outline or ports. The worst
shift hold now starts at a port (``scan_in[10]``, +10.6 ps against +11.1
in 1.0) on a path that the ECO did not touch. Port budgets are taken from
the clock arrival of a reference register, which the three new sinks can
move, and the 0.5 ps were not traced further. Its final DEF
has MD5 ``3e5dea26...``, and a second run of the ECO script gave the same
file.

The figures before and after the ECO are given below. Slacks are the
sign-off's, with 5% OCV and the specification's uncertainty, and the 1.0
figures are those of run 029.

=================================== ================== ==================
Figure                              1.0 (run 029)      1.1 (run 032)
=================================== ================== ==================
setup, func, SS / TT / FF (ps)      +45.9 / +316.6 /   +45.9 / +318.8 /
                                    +377.1             +377.8
hold, func, SS / TT / FF (ps)       +28.7 / +18.1 /    +28.7 / +18.1 /
                                    +11.1              +11.1
setup, shift, SS / TT / FF (ps)     +4,630 / +4,719 /  +4,630 / +4,719 /
                                    +4,771             +4,771
hold, shift, SS / TT / FF (ps)      +28.7 / +18.1 /    +28.7 / +18.1 /
                                    +11.1              +10.6
worst func setup path at SS         idle[0] to         unchanged
                                    credit[15]
worst hold path at FF               scan link, lane    shift: scan_in[10]
                                    b_time             to access_data[17]
hold buffers (cells)                3,165              3,166
hold buffers by cause (% of cell    scan 1.58, ports   scan 1.58, ports
area)                               0.90, ring 0.59,   0.90, ring 0.59,
                                    other 0.45         other 0.45
placed cells                        47,991             48,024
cell area (um2)                     7,258.9            7,262.7
static IR drop, VDD / VSS           1.05% / 0.97%      1.05% / 0.97%
power at TT, workload (mW)          37.5               37.5
die area (um2)                      16,127             16,127
=================================== ================== ==================

The paths into the new and rewired register inputs, from the ECO's own
report (``eco_new_paths.rpt``, the flow's timing of the same layout), are
listed below.

======================================= ============= ============= ===========================
Endpoint                                setup SS (ps) hold FF (ps)  Worst setup start
======================================= ============= ============= ===========================
``cause[3]``                            +608.7        +23.8         ``write_swap_high``
``cause_enable[3]``                     +582.0        +19.9         ``write_swap_high``
``event_causes[3]``                     +938.3        +19.9         ``cause_enable[3]``
``event_pending``                       +428.0        +20.4         ``write_swap_high``
``read_data[3]``                        +127.3        +17.5         ``access_address[7]``
``event_data[3]`` (``rr_clk``)          +986.8        +22.3         ``event_causes[3]``
======================================= ============= ============= ===========================

5 Run 033: clean-checkout sign-off of both releases
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``4ed21ef`` rebuilt every stage of 1.0, then the patched copy, its
synthesis and the ECO, and ran both sign-off configurations and the
project's own checks on each, in 29 min 15 s on 15 cores. The 1.0 final
DEF was equal byte for byte to run 029's (MD5 ``7631582e...``), the ECO's
to run 032's (MD5 ``3e5dea26...``), and ``runs/signoff.csv`` was
rewritten unchanged. The last lines of the run are these:

.. code-block:: text

   release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks pass
   release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass

6 Run 034: the release commit
=============================

The run records of run 033 landed after ``4ed21ef``, together with a
change of the ECO's path report that leaves its layout as it was, so the
run was repeated at the release commit ``82f824a``. ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone rebuilt both releases in
24 min 35 s, with the 1.0 final DEF again equal to run 029's and the
ECO's to run 032's, and ``runs/signoff.csv`` unchanged:

.. code-block:: text

   release 1.0: SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks pass
   release 1.1 ECO: SIGNOFF PASS massasauga_tas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks pass

``signoff run signoff/massasauga_tas_eco.toml --release`` then ran on that
clone's build, with its own ``--out``, and passed every release bar, the
record among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 378 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS massasauga_tas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed 14 of 14 steps in 7 min 52 s in a clean clone of
the same commit.

7 Not run
=========

The sign-off DRC drew its default windows (38 of 189) on the ECO layout,
and no further seeds were run. The view check covers the functional mode
alone, as for 1.0.

8 The worst shift hold of run 032
=================================

The sign-off read the worst shift hold at FF as +11.1 ps on release 1.0
and +10.6 ps on the ECO layout, on ``scan_in[10]`` to
``u_regfile.access_data[17]$_DFF_P_/SI``, a path the ECO did not touch.
The path was timed again on both layouts at FF in shift mode with the
sign-off's own timing script, on its database and parasitics for 1.1 and
on ones rebuilt in the same way from the 1.0 final DEF. The port budgets
count from the register at the mean ``core_clk`` arrival. The three new
flops and the load they add to their leaves moved that mean by 0.010 ps
(147.830 to 147.840 ps), and the register nearest it changed from
``u_schedule.u_lookahead.g_lane[1].u_lane.b_time[9]`` to
``u_fetch_path.u_desc_cache.g_entry[1].data[56]``. The two are 0.014 ps
apart at their midway arrivals, but the new one lies behind a clock gate
and its early arrival, from which the input budget of the hold check
starts, is 0.684 ps earlier. The data path did not change.

The terms of the check are given below (ps, FF, shift mode).

================================== ================ ================ ============
Term                               1.0              1.1              Change
================================== ================ ================ ============
``core_clk`` sinks                 8,451            8,454            +3
mean ``core_clk`` arrival          147.830          147.840          +0.010
input budget start (reference)     136.850          136.166          -0.684
data path, port to ``SI``          55.688           55.688           0
capture clock at the flop          167.022          167.119          +0.097
uncertainty and library hold       14.152           14.154           +0.002
slack                              +11.364          +10.581          -0.783
================================== ================ ================ ============

The sessions of the path report choose their reference registers
by another route through the same helper and read these slacks about
1 ps higher, so the sign-off's own timing script was used. The rise of
0.23 fF on the capture leaf's root net, which moves its clock by
0.097 ps, was not traced further.
