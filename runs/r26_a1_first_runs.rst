R26: revision A1, the first ECO, sign-off and cross-checks in the project folder
=================================================================================

R26 gathers the runs that built and judged the first A1 layout in the project's own folder, up to commit db28e75: the ECO stage, two probes of the ``frozen`` layers, a full sign-off, the two testbenches on each other's
netlists, and the flow's equivalence step. The layout that these runs judged is the one that R27 and R28 rebuilt
(``build/a1/layout/final.def`` e6a1a620...), on the grade rebuilt to its released ``final.def`` (1d1592c4...) and
``final.v`` (2f01088d...).

Change list and ECO stage
-------------------------

The first version of ``flow/a1_changes.py`` found the three reset edits and a tie for ``ID`` bit 0 but no edit for
bit 1: it tried only an OR with one net of bit 0's cone, while bit 1's read logic holds its data inverted, and the
index-0 select is no single net there. Its random register states also made a response capture rare (20 of 1,024
patterns), so an edit that ORed in the whole upper index decode (``index[7:4] == 0``) passed. The script now finds,
for each pin, the patterns on which it must be 1 and those on which it must be 0, tries ORs and ANDs with one or two
terms in either polarity, simulates the cones alone on 24 pattern sets, and checks the chosen edits on 96 more. The
edit of bit 1 that it keeps takes the term that the edit of bit 0 frees (specification, section Grade 8000 revision
A1).

The first ECO run took every net without a wire as touched and failed on 280 unrouted nets. The second reported
M5 and M6 among the changed layers: two of the signals that gain a load were wired up to M6, and their reroute
between M2 and M4 emptied those masks of their shapes. The stage now prefers, among a signal's copies, nets wired
at or below M4. The run kept gave:

::

    edits            5
    cells before     558782
    cells after      558782
    cells changed    0
    spares used      7
    nets rerouted    17
    layers changed   M2 M3 M4 VIA12 VIA23 VIA34
    unrouted         0
    violations       0

Layers of ``frozen``
--------------------

``signoff run --only frozen`` with ``layers = ["M1"]`` and with ``layers = ["M2"]`` both failed one item, which
showed that ``layers`` names the layers kept, and that a via counts on the layers on either side of it:

::

    fail layer/M1: 17 changes: _021044_ (VIA12 new at 64.395 169.947), _039097_ (VIA12 new at 43.443 179.865), ...
    fail layer/M2: 17 changes: _021044_ (VIA12 new at 64.395 169.947), _039097_ (VIA12 new at 43.443 179.865), ...

Every new connection reaches an M1 pin through a V1 via, so M1 can't be kept in that sense. Its own shapes are
unchanged (the stage counts no M1 shape among the changed ones). The configuration keeps M5 to M9, and the
specification names M2 to M4 and V1 to V3 as the changed masks.

Full sign-off
-------------

``signoff run signoff/huaraz_sch_8000_a1.toml -j 4`` in the project folder (22:19 to 23:25) ran on the copy with
both A1 patches as they were committed in b8e7327, new cases included. Every check passed but ``record``, which had no
A1 rows to compare with (29 passed):

::

    PASS  frozen       12 of 12 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 658 s
    PASS  bench        16 of 16 items passed, 970 s
    PASS  rtl          6 of 6 items passed, 970 s
    PASS  slack        36 of 36 items passed, 1120 s
    PASS  gatesim      24 of 24 items passed, 2587 s
    PASS  drc          3 of 3 items passed, 2982 s
    PASS  mutants      2 of 2 items passed, 3300 s

R27 is the run of record, from a clean clone.

The testbenches on each other's netlists
-----------------------------------------

The A1 testbench (both patches) ran on A0's synthesis and routed netlists through sign-off's ``gatesim`` with a
scratch configuration (``--only gatesim``): 8 of 24 items passed, and every run that holds a new case failed on both
netlists. At RTL level, a copy of the grade's RTL with the A1 test patch failed the same four runs:

::

    ERROR 5324.307 ns [reset_access]: packet 1 after mrst_n alone: THROTTLE.latency_target reads 200 (c8), expected 222 (de)
    ERROR 5327.307 ns [reset_access]: packet 2 after mrst_n alone: ID revision reads 1 (1), expected 2 (2)
    ERROR 3829.224 ns [held_id_read]: ID read behind a held response: ID revision reads 1 (1), expected 2 (2)
    ERROR 15018.764 ns [latency_window]: token rate fell to 228 with the average at most 207 and latency_target 222, expected 256
    ERROR 15018.764 ns [latency_window]: channel 1 granted 0.8916 kernel reads per cycle, rate_max 256 allows one per cycle
    ERROR 61.819 ns [fields]: register 00 read 48554152415a0001, expected 48554152415a0002

The grade's testbench ran on A1's synthesis and routed netlists the same way: 14 of 24 items passed, and five runs
failed on each netlist, for example:

::

    fail final/test=workload,period_ns=1.0: ... ERROR 577.651 ns [workload]: register 00 read 48554152415a0002, expected 48554152415a0001
    fail final/test=random,seed=2,period_ns=1.0: ... ERROR 214.812 ns [random]: register 02 read 000408200de04100, expected 000408200c804100

Two copies of the A1 RTL with a planted fault fail the new cases too: the OR of bit 1 at the response register's D
pin, which design review finding 41 rejected (``[held_id_read]: ... response 33 of those held ahead of an ID read
carries data 0000000000000812, expected 0000000000000810`` and ``[id_write]: configuration write acknowledge ...
carries data 0000000000000002``), and a reset OR with a stretched reset (``[reset_access]: THROTTLE written in the
first cycle after mrst_n alone: THROTTLE.latency_target reads 22 (16), expected 0 (0)``).

Coverage and mutants of the A1 RTL at 1,000 ps (``--only coverage,mutants``, scratch configuration) passed: lines
99.54% (863 of 867), branches 98.71% (382 of 387), mutants 29 of 30 and 18 of 20, with A0's three survivors
(numbers 19, 95 and 104), which the specification's section Status explains.

The flow's equivalence step
---------------------------

``make a1-equivalence`` first ran the flow's step as it stands for the other blocks, the routed A1 netlist against a
reference written from the patched RTL. The checker gave no answer (exit 2) in every form that was tried:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - hints of the A1 synthesis (the step as written)
     - no answer after 13 minutes
   * - hints of the grade's synthesis
     - no answer after 15 minutes, the five changed registers left undecided
   * - hints of both
     - no answer after 9 minutes
   * - mode settled
     - no answer after 11 minutes
   * - registers paired (with ``golden_x: free``, which pairing needs)
     - no answer: registers without a partner
   * - both resets named, for 40 cycles
     - stopped by hand after 19 minutes
   * - tie cells written as constants in a copy of the netlist
     - stopped by hand after 12 minutes

The first message reads:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, if there
    is one: without it the candidate may start in a state that the golden lacks, as a state machine in another code does

The same step on
A0's routed netlist against the grade's RTL passed in under a minute, so the checker stalls on the rewired cones of a
netlist whose synthesis came from other RTL. The step now makes two proofs, both of which passed: the A1 reference
synthesis against the patched RTL (18 s), and the routed A1 netlist against that synthesis (about a minute), which
``tools/tools.mk`` takes as ``EQ_GOLDEN``. Sign-off's ``equiv`` (the routed netlist against the same synthesis) and
``rtl`` (against the RTL) passed in the full run above, with no point left to random runs. The first form of the step stays unproven; a
checker run that gives no answer counts as a failure, so it is not used.
