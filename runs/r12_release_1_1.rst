R12: run of record of release 1.1, and R13: the 1.0 release bars at the 1.1 commits
===================================================================================

R12 is the sign-off of release 1.1 from a clean clone beside the project, so that the lock applies: ``make
signoff-stats SIGNOFF_STATS_ARGS=--record``, which builds the 1.0 block, the patched copy, its synthesis, the ECO
stage, the finish, the 1.1 hand-off views, then runs ``signoff run signoff/huaraz_sch_stats.toml --record`` and the
project's own checks on the 1.1 block. It took six attempts, each in a new clone.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Outcome
     - Cause and fix
   * - 1
     - f093a30
     - stopped after ``frozen`` failed
     - the four clock drivers of the new leaves were not listed under ``[frozen] except`` (42a4815)
   * - 2
     - 42a4815
     - stopped after ``parasitics`` and ``slack`` failed
     - the new cells' names were written to the DEF with bare brackets, which sign-off read as bus bits, so 297
       nets of the new flops had no parasitics and one scan path read -4.5 ps of hold at FF. The change list now
       escapes the brackets as the database keeps the names of 1.0 (08b78d8)
   * - 3
     - 08b78d8
     - SIGNOFF FAIL, 28 passed, ``clocks`` failed
     - clock slew 86.6 ps at TT against 60 ps on 37 clock pins of the new flops, whose leaves had been sized for
       arrival alone. The leaves now take two clusters of flops, the counters are placed away from the read mux
       that their counts feed, and a leaf whose estimated slew at SS passes 55 ps is passed over (a4b6781)
   * - 4
     - a4b6781
     - stopped while building
     - the own checks on the same build in the project's folder failed: the power check's workload run saw a false
       row hit on channel 0, and ``equiv`` then found 720 registers of channel queue 0 different from the 1.1
       synthesis. Placed inside their queue, the counters now joined a chain whose first inverter after its last
       flop also feeds function, and the stitching had moved that inverter's input. It then moved only the part of
       the path that serves the port alone (2c8a4de)
   * - 5
     - 2c8a4de
     - stopped while building
     - the chain file's trace through the 1.1 netlist stopped on the released path to ``scan_out``, left without a
       load. The counters now enter ahead of the first flop of a chain of their queue, where only that flop's scan
       input moves; equivalence, frozen and every own check passed on the same build before the run (e23a324)
   * - 6
     - e23a324
     - SIGNOFF FAIL, 28 passed, ``goals`` failed
     - the change's own goal on rerouted nets: 2,227 against 2,200. Listed in ``signoff/pending``; the bound was
       not raised

In attempt 3 every other check passed, among them ``frozen`` (1,149 cells added, none moved, removed or
resized, 1,733 nets rerouted), ``equiv`` and ``rtl`` against the 1.1 synthesis and RTL, ``slack`` (setup +37.4 ps at
SS, hold +9.8 ps at FF, both modes), ``drc``, ``lvs``, ``routing``, ``ir``, ``gatesim``, ``mutants``, ``coverage``
and the goals of the change.

Attempt 6 is the run of record, started with ``SIGNOFF_STATS_ARGS=--record``, which wrote the 48 figures of
``huaraz_sch_stats`` into ``runs/signoff.csv``. From its report::

    PASS  frozen       7 of 7 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 528 s
    PASS  slack        36 of 36 items passed, 967 s
    PASS  ir           2 of 2 items passed, 2361 s
    PASS  gatesim      24 of 24 items passed, 2811 s
    PASS  clocks       16 of 16 items passed, 2869 s
    PASS  drc          3 of 3 items passed, 2928 s
    PASS  mutants      2 of 2 items passed, 3089 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 2227 (at most 2200)
    SIGNOFF FAIL huaraz_sch_stats (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R08)
     - 1.1 (R12)
   * - Routed standard cells; synthesized cells
     - 89,144; 76,848
     - 90,214; 77,479
   * - Cells added, moved, removed, resized; nets rerouted
     - 
     - 1,070, 0, 0, 0; 2,227
   * - Setup at SS; hold at FF (both modes)
     - +38.7 ps; +9.8 ps
     - +37.3 ps; +9.7 ps
   * - ``mclk`` insertion, skew; port spread (own check)
     - 339.7 ps, 42.2 ps; 22.4 ps
     - 340.4 ps, 42.2 ps; 23.1 ps
   * - Clock slew at TT (sign-off)
     - 20.5 ps
     - 50.0 ps
   * - Gated share of ``mclk`` flops; idle power share
     - 90.9%; 10.12%
     - 91.0%; 10.03%
   * - IR drop VDD, VSS
     - 1.54%, 1.61%
     - 1.54%, 1.61%
   * - Power (sign-off)
     - 136.0 mW
     - 136.4 mW

The 1.1 own-check figures are from the same build in the project's folder (``make stats-checks``). R12's own checks,
run in its clone after its sign-off, all passed as well (clock targets, trunk, reset-x, idle power 10.03%, SLVT,
chains of at most 381 flops, scan shift of all 48 chains, floorplan, hand-off SDC and Liberty). The whole ``make
signoff-stats`` took 3,815 s. The rerouted nets are the 1,069 that the change list touches, the
nets of the repair's 170 or so buffers, and the clock and scan nets of the counters. The goal of 2,200 was set before
the run as about twice the change list's nets and is kept.

Worst paths of the classes that the change touched
--------------------------------------------------

Read on the ECO build of e23a324 in the project's build folder (the same files as R12's clone) with the flow's
extraction, both modes, the worse of SS and FF (a script run by hand, not part of make):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (ps)
     - Hold (ps)
     - Worst endpoint
   * - Counters (into and out of the units)
     - +76.2
     - +12.9
     - setup ``u_chq0.u_stats.grants[15]`` from ``grant_valid_q``; hold the scan path into ``grants[24]``
   * - Clear into each region (wake-up and hold-count reload)
     - +73.1
     - +44.9
     - ``u_clocking.hold_count[4]``; hold ``hold_count[36]``
   * - Packet acceptance
     - +114.4
     - +129.9
     - ``u_config.response_data[59]``
   * - Read mux into ``response_data``
     - +60.9
     - +51.1
     - ``u_config.response_data[3]``
   * - Error-count clear
     - +87.3
     - +70.8
     - ``u_kernel.result_drops[15]``

The queue 1 tree is covered by the clock check (below).

R13: release 1.0 at the 1.1 commits
-----------------------------------

The 1.0 part of ``make signoff`` is unchanged by release 1.1. R13 ran it with the release bars from a clean clone of
08b78d8, beside R12's attempts: ``make signoff-released SIGNOFF_ARGS=--release`` ended in SIGNOFF PASS with 29 checks
passed, the lock and R08's record (44 figures) among them, and every own check passing, in 3,647 s. The commits after
08b78d8 change only the ECO stage and records, so that result stands for the 1.0 block of a4b6781.

Not run: the release run of release 1.1 (``SIGNOFF_STATS_ARGS=--release``), for want of time after attempt 4.
