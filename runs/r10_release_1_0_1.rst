R10: release 1.0.1, a sign-off that completes on a slower host
===============================================================

A ``make signoff`` of release 1.0 on a host that ran every tool two to three times slower than R08's ended in
SIGNOFF FAIL after 121 minutes. The timing audit of ``func`` at SS, which feeds the checks ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, was stopped by the command's default time-out of 60 minutes, and ``record`` then
missed the audit's four figures. Every other check had passed with R08's figures. Release 1.0.1 changes only the
sign-off configuration: ``patience = 3`` in ``signoff/huaraz_sch.toml``.

Where the audit's time goes
---------------------------

The four checks were run alone on the 1.0 block, rebuilt on this host (15 cores) from commit 2389137, with
``signoff run signoff/huaraz_sch.toml --only clocks,sdc,constrained,exceptions -j 4``. They took 39.5 minutes of wall
time: about 10 minutes of layout export, extraction and the main timing runs, then the single-threaded audits of
``func`` and ``shift`` side by side. The audit of ``func`` at SS took 28.5 minutes. Its script was read, and the
growth of its row file was sampled every 20 seconds:

.. list-table::
   :header-rows: 1

   * - Phase of the audit (``func``, SS)
     - Minutes
     - What it loops over
   * - Reading the netlist, SPEF and SDC, listing data pins
     - 4
     - 29,372 register data pins, 6,080 SDC lines read back
   * - Census before the exceptions
     - 11
     - one path search per port and direction, for each of the 2,021 ports
   * - Paths covered by each exception
     - 2
     - 8 exceptions, 120 excepted endpoints
   * - Census after the exceptions
     - 10
     - the same per-port searches again
   * - Port registers and timed endpoints
     - 1.5
     - 65,164 timed endpoints

About three quarters of the time is the per-port census, which the audit makes for every port alone. The project's
constraints give it nothing to shrink: port budgets, loads and drivers are set per interface on bus patterns, the only
case analysis is ``scan_en``, and the 8 exceptions name the two reset ports and the synchronizer first stages as cells.
The 2,021 ports are set by the interface (two 512-bit channel write-data buses, the 512-bit engine result, the 128-bit
request and 92-bit response headers, 48 scan inputs and outputs). The SDC lines that the audit reads back (2,598
output delays, 1,440 input delays) are the timer's own per-port listing of those bus commands. The time is therefore the
audit's own cost on a block of this size, and the constraints were not rewritten. The resolved SDC check and the
audit's figures are unchanged from R08.

Patience
--------

The slowest tools of a full run here are the two audits, about 30 minutes each. Every other tool run ends within 16
minutes. On a host three times slower an audit needs about 90
minutes, and twice that is 180, so ``patience = 3`` triples every time-out of the command (60 to 180 minutes). A tool
that hangs still fails after three hours. ``make signoff`` and the configuration of release 1.1 carry the same key.

In R10 itself, with other jobs sharing the host, the ``func`` audit took 30.4 minutes, for which twice the time on a
host three times slower is 182 minutes, 1% over the 180 that patience 3 gives. Measured alone it took 28.5 minutes
(171 minutes). Patience was left at 3.

The run
-------

R10 is a clean clone of commit a1c8cc1 beside the project, with an empty home folder, on a host with ``nproc`` 15.
``make signoff`` built synthesis, layout and hand-off views and ran the full sign-off and the project's own checks in
3,290 s (55 minutes). ``make signoff SIGNOFF_ARGS=--release`` then ran in the same clone in 3,099 s (52 minutes).
Both ended in SIGNOFF PASS with 29 checks passed, the lock and the comparison with R08's record among them, and every
own check passed. The host also ran the release 1.1 ECO trials and testbench runs during both, so the times below are
those of a shared host.

Tools that took more than five minutes in the release run (from the start of each tool's command to the end of its
log in ``build/signoff/huaraz_sch``):

.. list-table::
   :header-rows: 1

   * - Tool run
     - Minutes
   * - timing audit, ``func`` and ``shift`` at SS (single-threaded)
     - 30.4, 30.3
   * - line coverage runs (4 of them)
     - up to 15.5
   * - activity build for power
     - 13.0
   * - bench build
     - 11.1
   * - timing at FF, ``func`` and ``shift``
     - 10.3, 8.5
   * - mutant proofs and mutant bench runs
     - up to 8.5
   * - DRC windows (12 of them)
     - up to 8.5
   * - gate-level simulation runs (7 of them)
     - up to 7.1
   * - equivalence and RTL proofs
     - 6.7, 5.6
   * - one routing tile, one bench run, the fakeram7_64x256 macro check
     - 5 to 6.3

From the release run's report::

    PASS  exceptions   3 of 3 items passed, 2778 s
    PASS  clocks       16 of 16 items passed, 2778 s
    PASS  constrained  19 of 19 items passed, 2778 s
    PASS  sdc          23 of 23 items passed, 2780 s
    PASS  record       44 of 44 items passed, 0 s
    figures: ... timed_endpoints=65164 exceptions=8 excepted_endpoints=120 max_delays_ns=1
    SIGNOFF PASS huaraz_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The times in the report count from the start of the run.

The design is that of 1.0
-------------------------

Between the release 1.0 commit (0f3fa2c) and a1c8cc1, ``git diff`` changes only documents and the sign-off
configuration. The flow repeats exactly at its pinned thread count: two builds of a1c8cc1 on this host (R10's clone and
the project's own build) gave the same checksums (MD5) of the routed DEF (f298d641...), the routed netlist
(10e10c0a...) and the synthesized netlist (06bbc485...). R08's files were not kept, so the comparison with 1.0 rests on
the unchanged inputs and on sign-off's record check, which found all 44 recorded figures of R08 within 2% in R10's
release run. The merged GDS differs between two builds of the same DEF because the merge writes its date into the
library header, so its checksum is not used. ``runs/signoff.csv`` keeps R08's rows, which R10 matched.

Not run or not checked: the slower host itself (its times are those reported for the failed run); the hand-off views,
which were rebuilt by ``make signoff`` and are unchanged since the constraints did not change.
