.. ------------------------------------------------------------------
.. 009_whole_signoff.rst   whole sign-off rebuilt from a clean checkout
.. ------------------------------------------------------------------

======================================================
Runs 009 and 010: whole sign-off from a clean checkout
======================================================

1 Change
========

The scan swap now leaves the first stage of each of the 11 two-flop
synchronizers (``tas_sync2``) as a plain flop, so no chain passes through
one (``scan_held_out`` in the flow settings). Run 007 had left the same
flops off the chains by tying their scan input to their own data, which
the floorplan check read as a branch of the chain. A plain flop has no
scan input, so nothing is tied. The floorplan check now demands that the
plain flops are exactly the held-out ones; its bad case shows three new
faults (no flop matching the pattern, a plain flop outside it, a held-out
flop with scan).

2 Run 009
=========

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``cffdcd9``, with an empty build folder, rebuilt synthesis, floorplan,
power grid, placement with the 12 chains, clock trees, routing, the ECO,
fill, GDS and the views of each corner in 5 minutes, then ran the whole
sign-off in both modes at every corner (10 minutes) and the project's
own checks.

The sign-off ended ``SIGNOFF FAIL`` on two items only, each of which said
that nothing failed under its pending row any more: crossings (the
synchronizer first stages are off the chains) and record (the run wrote
``runs/signoff.csv``). 27 checks passed; frozen, antenna, rebuilt, levels
and faults were not applicable. The two rows were removed from
``signoff/pending`` in commit ``0525c4e``, with the recorded figures.

Excerpt of the run's summary:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 102 s
           fail pending/*: nothing fails under the pending row massasauga_tas:crossings: remove the row
   PASS  slack        45 of 45 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  routing      5 of 5 items passed, 283 s
   PASS  drc          3 of 3 items passed, 443 s
           note: the deck ran on 38 of the die's 189 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 579 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row massasauga_tas:record: remove the row

3 Figures of run 009
====================

=====================================  =====================================
Figure                                 Run 009
=====================================  =====================================
setup slack, func, SS                  +35.3 ps
hold slack, func, SS / TT / FF         +22.2 / +16.4 / +7.9 ps
setup slack, shift, SS                 +4,637.6 ps
IR drop, VDD / VSS                     1.05% / 0.97% (limit 3%)
power                                  37.5 mW
coverage, lines / branches             98.5% / 97.1% (limit 90%)
mutants, all / control                 28 of 30 / 17 of 20
placed cells                           49,795
cell area                              7,380.8 um2
die, core                              16,127 um2, 15,427 um2
wire length                            488,805 um, none on M8 or above
router violations                      0 (detailed route and ECO)
DRC markers judged                     0
scan chains                            12 of 724 or 725 flops, 50 lockups
=====================================  =====================================

The project's own checks in the same run:

.. code-block:: text

   utilization_start    53.9%                  54% +- 1 point    PASS
   clock_insertion      299 ps at SS, 178 at FF at most 350 ps   PASS
   clock_skew           33 ps at SS, 29 at FF  at most 80 ps     PASS
   skew_offset_S1       8.3 ps off plan        within 20 ps      PASS
   skew_offset_S2       1.7 ps off plan        within 20 ps      PASS
   skew_offset_S3       6.9 ps off plan        within 20 ps      PASS
   skew_offset_S4       5.3 ps off plan        within 20 ps      PASS
   hold_buffer_area     5.1% of cell area      under 8%          PASS
   slvt_share           0.0% of cells          at most 25%       PASS
   scan-sim: 8690 flops and 50 lockup latches traced on 12 chains, 1514 shift cycles
   scan-sim: PASS
   xprop-sim: PASS

Placed density by region (``4_place_regions.txt``):

.. code-block:: text

   region      west_um  east_um  cells_um2   rows_um2  density
   west           5.50    33.91     1009.2     1664.6    60.6%
   gates         33.91   103.03     1696.2     3347.5    50.7%
   pick         103.03   129.38      916.4     1543.7    59.4%
   cache        129.38   218.26     1954.4     3762.9    51.9%
   fetch        218.26   256.98     1185.7     1907.5    62.2%

4 Run 010
=========

``make signoff`` in a second clean clone, of commit ``0525c4e`` (the
pending rows removed and ``runs/signoff.csv`` committed), with an empty
build folder, rebuilt every stage and ended ``SIGNOFF PASS``: 29 checks
passed, among them crossings (9 of 9 items), record (18 of 18 figures
within 2% of ``runs/signoff.csv``), drc, lvs, slack, ir and mutants;
frozen, antenna, rebuilt, levels and faults were not applicable. The
final DEF is byte for byte that of run 009 and every sign-off figure is
equal, so the flow repeats exactly with its pinned thread count (the two
GDS files differ in their bytes; they were not compared further). The project's own checks passed
again (target checks, scan shift through all 12 chains, four-state
reset run).

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 91 s
   PASS  slack        45 of 45 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  drc          3 of 3 items passed, 465 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS massasauga_tas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: the DRC deck on the whole die (the sign-off command ran it on 38
of 189 windows, drawn by its seed); a dynamic IR drop analysis (the ir
check is static, with ideal supplies on the M8 pins).

5 Run 011: two more DRC draws
=============================

``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own
``--out``, on the run 010 layout: both passed with 0 judged markers, each
on 38 of the 189 windows. The draws may overlap, and the command does not
list its windows, so the share of the die that the three draws covered is
not known.
