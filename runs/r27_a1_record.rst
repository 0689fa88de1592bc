R27: revision A1 run of record
==============================

R27 is ``make signoff-a1 SIGNOFF_A1_ARGS=--record`` in a clean clone of commit 1b60aad beside the project, with the
lock in place. It rebuilt the grade to its released ``final.def`` (1d1592c4...) and ``final.v`` (2f01088d...),
synthesized the patched RTL, wrote the change list, ran the ECO stage, whose ``final.def`` (e6a1a620...) is R26's to
the bit, wrote A1's hand-off views, ran ``signoff run signoff/huaraz_sch_8000_a1.toml --record`` and then every own
check of the grade on A1. It took 80 minutes, 59 of them in sign-off, beside the flow's equivalence runs of R26 and a
landing check.

Result
------

::

    PASS  frozen       12 of 12 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 2803 s
    PASS  drc          3 of 3 items passed, 3311 s
    PASS  mutants      2 of 2 items passed, 3552 s
    N/A   record       53 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huaraz_sch_8000_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    revision A1 sign-off exit 0, own checks exit 2

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (R27)
     - A0 (R24)
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 17 (goal at most 30)
     - not applicable
   * - Setup slack, SS; hold slack, FF
     - +35.5 ps; +9.3 ps
     - +35.1 ps; +9.3 ps
   * - Bench runs passing (RTL; both netlists)
     - 12 of 12; 24 of 24 items
     - the same
   * - Mutants caught: all; control
     - 96.7% (29 of 30); 90% (18 of 20)
     - the same
   * - Lines; branches covered
     - 99.5%; 98.7%
     - the same
   * - IR drop, worse rail
     - 1.80% (VSS)
     - 1.80% (VSS)
   * - Clock skew; slew; latency (mclk, SS)
     - 35.9 ps; 22.1 ps; 310.7 ps
     - slew 22.1 ps (R25)

The record holds 53 figures, the grade's 48 and five of the new ``latency_window`` case (average 207 cycles, rate
256, read latency 219.14 cycles at the port, kernel rate 1.0008 on channel 1).

Own checks
----------

Eight of the ten own checks passed: the clock targets and the trunk, the scan shift through A1's routed netlist (48
chains), the four-state reset (20 of 20), idle power (10.40% of full load), and the hand-off SDC and Liberty. The
target check and the floorplan check failed for want of a file:

::

    FAIL utilization: could not run: build/a1/layout/1_floorplan.def is missing
    FAIL input: DEF file missing: build/a1/layout/1_floorplan.def

Both read the copy of A0's floorplan DEF in A1's layout folder without naming it as a prerequisite, so make had not
made it. Commit c1d8230 makes the copies with A1's final views. The same clone, brought to c1d8230, ran
``make a1-handoff`` and ``make a1-checks`` again; the ECO stage reran on the changed make file and wrote the same
``final.def`` (e6a1a620...) and ``final.v`` (3a65d474...). All ten own checks then passed (00:15 to 00:22), the
target check with a floorplan utilization of 54.22% and the floorplan check with 8 of 8 items:

::

    PASS utilization: floorplan 54.22% of the core, band 53.0 to 55.0%
    PASS scan chains: 48 chains, longest 315 flops, limit 400, one clock each
    hand-off constraints: every port group within 1 ps of the mode's own
    Liberty models: every port group and edge within 2 ps or 1% of the block, and no port optimistic by more
