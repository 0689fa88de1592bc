R33: revision B0 with the SRAM check derate and traced hold arcs, the run of record
==================================================================================

R33 holds the runs that brought two repairs into revision B0 and the run of record after them. The constraints of
both modes now derate the setup checks at the SRAM inputs by 10% (``set_timing_derate -late 1.10 -cell_check`` on
the SRAM cells, under ``SRAM_CHECK_DERATE``, which B0's make include and sign-off configuration set), and the hand-off
step lowers a hold table of the written timing models only where it is listed in
``scripts/handoff/traced_holds.txt`` and its trace holds on the block at hand. The layouts were built in the
project's folder from commit 7a49940 with the changes below, on 8 threads each; the run of record is a clean clone of
commit 1901283.

The SRAM check derate
---------------------

With the repaired constraints the timer checks each ``fakeram7`` and ``fakeregfile`` input against 55 ps of setup
instead of the view's 50 ps. Synthesis, which reads the same functional constraints, gave 78,400 cells against 77,896,
and the layout moved with it. The first B0 layout with the derate (from R31's code otherwise) met timing (flow: setup
+27.4 ps at SS, hold +11.2 ps at FF after the ECO stage) and every clock target, but its own power check read
33.468 mW at full load, 13.3% under A1's 38.595 mW, against 32.735 mW in R31: the clock cells drew 13.318 mW against
12.391 mW.

The tree report gave the cause. At the libraries' leaf slew aim of 33 ps the kernel's leaves drove 10 to 14
registers with at most 32.2 ps of slew (its tree took 158 cells, against 74 in R31, whose kernel leaves drove
mostly 29 to 33 registers with up to 36.5 ps, and whose chq1 tree reached 56.9 ps), and the seven trees took 763
cells against 714. R31's figures come from the code of commit 1a2514a, whose B0 build is R31's, built again through
the clock tree stage in a clean clone. The kernel's registers were not more spread: on
an 8 um grid they filled 74 squares against 85 in R31. The builder met its slew aim this time where it had not
before. The slew that the leaves aim at became a setting of the flow (``clock_leaf_slew``, empty by default, passed
as the builder's ``-max_slew``), and four aims were built from the same placement:

.. list-table:: Leaf slew aims, B0 with the SRAM check derate (own checks on the routed block)
   :header-rows: 1

   * - Aim
     - Tree cells (kernel)
     - ``mclk`` insertion, port spread
     - Full load (own check)
     - Recovery
   * - 33 ps (libraries)
     - 763 (158)
     - 345.1 ps, 23.3 ps
     - 33.468 mW
     - stood (5,707 cells)
   * - 40 ps
     - 639 (91)
     - 370.0 ps, 31.0 ps (fail)
     - 32.641 mW
     - stood (4,967 cells)
   * - 45 ps
     - 591 (56)
     - 374.4 ps, 41.5 ps (fail)
     - 32.590 mW
     - taken back
   * - 50 ps
     - 578 (74)
     - 356.9 ps, 30.6 ps (fail)
     - 31.968 mW
     - stood (5,647 cells)
   * - 55 ps
     - 596 (78)
     - 347.7 ps, 19.0 ps
     - 32.817 mW
     - taken back

At 40 and 45 ps one regional tree came out 20 to 30 ps later than the others (chq0 at 282 to 293 ps at 40 ps, the
kernel at 291 to 303 ps at 45 ps, against 238 to 271 ps for all three at 55 ps), and at 50 ps chq0's tree had
20.3 ps of skew of its own; each put ``mclk`` insertion over 350 ps. (The message of commit 1901283 names the kernel
for all three; it was the kernel only at 45 ps.) 55 ps met every clock target and took 167 tree cells fewer than the
libraries' aim.

At 55 ps the routed block stood at +36.6 ps in the flow's extraction, and the power recovery was taken back whole:
``The repair is taken back (WNS 27.443, TNS -7.0, area -0.8%)``. Runs of the ECO stage alone on that routed database
took it back at margins of 25 ps (ending at 21.8 ps) and 33 ps (31.3 ps) as well: the recovery ends a little under
its margin, and a round that ends under it after starting above it costs slack by the repair's count. At 40 ps,
above the start, the round mends the paths under the margin as it shrinks the rest, and it stood: 4,900 cells
resized (260 larger, 2,298 smaller, 2,342 to a slower flavour), setup +37.6 ps. At 45 ps it resized 5,104 cells and
ended at +38.6 ps; 40 ps resized fewer cells larger. B0's settings are now ``clock_leaf_slew 55`` and
``recovery_setup_margin 40`` (commit 1901283).

That layout, built again in the project's folder and in the clean clone to the same bits (``final.def`` 69e74d68...,
``final.v`` dfc49e20...), gave with ``make b0-checks``::

    mclk       14823      347.7     311.4   36.2   327.4            2979         19.0
    hclk          59       80.8      78.6    2.2    79.2              31          1.6
    PASS every clock target
    scan: 48 passed, 0 failed            (placed netlist, then the routed one)
    reset-x: 20 passed, 0 failed
    PASS idle power: 3.835 mW idle, 32.481 mW load, 11.81% of full load, limit 15%
    PASS SLVT share: 5128 of 90575 standard cells of the function (5.7%), limit 35%
    PASS scan chains: 48 chains, longest 315 flops, limit 400, one clock each
    Liberty models: every port group and edge within 2 ps or 1% of the block, and no port optimistic by more
    B0 own checks exit 0, routed scan shift exit 0

The regional gates are reached at 143.1 to 147.0 ps, the first tree (``CLOCK_STAGE=5_cts``) had insertion 341.1 ps,
skew 36.7 ps and port spread 22.1 ps, and the leaf gates are the 348 of R31 over 5,548 registers. Full load is
15.84% under A1's 38.595 mW by the same check.

The hand-off hold tables
------------------------

The port timing step now traces each listed table of its corner at the 16 pairs of clock and data slew 0, 20, 80
and 160 ps, and the step that adjusts the models lowers a table only where every traced path runs through the listed
cell and the gap is the same at each point within 0.1 ps. Each hand-off set lists its moved and kept tables in
``huaraz_sch_ss_arcs.txt`` and ``huaraz_sch_ff_arcs.txt``. The step was run on every release's layout:

.. list-table:: Hold tables of ``host_req_valid`` (ps)
   :header-rows: 1

   * - Release, layout
     - SS rising
     - SS falling
     - FF rising
     - FF falling
   * - 1.0 (``final.def`` f298d641...)
     - kept, 5.06 above the block
     - kept, 5.07 above
     - no gap
     - no gap
   * - 1.1 (the same ports' paths)
     - kept, 5.06 above
     - kept, 5.07 above
     - no gap
     - no gap
   * - 2.0.1, grade 8000 (1d1592c4...)
     - lowered 5.197, gaps 5.20 to 5.21
     - lowered 0.914, gaps 0.91 to 0.93
     - lowered 2.291
     - no gap
   * - 2.1, A1 (e6a1a620...)
     - lowered 5.197
     - lowered 0.914
     - lowered 2.291
     - no gap
   * - 2.2, B0 (69e74d68...)
     - lowered 5.329
     - lowered 5.740
     - lowered 2.541
     - lowered 2.586

In 1.0 and 1.1 the block's worst hold path of ``host_req_valid`` runs through ``BUFx6f``, ``NAND2x1`` (or
``HB1xp67``), ``AND2x4`` (``AND2x6``) and an ``AO22x1`` to a scan flop, and no ``AO32x1``; the tables that their
releases handed off lowered by 5.06 and 5.07 ps were lowered without cause. In the grade, A1 and B0 every traced
point runs through ``BUFx6f`` or ``BUFx2``, an ``AOI21x1`` or ``AND2x2``, and an ``AO32x1``, and the gaps agree
within 0.01 to 0.02 ps over the 16 points. Both Liberty checks pass on 1.0 and 1.1 with the kept tables, since
``host_req_valid`` is not the worst port of the host group there. The amounts of the grade and A1 are those of
their releases within 0.003 ps, now taken as the least gap of the traced points. The self-test
(``check-handoff-liberty-selftest`` on B0) gave::

    tests/cases/handoff_adjust_hold_unlisted: fails as expected: FAIL host_rsp_ready hold rise on hclk: 20.41 ps in the model, 17.41 ps on the block, and the table is not listed in scripts/handoff/traced_holds.txt
    tests/cases/handoff_adjust_trace_unread: fails as expected: FAIL ValueError: ...trace.txt:7: unread line: host_req_valid rise 20 20 - 74.467 ...
    tests/cases/handoff_keep_untraced: passes and keeps as expected: kept host_req_valid hold rise on hclk at -6.01 ps, 5.343 ps above the block: not traced, the worst path at slews 80/80 ps runs through no AO32x1

(the figures of an earlier B0 layout), and the older cases as before.

Released levels
---------------

At commit 1901283 the grade and A1 rebuilt to their released checksums in the clean clone (``final.def``
1d1592c4..., ``final.v`` 2f01088d...; e6a1a620..., 3a65d474...), and 1.0 in the project's folder (f298d641...,
10e10c0a...). 1.1's ECO stage in the project's folder gave ``final.v`` 17aea20e..., its released netlist, on the
first run. A second run of it, after a mistaken command had rebuilt 1.0's flow into 1.1's layout folder and the
folder was removed, gave another netlist (``final.v`` d99d1abc...), with sign-off running beside it; the cause was
not found. Their constraints are unchanged in effect (``SRAM_CHECK_DERATE`` unset), so their records stand, and
their release bars were not run again.

The run of record
-----------------

R33's run of record built B0 in a clean clone of commit 1901283 in ``/var/cache``, with an empty home, and ran ``make
signoff-b0 SIGNOFF_B0_ARGS=--record``: B0's synthesis, layout and hand-off, the grade and A1 (to their released
checksums), sign-off of ``signoff/huaraz_sch_8000_b0.toml`` and every own check of the grade on B0. Sign-off took
6,529 s (``-j 4``, beside a second clean clone that built the blocks for the release run). It ended::

    SIGNOFF PASS huaraz_sch_8000_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because that clone had no ``../shared/lock`` beside it; the release run R34 runs beside
the project. ``record`` wrote the run's 54 figures to ``runs/signoff.csv``, the goal's ``standard_cell_power_mw``
among them, which R31 had not written; B0's rows there are R33's.

::

    PASS  frozen       4 of 4 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 755 s
    PASS  slack        36 of 36 items passed, 2794 s
    PASS  rtl          6 of 6 items passed, 3680 s
    PASS  power        4 of 4 items passed, 4406 s
    PASS  ir           2 of 2 items passed, 5076 s
    PASS  gatesim      24 of 24 items passed, 5082 s
    PASS  mutants      2 of 2 items passed, 6106 s
    PASS  clocks       16 of 16 items passed, 6527 s
    PASS  goals        4 of 4 items passed, 0 s

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - A1 (R27)
     - B0, R31
     - B0, R33
   * - Setup, SS (both modes' worst)
     - +35.5 ps
     - +33.9 ps
     - +51.3 ps
   * - Hold, FF
     - +9.3 ps
     - +12.3 ps
     - +9.5 ps
   * - ``power_mw``, ``macro_power_mw``
     - 150.628, 112.366
     - 144.890, 112.381
     - 144.582, 112.379
   * - Standard cells at full load (goal at most 32.52 mW)
     - 38.262 mW
     - 32.509 mW
     - 32.202 mW (84.2% of A1's)
   * - Static IR drop, worse rail
     - 1.80%
     - 1.78%
     - 1.78%
   * - ``mclk`` arrival at SS, skew, port skew
     - 310.7 ps, 35.9 ps, 23.7 ps
     - 313.9 ps, 37.9 ps, 24.9 ps
     - 319.8 ps, 36.0 ps, 21.1 ps
   * - Synthesized cells, cell area
     - 78,410, 12,785 um2
     - 77,879, 13,089.6 um2
     - 78,383, 13,015.0 um2
   * - Mutants (all, control), lines, branches
     - 96.7%, 90%, 99.5%, 98.7%
     - 96.7%, 90%, 99.55%, 97.0%
     - 96.7%, 90%, 99.55%, 97.0%

Every own check of the grade then passed on B0 in the clone (``revision B0 sign-off exit 0, own checks exit 0``), with
the figures of the layout given above, which is the same to the bit.

The three surviving mutants are those of R31 (an inverted register-file write clock, ``form_slot`` stuck at 1, a
staging RAM write enable stuck at 1), and the bench, RTL and testbench are R31's.
