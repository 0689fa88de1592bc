R20: run of record of grade 8000
================================

R20 is ``make signoff-grade SIGNOFF_GRADE_ARGS=--record`` in a clean clone of commit 4da51ae beside the project, with
the lock in place. It built the grade (the layout of R18's third run, to the bit: ``final.def`` 1d1592c4...,
``final.v`` 2f01088d...), its hand-off views and spare list, and the 1.0 block and the 1.1 ECO for the ``frozen``
table, then ran ``signoff run signoff/huaraz_sch_8000.toml --record`` and the own checks, in 4,204 s on a host shared
with R21.

Sign-off ended in SIGNOFF OPEN with 25 checks passed. What is open is exactly the five rows of ``signoff/pending``
that R19 found: the ``rows`` run of the locked testbench, its two gate-level runs, and ``coverage`` and ``mutants``,
which need every run to pass (finding 38 of the design review). Every check of timing, logic and layout passed,
``frozen`` among them (ports, pins, pin order and outline of the routed 1.1 block), and ``goals``. Its 42 figures are
the grade's rows of ``runs/signoff.csv``.

::

    SIGNOFF OPEN huaraz_sch_8000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not
    applicable: antenna, rebuilt, levels, faults, record
    drop/VDD   1.6946 % (at most 2), 11.9 mV at sram_clock_buffer_3 (140.13, 112.59)
    drop/VSS   1.8029 % (at most 2), 12.6 mV at u_chq1.u_payload_kernel.u_mem (134.368, 31.536)
    port_skew/func/SS/mclk  0.022549 ns (at most 0.05); 0 of 2981 port registers over

The own checks passed but one, ``check-handoff-liberty``, on the SS hold of ``host_req_valid`` (14.27 ps in the model,
9.07 ps on the block, finding 37), which ``signoff/pending`` lists as the project's own open row.

Release 1.1 against grade 8000
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R15, own checks of R21)
     - Grade 8000 (R20)
   * - mclk period
     - 1,111 ps
     - 1,000 ps
   * - Cells: synthesized; routed standard cells of the function, and spares
     - 77,479; 90,214, none
     - 77,851; 89,395 and 400
   * - SLVT share of the function's cells
     - 4.2%
     - 5.8%
   * - Setup at SS, both modes (sign-off)
     - +38.1 ps
     - +35.1 ps
   * - Hold at FF, both modes (sign-off)
     - +9.7 ps
     - +9.3 ps
   * - mclk insertion, skew (own check, SS)
     - 342.0 ps, 44.0 ps
     - 341.3 ps, 36.7 ps
   * - mclk port spread (own check; sign-off)
     - 23.5 ps; -
     - 22.2 ps; 22.5 ps
   * - Regional gates reached
     - 143.3 to 146.7 ps
     - 143.4 to 146.5 ps
   * - mclk flops behind a regional gate
     - 91.0%
     - 91.0% (13,486 of 14,823)
   * - Idle power, full load (TT, standard cells)
     - 3.493 mW, 34.815 mW (10.03%)
     - 4.015 mW, 38.595 mW (10.40%)
   * - Static IR drop per rail
     - VDD 1.54%, VSS 1.61% (2.5 mW per SRAM)
     - VDD 1.69%, VSS 1.80% (2.8 mW per SRAM)
   * - Clock slew at the clock pins, TT
     - 51.8 ps
     - 22.1 ps
   * - Utilization after routing
     - 60.3%
     - 60.4%
   * - Scan chains, longest
     - 48, 381 flops
     - 48, 315 flops
   * - Throughput, grants per channel per mclk cycle
     - 1.0
     - 1.0

The grade's insertion delay and spread come from the skew bound of R18. The longer chains of 1.1 were the ECO's
stitching of the counters into their queues' chains, which the grade's scan stage spreads afresh. The IR drop rose
with the SRAMs' 2.8 mW and the faster clock, and stays under 2% on both rails.
