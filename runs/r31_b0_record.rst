R31: revision B0, the run of record
===================================

R31 built revision B0 in a clean clone of commit f6fcbb5 beside the project, with an empty home, and ran ``make
signoff-b0 SIGNOFF_B0_ARGS=--record``: the grade and A1 to their released checksums, B0's synthesis, layout and
hand-off, sign-off of ``signoff/huaraz_sch_8000_b0.toml`` and every own check of the grade on B0. The layout is the
one of R30's run 7, to the bit: ``final.def`` cfe48793..., ``final.v`` 8b3c00dd.... The first start of R31 stopped
in the hand-off, where the power split wrote into a folder that a clean build had not made yet; commit f6fcbb5 makes
it first, and the run was started again.

Sign-off ran from 06:05 to 07:35 (``-j 4``, beside a second clean clone that built the blocks for the release
run). It ended in SIGNOFF FAIL with 28 checks passed and one in error, ``goals``, whose fourth goal the configuration
gave as a formula in the ``figure`` key::

    ERROR goals        3 of 4 items passed, 0 s
            error power_mw_-_macro_power_mw: this run measured no figure power_mw - macro_power_mw; it has ...

Sign-off's goals take a formula in ``value`` under a name of their own (``signoff help project``), so the goal is now
``standard_cell_power_mw`` with ``value = "power_mw - macro_power_mw"`` and ``max = 32.52``. The run's own figures
give it: ``power_mw`` 144.890 less ``macro_power_mw`` 112.381 is 32.509 mW, 0.011 mW under the goal and 15.03% under
A1's 38.262 mW. The ``--record`` run wrote its 53 figures to ``runs/signoff.csv`` (B0's rows there are R31's) and
compared none. Every other check passed:

::

    PASS  frozen       4 of 4 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 995 s
    PASS  rtl          6 of 6 items passed, 2556 s
    PASS  slack        36 of 36 items passed, 2810 s
    PASS  bench        16 of 16 items passed, 3231 s
    PASS  power        4 of 4 items passed, 3551 s
    PASS  ir           2 of 2 items passed, 3899 s
    PASS  gatesim      24 of 24 items passed, 4220 s
    PASS  mutants      2 of 2 items passed, 4944 s
    PASS  clocks       16 of 16 items passed

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - A1 (R27)
     - B0 (R31)
   * - Setup, SS (both modes' worst)
     - +35.5 ps
     - +33.9 ps
   * - Hold, FF
     - +9.3 ps
     - +12.3 ps
   * - ``power_mw``, ``macro_power_mw``
     - 150.628, 112.366
     - 144.890, 112.381
   * - Standard cells at full load
     - 38.262 mW
     - 32.509 mW
   * - Static IR drop, worse rail
     - 1.80%
     - 1.78%
   * - ``mclk`` arrival at SS, skew, port skew
     - 310.7 ps, 35.9 ps, 23.7 ps
     - 313.9 ps, 37.9 ps, 24.9 ps
   * - Placed cells, synthesized cells
     - 89,795, 78,410 (the A1 synthesis)
     - 91,305, 77,879
   * - Mutants caught (all, control)
     - 96.7%, 90%
     - 96.7%, 90%
   * - Lines and branches covered
     - 99.5%, 98.7%
     - 99.6%, 97.0%

The branches left uncovered in B0's own code are the ``else`` arms of the loads inside the gated blocks, which only
shift can reach (a gate opens only when its load is set). ``frozen`` held the ports, pins, pin order and outline
against A1's final DEF.

The layout
----------

.. list-table:: B0 (flow's extraction; A1 in brackets)
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - placement, ideal clocks
     - -33.8 in the summary, +41.8 on the grant loop
     - not timed
     - 88,185 cells, 59.9% of the core
   * - tree repaired
     - +15.9
     - +21.8
     - insertion 332.9 ps, port spread 20.8 ps
   * - global route
     - +5.0
     - -9.1
     - 43,545 tracks of overflow at first, 0 at the end
   * - routed
     - +34.8
     - -13.0
     - no antenna nets
   * - ECO stage, recovery and repair
     - +28.4 (+25.4)
     - +12.4 (+12.5)
     - 5,860 cells resized, 0 violations

The worst path of each class on the routed block (``make b0-report-paths``, ``build/b0/paths``) includes the new
class of the leaf gates' enables::

    output to ch0_wdata                        func  SS  setup  24.5  ...  u_chq0.u_output.out_head_q/QN -> ch0_wdata[216]
    grant loop ch0                             func  SS  setup  35.3  ...  u_chq0.eligible_q[15]/QN -> u_chq0.hit_q[19]/D
    queue register into a leaf gate's enable   func  SS  setup  163.3 ...  u_clocking.u_h_rst_m_sync.q/QN -> u_chq0.g_leaf[2].g_half[1].u_leaf_open_row.u_cell/ENA
    queue register into a leaf gate's enable   func  FF  hold   89.5  ...  (at placement: u_chq1.affected_q[22]/QN -> ... /ENA)

At placement (``make b0-place-paths``) the leaf gates' enables had +196.8 ps at SS with ideal clocks.

Own checks
----------

Every own check of the grade passed on B0 (``make b0-checks``, after sign-off in the same run), and the scan shift
once more on the routed netlist::

    PASS every clock target
    PASS trunk branches and SRAM clock pins: five gates and the ungated buffer on stage 8, 27 SRAM pins each on a buffer of its own, fed from its own tree
    scan: 48 passed, 0 failed            (placed netlist, then the routed one)
    reset-x: 20 passed, 0 failed
    PASS idle power: 3.868 mW idle, 32.735 mW load, 11.82% of full load, limit 15%
    PASS power regions: registers, clock cells and their power add up to the split in both runs
    PASS SLVT share: 5989 of 90905 standard cells of the function (6.6%), limit 35%
    PASS scan chains: 48 chains, longest 315 flops, limit 400, one clock each
    B0 own checks exit 0, routed scan shift exit 0

The clock check lists the 348 leaf gates, each in chq0, chq1 or the kernel, over 5,548 registers, with insertion
341.9 ps, skew 31.1 ps, port spread 20.6 ps and the regional gates at 141.9 to 145.7 ps. The own power check reads
32.735 mW at full load, 15.2% under A1's 38.595 mW by the same check (R29), and idle at 11.82%.

Beside the run, the flow's equivalence step proved the synthesized and the routed B0 netlists equal to the patched
RTL (``make b0-equivalence-synthesis``, ``make b0-equivalence``: ``Verdict: EQUIVALENT (exit 0)``), and the B0
testbench ran on A1's synthesized and routed netlists through sign-off's ``gatesim`` with a scratch configuration:
10 of 24 items passed, and every run that reads ``ID`` failed on both netlists::

    fail final/test=workload,period_ns=1.0: ... ERROR 577.651 ns [workload]: register 00 read 48554152415a0002, expected 48554152415a0003
    fail final/test=fields,filter,id_write,period_ns=1.0: ... ERROR 61.819 ns [fields]: register 00 read 48554152415a0002, expected 48554152415a0003

On A1's RTL, 8 of the 12 runs fail the same way. Every run of the B0 bench passes on B0's RTL (``make b0-bench``).

In a second clean clone of the same commit, 1.0, 1.1, A0, A1 and B0 were rebuilt to ``final.def`` and ``final.v``
f298d641.../10e10c0a..., f5ff117f.../17aea20e..., 1d1592c4.../2f01088d..., e6a1a620.../3a65d474... and
cfe48793.../8b3c00dd..., and the own checks of 1.0, 1.1, the grade and A1 passed with the extended clock and power
checks (``1.0 own checks exit 0``, ``1.1 own checks exit 0``, ``grade own checks exit 0``, ``A1 own checks exit
0``).

What was not checked
--------------------

- The power goal was computed from the run's own two figures, not by ``goals``, because of the configuration's fault;
  the release run checks it.
- The B0 testbench has no case of its own for the formed-command places; every command passes through them, so
  every run loads them, the first command after a wake among them.
- An open-row cache entry can't be loaded in the first cycle after a wake or after ``mrst_n``: the earliest load
  from the ports is the region's fourth edge after a wake and the eleventh after ``mrst_n``. The generators' fields
  load on the second edge after a wake at the earliest.
- The sign-off releases of 1.0, 1.1, A0 and A1 were not repeated, although their own checks read the extended clock
  and power checks; their own checks were run and passed.
- ``duplicates`` lists repeats within the new test cases of the clock check and between ``scripts/power/bank_slack.tcl``
  and ``scripts/clock_procs.tcl``, left as they are.
