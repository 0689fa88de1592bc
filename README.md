# Huaraz-SCH

Huaraz-SCH is the request scheduler of one instance of the pooled-memory controller in a CXL memory expander. It takes
CXL.mem request headers from the host on `hclk` (1 GHz), sorts them into a host queue and a kernel queue for each of
two DDR5-7200 channels on `mclk` (900 MHz), and grants one request per channel per cycle, row hits first and then the
oldest. A kernel engine walks scan and filter descriptors and writes filter results back through staging SRAMs, and a
QoS throttle limits kernel grants from the measured host read latency. It is one flat block in ASAP7 with 17 SRAM
macros and five regionally gated `mclk` domains.

<img src="doc/layout.png" alt="Routed layout of huaraz_sch" width="240">

The picture is the routed block of runs R08 and R09 (`make doc-picture`): staging SRAMs north-east under the engine
pins, the descriptor SRAM north-west, the channel queues' register files and open-row SRAMs on the east, the timestamp
tables in the middle and the FIFOs on the west edge. Its clock nets are drawn in
[doc/clock_tree.png](doc/clock_tree.png) (`make clock-picture`).

**Status: signed off, release 1.0.** `make signoff` from a clean clone of commit 4b6d526 beside the project (run R08)
ended in SIGNOFF PASS with the specification's limits checked against their locked copy: all 28 checks that apply
passed in both modes at every corner, with extracted parasitics, and every one of the project's own checks passed
too. The release run R09 repeated it with the release bars (below), and R10 signed off release 1.0.1 the same way.
Release 1.1 (channel statistics, an ECO on this block), release 2.0 (grade 8000, the 1.1 function laid out
afresh with `mclk` at 1.0 GHz, released not signed off), release 2.0.1 (grade 8000 signed off, with 1.0 and 1.1
signed off again at the same commit) and release 2.1 (revision A1 of grade 8000, a metal-only change of two
register values) and release 2.2 (revision B0 of grade 8000, leaf clock gates on a new base layout, with the SRAM
setup checks derated and traced hold arcs in its hand-off; signed off)
have their own sections below. Only SIGNOFF PASS counts as signed off. The RTL
is frozen at commit a2f0137, and the outline at 157.248 x 248.4 um. `signoff/pending` is empty.

## Targets

Figures from run R08 (commit 4b6d526) unless named; R09 built the same layout. The sign-off command measures the rows
marked "sign-off"; the project's own checks measure the rest.

| Target | Specification | Measured | Measured by |
|---|---|---|---|
| Throughput (grants per channel per mclk cycle) | at least 1.0 | 1.0 | sign-off, bench run workload |
| Setup, both modes, SS | met | +38.7 ps | sign-off |
| Hold, both modes, SS and FF | met, +5 ps handed off | +9.8 ps (FF, both modes) | sign-off |
| Die area | 38,900 to 39,200 um2 | 39,060 um2 (157.248 x 248.4 um) | sign-off goal, `make check-floorplan` |
| Static IR drop per rail, 2.5 mW in each SRAM | at most 2% | VDD 1.54%, VSS 1.61% | sign-off |
| DRC, LVS, router violations | none | none | sign-off |
| Cells | about 50,000; synthesis at most 1.5 x 100,000 | 89,144 routed standard cells (76,848 synthesized) | sign-off |
| Utilization at floorplan | 54% | 54.05% (60.3% routed) | `make check-floorplan`, sign-off |
| Scan chain length | at most 400 | 312 (48 chains) | `make check-targets` |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 339.7 ps, 42.2 ps | `make check-clocks` |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 83.5 ps, 6.2 ps | `make check-clocks` |
| Regional gate arrival | 130 to 170 ps | 143.0 to 146.4 ps | `make check-clocks` |
| Port registers around their clock's mean | within 25 ps | 22.4 ps (mclk), 5.5 ps (hclk) | `make check-clocks`; sign-off 19.2 ps |
| mclk flops behind a regional gate | at least 90% | 90.9% | `make check-clocks` |
| Idle power / full load (standard cells) | at most 15% | 10.12% | `make check-power` |
| SLVT share of cells | at most 35% | 4.2% | `make check-targets` |
| Hand-off SDC and Liberty against the block | 1 ps; 2 ps or 1% | met at SS and FF | `make check-handoff-sdc`, `make check-handoff-liberty` |
| Mutants caught | 85% all, 70% control | 96.7% (29 of 30), 90% (18 of 20) | sign-off |
| Lines and branches covered | 90% | 99.5%, 98.7% | sign-off |

What stays open is listed in the specification's section Status: the block is above the planned 50,000 cells at
the smallest accepted queue depth; three mutants cannot be seen by any testbench, for reasons given there; the
unit testbenches in `tb/units` cover the rules that the ports cannot reach; the SRAM clock feeds leave little room
on the mclk insertion delay and port spread; and the hand-off Liberty models carry setup arcs raised to the block's
own timing and, in the sets of releases 1.0 to 2.1, hold tables of `host_req_valid` lowered without a trace
(integration notes, section Timing model). The run records are in [runs/](runs/index.rst).

## Release 1.0

Release 1.0 is commit 0f3fa2c. Run R09 built it in a clean clone beside the project (at e8f2b1c, which differs only
in `runs/signoff.csv` and `.gitignore`) and ran `make signoff SIGNOFF_ARGS=--release`, that is, `signoff run
signoff/huaraz_sch.toml --release` followed by the project's own checks. Sign-off ended in SIGNOFF PASS with 29
checks passed, the lock and the comparison with R08's record included, and every own check passed
([runs/r09_release.rst](runs/r09_release.rst)). Its layout is R08's to the bit, so the figures above hold for it.
The hand-off views are those of `make handoff` (integration notes, section Hand-off views). What stays open is listed
under Targets above and in the specification's section Status.

## Release 1.0.1

Release 1.0.1 is release 1.0 with a sign-off that completes on a slower host. The only change is `patience = 3` in
`signoff/huaraz_sch.toml`, which gives every tool of the sign-off command three times its default time-out of 60
minutes: the timing audit runs single-threaded for about 30 minutes here, and had not finished after an hour on a host
two to three times slower. The constraints were not changed, since the audit's time goes into one path search per port
for each of the 2,021 ports, so the hand-off views are those of 1.0. The design, its netlist and its layout are those of
1.0: the flow's inputs are unchanged, two builds of the release commit gave the same DEF and netlist checksums, and
sign-off's record check found all 44 of R08's recorded figures within 2%.

Release 1.0.1 is commit a1c8cc1. Run R10 signed it off from a clean clone beside the project on a host with 15 cores:
`make signoff` in 55 minutes and then `make signoff SIGNOFF_ARGS=--release` in 52 minutes, both SIGNOFF PASS with 29
checks passed and every own check passing ([runs/r10_release_1_0_1.rst](runs/r10_release_1_0_1.rst)). A full
`make signoff` of 1.0 takes about 55 minutes on that host (now followed by release 1.1's, see below); start it in the
background.

## Release 1.1

Release 1.1 adds a grant count and a row-hit count for each channel at configuration registers 0x05 (`CH0_STATS`)
and 0x06 (`CH1_STATS`), each cleared by a write, and lets a write clear `KERNEL_ERRORS` (0x16). It is made as a
functional ECO on the routed 1.0 block, so the chip keeps the floorplan, clock tree and almost all of the routing of
1.0. The 1.0 RTL and scripts are unchanged and `make` still builds the 1.0 block. The RTL and testbench changes are
patches in [eco/](eco/README.rst) that make applies to a copy under `build/stats`, and the ECO stage
(`flow/stats_eco.tcl`) takes the new units from the copy's synthesis into the routed 1.0 database, joins them to the
1.0 logic through the gates of a change list, places only the new cells, stitches the counters into their queues'
chains, gives each queue two leaf buffers of its own, routes what changed and repairs on extracted wires. Its
sign-off configuration is `signoff/huaraz_sch_stats.toml`, with the same locked limits, a `[frozen]` table that
starts from the routed 1.0 block, and goals on what the change may add and move. The registers are specified in the
interface specification (section Channel statistics (release 1.1)), the units and joins in the units page, and the
review of the change in the design review (findings 20 to 29).

**Status: signed off, release 1.1.** Release 1.1 is commit 1013a1d. Its run of record R15, a clean clone of commit
15d1fa7 beside the project with the lock in place (`make signoff-stats SIGNOFF_STATS_ARGS=--record`), ended in SIGNOFF
PASS with all 29 checks that apply passed, `frozen` applied among them, and every own check passing. The release run
R16, a clean clone of 1013a1d (`make signoff-stats SIGNOFF_STATS_ARGS=--release`), ended in SIGNOFF PASS with 30
checks passed, the lock and the comparison with R15's record included, and every own check passing. The 1.0 release
bars were run again at d8130eb (R14, SIGNOFF PASS with 29 checks; the commits after it change only the ECO stage, the
report of path classes, the 1.1 records and documents). `signoff/pending` is empty. The earlier run of record R12 had
missed the change's own goal on rerouted nets (2,227 against 2,200), because the router moved 982 released nets aside;
the ECO stage now routes with the released wiring held (findings 28 and 29 of the design review).

| Target | Specification | 1.0 (R08) | 1.1 (R15) |
|---|---|---|---|
| Cells (routed standard cells; synthesized) | 100,000 at most synthesized | 89,144; 76,848 | 90,214; 77,479 |
| Cells added, moved, removed by the ECO | at most 1,800, 0, 0 | - | 1,070, 0, 0 |
| Nets rerouted by the ECO | at most 2,200 | - | 1,791 (1,070 new, 175 rejoined, 546 moved) |
| Setup, both modes, SS | met | +38.7 ps | +38.1 ps |
| Hold, both modes, FF | met, +5 ps handed off | +9.8 ps | +9.7 ps |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 339.7 ps, 42.2 ps | 342.0 ps, 44.0 ps |
| Port registers around their clock's mean (mclk) | within 25 ps | 22.4 ps | 23.5 ps |
| mclk flops behind a regional gate | at least 90% | 90.9% | 91.0% (13,446 of 14,783) |
| Idle power / full load | at most 15% | 10.12% | 10.03% |
| Static IR drop per rail | at most 2% | VDD 1.54%, VSS 1.61% | VDD 1.54%, VSS 1.61% |
| Clock slew at the clock pins, TT | at most 60 ps | 20.5 ps | 51.8 ps (a counter leaf) |
| Scan chain length | at most 400 | 312 | 381 |
| SLVT share | at most 35% | 4.2% | 4.2% |
| Mutants caught; lines and branches | 85%, 70% control; 90% | 96.7%, 90%; 99.5%, 98.7% | 96.7%, 90%; 99.5%, 98.7% |

The 1.1 figures are those of run R15 and of the project's own checks on the same layout (the build in the project's
folder wrote the same DEF as R15's clone): [runs/r15_release_1_1.rst](runs/r15_release_1_1.rst), with the routing
trials that led to it, and [runs/r12_release_1_1.rst](runs/r12_release_1_1.rst) for the attempts before. The layout
picture above is 1.0's: the ECO moved no cell, and its 1,070 cells do not show at that scale.

What stays open for 1.1, beside what 1.0 left open: the 12-run cap of sign-off's bench, which makes release 1.1 pack
two 1.0 tests into one run and the seven new tests into another (`eco/bench_runs.txt`); one counter leaf of channel
queue 0 that no size brings under the flow's slew estimate of 55 ps (51.8 ps at TT in sign-off); and the path from
`mrst_n` into its synchronizer, which the ECO leaves 0.1 ps under the flow's 5 ps hold margin in the flow's
session with every scene loaded (5.7 ps with its scene alone; sign-off's worst hold is +9.7 ps), since no cell fits in
its 15.2 ps of setup against the reset ports' 1.0 ns.

## Release 2.0 (grade 8000)

Grade 8000 is the function of release 1.1 with `mclk` at 1.0 GHz (1,000 ps), for DDR5-8000 channels at 1:4. It is
laid out afresh in the outline of 1.1, with the same ports, pin positions, pin order and 17 macros, so it drops into
the slot of 1.1. `make grade` builds it in `build/g8000` with the same flow scripts and the settings in
[grade/](grade/grade.mk): the 1.1 patches on a copy of the 1.0 RTL, synthesis at 1,000 ps with SLVT priced lower,
`scan_en` timed in shift, 400 spare cells in 40 groups for later metal-only changes, and a hold cell ahead of the
`mrst_n` synchronizer. Its sign-off configuration is `signoff/huaraz_sch_8000.toml`, with the grade's locked limits
and a `[frozen]` table that keeps the ports, pins, pin order and outline of the routed 1.1 block. The constraints are
1.0's two files, which take the grade's period and `scan_en` timing from the environment, so 1.0 and 1.1 still build
to the same routed DEF and netlists (checksums in [runs/r18_grade_8000.rst](runs/r18_grade_8000.rst)). The grade
is specified in the specification's section Grade 8000, reviewed in the design review (findings 30 to 34), and its
hand-off set is described in the integration notes (section Grade 8000 (release 2.0)).

**Status: not signed off, release 2.0 marked so.** The run of record R20, a clean clone of commit 4da51ae beside the
project (`make signoff-grade SIGNOFF_GRADE_ARGS=--record`), ended in SIGNOFF OPEN: 25 checks passed, timing, layout,
`frozen`, power and IR drop among them, and what is open is the five rows of `signoff/pending`. The locked
testbench's four-bank rotation case (run `rows`) stops the host traffic once 350 commands have left and expects all
400 requests to have been sent by then, which holds only while `hclk` is faster than `mclk`. At 1.0 GHz the clocks
are equal, 37 requests are still in the block when the traffic stops, and the run fails with 359 row hits, one for
every command but the first of each bank (design review, finding 38). The run stays in and fails, on the RTL and on
both netlists, and `coverage` and `mutants`, which need every run to pass, cannot run. The RTL and testbench are
those of 1.1, which R15 and R16 measured. Of the own checks, `check-handoff-liberty` fails on one arc, the SS hold of
`host_req_valid`, which the written model states 5.2 ps more pessimistic than the block (finding 37). The release
run R22, a clean clone of commit 0e25c80 (`SIGNOFF_GRADE_ARGS=--release`), applies bars that allow nothing open: it
ended in SIGNOFF FAIL with 26 checks passed, the comparison with R20's 44 recorded figures among them, and failed
exactly the four checks of those rows. Release 2.0 is commit 0e25c80, released from R20's layout and marked not
signed off; the commits after it change documents, `make handoff` (which now writes the views of every release) and a
self-test case. The 1.0 and 1.1 release bars were run again after the grade's changes to the shared scripts (R21, commit
4e99405): both SIGNOFF PASS with every own check passing, and both blocks rebuilt to the same DEF and netlists as
released.

| Target | Specification | 1.1 (R15) | Grade 8000 (R20) |
|---|---|---|---|
| mclk period | 1,111 ps (1.1); 1,000 ps (grade) | 1,111 ps | 1,000 ps |
| Cells: synthesized; routed function cells; spares | 100,000 at most synthesized; about 400 spares | 77,479; 90,214; none | 77,851; 89,395; 400 in 40 groups |
| Setup, both modes, SS | met | +38.1 ps | +35.1 ps |
| Hold, both modes, FF | met, +5 ps handed off | +9.7 ps | +9.3 ps |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 342.0 ps, 44.0 ps | 341.3 ps, 36.7 ps |
| Port registers around their clock's mean (mclk) | within 25 ps | 23.5 ps | 22.2 ps (sign-off 22.5 ps) |
| Regional gate arrival | 130 to 170 ps | 143.3 to 146.7 ps | 143.4 to 146.5 ps |
| mclk flops behind a regional gate | at least 90% | 91.0% | 91.0% |
| Idle power / full load (TT) | at most 15% | 10.03% (3.49 of 34.82 mW) | 10.40% (4.02 of 38.60 mW) |
| Static IR drop per rail | at most 2% | VDD 1.54%, VSS 1.61% (2.5 mW per SRAM) | VDD 1.69%, VSS 1.80% (2.8 mW per SRAM) |
| SLVT share of the function's cells | at most 35% | 4.2% | 5.8% |
| Utilization after routing | - | 60.3% | 60.4% |
| Scan chain length | at most 400 | 381 | 315 |
| Throughput (grants per channel per mclk cycle) | at least 1.0 | 1.0 | 1.0 |
| Bench runs passing; mutants; coverage | all; 85%, 70%; 90% | 12 of 12; 96.7%, 90%; 99.5%, 98.7% | 11 of 12 (`rows` fails); not run; not run |

The grade's figures are those of R20 and of the own checks on its layout, which the build in the project's folder
made to the bit ([runs/r20_grade_8000_record.rst](runs/r20_grade_8000_record.rst)). The first placement at 1,000 ps
is R17, the flow and its trials R18, and the failed first run of record R19, all in [runs/](runs/index.rst). The
layout of the grade is [doc/layout_8000.png](doc/layout_8000.png) and its clock nets
[doc/clock_tree_8000.png](doc/clock_tree_8000.png) (`make grade-pictures`). No RTL patch of the grade's own was
needed: with SLVT priced lower in synthesis, the repair after the clock tree closed every class.

What release 2.0 left open for the grade, beside what 1.0 and 1.1 left open: the `rows` run of the locked testbench
and the checks that need it (above); the one pessimistic hold arc of the SS model; `scan_en`, which needed no hold
cell at its root, so the repair at the root stands untried on a real shortfall; and spare groups pushed off macros,
of which the nearest two stand 3.0 um apart. Release 2.0.1 closes the first two.

## Release 2.0.1 (grade 8000 signed off)

Release 2.0.1 is grade 8000 with the two open items of 2.0 closed, from the same routed layout as 2.0 (R20's
`final.def` and `final.v`, to the bit). Nothing in the RTL, the constraints or the layout changed.

- The testbench's four-bank rotation (run `rows`) stops the host traffic only once all 400 requests are sent,
  whatever the ratio of the two clocks (commit 811e09e). Every check of the run keeps its numbers, and at 1,111 ps
  its log and full trace are unchanged on the RTL of 1.0 and 1.1 (design review, finding 38; run R23).
- The model writer times the early delay through one `AO32x1` cell 5.5 ps shorter than the timer, so the SS hold
  of `host_req_valid` came out 5.2 ps long. The step that writes the hand-off models lowered such hold tables to the
  block's own figure (finding 37; run R23); it moved three, SS rising and falling and FF rising, of which only SS
  rising was traced then. Since release 2.2 it lowers a hold table only where it is listed and its trace holds
  (integration notes, section Timing model).
- At 1,000 ps a fourth mutant, the grant tracking of one kernel queue place, survived every run; the `rows` run has
  a case for it at its end (finding 39).

**Status: signed off, release 2.0.1.** Release 2.0.1 is commit 8625ee8, whose `signoff/pending` is empty. Its run
of record R24, a clean clone of commit 58c0391 beside the project (`make signoff-grade
SIGNOFF_GRADE_ARGS=--record`), ended in SIGNOFF PASS with all 29 checks that apply passed, `frozen` among them, and
every own check passing. The release runs R25, one clean clone of 8625ee8 for each block, ran the release bars of
all three (`make signoff-released SIGNOFF_ARGS=--release`, `make signoff-stats SIGNOFF_STATS_ARGS=--release` and
`make signoff-grade SIGNOFF_GRADE_ARGS=--release`, the three steps of `make signoff`), 1.0 and 1.1 side by side and
the grade after them, and ended in SIGNOFF PASS for each, with every own check passing and each block rebuilt to
its released DEF and netlists. The commits after 8625ee8 change documents and run records only.

| Target | Specification | 1.1 (R15) | Grade 8000 (R24) |
|---|---|---|---|
| mclk period | 1,111 ps (1.1); 1,000 ps (grade) | 1,111 ps | 1,000 ps |
| Cells: synthesized; routed function cells; spares | 100,000 at most synthesized; about 400 spares | 77,479; 90,214; none | 77,851; 89,395; 400 in 40 groups |
| Setup, both modes, SS | met | +38.1 ps | +35.1 ps |
| Hold, both modes, FF | met, +5 ps handed off | +9.7 ps | +9.3 ps |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 342.0 ps, 44.0 ps | 341.3 ps, 36.7 ps |
| Port registers around their clock's mean (mclk) | within 25 ps | 23.5 ps | 22.2 ps (sign-off 22.5 ps) |
| Idle power / full load (TT) | at most 15% | 10.03% | 10.40% |
| Static IR drop per rail | at most 2% | VDD 1.54%, VSS 1.61% | VDD 1.69%, VSS 1.80% |
| SLVT share of the function's cells | at most 35% | 4.2% | 5.8% |
| Scan chain length | at most 400 | 381 | 315 |
| Throughput (grants per channel per mclk cycle) | at least 1.0 | 1.0 | 1.0 |
| Hand-off SDC and Liberty against the block | 1 ps; 2 ps or 1% | met | met at SS and FF (hold of `host_req_valid` lowered) |
| Bench runs passing (RTL; both netlists) | all | 12 of 12 | 12 of 12 at 1,000 ps; 24 of 24 |
| Mutants caught | 85% all, 70% control | 96.7%, 90% | 96.7% (29 of 30), 90% (18 of 20) at 1,000 ps |
| Lines and branches covered | 90% | 99.5%, 98.7% | 99.5%, 98.7% at 1,000 ps |

The grade's figures are those of R24 and of its own checks ([runs/r24_grade_8000_record.rst](runs/r24_grade_8000_record.rst));
the investigations behind the two fixes are in [runs/r23_rotation_stop_and_hold_arc.rst](runs/r23_rotation_stop_and_hold_arc.rst)
and the release runs in [runs/r25_release_2_0_1.rst](runs/r25_release_2_0_1.rst).

What stays open for the grade, beside what 1.0 and 1.1 left open: the inner cause of the model writer's short delay
through the `AO32x1` was not found (its effect is corrected, and the gap is the same at every point of the table);
`scan_en`, which needed no hold cell at its root, so the repair at the root stands untried on a real shortfall;
and spare groups pushed off macros, of which the nearest two stand 3.0 um apart.

## Release 2.1 (grade 8000 revision A1)

Revision A1 is the first metal-only change of grade 8000. `THROTTLE.latency_target` resets to 222 `mclk` cycles
instead of 200, which keeps the 1.0 target of about 222 ns at the grade's 1.0 GHz, and `ID` reads
64'h4855_4152_415A_0002, so that firmware can tell A1 from A0 (the released grade). Nothing else changes at the
ports or in the registers. Every cell of A0 keeps its master and place, fill included, and only M2 to M4 and the vias
V1 to V3 change. `make a1` rebuilds the grade to its released checksums, synthesizes the patched RTL
([eco/a1/](eco/a1/README.rst)) only as the reference for equivalence, writes the change list
(`flow/a1_changes.py`) and runs the ECO stage (`flow/a1_eco.tcl`) on A0's final database: five edits on seven
spares of groups 25 to 27, 17 nets rerouted between M2 and M4 while every other net keeps its wiring. Its sign-off
configuration is `signoff/huaraz_sch_8000_a1.toml`, with the grade's locked limits, a `[frozen]` table that keeps
the ports, pins, pin order, outline, placement, base layers, clock tree and M5 to M9 against A0's final DEF, and goals
of 0 cells added, removed, moved and resized and at most 30 nets rerouted. The change is specified in the
specification's section Grade 8000 revision A1, reviewed in the design review (findings 40 to 42), and its hand-off
set, with the change list and the spare list marking the spares in use, is described in the integration notes
(section Revision A1 (release 2.1)).

**Status: signed off, release 2.1.** Release 2.1 is commit 8b8f8e7, which holds R27's rows of `runs/signoff.csv`
and an empty `signoff/pending`. Its run of record R27, a clean clone of commit 1b60aad beside the project (`make
signoff-a1 SIGNOFF_A1_ARGS=--record`), ended in SIGNOFF PASS with all 29 checks that apply passed, `frozen` and the
goals among them, and its own checks passed once the copies of A0's floorplan files came with A1's views (commit
c1d8230). The release runs R28, one clean clone of 8b8f8e7 for each block, two at a time, ran the release bars of
A1 and of the grade side by side, then of 1.0 and 1.1, since `runs/signoff.csv` and the `Makefile`, which their
sign-off and own checks read, have changed since 2.0.1. Each ended in SIGNOFF PASS with every own check passing, and
every block was rebuilt to its released `final.def` and `final.v` (A1: e6a1a620..., 3a65d474...). The commits after
8b8f8e7 change documents, run records and the landing check only.

| Target | Specification | Grade 8000, A0 (R24) | Revision A1 (R27) |
|---|---|---|---|
| Register values | A1: `latency_target` resets to 222, `ID` ...0002 | 200; ...0001 | 222; ...0002 |
| Cells added, removed, moved, resized | 0 (goals) | not applicable | 0, 0, 0, 0; 7 spares used of 400 |
| Nets rerouted | at most 30 (goal) | not applicable | 17 |
| Masks changed | metal and vias only | not applicable | M2, M3, M4, V1, V2, V3 |
| Setup, both modes, SS | met, A0's margin as the aim | +35.1 ps | +35.5 ps |
| Hold, both modes, FF | met, +5 ps handed off | +9.3 ps | +9.3 ps |
| New paths, worst setup SS; hold FF | A0's margins as the aim | not applicable | +105.5 ps; +42.8 ps |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 341.3 ps, 36.7 ps | 341.3 ps, 36.7 ps |
| Port registers around their clock's mean (mclk) | within 25 ps | 22.2 ps | 22.2 ps |
| Idle power / full load (TT) | at most 15% | 10.40% | 10.40% |
| Static IR drop, worse rail | at most 2% | VSS 1.80% | VSS 1.80% |
| SLVT share of the function's cells | at most 35% | 5.8% | 5.8% |
| Scan chain length | at most 400 | 315 | 315 |
| Hand-off SDC and Liberty against the block | 1 ps; 2 ps or 1% | met | met |
| Bench runs passing (RTL; both netlists) | all | 12 of 12; 24 of 24 | 12 of 12; 24 of 24, with the A1 cases |
| A0's bench on A1's netlists; A1's bench on A0's | must fail | not applicable | 14 of 24 items pass; 8 of 24 (R26) |
| Mutants caught | 85% all, 70% control | 96.7%, 90% | 96.7% (29 of 30), 90% (18 of 20) |
| Lines and branches covered | 90% | 99.5%, 98.7% | 99.5%, 98.7% |
| Equivalence of the routed netlist | proved | sign-off's equiv and rtl | sign-off's equiv and rtl; the flow's two proofs |

The records are [runs/r26_a1_first_runs.rst](runs/r26_a1_first_runs.rst) (the first A1 runs, the testbenches on
each other's netlists and the equivalence step), [runs/r27_a1_record.rst](runs/r27_a1_record.rst) and
[runs/r28_release_2_1.rst](runs/r28_release_2_1.rst).

What stays open for A1, beside what the grade left open: the flow's equivalence step gives no answer on the routed
A1 netlist straight against the RTL (seven forms of the job were tried in R26), so it proves the routed netlist
against the A1 synthesis and that synthesis against the RTL; the new wires keep only the technology's spacing to the
held wires of the clock trunk, whose non-default rule special wiring cannot carry; groups 25 to 27 have fewer spares
left; and `flow/a1_eco.tcl` repeats two procedures of the 1.1 ECO stage, which stays as released.

## Release 2.2 (grade 8000 revision B0)

Revision B0 is a new base layout of grade 8000 with A1's function and less standard-cell power at full load, where
the five regional gates are all open and A1 clocks every gated register in every cycle. 348 leaf clock gates (the
kit's ICG, `SE` on `scan_en`) sit below the regional gates on the register banks that the measurement of A1 chose
(R29): each channel-queue entry's location and open-row copy, the open-row cache's entries, the formed commands and
the kernel generators' descriptor fields, one gate per leaf cluster of about 16 registers. `ID` reads
64'h4855_4152_415A_0003, and nothing else changes at the ports or in the registers. The outline, pins, pin order,
floorplan, macro places, power grid, spare grid and chain plan are the grade's; synthesis, placement, clock trees and
routing are new. `make b0` builds it from the grade's scripts with B0's settings ([eco/b0/](eco/b0/README.rst)), and
every default of those scripts leaves 1.0, 1.1, A0 and A1 as released. Its sign-off configuration is
`signoff/huaraz_sch_8000_b0.toml`: the grade's locked limits, a `[frozen]` table that keeps the ports, pins, pin order
and outline against A1's final DEF, and a goal of `power_mw - macro_power_mw` at most 32.52 mW, 85% of A1's
38.262 mW. The change is specified in the specification's section Grade 8000 revision B0, reviewed in the design
review (findings 43 to 47), and its hand-off set, with the power split, is described in the integration notes
(section Revision B0 (release 2.2)).

B0 is also the first level with two repairs (run R33):

- Both modes derate the setup checks at the SRAM inputs by the specification's 10% (a late `-cell_check` derate on
  the SRAM cells, so 55 ps where the views give 50 ps), under `SRAM_CHECK_DERATE`, which B0's make include and
  sign-off configuration set. 1.0, 1.1, A0 and A1 were laid out and signed off without it, and keep their records:
  their SRAM setup checks carried no derate (specification, section Clocks and modes).
- The hand-off step lowers a hold table of the timing models only where it is listed in
  `scripts/handoff/traced_holds.txt` and traced on the block at hand (the worst hold path through the `AO32x1` that
  the model writer times short, with the same gap at 16 slew points), keeps the writer's figure where the trace
  fails, and stops on any other hold gap. Each hand-off set lists its moved and kept tables
  (`huaraz_sch_ss_arcs.txt`, `huaraz_sch_ff_arcs.txt`). B0's hand-off lowers the hold of `host_req_valid` at SS by
  5.33 ps (rising) and 5.74 ps (falling) and at FF by 2.54 and 2.59 ps, each traced. The released sets moved, untraced:
  1.0 and 1.1 SS rising 5.06 and falling 5.07 ps, where the path runs through no `AO32x1` (built now, they keep
  both at the writer's figure); A0 and A1 SS rising 5.20, falling 0.92 and FF rising 2.29 ps, which now trace
  (integration notes, section Timing model).

With the derate the layout moved, and at the libraries' leaf slew aim the kernel's clock tree took twice the cells
and full load rose to 33.468 mW. B0's leaves now aim at 55 ps, and its power recovery keeps 40 ps, above the routed
block's slack, since from above its margin the round was taken back whole (R33).

<img src="doc/layout_8000_b0.png" alt="Routed layout of revision B0" width="240">

The picture is B0's routed block of R33 (`make b0-pictures`); its clock nets, with the trunk and the regional gates
marked, are in [doc/clock_tree_8000_b0.png](doc/clock_tree_8000_b0.png).

**Status: signed off, release 2.2.** Release 2.2 is commit 8e9b671. Its release run R34 (a clean clone beside the
project, `make signoff-b0 SIGNOFF_B0_ARGS=--release`) ended in SIGNOFF PASS with 30 checks, `lock`, `frozen`, the
power goal (32.202 mW against 32.52) and the comparison with R33's 54 recorded figures (56 items) among them, and
every own check passed. B0's run of record R33 (a clean clone of commit 1901283, `--record`) had ended in SIGNOFF
PASS with 28 checks and written those figures to `runs/signoff.csv`. The grade and A1 rebuilt to their released checksums at commit 1901283, and 1.0
too; their constraints are unchanged in effect and their records stand, so their release bars were not run again.

| Target | Specification | Revision A1 (R27, R29) | Revision B0 (R33) |
|---|---|---|---|
| Register values | B0: `ID` ...0003 | 222; ...0002 | 222; ...0003 |
| SRAM setup checks | 55 ps (50 x 1.1) | 50 ps, no derate | 55 ps |
| Standard-cell power at full load, sign-off (TT) | at most 85% of A1's 38.262 mW | 38.262 mW | 32.202 mW (84.2%) |
| Full load and idle, own power check (TT) | 15% below A1, idle at most 15% | 38.595 mW; 10.40% | 32.481 mW (-15.8%); 11.81% |
| Split at full load: clock cells, register clock pins, logic, leakage | | 13.03, 16.90, 8.56, 0.11 mW | 12.37, 10.82, 9.16, 0.13 mW |
| Leaf clock gates; registers behind them | chosen banks only | none | 348; 5,548 |
| Setup, both modes, SS | met, +35 ps as the aim | +35.5 ps | +51.3 ps |
| Hold, both modes, FF | met, +9 ps as the aim | +9.3 ps | +9.5 ps |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 341.3 ps, 36.7 ps | 347.7 ps, 36.2 ps |
| Port registers around their clock's mean (mclk) | within 25 ps | 22.2 ps | 19.0 ps |
| Regional gates reached | 130 to 170 ps | 143.4 to 146.5 ps | 143.1 to 147.0 ps |
| mclk registers behind a regional gate | at least 90% | 91.0% | 91.0% |
| Static IR drop, worse rail | at most 2% | 1.80% | 1.78% |
| SLVT share of the function's cells | at most 35% | 5.8% | 5.7% |
| Scan chain length | at most 400 | 315 | 315 |
| Outline, pins, pin order | A0's slot | A0's | A0's (`frozen` against A1) |
| Hand-off hold tables lowered | traced only | 3, untraced (SS rising and falling, FF rising) | 4, each traced |
| Bench runs passing (RTL; both netlists) | all | 12 of 12; 24 of 24 | 12 of 12; 24 of 24, with the B0 cases |
| B0's bench on A1's netlists | must fail | not applicable | 10 of 24 items pass (R31; RTL and bench unchanged) |
| Mutants caught | 85% all, 70% control | 96.7%, 90% | 96.7%, 90% |
| Lines and branches covered | 90% | 99.5%, 98.7% | 99.6%, 97.0% |
| Equivalence of the routed netlist | proved | sign-off's equiv and rtl | sign-off's equiv and rtl |

The records are [runs/r29_b0_measurement.rst](runs/r29_b0_measurement.rst) (the power check on A1, the bank table
and the choice), [runs/r30_b0_clock_trees.rst](runs/r30_b0_clock_trees.rst) (how the leaf gates enter the trees, and
the B0 layouts before R31), [runs/r31_b0_record.rst](runs/r31_b0_record.rst) and
[runs/r32_b0_release.rst](runs/r32_b0_release.rst) (B0 before the two repairs),
[runs/r33_b0_sram_derate_and_hold_arcs.rst](runs/r33_b0_sram_derate_and_hold_arcs.rst) (the repairs, the layouts
after them and the run of record) and [runs/r34_b0_release.rst](runs/r34_b0_release.rst) (the release run).

What stays open for B0: the power goal passes by 0.318 mW, and `mclk` insertion is 347.7 ps of 350; the leaf slew aim and the recovery
margin were found from the tree report and the recovery's log, with four aims and four margins built; the bench has
no case of its own for the formed-command places, and an open-row cache entry or a generator field can't be loaded in
the first cycle after a wake from the ports; the hand-off sets of 1.0 to 2.1 carry hold tables lowered without a
trace, and those of 1.0 and 1.1 through no faulty cell; a second run of 1.1's ECO stage in the project's folder gave
another netlist than its release (R33); `duplicates` lists repeats in the clock check cases.

## Using it

The tools the project needs are installed on the build machine: the `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator and KLayout, and `rumur` for the protocol models. `build/` holds every result; it may be a link to a
larger disk.

| Command | What it does |
|---|---|
| `make ci` | the landing check, as CI runs it: bench and mutants through `signoff`, the flow through placement, the placed-design and floorplan checks, equivalence of the placed netlist, and the early sign-off, for 1.0; the lock and design checks, placement and early sign-off of grade 8000; the bench, ECO stage and equivalence step of revision A1; the bench, lock and design checks, placement and early sign-off of revision B0 |
| `make` | synthesis and the layout flow through placement |
| `make model` | the two Murphi models (outside CI) |
| `make bench`, `make bench-units` | every run of the top-level testbench, and the unit testbenches, in the simulator |
| `make signoff` | release 1.0, then release 1.1, then grade 8000, then its revisions A1 and B0: for each, the flow to GDS, the hand-off views, the full sign-off and the project's own checks (outside CI, about an hour to an hour and a half each on a 15-core host, six hours in all; start it in the background); `SIGNOFF_ARGS`, `SIGNOFF_STATS_ARGS`, `SIGNOFF_GRADE_ARGS`, `SIGNOFF_A1_ARGS` and `SIGNOFF_B0_ARGS` take `--record` (renews that release's rows of `runs/signoff.csv`) or `--release` (the release bars) |
| `make signoff-released`, `make signoff-stats`, `make signoff-grade`, `make signoff-a1`, `make signoff-b0` | the sign-off of release 1.0, of release 1.1, of grade 8000 or of its revision A1 or B0 alone |
| `make b0`, `make b0-handoff`, `make b0-bench`, `make b0-checks`, `make b0-equivalence`, `make b0-power`, `make b0-measure`, `make b0-report-paths`, `make b0-pictures` | revision B0: the patched copy, its synthesis and the flow to GDS in `build/b0`; its hand-off views with the spare list and the power split; every bench run on the B0 RTL; the grade's own checks on B0 and the scan shift on its routed netlist; the equivalence step on the routed netlist; the power check on its latest stage; the bank table of A1; the worst path of each class; its pictures for `doc/` ([eco/b0/](eco/b0/README.rst)) |
| `make a1`, `make a1-handoff`, `make a1-bench`, `make a1-checks`, `make a1-equivalence` | revision A1: the grade, the change list, the ECO stage and the GDS in `build/a1`; its hand-off views with the spare list and the change list in `build/a1/handoff`; every bench run on the A1 RTL; the grade's own checks on A1; the equivalence step on the routed A1 netlist |
| `make grade`, `make grade-handoff`, `make grade-checks` | grade 8000: the patched copy in `build/g8000`, its synthesis at 1,000 ps and the flow to GDS; its hand-off views with the spare list in `build/g8000/handoff`; its own checks |
| `make grade-place-paths`, `make grade-report-paths`, `make grade-pictures` | the worst path of each class of the grade at placement or on the routed block; its layout and clock pictures for `doc/` |
| `make stats`, `make stats-handoff` | release 1.1: the patched copy in `build/stats`, its synthesis, the ECO stage on the routed 1.0 block, the finish and GDS; its hand-off views in `build/stats/handoff` |
| `make stats-report-paths` | the worst path of each class on the 1.1 block, the classes of the change among them (`build/stats/paths`) |
| `make handoff` | the hand-off views of every release: GDS, LEF, netlist, scan chain file, Liberty and SPEF at SS and FF with the list of the Liberty tables moved at each corner, and one SDC per mode and corner, for 1.0 in `build/handoff`, 1.1 in `build/stats/handoff` and grade 8000 in `build/g8000/handoff` with its spare list |
| `make eco` | the last fixes on the routed block: the change list `flow/eco_changes.tcl`, then repair on extracted wires |
| `make report-paths`, `make clock-trunk` | the worst path of each class on the routed block; the clock trunk, trees and SRAM clock feeds |
| `make equivalence` | the equivalence proof of a netlist (`EQ_NETLIST=build/layout/final.v` for the routed one) against the RTL |
| `make picture`, `make doc-picture`, `make clock-picture` | the placed layout picture; the routed one and its clock nets, reduced for this page |

The design has one level, so there is no flat-timing script. The specification is in [doc/](doc/index.rst), the run
records in [runs/](runs/index.rst).
