R25: release 2.0.1, the release bars of 1.0, 1.1 and grade 8000 at one commit
===============================================================================

R25 ran the release bars of all three blocks at commit 8625ee8, the release commit of 2.0.1, which holds R24's
rows of ``runs/signoff.csv`` and an empty ``signoff/pending``. Each block had a clean clone of its own beside the
project, and the three ran side by side:

- ``make signoff-released SIGNOFF_ARGS=--release`` (1.0),
- ``make signoff-stats SIGNOFF_STATS_ARGS=--release`` (1.1),
- ``make signoff-grade SIGNOFF_GRADE_ARGS=--release`` (grade 8000),

which are the three steps that ``make signoff`` runs one after another. Each ran ``signoff run ... --release``,
whose record check compares the run with the block's rows of ``runs/signoff.csv``, and then every own check.

First attempt
-------------

The first attempt (17:42 to 18:05) built all three blocks and their hand-off views and then failed inside sign-off
with ``No space left on device``: the build folders of earlier clean-clone runs had filled the disk. Those folders
were removed. The builds of the first attempt were checked against the released blocks before they were used
again: ``final.def`` and ``final.v`` of 1.0 (f298d641..., 10e10c0a...), 1.1 (f5ff117f..., 17aea20e...) and the
grade (1d1592c4..., 2f01088d...) are those of R21 and R24, and every hand-off view but the GDS is byte for byte
the same as the project folder's build. The GDS files, the sign-off folders and the outputs of the own checks were
deleted, and the same three commands were run again in the same clones (from 18:14), which rebuilt the GDS files
from the DEF and ran sign-off and the own checks afresh.

Three sign-offs side by side then needed more than the host's 47 GB: the kernel ended the grade's sign-off three
times for want of memory (at 18:20, 18:39 and 18:57, each time in its first checks, while 1.0's and 1.1's ran on).
The grade's run was started once more, alone, at 19:09, once the other two had finished.

Result
------

.. list-table::
   :header-rows: 1

   * - Block
     - Verdict
     - Record check
     - Own checks
   * - 1.0 (``huaraz_sch``)
     - SIGNOFF PASS, 29 checks passed
     - 44 of R08's figures within 2%
     - all passed
   * - 1.1 (``huaraz_sch_stats``)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
     - 50 of R15's figures within 2%
     - all passed
   * - grade 8000 (``huaraz_sch_8000``)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
     - 50 of R24's figures within 2%
     - all passed

1.0 and 1.1 gave their released figures again: setup +38.7 and +38.1 ps at SS, hold +9.8 and +9.7 ps at FF, IR
drop 1.61% on the worse rail, mutants 29 of 30 and 18 of 20, idle power 10.12% and 10.03% of full load, SLVT 4.2%.
Their ``rows`` run now holds the starvation-guard case of finding 39, which passed on both.

The grade's run (19:09 to 20:08, 3,538 s alone on the host) gave R24's figures again: setup +35.1 ps at SS, hold
+9.3 ps at FF, IR drop 1.80% on VSS, clock slew 22.1 ps, bench 12 of 12 runs at 1,000 ps and gatesim 24 of 24,
mutants 29 of 30 and 18 of 20 with the same three survivors, and ``check-handoff-liberty`` passing with the lowered
hold tables of ``host_req_valid``. All three blocks were rebuilt to their released ``final.def`` (f298d641...,
f5ff117f..., 1d1592c4...). ``signoff/pending`` was empty at 8625ee8, so the release bars allowed nothing open.

::

    SIGNOFF PASS huaraz_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS huaraz_sch_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS huaraz_sch_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
