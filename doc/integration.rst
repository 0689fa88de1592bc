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

In shift mode both ports take the 100 MHz shift clock. Inside the block each clock reaches its registers after the
insertion delay given in the block specification, section Clock trunk and trees. The Liberty views give that latency
for each clock port, so the chip tree can be balanced against it. The port budgets below count from the mean clock
arrival at the registers of the block, so the registers at the other end of an interface should be clocked at that
same mean arrival.

Resets
------

``mrst_n`` resets the ``mclk`` domain and ``hrst_n`` the ``hclk`` domain. Both are active low, asynchronous at the
port and synchronized inside, and either may be asserted alone, in any order and at any time. The minimum lengths, and
what a reset of one domain does, are in the interface specification, section Clocks and resets.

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

Hand-off views
--------------

``make handoff`` writes the views from the final routed database into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``huaraz_sch.gds``
   * - Abstract (size, pins, obstructions, supply pins)
     - ``huaraz_sch.lef``
   * - Timing, functional mode, one per corner
     - ``huaraz_sch_SS.lib``, ``huaraz_sch_TT.lib``, ``huaraz_sch_FF.lib``
   * - Netlist with scan chains
     - ``huaraz_sch.v``
   * - Parasitics
     - ``huaraz_sch.spef``
   * - Constraints, one per mode
     - ``huaraz_sch_func.sdc``, ``huaraz_sch_shift.sdc``
   * - Scan chains (ports, clock and flops of each chain, in shift order)
     - ``scan_chains.txt``

Scan and test modes
-------------------

The block has two modes. In functional mode ``scan_en`` must be held at 0. In shift mode ``scan_en`` is 1, every
regional clock gate is forced on, and both clock ports take the shift clock. Each chain holds flops of one clock only,
so the tester must pulse both clocks while shifting. The number N of ``scan_in`` and ``scan_out`` pairs comes from the
final scan netlist and is set in the netlist's port list. The scan chain file gives each chain's ports, clock and
length (at most 380 flops).
