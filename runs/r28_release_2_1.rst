R28: release 2.1, revision A1 with the release bars, and the released blocks at the same commit
================================================================================================

R28 ran the release bars at commit 8b8f8e7, the release commit of 2.1, which holds R27's rows of
``runs/signoff.csv`` and an empty ``signoff/pending``. Each block had a clean clone of its own beside the project,
and at most two sign-offs ran at a time:

- ``make signoff-a1 SIGNOFF_A1_ARGS=--release`` (revision A1) and ``make signoff-grade SIGNOFF_GRADE_ARGS=--release``
  (grade 8000, revision A0) side by side, from 00:15,
- then ``make signoff-released SIGNOFF_ARGS=--release`` (1.0) and ``make signoff-stats SIGNOFF_STATS_ARGS=--release``
  (1.1) side by side, from 01:40.

Which runs were needed
----------------------

The release bars of 1.0, 1.1 and the grade were repeated because files that their sign-off or own checks read have
changed since 2.0.1 (8625ee8): ``runs/signoff.csv`` gained A1's rows, which each record check reads although its own
rows are unchanged, and the ``Makefile`` that runs the own checks gained the A1 include, a guard around the stage
rules and the scan check's netlist variable (the grade's and 1.0's value unchanged). Their RTL, constraints, flow
scripts and settings are unchanged, so each rebuild had to give its released checksums. ``scripts/spare_list.py``
now marks spares in use, and wrote the grade's spare list byte for byte as before (compared in the project folder).
``tools/tools.mk`` changed only in the equivalence step, which neither their sign-off nor their own checks run.

Result
------

.. list-table::
   :header-rows: 1

   * - Block
     - Verdict
     - Record check
     - Own checks
     - Rebuilt ``final.def``, ``final.v``
   * - revision A1 (``huaraz_sch_8000_a1``)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` and the goals among them
     - 55 of R27's figures within 2%
     - all passed
     - e6a1a620..., 3a65d474... (R27's)
   * - grade 8000, A0 (``huaraz_sch_8000``)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
     - 50 of R24's figures within 2%
     - all passed
     - 1d1592c4..., 2f01088d... (released)
   * - 1.0 (``huaraz_sch``)
     - SIGNOFF PASS, 29 checks passed
     - 44 of R08's figures within 2%
     - all passed
     - f298d641..., 10e10c0a... (released)
   * - 1.1 (``huaraz_sch_stats``)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
     - 50 of R15's figures within 2%
     - all passed
     - f5ff117f..., 17aea20e... (released)

::

    SIGNOFF PASS huaraz_sch_8000_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    revision A1 sign-off exit 0, own checks exit 0
    SIGNOFF PASS huaraz_sch_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade 8000 sign-off exit 0, own checks exit 0
    SIGNOFF PASS huaraz_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off exit 0, own checks exit 0
    SIGNOFF PASS huaraz_sch_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release 1.1 sign-off exit 0, own checks exit 0

A1 gave R27's figures again: setup +35.5 ps at SS, hold +9.3 ps at FF, IR drop 1.80% on VSS, clock slew 22.1 ps,
mutants 29 of 30 and 18 of 20, lines 99.5% and branches 98.7%, and 0 cells added, removed, moved or resized with 17
nets rerouted. A1's and the grade's runs took 82 and 84 minutes side by side, including the builds, and 1.0's and
1.1's 61 and 63 minutes (01:40 to 02:44), beside a landing check for part of that time.

The do-not-touch flag
---------------------

Two probes on the built databases cover design review finding 42. On A0's ``final.odb`` the disconnection of an
input of ``spare_26_5``, whose flag is set, is refused (``ODB-0370``, an attempt to disconnect a term of a
dont_touch instance). On A1's ``final.odb`` the seven spares in use (``spare_25_0``, ``spare_25_5``, ``spare_26_0``,
``spare_26_5``, ``spare_26_6``, ``spare_27_3``, ``spare_27_5``) carry the flag again, as does every unused one.

Landing check
-------------

The landing check (``.ci/run`` in a clean clone of 8f916b6, with an empty home) passed all 14 steps in 798 s on an
otherwise idle host, A1's ECO stage and equivalence (446 s) being the longest step of its last group. An earlier run
at ebd0b09 failed ``bench-units``: A1's bench, then beside it, reran the 1.1 unit testbench into the same folder. It
now runs after the unit testbenches.
