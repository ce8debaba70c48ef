.. ------------------------------------------------------------------
.. 005_signoff_first.rst   first whole sign-off, on the run 004 layout
.. ------------------------------------------------------------------

===================================
Run 005: first whole sign-off run
===================================

1 Result
========

The whole sign-off ran on the final layout of run 004 (``final.def``
and ``final.gds``) in 21 minutes and ended ``SIGNOFF FAIL``: 24 checks
passed, and mutants, crossings, drc, electrical and record failed.
Timing, clocks, routing, LVS, power and IR drop passed.

The table below gives the main figures of the run.

=====================================  =====================
Figure                                 Sign-off, run 005
=====================================  =====================
setup slack, func, SS                  +46.8 ps
hold slack, func, FF                   +9.6 ps
hold slack, func, TT                   +16.3 ps
core_clk mean arrival, SS              244.3 ps
clock-pin slew, TT                     42.96 ps (limit 60)
port register skew, core_clk, SS       19.0 ps (limit 58.8)
router violations                      0
DRC markers judged                     1
IR drop                                1.05%
power                                  37.4 mW (31.0 in the SRAMs)
placed cells                           49,838
cell area                              7,416.9 um2
=====================================  =====================

The flow's own extraction gave +35.9 ps of setup and +9.9 ps of hold
on the same layout.

2 Failures
==========

The failures of the layout are these two:

.. code-block:: text

   fail port_buffers: 12 ports meet logic with no buffer or pad between: dma_cpl_valid, dma_req_ready, pkt_credit, pkt_done_valid, rr_in_valid and 7 more
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (135.01, 31.99) in massasauga_tas; stock blocks have none

The placement stage buffered ports only where slew or fanout asked
for it, so twelve single-bit inputs drove logic directly. The DRC
marker lies on an M1 jog of the router (``M1 ( 135009 31977 ) ( * 32013 )``)
over the pin of ``u_issue_path.u_arbiter._06896_`` (OR2x2). The deck
ran on 38 of the 189 windows, so other jogs may be unseen.

Run 006 puts a buffer on every port that switches at placement, and
keeps the router's own wires on M2 to M7, as the platform's stock flow
does. Signals still reach the cell pins on M1.

The other failures are not the layout's. Crossings fails because the
scan chains leave a synchronizer's first stage for a lockup latch
(``u_ring_node.u_sync_event.stage1`` to ``scan_lockup_5_19``,
``u_regfile.u_sync_request.stage1`` to ``scan_lockup_8_30``, and
``u_schedule.u_time_base.u_sync.stage1[0]``, ``[1]`` and ``[3]`` to
``scan_lockup_10_42``, ``_38`` and ``_44``), which the chain stitching
decides. Mutants fails at 18 of 30 caught (at least 85% needed), which
the testbench decides. Record fails because ``runs/signoff.csv`` has
no row yet.
