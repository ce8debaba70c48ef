.. ------------------------------------------------------------------
.. integration.rst   notes for chip integration and software
.. ------------------------------------------------------------------

====================================
Massasauga-TAS integration notes
====================================

1 Placement in the SoC
======================

The SoC places two instances of ``massasauga_tas``, one per USB4 port.
Each sits between the DMA engine to the north and the tunneling adapter to
the south, with the register ring entering on the west edge and leaving on
the east edge, so that chained instances abut ring out to ring in. The
block's supply pins are M8 straps. Signals use M1 to M7, so M8 and above are
free over the block except for its own supply straps.

2 Clocks and resets
===================

``core_clk`` comes from the SoC PLL at 850 MHz, ``rr_clk`` from the register
ring at 100 MHz and ``tb_clk`` from the router's time-of-day counter at
125 MHz. The three are asynchronous and each enters on the edge of its
interface. At power-up all three resets must be asserted together for at
least 100 ns with the clocks running. Later, each reset may be asserted
alone, for at least four cycles of its own clock. The outcome of each is
given in the Massasauga-TAS interface, section 8.

In scan shift, all three clock ports run at 10 ns in phase from the tester,
with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset
synchronizers, so the reset ports control the flops directly in test.

3 Peer blocks
=============

3.1 DMA engine
--------------

The DMA engine must return the request's tag unchanged with its completion,
and may complete requests in any order. It must hold a completion while
``dma_cpl_ready`` is low. A failed request is completed with
``dma_cpl_error`` high. The full rate with 64 posted rings holds for a round
trip of up to about 500 core cycles.

3.2 Tunneling adapter
---------------------

The adapter must take every descriptor on ``txd_valid``, and it returns
one adapter credit with each ``pkt_done_valid`` report. After a core reset,
when ``txd_active`` rises, it must finish or drop the descriptors it holds
from before the reset and then announce all its free entries with one
``pkt_credit`` cycle each. For the full rate it needs at least
``(T + 6) / 2`` entries, where ``T`` is its latency in core cycles from
``txd_valid`` to ``pkt_done_valid``.

4 Software
==========

4.1 Bring-up
------------

A typical sequence after reset is:

1. Write ``TICK_NS``, ``LINK_RATE`` and ``GUARD_NS`` for the time base and
   the link.
2. For each ring, write ``BASE_LO`` and then ``BASE_HI``, then ``RING_CTRL``
   with ``ENABLE``, ``CLASS`` and a flipped ``GEN``, then ``DOORBELL`` with
   the tail and ``SIZE_LOG2``.
3. Program each class's shaper registers, or leave ``SHAPER_SEND`` at 0 for
   an unshaped class.
4. Write the pending gate list, then ``SWAP_TIME`` at least one largest
   packet's transmit time ahead, then ``SWAP_CTRL.ARM``.
5. Set ``CTRL.ISSUE_EN``.

4.2 Events
----------

The ring node sends an event frame when an enabled cause bit is newly set.
Software reads ``CAUSE`` and clears the bits it has handled by writing 1 to
them. Several causes can share one event frame.

5 Hand-off views
================

The Makefile builds the views that chip integration takes: the GDS, a LEF
abstract, Liberty views for the slow, typical and fast corners, the routed
netlist, SPEF for each of these corners, and the constraints of both modes.
Their figures rest on typical-only SRAM timing and are estimates where the
SRAM paths bind.

Each Liberty view comes from a session that loads its corner alone, times
the block on the parasitics extracted from the final layout, and stops
unless every driver of a loaded net has them. The views of every run up to
021 were timed without any wire parasitics, as the extraction was not read
back: their clock-to-output arcs at FF read about 136 ps where the
corrected views of run 022 read 200 to 225 ps, and they must not be used.
