R30: revision B0, leaf gates in the regional trees
==================================================

R30 is the set of tree trials that decided how B0's leaf gates enter the regional trees, made on B0's placed
database in scratch folders (``build/b0exp*``) with copies of the clock tree stage, and judged on the first tree
(``5_1_tree.odb``) or after the tree's repair (``5_cts.odb``) with the clock check. The first trials ran on the
first two versions of the RTL patch (128 gates on whole banks, then 300 gates at one per leaf cluster), before the
bank choice of R29 was final; the last ones on the patch as released (348 gates).

Each leaf gate first stood where placement left it, as an ``ICGx1`` on a whole bank of 29 to 34 registers. The builder
took the gates for leaves and built no tree below them, but the gates drove 35 pins over about 43 um each
(half-perimeter of the registers), and the registers saw slews of 506 to 602 ps. The gate then moved to the middle of
its registers and took a stronger size. The slew fell to 76 to 161 ps, and the first tree's insertion to 333 to 337 ps
against the grade's 304 ps. A bank was then split at row bits into two gates, so that each gate drives one leaf
cluster of 14 to 17 registers.

.. list-table:: Trials (mclk at SS, clock check; the grade's first tree has 304.0 ps of insertion)
   :header-rows: 1

   * - Trial
     - Gates
     - Stage
     - Insertion (ps)
     - Port spread (ps)
     - What it showed
   * - leaf gates marked, ``ICGx1`` where placed
     - 128
     - first tree
     - 418.8
     - 137.8
     - slews of 506 and 602 ps at registers; the option that lets the builder copy gates made no copies
   * - gate nets given trees of their own (marked, and unmarked)
     - 128
     - first tree
     - 499.0, 451.5
     - 141.4, 105.3
     - the gate is balanced as a sink at leaf latency and its tree comes on top (finding 43)
   * - marked, at the registers' middle, ``ICGx4`` and ``ICGx8DC``
     - 128
     - first tree
     - 336.7, 332.5
     - 78.4, 76.4
     - slews of 138 to 161 and 76 to 102 ps
   * - one gate per leaf cluster, ``ICGx4``
     - 300
     - tree repaired
     - 357.5
     - 25.4
     - the gates' own delay is 32 ps on average, 44 at most
   * - the same with ``ICGx8DC``
     - 300
     - tree repaired
     - 336.7
     - 26.4
     - 21 ps of gate delay, slews of 48 to 66 ps
   * - the same with a latency of -45 ps on each gate's clock pin, built as skew
     - 300
     - first tree
     - registers at 402 to 414 ps
     -
     - the builder held the other registers back instead
   * - patch as released, gates taken off the tree and put back at the busiest leaf buffer's input
     - 348
     - tree repaired
     - 357.5
     - 30.2
     - the extra gate pins slow the nets above the leaf buffers
   * - patch as released, regional gate at the middle of its whole region
     - 348
     - tree repaired
     - 351.2
     - 22.7
     - routed: 359.0 ps, port spread 20.1 ps (run 2 below)
   * - the same, trunk of ``BUFx16f``, of ``BUFx10``, or of seven stages
     - 348
     - tree repaired
     - 366.4, 382.2, 338.5
     -
     - gates at 148 to 154 ps, 162 to 169 ps, or 119 to 126 ps (under the band's 130 ps)
   * - the same, leaf nets weighted 6 in placement
     - 348
     - tree repaired
     - 336.5
     - 24.4
     - the registers of a gate spread over 12.8 um instead of 24.9 um

Power at the tree stage, with placement parasitics, was the same for ``ICGx4`` and ``ICGx8DC`` gates (32.38 and
32.42 mW at full load against 36.71 mW for A0's tree stage): the larger gate has 6.39 fF on its clock pin against
2.35 fF, and the builder needed fewer cells above it (424 and 429 against 473 and 454 in the two queues).

Two causes stood out. The regional gate goes beside the trunk at the height of its region's middle, found from the
sinks on its net. With leaf gates on that net, the registers behind them did not count, and the chq0 gate went from
104 to 135 um high. The stage now counts them (``region_sinks`` in ``flow/cts.tcl``), which leaves the grade as it
was. Secondly, a gate whose registers spread over 25 um is slower than a leaf buffer, and the builder then gave every
plain register of the region one stage more: the chq0 tree went from four to six levels below its gate. Weighting
each leaf gate's net in placement (``leaf_net_weight`` 6) brings a bank together, and the chq0 tree is back to five
levels.

The trunk stays as the grade has it: a stronger or weaker trunk buffer made it slower, and one stage fewer left the
regional gates under 130 ps.

B0 layouts
----------

.. list-table:: Routed B0 layouts (flow's extraction; A1: insertion 341.3 ps, port spread 22.2 ps, setup +25.4 ps)
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Port spread (ps)
     - Setup at SS (ps)
     - Full load (mW)
     - Idle share
   * - 1
     - first layout
     - 361.9
     - 26.5
     - +13.6
     - 33.591
     - 11.66%
   * - 2
     - regional gates at their region's middle
     - 359.0
     - 20.1
     - +27.9
     - not measured
     -
   * - 3
     - run 2 with the power recovery taking effect
     - 369.9
     - 30.6
     - +25.3
     - 33.311
     - 11.89%
   * - 4
     - leaf nets weighted 6 in placement, the clock network kept out of the recovery
     - 344.6
     - 22.8
     - +11.1
     - 35.956
     - 11.18%
   * - 5
     - leaf nets weighted 3
     - 342.0
     - 20.5
     - +34.7
     - 33.184
     - 11.78%
   * - 7
     - run 5 with the recovery keeping 30 ps instead of 35 ps
     - 341.9
     - 20.6
     - +28.4
     - 32.735
     - 11.82%

Run 1's power recovery changed nothing: setup stood at +13.6 ps, under its 35 ps margin, and the router took the round
back. In run 3 it resized 4,938 cells (2,514 smaller, 2,068 to a slower flavour) and saved 0.3 mW, but the flavour
changes took in clock buffers too, which moved insertion to 369.9 ps and skew to 66.2 ps. The recovery now puts the
whole clock network under do-not-touch first.

Run 4 met every clock target, but its trees took 1,507 clock cells against 1,220 in run 1 and full load rose to
35.96 mW: with the registers of a bank pulled together, the builder's leaves drove 8 or 9 registers in chq1 and 10
or 11 in the kernel, against 14 to 17 before. Resetting the weights before the tree changed that little (496 cells
in chq1's tree against 511), so the placement itself decides it. At a weight of 3 (run 5) the trees took 202, 299
and 74 cells in chq0, chq1 and the kernel, fewer than without weights, and every clock target held. Its recovery did
nothing, because setup stood at +34.8 ps, under the 35 ps margin. Trials of the ECO stage alone on run 5's routed
database then showed the repair ending under its margin and taking the round back at 25 and 28 ps (at 21.6 and
27.9 ps), and keeping it at 30 ps (5,860 cells resized, +28.4 ps after routing). Run 6 built the same layout as
run 5 with a margin of 25 ps, and its recovery was taken back. Run 7, with 30 ps, is the layout of record:
``final.def`` cfe48793..., ``final.v`` 8b3c00dd....
