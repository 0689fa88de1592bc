Release 1.1 change
==================

Release 1.1 adds the channel statistics registers ``CH0_STATS`` (0x05) and ``CH1_STATS`` (0x06) and lets a write
clear ``KERNEL_ERRORS`` (0x16). Release 1.0 stays buildable as it was released, so its RTL, testbench and scripts
are not edited. The change is held here as patches that make applies to a copy, and as an ECO stage on the routed
1.0 database.

=========================== ==========================================================================================
File                        Content
=========================== ==========================================================================================
``rtl.patch``               The two new units (``huaraz_chq_stats`` in each channel queue, ``huaraz_config_stats`` in
                            the configuration unit) and the few joins into the 1.0 RTL
``tb.patch``                The testbench with its reference model of the three registers, the new tests and the
                            counter's unit testbench (``tb/units/chq_stats_tb.sv``)
``bench_runs.txt``          The bench runs of release 1.1 for sign-off, which allows twelve
``stats.mk``                The make rules of the copy, its synthesis, the ECO stage, the finish and the checks
=========================== ==========================================================================================

Sign-off allows at most twelve bench runs, and release 1.0 uses twelve. Release 1.1 therefore joins ``+test=fields``
and ``+test=filter`` into one run (``+test=fields,filter``, in that order, since ``fields`` checks reset values) and
runs the seven new tests one after another in one simulation. ``+test`` takes a comma-separated list.

Build
-----

``make stats`` copies ``rtl/`` and ``tb/`` to ``build/stats``, applies both patches, writes
``build/stats/design.json`` (``scripts/stats_design.py``), synthesizes the copy with the 1.0 script and the new units
kept apart (``tools/synth_stats.tcl``), writes the change list (``flow/stats_changes.py``) and runs the ECO stage
(``flow/stats_eco.tcl``) on ``build/layout/7_eco.odb`` of release 1.0, then the 1.0 finish and GDS merge.
``make signoff-stats`` adds the hand-off views of 1.1 (``build/stats/handoff``), sign-off of
``signoff/huaraz_sch_stats.toml`` and the project's own checks on the 1.1 block. ``make bench-units`` and
``make bench-units-selftest`` include the counter's unit testbench and its two failing cases
(``tests/cases/stats_unit_chq_stats_*``).

The ECO stage
-------------

The change list holds the cells of the two units, taken from the 1.1 synthesis under their instance paths, the
joins, and the inverters that give register outputs in true polarity. The joins are found by query in the routed
1.0 netlist:

* the clear requests wake their region: a gate after the net that computes ``region_next_on`` (the enable register's
  D input, behind its buffers), and a 2:1 selection of ``hold_cycles`` ahead of each bit of the region's hold count;
* the packet acceptance: an AND after each net that takes the configuration packet. The generator finds those nets
  by simulating the netlist on 1,024 patterns against the acceptance of release 1.0, and stops unless one is found;
* the read: a 2:1 selection of 64 bits ahead of ``response_data``;
* the kernel error counts: an AND with the inverted clear ahead of each bit.

Every released cell is locked and set dont_touch. The new cells start at the mean place of the cells that they join
and are legalized around the locked ones (a counter unit leaves the configuration unit's read mux out of that mean).
The counters' flops join the scan chain that starts nearest to them among those of their own queue, ahead of its
first flop, and the chain report of 1.1 is written from that of 1.0. Each queue
gets two new leaf buffers for its counters, each behind a driver that stands beside the driver of its feed net, and
the feed and the leaf size are chosen on placement estimates: the mean arrival of the queue's released flops, no
later released flop, and an estimated clock slew under 55 ps at SS. Electrical and setup repair of the new logic then runs
on placement estimates, and every net that the change list names or whose connections changed loses its wires.

The detailed route holds the released wiring. Each routed net that is to stay is detached from its wire and stands,
for the route, as special wiring of the same shapes, which the router keeps as they are; the wire is attached again
afterwards, unchanged. Two kinds stay free: signal nets whose M2 wiring lies within a track of a new cell's pins,
since they can shut those pins in, and nets with a non-default rule (the clock trunk and the trees' upper levels),
since special wiring carries no rule and new wires would come up to them at the plain spacing. Where a round leaves
violations, the next frees only the nets that the router's report names and those within 0.5 um of a violation
(then 1.5 um, then every net), each round starting from where the last stopped. Run R12, routed without holding,
moved 982 released nets aside.

The new wires can take a few picoseconds of hold from released paths. An endpoint left under the flow's hold margin
gets one of the kit's hold cells ahead of it, placed and routed the same way, so that the closing repair on extracted
wires finds nothing to do (its own hold step, once one endpoint is short, aims well above the margin everywhere: 105
to 149 buffers in the trials). An endpoint whose path starts at an input port is left, and its path's nets are kept
from the closing repair: such a path's setup is bound by the port's budget or by the reset ports' 1.0 ns, which the
flow's session with every scene loaded misreads. The one endpoint of this kind, ``mrst_n`` into its synchronizer,
reads 4.9 ps of hold in shift mode at FF in that session, 0.1 ps under the flow's margin, but 5.7 ps with its own
scene alone (``make stats-report-paths``), and has 15.2 ps of setup against the 1.0 ns bound at SS, less than any
cell costs there (a plain x2 buffer took it to -16.4 ps).

Equivalence of the result with the 1.1 synthesis is sign-off's ``equiv`` check, and ``frozen`` compares it with the
routed 1.0 block.

The testbench
-------------

The bench never predicts hits from rows. It numbers the commands that it sees transferred at each channel port and
keeps the running count of their hit bits (``cmd[2]``). Commands leave in grant order, so the counts of a register
are always the first ``grants`` commands after some command number, and ``hits`` must equal the hit bits of exactly
those commands.

A clear is placed within an interval of command numbers. The lower end is the count when the host handed over the
clear packet. The upper end is the count when its response came back, plus the grants that can still be on their way
to the port. That allowance is the six credits of the grant logic (the two-entry output buffer and the commands in
formation, given in Huaraz-SCH protocol models), and it is 0 when every request that the channel has taken already has its command.
``mrst_n`` places the next count exactly at its release. A clear whose response ``hrst_n`` discards may or may not
have taken effect, so it adds a second interval.

A read is checked when its response arrives. Every command seen before the host handed the read over must be counted,
and at most the allowance may be counted beyond the commands seen by the response. So under traffic the register is
checked between bounds, and a read at quiescence after a clear at quiescence has exactly one right value. The tests
require that exactness wherever they read at quiescence.

The same-cycle case cannot be seen at the ports from a single read. The bench keeps one kernel read granted in every
cycle and sends read, read, clear and read back to back. Packets that wait only for the response register are taken
the same number of cycles apart, so the clear must land as many grants after the second read as that read after the
first, and the read after the clear must count that many grants, the grant of the clear's own cycle among them. The
port shows whether the grants were continuous, and the test fails if they were not.

The bench does not look inside the design, so that sign-off accepts it. ``+test`` also takes a comma-separated list,
whose tests run one after another in one simulation.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``+test=stats``
     - Reset values, host and kernel traffic with generated reads and clears of both registers and stalled ports, then
       exact counts at quiescence with hits and misses present
   * - ``+test=stats_sleep``
     - Reads of sleeping queues, clears into sleeping queues (hold time 4 and 0), a clear and a read back to back
       into sleeping queues, and a clear of ``KERNEL_ERRORS`` into the sleeping kernel
   * - ``+test=stats_same_cycle``
     - Sixteen trials on both channels of a clear against a grant in its own cycle, the grant a hit in some and a miss
       in others
   * - ``+test=stats_hreset_pending``
     - Clears of a channel and of ``KERNEL_ERRORS`` held at the ingress behind 33 blocked responses when ``hrst_n``
       asserts (never started), and clears already taken whose responses the reset discards (taken once)
   * - ``+test=stats_back_to_back``
     - Random sequences of clears and reads of both registers back to back, quiet, into sleeping queues, with a slow
       host response port and under traffic
   * - ``+test=stats_hreset_traffic``
     - Five ``hrst_n`` pulses in mid-traffic with reads and clears of both registers outstanding, then exact counts
   * - ``+test=kernel_errors_clear``
     - Dropped launches and dropped results counted, cleared by writes of all ones and of zero while a descriptor runs

The unit testbench ``tb/units/chq_stats_tb.sv`` is described in ``tb/units/README.rst``.


Broken copies
-------------

Each test was also run by hand, outside make, on copies of the patched RTL with one rule broken. Every copy was caught.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Caught by
   * - Clear accepted without waiting for the queue's region, so a sleeping queue ignores it and the response leaves
       anyway (``stats_clear_ready`` tied to ``2'b11``)
     - ``stats``, ``stats_sleep``, ``stats_same_cycle``, ``stats_hreset_pending``, ``stats_back_to_back``,
       ``stats_hreset_traffic``
   * - The grant of the clear's cycle is lost (``grants <= '0``)
     - ``stats_same_cycle``, and the unit bench
   * - ``KERNEL_ERRORS`` clear accepted while the kernel sleeps (``kernel_open`` tied to 1)
     - ``stats_sleep``, ``stats_hreset_pending``
   * - Hits read one cycle later than grants
     - ``stats``, ``stats_same_cycle``, ``stats_back_to_back``, and the unit bench
   * - No wake-up from a clear (``stats_clear_valid[0]`` left out of ``region_busy``)
     - every statistics test (no response)
   * - Counts stop at all ones
     - the unit bench

Limits
------

The clear of ``KERNEL_ERRORS`` is applied by the bench when the host hands the packet over, so the tests let dropped
launches and results settle before they clear. A discarded clear of ``KERNEL_ERRORS`` is put back by the test that
causes it. After an ``hrst_n`` reset, a command to the line of a discarded request cannot be told from one of a new
request to the same line (a limit of the 1.0 bench), so ``stats_hreset_traffic`` uses random rows.
