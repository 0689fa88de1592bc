R19: first run of record of grade 8000, failed
===============================================

R19 was ``make signoff-grade SIGNOFF_GRADE_ARGS=--record`` in a clean clone of commit 745fd39 beside the project,
with the lock in place. It built the patched copy, synthesized it, ran the flow to GDS, wrote the hand-off views
and ran ``signoff run signoff/huaraz_sch_8000.toml --record`` and the own checks. Sign-off ended in SIGNOFF FAIL
with 22 checks passed after 5,392 s, while the release runs of 1.0 and 1.1 shared the host.

Sign-off's timing gave +41.0 ps of setup at SS and +4.1 ps of hold at FF, which passes ``slack`` but is under
the 5 ps that the block hands off. Every check of timing and layout passed: ``slack`` (36 items), ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``electrical``, ``parasitics``, ``corners``, ``placement``, ``routing``, ``grid``, ``macros``,
``drc`` and ``lvs``, with ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``size``. Seven failed, for three
causes.

.. list-table::
   :header-rows: 1

   * - Check
     - What it said
     - Cause and fix
   * - ``frozen``
     - there is no file ``build/stats/layout/7_eco.def``
     - A clean clone holds no routed 1.1 block. ``make signoff-grade`` now builds it first.
   * - ``power``, ``ir``
     - ``power.workload`` names no run of the bench
     - The grade's runs carry ``+period_ns=1.0``, so the workload run is ``test=workload,period_ns=1.0``. The
       configuration now names it so.
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - four-bank rotation of 400 requests had 359 row hits, expected 396
     - The locked testbench's rotation case (below). It is listed in ``signoff/pending``.

The rotation case of the ``rows`` run sends 400 host requests to four banks in turn, stops the traffic once 350
commands have left after the first 50, and expects 396 row hits. With the traces of the simulator at both periods
(``+trace``), the 1,111 ps run sent all 400 requests before the traffic stopped, because ``hclk`` (1 GHz) is faster
than ``mclk``, and got 396 hits. At 1,000 ps the clocks are equal, the ingress and the queue still held 37 requests
when the traffic stopped, and only 363 were sent. They gave 359 hits, every command but the first of each bank, so
the open-row logic lost none. The RTL is that of 1.1. No change to the block can make the host send faster, so the
run stays failing on the grade, and the checks that need every run to pass (``coverage``, ``mutants``) cannot run.
The RTL and testbench are those of release 1.1, whose coverage and mutants R15 and R16 measured.

Of the own checks that followed, the clock, trunk, scan shift and four-state reset checks passed, and the run was
stopped during the idle power simulation, since its layout was already being replaced (R20). The rows that
``--record`` wrote were not kept.
