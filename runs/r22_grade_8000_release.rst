R22: release bars of grade 8000
===============================

R22 is ``make signoff-grade SIGNOFF_GRADE_ARGS=--release`` in a clean clone of commit 0e25c80 beside the project,
which holds R20's rows of ``runs/signoff.csv``. It built the same layout as R20 and ran ``signoff run
signoff/huaraz_sch_8000.toml --release`` and the own checks.

::

    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF FAIL huaraz_sch_8000 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not
    applicable: antenna, rebuilt, levels, faults

The release bars allow nothing open, so the five rows of ``signoff/pending`` count as failures here. The four checks
that failed are exactly those rows: the ``rows`` run of the locked testbench on the RTL and both netlists, and
``coverage`` and ``mutants``, which cannot run while it fails (finding 38 of the design review). Every other check
passed, the lock, ``frozen`` and the comparison with R20's 44 recorded figures among them. The own checks gave R20's
results again, with the one failing arc of ``check-handoff-liberty`` (finding 37). Grade 8000 is therefore released
as 2.0 from this layout, marked not signed off.
