Revision B0 of grade 8000
=========================

Revision B0 has A1's function with leaf clock gates on chosen register banks of the five gated regions, laid out
afresh in A0's slot, and ``ID`` reads 64'h4855_4152_415A_0003. It recovers standard-cell power at full load, where
the regional gates are all open and every gated register used to be clocked in every cycle. The grade's RTL,
scripts and settings keep every default, so 1.0, 1.1, A0 and A1 rebuild to their released checksums. The
specification gives the design of the change in its section Grade 8000 revision B0.

=========================== ==========================================================================================
File                        Content
=========================== ==========================================================================================
``rtl.patch``               The leaf-gate wrapper ``huaraz_leaf_gate``, its 348 instances, the ``scan_en`` ports that
                            reach them and the ``ID``, applied after ``eco/a1/rtl.patch``
``tb.patch``                The model's ``ID`` and the cases that load the gated banks after a wake, after ``mrst_n``
                            and after ``hrst_n`` alone, applied after ``eco/a1/tb.patch``
``bench_runs.txt``          The twelve bench runs of B0, A1's with the new cases joined in
``settings.tcl``            B0's layout settings over the grade's: leaf net weight, leaf gate cell, leaf slew, power
                            recovery
``b0.mk``                   The make rules of the copy, its synthesis and layout (with ``SRAM_CHECK_DERATE``), the
                            hand-off and the checks
``measure.mk``              The power check on A1 and the bank table that chose the banks
=========================== ==========================================================================================

Build
-----

``make b0`` copies ``rtl/`` and ``tb/`` to ``build/b0``, applies the 1.1, A1 and B0 patches, synthesizes the copy
with the grade's script and runs the grade's flow on it in ``build/b0/layout``. The clock tree stage sources
``flow/leaf_gates.tcl``, which moves each leaf gate to the middle of its registers, gives it the leaf gate cell and
marks it a leaf of its regional tree, and the ECO stage sources ``flow/power_recovery.tcl`` after its repair.

=============================== ======================================================================================
Command                         What it does
=============================== ======================================================================================
``make b0``                     B0's synthesis, layout and GDS
``make b0-place``               B0 through global placement, as the landing check runs it
``make b0-handoff``             B0's hand-off views in ``build/b0/handoff``, with the spare list and the power split
``make b0-bench``               Every bench run on the B0 RTL at 1,000 ps
``make b0-equivalence``         Equivalence of the routed B0 netlist with the patched RTL
``make b0-power``               The power check on B0's latest stage, with its idle ratio and regions
``make b0-checks``              Every own check of the grade on B0, and the scan shift on the routed netlist
``make signoff-b0``             The hand-off, A1's final DEF for the frozen slot, ``signoff run
                                signoff/huaraz_sch_8000_b0.toml`` and the own checks; ``SIGNOFF_B0_ARGS`` takes
                                ``--record`` or ``--release``
``make a1-power``, ``b0-measure`` The power check on A1 as built, and the bank table of A1 (``build/b0/measure``)
``make b0-report-paths``        The worst path of each class on the routed B0, the leaf gates' enables among them
                                (``b0-place-paths`` at placement)
``make b0-pictures``            The layout and clock pictures of the routed B0 for ``doc/``
=============================== ======================================================================================
