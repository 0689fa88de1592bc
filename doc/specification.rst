Huaraz-SCH block specification
==============================

Design
------

Huaraz-SCH is the request scheduler of one instance of the pooled-memory controller in a CXL memory expander. One
instance serves two DDR5-7200 channels. The block takes CXL.mem request headers from the host on ``hclk``, sorts them
into a host queue and a kernel queue per channel on ``mclk``, and grants one request per channel per cycle to the
channel controllers, row hits first and then the oldest. A kernel engine walks scan and filter descriptors and adds its
own reads to the kernel queues, and the filter results that the neighbouring engine returns are staged and written
back through the same queues. A QoS throttle limits kernel grants from the measured host read latency. Host data never
passes through the block. It is built in ASAP7 at 900 MHz as one flat level, ``huaraz_sch``, with 17 SRAM macros.

A host read shows the main path. Say the host sends a read to a line of channel 1. The header is written into the
ingress FIFO on ``hclk`` and read on ``mclk``, where the ingress decodes it straight from the register file output,
takes the timestamp and allocates an outstanding-table index of channel 1. The throttle writes the timestamp and host
tag into that index. Two cycles before the enqueue the ingress has raised the wake request of channel queue 1, so the
queue region is clocked when the entry arrives. The entry joins the host queue with its relations to the live entries
(older-than, same bank, same row) and the open row of its bank, and takes part in arbitration from the next cycle.
Once granted, its payload word is read from the register file, the command is formed and it leaves on ``ch1_cmd``
through the two-entry output buffer, with the index as its completion tag. The completion reads the outstanding table,
gives its latency to the running average and its response to the egress FIFO, which returns it to the host on
``hclk``.

Kernel work follows a second path. A descriptor is assembled from configuration writes, committed to the descriptor
SRAM and launched on one of four address generators. The generator issues reads into the kernel queue of each line's
channel. For a filter descriptor the engine returns results on the north edge. Each result is registered, written into
the staging buffer of its line's channel and, once staged, enqueued as a kernel write. When that write is granted, its
slot is read back and the 512 bits leave on the east edge with the command.

What is seen at the ports and in the registers is specified in the Huaraz-SCH interface specification. The units,
their signals and their cycle relations are in Units and their boundaries. This page gives the clocking, the resets,
the sizes and margins, the floorplan and the power grid.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Port
     - Functional period
     - Shift period
   * - ``mclk``
     - memory PLL (DDR5-7200 at 1:4)
     - south edge, centre
     - 1111.1 ps
     - 10 ns
   * - ``hclk``
     - CXL controller, asynchronous to ``mclk``
     - west edge, middle
     - 1000 ps
     - 10 ns

There are two modes, each with its own constraints, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Held by case analysis
     - Ports
   * - ``func``
     - normal operation, timed at SS, TT and FF
     - ``scan_en`` = 0
     - host, channel and engine budgets as in the integration notes, other ports 40% of the period
   * - ``shift``
     - scan shift at 100 MHz on both clock ports
     - ``scan_en`` = 1, so every clock gate is on through its SE pin
     - every port 40% of the period

Both modes use 33 ps (``mclk``) and 30 ps (``hclk``) of setup uncertainty, 8 ps of hold uncertainty, 5% early and late
derates on cells and nets, and 10% on the SRAM macros, whose views are typical only: early and late on their delays,
and late on the setup checks at their inputs (``set_timing_derate -late 1.10 -cell_check``), which makes the 50 ps of
the views 55 ps. The early check derate stays at 1, since below 1 it would lower the hold requirement. The setup
check derate holds from revision B0 on (``SRAM_CHECK_DERATE``). Releases 1.0, 1.1, 2.0.1 and 2.1 were laid out and
signed off with the SRAM delays derated only, so their SRAM setup checks carried no derate, and their records stand
as made. The only paths between the clocks
are the Gray pointers of the two FIFOs, the reset synchronizers and the cross-domain reset indications. Each is bounded
by a maximum delay of 1.0 ns, counted without clock latency, and has no hold check. The reset ports ``mrst_n`` and
``hrst_n`` are bounded the same way, since they are synchronized inside. There are no clock groups and no blanket false
paths.

Resets
------

``mrst_n`` and ``hrst_n`` are asynchronous at the port and go through two-flop synchronizers into registered,
synchronous resets (``m_rst`` and ``h_rst``). Each domain also sees the other reset through a second synchronizer
(``h_rst_m`` and ``m_rst_h``). What each reset does, and the minimum length that the ports must respect, are in the
interface specification, section Clocks and resets. Here we derive the length that each reset needs.

``mrst_n`` must clear the ``mclk`` logic, every gated region and the ``hclk`` sides of both FIFOs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time from the port
   * - Port synchronizer, ``m_rst`` asserted
     - 3 ``mclk`` cycles (3.3 ns)
   * - Enable register set by ``m_rst``, first gated edge in each region
     - 2 more ``mclk`` cycles (5.6 ns)
   * - ``m_rst_h`` asserted, ``hclk`` sides of both FIFOs cleared
     - 3 + 1 ``hclk`` cycles after ``m_rst`` (7.3 ns)
   * - Cleared ingress write pointer through its two-flop synchronizer into ``mclk``
     - 3 ``mclk`` cycles more (10.7 ns)

The ingress read side must still be in reset when the cleared write pointer arrives, so ``mrst_n`` needs about
10 ``mclk`` cycles.

``hrst_n`` must clear the ``hclk`` logic and, through ``h_rst_m``, flush the host entries on ``mclk``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time from the port
   * - Port synchronizer, ``h_rst`` asserted
     - 3 ``hclk`` cycles (3.0 ns)
   * - ``h_rst_m`` asserted, host queues drop their entries, config and throttle drop pending responses
     - 3 ``mclk`` cycles after ``h_rst`` (6.3 ns)
   * - Grants in formation report their index as issued
     - within 3 ``mclk`` cycles, so ``h_rst_m`` must last at least 4 cycles before its last cycle frees the
       allocated and unissued indices
   * - Cleared egress write pointer through its synchronizer into ``hclk``
     - 1 ``mclk`` and 3 ``hclk`` cycles after ``h_rst_m`` (10.4 ns)

So ``hrst_n`` needs about 11 ``hclk`` cycles. The minimum in the interface specification is about three times either
figure, which leaves margin for the synchronizer phase and for later pipeline changes without changing the interface.
Note that ``mrst_n`` is shared with the channel controllers and the engine, so none of them can return a completion or
a result from before the reset.

Regional clock gating
---------------------

Five regions have their own gated ``mclk``: channel queue 0, channel queue 1, staging buffer 0, staging buffer 1 and
the kernel engine. Ingress, configuration, throttle, token buckets, the ``mclk`` side of egress and the enable
registers stay ungated. Each region has one ICG cell (``ENA`` from the enable register, ``SE`` tied to ``scan_en``),
so in shift mode every region is clocked. The enable register is in the ungated domain, placed beside its gate, and is
computed one cycle ahead. Its next value is the OR of the region's reset, its pending work, an incoming request and a
hold counter that keeps the clock on for ``CONTROL.hold_cycles`` idle cycles. How readiness into a region is formed is
in Units and their boundaries, section Regions and readiness.

At least 90% of the ``mclk`` flops must sit behind a regional gate. The estimate in Sizes and margins gives 93.6% at a
depth of 24 and 91.0% at 16, so the ungated units are kept lean (no extra header pipeline in the ingress).

Clock trunk and trees
---------------------

``mclk`` enters at the centre of the south edge and is buffered onto a trunk on wide M7 that runs north through the
centre of the block. The five regional gates sit on the trunk where it is reached 130 to 170 ps after the port at SS,
each at the point nearest its region and without delay padding, so that the tree below each gate stays short. The
ungated branch leaves the trunk at the same level through a buffer whose delay matches a gate. Below each gate and
below the ungated buffer a balanced regional tree reaches the registers. ``hclk`` enters at the middle of the west
edge and clocks only the FIFO sides near it through a small tree with the same insertion and skew limits.

.. list-table::
   :header-rows: 1

   * - Item
     - Target at SS
   * - Gate clock pins
     - reached 130 to 170 ps after the port
   * - Insertion delay, each domain
     - at most 350 ps
   * - Skew, each domain
     - at most 80 ps
   * - Port registers
     - within 25 ps of their clock's mean arrival
   * - Leaf latency
     - about 330 ps (estimate)

The builder balances each regional tree on its own, and the small trees end far earlier than those of the channel
queues. A tree whose mean arrival is more than 6 ps before the mean of all ``mclk`` registers gets buffers at its
root, right after its gate or the ungated buffer, one at a time while each brings it nearer. A later tree stays as
it is, so that the insertion delay does not grow. Clock buffers and clock gates are swapped to SLVT once the tree is
built. Flops stay RVT or LVT.

The SRAM clock pins are taken off before the tree is built, so that the builder neither balances them with the
registers nor puts them on a macro tree of their own. Once the trees are balanced, each pin gets a
``BUFx24_ASAP7_75t_SL`` of its own beside the pin, fed from the tree of its own domain. Where the net that feeds it is
driven from more than 40 um away, a second buffer beside that driver takes the long wire. The feed starts at the leaf
nearest the pin and moves up the tree until the pin is reached at least 40 ps ahead of the mean arrival of the
registers of its clock that drive the SRAM, or until it reaches the output of the gate or of the ungated buffer. An
SRAM asks 50 ps of hold on every input, and the earlier edge gives most of that back without hold buffers, while
its read paths gain the same time. Its input paths give up that time on setup, and had 138 ps or more to spare.

The enable registers are the hazard of this plan. An enable launches at leaf latency (about 330 ps) and is checked at
its gate (about 150 ps), so it loses about 180 ps of the cycle before any derate. We therefore make the enable
register the last stage, placed beside its gate with only a wire to the ``ENA`` pin, and give its input logic the rest
of the cycle. Paths that start in one region and end in another, such as the enable logic, the grant loop with its
token mask and the seven-cycle path from a host completion to the kernel mask, lose the derate along each full branch
below the trunk split. The budgets below count it.

The routed trunk
~~~~~~~~~~~~~~~~

The figures below are those of the routed block of run R08 (commit 4b6d526), as ``make clock-trunk`` prints them.
The timer reads parasitics extracted from the routed wires and loads one corner in each session. Every arrival is
counted from the clock port and taken midway between the early and the late arrival, so that the 5% derates cancel.
Coordinates are die coordinates in um, with the origin at the lower-left corner of the die.

The trunk runs from the ``mclk`` pin at (78.64, 0.04) to (77.22, 146.78), on M7 at 0.160 um width and 0.072 um
spacing. M7's width table has no 0.064 um, so the next width up is used. Its 8 stages of ``BUFx12f_ASAP7_75t_SL``
stand about 12.5 um apart, from (79.06, 2.29) to (78.73, 90.05), and drive 172.3 um of wire, 161.1 um of it on M7.
The last stage drives the stretch from its own buffer to the kernel gate at the north end, with a short leg of its
own to the gate of channel queue 0, which sits east of the trunk. The gates and the ungated buffer all take their
clock from that last stage:

.. list-table::
   :header-rows: 1

   * - Branch
     - Cell
     - Tap on the last stage (um)
     - Clock pin at SS (ps)
     - At FF (ps)
   * - chq1
     - ``ICGx2_ASAP7_75t_SL``
     - (77.44, 90.02)
     - 143.9
     - 92.6
   * - chq0
     - ``ICGx2_ASAP7_75t_SL``
     - (79.78, 105.12)
     - 143.0
     - 91.7
   * - ungated
     - ``BUFx4_ASAP7_75t_SL``
     - (77.21, 120.02)
     - 145.9
     - 94.6
   * - stage1
     - ``ICGx2_ASAP7_75t_SL``
     - (77.06, 127.82)
     - 146.2
     - 94.8
   * - stage0
     - ``ICGx2_ASAP7_75t_SL``
     - (77.06, 134.30)
     - 146.3
     - 95.0
   * - kernel
     - ``ICGx2_ASAP7_75t_SL``
     - (77.06, 146.72)
     - 146.4
     - 95.0

The tap is the point of the last stage's M7 wire nearest the cell's clock pin. The gates' arrivals differ only by
the wire of the last stage, and all lie inside the band of 130 to 170 ps. Insertion delay is the latest arrival at a
register, and skew is the latest less the earliest, within each tree and within each domain:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - chq0
     - 5,486
     - 322.4
     - 12.9
     - 212.7
     - 15.6
   * - chq1
     - 5,486
     - 339.7
     - 10.6
     - 223.4
     - 12.4
   * - kernel
     - 1,748
     - 315.3
     - 15.2
     - 214.1
     - 19.4
   * - stage0
     - 293
     - 304.4
     - 2.3
     - 197.3
     - 2.3
   * - stage1
     - 293
     - 299.5
     - 2.1
     - 193.6
     - 2.3
   * - ungated
     - 1,337
     - 335.7
     - 6.0
     - 215.7
     - 6.6
   * - ``mclk`` domain
     - 14,643
     - 339.7
     - 42.3
     - 223.4
     - 32.1
   * - ``hclk`` domain
     - 59
     - 83.5
     - 6.2
     - 55.4
     - 6.8

The channel queue 1 tree sets the insertion delay of ``mclk``, 339.7 ps against the limit of 350 ps. It ends 24 ps
later than in run R06, because five SRAM feeds now hang on the output of its gate, whose ``ICGx2`` drives them
beside its own tree. The ungated tree is 23 ps later for the same reason. The staging trees end earlier and stay
so, because the balance only brings a tree's mean arrival within 6 ps of the domain's mean.

Each SRAM clock pin and its feed are listed below. The feed is the tree net that drives the pin's buffer (or the
long-wire buffer in front of it), and the lead is the mean arrival of the registers of the pin's clock that drive
the SRAM less the pin's own arrival.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin
     - Tree
     - Feed
     - Lead at SS (ps)
     - Lead at FF (ps)
     - At SS (ps)
     - At FF (ps)
   * - ``u_chq0/u_open_row``
     - ``clk``
     - chq0
     - ``clknet_0__016482_``
     - 42.5
     - 29.9
     - 272.9
     - 174.5
   * - ``u_chq0/u_payload_host``
     - ``wclk``
     - chq0
     - ``_016482_``
     - 69.8
     - 44.9
     - 244.8
     - 158.1
   * - ``u_chq0/u_payload_host``
     - ``rclk``
     - chq0
     - ``_016482_``
     - 69.2
     - 44.5
     - 245.3
     - 158.5
   * - ``u_chq0/u_payload_kernel``
     - ``wclk``
     - chq0
     - ``clknet_0__016482_``
     - 41.1
     - 28.7
     - 273.6
     - 175.0
   * - ``u_chq0/u_payload_kernel``
     - ``rclk``
     - chq0
     - ``clknet_0__016482_``
     - 41.3
     - 28.6
     - 273.5
     - 175.2
   * - ``u_chq1/u_open_row``
     - ``clk``
     - chq1
     - ``_016479_``
     - 63.6
     - 42.0
     - 270.7
     - 175.4
   * - ``u_chq1/u_payload_host``
     - ``wclk``
     - chq1
     - ``_016479_``
     - 68.1
     - 46.6
     - 267.7
     - 172.7
   * - ``u_chq1/u_payload_host``
     - ``rclk``
     - chq1
     - ``_016479_``
     - 68.5
     - 47.2
     - 267.3
     - 172.0
   * - ``u_chq1/u_payload_kernel``
     - ``wclk``
     - chq1
     - ``_016479_``
     - 64.4
     - 42.9
     - 269.4
     - 173.9
   * - ``u_chq1/u_payload_kernel``
     - ``rclk``
     - chq1
     - ``_016479_``
     - 63.3
     - 41.6
     - 270.5
     - 175.3
   * - ``u_egress/u_rf_hi``
     - ``wclk``
     - ungated
     - ``ungated_balance11249``
     - 83.4
     - 49.2
     - 248.7
     - 162.4
   * - ``u_egress/u_rf_hi``
     - ``rclk``
     - hclk
     - ``clknet_0_hclk``
     - -7.0
     - -3.9
     - 89.9
     - 58.6
   * - ``u_egress/u_rf_lo``
     - ``wclk``
     - ungated
     - ``ungated_balance11249``
     - 86.7
     - 51.4
     - 245.1
     - 159.8
   * - ``u_egress/u_rf_lo``
     - ``rclk``
     - hclk
     - ``clknet_0_hclk``
     - -6.6
     - -3.5
     - 89.5
     - 58.2
   * - ``u_ingress/u_rf_hi``
     - ``wclk``
     - hclk
     - ``clknet_0_hclk``
     - -34.8
     - -22.9
     - 116.9
     - 76.9
   * - ``u_ingress/u_rf_hi``
     - ``rclk``
     - ungated
     - ``ungated_balance11249``
     - 74.2
     - 41.4
     - 258.9
     - 171.7
   * - ``u_ingress/u_rf_lo``
     - ``wclk``
     - hclk
     - ``clknet_0_hclk``
     - -29.3
     - -18.5
     - 111.5
     - 72.5
   * - ``u_ingress/u_rf_lo``
     - ``rclk``
     - ungated
     - ``ungated_balance11249``
     - 81.1
     - 47.8
     - 251.9
     - 165.4
   * - ``u_kernel/u_desc``
     - ``clk``
     - kernel
     - ``clknet_0__016480_``
     - 46.8
     - 29.0
     - 261.1
     - 174.0
   * - ``u_stage0/u_ram_hi``
     - ``clk``
     - stage0
     - ``stage0_balance11243``
     - 39.9
     - 17.9
     - 267.4
     - 184.1
   * - ``u_stage0/u_ram_lo``
     - ``clk``
     - stage0
     - ``stage0_balance11241``
     - 36.1
     - 21.2
     - 270.7
     - 180.5
   * - ``u_stage1/u_ram_hi``
     - ``clk``
     - stage1
     - ``stage1_balance11246``
     - 42.4
     - 25.0
     - 267.2
     - 178.7
   * - ``u_stage1/u_ram_lo``
     - ``clk``
     - stage1
     - ``stage1_balance11246``
     - 55.8
     - 37.1
     - 253.3
     - 166.3
   * - ``u_throttle/u_table0``
     - ``wclk``
     - ungated
     - ``mclk_ungated``
     - 60.8
     - 40.7
     - 272.0
     - 172.0
   * - ``u_throttle/u_table0``
     - ``rclk``
     - ungated
     - ``mclk_ungated``
     - 60.0
     - 40.0
     - 272.8
     - 172.7
   * - ``u_throttle/u_table1``
     - ``wclk``
     - ungated
     - ``mclk_ungated``
     - 60.8
     - 40.4
     - 272.2
     - 172.2
   * - ``u_throttle/u_table1``
     - ``rclk``
     - ungated
     - ``mclk_ungated``
     - 60.0
     - 39.7
     - 272.9
     - 173.0

Every ``mclk`` SRAM pin comes 36 to 87 ps ahead of its registers at SS. The ``hclk`` pins cannot: the ``hclk`` tree
has a single buffer below the port, and the ingress write clocks, fed from it across the FIFO SRAMs, come 29 to 35
ps after their registers. Their inputs come from the host ports, whose hold is met with buffers.

In idle, the clock network (buffers, gates and the registers' clock pins) takes 93.9% of the standard-cell power;
section Idle power gives the parts.

.. figure:: clock_tree.png
   :alt: Clock nets of the routed block
   :width: 300

   The clock nets of the routed block of run R08 (``make clock-picture``). The trunk is drawn over in yellow, and the
   white squares are the regional gates and the ungated buffer. The tree wires are pink on M7 and blue on M6. The
   light blocks are the SRAMs.

Sizes and margins
-----------------

The figures in this section are estimates until the first synthesis and the first placement replace them, with the
run that measured them. ``QUEUE_DEPTH`` is set from those two counts, within the accepted 16 to 32.

Flops at ``QUEUE_DEPTH`` = 24, so each channel arbitrates over E = 48 entries:

.. list-table::
   :header-rows: 1

   * - Part
     - Arithmetic
     - Flops
   * - Relation matrices, both channels
     - 2 x 3 relations x 48 x 47 / 2 pairs
     - 6,768
   * - Entry state, both channels
     - 2 x 48 x 66 (valid, eligible, hit, row known, bank 6, row 28, open row 28)
     - 6,336
   * - Output buffers, both channels
     - 2 x 2 entries x (64 + 512)
     - 2,304
   * - Rest of both channel queues
     - about 850 each, with recently emptied banks 8 x 35, known bits 64, entries in flight, free lists, command
       formation, starvation count
     - 1,700
   * - Staging buffers
     - about 300 each, with slot map 64, staged-write queue 4 x 53, counts and read control
     - 600
   * - Kernel engine
     - assembly register 256, result input register 518, four generators of about 210, counters and control
     - 1,760
   * - Gated total
     -
     - 19,468
   * - Throttle and buckets
     - free and issued maps 4 x 128, response registers 2 x 92, latency, average and rate about 150, timestamp
       counter 32
     - 910
   * - Ingress, egress, config and clocking (``mclk`` sides)
     - head register 130, pointers and synchronizers about 60, configuration registers and response about 180,
       enable registers, hold counters and reset synchronizers about 60
     - 430
   * - ``hclk`` sides of both FIFOs
     - pointers, synchronizers and the response register
     - 150
   * - Total
     -
     - 20,958

The gated share is 19,468 / (19,468 + 1,340) = 93.6%. The queue payload is not in flops. Its 2 channels x 2 queues x
24 words x 46 bits (4,416 bits) sit in the 32x46 register files.

Cells, by the same parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Rule
     - Cells
   * - Arbitration core, both channels
     - the 13,104 relation and entry flops, plus about 15 gates per ordered pair of entries (select, eligibility, hit
       update and the relation writes from two enqueue sides), so 2 x 15 x 48\ :sup:`2` = 69,120
     - 82,224
   * - Rest of both channel queues
     - 4,004 flops and 1.5 gates per flop
     - 10,010
   * - Other units
     - 3,850 flops and 2 gates per flop (adders, priority encoders, decoders)
     - 11,550
   * - Synthesized
     -
     - 103,784
   * - Added in layout
     - SRAM hold buffers (about 2,000 driven SRAM inputs with 50 ps of hold), port buffers (about 2,000 signal ports),
       clock tree (about 800), scan hold and ``scan_en`` buffers (about 1,000), timing repair (3%)
     - 8,913
   * - Placed
     -
     - 112,697

By the same rules a depth of 16 gives about 59,500 synthesized and 67,000 placed cells, and 20 gives 79,500 and 87,700.
Every depth in the accepted range is above the 50,000 placed cells of the requirements, and the arbitration core,
which grows with the square of the depth, is most of the difference. At depth 24 the synthesized count stays within 1.5
times the specification's planned cells.

Cell area uses 0.29 um\ :sup:`2` for a DFFHQNx1 after synthesis and 0.36 um\ :sup:`2` for its scan twin SDFHx1, as
the kit gives them, and about 0.105 um\ :sup:`2` for an average logic cell (estimate). At depth 24 that is
20,958 x 0.29 + 82,826 x 0.105 = 14,800 um\ :sup:`2` synthesized.

The macros take 9,600 um\ :sup:`2`:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - fakeram7_64x256 (descriptors, staging)
     - 33.25 x 46.8
     - 5
     - 7,780
   * - fakeregfile_64x64 (ingress)
     - 8.36 x 28.0
     - 2
     - 468
   * - fakeregfile_32x46 (egress, payload)
     - 6.08 x 16.8
     - 6
     - 613
   * - fakeregfile_128x64 (timestamps)
     - 8.36 x 33.6
     - 2
     - 562
   * - fakeram7_64x28 (open rows)
     - 14.63 x 6.0
     - 2
     - 176
   * - Total
     -
     - 17
     - 9,599

The core is the synthesized cell area plus the macro area at 54% starting utilization, (14,800 + 9,600) / 0.54 =
45,200 um\ :sup:`2`. At 1.6:1, long north to south, that is 168 um wide and 269 um high, with a 2.16 um margin to the
die on each side. Scan flops, taps, hold buffers, the tree and repair then raise the utilization to about 60%.

At depth 16 the synthesized netlist of the frozen RTL has 10,575 um\ :sup:`2` of cells, and with the 9,599
um\ :sup:`2` of macros the same rule gives a core of 37,358 um\ :sup:`2`. Rounded to the macro lattice (0.432 um
across, 2.16 um up) at 1.6:1 that is 152.928 x 244.080 um, and the die is 157.248 x 248.400 um (39,060
um\ :sup:`2`). The outline was fixed at these numbers at RTL freeze and stands in the flow's settings, so a change of
synthesis settings can no longer move it under the chip. The floorplan check holds the die to them and the
utilization at floorplan to 53 to 55% (54.05%).

SLVT must stay under 35% of cells. Clock cells are SLVT, and the grant loop needs LVT with some SLVT. The loop's
select and update logic is about 4 x 48 x 36 cells in each channel, 13,800 in both, so even an all-SLVT loop would
keep the share near 13% (estimate).

Timing budgets
--------------

Each budget is the time left for logic and wires at SS after the fixed terms below. The last step divides by 1.05 for
the late derate on the data path, which leaves the nominal delay that synthesis and placement may spend. Library
figures are from the kit's SS views at 40 ps clock slew and 3 fF load. SRAM figures rest on typical-only views, and
clock latencies and skews on the trunk plan, so every budget is an estimate.

.. list-table:: Terms
   :header-rows: 1

   * - Term
     - ps
   * - Clock-to-Q of an LVT scan flop, SDFHx1, with 5% derate (78 x 1.05)
     - 82
   * - Setup of an LVT scan flop
     - 25
   * - Enable setup of an SLVT ICG
     - 45
   * - SRAM access with the 10% typical-view derate (218 x 1.1)
     - 240
   * - SRAM input setup with the same derate (50 x 1.1)
     - 55
   * - Clock derate below the split, register to register, 2 x 5% of (330 - 130)
     - 20
   * - Clock derate within one region, 2 x 5% of (330 - 150)
     - 18
   * - Skew between neighbouring registers in one placement cluster (estimate)
     - 30
   * - Skew between regions (the limit)
     - 80
   * - Port register ahead of its clock's mean arrival (the limit)
     - 25
   * - Early derate on a port register's clock, 5% of 330 (``mclk``) or of 150 (``hclk``, estimate)
     - 17 or 8

.. list-table:: Budgets
   :header-rows: 1

   * - Path
     - Arithmetic (ps)
     - Left (ps)
   * - Grant loop (eligibility, select, one-hot, update, token mask beside the arbiter)
     - 1111 - 33 - 82 - 25 - 20 - 30 = 921
     - 877
   * - Enable logic into the enable register (queue state and ingress occupancy from other regions)
     - 1111 - 33 - 82 - 25 - 20 - 80 = 871
     - 830
   * - Enable register to gate: launch 1.05 x 330, check 0.95 x 150, 13 of common trunk credit, so 191 lost
     - 1111 - 191 - 33 - 82 - 45 = 760
     - 724
   * - North input (450) to the first flop
     - 1111 - 450 - 33 - 25 - 25 - 17 = 561
     - 534
   * - North input (450) into an SRAM
     - 1111 - 450 - 33 - 55 - 25 - 17 = 531
     - 506
   * - West input (400) to the first flop
     - 1000 - 400 - 30 - 25 - 25 - 8 = 512
     - 488
   * - West input (400) into the ingress register file
     - 1000 - 400 - 30 - 55 - 25 - 8 = 482
     - 459
   * - West output (400), clock-to-Q included
     - 1000 - 400 - 30 - 25 - 8 = 537
     - 511
   * - East input (550) to the first flop
     - 1111 - 550 - 33 - 25 - 25 - 17 = 461
     - 439
   * - East output (550), clock-to-Q included
     - 1111 - 550 - 33 - 25 - 17 = 486
     - 463
   * - SRAM read to flop in one region (open-row table, payload, descriptors)
     - 1111 - 33 - 240 - 25 - 18 - 30 = 765
     - 729
   * - SRAM read to flop across regions (staging to the output buffer)
     - 1111 - 33 - 240 - 25 - 20 - 80 = 713
     - 679

The grant loop is the tightest internal path. It needs LVT and the bucket and mask of each channel placed beside its
arbiter. The east input leaves 439 ps, so ``chN_cmd_ready`` goes only into the output buffer pointers and the credit
count, never into the grant. The north stream is registered in the kernel's result input register before the staging
write, so the SRAM row of the north input is not used by the present design and stays in reserve. The seven-cycle path
from a host completion to the kernel mask has one full cycle per stage, so each stage has the 830 ps of a path across
regions.

Idle power
----------

Idle means both clocks running and no traffic. Every region is then asleep once its hold count has run out, so the
standard-cell power is that of the ungated logic, the trunk with the ungated and ``hclk`` trees, and leakage. The
specification allows 15% of the standard-cell power at full load.

Two runs of the testbench on the routed netlist give both ends (``make check-power``). The idle run configures the
block, sends a short burst of host requests and one descriptor, drains them and waits another 300 ``mclk`` cycles,
so that every hold count has run out. Its window is the next 3,000 ``mclk`` cycles, and the bench fails the run if a
command, response or engine result is valid in that time. The workload run drives the host port at its full rate
with kernel work on both channels. After 500 cycles of warm-up, its window is the 3,000 cycles over which it measures
the grant rate.

The simulator dumps every net of the block, and the power session gives each net's activity over the window to
every pin on the net. The netlist runs on the kit's RVT simulation models, which have the function of the other
flavours, while the power is that of the cells as placed. Power is taken at the kit's typical corner (0.7 V, 25 C)
with parasitics extracted from the routed wires. Only standard cells are counted, as the target asks. The SRAMs,
whose views are typical only, are left out, and sign-off counts them at the workload.

The split puts every standard cell in one part. Clock cells are the buffers and gates reached from the clock ports,
with the switching power of the nets they drive, which holds the load of the registers' clock pins. A register's
clock-pin power is what its internal power falls to when its other pins are made quiet. Logic is the rest of the
dynamic power. Run R08 (commit 4b6d526) gives:

.. list-table::
   :header-rows: 1

   * - Part
     - Idle (mW)
     - Workload (mW)
   * - Clock cells
     - 1.733
     - 10.734
   * - Register clock pins
     - 1.537
     - 15.020
   * - Logic
     - 0.097
     - 8.576
   * - Leakage
     - 0.115
     - 0.082
   * - Standard cells
     - 3.482
     - 34.413
   * - Registers clocked
     - 1,396 of 14,702
     - 14,702 of 14,702

Idle is 10.12% of full load. The clock network takes nearly all of it (93.9%), because in idle the trunk, the
ungated and ``hclk`` trees and the clock pins of the 1,396 ungated registers switch every cycle while their data
hardly moves. The clock cells include the SRAM clock buffers of the ungated tree, whose SRAM pins switch in idle too.
The logic that still moves in idle, such as the throttle's timestamp counter, is a small part, and so is leakage.

The plan's estimate, kept as it was made:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW (estimate)
   * - Ungated ``mclk`` flops
     - 1,340 x (0.55 fJ internal + 0.48 fF x 0.7\ :sup:`2` V\ :sup:`2`) x 0.9 GHz
     - 0.94
   * - Trunk, ungated branch and gates
     - about 800 fF of clock wire and buffer input, switched every ``mclk`` cycle
     - 0.36
   * - ``hclk`` sides of the FIFOs and their tree
     - 150 flops and about 60 fF of clock wire at 1 GHz
     - 0.15
   * - Leakage
     - 112,700 cells, 60% RVT, 30% LVT and 10% SLVT, about 1 nW each on average
     - 0.11
   * - Idle
     -
     - 1.55
   * - Full load
     - clock pins of 20,958 flops 14.7, clock tree 4.6, logic at 0.1 toggles per cell per cycle 10.1, east write data
       0.45, leakage 0.11
     - 30.0

The estimate gave a ratio of 1.55 / 30.0 = 5.2%. With 35% SLVT the leakage rises to 0.30 mW and the ratio to 5.8%.
Half the logic activity gives 6.2%. The measured idle power is about twice the estimate. The estimate counted the
clock wire of the trunk and its branch but not the buffers of the ungated tree below them, and a register's clock pin
draws about twice the internal energy assumed.

Floorplan
---------

The floorplan follows the data flow. Host traffic enters and leaves on the west, the channels are on the east, the
engine stream comes from the north and the clock and test ports are on the south. The 512-bit staging paths run from
north to east through the staging SRAMs, so those SRAMs sit in the north-east corner between the two edges.

.. list-table::
   :header-rows: 1

   * - Area
     - Contents
     - Reason
   * - North-east
     - staging buffers, four 64x256 SRAMs as a 2 x 2 block (stage 0 above stage 1) under the ``eng_`` pins, with a
       17 um channel to the east edge
     - results enter from the north and leave east as write data without crossing the core
   * - North-west
     - descriptor SRAM in the corner, kernel engine between it and the staging block
     - the generators read descriptors and feed results to staging
   * - East, middle and south
     - channel queue 0 above channel queue 1, each with its two payload register files, open-row SRAM, token bucket
       and mask, beside its command and completion pins
     - the grant loop and the command outputs stay local
   * - Centre
     - trunk, regional gates and enable registers, throttle average and rate between the two timestamp register files,
       configuration
     - gates reach every region on short branches, and the throttle is equally far from both channels
   * - West
     - ingress register files above the middle, beside the request pins, egress register files below, beside the
       response pins, with the ``hclk`` tree between them and the edge
     - the ``hclk`` sides stay near the ``hclk`` port
   * - South
     - ``mclk`` pin at the centre, resets and scan ports
     - the trunk starts at the centre of its load

Pins, by edge and layer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Stretch
   * - West
     - ``host_req_*``
     - 130
     - M4
     - beside the ingress register files
   * - West
     - ``hclk``
     - 1
     - M4
     - middle
   * - West
     - ``host_rsp_*``
     - 94
     - M4
     - beside the egress register files
   * - East
     - ``ch0_wdata``, ``ch1_wdata``
     - 2 x 512
     - M4 and M6 in turn
     - beside the SRAMs of stage 0 and stage 1
   * - East
     - ``chN_cmd*``, ``chN_cpl*``
     - 2 x 76
     - M4
     - beside channel queue N
   * - North
     - ``eng_*``
     - 520
     - M5
     - across the staging block
   * - South
     - ``mclk``
     - 1
     - M5
     - centre
   * - South
     - ``mrst_n``, ``hrst_n``, ``scan_en``, ``scan_in``
     - 3 + N
     - M5
     - 15% to 45% of the edge
   * - South
     - ``scan_out``
     - N
     - M5
     - 55% to 85% of the edge

The write data is the densest group. Stage 0 spans 46.8 um of the east edge, so its 512 pins, 256 on each layer, come
every 0.18 um on each layer, which is four M4 tracks or three M6 tracks. On M4 alone they would need two tracks each
over 49 um, more than the stretch. Signals use M1 to M7.

Each SRAM has all its pins on one edge, on M4. Every SRAM is turned (R0 for pins facing west, MY for east) so that its
pins face the logic that uses them.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Pins face
     - Logic on that side
   * - Staging, low halves (bits 255:0)
     - west
     - kernel result register and staging control
   * - Staging, high halves (bits 511:256)
     - east
     - output buffers and the write-data pins
   * - Descriptors
     - east
     - kernel generators
   * - Payload register files
     - east
     - command formation and command pins
   * - Open-row SRAMs
     - west
     - queue logic
   * - Timestamp register files
     - towards each other
     - throttle between them
   * - Ingress and egress register files
     - west
     - FIFO logic and host pins

Every macro has a hard halo of 1.08 um and, in front of its pin edge, a soft keep-out 4.32 um deep. The soft strip
keeps global placement off the pins so that the SRAM hold buffers added later can be placed beside them. Channels
between a macro and an edge or another macro are either at least 14 um wide, so that their rows get taps, or closed.
Macros are placed on a 0.432 x 2.16 um lattice, where sites, rows and the M4 and M5 tracks meet.

Power grid and feed points
--------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - row pitch
   * - M5
     - straps over the core
     - 0.12
     - 5.4
   * - M5
     - grid over each SRAM, to its supply pins
     - 0.12
     - 1.2
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M6
     - grid over each SRAM
     - 0.288
     - 2.7
   * - M7
     - straps, sparse to leave room for the trunk and signals (5% of the layer)
     - 0.544
     - 21.6
   * - M7
     - grid over each SRAM, joined to M8
     - 0.544
     - 2.7
   * - M8, M9
     - straps, and the supply pins ``VDD`` and ``VSS`` of the block; 1.2 um apart, near the kit's 2 um width limit
     - 1.8
     - 6.0

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 of 0.114 um.

The pitch is one net's: each pitch holds a ``VDD`` and a ``VSS`` strap. M8 and M9 carry no signals, so they take
as much metal as the kit's width and wide-metal spacing rules allow. Over each SRAM, the M5, M6 and M7 grid takes the
macro's current straight up to M8; without it, a register file's whole current crossed the core's M6 straps sideways
to the next M7 strap (run R04).

The drop check feeds the grid at the bumps of the chip above the block. We take those bumps on a checkerboard with
50 um between bumps of one rail and 35 um between a ``VDD`` bump and the nearest ``VSS`` bump. In die coordinates,
with the origin at the lower-left corner of the die, the bumps are:

- ``VDD`` at (25 + 50 i, 25 + 50 j) um,
- ``VSS`` at (50 + 50 i, 50 + 50 j) um,

for whole i and j. Each bump lands on a pad of 16 x 16 um centred on it, which the chip's top metal joins to every M9
strap of the bump's net under the pad. The check feeds each such strap at points 4 um apart along its centre line,
within the pad. A bump whose pad covers no strap of its net, inside the die, is not over the block.
``scripts/feed_points.py`` applies this rule to the routed DEF and gives the lines of the sign-off configuration. On
the die of 157.2 x 248.4 um that gives 200 points on ``VDD`` from 15 bumps and 216 on ``VSS`` from 24, of which those
on the die's edges cover its outer straps in part. The pad is under half the 35 um bump pitch. A single point for
each bump, the rule of runs R03 and R04, leaves the pad out and adds one strap's spreading resistance around the
point; run R05 gives both readings.

Power at the workload (run R04, typical corner) is 135.6 mW: 33.6 mW in standard cells and 102.0 mW in the 17 SRAMs.
Each SRAM gets the specification's 2.5 mW on top of the internal power that its Liberty view gives for the workload's
accesses, up to 5.3 mW more in a register file. At 0.7 V each rail carries about 194 mA.

The static drop of each rail must stay within the specification's 2% of the supply, measured from these points to the
cells. The chip's bumps and its grid above M9 take the rest of the chip's budget, because the drops of the levels add.
So the 2% is the block's share, not the whole budget.

Scan
----

Every flop except the first stage of a synchronizer is a scan flop (the kit's SDFH cells, swapped in after the
floorplan) and sits on a chain. Chains are stitched by location after a first global placement, each within one clock
domain and at most 380 flops long, which keeps them under the specification's 400.
The gates are on in shift mode through their SE pins, and ``scan_en`` has its own buffer tree.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops (estimate, depth 24)
     - Chains
     - Flops per chain
   * - ``mclk``, gated regions and ungated logic
     - 20,808
     - 55
     - at most 379
   * - ``hclk``
     - 150
     - 1
     - 150

The count N of ``scan_in`` and ``scan_out`` ports is taken from the scan netlist, 56 by this estimate, and the top
module's ``SCAN_CHAINS`` parameter is set to it before the final synthesis.

Protocol models
---------------

Two small Murphi models check the scheduling protocol at the smallest size where requests collide. ``make model``
runs them, together with variants that each break one rule of the design and must fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Checks
   * - Message level
     - one channel, two addresses, two host tags, three host and two kernel requests, queues of two, two table
       indices, a two-entry output buffer, one token, region sleep and wake, an ``hclk`` reset alone and an ``mclk``
       reset with the controller and engine
     - each outstanding-table index, waiting host tag and kernel request is held exactly once, and every request is
       answered and the block drains
   * - Open-row pipeline
     - one channel cycle by cycle, three banks, two rows, a host queue of one and a kernel queue of two, one recently
       emptied bank, the table port with its lookups, writes and forwarding
     - no entry claims a false row hit, and every entry is granted

The models leave out the second channel, latency values and the running average, configuration, and the staging
buffers. The broken variants are a frozen ready into a sleeping region, a region that sleeps with a command held, a
response held across an ``hclk`` reset, a mask registered one stage late, a lookup that misses a grant, a same-cycle
pair left unrelated, a table write not forwarded, a queue without the same-row order, and a one-bit reset epoch
that two ``hclk`` resets bring back to an old request's value. The runs, their findings and the rules that their
writer had to decide are on the page Protocol models.

Measured against the estimates
------------------------------

The estimates above stand as they were made. The table gives what the runs measured at ``QUEUE_DEPTH`` = 16; the
run records are on the page Run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Flops
     - 20,958 at depth 24
     - 14,702
     - R02 (synthesis)
   * - Synthesized cells
     - about 59,500
     - 76,865
     - R02
   * - Placed cells, port buffers included, taps aside
     - about 67,000
     - 85,766
     - R06
   * - Routed standard cells
     - (112,697 at depth 24)
     - 89,144
     - R08
   * - Hold buffers
     - about 2,000
     - 2,552 (3,952 with the SRAM clocks on far leaves, R06; 8,172 with the kit's hold cells barred, R05)
     - R08
   * - Core
     - 147 x 235 um
     - 152.9 x 244.1 um, fixed at RTL freeze
     - R06
   * - Utilization after layout
     - about 60%
     - 60.3%
     - R08
   * - SLVT share
     - near 13%
     - 4.2%
     - R08
   * - ``mclk`` insertion at SS
     - about 330 ps
     - 339.7 ps
     - R08, clock check
   * - ``mclk`` flops behind a regional gate
     - 93.6%
     - 90.9%
     - R08, clock check
   * - Scan chains
     - 56 (depth 24)
     - 48, at most 312 flops
     - R08
   * - Idle power / full load, standard cells (TT)
     - 1.55 / 30.0 mW (5.2%)
     - 3.48 / 34.41 mW (10.12%)
     - R08, power check
   * - Power at the workload with the SRAMs (TT)
     - about 72 mW
     - 136.0 mW
     - R08, sign-off

The synthesized count is 29% over the rule of Sizes and margins. No count by unit was taken; the arbitration core,
estimated at 15 gates per ordered pair of entries, is the largest term of the rule. Until run R06 the hold buffers mostly
fed the SRAM inputs, each of which needs 50 ps of hold in its Liberty view at every corner. With the SRAM clocks fed
ahead of their registers (run R08) a third of them do, and most of those stand on the ingress FIFO's write data from
the host ports. The SRAMs
draw their Liberty views' internal power for the workload's accesses on top of the specification's 2.5 mW each, hence
the power at the workload. Idle power is about twice the estimate, and the ratio stays under the specification's 15%.

Status
------

The RTL is frozen at commit a2f0137. No full sign-off since (runs R03 to R08) called for an RTL change: every miss
was in the layout flow or the supply grid. A later RTL change needs a reason from a report, a review or a failing test.
Every figure marked as an estimate on this page rests on a hand count, on the typical-only SRAM views or on the trunk
plan; Measured against the estimates gives the measured figures with their runs. The outline was fixed at RTL freeze
(section Sizes and margins).

The block passed the full sign-off in runs R05, R06 and R08, each from a clean clone, R08 beside the project so that
the specification's limits were checked against their locked copy. Run R09 passed it again with the release bars.

Release 1.1 (channel statistics) is an ECO on the routed block of release 1.0, with its RTL change as a patch that
the build applies to a copy (interface specification, section Channel statistics (release 1.1); the units page; the
design review, section Change 1.1). The 1.0 RTL, scripts and layout stay as released, and the figures on this page
are those of 1.0 unless they name release 1.1.

The open points of this plan are:

- The block is above the 50,000 cells of the requirements: 117,322 synthesized cells at depth 24 and 76,865 at
  depth 16, which routes at 89,144 standard cells (runs R01, R02 and R08). ``QUEUE_DEPTH`` is 16, the accepted depth
  nearest the planned size, and the count stays under the specification's ceiling of 100,000.
- The scan port count is 48, which gives chains of at most 312 flops at depth 16.
- Setup holds 38.7 ps of slack at SS and hold 9.8 ps at FF in both modes (run R08). The paths through the SRAMs rest
  on typical-only views, which the constraints derate by 10%.
- The SRAM clock feeds load the gate of channel queue 1 and the ungated buffer, so the ``mclk`` insertion delay is
  339.7 ps against the target of 350 ps, and the port registers spread over 22.4 ps around their mean against 25 ps
  (run R08). A stronger gate cell, or feeds that stop below the gate where the tree has no balance buffers, would win
  back about 20 ps.
- The ingress FIFO's ``hclk`` write clocks come 29 to 35 ps after their registers, because the ``hclk`` tree has a
  single buffer below the port, and 441 hold buffers stand on that write data.
- The hand-off Liberty models are raised at the setup arcs where the model writer leaves out the full adders'
  carry-to-sum arc. Hold tables are lowered only where they are listed and traced through an ``AO32x1``, which the
  writer times faster than the timer; releases 1.0 to 2.1 lowered the hold tables of ``host_req_valid`` untraced,
  and in 1.0 and 1.1 that path runs through no ``AO32x1`` (integration notes, section Timing model).
- Three mutants of sign-off's mutation check survive every testbench. The score, 29 of 30 over all modules and 18
  of 20 in control logic, meets the specification's bars. None of the three can be seen by a testbench, for these
  reasons:

  - The payload register file's write clock inverted (``rtl/huaraz_rf_32x46.sv`` line 16, in
    ``u_chq1.u_payload_host``). In a zero-delay simulation this only moves each payload write half a cycle earlier,
    with the same address and data, because the write port is driven from registers on the same gated clock. A
    granted entry stays out of the free set for the cycle in which its payload word is read, so no word is written
    and read at the same edge. The change is one of timing alone, which static timing covers and no testbench models.
  - ``form_slot`` stuck at 1 as the condition of the kernel slot write in ``u_chq0.u_output``
    (``rtl/huaraz_chq_output.sv`` line 188). The slot queue then writes the tail place in every cycle, but a place
    is read only after a kernel write has been formed into it. The queue has six places, one per credit, and never
    holds more than four slots, because only four credits remain for commands ahead of a full output buffer. The tail
    place is therefore always free, and the mutant is equivalent in every reachable state.
  - The write enable of ``u_stage1.u_ram_hi`` stuck at 1 as the condition of clearing a free-slot bit
    (``rtl/huaraz_stage.sv`` line 117). The buffer then clears the free bit of ``next_slot`` in every cycle rather
    than only on a write. That bit is left out of the search for the following slot and is cleared anyway when
    ``next_slot`` is taken, and ``next_slot`` moves without a write only when the buffer is full. A channel holds at
    most 27 staged results (4 in the staged-write queue, 16 kernel queue entries and the input register, and 6 between
    grant and staging read), so the 64-slot buffer never fills.

  Probes on all twelve runs of the top-level testbench found no occurrence of the condition that each would need.
  Grade 8000 runs the same RTL and testbench at 1,000 ps, where a fourth mutant (the grant tracking of one kernel
  queue place) first survived; the ``rows`` run has a case for it since (design review, finding 39), and the same
  three survive there.
- The top-level testbench does not reach at the ports a latency across the 32-bit timestamp wrap, the latency sample
  held at 65,535, the exact edges at which a completion's sample reaches the average, the rate and the mask
  (``a + 4`` to ``a + 6``), or the fairness of the egress round robin. Each needs more cycles than a run has, or
  state that no port shows. The unit testbenches in ``tb/units`` (``make bench-units``, in CI) check each of these
  rules on the unit itself, and ``make bench-units-selftest`` shows each testbench failing on a copy of its unit with
  the rule broken. They are not part of sign-off, so they do not count in its mutation score.

Grade 8000
----------

Grade 8000 is the function of release 1.1, statistics included, with ``mclk`` at 1.0 GHz (1,000 ps) for DDR5-8000
channels at 1:4. It is laid out afresh in the same outline of 157.248 x 248.4 um, with the same ports, pin positions,
pin order and 17 macros, so it drops into the slot of release 1.1. Placement, clock trees and routing are new.
``hclk``, the shift mode and every target not named below stay as they are. The grade is released as 2.0.

Two of the specification's limits change. The ``mclk`` period in the functional mode is 1,000 ps. Static IR drop is
judged with 2.8 mW per SRAM macro instead of 2.5 mW, because an SRAM's power follows its clock (2.5 x 1,000 / 900 =
2.78). The port budgets stay in ps (400 ps west, 550 ps east, 450 ps north). They are the neighbours' clock-to-output
delay and wire, which do not shrink with our clock. The other ``mclk`` ports, and every port in shift, keep 40% of
the period, which gives 400 ps for the ``mclk`` ports in the functional mode. The uncertainty stays at 33 ps for setup
and 8 ps for hold.

Synthesis prices SLVT lower than in 1.0 (a leakage price of 0.04 against 0.2), and the repair steps may use SLVT.
SLVT must stay at or under 35% of the function's cells. Leakage was 0.115 mW of the 3.48 mW of idle power at TT in
run R08, so even ten times as much would leave the idle share near 12% against the specification's 15%.

The grade carries spare cells for a later metal-only change. There are 40 groups on a grid of 5 columns by 8 rows
over the core, about one every 30 um. Each group holds three ``INVx1``, a ``NAND2x1``, a ``NOR2x1``, two ``AO22x1``,
a ``BUFx2``, a ``DFFHQNx1`` flop and a ``TIELO`` cell, 400 cells in all. The kit has no 2:1 multiplexer cell, so the
second ``AO22x1`` stands for one. Every spare input is tied low by the group's tie cell, and the outputs are left
open. A flop with a tied clock would be an unclocked register in every timing check, so each spare flop is clocked
from the gated net of the region whose registers lie nearest, and the tree builder hangs it on a leaf of that region.
The spares go in after the chains are stitched, so none of them is on a chain. A grid point that falls inside a macro
moves to the nearest free point. The flow ends by writing the spare list (instance, master, place and region), which
is handed off with the other views. Cell counts give the function's cells and the spares apart.

In 1.0 and 1.1 ``scan_en`` is held by case analysis in both modes, so it is timed in neither. The grade keeps it at
0 in the functional mode and times it in shift as a data input under the 40% rule, with an input delay of at most
4,000 ps of the 10,000 ps shift period and at least 0. It is timed against both clocks, because it also reaches the
SE pins of the 44 flops of the ``hclk`` chain. Its hold at FF is repaired at the root of its tree. A ``BUFx12f``
drives the tree from the port, and hold cells stand between the port and that buffer, as many as the tree's hold
needs, which may be none.

The reset ports are bound by the 1.0 ns maximum delay and not by the ``mclk`` period. Their input delay falls from
444 ps to 400 ps (40% of the period), so ``mrst_n`` gains 44 ps. The grade spends part of that room on one hold cell
(``HB1xp67``) ahead of the first stage of the ``mrst_n`` synchronizer.

Every class of path at 1,111 ps loses the full 111 ps at the new period, because the port budgets stay in ps. The
table gives the worst path of each class, setup at SS, from run R08 for the 1.0 logic and run R15 for the logic that
1.1 added. The third column is the same logic less 111 ps, and the last the routed grade (``make grade-report-paths``
on the layout of run R20, one scene a session). Everything else has more than 130 ps at 1,111 ps.

.. list-table:: Slack table at 1,000 ps
   :header-rows: 1

   * - Class
     - Slack at 1,111 ps
     - Slack at 1,000 ps, same logic
     - Cells on the path
     - Routed at 1,000 ps (R20)
   * - Grant loop, channel 0
     - +63.1
     - -48
     - 24
     - +37.3
   * - Grant loop, channel 1
     - +59.0
     - -52
     - 23
     - +27.1
   * - Completion to mask
     - +57.3
     - -54
     - 25
     - +42.5
   * - ``eng_res_valid`` into the 512 result enables (north, 450 ps)
     - +47.9
     - -63
     - 12
     - +90.3
   * - ``ch0_cmd_ready`` into the credit count (east, 550 ps)
     - +58.1
     - -53
     - 7
     - +57.0
   * - ``ch1_cmd_ready`` into the credit count (east, 550 ps)
     - +66.7
     - -44
     - 10
     - +74.4
   * - Open-row SRAM read into the grant
     - +97.9
     - -13
     - 14
     - +72.5
   * - Queue register into the open-row SRAM address
     - +111.0
     - 0
     - 16
     - +76.8
   * - Output register to ``ch0_wdata``
     - +98.8
     - -12
     - 9
     - +34.0
   * - Statistics clear into the region hold counts (R15)
     - +64.2
     - -47
     -
     - +107.0
   * - Ingress head into the statistics counters (R15)
     - +73.5
     - -38
     -
     - +227.5
   * - Statistics clear into the kernel error counts (R15)
     - +83.6
     - -28
     -
     - +304.5
   * - Reset ports (``mrst_n``, bound by 1.0 ns, R15)
     - +15.2
     - about +60 (gains 44 ps)
     - 1
     - +53.3, with its hold cell

The gap is closed by three means, in this order: threshold voltage, placement, and last the RTL, as a patch on the 1.1
patch that keeps every cycle that the specification and the testbench see. The completion path has
no spare cycle. A completion accepted in cycle ``a`` reaches the average at ``a + 4``, the rate at ``a + 5`` and the
mask at ``a + 6``, so that path may be shortened only between its existing registers, never by another stage. In the
grade as built the first means was enough. With SLVT priced lower, the grant loops and the completion path were
positive at placement, the two classes that missed there were weak drivers on long wires, and the flow's repair after
the tree mended them by sizing (runs R17 and R18). The placement has no groups or fences, and the grade has no RTL
patch of its own.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

The grade is a second build of the same flow scripts in ``build/g8000``, with its settings in the grade folder.
``grade/grade.mk`` sets the period, the synthesis price of SLVT and the timing of ``scan_en``, and
``grade/settings.tcl`` holds the layout settings (the spares, the hold cells at the roots, and a bound of 25 ps
instead of 40 on the skew that the tree builder may spend inside each regional tree, which keeps the output
registers of the channel queues nearer the mean arrival). The design is the 1.0
RTL with the 1.1 patch applied to a copy. The constraints are the same two files as 1.0's. They take the grade's
period (``MCLK_PERIOD``) and the timing of ``scan_en`` (``SCAN_EN_TIMED``) from the environment, so 1.0 and 1.1
build bit for bit as before, and their routed DEF and netlists keep their checksums.

Grade 8000 revision A1
----------------------

Revision A1 is the first metal-only change of grade 8000, released as 2.1. Two register values change. The reset
value of ``THROTTLE.latency_target`` goes from 200 to 222 ``mclk`` cycles, and ``ID`` reads 64'h4855_4152_415A_0002
instead of ...0001. The target counts ``mclk`` cycles, and 200 cycles were the 222 ns of release 1.0 at 900 MHz. At
the grade's 1.0 GHz they are 200 ns, so A0 throttles kernel work earlier than 1.0 and 1.1 until firmware writes
``THROTTLE``, and the expander's boot firmware leaves the register at its reset value until the hosts have
enumerated. With 222 cycles the grade keeps the 1.0 target in ns. The new revision field lets firmware tell A1 from
A0. Nothing else changes at the ports or in the registers (interface specification, section Configuration
registers).

Every cell of the released layout (revision A0) keeps its master, place and orientation, fill included, so only
metal and via masks change. A1 is built on top of A0, which stays as released: ``make a1`` first rebuilds the grade
to its released checksums and then runs the ECO stage on its final database.

The change list
~~~~~~~~~~~~~~~

The RTL change is ``eco/a1/rtl.patch``, applied to a copy after the 1.1 patch. The patched copy is synthesized once
more with the grade's script, only as the reference for equivalence. ``flow/a1_changes.py`` simulates A0's routed
netlist and that synthesis side by side on random register states and port values, finds every register whose next
state differs, and works out an edit of the routed netlist for each. Five registers differ, and each gets one edit:

.. list-table::
   :header-rows: 1

   * - Register
     - A0 to A1
     - Edit
   * - ``latency_target[1]``, ``[2]``, ``[4]``
     - reset value 0 to 1
     - The functional D input of each scan flop takes the OR of its present net and a true copy of the ``mclk``
       reset register (``u_clocking.m_rst``). The scan input is not touched.
   * - ``response_data[0]``
     - ``ID`` bit 0, 1 to 0
     - The term ``_021044_`` of the index-0 select leaves the ``OR5`` of the bit's read logic (input D of
       ``_106504_``), which is tied low.
   * - ``response_data[1]``
     - ``ID`` bit 1, 0 to 1
     - The same term, ANDed with a copy of the read qualifier, is ORed into one of bit 1's read terms (input A of
       the ``AND5`` ``_110066_``, where the term is inverted, so as an AND with the NAND of the two).

Bit 1 of ``ID`` is 0 in A0, so synthesis kept no index-0 select in its cone. The select is taken from bit 0's cone,
where it was, and the edit lies ahead of the statistics mux, the write mask and the hold of the response register.
At the register's D pin the OR would change a response that ``host_rsp_ready`` holds while an ``ID`` read waits
behind it, and would answer a write to index 0 with data 2. The script tries a tie of each input pin in the
register's own cone first, then an OR or AND with one or two terms of another changed register's cone, and keeps
the edit furthest from the register whose terms lie ahead of every tie. It checks the edits on 96 pattern sets that
the search did not see (132 patterns there change bits 0 and 1), and every register of both netlists on one more.
These patterns only select the edits; the proof is the equivalence of the routed A1 netlist with the patched RTL.

The ECO stage
~~~~~~~~~~~~~

``flow/a1_eco.tcl`` reads A0's final database, after fill, and makes the edits with spare cells. For each edit it
takes the nearest group that has the cells free, measured from the pin that the edit changes, and within a signal's
copies the net with a pin nearest the spare, preferring nets whose wiring stays at or below M4. A used spare input
leaves its group's tie net, and every input that the function does not need stays tied, so the two B inputs of the
``AO22x1`` that serves as an AND remain low. A constant 1 is a spare inverter whose input stays on the tie. The
spares carry A0's do-not-touch flag: the stage clears it on the cells that it uses, makes the edits and sets it
again.

.. list-table::
   :header-rows: 1

   * - Edit
     - Spares (group)
   * - ``latency_target[1]``, ``[2]``
     - ``spare_26_5``, ``spare_26_6`` (``AO22x1``), constant 1 from ``spare_26_0`` (26)
   * - ``latency_target[4]``
     - ``spare_25_5`` (``AO22x1``), constant 1 from ``spare_25_0`` (25)
   * - ``response_data[0]``
     - none; the pin goes onto the tie net of group 26
   * - ``response_data[1]``
     - ``spare_27_3`` (``NAND2x1``), ``spare_27_5`` (``AO22x1``) (27)

Group 26 lies 10 to 17 um from the ``latency_target`` flops and holds two ``AO22x1``, so bit 4 goes to group 25,
22 um away, and the read edit to group 27, 25 um away. The edits touch 17 nets: the five new ones, the two constants,
the three tie nets, the nets whose loads move and the three signals that gain a load. Only these lose their wires.
Every other routed net, the clock trunk and trees included, is held as special wiring of the same shapes through the
detailed route and attached again unchanged afterwards, because the router otherwise moves neighbours aside. The
router works between M2 and M4. The held nets with a non-default rule (the clock trunk and the trees' upper levels)
keep their shapes, but the new wires see only the technology's spacing to them, which is all that DRC checks.

The changed masks are M2, M3, M4 and the vias V1, V2 and V3. M1's shapes are those of A0, but the new V1 vias land
on M1 pins, so sign-off's ``frozen`` check counts them as changes on M1, and its configuration keeps M5 to M9 with
their vias. The stage writes the change list of the hand-off (``huaraz_sch_a1_changes.txt``: spares used, every
connection made and broken, the nets rerouted and the layers whose shapes changed), and the hand-off's spare list
marks the seven spares in use and their groups.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reports the worst slack at each changed register before and after the change, with extracted
parasitics in one session with all four scenes (``a1_paths.txt``; the figures are those of runs R26 and R27, whose
layouts are the same to the bit). The functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Register
     - A0 setup, SS
     - A1 setup, SS
     - A0 hold, FF
     - A1 hold, FF
   * - ``latency_target[1]``
     - 248.9
     - 123.2
     - 50.9
     - 100.8
   * - ``latency_target[2]``
     - 251.7
     - 142.0
     - 65.6
     - 110.0
   * - ``latency_target[4]``
     - 255.4
     - 105.5
     - 59.3
     - 116.6
   * - ``response_data[0]``
     - 75.4
     - 75.3
     - 116.7
     - 116.7
   * - ``response_data[1]``
     - 201.1
     - 155.3
     - 42.8
     - 42.8

The ``AO22x1`` ahead of each ``latency_target`` flop lengthens both its old path and the new one from the reset,
which takes setup slack and gives hold slack. Every new path keeps more than 100 ps of setup at SS and 40 ps of hold
at FF, well above A0's worst margins of +35.1 ps and +9.3 ps, so no spare was spent on hold and no nearer group was
needed. The change reaches none of the block's worst paths, and in the ECO session the worst slack of every scene is
A0's. Sign-off gives +35.5 ps of setup at SS and +9.3 ps of hold at FF for A1 (R27), against +35.1 ps and +9.3 ps for
A0 (R24). The shift mode has the same hold figures and 9,000 ps more setup. The file ``a1_paths.txt`` of the layout
folder holds all four scenes.

Grade 8000 revision B0
----------------------

Revision B0 is a new base layout of grade 8000 with A1's function and less standard-cell power at full load,
released as 2.2. At full load the five regional gates are all open, so A1 clocks every gated register in every
cycle, whether or not it loads. Most of them hold: an entry's location is written once, when the request is
enqueued. B0 gives the registers that load seldom a leaf clock gate of their own, below their regional gate and
opened by the same terms that load them. ``ID`` reads 64'h4855_4152_415A_0003, since B0 is a new mask set. Nothing
else changes at the ports or in the registers. The outline, pins, pin order, floorplan, macro places, power grid,
spare grid and chain plan are the grade's, and synthesis, placement, clock trees and routing are new. B0 is also the
first level whose constraints derate the SRAM setup checks by 10% (section Clocks and modes).

The measurement of A1
~~~~~~~~~~~~~~~~~~~~~

The power check (``make check-power``) gives the split by part and by region, at TT on the windows of the idle and
workload runs, with the flow's extraction. On A1 as built (run R29):

.. list-table::
   :header-rows: 1

   * - mW
     - Clock cells
     - Register clock pins
     - Logic
     - Leakage
     - Standard cells
   * - A1 idle
     - 2.065
     - 1.691
     - 0.111
     - 0.148
     - 4.015
   * - A1 full load
     - 13.034
     - 16.900
     - 8.556
     - 0.109
     - 38.595

Sign-off gives A1 ``power_mw`` 150.628 and ``macro_power_mw`` 112.366, 38.262 mW of standard cells (R28). B0's
goal is 85% of that, 32.52 mW, and with A1's idle of 4.015 mW full load must stay at or above 26.77 mW for the
idle share of 15%. At full load chq0, chq1 and the kernel carry 15.27 of the 16.90 mW of register clock pins; the two
staging regions are open in only 3.5% of the cycles, and idle is all the ungated branch, ``hclk`` and leakage.

The banks
~~~~~~~~~

``make b0-measure`` finds every bank of registers in the five gated regions that shares one load enable (2,324
banks, most of them single relation bits), with its width, the duty of its enable in the workload window, its share
of the register clock-pin power and the worst setup slack at SS at its D pins in A1, a bound on its enable path. A
bank is gated if it has at least 8 registers, its enable path has 100 ps or more, it holds no port register and
feeds no SRAM input, and the gate saves more than it costs. B0 gates these:

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Gates
     - Load enable
   * - Entry location ``bank_q[e]``, ``row_q[e]`` of each queue
     - 64 of 34
     - 128
     - ``host_new[e] | kernel_new[e]``, duty 1.1% to 6.9%
   * - Entry open-row copy ``open_known_q[e]``, ``open_row_q[e]``
     - 64 of 29
     - 128
     - the same, ``affected_q[e]`` or ``pending_q[e]``
   * - Open-row cache entry ``recent_bank_q[i]``, ``recent_row_q[i]``
     - 16 of 34
     - 32
     - ``insert & insert_slot[i]``
   * - Formed command ``queue_cmd_q[p]``, ``queue_staged_q[p]``
     - 12 of 65
     - 48
     - ``form_valid_q & (queue_tail_q == p)``, one cycle in six at most
   * - Generator fields ``count``, ``stride``, ``result_count``
     - 12 of 16
     - 12
     - the generator's ``start``

Ten open-row banks have 81 to 98 ps at their D pins, but their worst paths start at ``kernel_held_location_q``,
whose compare picks the row that the copy takes, and the paths from the enable's own registers have 163.5 ps or
more (``make b0-enable-slack``), so they are gated too. Left out are the output data and command registers
``out_data_q`` and ``out_cmd_q`` (port registers, the largest lever at 2.9 mW), the result input register
``result_data`` (port registers and an SRAM feed), the descriptor assembly (an SRAM feed), the generators' line sums
``read_line`` and ``result_line`` (57 to 98 ps of slack, bar one), the relation matrices (each bit has an enable of
its own, and a re-encoding could not be proved against A1), the lookup registers (enable high in 39% of the cycles),
the output slots and every bank of fewer than 8 registers.

Each gate is an instance of ``huaraz_leaf_gate``, one kit ICG cell with ``SE`` on the block's ``scan_en``, so shift
clocks every register as before. Synthesis infers no gates. A bank is split at row bits (or into 16-bit quarters for
the formed commands), so that each gate drives one leaf cluster of 14 to 17 registers. Every gated register keeps its
load in its next-state logic, so it is A1's register bit for bit, and equivalence pairs them as they are.

Clock trees with leaf gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf gate takes a leaf buffer's place. Before the regional trees are built, ``flow/leaf_gates.tcl`` moves each
gate to the middle of its registers, gives it the size that drives them at a leaf's slew (``ICGx8DC``, later
swapped to SLVT with the other clock cells) and marks it a leaf of the regional tree, so its net gets no tree of its
own and the builder times the gate's delay into the balance. Two things had to change for that (run R30). A regional
gate goes beside the trunk at the height of its region's middle, found from the sinks on its net, and the stage now
counts the registers behind the leaf gates; without them the chq0 gate went 31 um higher and its tree two levels
deeper. A bank's registers spread over 25 um by their data, and a gate that drives them is slower than a leaf
buffer, which made the builder give every other register of the region one stage more. Placement now weighs each
leaf gate's net 3 against 1 for a data net, and a bank spreads over 19 um. At 6 it spread over 13 um, but the
builder's leaves then drove only 8 or 9 registers and the trees took 40% more cells. The leaves aim at a slew of
55 ps on the register clock pins, against the libraries' 33 ps: at 33 ps the kernel's leaves drove 10 to 14
registers and its tree took 158 cells, against 78 at 55 ps, and the trees' cells drew 0.95 mW more at full load; at
40, 45 and 50 ps one region's tree came out later or wider and ``mclk`` insertion went over 350 ps (run R33). The regional gates, the trunk
and the ungated buffer stay as the grade has them: a trunk of stronger or weaker buffers was slower, and one stage
fewer left the regional gates under 130 ps.

SRAM clock pins still hang on their registers' regional trees, never below a leaf gate, since the stage searches
only the repeaters of a regional tree for their feed. Spare flops sit on no bank and so stay on the regional and
ungated trees. The own clock check lists every leaf gate with its bank, region and registers (``clock_report.txt``
of the layout folder) and fails on one outside the five regions, in front of a port register, an SRAM clock pin or a
spare flop, or with ``SE`` not on ``scan_en``.

.. list-table:: ``mclk`` at SS, own clock check (run R33)
   :header-rows: 1

   * - Figure
     - Target
     - A1
     - B0, first tree repaired
     - B0, routed
   * - Insertion
     - at most 350 ps
     - 341.3 ps
     - 341.1 ps
     - 347.7 ps
   * - Skew
     - at most 80 ps
     - 36.7 ps
     - 36.7 ps
     - 36.2 ps
   * - Port registers around the mean
     - within 25 ps
     - 22.2 ps
     - 22.1 ps
     - 19.0 ps
   * - Regional gates
     - 130 to 170 ps
     - 143.4 to 146.5 ps
     - 132.1 to 138.6 ps
     - 143.1 to 147.0 ps
   * - Registers behind a regional gate
     - at least 90%
     - 91.0%
     - 91.0%
     - 91.0%

The enable of a leaf gate launches at leaf latency and is checked at the gate's clock pin plus its setup, as a
clock-gating check that sign-off times with the other paths.

Power recovery
~~~~~~~~~~~~~~

After routing, the ECO stage sources ``flow/power_recovery.tcl``: with the whole clock network under do-not-touch,
cells with setup slack are made smaller or given a slower flavour, their nets routed again, and the repair then
mends hold and limits. A round that ends under its margin after starting above it is taken back whole, and the
recovery ends a little under its margin: with the routed block at +36.6 ps in the flow's extraction, margins of 25,
30 and 33 ps were all taken back. Its margin is therefore 40 ps, above the start, from where the round mends the paths
under it as it shrinks the rest. In B0 it resized 4,900 cells (2,298 smaller, 2,342 to a slower flavour, 260 larger)
and ended at +37.6 ps (run R33). A first version also took clock buffers to slower flavours, which moved
``mclk`` insertion to 369.9 ps, so the clock network is now kept.

Power
~~~~~

.. list-table:: Standard-cell power at TT, own power check (A1: R29; B0: R33)
   :header-rows: 1

   * - mW
     - Clock cells
     - Register clock pins
     - Logic
     - Leakage
     - Standard cells
   * - A1 idle
     - 2.065
     - 1.691
     - 0.111
     - 0.148
     - 4.015
   * - B0 idle
     - 1.879
     - 1.687
     - 0.107
     - 0.161
     - 3.835
   * - A1 full load
     - 13.034
     - 16.900
     - 8.556
     - 0.109
     - 38.595
   * - B0 full load
     - 12.370
     - 10.819
     - 9.162
     - 0.130
     - 32.481

Full load falls by 6.11 mW, 15.8%, and idle is 11.81% of it. The register clock pins give 6.08 mW, of which chq0 gives
2.93 mW, chq1 2.92 mW and the kernel 0.23 mW. The clock cells fall by only 0.66 mW: the gates' own clock pins
(6.39 fF each) and internal power take back most of what the quiet leaf nets save. Logic rises by 0.61 mW. B0's routed
block has 90,575 standard cells of the function, 5,128 of them SLVT (5.7%). Sign-off's own power figure is in the
README's table of release 2.2.
