R04: full sign-off of the rebuilt layout
========================================

R04 ran ``make signoff SIGNOFF_ARGS=--record`` at commit 887ca10: the layout rebuilt from the scan stage on (scan-out
buffers named ``scan_out_buffer_N``), then ``signoff run`` with every check in both modes on 4 cores, then the
project's own checks on the finished block. Sign-off took 41 minutes and the whole target 44.

Verdict: SIGNOFF FAIL, 27 checks passed and one failed (``ir``). Not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt, levels (no hardened block below), faults (none listed) and record (written, not compared).
The project's own checks all passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - R03
     - R04
   * - Standard cells
     - 93,061
     - 94,662
   * - Utilization
     - 61.4%
     - 61.8%
   * - Setup slack, worst of both modes (SS)
     - +20.3 ps
     - +44.4 ps
   * - Hold slack, worst of both modes (FF)
     - +1.7 ps
     - +8.2 ps
   * - Clock slew, worst leaf
     - 67 ps at TT (failed)
     - 44.1 ps
   * - Port register skew
     - not reached
     - 16.2 ps
   * - mclk insertion / skew (own clock check, SS)
     - 322.6 / 39.1 ps
     - 308.2 / 25.7 ps
   * - Regional gate arrival (own clock check)
     - 139.3 to 142.8 ps
     - 139.0 to 141.9 ps
   * - Power at the workload (TT), of it SRAM macros
     - not measured
     - 135.6 mW, 102.0 mW
   * - Static IR drop, VDD / VSS
     - not measured
     - 11.0% / 15.8% (limit 2%)
   * - Idle share (own power check)
     - 9.6%
     - 9.45%
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0
   * - Lines / branches covered
     - 99.5% / 98.7%
     - 99.5% / 98.7%
   * - Mutants caught, all / control
     - 96.7% / 90.0%
     - 96.7% / 90.0%

The report's miss::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 11.001 % (at most 2), 77 mV at u_chq0.u_open_row.u_mem (130.459, 91.68)
            fail drop/VSS: 15.798 % (at most 2), 111 mV at u_chq1.u_open_row.u_mem (130.459, 17.856)
            note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 8 points

Diagnosis, from the run's node voltages (``ir/VDD.voltage.csv``) binned in 12 um tiles and its segment currents:

- The drop is global, not only at the macros. Even the tiles beside a ``VDD`` feed point lose 13 to 16 mV, and the
  middle of the block, where the channel queues and their register files sit, loses 40 to 55 mV. A point feed into a
  1.6 um M9 strap at a 21.6 um pitch spreads through about 5 ohm per square of M8 and M9 per net; 13 mA per point
  then costs 15 to 20 mV before the current leaves M8.
- The SRAM macros draw 102 mW of the 136 mW: the specification's 2.5 mW each, plus the internal power that their
  Liberty views give for the workload's accesses (up to 5.3 mW more in the register files). The worst drops (45 to
  77 mV) are at the register files, whose whole current crosses the core's M6 straps sideways, up to 10.8 um, to the
  next M7 strap.
- The east edge lies 30 um from the nearest ``VDD`` point and 55 um from the nearest ``VSS`` point, because the
  bump rule drops a point that falls beyond its net's last M9 strap, and the sparse M9 pitch left the ``VSS`` column
  at x = 150 um out.

The fix, run R05: M8 and M9 straps of 1.8 um at a 6.0 um pitch (near the kit's 2 um width limit; these layers carry
no signals), and M6 and M7 straps over every SRAM joined to M8, so that a macro's current goes straight up.
