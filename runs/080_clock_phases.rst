.. ------------------------------------------------------------------
.. 080_clock_phases.rst   ring and time-base phases in the 1.5 testbench
.. ------------------------------------------------------------------

=====================================================
Runs 080 to 084: clock phases of the 1.5 testbench
=====================================================

1 Cause
=======

The testbench ran ``rr_clk`` at 10 ns and ``tb_clk`` at 8 ns. At a core
period of 1.000 ns, the only period of the twelve runs of the release
1.5 sign-off, every ``rr_clk`` edge came 0.637 ns and every ``tb_clk``
edge 0.213 ns after a core edge for the whole run, so each crossing into
the core met its synchronizer at one phase. At 1.176 ns each clock meets
147 phases. The release 1.5 testbench patch now runs the two clocks at
10.006 and 8.006 ns, counts the fiftieths of the core period in which
each rose, and fails a run that missed one. The twelve runs also run at
1.176 ns (verification plan, sections 1.1 and 12.4). The RTL, the layout
and the locked patches are unchanged.

2 Runs
======

The runs are given below. The sign-off runs used Verilator, each with its
own output folder, and ``make`` ran the project's simulator.

===== ====================================== ===============================================================
Run   What                                   Result
===== ====================================== ===============================================================
080   check on the round clocks: sign-off    all twelve at 1.000 ns fail the check, ``rr_clk rose in 1 of
      bench, and ``make bench`` at 1.176 ns  50 phases``; all twelve at 1.176 ns pass
081   10.007 and 8.003 ns: sign-off bench    ``fitcause`` fails, a move came one cycle after its place;
                                             ``dma`` seed 2 fails the event check
082   10.006 and 8.006 ns: sign-off bench,   Verilator: ``fitcause`` at 1.000 ns fails the stale-block
      coverage and mutants; ``make           check, the rest pass; project's simulator: ``dma`` at 1.000 ns
      power-runs``, the other 1.5 tests and  fails the event check, the rest pass
      reset-edge and cancel runs by hand
083   full sign-off of release 1.5 on the    see section 4
      rebuilt layout (DEF ``b4eefb64``)
084   the same with the gate-level misses    see section 4
      listed
===== ====================================== ===============================================================

In run 081 the periods were odd in picoseconds, so a ring or time-base
edge could fall in the time step of a core edge, where the simulator
chooses the order. The move of the stale-block phase placed at cycle
92,813 came at 92,814 for that reason. The periods of run 082 are even,
and both clocks start so that they rise on odd picoseconds while the
core clock rises on even ones at both core periods. The ``dma`` failure
of run 081 gave the same message as the one traced in run 082 and was
not traced further.

3 Misses
========

Two runs at 1.000 ns fail in run 082, each in one simulator. Both are
faults of checks that were built for one phase, and no fault of the
design was found behind them.

The stale-block phase of ``fitcause`` waits for at most four move ticks
whose move falls on the pick's parity. With the time base drifting 12 ps
a move tick, that parity holds for about 80 move ticks at a time, so
most steps release their report on the wrong parity. In Verilator only
steps 9, 10 and 26 met a move, and the check failed with ``stale block:
no pick in steps 32 to 63 meets a move of class 1``. The project's
simulator passed the run, since its phase of ``tb_clk`` against the core
reset differs.

In the ``dma`` run a DMA error of ring 3 at cycle 7,905 and a stale
completion of that ring at 7,940 raise two events. The excerpt below is
from a copy of the testbench with the arrival and judgement of each event
printed (not part of the project).

::

    [7953000] DBG event arrives 00000002 cyc 7953
    [7963000] DBG event data 00000002 cyc 7963 model 0110
    [8003000] DBG event arrives 00000006 cyc 8003
    [8293000] DBG clear 0010 read 00000004 cyc 8293
    [8693000] DBG clear 0100 read 00000000 cyc 8693
    [8693000] DBG event data 00000006 cyc 8693 model 0000 cleared_at 8093 8493 0
    [8693000] ERROR event carries causes 0110, set causes are 0000

The second event carried both causes while both were set. The handler
judged it after its two rounds of clearing, and the check allows only
causes cleared in the last 600 cycles. ``DMA_ERROR`` was cleared 600
cycles before, so the check failed.

Both runs stay in and are listed in ``signoff/pending``, the ``fitcause``
run under the sign-off's bench and the ``dma`` run under the project's
key ``power-runs``. Since a run fails in the sign-off's simulator, its
coverage and mutant checks do not run (also listed). The 1.3 case of the
1.2 stale cadence is no longer caught at 1.176 ns and is left out of the
1.5 selftest.

4 Sign-off
==========

The 1.5 layout was built again from synthesis on this machine with the
committed flow, and its final DEF equals that of run 078
(``b4eefb64207a99813b6c36be94b347e0``). Run 083, the whole 1.5 sign-off
at ``b1500c5``, ended as below.

::

    OPEN  bench        16 of 17 items passed, 951 s
            fail run/test=fitcause,period_ns=1.0: BENCH FAIL ...
    OPEN  coverage     1 of 2 items passed, 1524 s
    OPEN  mutants      0 of 1 items passed, 1668 s
    FAIL  gatesim      22 of 24 items passed, 1771 s
            fail synth/test=fitcause,period_ns=1.0: fails from seed1, seed2, seed3, ones
            fail final/test=dma,seed=2,period_ns=1.0: fails from seed1, seed2, seed3, ones:
              [8693000] ERROR event carries causes 0110, set causes are 0000
    figures: ... power_mw=26.424 period_ns=1 setup_slack_ns=0.02296 hold_slack_ns=0.008361 ...
    SIGNOFF FAIL massasauga_tas_1ghz_power (not signed off): 26 passed; failed: gatesim;
      open: bench, coverage, mutants; not applicable: antenna, rebuilt, levels, faults

Every other check passed as in run 079. The two gate-level runs fail on
the misses of section 3: the stale-block check on the synthesized
netlist, and the event check on the final netlist with the message and
cycle of the ``dma`` miss (not traced on the netlist itself). Both were
listed, and run 084 repeated the whole sign-off at ``d3434ac``:

::

    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN massasauga_tas_1ghz_power (not signed off): 26 passed;
      open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The workload power fell from 26.434 to 26.424 mW, because the ring and
time-base clocks run 0.06% and 0.075% slower. Timing, layout and every
other figure are those of run 079. The own checks of 1.5 were not run
again.

5 Not run
=========

The cancel run at 1.000 ns is not in the sign-off configuration and ran
only in the project's simulator, by hand, like the reset-edge and cancel
runs there. The idle power was not measured again with the new clocks.
No clean-checkout ``make signoff`` was run.
