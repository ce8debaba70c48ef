.. ------------------------------------------------------------------
.. rehearsal.rst   metal-only ECO rehearsal on the release 1.3 layout
.. ------------------------------------------------------------------

============================================================
Run 060: metal-only ECO rehearsal on the release 1.3 layout
============================================================

1 Change
========

The procedure of ``flow/metal_eco.tcl`` was rehearsed on a scratch copy
of the release 1.3 layout (run 055, final DEF MD5 ``549ec57f...``), made by
``make spares-rehearsal`` in ``build/rehearsal``. The rehearsal is not a
release, and its layout is used for nothing else.

The edit list ``eco/rehearsal.edits`` holds one fix of the kind that the
register file is likely to need (Massasauga-TAS specification, section
14.2). The D input of ``u_regfile.cause[3]`` is driven again through the
OR2 spare of island ``west_0_0``, 1.2 um from the register. Input A of
the spare takes the register's old D net, input B stays on its tie net,
and the spare's output drives the register on a new net. An OR2 with
one input low passes the other, so the function is unchanged, and a real
fix would move input B onto its new term. The register was picked for a
setup slack of about 500 ps and a hold slack of about 50 ps, so the added
gate can delay it.

Before the rehearsal, the spare check passed on the same layout:

.. code-block:: text

   spare-check: PASS, 1112 spares and 360 ties in 44 islands, 8710 registers within 36.0 um checked, 0 faults

2 ECO run
=========

The session moved three pins, freed the spare's input A from its tie
net and routed the three touched nets again, with no other net
rerouted and every cell, filler and tap in place:

.. code-block:: text

   metal-eco: spare_west_0_0_or2_0/A from spare_west_0_0_tie_net_1 to u_regfile._03200_
   metal-eco: u_regfile.cause\[3\]$_SDFF_PP0_/D from u_regfile._03200_ to eco_cause_3_d
   metal-eco: spare_west_0_0_or2_0/Y from nothing to eco_cause_3_d
   metal-eco: 3 nets rerouted, 3 nets with new wires (0 beside the touched ones), 0 cells added, removed, moved or resized
   metal-eco: 0 violations after detailed routing, 0 router check markers

The session took about 70 s on 4 threads, GDS merge included. A second
run of the same session gave the same final DEF (MD5 ``208ff813...``).
A comparison of the start and final DEFs shows changes in the three
touched nets alone. Each joined pin lies on M1 and took a new V1 via.

The table below gives the flow's slack of each scene before and after
the edits, from the extracted parasitics of the session. The worst paths
lie elsewhere, so the block's figures do not move.

=========== ================ ================ ================ ================
Scene       Setup before     Setup after      Hold before      Hold after
            (ps)             (ps)             (ps)             (ps)
=========== ================ ================ ================ ================
func_slow   33.0             33.0             31.6             31.6
func_fast   214.2            214.2            11.4             11.4
shift_slow  4,623.2          4,623.2          31.6             31.6
shift_fast  4,771.0          4,771.0          11.4             11.4
=========== ================ ================ ================ ================

The edited register input gave up 24 ps of setup and gained 12 ps of
hold, as listed below (``eco_pins.txt``).

====================== ================ ================
Endpoint slack (ps)    Before           After
====================== ================ ================
setup, func, SS        504.3            480.4
hold, func, FF         49.2             61.3
====================== ================ ================

3 Sign-off
==========

The rehearsal's configuration ``signoff/massasauga_tas_1ghz_spares_rehearsal.toml``
holds the layout frozen to the release 1.3 DEF, with base layers, clock
trees, pins, pin order, outline and ports kept. The first run also held
the M1 layer:

.. code-block:: text

   signoff run signoff/massasauga_tas_1ghz_spares_rehearsal.toml --only frozen,placement,routing,antenna,timing,drc,lvs --out build/signoff/rehearsal -j 4

   FAIL  frozen       6 of 7 items passed, 111 s
           fail layer/M1: 2 changes: eco_cause_3_d (VIA12 new at 13.284 10.485), u_regfile._03200_ (VIA12 new at 13.149 10.215)
   PASS  lvs          7 of 7 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  slack        45 of 45 items passed, 338 s
   PASS  routing      5 of 5 items passed, 400 s
   PASS  drc          3 of 3 items passed, 742 s
   figures: ... cell_area_um2=7352.2 wire_length_um=4.8284e+05 period_ns=1 setup_slack_ns=0.039742 hold_slack_ns=0.010913 ...
   SIGNOFF FAIL massasauga_tas_1ghz_spares_rehearsal (not signed off): 12 passed; failed: frozen; not applicable: antenna; not run: ...

The frozen figures were ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=3``, and base layers, clock trees, pins, pin
order, outline and ports passed. The M1 item failed on the V1 vias that
the router drops onto the joined M1 pins, which any metal-only change in
this kit needs. The configuration therefore holds no routing layer, and
the frozen check was run again alone:

.. code-block:: text

   signoff run signoff/massasauga_tas_1ghz_spares_rehearsal.toml --only frozen --out build/signoff/rehearsal_frozen -j 4

   PASS  frozen       6 of 6 items passed, 93 s
   SIGNOFF PARTIAL massasauga_tas_1ghz_spares_rehearsal (not signed off): 1 passed; not run: ...

The other checks do not read the frozen section, so their results of the
first run stand.

4 Not checked
=============

The rehearsal ran only the checks listed above. Equivalence, the RTL
proof, gate-level simulation, power, drop, crossings and the project's
own checks were not run on it, so the function is unchanged by the OR2's
tied input alone, not by proof. The DRC deck ran on 38 of the die's 189
windows, and whether one of them held the edit was not determined; the
router's own check over the whole die found no marker. The spare check
was not run on the rehearsal layout, where the joined OR2 is live on
purpose.
