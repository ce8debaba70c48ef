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

The arrivals below were measured on the final layout of runs 009 and
010 (``final_skew.txt``), with extracted wires. The project's target
check, which reads each sink rather than the group mean, found the worst
sink of S1 8.3 ps off plan on the same layout.

====== ======= ============ ============== ============ ==============
Group  Corner  Mean (ps)    Offset (ps)    Plan (ps)    Error (ps)
====== ======= ============ ============== ============ ==============
flops  SS      255.9        0              0            (skew 32.5)
flops  FF      148.3        0              0            (skew 28.8)
S1     SS      153.5        -102.4         -100         -2.4
S1     FF      89.6         -58.7          -55          -3.7
S2     SS      176.7        -79.2          -80          +0.8
S2     FF      106.0        -42.3          -44          +1.7
S3     SS      200.6        -55.3          -60          +4.7
S3     FF      115.3        -33.1          -33          -0.1
S4     SS      199.8        -56.1          -60          +3.9
S4     FF      115.0        -33.4          -33          -0.4
====== ======= ============ ============== ============ ==============

Every group stays within 20 ps of its plan at both corners. In run 006
the eligibility registers (S4) drifted late by some 8 ps between the
branch tuning and the end of the tree stage, as repair and legalization
moved the cells of their own tree; in runs 009 and 010 they ended within
4 ps of plan. They are tuned on estimated clock wires, and routing moves
them by a few ps more.
