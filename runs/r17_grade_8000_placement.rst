R17: first placement of grade 8000 at 1,000 ps
===============================================

R17 is the first placement of grade 8000, ``make grade-place-paths`` in the project's build folder at commit
4e99405 with the class list of ``grade/paths.tcl``. It synthesizes the patched copy at 1,000 ps with SLVT priced at
0.04 (0.2 in 1.0), runs the 1.0 flow scripts with the grade's settings through placement, scan flops, clock gates,
spares and the derates in, and times the placed block at SS with ideal clocks, the placement's wire estimate and the
specification's 33 ps of uncertainty (``build/g8000/place_paths/paths_by_class.txt``).

Synthesis gave 77,868 cells (14,842 registers), 83.6% RVT, 8.2% LVT and 8.2% SLVT, against 1.6% SLVT in the 1.0
synthesis. Placement holds 88,237 cells, 400 of them spares, at 59.7% utilization. In this flow the placement stage repairs
only slew, capacitance and fan-out. Timing repair starts once the clock tree is built, so these figures are what the
repair after the tree starts from, not what the block can reach.

.. list-table:: Worst path of each class, setup at SS (ps)
   :header-rows: 1

   * - Class
     - R08 or R15, routed, 1,111 ps
     - R17, placed, 1,000 ps
     - Cells on the path (R17)
   * - Grant loop ch0
     - +63.1
     - +33.1
     - 19
   * - Grant loop ch1
     - +59.0
     - +53.1
     - 20
   * - Completion to mask
     - +57.3
     - +23.5
     - 26
   * - ``eng_res_valid`` into the result enables
     - +47.9
     - -106.5
     - 7
   * - ``ch0_cmd_ready`` into the credit count
     - +58.1
     - +83.7
     - 8
   * - ``ch1_cmd_ready`` into the credit count
     - +66.7
     - +86.4
     - 7
   * - Open-row SRAM read into the grant
     - +97.9
     - +88.5
     - 13
   * - Queue register into the open-row SRAM address
     - +111.0
     - +134.3
     - 17
   * - Output register to ``ch0_wdata``
     - +98.8
     - -164.6
     - 7
   * - Output register to ``ch1_wdata``
     - -
     - +39.0
     - 4
   * - Statistics clear into the region hold counts (R15)
     - +64.2
     - +46.5
     - 12
   * - Ingress head into the statistics counters (R15)
     - +73.5
     - +268.7
     - 12
   * - Statistics clear into the kernel error counts (R15)
     - +83.6
     - +390.4
     - 8
   * - Reset ports (``hrst_n``, bound by 1.0 ns)
     - -
     - +511.7
     - 1

The two classes that miss stand out by their shape, not by their depth. ``ch0_wdata[165]`` comes from
``u_chq0.u_output.out_data_q[677]`` through an ``INVx1`` that drives 15.8 fF with a 245 ps slew and two chains of
repair buffers (510 ps of cell delay on seven cells), and ``eng_res_valid`` reaches ``result_data[294]`` through a
``BUFx2`` and an ``INVx1`` with 164 and 202 ps slews (474 ps on seven cells). Both are weak drivers on long wires,
which the sizing of the timing repair mends, and neither is deep logic. The grant loops and the completion path,
which the plan expected to miss by about 50 ps, are already positive at placement, because SLVT now serves them in
synthesis.

What it decided
---------------

Every class other than those two was within the plan's bound of 5% of the period (50 ps), and the two misses were
drivers, not logic. The full flow takes about five minutes here, so it was run from this placement to see whether
the repair after the tree closes them before any placement grouping or RTL patch was tried (R18). It did, so the
grade keeps the 1.1 RTL without a patch of its own, and the placement without fences or groups.
