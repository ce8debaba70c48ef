.. ------------------------------------------------------------------
.. design_review.rst   review findings, fixes and covering tests
.. ------------------------------------------------------------------

==================================
Massasauga-TAS design review
==================================

1 Result
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan was fixed before the RTL was written. A second
reading of the plan added the cases S1 to S6, which the specification now
settles. Test names are runs of the top-level testbench (``+test=NAME``),
described in the Massasauga-TAS verification document. Runs of the layout
flow are recorded in ``runs/``.

2 Findings
==========

The findings, their severity, the fix and the test or run that covers each
are listed below.

===== ============================================= ======== ============================================= ======================
ID    Failing case                                  Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
O1    Two completions to one bank under alternating high     two-entry completion buffer, ready low while  bank, dma
      issue reads need the same write cycle, so a            full; the one-bank rate is stated and
      descriptor is lost                                     measured
O2    Four 800-byte packets pass a 1,000-byte       high     the budget is reduced by the bytes in flight  fit
      window, because the budget falls only with             on the whole link
      time
O3    A charge at packet done lets a 10% class      high     the charge is made at issue and reaches       shaper
      reach 18 to 31%                                        eligibility within two picks
O4    Few rings cannot hold the rate at a real DMA  medium   one request per free slot; rate stated        workload, dma
      round trip                                             against round trip and ring count
O5    Budget saturates 50 ns before a wrap into a   medium   close at the end of the next entry when both  swap
      closed entry, and a 300 ns packet overruns             are open; saturation only beyond the largest
                                                             packet
O6    Idle slope accrued during transmission and    high     full-length charge with accrual while         shaper
      charged with the send slope gives                      backlogged; send slope bounds the low limit
      idle/(1 - idle)
O7    A one-descriptor request at a ring's end and  medium   the slot state records each request's count   dma
      the next both return two descriptors, so an            and a completion writes only those slots
      unissued slot is overwritten
O8    A doorbell between the tail read and the      medium   the flag clears when the word-1 read is       dma
      flag's clear is lost                                   issued, and a set wins
O9    One adapter credit and two eligible rings     medium   the credit is taken in P1 and the next        fit
      overflow the adapter                                   eligibility counts that take
O10   One-descriptor requests halve the fetch       medium   two-descriptor requests; whole-word register  dma, workload
      rate, and a 32-bit doorbell into a 64-bit              writes; at most one register access in four
      word is a read-modify-write                            SRAM cycles
O11   Entry ends rounded to ticks drift, and the    low      planned ends add intervals; GUARD_NS          swap
      budget uses stale time                                 subtracted from the budget
O12   A response with hop 0 taken as a request;     low      only requests match and decrement; a _LO      ring
      a torn 64-bit time read                                read captures the _HI half
O13   Eligibility updated only in P1 takes seven    low      the eligibility register loads every cycle    fit
      cycles after packet done
L1    A core reset after an odd number of accesses  high     receivers load their copies while either      resets
      replays the last access                                side is in reset; toggles clear only while
                                                             both are
L2    A time-base reset makes core time jump by     high     the flag falls first, the count clears a      resets
      up to ten ticks                                        cycle later; new baseline when it rises
L3    Credits restart at 8 with 5 entries queued,   high     credits restart at 0 and are announced;       resets
      and a stale completion is issued after a               tags carry a generation bit
      reset
L4    The swap reads 16 entries after the swap      high     shadow reads three ticks ahead, pending       swap
      time, and late pending writes hit the live             writes busy in the window
      list
L5    Two DMA errors 2.35 ns apart toggle twice     medium   sticky cause bits, one event outstanding,     ring
      inside one ring cycle, so no event is seen             causes merge
B1    Four cache macros side by side overfill       high     back-to-back pairs, region of about 32% of    floorplan check
      their region                                           the length                                    (channel, keep-out
                                                                                                           and flush faults);
                                                                                                           cache region at
                                                                                                           51.9%, run 009
B2    The gate-list region is at 85% local          high     region lengths derived from cell counts and   placed region density
      density, the arbiter region at 26%                     macro widths                                  report: 50.7% to
                                                                                                           62.2%, run 009
B3    A late offset on the pick registers breaks    high     every offset is early; the eligibility        target check
      the insertion limit                                    registers launch 60 ps early                  clock_insertion:
                                                                                                           299 ps at SS, run 009
B4    One offset value is 45 ps off plan at FF      medium   separate SS and FF values, each held to       target checks
                                                             20 ps                                         skew_offset_S1 to S4:
                                                                                                           at most 8.3 ps off,
                                                                                                           run 009
B5    No strap joins M6 to M8                       medium   M7 straps with a fixed share of M7; M8 given  sign-off grid and ir
                                                             a resistance for the flow's drop analysis     checks: 1.05% drop,
                                                                                                           run 009
S1    Three 1,500-byte heads pass one 2,000-byte    high     bytes in flight count from the issue, before  fit
      budget in three consecutive compares                   the next compare
S2    A swap 200 ns ahead closes a class that the   high     while a swap is armed the close is never      swap
      lookahead still sees open for 10 us                    later than the swap time
S3    A ring blocked by bytes in flight stays       medium   blocked flags clear at every packet-done      fit
      blocked after they are done and starves                report
S4    Done reports of packets issued before a core  high     packet-done reports are ignored until the     resets
      reset corrupt the bytes in flight                      first credit after txd_active rises; the
                                                             adapter finishes or drops older packets first
S5    A ring reset with an event pending stops      medium   the core sends a new event when it sees the   resets
      every later event                                      ring reset end and a cause is set
S6    The low limit and an unclipped charge         medium   the charge is LENGTH times SHAPER_SEND,       shaper
      contradict, so the send slope has no effect            saturated at SHAPER_LO
===== ============================================= ======== ============================================= ======================

3 Release 1.1
=============

The change of release 1.1 and its ECO plan (specification, section 12) were
reviewed in the same way, against the patched RTL and the routed 1.0
layout, before the ECO script was written. The reviewer worked through the
gate-level functions (``event_pending`` exhaustively over its 22 inputs),
the crossing of the new event bit, and the setup and hold budgets of the
``fit_fail_valid`` path at SS and FF, and found no fault there. The two
faults that were shown are listed below.

===== ============================================= ======== ============================================= ======================
ID    Failing case                                  Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
E1    Each new flop stitched right after its bit-2  low      each new flop joins, after a flop of its own  chain report of the
      neighbour makes chain 5 726 flops long and             clock net, the shortest chain at that point;  ECO log and scan-sim
      leaves the others at 724 and 725, so the               ``cause_enable[3]`` goes to chain 4 after     on the ECO layout:
      chains are no longer balanced                          ``list_access``                               724 and 725 flops
E2    Rewiring ``event_data[3]`` leaves its 1.0 tie low      the tie cell stays, since the ECO removes no  frozen placement and
      cell without a load, so either a start cell            start cell, and its net keeps only the        ``cells_removed`` 0;
      is removed or a dangling cell is left                  driver; section 12.3 counts that net          structure check
===== ============================================= ======== ============================================= ======================

4 Release 1.2
=============

4.1 Findings on release 1.1
---------------------------

The review of release 1.1 raised four findings, each taken into release
1.2 as listed below.

===== ============================================= ======== ============================================= ======================
ID    Finding                                       Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
R1    The edge at which each domain's outputs take  serious  the interface document gives the assertion    ``resetedges`` run at
      reset values after the reset input falls is            and release edges of every domain (section    25 phase pairs for
      not specified, and a failing ``fitcause`` run          2.2); the cause of the failing run was a      each domain, both
      was moved one edge later instead of being              testbench race, a reset driven right after a  simulators, both
      explained                                              ring edge being seen at that edge by one      periods; ``fitcause``
                                                             simulator only, and the ring model now counts at its original timing
                                                             low edges from the time of the fall; no RTL   passes in both
                                                             change                                        simulators
R2    A clear of ``FIT_FAIL`` that wins over a set  medium   unit testbench of the cause logic, which      ``grade_mutant_clear_
      in the same cycle and also suppresses the              drives a clear and a set in one core cycle    wins_silent`` and 13
      event is not caught                                    (``tas_cause_tb``)                            other cases, make
                                                                                                           grade-bench-selftest
R3    The worst shift hold moved from +11.1 to      low      traced: the port budget's reference register  run record of release
      +10.6 ps on ``scan_in[10]`` to                         changed, as the three new flops moved the     1.1, section 6
      ``access_data[17]``, a path the ECO did not            mean arrival by 0.01 ps, and the new one sits
      touch                                                  0.68 ps earlier at FF on its early clock path
R4    The README has grown to about 20 KB with two  low      one picture of the newest layout, one table   README
      pictures                                               with a column for each release, the status
                                                             and the open list; release detail in the run
                                                             records and ``doc/``
===== ============================================= ======== ============================================= ======================

4.2 The plan of the grade
-------------------------

The plan of the grade (specification, section 13) was read against the
requirements by a reviewer who had no part in it, with the grade's first
layout (run 036) at hand. Only faults shown by a failing case were
reported. The reviewer confirmed the other rows of the carried path
table, the Liberty ratios, the balance points of section 13.5, the limits
file and the place of the grade in the chip (LEF pins, supply pins,
outline and macros equal to release 1.0). The six faults are listed below.

===== ============================================= ======== ============================================= ======================
ID    Failing case                                  Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
G1    The target check on the first layout prints   high     the cause was found in the flow: hold repair  check-targets on the
      ``port: 855 buffers, 1.03% of cell area,               in the session that built the tree padded the grade, run 046:
      FAIL over 1.0%``, and the plan derives no              completion-data inputs to twice the margin    port 760 buffers,
      cause's cost                                           (1,759 buffers against 1,567 in a new         0.98%
                                                             session on the same database); the grade
                                                             repairs hold behind the tree in a session of
                                                             its own (runs 039 to 046)
G2    The register row takes +45.9 ps from the      medium   the row takes +39.8 ps from the path report   specification 13.2
      sign-off, not the path report's +39.8 ps; at           and -136.2 ps timed at 1.000 ns
      1.000 ns the path times at -136.2 ps
G3    The scan row drops by 176 ps, but its         low      +319.1 ps, with the half-cycle check noted    specification 13.2
      lockup latch is checked at the falling edge:
      +319.1 ps at 1.000 ns
G4    Section 13.5 cites a grade section of the     medium   section 8 of the skew schedule, with its own  check-targets of the
      skew schedule that does not exist, and the             group table, which the grade's target check   grade reads that
      target check reads only the 1.0 table                  reads (``--schedule-section``)                table
G5    The grade's sign-off keeps only pins, pin     low      the reason names the floorplan check, which   check-floorplan with
      order, outline and ports, and its reason               holds outline, rows, macros and pins to the   ``--reference``, in
      says nothing else is held, so a moved macro            1.0 floorplan, with a bad case                the grade's own checks
      would pass                                                                                           and CI
G6    The plan says clock gates stay LVT, and all   low      the sentence says RVT                         specification 13.3
      247 are ``ICGx1_ASAP7_75t_R``
===== ============================================= ======== ============================================= ======================

5 Release 1.3
=============

5.1 Findings on release 1.2
---------------------------

The review of release 1.2 raised eight findings, each taken into release
1.3 as listed below.

===== ============================================= ======== ============================================= ======================
ID    Finding                                       Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
F1    The port hold cause of the grade uses 98% of  serious  the completion-data capture registers arrive  path report hold
      its budget: the completion-data capture                at the mean, but a hold check takes their     classes of 1.3;
      registers sit behind their entry clock gates           late arrival against the reference register's check-targets
      about 19 ps later at FF than the register              early one; the two entry gates form the       ``hold_buffer_classes``
      the port budgets count from                            scheduled group S5, whose registers arrive    and ``skew_offset_S5``
                                                             about 30 ps (SS) and 15 ps (FF) early
                                                             (specification 14.8)
F2    The tree stage's hold repair pads about       serious  cause: the port budgets' reference register   specification 14.8;
      twice the margin, for a cause not found                is chosen when the constraints are read; the  the 1.3 flow repairs
                                                             tree session read them after its estimated    hold in the tree
                                                             parasitics, every later session before any,   session
                                                             and the registers chosen differ by 3.3 ps at
                                                             FF, which moves every port input; 1.3 reads
                                                             the constraints again in each stage once its
                                                             parasitics stand, as the sign-off does
F3    The LEF abstract obstructs M1 to M8 over the  serious  M8 is obstructed only over the block's M8     view check of 1.3:
      whole outline                                          straps; the view check compares the           abstract against the
                                                             abstract's M8 obstructions and pins with the  GDS, with two
                                                             GDS                                           spoilt cases
F4    No shift-mode view                            medium   shift-mode Liberty at each corner, each in a  view check in both
                                                             session of its own corner and mode, compared  modes, with a spoilt
                                                             with the flat block                           shift view
F5    The reset-edge check allows a release one     medium   the allowance applies only where the bench's  ``spares_bench_ring_
      edge early where the release does not                  copy of the first synchronizer stage took     release_early`` and
      coincide with an edge                                  the release at that edge                      ``_late``, 25 of 25
                                                                                                           ring resets fail
F6    The stale-block phase of ``fitcause`` does    medium   meetings are counted by class and half of the ``spares_bench_stale_
      not check that each class is met                       phase, and the run fails when one is          class_unmet`` and
                                                             missing; the time base slips before steps     ``_cadence_1_2``
                                                             16, 32 and 48, so every class is met in both
                                                             halves
F7    The watchdog and status checks of the cause   low      the watchdog ends the run whatever            ``spares_bench_cause_
      unit testbench were never seen to fail                 ``+max_errors`` allows, and the commit-edge   watchdog`` and
                                                             search checks the status of its writes        ``_status_busy``
F8    The routed database of the grade cannot be    low      the integration notes list the hand-off       integration notes,
      read by the open tools                                 forms (DEF with its LEFs, GDS, the database   section 5.4
                                                             with the router version that reads it) and
                                                             how each was read back
===== ============================================= ======== ============================================= ======================

5.2 The plan of the spares
--------------------------

The plan of the spares (specification, section 14) was read against the
requirements by a reviewer who had no part in it, with the first layout
that held all of its parts (run 054) at hand. Only faults shown by a
failing case were reported. The reviewer confirmed the kinds, masters and
counts against the LEFs, the ties of every input to its own island with
at most eight pins a tie, the open outputs, the do-not-touch flags, the
spare flops on their domains' clock leaves and off the chains, the
absence of decap cells and the filler's metal. The seven faults are
listed below.

===== ============================================= ======== ============================================= ======================
ID    Failing case                                  Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
P1    20 registers lie over 36 um from a spare of   medium   tiles of at most 24 um (three in the core's   spare check on run
      some kind (worst 38.5 um), since rounding              height) and islands at the tile centre where  055: worst 26.0 um
      gave tiles of 22.2 x 29.3 um and islands sat           it is free (specification 14.4)               (core), 28.2 um
      up to 15 um from their tile centres                                                                  (ring)
P2    29 ``rr_clk`` registers lie over 36 um from   medium   domain islands chosen by clock root, one for  spare check on run
      the ring island, which was placed by name              each band of at most 24 um of the domain's    055, domain kinds
      pattern among ``core_clk`` registers                   registers: 3 at the ring input, 2 at the      over the domain's
                                                             output, 1 at the time base                    registers
P3    The hand-off netlist declares each tie net    high     tie nets named ``spare_*_tie_net_N``          sign-off ``structure``
      with the name of its tie cell, which two                                                             and ``frozen`` on
      simulators reject                                                                                    run 055; case
                                                                                                           ``spares_check_net_
                                                                                                           named_like_cell``
P4    The plan gives no cost in insertion, skew or  medium   the same flow without spares (run 057)        specification 14.6
      hold for its spare flop and clock gate                 against run 055: +2.4 and +1.9 ps insertion,
      decisions                                              +6.8 and +8.5 ps skew, +13 hold buffers
P5    S5 plans -12 ps at FF against 19 ps of        low      S5 at -32 ps (SS) and -18 ps (FF), within     run 055: port cause
      lateness, and the port hold buffers rose               the specification's 50 ps on port registers   0.79%, 671 buffers;
      from 760 to 787                                                                                      ``skew_offset_S5``
P6    The area (84.9, not 88 um2), the SLVT share   low      figures taken from the layout, drive          specification 14.3,
      and the drive rule of the plan disagree with           strengths stated as placed                    14.4
      the layout and the netlist
P7    The west and pick regions hold two islands    low      with P1's tiles each region holds six or      specification 14.4
      each, so a fix of a few dozen gates finds              more islands
      its kinds only about 1.4 times over
===== ============================================= ======== ============================================= ======================

6 Release 1.4
=============

6.1 Findings on release 1.3
---------------------------

The review of release 1.3 raised five findings, each taken into release
1.4 as listed below. A sixth fault was found by the S5 experiment of run
062.

===== ============================================= ======== ============================================= ======================
ID    Finding                                       Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
G1    The fall of the port hold cause from 98% to   serious  the tree and hold stages run again from the   run 062; skew
      79% compares two placements, while counts              1.3 placement with S5 and without it: 671     schedule 9.2;
      vary by about 100 between placements                   port buffers (0.79%) against 1,001 (1.12%,    specification 14.8
                                                             over the 1.0% budget); the variation between
                                                             placements comes from the trees behind the
                                                             two entry gates, balanced apart, the later
                                                             one setting each bit's padding
G2    The README has grown to 11.8 KB               low      release narratives left to ``runs/`` and the  ``make docs-check``
                                                             specification                                 renders it
G3    The rehearsal's function rested on a tied     serious  release 1.4 proves its routed netlist equal   sign-off ``equiv``
      input with no equivalence run                          to its RTL                                    and ``rtl`` (run
                                                                                                           064); ``make
                                                                                                           metal-equivalence-
                                                                                                           final``
G4    A comment of the spare stage says the spare   low      the comment follows the code: flops on their  reading
      flops stay off the clock tree                          domain clock, D, SI and SE tied
G5    Three documents render with warnings or       low      tables widened and a literal mended;          ``docs-check`` in CI,
      errors                                                 ``scripts/check_docs.py`` fails on any        case
                                                             warning                                       ``docs_bad_table``
G6    The path report keys the scheduled registers  medium   both sides keyed without the escapes; 1.3's   path report of 1.0 to
      by database names, whose bus indices carry             eligibility loop is +97.2 ps at SS, not       1.4; check-targets
      escapes, and never finds those with an                 +608.7, and 12 of its hold buffers belong to  passes on each
      index, so they were classed as register and            S5's losing side
      other
===== ============================================= ======== ============================================= ======================

6.2 The cancel and its ECO plan
-------------------------------

The cancel (specification, section 15) and its edit list were reviewed
by a reviewer who had no part in them. Every meeting of section 15.2 was
worked through the RTL cycle by cycle, with the budget cap and the
shadow entries. Each register input that the edit list changes was
derived from the 1.3 netlist with the edits applied, the flops' inverted
outputs and the spares' tied inputs included, and proved equal to the
functions of section 15.4 by an SMT solver (519 queries, none failed, and
two spoilt edit lists each found). The answers of table 15.3, the
arming in flight, the shadow reads in flight and the 19 spares named
for the spare check were found as specified. The three findings are
listed below.

===== ============================================= ======== ============================================= ======================
ID    Failing case                                  Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
V1    A ring blocked by the capped budget stays     medium   kept in release 1.4 and stated in interface   ``swap`` and
      blocked after a cancel: with a 1 ms entry              4.7 and specification 15.1: budgets are       ``+test=cancel``,
      and nothing in flight, ring 0 still reads              uncapped from C + 10, and the ring waits for  blocked-ring step;
      BLOCKED 20 us after ``SWAP_TIME`` although             its class's next entry, a packet-done report  cases ``metal_bench_
      ``BUDGET`` reads unlimited                             or a ring start; a release at the cancel      blocked_past_move``
                                                             needs an epoch change and a retry term in     and ``_early_look``
                                                             each class, left to new base layers
V2    The cancel during traffic runs with no list   medium   a cancel under a capped budget in the         ``workload``; case
      running, so the cap is never active there              workload run, with failed fits before it and  ``metal_bench_
                                                             one descriptor every second cycle after it    capped_far``
V3    Specification 15.2 gives no outcome for a     low      row added: core time holds, the cancel takes  verification 11.3
      cancel meeting a time-base reset                       effect, answered OK
===== ============================================= ======== ============================================= ======================

V1 is open as a function: a release at the cancel would be what users
expect, and the block gives it only at the class's next entry.
It stays open in release 1.5, whose function must equal that of release
1.4 (specification, section 16.1).

7 Release 1.5
=============

7.1 Findings on release 1.4
---------------------------

The review of release 1.4 raised three findings, each taken into
release 1.5 as listed below.

===== ============================================= ======== ============================================= ======================
ID    Finding                                       Severity Fix                                           Covered by
===== ============================================= ======== ============================================= ======================
P1    The metal change was checked by the DRC on    serious  six more draws (seeds 10 to 15) on the 1.4    run 069;
      one draw of 38 of the 189 windows, and                 final layout, each with its own output, and   ``scripts/
      whether the draw held the new wires was                the drawn windows matched with the touched    drc_windows.py``
      not determined                                         nets' wiring; no marker in any draw
P2    The README will not stay short with a sixth   low      the README holds the newest release against   ``make docs-check``
      column                                                 1.0; every release's figures moved to the
                                                             release figures document
P3    The function gap V1 stays in release 1.5      low      stated in specification 15.1 and the README:  locked 1.4 testbench
                                                             a power release keeps the 1.4 function that   on the 1.5 RTL and
                                                             the locked testbench checks                   netlists
===== ============================================= ======== ============================================= ======================
