R05: supply grid and bump pads
==============================

R05 answers R04's one miss, static IR drop. The flow's names for the router's own steps moved into the tools folder
first (the layout came out the same to the byte), then the grid changed:

- M8 and M9 straps of 1.8 um at a 6.0 um pitch, 1.2 um apart, in place of 1.6 um at 21.6 um. These layers carry no
  signals, and the kit allows at most 2 um of width and asks 1 um of spacing beside wide metal.
- Over each SRAM, M6 straps (0.288 um at 2.7 um) and M7 straps (0.544 um at 2.7 um) joined to M8, and the M5 grid
  to the macro's M4 pins at 1.2 um in place of 2.4 um.
- The bump rule of the specification lands each bump on a 16 um pad and feeds every M9 strap of its net under the
  pad, at points 4 um apart. R03 and R04 fed one point a bump.

Trial runs of the ``ir`` check alone, each on a layout of its own (``signoff run --only ir`` with its own ``--out``),
all with the workload's power of R04 (135.6 mW, 102.0 mW of it in the SRAMs):

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD worst / average
     - VSS worst / average
   * - R04: M8, M9 1.6 um at 21.6 um; only M5 (2.4 um) added over the SRAMs
     - one point a bump (15 and 8)
     - 77.0 mV (11.0%) / 31.0 mV
     - 110.6 mV (15.8%) / 54.0 mV
   * - M8, M9 1.8 um at 6.0 um; M5, M6 (5.4 um) and M7 (5.4 um) over the SRAMs
     - one point a bump (15 and 12)
     - 22.5 mV (3.2%) / 7.1 mV
     - 27.2 mV (3.9%) / 11.1 mV
   * - the same
     - bump pads (200 and 216 points)
     - 13.6 mV (1.94%) / 2.0 mV
     - 13.7 mV (1.96%) / 2.3 mV
   * - as committed: M5 at 1.2 um and M7 at 2.7 um over the SRAMs
     - one point a bump (15 and 12)
     - 18.3 mV (2.6%) / 6.8 mV
     - 25.7 mV (3.7%) / 10.9 mV
   * - as committed
     - bump pads
     - 9.7 mV (1.38%) / 2.0 mV
     - 11.3 mV (1.61%) / 2.3 mV

With one point a bump the drop near each point is one strap's spreading resistance, and the ``VSS`` column of the
die's west edge lies about 50 um from the nearest ``VSS`` point; the pads feed the edge straps from the bumps over the
die's edges as well. The worst drops left are at the register files of the channel queues and the egress FIFO, each
drawing up to 7.9 mW in 100 um\ :sup:`2`. A ``drc``, ``grid``, ``lvs`` and ``routing`` run on the committed grid
passed before the full run.

The full run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ecbf1e8, with an empty home folder.
It took 55 minutes, of which 48 were sign-off, with a trial run beside it for part of the time.

Verdict: SIGNOFF PASS, 27 checks passed. Not applicable: lock (the clone has no lock folder beside it), frozen,
antenna (the kit has no antenna rules), rebuilt, levels (no hardened block below), faults (none listed) and record
(written, not compared). The project's own checks all passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - R04
     - R05
   * - Standard cells / utilization
     - 94,662 / 61.8%
     - 94,674 / 61.8%
   * - Setup slack, worst of both modes (SS)
     - +44.4 ps
     - +37.0 ps
   * - Hold slack, worst of both modes (FF)
     - +8.2 ps
     - +7.9 ps
   * - Clock latency / skew / port skew (mclk, SS)
     - 286 / 28.6 / 16.2 ps
     - 290 / 30.7 / 19.1 ps
   * - Power at the workload, of it SRAMs
     - 135.6 mW, 102.0 mW
     - 135.8 mW, 102.0 mW
   * - Static IR drop, worst rail
     - 15.8% (VSS)
     - 1.61% (VSS, 11.3 mV); VDD 1.38% (9.7 mV)
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0
   * - mclk insertion / skew, gates (own clock check)
     - 308.2 / 25.7 ps, 139.0 to 141.9 ps
     - 317.0 / 28.4 ps, 143.2 to 146.5 ps
   * - Idle share / SLVT share (own checks)
     - 9.45% / 3.4%
     - 9.47% / 4.3%

The denser M8 and M9 and the SRAM grids cost the clock 9 ps of insertion and setup 7 ps; every other figure moved by
less than 1%. ``runs/signoff.csv`` was written by this run.
