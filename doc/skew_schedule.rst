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

The arrivals below were measured on the final layout of run 023, whose
scan chains are ordered by clock net (section 7), with extracted wires
(``final_skew.txt``). The figures of runs 009 to 022, before that
change, were within 2 ps of these.

====== ======= ============ ============== ============ ==============
Group  Corner  Mean (ps)    Offset (ps)    Plan (ps)    Error (ps)
====== ======= ============ ============== ============ ==============
flops  SS      257.6        0              0            (skew 32.3)
flops  FF      149.7        0              0            (skew 27.4)
S1     SS      153.6        -104.0         -100         -4.0
S1     FF      89.4         -60.3          -55          -5.3
S2     SS      177.0        -80.6          -80          -0.6
S2     FF      106.0        -43.7          -44          +0.3
S3     SS      203.8        -53.9          -60          +6.1
S3     FF      117.8        -31.9          -33          +1.1
S4     SS      200.6        -57.0          -60          +3.0
S4     FF      115.5        -34.2          -33          -1.2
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
sink's offset. The tables below are from run 023. Figures on SRAM paths
rest on the typical-only SRAM model and are estimates.

Setup at SS is given in the table below.

====== ======= =================================================== ======== ======== ======================================================= ======== ========
Group  Offset  Worst served path                                   Slack    At zero  Worst losing path                                       Slack    At zero
====== ======= =================================================== ======== ======== ======================================================= ======== ========
S1     -104.9  cache odd high ``rd_out[3]`` to ``g_ring[37]``       +178.3   +73.4    arbiter ``pick_ring[2]`` to cache even low ``addr_in[1]``  +156.7   +260.8
               ``.head_ready``
S2     -80.6   ring context ``rd_out[18]`` to prefetch              +190.0   +109.4   register file ``ctx_req_addr[4]`` to ring context          +390.5   +471.1
               ``available_three``                                                    ``addr_in[4]``
S3     -55.7   gate list A ``rd_out[29]`` to class 7 ``shadow0[29]`` +617.9   +562.2   ``write_data[11]`` to gate list A ``wd_in[11]``            +676.1   +731.9
S4     -55.8   ``ring_after[13]`` to ``pick_ring[1]``               +134.1   +78.4    ``ring_start_ring[2]`` to ``eligible[471]``                +173.9   +229.8
====== ======= =================================================== ======== ======== ======================================================= ======== ========

Hold at FF is given in the table below.

====== ======= =================================================== ======== ======== ======================================================= ======== ========
Group  Offset  Worst served path                                   Slack    At zero  Worst losing path                                       Slack    At zero
====== ======= =================================================== ======== ======== ======================================================= ======== ========
S1     -58.9   completion ``g_entry[1].data[49]`` to cache odd low  +50.8    -8.1     cache odd high ``rd_out[20]`` to ``txd_desc[84]``          +124.8   +182.7
               ``wd_in[49]``
S2     -43.7   prefetch ``select_ring[3]`` to ring context          +47.2    +3.5     ring context ``rd_out[35]`` to prefetch                    +117.7   +161.3
               ``addr_in[4]``                                                         ``address_high[15]``
S3     -31.3   ``list_b_row[2]`` to gate list B ``addr_in[2]``      +20.7    -10.6    gate list B ``rd_out[18]`` to ``list_rsp_rdata[18]``       +168.0   +199.3
S4     -33.4   ``ring_class[66]`` to ``eligible[406]``              +72.6    +39.2    ``eligible[419]`` to ``last_ring[37]``                     +33.7    +69.0
====== ======= =================================================== ======== ======== ======================================================= ======== ========

No offset serves a setup path that would miss, or become the block's
worst, without it. At zero offset the worst served path of each group
would keep at least +73.4 ps at SS, against the block's worst of
+51.8 ps, a shaper credit path outside every group (run 023).
The reasons that each is kept are these.

- S1 and S3 keep hold at the macro inputs. Without them the worst write
  path into the cache would read -8.1 ps at FF and into the gate lists
  -10.6 ps, and the 292 and 84 inputs of those macros would need hold
  buffers beside pins that all lie on one edge.
- S2 keeps hold at the ring-context inputs for the same reason, with
  +3.5 ps at zero offset, under the 10 ps margin of the hold repair.
- S4 serves no path at sign-off in either check. It was sized at
  placement with ideal clocks (section 3), when its served paths had
  +104.0 ps against +227.3 ps on the losing side, and routing has since
  left the eligibility loop well clear. It is kept because it costs no
  buffer (no hold buffer protects its losing side, section 7) and its
  losing side keeps +33.7 ps of hold, and because taking it out means a
  new tree for no gain in either check.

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
order, with that of run 023. Shares are of the cell area of each layout.

======================== ========= ========= ======= ========= ========= ======= ========
Cause                    Buffers   Area      Share   Buffers   Area      Share   Budget
                         (022)     (um2)     (%)     (023)     (um2)     (%)     (%)
======================== ========= ========= ======= ========= ========= ======= ========
scan inputs and lockups  3,725     286.7     3.88    1,363     107.1     1.48    2.0
ports                    632       50.8      0.69    668       53.7      0.74    1.0
register ring            321       26.3      0.36    471       40.2      0.56    1.0
skew groups' losing      0         0         0       0         0         0       0.5
sides
crossings                0         0         0       0         0         0       0.2
other                    172       12.8      0.17    230       17.6      0.24    0.5
total                    4,850     376.6     5.10    2,732     218.5     3.03    8.0
======================== ========= ========= ======= ========= ========= ======= ========

Ordering the chains by clock net took the clock net changes along the
chains from 5,330 to 1,930 and the scan buffers down by 63%. The cell
area fell from 7,380.8 to 7,218.2 um2, and the flow's setup slack at SS
rose from +22.9 to +44.8 ps. The 1,363 scan buffers that remain were not
traced link by link.

The port buffers are nearly all on the completion data of the cache
(``dma_cpl_data`` into ``g_entry``, 506) and on ``txd_desc`` (92). Their
cause is the interface budget, a minimum input delay of 0 from the
register at the mean arrival, which the block cannot change. The ring's
buffers protect the ``rr_clk`` registers of the ring node
(``slot_data``, ``response_data`` and ``held_wdata`` first), whose paths
include those from the ``rr_in`` ports. The port and ring classes grew
by 36 and 150 buffers with the new chain order. The cause was not traced.
