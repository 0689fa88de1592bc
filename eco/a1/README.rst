Revision A1 of grade 8000
=========================

Revision A1 changes two register values of grade 8000 as a metal-only change on the finished grade (revision A0):
``THROTTLE.latency_target`` resets to 222 instead of 200, and ``ID`` reads 64'h4855_4152_415A_0002. A0's RTL,
scripts and settings are not edited, so ``make grade`` still rebuilds its database to the released checksums. The
specification gives the design of the change in its section Grade 8000 revision A1.

=========================== ==========================================================================================
File                        Content
=========================== ==========================================================================================
``rtl.patch``               The two values in ``huaraz_config.sv``, applied after ``eco/rtl.patch``
``tb.patch``                The model's reset value and ``ID`` and the new cases, applied after ``eco/tb.patch``
``bench_runs.txt``          The twelve bench runs of A1, those of the grade with the new cases joined in
``a1.mk``                   The make rules of the copy, its synthesis, the ECO stage, the hand-off and the checks
=========================== ==========================================================================================

Build
-----

``make a1`` copies ``rtl/`` and ``tb/`` to ``build/a1`` and applies the grade's patches and then these two. It
synthesizes the copy with the grade's script, only as the reference for equivalence, and builds the grade
(``make grade``). ``flow/a1_changes.py`` then compares A0's routed netlist with that synthesis and writes the change
list (``build/a1/changes.tcl``), and the ECO stage (``flow/a1_eco.tcl``) runs it on the grade's
``final.odb``, after fill, with the spare cells. The stage writes ``final.odb``, ``final.def`` and ``final.v`` of
``build/a1/layout`` itself, since a finish stage would place fill afresh, and the GDS merge follows.

=============================== ======================================================================================
Command                         What it does
=============================== ======================================================================================
``make a1``                     The grade, the change list, the ECO stage and the GDS of A1
``make a1-handoff``             A1's hand-off views in ``build/a1/handoff``, with the spare list and the change list
``make a1-bench``               Every bench run on the A1 RTL at 1,000 ps
``make a1-equivalence``         Equivalence of the routed A1 netlist with the patched RTL
``make a1-checks``              Every own check of the grade, on A1
``make signoff-a1``             The hand-off, ``signoff run signoff/huaraz_sch_8000_a1.toml`` and the own checks;
                                ``SIGNOFF_A1_ARGS`` takes ``--record`` or ``--release``
=============================== ======================================================================================

The layout folder of A1 holds copies of A0's floorplan, placement and scan chain files, which the change keeps and
which the floorplan and target checks read. The scan check shifts through A1's routed netlist.
