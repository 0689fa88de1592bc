Run records
===========

Each row is a run of the flow on the whole block at SS (0.63 V, 100 C) with 5% derate and the specification's
uncertainty. WNS and TNS are for ``mclk`` in the functional mode unless a note says otherwise. Hold is at FF where the
run reached the clock tree. Area is standard-cell area without taps. A record of each run that decided something follows
the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01 depth 24
     - fdb4d0e, scratch netlist
     - placement
     - 130,934
     - -58.4
     - -612
     - not run
     - not run
     - not run
     - 25,376 (synthesis)
   * - R02 depth 16
     - 89f78a3
     - placement
     - 83,674
     - -8.6
     - -8.6
     - not run
     - not run
     - not run
     - 19,816 (synthesis)
   * - R03 first sign-off
     - 8e1e93c
     - GDS, full sign-off
     - 93,061
     - +20.3
     - 0
     - +1.7
     - 0 edges
     - 0
     - 13,144
   * - R04 full sign-off of the rebuilt layout
     - 887ca10
     - GDS, full sign-off
     - 94,662
     - +44.4
     - 0
     - +8.2
     - 0 edges
     - 0
     - 13,284
   * - R05 supply grid, clean clone
     - ecbf1e8
     - GDS, full sign-off (PASS)
     - 94,674
     - +37.0
     - 0
     - +7.9
     - 0 edges
     - 0
     - 13,297
   * - R06 hold cells, sign-off of record
     - 98843a8
     - GDS, full sign-off (PASS)
     - 90,454
     - +38.8
     - 0
     - +4.2
     - 0 edges
     - 0
     - 12,878
   * - R07 SRAM clock feeds, clean clone beside the project
     - 25a44aa
     - GDS, full sign-off (FAIL, hold)
     - 89,164
     - +39.2
     - 0
     - -1.4
     - 0 edges
     - 0
     - 12,697
   * - R08 run of record, lock in place
     - 4b6d526
     - GDS, full sign-off (PASS)
     - 89,144
     - +38.7
     - 0
     - +9.8
     - 0 edges
     - 0
     - 12,755
   * - R09 release 1.0, lock in place, release bars
     - 0f3fa2c (layout of e8f2b1c)
     - GDS, full sign-off (PASS)
     - 89,144
     - +38.7
     - 0
     - +9.8
     - 0 edges
     - 0
     - 12,755

   * - R10 release 1.0.1, patience 3, release bars
     - a1c8cc1
     - GDS, full sign-off twice (PASS)
     - 89,144
     - +38.7
     - 0
     - +9.8
     - 0 edges
     - 0
     - 12,755

   * - R11 release 1.1, first full ECO runs (trial 4)
     - fab14d5 (trials before it uncommitted)
     - GDS, sign-off frozen, equiv, rtl; own checks (PASS)
     - 90,293
     - +43.4 (flow)
     - 0
     - +13.5 (flow)
     - not read
     - 0 (router)
     - 12,880

   * - R12 release 1.1, run of record (attempt 6)
     - e23a324
     - GDS, full sign-off (FAIL: goal nets_rerouted 2,227 > 2,200)
     - 90,214
     - +37.3
     - 0
     - +9.7
     - 0 edges
     - 0
     - 12,884
   * - R13 release 1.0 bars at a 1.1 commit
     - 08b78d8
     - GDS, full sign-off of 1.0 (PASS)
     - 89,144
     - +38.7
     - 0
     - +9.8
     - 0 edges
     - 0
     - 12,755

   * - R14 release 1.0 bars at a 1.1 commit
     - d8130eb
     - GDS, full sign-off of 1.0 (PASS)
     - 89,144
     - +38.7
     - 0
     - +9.8
     - 0 edges
     - 0
     - 12,755
   * - R15 release 1.1, run of record, released wiring held
     - 15d1fa7
     - GDS, full sign-off (PASS)
     - 90,214
     - +38.1
     - 0
     - +9.7
     - 0 edges
     - 0
     - 12,884
   * - R16 release 1.1, release run
     - 1013a1d
     - GDS, full sign-off with the release bars (PASS)
     - 90,214
     - +38.1
     - 0
     - +9.7
     - 0 edges
     - 0
     - 12,884

   * - R17 grade 8000, first placement at 1,000 ps
     - 4e99405
     - placement
     - 88,237
     - -164.6
     - not taken
     - not run
     - not run
     - not run
     - 19,879 (synthesis)
   * - R18 grade 8000 through the flow, three runs
     - 4e99405 to 4da51ae
     - GDS, sign-off groups
     - 89,795
     - +25.4 (flow)
     - 0
     - +12.5 (flow)
     - 0 at the end
     - 0
     - 12,785
   * - R19 grade 8000, first run of record
     - 745fd39
     - GDS, full sign-off (FAIL)
     - 89,337
     - +41.0
     - 0
     - +4.1
     - 0 at the end
     - 0
     - 12,719
   * - R20 grade 8000, run of record
     - 4da51ae
     - GDS, full sign-off (OPEN)
     - 89,795
     - +35.1
     - 0
     - +9.3
     - 0 at the end
     - 0
     - 12,785
   * - R22 grade 8000, release run
     - 0e25c80
     - GDS, full sign-off with the release bars (FAIL on the open rows)
     - 89,795
     - +35.1
     - 0
     - +9.3
     - 0 at the end
     - 0
     - 12,785
   * - R21 releases 1.0 and 1.1, release runs
     - 4e99405
     - GDS, full sign-off with the release bars (PASS, both)
     - 89,144; 90,214
     - +38.7; +38.1
     - 0
     - +9.8; +9.7
     - 0 edges
     - 0
     - as R08; as R15
   * - R23 rotation stop rule and the SS model's hold arc
     - 811e09e, 1e36fe9
     - rows run in the simulator; hand-off models of 1.0, 1.1 and the grade
     - as R08; as R15; 89,795
     - as R08; as R15; +35.1
     - 0
     - as R08; as R15; +9.3
     - not run
     - not run
     - as before
   * - R24 grade 8000, run of record with the corrected rows run
     - 58c0391
     - GDS, full sign-off (PASS)
     - 89,795
     - +35.1
     - 0
     - +9.3
     - 0 at the end
     - 0
     - 12,785
   * - R25 release 2.0.1: 1.0, 1.1 and the grade, release runs
     - 8625ee8
     - GDS, full sign-off with the release bars (PASS, all three)
     - 89,144; 90,214; 89,795
     - +38.7; +38.1; +35.1
     - 0
     - +9.8; +9.7; +9.3
     - 0 at the end
     - 0
     - as R08; as R15; 12,785

   * - R31 revision B0, run of record
     - f6fcbb5
     - final
     - 91,305
     - +33.9
     - 0
     - +12.3
     - 0 at the end
     - 0
     - 13,089.6
   * - R33 revision B0 with the SRAM check derate, run of record
     - 1901283
     - final
     - 90,975
     - +51.3
     - 0
     - +9.5
     - 0 at the end
     - 0
     - 13,015.0
   * - R34 revision B0, release run (PASS)
     - 8e9b671
     - final, full sign-off with the release bars
     - 90,975
     - +51.3
     - 0
     - +9.5
     - 0 at the end
     - 0
     - 13,015.0

``runs/signoff.csv`` holds the main figures of R08 (``huaraz_sch``), written by ``make signoff SIGNOFF_ARGS=--record``,
those of R15 (``huaraz_sch_stats``, which replaced R12's) and those of R24 (``huaraz_sch_8000``, grade 8000 at
1,000 ps, which kept R20's 42 figures and added six of the ``rows`` run); sign-off's record check compares each
later full run with them. The grade's rows from R17 on are timed at 1,000 ps. The rows of ``huaraz_sch_8000_a1``
(revision A1 of the grade) are R27's: the grade's 48 figures and five of the ``latency_window`` case. Those of
``huaraz_sch_8000_b0`` (revision B0) are R33's 54 figures, the goal's ``standard_cell_power_mw`` among them.

.. toctree::
   :maxdepth: 1

   r01_r02_queue_depth
   r03_first_signoff
   r04_rebuilt_signoff
   r05_supply_grid
   r06_hold_cells
   r07_sram_clocks
   r08_run_of_record
   r09_release
   r10_release_1_0_1
   r11_first_eco
   r12_release_1_1
   r15_release_1_1
   r17_grade_8000_placement
   r18_grade_8000
   r19_grade_8000_first_record
   r20_grade_8000_record
   r21_release_1_0_and_1_1
   r22_grade_8000_release
   r23_rotation_stop_and_hold_arc
   r24_grade_8000_record
   r25_release_2_0_1
   r26_a1_first_runs
   r27_a1_record
   r28_release_2_1
   r29_b0_measurement
   r30_b0_clock_trees
   r31_b0_record
   r32_b0_release
   r33_b0_sram_derate_and_hold_arcs
   r34_b0_release
