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
