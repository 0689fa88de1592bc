R18: grade 8000 through the flow at 1,000 ps
============================================

R18 is the flow of grade 8000 from the R17 placement to GDS, ``make grade`` in the project's build folder, three
times as the grade's steps went in, with sign-off groups run on the result between them (``signoff run
signoff/huaraz_sch_8000.toml --only ...``, each with its own output folder).

1.0 and 1.1 unchanged
---------------------

The shared scripts changed in three ways. The two constraint files take the grade's period (``MCLK_PERIOD``) and
``scan_en`` timing (``SCAN_EN_TIMED``) from the environment, with 1.0's values when these are unset. The flow
settings source a grade's settings file and its steps (``place_steps``, ``cts_steps``), which are empty for 1.0. The
synthesis rule takes its script from a variable. Every stage of 1.0 and the 1.1 ECO were rebuilt after each change
(``make stats``), twice in all. The routed DEF and netlists kept their checksums, and only the GDS changed, whose
header holds the date.

.. list-table::
   :header-rows: 1

   * - File
     - Before and after (md5)
   * - ``build/synth/huaraz_sch.v`` (1.0 synthesis)
     - 06bbc485e08e2365fb2ecf2e0de41195
   * - ``build/layout/6_route.def`` (1.0 routed)
     - e057d439c422786955c726a072780dc9
   * - ``build/layout/final.def``, ``final.v`` (1.0)
     - f298d641c7028c06088c9e38808fe093, 10e10c0ac2a2265745c50628f2457905
   * - ``build/stats/synth/huaraz_sch.v`` (1.1 synthesis)
     - 6d44ac8947624b6489be1f86f59cb10c
   * - ``build/stats/layout/7_eco.def`` (1.1 routed)
     - ea700c88b833bf2533b1af26b7afbb18
   * - ``build/stats/layout/final.def``, ``final.v`` (1.1)
     - f5ff117f2eebde1242c4a3ac2334b449, 17aea20e9e464c676209b98767f9f99b

The runs
--------

The first run took the R17 placement without spares through the tree, routing and the ECO stage. The repair after
the tree brought setup at SS from -187.4 to +16.1 ps and hold at FF from -78.1 to +8.9 ps, and the routed block
ended at +12.1 ps of setup and +5.1 ps of hold in the flow's own timing, with no router violation, 88,894 cells and
6.0% SLVT. The two classes that missed at placement were mended by sizing, as R17 expected, so no placement grouping
and no RTL patch were tried.

The second run added the spares and the hold cells at the roots of ``scan_en`` and ``mrst_n``. Two faults showed on
the way and were fixed. Grid points inside a macro moved to the same free point, so two pairs of groups lay on one
another until a placed group blocked its own place. The tie net of each group had the name of its tie cell, which a
Verilog reader refuses (a cell and a signal of one name), so sign-off's logic checks could not read the netlist and
its parasitics check found the 40 tie nets without parasitics. The nets were renamed (``spare_N_low``).

The spare list's writer (``scripts/spare_list.py``) was seen to fail on a DEF without spares (1.0's
``final.def``: holds no spare cells), and the floorplan check's exemption of spare flops from the chains on a flop
named as a spare but of another master (``tests/cases/floorplan_spare_flop``).

``scan_en`` needed no hold cell. Timed in shift at FF with the tree built, its worst path from the port had
211.8 ps of hold, so the loop at the root of its tree added none, and only the port buffer of the tree's strength
stands there. ``mrst_n`` had -31.5 ps of hold at FF in shift before repair and -13.4 ps with the hold cell; the
repair after the tree took it above the margin.

.. list-table:: Flow timing of the final run, worst slack (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS, func
     - Hold, FF, both modes
   * - Tree, before repair
     - -207.4
     - -172.6 (shift)
   * - Tree, after repair
     - +9.3
     - +9.5
   * - Global route
     - -35.2
     - -
   * - Detailed route, extracted
     - +14.8
     - -10.6
   * - ECO stage, after repair
     - +14.8
     - +5.1

Global routing overflowed 54,433 tracks at first (36,597 in 1.0) and none at the end, with 6.5% of the die above
100% of what detailed routing can fill (3.6% in 1.0). Detailed routing ended without violations. The block holds
89,337 cells, 400 of them spares, at 60.3% utilization, with 6.8% SLVT among the function's cells and 1,384 of the
kit's hold cells (1,265 in 1.1). The flow takes about five minutes here with eight threads.

Sign-off groups on the result
-----------------------------

``--only timing,logic`` on the second run's first layout passed ``slack`` (36 items), ``corners``, ``electrical`` and
``size``, and failed ``parasitics`` and every check that reads the netlist, for the tie-net names above. ``--only
logic`` on the renamed layout passed ``size``, ``structure``, ``equiv``, ``crossings`` (8 items, ``scan_en`` timed
against both clocks in shift), ``rtl`` and ``frozen`` (ports, pins, pin order and outline of the routed 1.1 block).

Clock trees
-----------

The own clock check of the second run met every target, but with less room than the plan asked for: insertion
340.4 ps against 350, and the ``mclk`` port registers 23.9 ps from the mean against 25 (1.1 had 342.0 and 23.5).
The farthest port register was ``u_chq0.u_output.out_data_q[977]``, the last leaf of channel queue 0's tree, so the
builder had spent its skew budget inside that tree. A third run bounded that budget at 25 ps instead of 1.0's 40
(``clock_max_skew`` in ``grade/settings.tcl``). A bound of 15 ps gave the same trees to the bit, so 25 was kept.

.. list-table:: Third run against the second (own checks and flow timing)
   :header-rows: 1

   * - Figure
     - Skew bound 40 ps
     - Skew bound 25 ps
   * - mclk insertion, skew (ps)
     - 340.4, 39.2
     - 341.3, 36.7
   * - mclk port spread (ps)
     - 23.9
     - 22.2
   * - hclk insertion, skew, spread (ps)
     - 68.5, 3.9, 2.6
     - 94.5, 3.5, 1.5
   * - Regional gates reached (ps)
     - 144.3 to 147.3
     - 143.4 to 146.5
   * - Setup at SS, hold at FF, flow (ps)
     - +14.8, +5.1
     - +25.4, +12.5
   * - Cells (spares included), SLVT share of the function's cells
     - 89,337, 6.8%
     - 89,795, 5.8%
   * - Idle power against full load
     - 10.03%
     - 10.40%

The third run's own checks passed, but for ``check-handoff-liberty`` (finding 37 of the design review): clocks,
trunk, scan shift through all 48 chains, the four-state reset run, idle power (4.015 mW idle, 38.595 mW full load at
TT), SLVT, chains (48, longest 315 flops), floorplan (8 checks) and the hand-off SDC against the block in both modes
at both corners. The spare list holds 400 cells in 40 groups: 13 groups clocked from the ``chq1`` tree, 13 from
``kernel``, 12 from ``chq0`` and 2 from ``stage1``. This run's layout is the one that R20 signed off.
