.. ==============================================================================
.. flow_r2_first_pass.rst : first flow pass of release 2.0
.. ==============================================================================

======================================================
Run record: first flow pass of release 2.0 (NM = 12)
======================================================

1 Engine
========

The engine at ``NM`` = 12 was taken through the flow of release 1.1 on its
new outline of 1,900 x 1,572 um (``make engine-final engine-views``, 8
threads). The floorplan check passed at global placement:

.. code-block:: text

   check_floorplan.py: utilization 47.9% (plan 52%, 45 to 60%)
   check_floorplan.py: PASS, ldpc_engine

The table gives the flow's own figures at each stage (setup and hold at the
slow corner, on the stage's parasitic estimate).

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
global route, after repair  +0.08 / +0.08        1,540,694 (0 overflow)
final                       +0.57 / +0.04        1,540,705
==========================  ===================  ==================

The final engine fills 52.08% of its 2,958,418 um2 core. Detailed route,
the final stage and the views took 21 min 10 s.

The engine's sign-off run on this layout (``make signoff-engine``, 8 jobs,
30 min 54 s) ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_engine (not signed off): 24 passed; failed: bench, gatesim, electrical, record; open: coverage, mutants; not applicable: frozen, rebuilt, levels, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34390 synth_cells=44958 die_area_um2=2.9868e+06 core_area_um2=2.9584e+06 cell_area_um2=1.053e+06 wire_length_um=3.2428e+06 power_mw=66.154 period_ns=8.333 setup_slack_ns=0.57127 hold_slack_ns=0.046916

Slack in every mode and corner, DRC, LVS, antenna, routing, grid, IR drop,
equivalence, crossings, clocks, the SDC checks and the die-area goal pass.
The failures and their causes:

- bench and gatesim: the channel run, whose table holds the iteration
  counts of ``NM`` = 16, and ``test=core_reset,seed=2``, which reads the
  ring's BUSY at the same ``ring_clk`` edge at which it falls, 12 ns before
  the last decoded word that the run waits for (interface document, section
  8). Both stand in ``signoff/pending``.
- electrical: one intrinsic SRAM write data pin,
  ``u_istore/g_buffer[1].u_sram/u_macro/A_DIN[14]``, 0.6997 ns at slow
  against the SRAM's 0.5952 ns in every mode. The global route's repair on
  its own parasitics had left it under the limit. The engine's global-route
  repair now takes the slew limits 15% lower, as the top's does.
- record: ``runs/signoff.csv`` holds release 1.1's figures.
- coverage and mutants: not measured, because the channel run fails with no
  change.

The synthesized netlist of this run holds 44,958 cells, 187 more than the
trial synthesis, which was made before the decision unit's coefficient was
registered.

2 Placement density
===================

In release 1.x the engine's cells left the corners of the outline empty, and
the placed engine at 12 does the same: global placement at a target density
of 0.60 packs the cells around the centre of the logic band, and the west
corners and the gap between the two intrinsic SRAMs stay empty. Two lower
targets were tried on the same netlist and pins.

==================  ======================  ======================  ==========================
Target density      Global placement        Global route            Final
==================  ======================  ======================  ==========================
0.60 (the flow's)   +0.85 ns                +0.08 / +0.08 ns        +0.57 / +0.04 ns
0.52                +0.31 ns                not run                 not run
0.48                not read                +0.12 / +0.08 ns        +0.52 / -0.02 ns
==================  ======================  ======================  ==========================

At 0.48 the cells reach the gap between the intrinsic SRAMs and the east
and south sides, though the west corners stay partly empty. Wire length at
global route rose by 7% (4,666,989 against 4,357,353 um) and the area by
11,500 um2 (52.47% fill). The final stage read a hold miss of 0.02 ns at the
message SRAMs' write data pins (``u_mstore/g_sram[1].u_sram/u_macro/B_DIN[29]``),
which had passed at global route with its margin of 0.08 ns. A run at 0.48
with a hold margin of 0.12 ns was started and stopped to free the cores for
the top, so the flow keeps 0.60 for this pass, and the lower target is not
adopted until a run shows hold met.

3 Top
=====

The top was placed on the new die of 3,990 x 5,006 um with the new engine's
views (``make pool-grt``). The floorplan check passed at placement:

.. code-block:: text

   check_floorplan.py: utilization 22.8% (plan 21%, 10 to 60%)
   check_floorplan.py: scan chain 8: 5543 registers
   check_floorplan.py: PASS, ldpc_pool

The power grid stage removed 26 vias between Metal4 and TopMetal2 where
they would land in an engine's halo (15 on VDD at y = 3,421.34 um, just
above ``u_engine0``'s south edge, and 10 on VSS at y = 1,606 um), against 4
in release 1.1. The grid check of the sign-off run judges what is left.

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
detailed placement          0.00                 --
clock tree, before repair   -0.24 / -0.58        --
clock tree, after repair    -0.01 / +0.08        12,717,362
global route, after repair  -0.39 / +0.08        12,743,244 (0 overflow)
==========================  ===================  ==================

Every setup miss at global route lay in the intake, in the last stage of the
beat-pair merge (levels 2 and 1 of the bitonic merge in one cycle), which was
release 1.1's worst path as well:

.. code-block:: text

   u_intake/pair_q[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.17   11.56   -0.39 (VIOLATED)
   u_intake/first_pair_q[79]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.05   11.41   -0.36 (VIOLATED)

The path holds about 50 NAND levels and ten repair buffers between
``pair_part_q[3]`` and ``pair_q``. Levels 2 and 1 now have a stage each, in
the beat pairs and in the symbol merge, so the intake holds 16 stages.

The clock tree stage hung each forwarded clock's port buffer on the tap and
size that brought its output nearest its port registers' mean
(``forward_tap.tcl``). With every size allowed it chose:

.. code-block:: text

   forward_tap.tcl: llr_clk: output19742 (sg13g2_buf_1) hung on net19840, -0.008 ns after its port registers' mean
   forward_tap.tcl: dec_clk: output19669 (sg13g2_buf_8) hung on clknet_3_0_0_net19658, -0.076 ns after its port registers' mean

The sg13g2_buf_1 beside the tree's first branch drove ``llr_clk``'s wire with
a slew of 2.11 ns at global route against 0.90 ns. The buffer is now tried
only as sg13g2_buf_8 and sg13g2_buf_16.

4 Not run
=========

The first top was not routed, since both fixes change it. The second top,
with the intake's new stages and the restricted port buffers, follows.
