Design review
=============

The plan of Huaraz-SCH was reviewed before design work by working concrete cases through it: area and pins against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the
scheduler itself. Each finding below gives the case that fails, how serious it is, what the plan now does about it,
and the testbench run, protocol model or flow step that shows the fix holds. Bench runs are named as the testbench
names them, and the protocol models run with ``make model``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One lone request per cycle to random banks needs a table read at enqueue and a table write at grant on the
       one-port open-row SRAM, so a channel reaches only 0.5 grants per cycle. A four-bank kernel scan from an empty
       queue runs at half rate the same way.
     - serious
     - The table is only a hint and never stalls an enqueue. Live entries and a small buffer of recently emptied banks
       are searched first, the table is written on eviction in a cycle without a lookup, lookups win the port, and a
       known bit per bank turns a dropped or unwritten word into a closed bank.
     - bench run workload (grant rate), bench run rows (random banks on one channel, four-bank rotation from an empty
       queue at one grant per cycle with its row hits), model/open_row_pipeline.m
   * - 2
     - A masked kernel entry keeps a stale hit bit while a grant changes its bank's open row in the cycle that a
       younger kernel entry to the same address enqueues. The younger entry copies the old row, is taken as a hit and
       is granted first. Entries whose table read is in flight, and host and kernel enqueues of one cycle, fail alike.
     - serious
     - Every entry between lookup and live takes each grant to its bank, enqueues of one cycle are related to each
       other, a pending table write is forwarded to a read of its bank, and an entry waits while an older entry of its
       queue has the same bank and row.
     - model/open_row_pipeline.m (no false hit, order within a source), bench run rows (the same-cycle sequence)
   * - 3
     - With ``host_rsp_ready`` low the 32-entry egress FIFO fills and the 33rd completion has nowhere to go. Two
       channels completing in one cycle need two egress writes. A 129th outstanding host request of a channel would
       reuse a live completion tag.
     - serious
     - Completion tags have valid/ready, egress takes one write a cycle round robin, and the outstanding-table index
       is allocated at host enqueue, so a request without one waits in ingress.
     - bench run backpressure (``host_rsp_ready`` low while both channels complete every cycle, one response per
       request)
   * - 4
     - With a staging region asleep, ``eng_res_ready`` shows its frozen free space, the handshake completes at edge
       k+1 and the first gated edge is k+2, so the result is lost. Kernel enqueues, descriptor writes, kernel
       completions, a region in reset with its gate off, and a command held on its port when the queue empties fail
       alike.
     - serious
     - Every ready into a gated region is ANDed, in ungated logic, with a registered bit that says the region is
       clocked at the next edge and out of reset. A held command and an outstanding kernel request count as pending
       work.
     - bench run wake (each region asleep, then a transfer on each input in the first possible cycle),
       model/message_level.m
   * - 5
     - A host read with tag 5 is outstanding when ``hrst_n`` pulses. The host reuses tag 5 and gets the old
       completion as the new response.
     - serious
     - An ``hclk`` reset alone flushes the queued host entries and marks every outstanding index stale. Their
       completions are dropped without a response. A one-bit epoch was first planned, and the message-level model
       showed that two resets bring it back to the old value, so the mark is kept per index.
     - bench run hreset (``hrst_n`` in mid-traffic, tags reused right after it), model/message_level.m
   * - 6
     - With the mask at the central throttle the grant loop takes about 1,150 ps against about 885 ps. A mask
       registered one stage after the bucket lets the last token grant twice.
     - serious
     - Registered eligibility updated by the one-hot grant, each channel's bucket and mask beside its arbiter, the
       mask taken from the bucket's next value, a saturating bucket, and LVT with some SLVT in the loop.
     - placed timing at SS, bench run throttle (minimum token rate, kernel grants never above tokens),
       model/message_level.m
   * - 7
     - Far corners lie about 195 um past a central split, so gates padded at the centre give 400 to 450 ps of
       insertion in RVT.
     - serious
     - Each gate sits on the trunk where it is reached at 130 to 170 ps, nearest its region and unpadded, clock cells
       are SLVT, and the trunk runs on M7 at double width.
     - the clock script (insertion, skew, gate arrival, port-register spread) on the first clock tree
   * - 8
     - Layout adds SRAM hold buffers for about 2,000 inputs, scan hold buffers, port buffers and the tree, so a size
       set from the synthesized count places about a third larger. At low depth the ungated flops approach 10% of
       the ``mclk`` flops.
     - serious
     - Cells are counted at the first synthesis and the first placement and ``QUEUE_DEPTH`` is set for the placed
       count. SRAM clock pins hang on their registers' leaf nets, and the ungated units stay lean.
     - the run record of the cell counts, the gated-flop share from the clock script
   * - 9
     - A 32-bit timestamp and a 16-bit host tag alone exceed the 46-bit payload word.
     - serious
     - Timestamp and host tag go into the outstanding table at host enqueue. The payload holds the completion index,
       column, opcode and command fields.
     - bench run fields (every field at its widest). A latency across the 32-bit timestamp wrap needs 2\ :sup:`32`
       cycles and is not reached at the ports, so it stays a miss.
   * - 10
     - The first lookup of a bank that was never written returns an unknown row, and the grant becomes X.
     - minor
     - The known bits per bank, cleared by reset, make such a bank read as closed.
     - the four-state reset simulation
   * - 11
     - A chain count fixed before the depth gives 413 flops a chain at depth 26 with 40 chains.
     - minor
     - The count comes from the final scan netlist, per clock domain, with at most 380 flops a chain.
     - the scan script
   * - 12
     - 150 x 240 um holds the cells and macros at 51.7%, not 54%, and the enable, north, west and east budgets were
       40 to 100 ps optimistic.
     - minor
     - All of them are derived again in the Huaraz-SCH block specification, sections Sizes and margins and Timing
       budgets.
     - placed timing at SS, the floorplan check (utilization)
   * - 13
     - Registers under five separately balanced trees can sit 60 ps from their mean arrival, beyond the spread
       allowed at port registers.
     - minor
     - Port registers are held within 25 ps of their clock's mean arrival.
     - the clock script (port-register spread)
   * - 14
     - 1,024 write-data pins on M4 alone need about 98 um of edge beside a 94 um staging block.
     - minor
     - The write-data pins alternate between M4 and M6.
     - the floorplan check (pin edges and layers)
   * - 15
     - A burst of slow host reads drives the kernel rate to its minimum and the host then goes idle. The average gets
       no new sample and the kernel stays throttled. With a minimum of zero, staging never drains, ``eng_res_ready``
       stays low and the engine stops.
     - serious
     - The average decays while no host read is outstanding, and the rate has a floor above zero.
     - bench run throttle (slow host burst, then host idle, kernel grant rate recovers and staging drains)
   * - 16
     - Each result costs a write and a read of a one-port staging buffer. A staging read in the cycle after the grant
       leaves no time to drop the registered ``eng_res_ready``. With no rule for where a result goes, two channels
       could read one buffer in one cycle.
     - minor
     - Staging buffer N serves channel N, its read comes at least two edges after the grant, and a kernel write is
       enqueued only once staged. A buffer whose channel reads takes at most one result every two cycles.
     - bench run filter (result rate into one channel, no result lost)
   * - 17
     - ``chN_cmd_ready`` arrives 550 ps into the cycle, so with one output slot a grant can only follow a seen ready
       and grants come every other cycle.
     - minor
     - A two-entry output buffer for command and write data in each channel.
     - bench run workload (grant rate), bench run backpressure (random ready, no command lost or repeated)
   * - 18
     - If the engine stops taking read data while staging is full, a kernel read held at the command port blocks the
       kernel writes that would drain staging.
     - minor
     - The interface specification requires the engine to accept kernel read data whatever ``eng_res_ready`` says,
       and the testbench's engine model does so.
     - bench run backpressure (``eng_res_ready`` low with staging full while kernel reads go on)
   * - 19
     - Several points were left for the specification to settle, namely the two-cycle wake lead against the edge
       that writes the entry and its first table read, a freed payload slot rewritten in the cycle its payload is
       read, a full queue on one channel blocking the other channel at the ingress head, 256-bit descriptors in an
       SRAM without a write mask, and precharges and refreshes that the controller starts.
     - minor
     - The wake lead is aligned to the enqueue edge, a slot is freed one cycle after its payload read, head blocking
       is specified, descriptors are assembled in a register from configuration writes, and controller precharges and
       refreshes cost only row hits, so the block needs nothing for them.
     - bench runs wake, fields, filter and random

Review of the changed architecture
----------------------------------

The changes to the architecture that followed got the same review, which found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a reset of ``mclk`` alone, completions of old channel commands could answer new host requests that
       reuse the same outstanding indices.
     - serious
     - ``mrst_n`` also resets both channel controllers and the engine, so none returns a completion or a result from
       before the reset. This is an integration requirement, stated in the interface specification.
     - bench run mreset
   * - 2
     - Host entries flushed by an ``hclk`` reset never gave back their outstanding-table indices. Six resets leak
       every index and ingress stalls.
     - serious
     - In the last cycle of the ``hclk``-reset indication the throttle frees every index that is allocated and not
       issued.
     - bench run hreset (six resets in a row)
   * - 3
     - One registered ``eng_res_ready`` cannot protect two staging buffers that are gated separately.
     - serious
     - ``eng_res_ready`` requires both staging regions and the kernel region to be clocked in the next cycle, both
       buffers to have room, and no staging read in the next cycle. ``eng_res_valid`` wakes all three regions.
     - bench runs wake and filter
   * - 4
     - A configuration response from before an ``hclk`` reset could be delivered after it.
     - serious
     - On the ``hclk``-reset indication, config discards reads in progress and pending responses, and the throttle
       discards host completions waiting for egress.
     - bench run hreset

Change 1.1 (channel statistics)
-------------------------------

Release 1.1 adds the channel statistics registers and the clear of ``KERNEL_ERRORS`` to the released block. Cases were
worked through the change request for release 1.1 against the released interface and unit specifications, and four
serious faults came out (20 to 23). The change was fixed for each. Working the hazards of the change through the
patched RTL gave one more finding (24), the first ECO trials and runs three more (25 to 27), and the work on the
ECO's routing two more (28 and 29).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The kernel error counts are registers of ``u_kernel``, behind the kernel gate, and ``u_config`` only reads
       them. After a dropped launch the kernel region falls asleep. A write of 0x16 gives it no work, so the clear falls
       on an edge that the kernel never sees, the response leaves, and the next read returns the old counts.
     - serious
     - The clear goes to the kernel as one more operation on the descriptor interface (``desc_clear``). Its valid
       wakes the kernel region, and the write's response waits for ``desc_ready``.
     - bench runs stats_sleep (clear into a sleeping kernel, read back as zero) and kernel_errors_clear
   * - 21
     - A bench that predicts row hits from rows fails a correct scheduler. A dropped table write with two live banks,
       an ``hrst_n`` reset alone (which clears every known bit) or two enqueues of one cycle make the scheduler miss
       where the row rule predicts a hit.
     - serious
     - The bench counts the commands that it sees at each channel port and their hit bits since the clear. It checks
       both registers exactly at quiescence and between bounds under traffic.
     - bench runs stats and stats_hreset_traffic
   * - 22
     - The clear's acknowledge enters the packet acceptance of ``u_config``, which feeds the ingress head (130 flops),
       its read pointer and the register file read enable. The clear's valid enters both queues' region enables, and
       the new indices enter the 17-source read mux. Bringing in the whole cone of each changed register adds over a
       thousand cells and places the region-enable paths again on leftover sites.
     - serious
     - The 1.0 logic stays as it is. The counters are a unit of their own, joined through an OR, an AND and a 2:1 mux
       made as a change list and proven by equivalence. The goals of the ECO come from that list.
     - the frozen check and the cells-added goal of the 1.1 sign-off (``signoff/huaraz_sch_stats.toml``)
   * - 23
     - The channel queue 1 tree ends at 339.7 ps of insertion. Hung on its leaves, 64 scan flops add about 30 fF,
       which slows a BUFx6f leaf by about 22 ps at SS, raises its slew by about 50 ps and takes the ``mclk`` insertion
       above 350 ps.
     - serious
     - Two new leaf buffers in each queue's tree for the counters, sized to the queue's mean arrival and listed as
       clock-tree exceptions. Each is fed by a driver of its own beside the driver of the net above the queue's leaves
       (or of one of the two nets above that), see finding 26.
     - the clock check (insertion, skew, port-register spread), and the slew and clocks checks of sign-off on the 1.1
       block
   * - 24
     - The exact check of finding 21 counts the commands seen since the clear. A command is counted at its grant and
       leaves the port later, and up to six commands of a channel can be between grant and port. Suppose six
       commands wait for ``chN_cmd_ready`` when the channel is cleared, and the ready then rises with no new request.
       At quiescence the grant count is 0, while the bench has seen six commands since the clear.
     - minor
     - The exact check is made only when the channel was idle across the clear and across the read. Otherwise the
       bench checks each count within six of the commands seen between the clear and the read, by the windows given
       in the Huaraz-SCH interface specification, section Channel statistics (release 1.1).
     - bench run stats (a clear under traffic, and one at quiescence)
   * - 25
     - The count registers step by a plain 32-bit increment. Synthesis builds it as a chain of 26 gates, which takes
       about 1.3 ns at SS, and the first ECO trial missed ``mclk`` on it by over 500 ps.
     - serious
     - Each byte steps when the bytes below it are all ones, and three registered flags per count hold which are,
       taken from the next count. The deepest path from a count register is 12 gates.
     - setup at SS in the ECO stage and in sign-off of the 1.1 block, unit bench chq_stats (carries out of every bit)
   * - 26
     - A new leaf buffer hung straight on the net above the queue 1 leaves, or two levels up, puts its input wire
       across the queue on that net. It slowed released flops of queue 1 to 360.9 ps of insertion, and the port
       registers of ``mclk`` spread 33.5 ps from their mean.
     - serious
     - A driver beside the driver of the feed net takes the new branch, so the released tree gains one input pin and a
       short stub. The choice of feed and leaf size counts any later released flop at twice its delay.
     - the clock check of the 1.1 block (insertion 340.4 ps, port spread 22.9 ps)
   * - 27
     - The counters join a chain after its last flop, and the pin that fed the chain's output moves to the new last
       flop. On some chains the first inverter after the last flop also feeds function, so moving its input cut that
       function off (720 registers of channel queue 0 differed from the 1.1 synthesis), and moving a later pin left
       the released path without a load, which the chain file's trace stopped on.
     - serious
     - The counters enter ahead of the first flop of a chain of their queue. Only that flop's scan input moves, which
       feeds nothing else.
     - sign-off's ``equiv`` check of the 1.1 block, and the power check's workload run (which saw a false row hit)
   * - 28
     - The router makes room for the new wires by moving released ones: run R12 moved 982 released nets whose
       connections were unchanged, and rerouted 2,227 nets against the change's goal of 2,200. Holding routed nets as
       special wiring drops their non-default rule, so new wires came up to the clock trees' upper levels at the
       plain spacing, and the ``mclk`` port registers spread 25.6 ps from their mean.
     - serious
     - Routed nets stand as special wiring of their own shapes through the detailed route and get their wires back
       unchanged. Signal nets over the pins of new cells and nets with a non-default rule stay free, and a round that
       leaves violations frees only the nets at them.
     - run R15 (1,791 nets rerouted, 546 of them moved), the clock check of the 1.1 block (port spread 23.5 ps)
   * - 29
     - The flow's session, with every scene loaded, misreads paths from input ports whose setup is bound by a budget
       or by the reset ports' 1.0 ns: a buffer put in for 0.1 ps of hold at ``mrst_n`` into its synchronizer read
       26.7 ps of setup there and -16.4 ps at SS alone. The closing repair would have put in 149 buffers for that
       endpoint.
     - serious
     - The ECO's hold pass leaves short endpoints whose path starts at an input port, and keeps the closing repair off
       their nets. The endpoint reads 5.7 ps of hold in shift mode at FF alone and 15.2 ps of setup at SS.
     - ``make stats-report-paths`` (one scene a session), sign-off's ``slack`` check of the 1.1 block

Three more cases were worked through the patched RTL and hold.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Case
     - Outcome in the patched RTL
     - Covered by
   * - A read, a clear and a grant close together. Packets are taken one at a time, so a read and a clear never
       share a cycle.
     - A read taken in cycle ``c`` misses the grant decided in cycle ``c - 1``, which the next read shows. A clear
       taken in cycle ``c`` counts that grant after the clear, so the counts become 1 and its hit bit.
     - bench runs stats_same_cycle and stats_back_to_back, unit bench chq_stats (wrap and same-cycle clear)
   * - ``h_rst_m`` while a clear waits at the ingress head
     - ``cfg_valid`` is 0 while the ingress read side is in reset, so neither the clear request nor the acceptance
       can rise, and the head is flushed. A clear taken at an earlier edge has taken effect, and only its response can
       be lost. No clear takes effect twice.
     - bench run stats_hreset_pending
   * - A clear behind a response that egress has not yet taken
     - The clear request carries ``!rsp_valid``, so no queue or kernel sees a clear, and none is woken, until the
       packet can be taken. The clear then waits for the wake-up, if its region sleeps, and takes effect at the edge
       that takes it.
     - bench run stats_back_to_back

Grade 8000
----------

The plan of grade 8000 (``mclk`` at 1.0 GHz) was worked through against the requirements and the records of the
released block, with its budgets recomputed at 1,000 ps. It had five faults (30 to 34), and each was fixed in the
plan before the layout started.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The slack table left out the logic that 1.1 added, which loses 111 ps like the rest. The statistics clear into
       the region hold counts, which feed the regional gates' enables, falls from +64.2 to about -47 ps. The hazards
       quoted 1.0's insertion delay and port-register spread instead of 1.1's (342.0 and 23.5 ps).
     - serious
     - The table and the hazards take the figures of run R15. Placing each queue's counters beside its grant logic
       was kept in hand, and was not needed: the 1.1 classes were positive at placement without it (run R17).
     - the worst path of every class, the 1.1 classes included, at placement (run R17, ``make grade-place-paths``)
       and on the routed grade (``make grade-report-paths``, sign-off's ``slack`` check of
       ``signoff/huaraz_sch_8000.toml``)
   * - 31
     - The plan offered one more stage on the completion path. A completion accepted in cycle ``a`` already reaches
       the mask at ``a + 6``, so the stage would put it past the specification's seven cycles, and the throttle unit
       testbench would fail.
     - serious
     - The path may be shortened only between its existing registers, never by another stage.
     - the throttle unit testbench and the throttle run of the top-level testbench on the grade's copy (sign-off's
       ``bench`` check of the grade). No stage was added, since no RTL patch was needed.
   * - 32
     - Spare flops with tied clock pins read as unclocked registers in every mode, which fails the placed-design
       check and sign-off's constraint checks.
     - serious
     - Each spare flop is clocked from a leaf of the nearest regional gated tree, with its data inputs tied, and is
       kept off the chains.
     - the placed-design check, sign-off's ``constrained`` and ``structure`` checks, and the own clock and idle power
       checks on the grade
   * - 33
     - ``scan_en`` reaches the SE pins of the 44 flops of the ``hclk`` chain, so timing it in shift from an ``mclk``
       input delay alone makes a crossing into ``hclk`` that is not listed.
     - moderate
     - The shift constraints give ``scan_en`` an input delay on each clock.
     - sign-off's ``crossings`` and ``slack`` checks in shift on the grade
   * - 34
     - The reset-port row had the wrong sign. The reset ports are bound by the 1.0 ns maximum delay and their input
       delay falls from 444 to 400 ps, so ``mrst_n`` gains 44 ps rather than losing 41.
     - minor
     - The row is corrected, and the room pays for a hold cell ahead of the ``mrst_n`` synchronizer.
     - the reset-port class at SS and FF on the grade (``make grade-report-paths``), sign-off's ``slack`` check
   * - 35
     - Each spare group's tie net had the name of its tie cell. A Verilog reader refuses a cell and a signal of one
       name, so sign-off could not read the routed netlist, and its parasitics check found the 40 tie nets without
       parasitics.
     - serious
     - The tie nets are named ``spare_N_low``.
     - sign-off's ``structure``, ``equiv``, ``rtl`` and ``parasitics`` checks of the grade (run R18 and the run of
       record)
   * - 36
     - Grid points inside a macro moved to the nearest free point, and two pairs of them to the same point, so two
       groups lay on one another.
     - moderate
     - A placed group blocks its own place. The nearest two of the 40 groups now stand 3.0 um apart, and no cell is
       more than 2.9 um from its group's centre.
     - the spare list of the grade (``make grade-handoff``), sign-off's ``placement`` check
   * - 37
     - The written timing model states the hold of ``host_req_valid`` at SS 5.2 ps more pessimistic than the block
       (14.27 against 9.07 ps, rising data, and -9.81 against -15.01 ps before the tree bound of R18). About 5 ps stand
       in the 1.0 model too (-65.41 against -70.47 ps), where a larger arc of the port group hid them. The model writer's early delay through the ``AO32x1`` on the
       port's worst hold path is 5.47 ps (nominal) shorter than the timer's, the same at every slew and load of the
       table; derates, common-path pessimism, index interpolation and the clock at the register were each ruled
       out, and the writer's inner cause was not found (run R23).
     - minor
     - The step that writes the models lowers a hold table only where it is listed in
       ``scripts/handoff/traced_holds.txt`` and its trace holds: the block's worst hold path runs through the
       ``AO32x1`` at 16 pairs of clock and data slew, with the same gap at each. It keeps the writer's figure where
       the trace fails and stops on any other hold gap above 0.5 ps. Releases 1.0 to 2.1 lowered every gap of 0.5 to
       10 ps untraced; in 1.0 and 1.1 the port's worst hold path runs through an ``AO22x1`` and no ``AO32x1`` (R33).
     - ``make check-handoff-liberty`` on 1.0, 1.1 and the grade (R23, and with every own check in R24 and R25), the
       step on every release's layout (R33); the self-test cases ``handoff_adjust_hold_far``,
       ``handoff_adjust_hold_unlisted``, ``handoff_adjust_trace_unread`` and ``handoff_keep_untraced``
   * - 38
     - The testbench's four-bank rotation (run ``rows``) stopped the host traffic once 350 commands had left and
       expects 396 row hits from 400 requests. That held only while ``hclk`` is faster than ``mclk``. At
       1,000 ps the clocks are equal, 37 requests were still inside the block when the traffic stopped, and the run
       failed with 359 hits on the 363 requests sent, every one but the first of each bank.
     - serious
     - The run's stimulus stops the traffic only once all 400 requests are sent (commit 811e09e); every check of
       the run keeps its numbers. At 1,111 ps the run's log and full trace are unchanged on the RTL of 1.0 and 1.1.
     - the simulator's runs before and after the change at 1,111 and 1,000 ps (R23); sign-off's ``bench``,
       ``gatesim``, ``coverage`` and ``mutants`` of the grade at 1,000 ps (R24, R25); the failures stay recorded in
       R19, R20 and R22
   * - 39
     - At 1,000 ps sign-off's mutant 25, the bank comparison that marks kernel place 5 of channel 0's queue as
       affected by a grant stuck at 0, survived every bench run: its stale row hit only shows when the place holds the
       head of a bank's reads while a grant of another row reaches that bank, and the runs reopened the row before the
       place was granted. At 1,111 ps the ``mreset`` run had met that state by chance.
     - minor
     - A new case at the end of the ``rows`` run (commit 58c0391) holds grants off with a host row miss to bank 33,
       five kernel row hits of bank 32 on the first kernel places and bank 33's kernel hits from place 5 on, and lets
       the tightest starvation guard grant the miss after one hit; the head of bank 33's reads must then go out as a
       miss. It fails a copy of the RTL with the mutant at 1,000 and 1,111 ps and passes 1.0, 1.1 and the grade. No
       earlier case changed.
     - sign-off's ``mutants`` of the grade (R24, R25); the simulator's runs of the copy with the mutant (R24)

Revision A1 (metal-only change on grade 8000)
---------------------------------------------

The plan of revision A1 was worked through against the requirements, the grade's plan and the released RTL and flow
scripts. The reset-value OR, the scan inputs, the spare count, hold on the new paths and the clock tree held. Three
faults came back, and the plan was fixed for each before the ECO stage was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - ``base_layers`` compares fill too, and the grade's ``[frozen]`` start is the routed database before fill. A1
       would go through the finish stage again, which places fill afresh, so the check would see thousands of cells
       that the start lacks. Skipping fill instead would leave A1's base masks unlike A0's GDS.
     - serious
     - The start is A0's final database, after fill. The ECO stage runs on it, keeps its fill and writes the final
       views itself, with no finish stage after it.
     - sign-off's ``frozen`` check on A1 with ``base_layers`` kept, and the goals of 0 cells added, removed, moved
       and resized (runs R26 to R28)
   * - 41
     - ``ID`` bit 1 is 0 in A0, so synthesis dropped every index-0 term from bit 1's cone. An OR at the response
       register's D pin changes a response that ``host_rsp_ready`` holds while an ``ID`` read waits at the ingress
       head (0x0810 leaves as 0x0812), and answers a write to index 0 with data 2.
     - moderate
     - The select comes from bit 0's cone, where the edit of bit 0 frees it, and goes into a read term of bit 1
       ahead of the statistics mux, the write mask and the hold (specification, section Grade 8000 revision A1).
     - the cases of a held response with an ``ID`` read behind it and of a write to index 0, in the A1 testbench on
       A1's RTL and netlists (sign-off's ``bench`` and ``gatesim``); sign-off's ``equiv`` and ``rtl`` on the routed A1
       netlist; the flow's equivalence step (runs R26 to R28)
   * - 42
     - A0's spare step flags all 400 spares do-not-touch, and the database keeps the flag, so the first reconnection
       of a spare input is refused.
     - moderate
     - The ECO stage clears the flag on the spares that it uses, makes its edits and sets it again.
     - a probe on A0's database, where the disconnection of a flagged spare's pin is refused, and one on A1's,
       where the seven spares in use carry the flag again (R28); the stage's change list of every connection it
       made; sign-off's ``frozen`` check on A1 (runs R26 to R28)

Revision B0 (power recovery on grade 8000)
------------------------------------------

The plan of revision B0 was worked through against the requirements, the grade's and A1's plans, the change and
this specification, and its clock, power and timing budgets were computed again. Five faults came back, and the plan
was fixed for each before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The tree builder balances every pin below a regional gate to leaf latency, a leaf gate's clock pin included,
       so the registers behind it arrive one gate delay later and ``mclk`` insertion goes from 341.3 to about 359 ps
       against 350.
     - serious
     - Each leaf gate takes a leaf buffer's place: it drives its registers itself, one gate per leaf cluster of
       about 16 registers, sized to drive them at a leaf's slew, moved to their middle and marked a leaf of the
       regional tree, so its net gets no tree of its own. The regional gates and the ungated buffer stay. Two causes
       found in the trials also had to go: a regional gate placed by its direct sinks only (it now counts the
       registers behind its leaf gates) and banks spread by their data (each leaf gate's net weighs 3 in
       placement).
     - the own clock check on each B0 tree and routed B0 (insertion, skew, port band, gate arrival), R30 and R31
   * - 44
     - Synthesis runs before scan is stitched, and an inferred gate's ``SE`` is tied off, so in shift the registers
       of empty queue entries take no edge and every chain through them fails.
     - serious
     - Leaf gates are instantiated in the B0 RTL patch through ``huaraz_leaf_gate``, whose ``SE`` is the block's
       ``scan_en``; synthesis infers none.
     - the scan shift simulation through every chain on the placed and on the routed B0 netlist (R31)
   * - 45
     - The inference option gates every register with a load enable: configuration registers, the ingress head, the
       throttle's maps, ``hclk`` registers and the port registers (those driving ``ch0_*`` and ``ch1_*``, and the
       result input register), which set the port band.
     - serious
     - Gates are instantiated on the chosen banks only (specification, section Grade 8000 revision B0). The own clock
       check lists every leaf gate and fails on one outside the five regions, in front of a port register, an SRAM
       clock pin or a spare flop, or with ``SE`` not on ``scan_en``.
     - that check on B0 (R31), and its five self-test cases, each a leaf gate put in a wrong place in a copy of
       A1's database
   * - 46
     - Idle is about 4.0 mW of ungated clocking, which leaf gates do not touch, so full load must stay at or above
       26.8 mW for the 15% idle ratio.
     - serious
     - The plan states the floor, the measurement of A1 gives it (idle 4.015 mW, floor 26.77 mW), and the power check
       with its idle ratio runs on every B0 layout. The trunk (0.09 mW) and the ungated tree weigh little, and with
       gating alone B0's idle share is about 12%, so they stay as the grade has them.
     - the power check on A1 (R29) and on each B0 layout (R30, R31)
   * - 47
     - A relation bit is written from its row and its column, so a bank with one enable would need a new encoding,
       which register-matched equivalence cannot compare with A1's.
     - serious
     - The relation matrices stay ungated and as they are. Every gated register keeps its enable in its next-state
       logic and equals A1's register bit for bit.
     - equivalence of the synthesized and the routed B0 netlist with the patched RTL, in the flow's step and in
       sign-off's ``equiv`` and ``rtl`` (R31)
