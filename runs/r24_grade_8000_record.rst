R24: grade 8000 run of record with the corrected rotation run
================================================================

R24 is ``make signoff-grade SIGNOFF_GRADE_ARGS=--record`` in a clean clone of commit 58c0391 beside the project,
with the lock in place. It built the 1.0 block, the 1.1 ECO (the start of ``frozen``) and the grade, whose routed
``final.def`` (1d1592c4...) and ``final.v`` (2f01088d...) are R20's to the bit, wrote the grade's hand-off views, ran
``signoff run signoff/huaraz_sch_8000.toml --record`` and then every own check of the grade. It shared the host with
a landing check and took 5,107 s.

Before it
---------

Two runs at 1,000 ps came first, with the stop rule of the rotation run corrected (commit 811e09e):

- ``signoff run signoff/huaraz_sch_8000.toml --only bench,coverage,mutants,gatesim`` in the project's folder passed
  all four, but a fourth mutant survived: number 25, the bank comparison ``grant_any & (bank_q[e] ==
  granted_bank)`` stuck at 0 for kernel place 5 of channel 0's queue (``huaraz_chq.sv`` line 384). At 1,111 ps the
  ``mreset`` run had caught it (sign-off of 1.1 in R21). The ``rows`` run got a case for it (commit 58c0391, design
  review finding 39): a copy of the RTL with that one place's comparison tied off fails the new case at 1,000 ps and
  at 1,111 ps, with the channel model's message ``command to bank 33 row 00003700 has hit = 1, but the last command
  to that bank had row 00003800``, and 1.0, 1.1 and the grade pass it.
- A first record run at commit 7b00d21, before that case, was stopped by hand once the case was written; its
  results were not used.

Result
------

::

    PASS  frozen       4 of 4 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 916 s
    PASS  slack        36 of 36 items passed, 997 s
    PASS  bench        16 of 16 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 2430 s
    PASS  gatesim      24 of 24 items passed, 2643 s
    PASS  mutants      2 of 2 items passed, 3736 s
    N/A   record       48 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huaraz_sch_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    grade 8000 sign-off exit 0, own checks exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R20
   * - Setup slack, SS; hold slack, FF
     - +35.1 ps; +9.3 ps
     - the same
   * - Bench runs passing (sign-off's bench at 1,000 ps, RTL; both netlists)
     - 12 of 12; 24 of 24 items
     - 11 of 12 (``rows`` failed)
   * - Mutants caught: all; control
     - 96.7% (29 of 30); 90% (18 of 20)
     - not run
   * - Lines; branches covered
     - 99.5% (863 of 867); 98.7% (382 of 387)
     - not run
   * - IR drop, VDD; VSS
     - 1.69%; 1.80%
     - the same
   * - Clock slew, TT; port registers around the mean (func, SS, mclk)
     - 22.1 ps; 22.5 ps
     - the same

The three mutants that survive are those of 1.0 and 1.1 (19, 95 and 104), whose reasons the specification gives
(section Status). The ``rows`` run at 1,000 ps gave ``rotation_rate 1.0000``, ``kernel_rotation_rate 1.0025``,
``hit_after_misses 6`` and the starvation figures 20 and 13; these six figures are new in the grade's rows of
``runs/signoff.csv`` (commit 8625ee8), beside R20's 42, which came out the same. Every own check passed:
``check-handoff-liberty`` with the hold tables of ``host_req_valid`` lowered by 5.20 and 0.92 ps at SS and 2.29 ps
at FF (R23), the clock, trunk, scan, reset, power, targets and floorplan checks with R20's figures.
