R14 to R16: release 1.1 with the released wiring held
=====================================================

After R12 the ECO stage was changed in one respect, its routing, so that the change meets its goal on rerouted
nets (below). Three runs followed, each from a clean clone beside the project, so that the lock applies:

* R14, the 1.0 release bars at d8130eb: ``make signoff-released SIGNOFF_ARGS=--release``;
* R15, the run of record of release 1.1 at 15d1fa7: ``make signoff-stats SIGNOFF_STATS_ARGS=--record``, which
  builds the 1.0 block, the patched copy, its synthesis, the ECO stage, the finish and the 1.1 hand-off views, runs
  ``signoff run signoff/huaraz_sch_stats.toml --record`` and then the project's own checks on the 1.1 block;
* R16, the release run of release 1.1 at 1013a1d, which holds R15's rows of ``runs/signoff.csv``:
  ``make signoff-stats SIGNOFF_STATS_ARGS=--release``.

Routing the change with the released wiring held
------------------------------------------------

R12 rerouted 2,227 nets against the change's goal of 2,200. ``scripts/rerouted_nets.py`` sorted them: 1,070 new
nets, 175 whose connections the change list altered, and 982 released nets whose connections were unchanged but
whose wiring the router had moved to make room (jogs of a few tracks beside new pins). The goal was kept and the
routing was changed. Each trial below is one ``make stats`` of the ECO stage in the project's build folder, with
the script as it then stood; only the last is committed. Port spread is the own clock check's figure for ``mclk``
(at most 25 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing of the change
     - Nets rerouted (new, changed, moved)
     - Outcome
   * - R12
     - every net free
     - 2,227 (1,070, 175, 982)
     - goal missed; port spread 23.1 ps
   * - 1
     - every routed net held as special wiring
     - -
     - the router stopped: 15 pins of new cells had no access point, shut in by held M2 wiring
   * - 2
     - nets over the outlines of new cells (and 72 nm round them) free: 10,091 nets
     - 2,383 (1,221, 321, 841)
     - the new wires took hold at ``mrst_n`` into its synchronizer to 4.0 ps, and the closing repair put in 151
       buffers
   * - 3
     - clock nets held, and signal nets but those with M2 within a track of a new pin (1,562 free); rounds that
       leave violations free the nets that the router's report names
     - 2,015 (1,175, 276, 564)
     - port spread 25.6 ps: special wiring carries no non-default rule, so new wires came up to the trees' upper
       levels at the plain spacing (``clknet_0_mclk_ungated`` gained 6 fF)
   * - 4
     - as 3, with the clock nets that lost their wires routed first with every net free
     - 2,211
     - port spread 25.0 ps; goal missed
   * - 5
     - as 3, with nets that have a non-default rule never held
     - 2,102 (1,219, 320, 563)
     - hold at ``mrst_n`` 4.9 ps, and the closing repair put in 149 buffers
   * - 6
     - as 5, with one kit hold cell ahead of that endpoint before the closing repair
     - 1,793 (1,071, 176, 546)
     - port spread 23.5 ps; but at SS alone the path from ``mrst_n`` read -16.4 ps against the reset ports' 1.0 ns
       (a plain x2 buffer the same), where the flow's session with every scene loaded read 26.7 ps
   * - 7
     - as 5; a short endpoint whose path starts at an input port is left, and its nets are kept from the closing
       repair
     - 1,791 (1,070, 175, 546)
     - committed (13844f9); the closing repair inserts nothing

How trial 7 routes (``flow/stats_eco.tcl``, described in the ECO's README): every net that the change list names or
whose connections changed loses its wires; each other routed net is detached from its wire and stands, for the
detailed route, as special wiring of its own shapes, which the router keeps as they are, and gets the wire back
unchanged afterwards. Signal nets whose M2 wiring lies within a track of a new cell's pins and nets with a
non-default rule stay free. The first round left eight violations on M2 beside four scan flops; the second,
which freed only the nets that the router's report named and those within 0.5 um, left none. The ECO's hold pass
found one endpoint under the flow's 5 ps margin, ``mrst_n`` into its synchronizer at 4.9 ps, whose path starts at a
port, and left it (finding 29 of the design review): at SS alone it has 15.2 ps of setup against the reset ports'
1.0 ns, less than any cell costs there, and in shift mode at FF alone 5.7 ps of hold. The closing repair on extracted
wires then inserted nothing.

The build of 15d1fa7 in the project's folder and R15's clone wrote the same DEF (MD5 equal), so the figures of the
project's own runs below are R15's layout.

R14: the 1.0 release bars
-------------------------

``make signoff-released SIGNOFF_ARGS=--release`` from a clean clone of d8130eb ended in SIGNOFF PASS with 29 checks
passed, the lock and R08's record (44 figures within 2%) among them, and every own check passed; the whole make took
3,042 s, beside an early trial of R15's run on the same host. The commits after d8130eb change the ECO stage, the
report of path classes, the 1.1 records and documents, none of which the 1.0 sign-off reads.

R15: run of record of release 1.1
---------------------------------

``make signoff-stats SIGNOFF_STATS_ARGS=--record`` from a clean clone of 15d1fa7 took 3,621 s. From its report::

    PASS  frozen       7 of 7 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 803 s
    PASS  slack        36 of 36 items passed, 928 s
    PASS  ir           2 of 2 items passed, 2066 s
    PASS  gatesim      24 of 24 items passed, 2222 s
    PASS  drc          3 of 3 items passed, 2738 s
    PASS  clocks       16 of 16 items passed, 2816 s
    PASS  mutants      2 of 2 items passed, 2938 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       48 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huaraz_sch_stats: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen``: 0 changes to ports, pins, pin order, outline, placement and clock tree, and no exception left unused.
Goals: cells added 1,070 (at most 1,800), moved 0, removed 0, nets rerouted 1,791 (at most 2,200). ``slack``: setup
+38.1 ps, hold +9.7 ps. ``clocks``: slew 51.8 ps at TT on a counter flop of channel queue 0 (at most 60), ``mclk``
port skew 20.1 ps at SS. ``ir``: VDD 1.54%, VSS 1.61%. Mutants 96.7% (29 of 30) and 90% in control logic; lines
99.5%, branches 98.7%. Its own checks, run in the clone after sign-off, all passed: insertion 342.0 ps and skew
44.0 ps for ``mclk``, port spread 23.5 ps, 91.0% of ``mclk`` flops gated, idle power 10.03%, SLVT 4.2%, chains of at
most 381 flops and the scan shift of all 48, the four-state reset run, the floorplan, and the hand-off SDC and
Liberty. The run wrote the 48 figures of ``huaraz_sch_stats`` into ``runs/signoff.csv`` (7f1e7c9).

Worst paths of the classes that the change touched
--------------------------------------------------

From ``make stats-report-paths`` on the 15d1fa7 build in the project's folder (R15's layout): the flow's extraction,
one mode at one corner a session, setup at SS and hold at FF, the worse of both modes.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (ps)
     - Hold (ps)
     - Worst endpoint
   * - Counters (paths into the units)
     - +73.5
     - +44.3
     - setup ``u_chq0.u_stats.grants_full[2]`` from ``u_ingress.head_valid``; hold ``u_chq1.u_stats.grants[31]``
   * - Counts into the response (the read mux)
     - +289.0
     - +95.6
     - ``u_config.response_data[32]``; hold ``response_data[13]``
   * - Clear into the region hold counts (and wake-up)
     - +64.2
     - +35.8
     - ``u_clocking.hold_count[4]``; hold ``hold_count[21]`` from ``eng_res_valid``
   * - Kernel error counts (the clear)
     - +83.6
     - +78.1
     - ``u_kernel.result_drops[15]``; hold ``result_drops[5]``
   * - Scan chain (the counters' stitch)
     - +9,347 (shift)
     - +12.3
     - hold ``u_chq0.u_stats.grants[24]/SI``, the block's worst hold endpoint
   * - Reset ports (the endpoint left under the margin)
     - +15.2 (func, against 1.0 ns)
     - +5.7 (shift)
     - ``u_clocking.u_mrst_sync.meta``

The queue 1 tree, from the own clock check: 5,556 flops, insertion 342.0 ps and skew 11.7 ps at SS (queue 0: 338.1
ps, 27.9 ps).

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R08)
     - 1.1 (R15)
   * - Routed standard cells; synthesized cells
     - 89,144; 76,848
     - 90,214; 77,479
   * - Cells added, moved, removed, resized; nets rerouted
     - 
     - 1,070, 0, 0, 0; 1,791
   * - Setup at SS; hold at FF (both modes)
     - +38.7 ps; +9.8 ps
     - +38.1 ps; +9.7 ps
   * - ``mclk`` insertion, skew; port spread (own check)
     - 339.7 ps, 42.2 ps; 22.4 ps
     - 342.0 ps, 44.0 ps; 23.5 ps
   * - Clock slew at TT (sign-off)
     - 20.5 ps
     - 51.8 ps
   * - Gated share of ``mclk`` flops; idle power share
     - 90.9%; 10.12%
     - 91.0%; 10.03%
   * - IR drop VDD, VSS
     - 1.54%, 1.61%
     - 1.54%, 1.61%
   * - Power (sign-off)
     - 136.0 mW
     - 136.4 mW

R16: release run of release 1.1
-------------------------------

``make signoff-stats SIGNOFF_STATS_ARGS=--release`` from a clean clone of 1013a1d, which holds R15's rows of
``runs/signoff.csv``, took 3,641 s, beside a landing check on the same host. From its report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 294 s
    PASS  slack        36 of 36 items passed, 853 s
    PASS  clocks       16 of 16 items passed, 2747 s
    PASS  drc          3 of 3 items passed, 2829 s
    PASS  mutants      2 of 2 items passed, 2996 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS huaraz_sch_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check that applies passed with the release bars, the record check among them (R15's figures, all within 2%),
and every own check passed after it (the same figures as R15's: port spread 23.5 ps, idle power 10.03%, scan shift
of all 48 chains, reset-x, floorplan, hand-off SDC and Liberty). Release 1.1 is signed off at 1013a1d; the commits
after it are records and documents.
