R06: the kit's hold buffers, and the sign-off of record
=======================================================

R05's layout held 8,172 hold buffers in 2,443 chains of up to ten ``BUFx2`` and ``BUFx4`` cells: the flow barred
every weak (``xp``) cell, and the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` with them. The longest chains stood on
the staging SRAMs' write data behind the kernel's result register, and on the SRAM inputs in general, whose Liberty
views ask 50 ps of hold at every corner. R06 frees the hold buffers for the hold repair after the clock tree alone
(commit 98843a8); every other repair still keeps to the dont_use list.

The run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 98843a8, with an empty home folder, 49
minutes in all. ``runs/signoff.csv`` is this run's record, and ``doc/layout.png`` is its routed block
(``make doc-picture``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - R05
     - R06
   * - Standard cells / of them hold buffers
     - 94,674 / 8,172
     - 90,454 / 3,952 (2,627 of the kit's hold cells)
   * - Cell area / utilization
     - 13,297 um2 / 61.8%
     - 12,878 um2 / 60.7%
   * - Setup slack, worst of both modes (SS)
     - +37.0 ps
     - +38.8 ps
   * - Hold slack, worst of both modes (FF)
     - +7.9 ps
     - +4.2 ps
   * - Clock latency / skew / port skew / worst clock slew (mclk)
     - 290 / 30.7 / 19.1 / 44.6 ps
     - 290 / 29.1 / 18.1 / 48.1 ps
   * - Power at the workload, of it SRAMs
     - 135.8 mW, 102.0 mW
     - 135.6 mW, 102.0 mW
   * - Static IR drop, VDD / VSS
     - 1.38% / 1.61%
     - 1.38% (9.7 mV) / 1.61% (11.3 mV)
   * - Wire length / router violations / DRC
     - 805 mm / 0 / 0
     - 797 mm / 0 / 0
   * - mclk insertion / skew, regional gates (own clock check)
     - 317.0 / 28.4 ps, 143.2 to 146.5 ps
     - 316.0 / 27.3 ps, 143.1 to 146.6 ps
   * - hclk insertion / skew (own clock check)
     - 90.0 / 13.6 ps
     - 89.9 / 13.7 ps
   * - Idle share (own power check)
     - 9.47%
     - 9.55% (3.25 mW idle, 33.99 mW at load)
   * - SLVT share (own check)
     - 4.3%
     - 5.0%

Hold slack at FF fell from 7.9 to 4.2 ps, which is still met; the repair's margin is 5 ps.

The report, as printed, less the line for lock (not applicable in a clone, which has no lock folder beside it)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  crossings    6 of 6 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 734 s
    PASS  electrical   13 of 13 items passed, 734 s
    PASS  slack        36 of 36 items passed, 735 s
    PASS  corners      11 of 11 items passed, 735 s
    PASS  bench        16 of 16 items passed, 878 s
    PASS  coverage     3 of 3 items passed, 895 s
    PASS  power        4 of 4 items passed, 1126 s
    PASS  rtl          6 of 6 items passed, 1226 s
    PASS  routing      5 of 5 items passed, 1566 s
    PASS  ir           2 of 2 items passed, 1888 s
    PASS  macros       23 of 23 items passed, 1897 s
    PASS  exceptions   3 of 3 items passed, 2311 s
    PASS  clocks       16 of 16 items passed, 2312 s
    PASS  constrained  19 of 19 items passed, 2312 s
    PASS  sdc          23 of 23 items passed, 2314 s
    PASS  gatesim      24 of 24 items passed, 2336 s
    PASS  drc          3 of 3 items passed, 2476 s
    PASS  mutants      2 of 2 items passed, 2639 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       42 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huaraz_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the finished block, as printed (``make signoff`` runs them after sign-off)::

    PASS every clock target
    PASS idle power: 3.246 mW idle, 33.985 mW load, 9.55% of full load, limit 15%
    PASS SLVT share: 4523 of 90454 standard cells (5.0%), limit 35%
    PASS utilization: floorplan 54.05% of the core, band 53.0 to 55.0%
    PASS scan chains: 48 chains, longest 312 flops, limit 400, one clock each
    PASS keep-outs: every macro has a 1.08 um halo and a 4.32 um pin keep-out
    PASS halo clear: no cell in a hard halo
    PASS pins: 2021 ports on their edges, stretches and layers
    PASS macro orientation: 17 macros face their logic with 12.0 um clear
    PASS signal layers: pins and signal wires on M2 to M7
