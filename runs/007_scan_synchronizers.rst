.. ------------------------------------------------------------------
.. 007_scan_synchronizers.rst   synchronizer first stages leave the chains
.. ------------------------------------------------------------------

==================================================
Run 007: synchronizer first stages out of the scan
==================================================

1 Cause and fix
===============

The whole sign-off of run 005 failed its crossing check, because the
chains ran from a synchronizer's first stage into a lockup latch:

.. code-block:: text

   u_ring_node.u_sync_event.stage1 to scan_lockup_5_19
   u_regfile.u_sync_request.stage1 to scan_lockup_8_30

A first stage must feed its second stage and nothing else. The stitch now
leaves the 11 first stages of the ``tas_sync2`` instances out of the
chains and ties their scan input to their own data, so they capture the
same value in shift. The chains hold 8,690 flops (724 or 725 each) with 50
lockup latches.

2 Result
========

The table below compares the two layouts. Run 007 was judged with
``--only crossings,structure,placement,routing,slack,clocks,electrical``
and the project's own target checks. The whole sign-off run was not made.

==================================== ============ ============
Figure                               Run 005      Run 007
==================================== ============ ============
crossings                            fail         pass
electrical (port buffers)            fail         pass
slack, all modes and corners         pass         pass
routing, router markers              0            0
flow setup slack, func, SS (ps)      +35.9        +27.2
flow hold slack, func, FF (ps)       +9.9         +9.4
core insertion at SS (ps)            250          294
hold buffers, share of cell area     5.7%         5.5%
==================================== ============ ============

DRC, LVS, power, IR drop, gate-level simulation, equivalence and record
were not run on this layout.

3 Taken back
============

On the run 007 layout the project's floorplan check failed: it follows a
chain net by net and found the tied scan inputs as a second branch of the
chain (``net _5016_ continues to 2 scan inputs``). The change to the stitch
was taken back, so the committed flow builds the run 006 chains again and
the crossing item stays open. A fix must tie those scan inputs to a
constant instead, and the check must then be run again.

4 Whole run
===========

Run 008, the whole sign-off on the run 007 layout, ended ``SIGNOFF
PASS`` with every check passed or not applicable (setup +36.8 ps, hold
+9.0 ps). Because the stitch change behind that layout was taken back,
the result does not rebuild from the committed flow.
