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

4 Second top
============

The second top has the intake's new stages and the restricted port buffers,
on the same engine views (``make pool-final``, 68 min 33 s from synthesis to
the GDS). The clock tree stage hung the forwarded clocks:

.. code-block:: text

   forward_tap.tcl: llr_clk: output16134 (sg13g2_buf_8) hung on clknet_7_87__leaf_net16041, -0.001 ns after its port registers' mean
   forward_tap.tcl: dec_clk: output16061 (sg13g2_buf_16) hung on clknet_7_2__leaf_net16041, 0.061 ns after its port registers' mean

Both stayed on leaves of the tree, and the last timing round sized
``llr_clk``'s buffer down to sg13g2_buf_1 again (0.029 ns after the mean),
``dec_clk``'s stayed sg13g2_buf_16 (0.027 ns).

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
clock tree, after repair    +0.05 / +0.08        12,739,039
global route, after repair  -0.37 / +0.05        12,759,029 (0 overflow)
first timing round          +0.05 / +0.06        --
second timing round         +0.11 / +0.06        --
third timing round          +0.20 / +0.06        --
fourth timing round         +0.22 / +0.06        --
final                       +0.14 / +0.06        12,759,585
==========================  ===================  ==================

At global route the three worst endpoints were the dispatcher's
``llr_ready`` and two credit counters, from ``llr_valid`` through the
intake's accept logic (input budget 3.3 ns, the register's clock 0.4 ns
before the budgets' mean); the timing rounds closed them. The
detailed route left no violation.

The lane hops of the final top, measured by ``scripts/lane_hops.py`` from
each driving register's or pin's centre to the receiving register's or
pin's centre, longest of each hop:

.. code-block:: text

   lane     way       hop                         paths       um  longest: driver -> receiver
   u_lane0  backward  into the lane                  78     2780  u_engine0/in_credit -> u_lane0/backward_credit\[1\]$_DFF_PN0_
   u_lane0  backward  stage 1 to the last stage      78     1132  u_lane0/backward_word\[149\]$_DFFE_PP_ -> u_lane0/hub_out_last$_DFFE_PP_
   u_lane0  forward   into the lane                  72     2568  u_dispatch/in_data\[34\]$_DFFE_PP_ -> u_lane0/forward_word\[104\]$_DFFE_PP_
   u_lane0  forward   out of the lane                72     1464  u_lane0/eng_in_data\[2\]$_DFFE_PP_ -> u_engine0/in_data[2]
   u_lane0  forward   stage 1 to the last stage      72     1220  u_lane0/forward_word\[76\]$_DFFE_PP_ -> u_lane0/eng_in_data\[6\]$_DFFE_PP_
   u_lane1  backward  into the lane                  78     1015  u_engine1/in_credit -> u_lane1/backward_credit\[1\]$_DFF_PN0_
   u_lane1  backward  stage 1 to the last stage      78      339  u_lane1/backward_word\[149\]$_DFFE_PP_ -> u_lane1/hub_out_last$_DFFE_PP_
   u_lane1  forward   into the lane                  72     1488  u_dispatch/in_valid\[1\]$_DFF_PN0_ -> u_lane1/forward_valid\[1\]$_DFF_PN0_
   u_lane1  forward   out of the lane                72      497  u_lane1/eng_in_valid$_DFF_PN0_ -> u_engine1/in_valid
   u_lane1  forward   stage 1 to the last stage      72       94  u_lane1/forward_word\[78\]$_DFFE_PP_ -> u_lane1/eng_in_data\[8\]$_DFFE_PP_
   u_lane2  backward  into the lane                  78     1621  u_engine2/out_req -> u_lane2/backward_req\[1\]$_DFF_PN0_
   u_lane2  backward  stage 1 to the last stage      78      342  u_lane2/backward_word\[103\]$_DFFE_PP_ -> u_lane2/hub_out_data\[22\]$_DFFE_PP_
   u_lane2  forward   into the lane                  72      883  u_dispatch/in_data\[7\]$_DFFE_PP_ -> u_lane2/forward_word\[77\]$_DFFE_PP_
   u_lane2  forward   out of the lane                72     1727  u_lane2/eng_out_grant$_DFF_PN0_ -> u_engine2/out_grant
   u_lane2  forward   stage 1 to the last stage      72      178  u_lane2/forward_word\[135\]$_DFFE_PP_ -> u_lane2/eng_in_tag\[1\]$_DFFE_PP_
   u_lane3  backward  into the lane                  78     1366  u_engine3/out_data[59] -> u_lane3/hub_out_data\[59\]$_DFFE_PP_
   u_lane3  forward   into the lane                  72      830  u_dispatch/in_data\[63\]$_DFFE_PP_ -> u_lane3/eng_in_data\[63\]$_DFFE_PP_
   u_lane3  forward   out of the lane                72     1132  u_lane3/eng_out_grant$_DFF_PN0_ -> u_engine3/out_grant

5 Top sign-off run and own checks
================================

The top's sign-off run on this layout (``signoff run signoff/ldpc_pool.toml
-j 8``, called without make, since make would have rebuilt the engine for
the slew margin committed after the engine was laid out) ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_pool (not signed off): 23 passed; failed: clocks, electrical, levels; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34390 synth_cells=30431 die_area_um2=1.9974e+07 core_area_um2=1.9844e+07 cell_area_um2=7.331e+05 wire_length_um=2.969e+06 power_mw=319.01 period_ns=40 setup_slack_ns=0.21545 hold_slack_ns=0.053628

Slack in every mode and corner (+0.215 ns setup against +0.067 ns in
release 1.1), DRC, LVS, routing, antenna, grid, IR drop, equivalence,
crossings, the SDC checks and the die-area goal pass. The failures:

- electrical: ``clktrunk_u_engine0_1`` drives 9 loads against 8, the
  trunk's next buffer and eight clock-gate feeds, which the gate balancing
  hung on that trunk net in eight groups. The balancing counts no loads on
  the net it chooses.
- clocks: ``u_lane0/eng_in_data[35]`` sees the clock at 3.724 ns against the
  port registers' mean of 3.137 ns, 0.587 ns against 0.5 ns, the only one of
  292.
- levels: the engine's run fails.

``make -k signoff-own`` on these layouts (41 min) passed every check but one,
and every check failed on its bad input:

=====================  ======================================================
Check                  Figure
=====================  ======================================================
Flat timing            +0.2154 ns setup (func, slow), +0.0256 ns hold (shift,
                       fast)
Insertion              4.672 ns at ``u_engine0``'s message SRAM (4.8 ns)
Partitions             FAIL, engine fill 52.1% against at most 52%
IR shares              pass
Forwarded clocks       ``llr_clk`` 0.030 ns and ``dec_clk`` 0.160 ns after
                       their port registers' means (func, slow)
Scan shift, four-state pass on both levels
Lock and reset proofs  pass
Engine abstract,       pass
notch hand-off check
=====================  ======================================================

The engine fill follows from the outline of 413 rows, which the estimate of
the trial record filled to 52.0%. The outline now has 415 rows.

6 Changes after this pass
=========================

- Engine outline of 415 rows (1,900 x 1,580 um) and die of 3,990 x 5,030 um,
  for the fill.
- The engine's global-route repair takes the slew limits 15% lower, for the
  SRAM data pin.
- ``u_lane1`` and ``u_lane2`` have one stage: their stages lay 94 to 342 um
  apart (specification, section 8). The lane latency bench counts 2, 3 and 2
  cycles for them.

7 Not run
=========

The first top was not routed, since both fixes change it. The changes of
section 6 are not laid out, and the gate balancing's fanout and the lane
register's port skew are not fixed yet. The placement density of 0.48 was
not run again with a larger hold margin.
