.. ------------------------------------------------------------------
.. 024_closure.rst   whole sign-off under the locked outline
.. ------------------------------------------------------------------

=================================================
Run 024: whole sign-off under the locked outline
=================================================

1 Run
=====

The specification's limits now hold the outline as a goal
(``die_area_um2`` at most 16,130 um2). ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit ``6416b83`` rebuilt
every stage, the views and the path report in 15 min 38 s on 15 cores.
The final DEF was equal byte for byte to run 023's (MD5
``732292f6...``). The summary lines are these:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 200 s
   PASS  drc          3 of 3 items passed, 537 s
   PASS  power        5 of 5 items passed, 572 s
   PASS  ir           2 of 2 items passed, 630 s
   PASS  goals        2 of 2 items passed, 0 s
           bench_desc_rate_mps: 425 (at least 425)
           die_area_um2: 16127 (at most 16130)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS massasauga_tas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: PASS, 10 targets
   scan-sim: 8690 flops and 50 lockup latches traced on 12 chains, 1514 shift cycles
   xprop-sim: PASS

2 Worst paths at sign-off
=========================

The excerpt below is taken from the sign-off's own path reports by
``scripts/path_excerpt.py``, which ``make signoff`` runs after the
command (``build/flow/paths/signoff_paths.txt``). Slacks are in ps.

.. code-block:: text

   func setup at SS, worst 5
        51.8 ps  register   u_regfile.u_classes.g_class[0].idle[0] -> u_schedule.u_shaper.g_class[0].u_class.credit[24]
        55.2 ps  register   u_regfile.u_classes.g_class[0].idle[0] -> u_schedule.u_shaper.g_class[0].u_class.credit[28]
        57.1 ps  register   u_regfile.u_classes.g_class[1].idle[1] -> u_schedule.u_shaper.g_class[1].u_class.credit[28]
        60.9 ps  register   u_regfile.u_classes.g_class[0].idle[0] -> u_schedule.u_shaper.g_class[0].u_class.credit[6]
        61.0 ps  register   u_regfile.u_classes.g_class[0].idle[0] -> u_schedule.u_shaper.g_class[0].u_class.credit[7]
   func hold at FF, worst 5
         8.2 ps  port       dma_cpl_data[21] -> u_fetch_path.u_desc_cache.g_entry[0].data[21]
         8.4 ps  port       dma_cpl_data[21] -> u_fetch_path.u_desc_cache.g_entry[1].data[21]
         8.5 ps  port       pkt_done_bytes[4] -> u_issue_path.u_done.port_bytes[4]
         8.8 ps  port       dma_cpl_data[86] -> u_fetch_path.u_desc_cache.g_entry[1].data[86]
         9.0 ps  port       dma_cpl_data[86] -> u_fetch_path.u_desc_cache.g_entry[0].data[86]
   shift setup at SS, worst 1
      4627.5 ps  scan       scan_lockup_9_44 -> u_schedule.tb_reset_q
   shift hold at FF, worst 1
         8.2 ps  port       dma_cpl_data[21] -> u_fetch_path.u_desc_cache.g_entry[0].data[21]

The worst path of each class, from the path report's sessions of one
corner each, is given below. These sessions read the flow's extraction,
and their worst setup slack at SS reads 7 ps under the sign-off's and
their worst hold at FF 2 ps over it, so the sign-off figures above are
the ones that count.

================== ================= ================================================================
Class              Slack (ps)        Worst path
================== ================= ================================================================
register           +44.8 setup       class ``idle[0]`` to shaper ``credit[24]``
SRAM write         +156.7 setup      arbiter ``pick_ring[2]`` to cache even low ``addr_in[1]``
port               +211.2 setup      ``txd_desc[78]`` register to its port
SRAM read          +304.8 setup      ring context ``rd_out[18]`` to prefetch ``available_one``
eligibility loop   +711.3 setup      ``ctrl_issue_en`` to ``issue_ok``
scan               +10.2 hold        ``b_time[6]`` to ``b_time[7]`` scan input (lookahead)
port               +10.4 hold        ``dma_cpl_data[86]`` to ``g_entry[1].data[86]``
register           +12.9 hold        ``bytes_middle[5]`` to ``bytes_low[21]`` (counters)
SRAM write         +20.7 hold        ``list_b_row[2]`` to gate list B ``addr_in[2]``
================== ================= ================================================================

The setup margin is set by the shaper's credit update: each class's
``idle`` slope register feeds the 32-bit add and the compare against the
high limit that select the next credit in one cycle. In the path report
every other class keeps at least +156 ps. The hold margin is set by the
input ports, whose minimum delay of 0 counts from the register at the
mean arrival, so the completion data and the packet-done bytes reach
capture registers that are clocked later than that register. The flow
repairs hold to a 10 ps margin in its own timing, which reads these
paths about 2 ps better than the sign-off does.

3 Run 025: more DRC draws
=========================

``signoff run --only drc --seed N``, each with its own ``--out``, for
seeds 10 to 15 on the same layout, passed every draw. Each took 342 to
387 s and ran the deck on 38 of the 189 windows, with 28,237 to 29,914
markers in the 13 to 16 rules that stock blocks break too, which the
command does not judge:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 342 s        (seed 10)
   PASS  drc          3 of 3 items passed, 384 s        (seed 15)

4 Not run
=========

The hand-off views were not compared against flat timing in these runs.
The windows that no draw took were not checked.
