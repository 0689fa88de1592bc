R23: the rotation run's stop rule and the SS model's hold arc
==============================================================

R23 holds the runs that closed the two items which kept grade 8000 from sign-off: the stop rule of the testbench's
four-bank rotation (design review, finding 38) and the hold arc of ``host_req_valid`` in the SS timing model
(finding 37). They were run in the project's folder on the layouts of R20 (grade) and R09/R15 (1.0, 1.1), at commit
516c35c with the changes below on top, and became commits 811e09e and 1e36fe9.

The rotation run's stop rule
----------------------------

The run stopped the host traffic once 350 commands had left and then counted row hits on all 400 requests, which
holds only while ``hclk`` is faster than ``mclk``. The stimulus now waits until the generator has sent every one of
the 400 requests before the drain. ``git diff 233226c -- tb/ eco/`` gives only this change::

    @@ -895,6 +895,9 @@ module huaraz_sch_tb;
         $display("FIGURE rotation_rate %0.4f", 300.0 / real'(mcycle - start_cycle));
         if (mcycle - start_cycle > 302)
           fail($sformatf("four-bank rotation took %0d cycles for 300 commands", mcycle - start_cycle));
    +    // The traffic stops only once all 400 requests are sent, whatever the ratio of hclk to mclk
    +    while (traffic_left > 0)
    +      @(posedge mclk);
         drain(5000);

Every check of the run keeps its numbers (300 commands in at most 302 cycles, 396 row hits of 400 host requests,
396 of 400 kernel reads and the rest), and ``eco/tb.patch`` applies unchanged (its hunks after the change move by
three lines). The run ``+test=rows`` was simulated on copies of the RTL and testbench, before and after the change:

.. list-table::
   :header-rows: 1

   * - RTL, period
     - Before
     - After
   * - 1.0, 1,111 ps
     - BENCH PASS
     - BENCH PASS; log and ``+trace`` output (31,115 lines) identical to before
   * - 1.1 (``eco/rtl.patch``, ``eco/tb.patch``), 1,111 ps
     - BENCH PASS
     - BENCH PASS; log and ``+trace`` output (31,116 lines) identical to before
   * - grade 8000 (the 1.1 RTL), 1,000 ps
     - BENCH FAIL: 359 row hits, expected 396
     - BENCH PASS

At 1,111 ps the FIGURE lines are the same before and after on both RTLs, as are the hit counts (the run checks 396
exactly) and every traced request, command and response with its time: ``random_bank_rate 1.0000``,
``rotation_rate 1.0000``, ``kernel_rotation_rate 1.0000``, ``hit_after_misses 6``,
``starvation_wait_commands_limit8 20``, ``starvation_wait_commands_limit1 13``, ``cycles 47232``. At 1,000 ps after
the change: ``rotation_rate 1.0000``, ``kernel_rotation_rate 1.0025``, ``hit_after_misses 6``, the same starvation
figures and ``cycles 47479``. The netlists, coverage and mutants at 1,000 ps are in R24.

The SS model's hold arc
-----------------------

The written SS model of the grade gave ``host_req_valid`` a hold of 14.27 ps (rising data, ideal edges) where the
block's own timing gives 9.07 ps, and 7.36 against 6.44 ps falling; at FF 22.90 against 20.61 ps. Every other input
port of every group agreed within 0.01 ps. The block's figure comes from the worst hold path,
``host_req_valid`` through its input buffer (``BUFx6f``), an ``AOI21x1`` and an ``AO32x1`` to the D pin of
``u_ingress.space``, with the capture clock 82.7 ps late and 3.7 ps of library hold. Each attempt below wrote the
model in a session of its own from the routed grade, its SS SPEF and the model's constraints, and timed the same
path in that session.

1. Derates and common-path pessimism on the ``hclk`` branch. The block's path gets no common-path credit (0.000
   ps): its input delay counts from a register's clock pin, and the timer credits no common path to such a delay.
   Removing the reference pin, so that the input delay counts from the port, left both figures as they were. The gap
   was 5.20 ps with the derates, 5.47 ps without any, 5.47 ps with the early cell derate set to 1.0, 4.38 ps with it
   at 0.80, and 5.20 ps when the late cell derate or either net derate was set to 1.0. So the gap is 5.47 ps of
   early cell delay on the data side, scaled by the derate, and neither the derate on the ``hclk`` branch nor
   common-path pessimism.
2. Slew and load index points. The block was timed with the clock port's slew at 0, 20 and 80 ps and the data
   port's at 0, 20 and 80 ps, nine points that lie on the model's index. At each the model was 5.20 ps above the
   block, within 0.01 ps, so the gap does not come from interpolation between far points. An extra 3 fF on the
   ``AOI21x1`` output, which slowed the path by 15.2 ps, moved model and block alike.
3. Clock latency and clock slew at the port register. The gap does not change with the clock slew index (above) or
   the late derate, and ``host_rsp_ready``, whose worst hold path ends on an ``hclk`` register of another leaf,
   agrees to 0.01 ps. Removing the case analysis on ``scan_en`` or the clock-crossing and reset exceptions changed
   neither figure.

The gap was then narrowed down to one cell. With every endpoint but ``u_ingress.space`` (or ``write_gray[3]``)
disabled, it stayed 5.20 ps rising and 5.67 ps falling. The paths from the same input buffer through an ``AND2x2``
to the register files' write enables agree to 0.01 ps. Output ports tapped onto the nets of the path gave the
model's early delay to the ``AOI21x1`` output equal to the timer's (43.66 ps), and to the ``AO32x1`` output about
4.4 ps shorter. Cutting the ``AO32x1``'s side inputs, removing its other loads or reading no parasitics left the gap
unchanged. OpenSTA's own model writer, in OpenROAD on the same DEF, SPEF and constraints, gave this arc exactly its
own timer's figure (0.525 ps, as it writes models without derates). So the gap lies in the router's model writer at
the ``AO32x1`` stage: its early delay through the cell is 5.47 ps (``A1``, falling output) and 5.97 ps (``B2``)
shorter than the timer's, the same at every slew and load. Small netlists of the same cells (input buffer,
``AOI21x1``, ``AO32x1`` with ``A2`` and ``A3`` joined, a reconvergent ``AND2x2``, side inputs from registers on a
buffered clock, derates) did not show it: there model and timer agreed within 0.01 ps. The writer's inner cause was
not found.

The fix is in the step that writes the models, for every release. ``scripts/handoff/adjust_arcs.py`` (which before
raised only the setup tables that the writer leaves short) also lowers each hold table that the block's own timing
finds long by more than 0.5 ps, by one amount over the whole table, which is exact since the gap is the same at every
point. A hold gap of more than 10 ps stops the step (self-test case ``handoff_adjust_hold_far``). With
``make handoff``:

.. list-table::
   :header-rows: 1

   * - Release
     - Hold tables lowered
     - ``check-handoff-liberty``
   * - 1.0
     - ``host_req_valid`` SS rising 5.061 ps (-65.41 to -70.47), falling 5.070 ps
     - passed
   * - 1.1
     - ``host_req_valid`` SS rising 5.060 ps, falling 5.072 ps
     - passed
   * - grade 8000
     - ``host_req_valid`` SS rising 5.200 ps (14.27 to 9.07), falling 0.917 ps; FF rising 2.294 ps
     - passed

In 1.0 and 1.1 the arc was not the worst of the host group, so the check had passed on them before and their
figures at the group level do not move; the models themselves change in these arcs only.
