R03: first routed block and first full sign-off
===============================================

R03 took the depth-16 netlist through the whole flow (clock trunk and trees, repair at SS and FF, routing, fill,
GDS) and ran the full sign-off on it: ``signoff run`` with all checks and both modes, 4 cores, on the layout of
00:31 and configuration of commit 8e1e93c. It took 56 minutes and at most about 24 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02, placed
     - R03, routed
   * - Standard cells, taps and fill aside
     - 83,674
     - 93,061
   * - Utilization
     - 58.7%
     - 61.4%
   * - Setup slack, worst mode and corner (sign-off)
     - -8.6 ps (placement estimate)
     - +20.3 ps
   * - Hold slack, worst mode and corner (sign-off)
     - not run
     - +1.7 ps
   * - mclk insertion / skew (clock script, SS)
     - not built
     - 322.6 / 39.1 ps
   * - Regional gate arrival
     - not built
     - 139.3 to 142.8 ps
   * - mclk flops behind a regional gate
     - not built
     - 13,306 of 14,643 (90.9%)
   * - Router violations / DRC rules broken
     - not run
     - 0 / 0
   * - SLVT share
     - 1.6% (synthesis)
     - 4.7%

The sign-off verdict was FAIL with 22 checks passed. Setup, hold, recovery and removal met in both modes at SS and FF
(``slack`` 36 of 36), and so did equivalence, the RTL match, gate simulation, coverage, crossings, routing, DRC and LVS.
These failed::

    FAIL  electrical   fail slew/func/SS: 23 pins over; worst rebuffer365/A 0.4439 ns (at most 0.32)
                       fail port_buffers: 1365 ports meet logic with no buffer or pad between
    FAIL  parasitics   fail SS: 86 of 95561 loaded nets have no or partial parasitics: scan_out[0], ...
    ERROR power        the parasitics do not fit the layout (instance scan_out_buffer\[0\]:Y not found)
    ERROR ir           (the same)
    FAIL  clocks       fail slew/func/TT: 66.977 ps (at most 60), u_chq1.grant_address_q[4]$_DFF_P_/CLK
    FAIL  mutants      fail pending/*: nothing fails under the pending row huaraz_sch:mutants
    ERROR record       runs/signoff.csv has no row for huaraz_sch

The diagnosis of each:

- The scan stitch named its output buffers ``scan_out_buffer[N]``. The brackets are escaped in the DEF, and the
  extracted parasitics name the instance differently, so power, IR drop and the scan-out nets' parasitics could not be
  matched. The buffers need plain names.
- The flow buffered no port. Sign-off wants a buffer at every switching port, so the place stage must insert them.
- 23 rebuffer cells from hold repair drive long wires at 0.44 ns against a limit of 0.32 ns: the slew repair must run
  again after hold repair.
- One leaf clock pin reaches 67 ps at TT against the kit's 60: the leaf clusters need a tighter slew.
- The mutant row was stale: the sharper bench of commit ac4267c catches 29 of 30 and 18 of 20 (run in its own
  folder), so the row is removed.

Static IR drop and power are
therefore not yet measured by sign-off. The project's own power check gave an idle share of 9.6% on this layout
(3.24 mW idle against 33.77 mW at load, standard cells, TT, extracted parasitics).

After R03 the flow gained port buffers in the place stage, slew and hold repair after routing, root balancing of the
regional trees and one SRAM clock pin per leaf. On that layout (94,662 cells) a sign-off run of slack, electrical and
clocks alone passed every item: setup +44 ps and hold +8.2 ps over all modes and corners, mclk insertion 308.2 ps and
skew 25.7 ps, gates at 139.0 to 141.9 ps. The electrical and clocks rows were taken off the pending list. Parasitics,
power and IR drop were not run on it, and a full run of that layout is the next step.
