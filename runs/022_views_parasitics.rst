.. ------------------------------------------------------------------
.. 022_views_parasitics.rst   timing views with parasitics, sign-off
.. ------------------------------------------------------------------

==========================================================
Run 022: timing views with parasitics, whole sign-off
==========================================================

1 Finding
=========

The timing of the final layout was read in sessions that load one corner
and in sessions that load both, to compare them with sign-off, which
times one corner at a time. Three results came out of it.

- The view sessions wrote each corner's SPEF and Liberty model, but never
  read the SPEF back, so the timer had no wire parasitics when it wrote
  the model. The fast view's worst hold under its own constraints read
  -20.5 ps (an input path whose clock arrived at 82.6 ps in place of
  124.8 ps), and its clock-to-output arcs read about 136 ps where the
  corrected model gives 200 to 225 ps. Every view before this run was
  made so. ``flow/views.tcl`` now reads the file back, and a new flow
  check, ``check_parasitics`` (own-checks document, section 5), stops
  the routing, ECO, final and view stages when a driver of a loaded net
  has no parasitics. On the placed layout with no parasitics read it
  stopped with 47,780 such drivers (``make ci-flow-selftest``).
- With both corners loaded, the flow's reports read hold at FF as
  +10.1 ps; with the fast corner alone, +7.1 ps (sign-off: +7.9 ps). The
  worst path is an input port path, whose budget the constraints take
  from the register closest to the mean clock arrival: with both corners
  loaded that register is chosen over both, with one corner over that
  corner alone. The clock arrivals at all 8,764 sinks were equal in both
  kinds of session, so the target checks' clock figures stand.
- The parasitics must be read after the timing scenes are defined: read
  before them, or with ``-corner``, they were not used, and hold at FF
  read -20.5 to -27.7 ps. Every stage reads them after its scenes.

2 Whole sign-off from a clean clone
===================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``2a8a77b`` rebuilt every stage in 14 min 4 s on 15 cores. The final DEF
was equal byte for byte to run 010's (MD5 ``587190c7...``); the new check
passed in the routing, ECO and final stages and in each view session
(139 drivers without parasitics, all of them adder outputs that drive
nothing). The sign-off figures equal run 021's, and ``runs/signoff.csv``
was rewritten unchanged.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 155 s
   PASS  drc          3 of 3 items passed, 399 s
   PASS  ir           2 of 2 items passed, 542 s
   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: PASS, 9 targets
   scan-sim: 8690 flops and 50 lockup latches traced on 12 chains, 1514 shift cycles
   xprop-sim: PASS

The item ``record`` is not applicable when ``--record`` writes the
figures, so 28 items passed where run 021, run without it, had 29.

Worst slack of each view under the views' constraints, whose inputs have
no driving cell (``build/flow/views/slack_CORNER.rpt``):

=========  ================  ===============
Corner     setup core_clk    hold core_clk
=========  ================  ===============
slow       +22.9 ps          +13.3 ps
typical    +285.2 ps         +11.3 ps
fast       +359.1 ps         +2.5 ps
=========  ================  ===============

Not run: no integration of the views into a top, so the models were not
compared against flat timing of the block.
