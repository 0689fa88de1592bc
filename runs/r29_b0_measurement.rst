R29: revision B0, A1 as built measured with the B0 power check, and the bank table
===================================================================================

R29 measured revision A1 as built (``build/a1/layout/final.odb``, ``final.v``; release 2.1, R28's checksums
e6a1a620..., 3a65d474...) for revision B0 at commit ef2325e (``ef2325ea14fcfa1ab75893a97398bda24b7ad83a``) in the
project folder. The working tree holds uncommitted B0 files: the ``Makefile`` (the ``eco/b0/b0.mk`` include and the
timing line of ``check-power``), ``eco/b0/``, ``scripts/power/`` (``power.tcl``, ``power.py`` changed;
``banks.py``, ``bank_slack.tcl``, ``bank_duty.sv`` new), ``tests/cases/power_region_sum``, and B0 work of other
hands (``flow/``, ``scripts/clock_procs.tcl``, ``scripts/clock_report.tcl``, clock test cases, the B0 sign-off
configuration) that this run did not touch. The bank table reads ``is_port_register`` from the working tree's
``scripts/clock_procs.tcl``. Nothing of A1 or the grade was rebuilt: A1's sub-make ran with ``-o`` on its final files
and ``a1_eco.inputs``.

The power check
---------------

``make check-power`` now also gives the registers and gates of each region. ``power.tcl`` walks each clock from its
port and tells gates apart by instance name only (``.../u_clocking/u_gate_<region>/u_cell``, and
``.../u_leaf_<word>/u_cell`` for a leaf gate, with ``/`` or ``.``); the ``ICG*`` cell-type test is gone. A regional
gate starts its region, ``mclk_ungated_buffer`` the ungated branch, cells above them are the ``mclk`` trunk, and a
leaf gate and its registers stay in the region above it. Each region's clock cells and register clock pins get a
power report of their own, and ``power.py`` fails unless the regions' registers, clock cells, clock-cell power and
register clock-pin power add up to the split (``FAIL power regions: ...``). The script also writes every clock cell
and register with its region, figures and clock driver (``<run>_cells.txt``), which the bank table reads. The new
self-test case ``power_region_sum`` drops the 10 registers of a leaf gate from its region; all seven cases fail as
expected.

A1 as built, TT, flow's extraction, the released workload run (``+test=workload +period_ns=1.0``), window 1,003.8 to
4,003.8 ns, and the idle run, window 562.4 to 3,562.4 ns:

.. list-table::
   :header-rows: 1

   * - mW
     - Clock cells
     - Register clock pins
     - Logic
     - Leakage
     - Standard cells
     - Registers clocked
   * - Idle
     - 2.065
     - 1.691
     - 0.111
     - 0.148
     - 4.015
     - 1,396 of 14,882
   * - Full load
     - 13.034
     - 16.900
     - 8.556
     - 0.109
     - 38.595
     - 14,882 of 14,882

Idle is 10.40% of full load (limit 15%), as R20 to R27 gave. Sign-off's report of A1 (R28,
``/var/cache/a1rel_build/signoff/huaraz_sch_8000_a1/report.json``) gives ``power_mw`` 150.628 and
``macro_power_mw`` 112.366, that is 38.262 mW of standard cells, 0.9% below the check's 38.595 mW. So B0's goal is
32.52 mW in sign-off (85% of 38.262) and 32.81 mW in the own check (85% of 38.595), and full load must stay at or
above idle / 0.15 = 26.77 mW while idle stays at 4.015 mW.

.. list-table:: Regions at full load (idle in brackets)
   :header-rows: 1

   * - Region
     - Registers
     - Leaf gates
     - Clock cells
     - Clock cells (mW)
     - Register clock pins (mW)
   * - chq0
     - 5,568
     - 0
     - 385
     - 4.707 (0.001)
     - 6.581 (0.000)
   * - chq1
     - 5,569
     - 0
     - 268
     - 4.586 (0.001)
     - 6.576 (0.000)
   * - stage0
     - 293
     - 0
     - 36
     - 0.016 (0.001)
     - 0.012 (0.000)
   * - stage1
     - 295
     - 0
     - 33
     - 0.015 (0.001)
     - 0.013 (0.000)
   * - kernel
     - 1,761
     - 0
     - 73
     - 1.648 (0.001)
     - 2.113 (0.000)
   * - mclk ungated
     - 1,337
     - 0
     - 65
     - 1.640 (1.640)
     - 1.539 (1.619)
   * - mclk trunk
     - 0
     - 0
     - 8
     - 0.089 (0.089)
     - 0
   * - hclk
     - 59
     - 0
     - 16
     - 0.333 (0.333)
     - 0.066 (0.072)

::

    simulation of idle: 3 s
    analysis of idle: 12 s
    simulation of workload: 19 s
    analysis of workload: 18 s
      sum                                                   14882          0         884         13.034                 16.900
      split                                                 14882                    884         13.034                 16.900
    PASS idle power: 4.015 mW idle, 38.595 mW load, 10.40% of full load, limit 15%
    PASS power regions: registers, clock cells and their power add up to the split in both runs

13,486 of A1's 14,823 ``mclk`` registers (91.0%) are behind a regional gate. The stage regions' gates are open in
only 3.5% of the workload's cycles, so at full load chq0, chq1 and the kernel carry 15.27 of the 16.90 mW of register
clock pins, and the ungated branch and ``hclk`` are all of idle.

The bank table
--------------

``make b0-measure`` (``eco/b0/measure.mk``, ``scripts/power/banks.py``) writes ``build/b0/measure/banks.txt`` and
``banks_registers.txt`` (every register by netlist name and bank). Yosys with the slang front end reads A1's patched
RTL (``build/a1/design.json``; macros and ICG cells as black boxes), runs ``proc``, ``flatten``, ``opt_dff`` and
``opt_merge``, and groups the enable flops of the five regions by their enable (with the sync reset where the reset
overrides it). Each bit is named as in A1's netlist (``u_chq0.row_q[5]$_DFFE_PP_``); 40 enable bits of the kernel's
``read_line`` have no flop in the netlist, which synthesis had removed. Duty comes from the released workload run
(test and plusargs as in A1's ``design.json``) on the flattened design with a tap on each enable and each bank's clock,
inside a wrapper beside the unchanged testbench; the run passed, and its ``FIGURE`` lines are those of the gate-level
run, so the window is the same 3,000 ``mclk`` cycles. Clock-pin power is the check's per-register figure with the other
pins quiet. Slack is the worst setup slack at SS, func mode, at the bank's D pins in A1's ``final.odb`` with the
flow's extraction (as ``scripts/paths_by_class.tcl`` times the routed block), a bound on the enable path; its worst
is +25.4 ps there, against sign-off's +35.5 ps. Port registers are those of ``is_port_register`` (which the B0
clock check applies to leaf gates), SRAM feeders reach an SRAM input the same way.

The saving of a bank is its clock-pin power and its share of its leaf nets' switching power times one less the
enabled share of its clock edges, less one gate per 16 registers (the median leaf net of the five regions) at 1.6 uW
(the largest regional gate's internal power). Spread over the A1 leaf nets that a bank now spans, with one gate each,
the gates would cost 1.5 to 1.9 mW more (figures in brackets below).

.. list-table:: Banks by choice (2,324 banks, 12,355 registers, 14.11 mW of clock pins)
   :header-rows: 1

   * - Choice
     - Banks
     - Registers
     - Clock pins (mW)
     - Why
   * - gate
     - 157
     - 4,947
     - 5.85
     - pass the rules and save
   * - no gain
     - 12
     - 1,234
     - 0.95
     - pass, but enable high every cycle (``queue_cmd_q``, ``sequence_q``) or the stage regions' clocks already off
   * - out
     - 2,125
     - 2,191
     - 2.52
     - under 8 registers: the relation matrices' per-bit enables, ``hit_q`` and other single bits
   * - out
     - 30
     - 3,983
     - 4.79
     - 19 under 100 ps of slack, 5 with port registers, 8 with SRAM feeders (a bank may have more than one reason)

Left out although large (from ``banks.txt``):

::

    B000  chq0  1024 0.007 ... 153.8  1.4401 out  u_chq0.u_output.out_data_q[1023:0]; en logic; 1024 port registers
    B1136 chq1  1024 0.008 ... 191.4  1.4469 out  u_chq1.u_output.out_data_q[1023:0]; en logic; 1024 port registers
    B2282 kernel 518 0.014 ...  90.3  0.7272 out  u_kernel.result_data[511:0] u_kernel.result_id[5:0]; slack 90.3 ps < 100, 518 port registers, 512 feed an SRAM
    B2283 kernel 256 0.000 ... 184.4  0.3641 out  u_kernel.assembly[255:0]; 256 feed an SRAM
    B002  chq0   128 1.000 ... 230.6 -0.0136 out  u_chq0.u_output.out_cmd_q[127:0]; 128 port registers
    B004  chq0    54 0.569 ... 267.9  0.0295 out  u_chq0.kernel_held_*; 19 feed an SRAM (B005 host_held_* alike, and chq1's)
    B2289..B2296 kernel 42-47 ... 57.0 to 97.6 ps: read_line, result_line of the generators and kread_location under 100 ps
    B047  chq0    34 0.617 ... 192.3  0.0144 out  u_open_row_state.write_bank_q, write_row_q; 29 feed an SRAM

The port registers ``out_data_q`` would be the largest single lever (2.9 mW), and the plan keeps them on their
regional clocks.

The RTL patch at hand
---------------------

The table finds exactly the patch's banks: each entry's location (``bank_q[e]``, ``row_q[e]``, 34 flops) and each
entry's open-row copy (``open_known_q[e]``, ``open_row_q[e]``, 29 flops) share one enable each, 128 banks over both
channel queues, with enable duty 1.1% to 6.9% and 28% of all register clock-pin power (4.76 mW). 118 pass the rules.
**Ten open-row banks do not:** their D pins have 81.0 to 98.1 ps of slack (chq0 entries 16, 17, 18, 19, 22, 27, 28;
chq1 entries 19, 21, 24; banks B055 to B068, B1194, B1197, B1200). The D-pin slack bounds the enable path, so these
ten need their enable path timed on its own, or they stay ungated and the patch's ``g_leaf`` loop needs an exception
for them. The 64 location banks all pass (at least 208.6 ps).

.. list-table:: Estimate at full load (A1 38.595 mW; idle 4.015 mW)
   :header-rows: 1

   * - Banks gated
     - Banks, registers, gates
     - Saving (mW)
     - Full load (mW)
     - Less than A1
     - Idle / full load
   * - The patch's 118 passing banks
     - 118, 3,742, 300
     - 4.88 (3.33 with 1,208 gates)
     - 33.71
     - 12.6%
     - 11.91%
   * - All 128 of the patch
     - 128, 4,032, 320
     - 5.26 (3.61)
     - 33.34
     - 13.6%
     - 12.04%
   * - The 118 and the 12 further best
     - 130, 4,274, 338
     - 5.54 (3.85)
     - 33.05
     - 14.4%
     - 12.15%
   * - Every bank that passes and saves
     - 157, 4,947, 393
     - 6.33 (4.39)
     - 32.27
     - 16.4%
     - 12.44%

Every case stays above the floor of 26.77 mW. The further banks that add most are the open-row state's
``recent_bank_q``/``recent_row_q`` entries (16 banks of 34, 0.66 mW together), the kernel generators'
``count``/``stride``/``result_count`` and ``result_line[3]`` (13 banks, 0.49 mW; enable duty 0 in this workload), the
output slots ``slot_q`` (2 of 36, 0.10 mW) and the open-row lookup ``lookup_bank_q``/``lookup_row_q`` (2 of 62,
0.10 mW). Gating alone reaches the 15% only with about every passing bank; the patch's banks give 12.6% to 13.6%, so
the idle-side and sizing items of the plan have to carry the rest.

The enable paths of the ten
-----------------------------

The ten open-row banks were timed again from their enable's own registers (``valid_q``, ``grant_q``,
``host_held_q``, ``kernel_held_q``, ``affected_q`` and ``pending_q`` of their queue) to the same D pins, in A1's
``final.odb`` at SS with the flow's extraction (``scripts/power/enable_slack.tcl``). Their worst D-pin paths all
start at ``kernel_held_location_q``, whose bank compare picks the row that the copy takes: that is the data, which
a leaf gate leaves where it is. The enable itself has 163.5 to 192.6 ps::

    chq0 entry 16: worst D slack 84.7 ps from u_chq0.kernel_held_location_q[11]$_DFFE_PP_/QN
       from the enable's registers: 191.3 ps from u_chq0.valid_q[29]$_SDFF_PP0_/QN
    chq1 entry 24: worst D slack 81.0 ps from u_chq1.kernel_held_location_q[8]$_DFFE_PP_/QN
       from the enable's registers: 163.5 ps from u_chq1.pending_q[1]$_SDFF_PP0_/QN

So all 128 banks of the patch pass the 100 ps rule, and the ``g_leaf`` loop needs no exception.

The choice
----------

B0 gates these banks, each with one leaf gate per leaf cluster of about 16 registers:

.. list-table::
   :header-rows: 1

   * - Banks
     - Registers
     - Gates
     - Enable, duty in the workload
   * - Entry locations ``bank_q[e]``, ``row_q[e]`` of both queues
     - 64 of 34
     - 128, split at row bit 11
     - ``host_new[e] | kernel_new[e]``, 1.1% to 6.9%
   * - Entry open-row copies ``open_known_q[e]``, ``open_row_q[e]``
     - 64 of 29
     - 128, split at row bit 14
     - the above, ``affected_q[e]`` or ``pending_q[e]``
   * - Open-row cache entries ``recent_bank_q[i]``, ``recent_row_q[i]``
     - 16 of 34
     - 32, split at row bit 11
     - ``insert & insert_slot[i]``
   * - Formed commands ``queue_cmd_q[p]``, ``queue_staged_q[p]``
     - 12 of 65
     - 48, one to 16 bits
     - ``form_valid_q & (queue_tail_q == p)``
   * - Generator fields ``count``, ``stride``, ``result_count``
     - 12 of 16
     - 12
     - the generator's ``start``, 0 in the workload

The formed commands are gated place by place. The table groups their 390 registers under ``form_valid_q``, which is
high in every cycle of the window, because synthesis folds the tail decode into the data; each place loads in one
cycle of six at most, since the tail pointer turns round the six places, so about 0.75 mW of their 0.90 mW of clock
pins is saved. Left out although they pass: the lookup registers (enable duty 39%, 0.10 mW), the output slots
(0.10 mW), ``passed_q`` and ``result_line[3]`` (one of the four generators' lines; the other three fail the slack
rule). With the formed commands, the estimate is about 7.0 mW less than A1 at full load, 18% below A1, and an idle
ratio of about 12.5%, before the gates' own power is measured. The rest of the plan's power items (the trunk's
rule and the ungated tree) weigh little here: the trunk takes 0.089 mW and the ungated branch's clock cells 1.64 mW,
both in idle and full load alike, so the idle ratio, at about 12%, does not bind and they stay as the grade has them.

Commands
--------

``eco/b0/b0.mk`` does not yet include ``eco/b0/measure.mk``, so the runs named it on the command line::

    make -f Makefile -f eco/b0/measure.mk a1-power            # A1's sub-make: -o on final.{def,odb,v}, a1_eco.inputs
    make -f Makefile -f eco/b0/measure.mk a1-power-selftest
    make -f Makefile -f eco/b0/measure.mk b0-measure           # banks.json, duty.txt, slack.txt, banks.txt

``a1-power`` took 54 s (simulations 3 s and 19 s, analyses 12 s and 18 s), ``b0-measure`` 24 s from scratch (Yosys
about 7 s, the duty run 4 s, the slack query 11 s). The check's own output is kept in
``build/b0/measure/a1_check_power.txt``.

What was not checked
--------------------

- The extended check ran only on A1, which has no leaf gates: the leaf-gate walk, the region of a leaf gate's
  registers and the ``power_region_sum`` case stand untried on a real leaf-gated netlist until B0's first placement.
  1.0, 1.1 and A0 were not rerun with it.
- Duty comes from the one workload run. The kernel generators' banks show duty 0 there; other runs may load them.
- The enable paths were not timed as they will be (launch at leaf latency, checked at a gate's clock pin with its
  setup); the D-pin slack stands for them, with the flow's extraction, not sign-off's.
- The saving is a linear estimate from A1's leaf nets; B0 reclusters the leaves, and the gate's own power is bounded
  by the regional ICGx2's, not measured on an ICGx1.
- No SRAM clock pin shares a leaf net with a bank register in A1, so that rule excluded nothing here.
