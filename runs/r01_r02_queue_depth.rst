R01 and R02: cell counts and the queue depth
============================================

The plan sized the block at about 50,000 placed cells with ``QUEUE_DEPTH`` = 24, and asked for the depth to be set
from the counts at the first synthesis and the first placement, within 16 to 32.

R01 synthesized the whole RTL at depth 24 (``make synth``, 8 threads) and placed it through the flow of the time. The
netlist was built with 60 scan ports in a scratch folder, because 21,497 flops need at least 57 chains of 380.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01, depth 24
     - R02, depth 16
   * - Synthesized cells
     - 117,322
     - 76,865
   * - Flops
     - 21,497
     - 14,702
   * - Synthesized area (um2)
     - 25,376
     - 19,816
   * - Placed cells, taps aside
     - 130,934
     - 83,674
   * - Core (um)
     - 172.4 x 276.5
     - 157.2 x 248.4 (die)
   * - Utilization after placement
     - 59.7%
     - 58.7%
   * - mclk WNS / TNS at SS (ps)
     - -58.4 / -612, 67 endpoints
     - -8.6 / -8.6, 1 endpoint
   * - hclk WNS at SS (ps)
     - met, +200.7
     - met, +212.1
   * - shift mode
     - failed on the reset ports, since fixed in the constraints
     - met

The relation matrices and the per-entry open rows grow with the square of the depth, and they make most of the
difference. At depth 24 the placed count is 2.6 times the plan and above the specification's ceiling of 100,000 cells.
Depth 16, the lowest accepted, places at 83,674, the nearest to 50,000 that the accepted range allows. ``QUEUE_DEPTH``
is therefore 16 (commit 89f78a3). The plan's own count missed the 28-bit open row carried by each entry and the
512-bit output buffers. The size of the block is still above the plan and is listed as an open item.

At depth 24 the failing paths ran from the throttle to the token buckets, from staging buffer 1 to channel queue 1 and
from configuration to channel queue 1, all across the core. At depth 16 the one failing endpoint is the output port
``ch0_wdata[85]``, which misses its 550 ps budget by 8.6 ps from the output buffer register of channel queue 0::

    Startpoint: u_chq0.u_output.out_data_q[85]$_DFFE_PP_
    Endpoint: ch0_wdata[85] (output port clocked by mclk)
                                     -8.65   slack (VIOLATED)

That register must sit next to its pin. The clock tree and timing repair come next and are judged on this placement.
Parasitics are placement estimates and the SRAM views are typical-only, so all slacks here are estimates.
