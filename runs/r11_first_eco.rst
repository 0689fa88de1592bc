R11: the first full ECO runs of release 1.1
============================================

R11 covers the first builds of release 1.1 from the routed 1.0 block (commit a1c8cc1's layout) to GDS, made in the
project's own build folder while the ECO stage was written, and the partial sign-offs and own checks run on them. Each
trial kept the 1.0 database as its start, so placement, clock tree and routing of 1.0 were the same in all.

The change list
---------------

The change list holds 897 cells: the two counter units (304 cells each in the first trial, 324 each with the counter of
trial 2), the configuration unit's statistics logic (85 cells) and 164 join cells. The joins were found in the routed
netlist as planned, with one surprise: the packet acceptance is computed twice, by the synthesized AND2 and by a clone
that the 1.0 repair made (``remap12537``), so the change list puts an AND after each. Both were found by simulating
the routed netlist on 1,024 register patterns against the acceptance of 1.0. The region wake-ups went after the net
that computes ``region_next_on`` and ahead of the hold counts, because ``region_busy`` of the kernel is merged into the
zero test of its hold count and exists as no net of its own.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - counters as written (a plain 32-bit increment), repair only on extracted wires after routing
     - setup -845.5 ps before repair and -511.9 ps after. The worst path ran from ``head_line[5]`` through the
       statistics read select, which drove 65 and 64 loads unbuffered (slews of 850 and 680 ps). The counter path was a
       chain of 26 gates (1.3 ns at SS)
   * - 2
     - byte-carry counter with registered all-ones flags (12 gates deep), electrical and setup repair of the new logic
       on placement estimates with every 1.0 cell dont_touch
     - setup +32.9 ps, hold +6.2 ps at FF in the flow. The new leaf buffers came out RVT, 54 to 60 ps late
   * - 3
     - leaf buffers in the tree's own flavour (SLVT), fed from up to two levels above the leaves
     - sign-off ``equiv``, ``rtl`` and ``frozen`` passed (1,149 cells added, none moved, removed or resized). The
       project's clock check failed: ``mclk`` insertion 363.1 ps, and then 360.9 ps with the feed two levels up, where the
       new input wire slowed released queue 1 flops (``u_chq1.u_output.credit_ok_q`` at 360.0 ps); port registers up to
       33.5 ps from their mean
   * - 4
     - a driver beside the driver of the feed net for each new leaf, the choice of feed and size charged twice for any
       later released flop
     - clock check passed: insertion 340.4 ps, skew 42.8 ps, port spread 22.9 ps; setup +43.4 ps and hold +13.5 ps
       at FF in the flow

The floorplan check, run on the routed ECO database, reported signal wires on M1 from the router's pin access, which the
1.0 check never sees because it reads the placed database. The 1.1 check reads the ECO database with its wires taken
out (``scripts/placed_view.py``), and the routing layers are left to sign-off's routing check.

Sign-off's design check allows twelve bench runs, and release 1.0 has twelve. The seven new tests run as one run with a
list of tests, and ``fields`` and ``filter`` share one (``eco/bench_runs.txt``). With them sign-off's ``design``,
``bench``, ``coverage`` and ``mutants`` passed on the patched copy: lines 99.5%, branches 98.7%, mutants 29 of 30
(96.7%) and 18 of 20 in control logic (90%), the three statistics mutants caught.

Trial 4's figures from the project's own checks on the 1.1 block::

    PASS every clock target
    mclk flops behind a regional gate: 13446 of 14783 (91.0%)
    PASS idle power: 3.489 mW idle, 34.813 mW load, 10.02% of full load, limit 15%
    PASS SLVT share: 3818 of 90109 standard cells (4.2%), limit 35%
    PASS scan chains: 48 chains, longest 382 flops, limit 400, one clock each
    scan: 48 passed, 0 failed
    reset-x: 20 passed, 0 failed
    hand-off constraints: every port group within 1 ps of the mode's own

Not run in R11: the full sign-off of the 1.1 block, which is R12's.
