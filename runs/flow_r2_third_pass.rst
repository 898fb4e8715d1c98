.. ==============================================================================
.. flow_r2_third_pass.rst : third flow pass of release 2.0
.. ==============================================================================

=====================================================
Run record: third flow pass of release 2.0 (NM = 12)
=====================================================

The third pass lays both levels on the outline of 418 rows that the second
pass's routed area calls for (specification, section 8), with the decoded
port FIFO fenced at the foot of the lane (design review, section 4.1, N8),
the LLR pins kept clear of Metal4 straps that end just below them, and the
floorplan check testing the fence and every supply pin's layer (N11). The
RTL is that of commit 8ce3b3b, unchanged since; the flow is that of commit
4ee3dce, whose files for the engine equal those of a0025ca, on which the
engine was built. The hub's row region was changed after this pass
(section 3).

1 Engine
========

The engine is 1,900 x 1,592 um with a core of 418 rows (1,895.04 x 1,580.04
um, 2,994,273 um2), and nothing else in its flow changed (``make
engine-final engine-views``, 8 threads, 36 min from synthesis to the
views).

=====================================  ===================  ==================
Stage                                  Setup / hold (ns)    Design area (um2)
=====================================  ===================  ==================
placement                              +0.67 / --           1,428,101
clock tree, after repair (549 hold     +0.56 / +0.08        1,546,474
buffers)
global route, after repair (102 hold   +0.13 / +0.08        1,549,241 (0 overflow)
buffers)
final                                  +0.60 / -0.00        1,549,252
=====================================  ===================  ==================

The final stage's hold figure is the flow SDC's, which gives the message
SRAMs' clock pins 0.06 ns more hold uncertainty than the sign-off SDC
(``constraints/ldpc_engine.sdc``); its worst endpoint was
``u_mstore/g_sram[1].u_sram/u_macro/B_DIN[26]``, reported as -0.00 ns. The sign-off
run reads +0.056 ns on its own constraints (below). The views' sessions
replaced 324 setup and hold values by their derated figures, the widest
change +0.304 ns at slow (``scan_en`` setup rise), and kept ``rst_n``'s
setup arc, which a path delay binds.

The engine holds 1,061,591 um2 of standard cells and 487,661 um2 of SRAMs
over its core of 2,994,239 um2 as the partition check reads it, 51.7%
against at most 52% (section 5). The
routed picture is ``runs/ldpc_engine_routed.png``.

The engine's sign-off run (``make signoff-engine``, 6 jobs, 40 min) ended:

.. code-block:: text

   SIGNOFF OPEN ldpc_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=44958 die_area_um2=3.0248e+06 core_area_um2=2.9942e+06 cell_area_um2=1.0616e+06 wire_length_um=3.5035e+06 power_mw=67.774 period_ns=8.333 setup_slack_ns=0.59695 hold_slack_ns=0.056023 timed_endpoints=52157 exceptions=6 excepted_endpoints=684 max_delays_ns=48.333

No check fails. Slack in every mode and corner (+0.597 / +0.056 ns), the
electrical limits (28 items), DRC, LVS, antenna, routing, grid, IR drop,
equivalence, crossings, clocks, the SDC checks and the die-area goal pass.
The open items are the pending rows: the locked testbench's channel run and
``test=core_reset,seed=2`` on the RTL and both netlists, the coverage and
mutants that they block, and the record, which still holds release 1.1.

2 Top
=====

The third top is laid out on the 418-row engine's views (``make
pool-final``, 8 threads). Its floorplan follows the engine pitch of 1,622
um (specification, section 8). The pins stage packed the decoded port
FIFO into its fence and the LLR pins found no strap in their way:

.. code-block:: text

   pins.tcl: 1127 cells of u_dec_port/* packed into 160 rows of the fence, 39.9% of their width
   pins.tcl: 3 Metal4 straps in the LLR pins' row, 0 places skipped

The global placer's own regions were tried first, on the second top's pins
stage in a scratch folder: with the FIFO in a region, ``global_placement``
stopped at once (GPL-0302, then GPL-0304), having taken the whole area of
the engines beside the region, 5,083,375 um2, from the region's 83,827 um2.
The pins stage therefore places the fence's cells itself and holds them
fixed through global placement. A trial from the second top's grid database
(415-row outline) with this pass's settings placed them legally and read
+0.14 ns on ``dec_ready`` at placement. The floorplan
check passed at placement, and each of its three fault plans failed on its
own item (``make pool-check pool-check-faults``):

.. code-block:: text

   check_floorplan.py: utilization 22.6% (plan 21%, 10 to 60%)
   check_floorplan.py: fence u_dec_port/*: 442 registers and clock gates inside [1920.96, 7.56, 2060.16, 615.0]; 117 of 1001 other cells outside
   check_floorplan.py: scan chain 8: 5700 registers
   check_floorplan.py: scan chain 9: 79 registers
   check_floorplan.py: PASS, ldpc_pool
   pool-check-faults: pool_llr_pins_west fails as it must
   pool-check-faults: pool_fence_hub fails as it must
   pool-check-faults: pool_pll_supply_tm2 fails as it must

The 117 cells of ``u_dec_port`` outside the fence are the buffers that
repair put on the reorder buffer's word and the free count; the first
version of the fence test judged them too and failed, and it now judges
the registers and clock gates (commit f6a0018).

==============================  ===================  ==================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  ==================
global placement                -1.99 / --           --
placement, after repair         +0.01 / --           12,782,180
clock tree, after repair        -0.11 / +0.08        12,871,249
(1,058 hold buffers)
global route, after repair      -0.35 / +0.08        12,901,219 (0 overflow)
(44 hold buffers)
first timing round              +0.06 / +0.06        --
second timing round             -0.03 / +0.06        --
third timing round              +0.12 / +0.06        --
fourth timing round             +0.13 / +0.06        --
fifth timing round (slew)       +0.13 / +0.06        --
final                           -0.25 / +0.06        12,902,264
==============================  ===================  ==================

As on the second top, the setup miss at global route and in the final
stage's report is ``u_dispatch/llr_ready`` from ``llr_valid``, which the
final stage times with the port budget counted from the registers' mean
after the rounds; the sign-off command counts its own budgets (section 3).
The final stage's fanout report names ``clkbuf_7_84__f_net18069`` with 10
loads against 8, six of them antenna diodes that the routing and ECO
rounds put on that leaf; the sign-off command counts diodes as
capacitance and not as fanout.

The clock gate balancing moved 25 of 26 gates in 21 groups in its first
round and 18 in 16 in its second. Of the FIFO's six gates, three hang on
the trunk to ``u_engine3`` where it passes the lane's foot; the other three
stayed on the top's tree, their enables from ``dec_ready`` having -0.25 to
-0.57 ns of setup slack at that point. The forwarded clocks' port buffers:

.. code-block:: text

   forward_tap.tcl: llr_clk: output18144 (sg13g2_buf_16) hung on clknet_7_84__leaf_net18069, 0.036 ns after its port registers' mean
   forward_tap.tcl: dec_clk: output18071 (sg13g2_buf_16) hung on clknet_7_0__leaf_net18069, 0.024 ns after its port registers' mean
   eco_forward.tcl: llr_clk: output18144 sized from sg13g2_buf_16 to sg13g2_buf_8, -0.065 ns after its port registers' mean
   eco_forward.tcl: dec_clk: output18071 sized from sg13g2_buf_16 to sg13g2_buf_8, -0.057 ns after its port registers' mean

``dec_clk``'s port buffer stands at (1,990, 760) um on the leaf above the
fence, and its net runs 833 um to the pin (1,586 um on the second top);
``dec_ready`` runs 22 um from its pin to its input buffer.

The second timing round stopped at first on GRT-0116: the incremental
global route left one Metal3 edge over capacity by one track after
rerouting 7 nets. Allowed through (``-allow_congestion``), the detailed
router reached 0 violations in a trial, but its second run after the
antenna repair stopped on DRT-0352, since the repair's own reroute of two
diode nets had marked their guides congested. ``flow/tcl/eco.tcl`` now
clears those marks, as the global route's ``-allow_congestion`` leaves
them, and fails a round on any routing violation left (commit 4ee3dce).
Every round then routed to 0 violations and 0 antenna violations, the
second one clearing the marks on 2 nets. The antenna repair command also
takes ``-allow_congestion`` itself, which would be the simpler form; it was
found after this run and is not used.

The lane hops of this top (``scripts/lane_hops.py``), longest of each hop
in um:

.. code-block:: text

   u_lane0  backward  into the lane                  78     2495  u_engine0/in_credit -> u_lane0/backward_credit\[1\]$_DFF_PN0_
   u_lane0  backward  stage 1 to the last stage      78     1687  u_lane0/backward_req\[1\]$_DFF_PN0_ -> u_lane0/hub_out_req$_DFF_PN0_
   u_lane0  forward   into the lane                  72     2661  u_dispatch/in_data\[52\]$_DFFE_PP_ -> u_lane0/forward_word\[122\]$_DFFE_PP_
   u_lane0  forward   out of the lane                72     1025  u_lane0/eng_out_grant$_DFF_PN0_ -> u_engine0/out_grant
   u_lane0  forward   stage 1 to the last stage      72      551  u_lane0/forward_word\[75\]$_DFFE_PP_ -> u_lane0/eng_in_data\[5\]$_DFFE_PP_
   u_lane1  backward  into the lane                  78      912  u_engine1/in_credit -> u_lane1/hub_in_credit$_DFF_PN0_
   u_lane1  forward   into the lane                  72     1450  u_dispatch/in_data\[2\]$_DFFE_PP_ -> u_lane1/eng_in_data\[2\]$_DFFE_PP_
   u_lane1  forward   out of the lane                72      100  u_lane1/eng_out_grant$_DFF_PN0_ -> u_engine1/out_grant
   u_lane2  backward  into the lane                  78     1257  u_engine2/out_data[41] -> u_lane2/hub_out_data\[41\]$_DFFE_PP_
   u_lane2  forward   into the lane                  72      821  u_dispatch/in_data\[23\]$_DFFE_PP_ -> u_lane2/eng_in_data\[23\]$_DFFE_PP_
   u_lane2  forward   out of the lane                72     1588  u_lane2/eng_out_grant$_DFF_PN0_ -> u_engine2/out_grant
   u_lane3  backward  into the lane                  78     1302  u_engine3/out_data[40] -> u_lane3/hub_out_data\[40\]$_DFFE_PP_
   u_lane3  forward   into the lane                  72      754  u_dispatch/in_data\[24\]$_DFFE_PP_ -> u_lane3/eng_in_data\[24\]$_DFFE_PP_
   u_lane3  forward   out of the lane                72      900  u_lane3/eng_out_grant$_DFF_PN0_ -> u_engine3/out_grant

3 Top sign-off
==============

The sign-off run of the third top (``make signoff-pool``, 6 jobs, 53 min)
ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_pool (not signed off): 24 passed; failed: ir; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29857 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.2378e+05 wire_length_um=2.8777e+06 power_mw=326.56 period_ns=40 setup_slack_ns=0.13013 hold_slack_ns=0.063286 timed_endpoints=37047 exceptions=21 excepted_endpoints=836 max_delays_ns=98.333

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Setup and hold, every mode and      +0.130 / +0.063 ns                              0 ns
corner
Port skew, ``clk_core``, slow       0.368 ns                                        0.5 ns
Clock slew, typical                 109.0 ps                                        150 ps
Electrical limits                   28 items pass (antenna diodes counted as        --
                                    capacitance, not fanout)
IR drop, VDD / VSS                  0.151% / 3.050%                                 1.5%
IR drop, PLL supply                 0.017%                                          1.5%
Power, workload, typical            326.6 mW                                        --
DRC, LVS, antenna, routing          0, clean, clean, pass                           --
Die area (goal)                     20,213,340 um2                                  21,685,650 um2
==================================  ==============================================  ==============

The one failure is the VSS drop, 3.05% (36.6 mV) at
``u_intake/place12801`` (3,058, 2,532 um), in the hub's top row under the
notch. The hub's rows ran to y = 2,532.60, 0.40 um below the notch's
blockage, where the second top's ended 1.30 um below it. The grid holds no
VSS rail on that row's upper edge (the Metal1 rails listed at x 3,040 to
3,080 um stop at the VDD rail of y = 2,528.82, and the VSS strap there ends
at y = 2,525.26), so the row's cells take VSS through their own rails along
the row from the lane's rows, about 2 mm away. The settings' rule that
rows stop 1 um short of an engine held for the notch only by chance on the
second top. The hub's row region now ends 1 um below the notch, which
drops that row; this is committed after the run and not yet laid out, and
the miss is listed in ``signoff/pending``. The grid stage of a top begun
with the new rows after this pass (same flow otherwise) draws the hub's
top rail, VDD at y = 2,528.82 um, with its vias onto the Metal4 straps,
as the second top's grid did at y = 2,513.70 um. That top reached global
route with 0 overflow at -1.16 ns setup (TNS -4.49 ns), against -0.35 ns
here: ``u_dispatch/llr_ready`` and ``u_dispatch/credit_q`` from
``llr_valid``, with the port budget counted from a mean of 4.042 ns and the
register clocked at 3.725 ns. It was stopped in detailed routing, since
timing was not near enough for the timing rounds (they made up 0.48 ns on
this top).

The open items are the pending rows: the locked testbench's channel run on
the RTL and both netlists, the coverage and mutants that it blocks, the
levels check, which follows the engine's run, and the record.

4 Own checks
============

The project's own checks ran on the third pass's layouts and sign-off runs
(``make pool-check pool-check-faults check-partitions gates-scan
gates-xprop handoff`` beside the top's sign-off run, then ``make -k
check-flat-timing check-insertion check-clock-slew check-forwarded-clocks
check-ir engine-abstract-check check-lock-bypass check-reset-release
handoff-check``). Each check that passed also failed on its bad input as
planted; the IR check stopped at its own failure, before its bad input.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Floorplan, placed top       fence, pins, chains, layers; three fault plans  pass
                            fail on their own items
Partitions                  engine fill 51.7%; channels 15 to 30 um;        pass (at most 52%)
                            keep-out and notch empty
Flat timing                 +0.1301 ns setup (func, slow), +0.0560 ns hold  pass
                            (func, fast)
Insertion                   4.373 ns at ``u_engine0``                       pass (at most 4.8 ns)
Forwarded clocks, slow      ``llr_clk`` -0.059 ns, ``dec_clk`` -0.017 ns    pass (0.3 ns)
                            from their port registers' means
IR shares                   top VSS 3.050% (engine 0.081% / 0.087%, top     fail (1.5%)
                            VDD 0.151%, PLL supply 0.017%)
Scan shift, four-state      every chain, both levels                        pass
Engine abstract, notch      166 pins; hand-off LEF and GDS clear of the     pass
                            notch
Lock and reset proofs       --                                              pass
==========================  ==============================================  =====================

The clock slew check again found no SDC limit on clock transitions and
measured nothing; the sign-off command's clock slew check (109.0 ps at
typical) judged this pass. ``make handoff`` built the hand-off views from
this pass.

The flat check's comparison of the engines' views with flat timing at
every engine pin reads setup +0.0008 to +0.1644 ns (views better than flat,
``u_engine0/out_grant`` in shift at slow the most) and hold -0.1445 to
+0.0039 ns (``u_engine2/in_tag[2]``), against +0.005 to +0.230 and -0.199
to +0.003 ns on the second pass. The cause stated in the second pass's
record (the views' arcs at zero input slew) is still not checked path by
path.
