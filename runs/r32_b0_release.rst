R32: revision B0 and A1, release runs at the release commit
==========================================================

R32 ran the release bars at commit 14660fe, the release candidate of 2.2, in a clean clone beside the project whose
blocks had been built from commit f6fcbb5 (the commits between them change documents, run records,
``runs/signoff.csv`` and B0's sign-off configuration, none of them an input of a build step, so nothing was built
again). ``make signoff-b0 SIGNOFF_B0_ARGS=--release`` ran from 07:39 to 09:07, and beside it, from 08:05,
``make signoff-a1 SIGNOFF_A1_ARGS=--release``, because A1's own checks read the extended clock and power checks.

A1 ended in SIGNOFF PASS with all 30 checks that apply, ``frozen`` and the goals among them, its record check 55 of 55
against R27's rows, and every own check passing::

    PASS  frozen       12 of 12 items passed, 220 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       55 of 55 items passed, 0 s
    SIGNOFF PASS huaraz_sch_8000_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    revision A1 sign-off exit 0, own checks exit 0

B0 passed 29 checks, the power goal among them (``standard_cell_power_mw`` 32.509 mW against 32.52), and failed the
record check on one item::

    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       54 of 55 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
    SIGNOFF FAIL huaraz_sch_8000_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The goal's figure is one of the figures that the record keeps, and R31, whose configuration gave the goal without a
name, wrote none for it. The other 54 figures lie within 2% of R31's. So B0 is not signed off: the fix is a new
``--record`` run with the configuration as it stands, which writes the missing row, and a release run after it. The
row was not written into ``runs/signoff.csv`` by hand.

Every own check of the grade passed on B0 again, after its sign-off (``B0 own checks exit 0, routed scan shift exit
0``). B0's figures equal R31's: setup +33.9 ps at SS, hold +12.3 ps at FF, ``power_mw`` 144.890 and ``macro_power_mw``
112.381.

Not run: the release bars of 1.0, 1.1 and A0, whose own checks also read the extended clock and power checks. Their
own checks passed at f6fcbb5 in the same clone (R31), and their blocks were rebuilt there to their released
checksums.
