Huaraz-SCH integration notes
============================

Huaraz-SCH is delivered as one hard block, ``huaraz_sch``, with its 17 SRAM macros inside. Host requests and
responses use the west edge on ``hclk``, the two channel controllers the east edge and the engine result stream the
north edge, both on ``mclk``. The clock port of ``mclk``, the resets and the scan ports are on the south edge. This
page lists what the chip must provide and what it gets. The behaviour at the ports is in the Huaraz-SCH interface
specification, and the plan of the block, with its floorplan and power grid, in the Huaraz-SCH block specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Edge
   * - ``mclk``
     - memory PLL, DDR5-7200 at 1:4
     - 900 MHz
     - south, centre
   * - ``hclk``
     - CXL controller, asynchronous to ``mclk``
     - 1.0 GHz
     - west, middle

In shift mode both ports take the 100 MHz shift clock. The block was signed off with each clock port driven by a
BUFx4_ASAP7_75t_R, which gives a slew at the port of 20 ps for ``mclk`` and 39 ps for ``hclk`` at SS. The chip's
tree must give each port a slew no larger than that. The Liberty models are written without that driver, so their
arcs assume a sharp edge at the clock port.

.. list-table:: Clock latency of the block, from the port to the mean arrival at its registers (run R08)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``mclk``
     - 314.2 ps
     - 207.3 ps
   * - ``hclk``
     - 84.4 ps
     - 55.5 ps

The port budgets below count from this mean arrival, so the registers at the other end of an interface should be
clocked at the port's arrival plus this latency. The Liberty models carry the same latency in their clock arcs, and
the hand-off SDCs give the budgets as delays from the edge at the port. The block hands off +9.8 ps of hold slack
at FF in both modes, the worst being the kernel's result register into the write data of a staging SRAM. Timed flat inside the chip, hold inside a block reads a few
picoseconds worse than the block alone, and this margin is kept for that.

Resets
------

``mrst_n`` resets the ``mclk`` domain and ``hrst_n`` the ``hclk`` domain. Both are active low, asynchronous at the
port and synchronized inside, and either may be asserted alone, in any order and at any time. Each must be held low
for at least 32 cycles of its own clock (35.6 ns for ``mclk``, 32 ns for ``hclk``), and every ready rises within 16
cycles after both are released. What a reset of one domain does is in the interface specification, section Clocks
and resets.

The chip must drive the reset of both channel controllers and of the engine from ``mrst_n``, or assert theirs
together with it and for at least as long. The block relies on this, because after a reset of ``mclk`` no channel
may return a completion, and the engine no result, for a command issued before it.

Channel controllers and engine
------------------------------

The engine must accept kernel read data whatever ``eng_res_ready`` says. A kernel read held at a command port would
otherwise block the kernel writes that drain staging, and the block could stop. The channel controllers return one
completion per command, in any order, and may hold ``chN_cmd_ready`` low for any number of cycles. Both duties are
specified in the interface specification, section Channel ports.

Port timing
-----------

These are the specification's budgets. Each is the input or output delay outside the block, counted from the mean
clock arrival at the block's registers, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output delay
   * - West
     - ``host_*``
     - ``hclk``
     - 400 ps
   * - East
     - ``ch0_*``, ``ch1_*``
     - ``mclk``
     - 550 ps
   * - North
     - ``eng_*``
     - ``mclk``
     - 450 ps
   * - South
     - ``mrst_n``, ``hrst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - the mode's clock
     - 40% of its period

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to see 4 fF. A chip driver that is
weaker, or a load that is larger, eats into these budgets. ``mrst_n`` and ``hrst_n`` go straight into synchronizers,
so their budget only bounds the wire to the first stage.

Pins
----

The host ports are on the west edge on M4, with the request pins beside the ingress FIFO above the middle, ``hclk``
at the middle and the response pins below. Each channel's command and completion pins are on the lower east edge on
M4, beside its queue, and its write data on the upper east edge, alternating between M4 and M6, beside its staging
buffer. The engine pins are on the north edge on M5, and the clock, reset and scan pins on the south edge on M5, with
``mclk`` at the centre. Counts and stretches are in the block specification, section Floorplan. The block routes
signals on M1 to M7. M8 and M9 are its supply straps, 1.8 um wide with 1.2 um between them, so the chip routes no
signal over the block on either layer.

Supply
------

``VDD`` and ``VSS`` are pins on the M8 and M9 straps of the block. The chip must feed them from bumps and pads as
the block specification gives them, section Power grid and feed points (a bump every 50 um on each rail, each landing
on a 16 um pad over the M9 straps of its net), or tell the block team where its bumps land, so that the drop check
uses the real points. The block's static drop limit of 2% per rail is its share of the chip's budget, measured
from those points, and the chip's own drop down to the M9 straps comes on top.

The pads matter. With the grid as built, the drop at the workload's power is:

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
     - Run
   * - a 16 um pad at every bump (200 and 216 points on the M9 straps)
     - 1.54%
     - 1.61%
     - R08
   * - one point at every bump (15 and 12 points)
     - 2.6%
     - 3.7%
     - R05

The second row breaks the 2% limit, so the block relies on the pads. The chip team must confirm the bump pitch and
the pad size.

Hand-off views
--------------

``make handoff`` writes the views of release 1.0 (and 1.0.1, whose views are the same) from the final routed database
into ``build/handoff/``. ``make stats-handoff`` writes those of release 1.1 from the ECO's finished database into
``build/stats/handoff/``, with the same file names. Release 1.1 has the ports, pins, outline and power pins of 1.0, so
its LEF is 1.0's to the byte, and its scan chain file lists 140 more flops, 70 at the start
of one chain of each channel queue (381 flops each). Its netlist, SPEF, Liberty and SDC are those of the 1.1 block. Timing
views exist for the two corners that sign-off times, SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
Those of grade 8000 are in section Grade 8000 (release 2.0).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``huaraz_sch.gds``
     - the routed block with the kit's cell layouts merged in, and the 17 SRAMs as empty cells of their own names,
       because the kit has no layout for them
   * - Abstract
     - ``huaraz_sch.lef``
     - outline of 157.248 x 248.4 um, signal pins on M4 to M6, ``VDD`` and ``VSS`` pins on the M8 and M9 straps,
       and M1 to M9 blocked over the whole block
   * - Netlist
     - ``huaraz_sch.v``
     - the routed netlist with the stitched scan chains, without fill and tap cells
   * - Scan chains
     - ``huaraz_sch_scan_chains.txt``
     - ports, clock, length and polarity of each chain, and its flops in shift order
   * - Timing model, functional mode
     - ``huaraz_sch_ss.lib``, ``huaraz_sch_ff.lib``
     - one cell with the setup, hold and clock-to-output arcs of the ports and the latency of each clock port
   * - Parasitics
     - ``huaraz_sch_ss.spef``, ``huaraz_sch_ff.spef``
     - every net of the routed block
   * - Constraints, one per mode and corner
     - ``huaraz_sch_func_ss.sdc``, ``huaraz_sch_func_ff.sdc``, ``huaraz_sch_shift_ss.sdc``,
       ``huaraz_sch_shift_ff.sdc``
     - the block's own constraints of the mode, with the port budgets as numbers

The Liberty model stands for the block in chip timing. The netlist, a SPEF and the SDC of a mode and corner let the
chip team time the block itself in its own tool. Both SPEF files come from the kit's single set of extraction rules,
so they hold the same parasitics and differ only in rounding.

Timing model
~~~~~~~~~~~~

Each model is written in a session with only its corner loaded, from the functional constraints without the board's
driving cell, and timed on the SPEF that goes with it. Its setup and hold arcs include the block's derates (5%, and
10% on the SRAMs) but no clock uncertainty, so the chip applies its own uncertainty to ``mclk`` and ``hclk``. Its
clock-to-output arcs are nominal delays, which the chip derates like those of any cell.

Four cases need care:

- The host response outputs (``host_rsp_*``) come straight from the egress FIFO SRAMs, which the block derates by
  10%. With a 5% derate on the model they came out 10.9 ps early on late paths and 10.9 ps late on early paths, at
  both corners, in run R06, so the chip should take about 11 ps off their setup and hold slack.
- The block bounds the wire from ``mrst_n`` and ``hrst_n`` to its synchronizers to 1000 ps without clock latency and
  has no hold check there. A setup arc can't express this, so the model's arcs on these two ports are not the
  block's constraint, and the chip must time both resets as asynchronous inputs.
- The model writer leaves out the carry-to-sum arc of the full adders (``FAx1``), so an input whose worst path runs
  through one comes out with too small a setup. The flow raises each setup table that the block's own timing finds
  short by more than 0.5 ps to the block's figure, by the same amount over the whole table, and leaves the
  clock-to-output arcs as written. In run R09 it raised four tables at each corner:

  .. list-table::
     :header-rows: 1

     * - Port, data edge
       - SS (ps)
       - FF (ps)
     * - ``ch0_cpl_valid``, fall
       - 8.2
       - 2.9
     * - ``ch1_cpl_valid``, fall
       - 5.2
       - 2.0
     * - ``ch1_cmd_ready``, fall
       - 12.9
       - 4.7
     * - ``ch1_cmd_ready``, rise
       - 11.7
       - 5.9

  The falling arcs were traced to the adders' carry-to-sum arc on run R07's layout. The rising arc of
  ``ch1_cmd_ready`` was not traced.
- The model writer times the early delay through an ``AO32x1`` cell shorter than the timer: in run R23, on grade
  8000 at SS, by 5.47 ps through its ``A1`` input and 5.97 ps through ``B2`` before the derate, the same at every
  clock and data slew of the table and every load on the cell's input. An input whose worst hold path runs through
  one therefore comes out with too large a hold, on the safe side. The step lowers such a table only where it is
  listed in ``scripts/handoff/traced_holds.txt`` (``host_req_valid``, both data edges, at SS and FF) and its trace
  holds on the block at hand: at each of the 16 pairs of clock and data slew 0, 20, 80 and 160 ps (points of the
  model's index), the block's worst hold path runs through an ``AO32x1`` and the model exceeds the block by the same
  amount, within 0.1 ps. It then lowers the whole table by the least of those gaps, so that no traced point ends
  under the block. A listed table whose trace fails keeps the writer's figure, and a hold gap above 0.5 ps at any
  table not listed stops the step (self-test cases ``handoff_adjust_hold_unlisted``, ``handoff_keep_untraced``).
  Each hand-off set carries the moved and kept tables of each corner in ``huaraz_sch_ss_arcs.txt`` and
  ``huaraz_sch_ff_arcs.txt``. A setup gap of more than 20 ps or a hold gap of more than 10 ps stops the step, since
  it would be a fault of another kind.

  The hold tables that each release's hand-off moved:

  .. list-table::
     :header-rows: 1

     * - Release
       - Hold tables of ``host_req_valid`` lowered (ps)
       - Rule
     * - 1.0, 1.1
       - SS rising 5.06, falling 5.07 (run R23)
       - every hold gap of 0.5 to 10 ps, untraced
     * - 2.0.1 (grade 8000), 2.1 (revision A1)
       - SS rising 5.20, falling 0.92; FF rising 2.29 (run R23; A1's layout has the grade's paths at these ports)
       - every hold gap of 0.5 to 10 ps, untraced
     * - 2.2 (revision B0)
       - SS rising 5.33, falling 5.74; FF rising 2.54, falling 2.59 (run R33)
       - listed and traced: each through an ``AO32x1`` at all 16 points, gaps within 0.01 ps

  The sets of 1.0 to 2.1 were handed off as made then, and none of their lowered tables was traced. Built again at
  release 2.2 with the traced rule (run R33), the sets of 1.0 and 1.1 keep both SS tables at the writer's figure,
  5.06 and 5.07 ps above the block, because the worst hold path of ``host_req_valid`` there runs through an
  ``AO22x1`` and no ``AO32x1``; so the tables that 1.0 and 1.1 handed off lowered were lowered without cause, and are
  5.06 and 5.07 ps under the writer's figure at the ideal point. The check of the models still passes on them, since
  ``host_req_valid`` is not the worst port of the host group there. The grade's and A1's sets lower the same three
  tables as released, by 5.20, 0.91 and 2.29 ps, now each traced through an ``AO32x1`` at all 16 points; their FF
  falling tables have no gap.

Constraints
~~~~~~~~~~~

The block's own constraints count each port budget from the mean clock arrival at its registers and find that
arrival in the timer while they are read. The hand-off constraints give the same budgets as plain delays from the edge
at the clock port, taken from the routed block with its parasitics. For example, the late input delay of the channel
ports is the 550 ps budget plus the clock arrival at the registers, 898.0 ps at SS and 775.0 ps at FF in run R09. This is why
each mode has one file per corner. Output delays also carry the credit for the clock path that the launching
registers share with the register that the budget counts from, so the outputs of one interface can take two or more
values. Everything else (clocks, derates, case analysis, drivers, loads and exceptions with their reasons) is the
mode's own, with the objects named in full.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` fails when the abstract's size differs from the layout's die, when a netlist port has no pin on
the outline of the abstract, or when ``VDD`` or ``VSS`` has no shapes on M8 or M9. It also fails when a chain of the
scan stage's report does not run through the routed netlist in the same order, from its ``scan_in`` to its
``scan_out`` port and on the clock that the report gives, or when a scan flop is on no chain.

``make check-handoff-sdc`` times each mode at each corner twice. The routed block is timed with its own extraction
and the mode's constraints, and the hand-off netlist in a fresh session with the hand-off SPEF and SDC. The worst
setup and hold slack of each port group (``host_*``, ``ch0_*`` and ``ch1_*``, ``eng_*``, the scan ports, the resets)
must agree within 1 ps, and the hand-off SDC must read without a warning.

``make check-handoff-liberty`` compares, for the host, channel, engine and scan groups at SS and FF and for rising
and falling edges at the port apart, the model's largest setup and hold and its latest and earliest clock-to-output
with the routed block's own timing at ideal clock and data edges and the 4 fF load. They must agree within 2 ps or 1%,
whichever is larger, and no single port may be optimistic in the model by more than that. ``make handoff`` raises a
setup table when the block asks more than 0.5 ps above it, and fails instead when the gap exceeds 20 ps or a port,
arc or table is missing.

Both checks run in ``make signoff``. ``make check-handoff-sdc-selftest``, ``make check-handoff-liberty-selftest``
and ``make handoff-selftest`` show each check failing on an edited input from ``tests/cases/``.

Scan and test modes
-------------------

The block has two modes. In functional mode ``scan_en`` must be held at 0. In shift mode ``scan_en`` is 1, every
regional clock gate is forced on, and both clock ports take the 100 MHz shift clock. There are 48 chains, 47 on
``mclk`` of 311 or 312 flops and one on ``hclk`` of 44, so the tester must pulse both clocks while shifting, and a
full load takes 312 shift cycles. ``scan_en`` is timed in neither mode, because both hold it by case analysis. It must
settle with the clocks stopped, before the first shift edge and before the capture edge. The number N of ``scan_in`` and ``scan_out`` pairs comes from the
final scan netlist and is set in the netlist's port list. The scan chain file gives each chain's ports, clock,
length (at most 380 flops) and polarity, and its flops from ``scan_in`` to ``scan_out`` by their names in the
netlist. Every flop passes its inverted output on, so a chain with an odd count of inversions gives out the
complement of what was shifted in.

Grade 8000 (release 2.0)
------------------------

Grade 8000 is the function of release 1.1 with ``mclk`` at 1.0 GHz (1,000 ps), for DDR5-8000 channels at 1:4. It is
laid out afresh with the outline, ports, pin positions, pin order and power pins of release 1.1, so it drops into the
slot of 1.1. The port budgets above stay the same in ps. The south ports take 40% of the period as before, which is
400 ps for ``mrst_n`` in the functional mode. ``mrst_n`` must still be held low for 32 ``mclk`` cycles, which is
32 ns at the grade's clock.

Each release has its own set of hand-off views, with the same file names. ``make handoff`` writes those of 1.0,
1.1 and the grade, and ``make a1-handoff`` those of revision A1.

.. list-table::
   :header-rows: 1

   * - Release
     - Written by
     - Folder
   * - 1.0 (and 1.0.1)
     - ``make handoff``
     - ``build/handoff/``
   * - 1.1
     - ``make stats-handoff``
     - ``build/stats/handoff/``
   * - 2.0 and 2.0.1 (grade 8000, revision A0)
     - ``make grade-handoff``
     - ``build/g8000/handoff/``
   * - 2.1 (grade 8000, revision A1)
     - ``make a1-handoff``
     - ``build/a1/handoff/``

The grade's set holds the GDS, the LEF, the netlist, the scan chain file, the Liberty models and SPEF at SS and FF,
and the SDC of each mode and corner, as listed in section Hand-off views. It adds the spare list,
``huaraz_sch_spares.txt``. The hold tables that its models lower are listed in section Timing model.

In the grade ``scan_en`` is timed in shift against both ``mclk`` and ``hclk``, with an input delay of at most 4.0 ns
and at least 0 from the clock's mean arrival at the registers. The tester may therefore change it between shift and
capture with the clocks running, within 4.0 ns after a shift edge, and need not stop the clocks. Releases 1.0 and 1.1
keep the rule of section Scan and test modes, and ``scan_en`` must settle there with the clocks stopped. In the
functional mode ``scan_en`` must be held low in every release.

The spares serve a later metal-only change. The block holds 40 groups spread over the core, about one every 30 um.
Each group has three inverters, a NAND2, a NOR2, two AO22 (one of which stands in for the 2:1 multiplexer that the
kit lacks), a buffer, a flop and a tie-low cell. Every spare input is tied low and every output is open. The flop is
clocked from a leaf of the gated tree of its region, and its data inputs are tied low. The spare list gives each
spare's instance, master, place and region, so that a change can pick the group nearest the logic it touches. No
spare is on a scan chain.

Revision A1 (release 2.1)
-------------------------

Revision A1 is a metal-only change of grade 8000 that an integrator of A0 can take as a new set of masks. It
changes two register values and nothing else (interface specification, section Configuration registers):

- ``THROTTLE.latency_target`` resets to 222 instead of 200 ``mclk`` cycles. Firmware that writes ``THROTTLE``
  before it relies on the throttle sees no difference. Firmware that leaves the reset value gets about 222 ns at
  1.0 GHz, as in releases 1.0 and 1.1 at 900 MHz, where A0 gave 200 ns and throttled kernel work earlier.
- ``ID`` reads 64'h4855_4152_415A_0002, so firmware can tell A1 (revision field 2) from A0 (1).

Every cell keeps its master and place, so the LEF's outline, pins, obstructions and power pins, the port order and
the scan chains are those of A0, and the block drops into A0's slot with no change at the top. The masks that
change are M2, M3, M4 and the vias V1, V2 and V3. M1 and M5 to M9 with their vias are A0's. The LEF and the scan
chain file are A0's byte for byte. The timing model, the SPEF and the netlist are written afresh. Every table of the
timing model lies within 0.92 ps of A0's at SS and 0.42 ps at FF (the hand-off of run R26), because a few new wires
pass near port paths, so a top level timed with A0's model keeps its margins. A flow that checks the top level
against A0's netlist must take A1's, which holds the seven spares in use and the rewired nets.

A1's hand-off set holds the same files as A0's, and adds ``huaraz_sch_a1_changes.txt``, the change list of the
ECO (spares used, connections made and broken, nets rerouted and the layers whose shapes changed). Its spare list
marks each spare that A1 uses with its group. Of the 400 spares, 393 stay free for a later change, and groups 25,
26 and 27 on the row above the configuration logic have fewer left.

Revision B0 (release 2.2)
-------------------------

Revision B0 is a new base layout of grade 8000 with A1's function, so an integrator of A0 or A1 takes it as a new
mask set in the same slot. At the ports and in the registers only ``ID`` changes: it reads
64'h4855_4152_415A_0003, so firmware can tell B0 (revision field 3) from A1 (2) and A0 (1). B0 keeps A1's reset
value of 222 for ``THROTTLE.latency_target``.

The outline, the pins and their order, the macros' places and the power grid are the grade's, so the block drops
into A0's slot with no change at the top, and sign-off's ``frozen`` check keeps the ports, pins, pin order and
outline against A1's final DEF. Everything inside is laid out afresh, so every mask changes, and the LEF's
obstructions, the timing model, the SPEF, the netlist, the scan chain file and the spare list are B0's own: a top
level must take the whole hand-off set of B0 and time itself again against B0's timing model. The chains keep the
grade's plan (ports, count and at most 400 flops a chain), but their order follows B0's placement. The 400 spares
sit on the grade's grid and are all free.

B0's hand-off set holds the same files as A0's and adds ``huaraz_sch_power.txt``, the power split of the own check
by part and region for idle and full load, and ``huaraz_sch_ss_arcs.txt`` and ``huaraz_sch_ff_arcs.txt``, the
tables of the timing models that the hand-off step moved, each with its amount and trace (section Timing model; the
step writes them for every release built now). B0 is the first release whose constraints derate the SRAM setup
checks by 10% (specification, section Clocks and modes); this is inside the block and changes nothing at the top. The leaf clock gates sit inside the block behind the regional gates, and
their ``SE`` is the block's ``scan_en``, so the scan protocol and the test mode are A0's.
