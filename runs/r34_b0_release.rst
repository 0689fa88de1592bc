R34: revision B0, the release run
=================================

R34 ran the release bars on revision B0 at the release commit 8e9b671: a clean clone beside the project, with an
empty home, whose blocks had been built at commit 1901283 (the release commit changes only documents, pictures and
``runs/signoff.csv``, none of them an input of a build) and which was then brought to 8e9b671. ``make signoff-b0
SIGNOFF_B0_ARGS=--release`` found every block up to date, ran sign-off of ``signoff/huaraz_sch_8000_b0.toml`` with
``--release`` and every own check of the grade on B0.

Sign-off took 6,243 s (``-j 4``). It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 422 s
    PASS  slack        36 of 36 items passed, 2976 s
    PASS  power        4 of 4 items passed, 4818 s
    PASS  mutants      2 of 2 items passed, 6243 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       56 of 56 items passed, 0 s
    SIGNOFF PASS huaraz_sch_8000_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

and then ``revision B0 sign-off exit 0, own checks exit 0``. The own checks gave the figures of R33 again (insertion
347.7 ps, port spread 19.0 ps, every clock target met, 3.835 mW idle and 32.481 mW at full load, 11.81%; scan shift
48 of 48 on the placed and the routed netlist; reset-x 20 of 20; both hand-off checks). Release 2.2 is commit
8e9b671.

Releases 1.0, 1.1, 2.0.1 and 2.1 were not signed off again: their constraints are unchanged in effect
(``SRAM_CHECK_DERATE`` unset), the grade and A1 rebuilt to their released checksums at commit 1901283 in R33's clone
and 1.0 in the project's folder, and their records stand (R21, R25, R28).
