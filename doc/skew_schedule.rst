.. ------------------------------------------------------------------
.. skew_schedule.rst   scheduled clock offsets and their arrivals
.. ------------------------------------------------------------------

==============================
Massasauga-TAS skew schedule
==============================

1 Clock tree
============

The ``core_clk`` tree is built from the port at the middle of the north
edge, with BUFx12-class buffers and a BUFx24 root, on clock wires priced
as M5. It is balanced over every register that has no scheduled offset
and drives them at about 250 ps of insertion at SS. Four groups of
sinks are clocked early on purpose. Each of them is a branch of its
own, joined to a net of the balanced tree and brought to its arrival by
delay buffers, so that no offset adds insertion delay. The ``rr_clk``
and ``tb_clk`` trees start at the west edge and carry no offset.

Offsets count from the mean arrival of the ``core_clk`` flops that are
in no group, each arrival taken midway between the early and the late
path. Buffer delay at FF is about 0.55 times that at SS, so every group
has a value at each corner, and each must land within 20 ps of it at
sign-off.

2 Schedule
==========

The groups and their offsets are listed below. The flow reads the same
values from its settings (``skew_groups``).

====== ================================================= ======== ======== ===========================================
Group  Sinks                                             SS (ps)  FF (ps)  Paths served
====== ================================================= ======== ======== ===========================================
S1     ``u_fetch_path.u_desc_cache.u_bank_*.u_macro``    -100     -55      bank read to bank mux, fit compare, ``txd``
S2     ``u_fetch_path.u_prefetch.u_ctx_ram.u_macro``     -80      -44      context read to address adder, DMA request
S3     ``u_schedule.u_gate_control.u_list_*.u_macro``    -60      -33      list read to next-entry and shadow registers
S4     ``u_issue_path.u_arbiter`` eligibility registers  -60      -33      eligibility to pick and round robin
====== ================================================= ======== ======== ===========================================

S4 holds the 577 registers ``eligible``, ``ring_after`` and ``issue_ok``
of the arbiter. Each group takes its time from the paths that end at
it: P1 address and completion write data into the cache macros (S1),
prefetch address and register writes into the ring-context macro (S2),
pending-list write data into the gate lists (S3), and the gather from
ring and class state, the P1 update and the D5 packet-done update into
the eligibility registers (S4).

3 Sizing
========

3.1 Placed paths
----------------

Each offset was checked against the placed design of run 006, with
ideal clocks and the 10% derate on the SRAM delays. The table below
gives the worst setup slack at SS of the paths that each group serves
and of those that lose the time, and the worst hold slack at FF of the
paths into the group (out of it for S4, whose served side loses hold).
The figures of S1 to S3 rest on the typical-only SRAM model and are
estimates.

====== ============= ============= ================ =============
Group  Served, SS    Losing, SS    Hold, FF         Balance
====== ============= ============= ================ =============
S1     +140.3 ps     +199.9 ps     +14.3 ps (in)    -30 ps
S2     +120.5 ps     +471.1 ps     +18.6 ps (in)    -175 ps
S3     +610.2 ps     +855.1 ps     -7.4 ps (in)     -122 ps
S4     +104.0 ps     +227.3 ps     +17.5 ps (out)   -62 ps
====== ============= ============= ================ =============

The balance is the offset at which served and losing paths would keep
equal slack. With ideal clocks no served path misses its clock, so no
group is needed for setup alone at this stage.

3.2 Chosen values
-----------------

Every planned value is kept, for the reasons below.

- S1 keeps -100 ps, 70 ps past its balance. The served paths start with
  the SRAM clock-to-output, whose SS value is not known (the model is
  typical, 218 ps with the 10% derate), while the losing paths end at a
  setup time of 50 ps. The margin therefore goes to the side that rests
  on the estimate, and the losing paths keep about 100 ps at placement
  (+139.4 ps after the tree). The early clock also lifts hold at the
  macro inputs, which need 50 ps at every corner, from +14.3 ps to
  +46.8 ps at FF after the tree, so that the 292 data, address and
  control inputs of the four macros need no hold buffers.
- S2 keeps -80 ps, for the same two reasons. Its losing paths keep
  about 390 ps.
- S3 is not needed for setup, but hold into the gate lists fails at FF
  with ideal clocks (-7.4 ps). The -33 ps at FF clears it on all 84
  list inputs (+21.4 ps after the tree), and the served side loses only
  33 ps of its 214 ps of hold slack.
- S4 keeps -60 ps, 2 ps short of its balance. Hold from the eligibility
  registers falls to about -16 ps at FF with ideal clocks, which the
  hold repair mends at the pick and pointer registers (+10.6 ps after
  the tree).

4 Construction
==============

The scheduled sinks are taken off the clock while the trees are built,
because the tree builder would otherwise put the macros on a tree of
their own, clocked about 150 ps early, and balance the eligibility
registers into the rest. After the tree, each macro gets a root buffer
beside its clock pin and S4 a root with a tree of its own. A branch is
joined to the nearest tree net that is early enough, delay buffers are
sized one at a time to the remaining gap, and the root is sized for the
last few ps. The buffers are then kept from repair. The tolerance of
the flow is 5 ps at SS; the FF value follows from the buffer delays.

5 Measured arrivals
===================

5.1 After the tree
------------------

The arrivals below were measured after clock-tree synthesis and timing
repair in runs 009 and 010 (the same layout; ``5_cts_skew.txt``), with
estimated wires. Mean is the mean arrival of the group's sinks, offset
its distance from the flop mean.

====== ======= ============ ============== ============ ==============
Group  Corner  Mean (ps)    Offset (ps)    Plan (ps)    Error (ps)
====== ======= ============ ============== ============ ==============
flops  SS      262.6        0              0            (skew 37.3)
flops  FF      153.1        0              0            (skew 33.6)
S1     SS      163.6        -99.0          -100         +1.0
S1     FF      97.5         -55.7          -55          -0.7
S2     SS      188.5        -74.2          -80          +5.8
S2     FF      115.4        -37.7          -44          +6.3
S3     SS      206.5        -56.1          -60          +3.9
S3     FF      119.1        -34.1          -33          -1.1
S4     SS      203.8        -58.8          -60          +1.2
S4     FF      117.7        -35.4          -33          -2.4
====== ======= ============ ============== ============ ==============

5.2 After routing
-----------------

The arrivals below were measured on the final layout of run 026, whose
scan chains are ordered by clock net (section 7) and whose port buffers
stand at their pins, with extracted wires (``final_skew.txt``). The
figures of runs 009 to 024 were within 8 ps of these at every group.

====== ======= ============ ============== ============ ==============
Group  Corner  Mean (ps)    Offset (ps)    Plan (ps)    Error (ps)
====== ======= ============ ============== ============ ==============
flops  SS      252.5        0              0            (skew 35.4)
flops  FF      149.6        0              0            (skew 29.8)
S1     SS      151.4        -101.1         -100         -1.1
S1     FF      90.2         -59.4          -55          -4.4
S2     SS      169.9        -82.5          -80          -2.5
S2     FF      104.8        -44.8          -44          -0.8
S3     SS      194.3        -58.2          -60          +1.8
S3     FF      116.0        -33.6          -33          -0.6
S4     SS      194.3        -58.2          -60          +1.8
S4     FF      114.9        -34.7          -33          -1.7
====== ======= ============ ============== ============ ==============

Every group stays within 20 ps of its plan at both corners. In run 006
the eligibility registers (S4) drifted late by some 8 ps between the
branch tuning and the end of the tree stage, as repair and legalization
moved the cells of their own tree. Since run 009 they have ended within
4 ps of plan. They are tuned on estimated clock wires, and routing moves
them by a few ps more.

6 Offsets on the final layout
=============================

The path report (``make paths``) times the final layout one corner a
session, with the extracted parasitics, as the sign-off does. For each
group it gives the worst path that the offset serves and the worst path
that loses it, in the functional mode, leaving out the scan inputs. An
early group serves setup on the paths that it launches and hold on the
paths that it captures, and takes the same from the others. The slack at
zero offset moves the group's sink on that path to the flop mean and
keeps every other arrival, so it differs from the slack by exactly that
sink's offset. The tables below are from run 026. Figures on SRAM paths
rest on the typical-only SRAM model and are estimates.

Setup at SS is given in the table below.

====== ======= ===================================================== ======== ======== ========================================================= ======== ========
Group  Offset  Worst served path                                     Slack    At zero  Worst losing path                                         Slack    At zero
====== ======= ===================================================== ======== ======== ========================================================= ======== ========
S1     -99.7   cache odd high ``rd_out[0]`` to ``g_ring[22]``        +224.8   +125.1   arbiter ``pick_ring[3]`` to cache even low ``addr_in[0]`` +153.5   +260.6
               ``.head_ready``
S2     -82.5   ring context ``rd_out[4]`` to prefetch                +163.2   +80.7    register file ``ctx_req_valid`` to ring context ``ce_in`` +356.2   +438.7
               ``address_low[19]``
S3     -57.8   gate list A ``rd_out[29]`` to class 5 ``shadow0[29]`` +597.5   +539.7   ``write_data[11]`` to gate list A ``wd_in[11]``           +657.9   +715.8
S4     -58.5   ``eligible[459]`` to ``last_ring[0]``                 +89.2    +30.7    ``ring_start_ring[4]`` to ``eligible[31]``                +144.5   +201.8
====== ======= ===================================================== ======== ======== ========================================================= ======== ========

Hold at FF is given in the table below.

====== ======= ===================================================== ======== ======== ========================================================= ======== ========
Group  Offset  Worst served path                                     Slack    At zero  Worst losing path                                         Slack    At zero
====== ======= ===================================================== ======== ======== ========================================================= ======== ========
S1     -56.7   completion ``g_entry[1].data[116]`` to cache even     +51.8    -4.9     cache even low ``rd_out[30]`` to ``txd_desc[30]``         +113.9   +182.5
               high ``wd_in[52]``
S2     -44.8   prefetch ``select_word0`` to ring context             +52.4    +7.6     ring context ``rd_out[3]`` to prefetch ``address_low[3]`` +123.2   +168.1
               ``addr_in[0]``
S3     -33.9   ``list_b_row[0]`` to gate list B ``addr_in[0]``       +25.0    -8.9     gate list B ``rd_out[3]`` to ``list_rsp_rdata[3]``        +168.7   +202.7
S4     -33.2   ``ring_class[66]`` to ``eligible[406]``               +81.3    +48.1    ``eligible[387]`` to ``last_ring[38]``                    +43.3    +77.8
====== ======= ===================================================== ======== ======== ========================================================= ======== ========

The offsets are kept for the reasons below. The block's worst setup path
at sign-off lies outside every group (the Massasauga-TAS release
figures, section 2).

- S4 serves setup on the round-robin pointers. The worst path from the
  eligibility registers to ``last_ring`` has +89.2 ps at SS and would
  have +30.7 ps at zero offset, under the block's worst, while its losing
  side keeps +144.5 ps. It costs no hold buffer (section 7), and its
  losing side keeps +43.3 ps of hold at FF.
- S1 and S3 serve no setup path that would miss, or become the block's
  worst, without them (+125.1 and +539.7 ps at zero offset). They keep
  hold at the macro inputs. Without them the worst write path into the
  cache would read -4.9 ps at FF and into the gate lists -8.9 ps, and the
  292 and 84 inputs of those macros would need hold buffers beside pins
  that all lie on one edge.
- S2 keeps hold at the ring-context inputs for the same reason, with
  +7.6 ps at zero offset, under the 10 ps margin of the hold repair. Its
  served setup path would keep +80.7 ps without it.

7 Scan chains and hold buffers
==============================

7.1 Chain order
---------------

The chains are stitched by location after the first global placement,
before any clock tree exists (specification, section 10.1). A scan link
joins a flop's output straight to the next scan input, so it has only
the clock-to-output (about 47 ps at FF) against the capture clock's lead,
the hold time, the 8 ps of uncertainty and the 10 ps margin of the
repair. Wherever the next flop's leaf of the tree arrives more than about
23 ps later, the link needs a hold buffer.

Once the tree is built, the flow orders the flops between each chain's
clock changes by clock net (``order_chains_by_clock_net`` in the scan
script). The flops of one net form a group, the groups follow each other
in order of their mean x, so the chain still runs west to east, and the
first and last flop of each run keep their places, with every lockup
latch and the scan ports. The chains keep their members and lengths.

7.2 Hold buffers by cause
-------------------------

The path report classes every hold buffer of the final layout by the
worst hold path through it at FF over both modes (specification, section
10.3, and the project's own checks document, section 4.1). The table
below compares the layout of runs 010 to 022, with the chains in location
order, with that of run 026. Shares are of the cell area of each layout.

======================== ========= ========= ======= ========= ========= ======= ========
Cause                    Buffers   Area      Share   Buffers   Area      Share   Budget
                         (022)     (um2)     (%)     (026)     (um2)     (%)     (%)
======================== ========= ========= ======= ========= ========= ======= ========
scan inputs and lockups  3,725     286.7     3.88    1,435     114.8     1.58    2.0
ports                    632       50.8      0.69    801       65.2      0.90    1.0
register ring            321       26.3      0.36    522       43.1      0.59    1.0
skew groups' losing      0         0         0       0         0         0       0.5
sides
crossings                0         0         0       0         0         0       0.2
other                    172       12.8      0.17    407       32.7      0.45    0.5
total                    4,850     376.6     5.10    3,165     255.8     3.52    8.0
======================== ========= ========= ======= ========= ========= ======= ========

Ordering the chains by clock net (run 023) took the clock net changes
along the chains from 5,330 to 1,930, the scan buffers from 3,725 to
1,363 and all hold buffers from 4,850 to 2,732, and the flow's setup
slack at SS rose from +22.9 to +44.8 ps. The scan buffers that remain
were not traced link by link.

Placing each port's buffer at its pin and keeping the port net from
repair (run 026) then added 433 buffers, in every class, and took the
flow's setup slack to +39.8 ps. A hold buffer can no longer stand on a
port net, so the ports' buffers now follow the port buffer, and the
placement of every later stage changed with them. The cause of the
growth in the other classes was not traced.

The port buffers are mostly on the completion data of the cache
(``dma_cpl_data`` into ``g_entry``, 715 of 801). Their cause is
the interface budget, a minimum input delay of 0 from the register at
the mean arrival, which the block cannot change. The ring's buffers
protect the ``rr_clk`` registers of the ring node (``slot_data`` and
``response_data`` first), whose paths include those
from the ``rr_in`` ports.

8 The 1 GHz grade
=================

8.1 Derivation
--------------

The grade is synthesized again, so both sides of every group change, and
its schedule is derived from its own layout. The path report of the grade
(run 046, ``make grade-paths``) gives the slack of each side at the
offsets of section 2 and at zero offset, in the functional mode. Setup
at SS is given below with the offset at which both sides would hold the
same slack.

====== ============== ============== ============== ============ ===============
Group  Served (zero)  Losing (zero)  At plan        Balance      Both sides there
====== ============== ============== ============== ============ ===============
S1     +52.6          +229.2         +146.1/+128.4  -88 ps       +140.9
S2     +171.1         +252.1         +246.3/+176.9  -41 ps       +211.6
S3     +392.3         +660.1         +455.2/+597.2  hold only
S4     +44.9          +186.1         +110.6/+124.8  -71 ps       +115.5
====== ============== ============== ============== ============ ===============

Hold at FF on the same paths is given below.

====== ============== ============== ==============
Group  Served (zero)  Losing (zero)  At plan
====== ============== ============== ==============
S1     -4.3           +179.0         +46.1/+129.0
S2     +12.0          +175.3         +53.2/+134.1
S3     -9.6           +203.7         +25.1/+168.2
S4     +45.6          +73.4          +79.2/+36.0
====== ============== ============== ==============

The worst setup path of the grade (+30.6 ps, a shaper credit update) lies
in no group, and at the offsets of release 1.0 every side of every group
keeps at least +110 ps at SS. Moving a group to its balance would lift
the worse side of S4 by 5 ps and of S1 by 12 ps and change no figure of
the block. S1 and S3 still carry the hold of the cache and gate-list
inputs, which would read -4.3 and -9.6 ps at zero offset, and an S4
moved to -71 ps would take another 4 ps from the +36.0 ps of its losing
side at FF. The grade therefore keeps the offsets of release 1.0, and
the flow settings of the grade do not set them again.

8.2 Schedule
------------

The groups and offsets of the grade are listed below.

====== ================================================= ======== ======== ===========================================
Group  Sinks                                             SS (ps)  FF (ps)  Paths served
====== ================================================= ======== ======== ===========================================
S1     ``u_fetch_path.u_desc_cache.u_bank_*.u_macro``    -100     -55      bank read to ``head_ready``, cache inputs
                                                                           (hold)
S2     ``u_fetch_path.u_prefetch.u_ctx_ram.u_macro``     -80      -44      context read to ``available_three``, context
                                                                           inputs (hold)
S3     ``u_schedule.u_gate_control.u_list_*.u_macro``    -60      -33      gate-list inputs (hold)
S4     ``u_issue_path.u_arbiter`` eligibility registers  -60      -33      ``ring_after`` to ``pick_ring``
====== ================================================= ======== ======== ===========================================

8.3 Measured arrivals
---------------------

The arrivals below were measured on the final layout of the grade (run
046) with extracted wires, one corner a session (``arrivals_*.txt`` of
the path report). The plan gives SS and FF values only.

====== ======= ============ ============== ============ ==============
Group  Corner  Mean (ps)    Offset (ps)    Plan (ps)    Error (ps)
====== ======= ============ ============== ============ ==============
flops  SS      250.3        0              0            (skew 29.4)
flops  TT      184.8        0              0            (skew 23.4)
flops  FF      147.5        0              0            (skew 21.6)
S1     SS      155.8        -94.5          -100         +5.5
S1     TT      116.4        -68.4
S1     FF      93.5         -54.0          -55          +1.0
S2     SS      175.0        -75.3          -80          +4.7
S2     TT      131.6        -53.2
S2     FF      106.3        -41.2          -44          +2.8
S3     SS      187.9        -62.4          -60          -2.4
S3     TT      139.9        -44.9
S3     FF      112.5        -35.0          -33          -2.0
S4     SS      186.9        -63.4          -60          -3.4
S4     TT      139.3        -45.5
S4     FF      112.2        -35.3          -33          -2.3
====== ======= ============ ============== ============ ==============

The mean of every group lands within 6 ps of its plan at SS and FF, and
its worst sink within 9.7 ps (the target check). The hold buffers
of the grade are counted by cause in the specification, section 13.

9 Release 1.3
=============

9.1 Schedule
------------

Release 1.3 keeps the grade's groups and adds S5, the two entry clock
gates of the descriptor cache (the specification, section 14.8). The
offset of a clock gate in a group is that of the registers behind it,
and the flow hangs the gate so that they arrive at it. The groups and
offsets of release 1.3 are listed below.

====== ======================================================== ======== ======== ==========================================
Group  Sinks                                                    SS (ps)  FF (ps)  Paths served
====== ======================================================== ======== ======== ==========================================
S1     ``u_fetch_path.u_desc_cache.u_bank_*.u_macro``           -100     -55      bank read to ``head_ready``, cache inputs
                                                                                  (hold)
S2     ``u_fetch_path.u_prefetch.u_ctx_ram.u_macro``            -80      -44      context read to ``available_three``,
                                                                                  context inputs (hold)
S3     ``u_schedule.u_gate_control.u_list_*.u_macro``           -60      -33      gate-list inputs (hold)
S4     ``u_issue_path.u_arbiter`` eligibility registers         -60      -33      ``ring_after`` to ``pick_ring``
S5     registers behind                                         -32      -18      completion-data inputs (hold)
       ``u_fetch_path.u_desc_cache.g_entry*.u_entry_gate``
====== ======================================================== ======== ======== ==========================================

9.2 Effect of S5
----------------

The port budgets count from a register near the mean arrival, and a
hold check takes the late arrival of a completion-data register against
the early arrival of that register. Without S5 the registers behind the
entry gates lag it by about 20 ps at FF, and all 512 completion-data
endpoints need padding. Run 062 laid out the release 1.3 placement from
the tree stage to the path report without S5 and with S5 at two offsets.
Its results at FF are given below, with the lag and the worst port hold
slack from the tree session before hold repair and the port buffers
from the path report of the final layout.

================================== ============ ============ ============
Figure                             No S5        -20/-12      -32/-18
================================== ============ ============ ============
register lag, mean (ps)            19.5         15.1         8.7
worst port hold before repair (ps) -21.6        -17.8        -11.3
port hold buffers, tree stage      716          547          418
port hold buffers, final           1,001 (1.12) 860 (1.02)   671 (0.79)
================================== ============ ============ ============

Shares are in percent of cell area. The column -32/-18 is the release
layout, which keeps the port cause within its budget of 1.0% because of
S5.

The count varies between placements of the same flow (671 in run 055,
540 in run 057), with the port paths unchanged to 0.1 ps. The tree
builder balances the registers behind each entry gate on their own, and
the schedule sets only the mean of both. Every data bit feeds one
register in each entry, so the later entry sets the padding of the bit,
and that padding lies near the delay of one hold buffer. In run 055 the
registers of entry 0 lag those of entry 1 by 2.9 ps at FF, which left
172 of the 256 bits more than 14 ps short of the hold margin, against 94
in run 057.

10 Release 1.5
==============

10.1 Schedule
-------------

Release 1.5 clocks each SRAM macro through a clock gate of its own (the
specification, section 16.3). The gate takes its macro's place in the
schedule: the flow hangs the gate's branch from the tree so that the
macro behind it arrives at the group's offset, and sizes the gate up to
``ICGx8DC``, since the netlist's ``ICGx1`` drove the macro's clock pin
with a slew of 456 ps at SS. S1 and S2 are planned 20 ps later than in
release 1.3 (section 10.2). The groups and offsets of release 1.5 are
listed below.

====== ======================================================== ======== ======== ==========================================
Group  Sinks                                                    SS (ps)  FF (ps)  Paths served
====== ======================================================== ======== ======== ==========================================
S1     ``u_fetch_path.u_desc_cache.u_bank_*.u_macro``, through  -80      -44      bank read to ``head_ready``, cache inputs
       ``u_bank_*.u_gate``                                                        (hold)
S2     ``u_fetch_path.u_prefetch.u_ctx_ram.u_macro``, through   -60      -33      context read to ``available_three``,
       ``u_ctx_ram.u_gate``                                                       context inputs (hold)
S3     ``u_schedule.u_gate_control.u_list_*.u_macro``,          -60      -33      gate-list inputs (hold)
       through ``u_list_*.u_gate``
S4     ``u_issue_path.u_arbiter`` eligibility registers         -60      -33      ``ring_after`` to ``pick_ring``
S5     registers behind                                         -32      -18      completion-data inputs (hold)
       ``u_fetch_path.u_desc_cache.g_entry*.u_entry_gate``
====== ======================================================== ======== ======== ==========================================

10.2 Derivation
---------------

From the earliest tap of the tree, the root of a macro's branch and the
gate take about 35 ps more than the root alone did in release 1.3. In the
first 1.5 layout (run 071), hung at that tap with their smallest root
buffer, the four banks arrived at 152 to 182 ps and the context memory
at 195 ps at SS, against a mean register arrival of 248 ps, so offsets of
-100 and -80 ps could not be reached. The grade's derivation (section
8.1) puts the balance of S1 at -88 ps and that of S2 at -41 ps, and the
grade's sides kept at least +110 ps at SS at the old offsets. Moving S1
and S2 by 20 ps toward their balance costs the bank and context reads
20 ps and gives the same to the macro inputs. S3 keeps -60 ps, which its
branches reach.

10.3 Measured arrivals
----------------------

The arrivals below were measured on the final layout of release 1.5
(run 078) with extracted wires, one corner a session (``arrivals_*.txt``
of the path report, ``make power-paths``). The offset is the group's mean
less the mean of the plain core-clock flops, and the error is that
offset less the plan, with the worst sink's distance from the plan in
brackets.

====== ======= ========== ================ ========== ======= =============
Group  Corner  Mean (ps)  Sinks (ps)       Offset     Plan    Error (ps)
                                           (ps)       (ps)
====== ======= ========== ================ ========== ======= =============
flops  SS      256.9      243.2 to 284.3   0          0       (skew 41.1)
flops  TT      191.0      179.0 to 216.4   0          0       (skew 37.4)
flops  FF      153.6      142.0 to 177.4   0          0       (skew 35.4)
S1     SS      175.0      167.3 to 180.5   -81.9      -80     -1.9 (9.6)
S1     TT      129.6      119.1 to 136.1   -61.4
S1     FF      103.5      92.0 to 110.4    -50.1      -44     -6.1 (17.6)
S2     SS      194.1      194.1            -62.8      -60     -2.8 (2.8)
S2     TT      147.3      147.3            -43.7
S2     FF      120.0      120.0            -33.6      -33     -0.6 (0.6)
S3     SS      195.8      194.6 to 197.0   -61.1      -60     -1.1 (2.3)
S3     TT      144.5      143.4 to 145.6   -46.5
S3     FF      115.4      113.9 to 116.9   -38.2      -33     -5.2 (6.7)
S4     SS      191.9      190.3 to 193.5   -65.0      -60     -5.0 (6.6)
S4     TT      143.3      141.7 to 144.9   -47.7
S4     FF      115.7      114.0 to 117.5   -37.9      -33     -4.9 (6.6)
S5     SS      229.5      225.6 to 235.1   -27.4      -32     +4.6 (10.2)
S5     TT      171.1      166.7 to 176.6   -19.9
S5     FF      138.0      133.2 to 143.3   -15.6      -18     +2.4 (7.7)
====== ======= ========== ================ ========== ======= =============

The path report gives the paths that each group serves and those that
it takes time from. At SS the bank read to ``head_ready`` keeps
+108.8 ps and the context read +171.1 ps, and at FF the cache and
context inputs that S1 and S2 serve keep +24.2 and +46.7 ps of hold.
S1's four banks spread over 18.4 ps at FF, so its earliest bank lies
17.6 ps from plan there, within the 20 ps allowed.

10.4 S5 in release 1.5
----------------------

In the layout of run 073 the latest register behind the entry gates
came 21.6 ps after S5's plan at SS, over the 20 ps allowed: the
registers of entry gate 1 arrived 15 ps after those of entry gate 0.
Hanging each gate on a branch of its own with a larger gate (run 076)
made it worse, 25.6 ps, since the tree behind gate 1 stayed late from
every tap. The cause lay in the placement: the spreading of the second
global placement had left two capture registers of entry gate 1
(``data[16]`` and ``data[22]``) 110 um west of the gate's other 264, and
the tree behind the gate, built out to them, was late as a whole. The
placement now moves a register of a scheduled gate that lies more than
60 um from the median of its gate's registers back to that median before
legalizing (``gate_stray_um`` of the 1.5 settings). In run 078 the 532
registers of both gates arrive within 9.5 ps of each other at SS and
S5's worst sink lies 10.2 ps from plan. The port hold buffers, which S5 serves, are 0.87% of
the cell area, against 0.88% in run 073 and 1.16% in run 076.
