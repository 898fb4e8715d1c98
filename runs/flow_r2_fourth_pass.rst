.. ==============================================================================
.. flow_r2_fourth_pass.rst : fourth flow pass of release 2.0
.. ==============================================================================

======================================================
Run record: fourth flow pass of release 2.0 (NM = 12)
======================================================

The fourth pass lays out the top again on the third pass's engine views,
with two changes to its floorplan: the hub's rows end 1 um below the notch
(commit 3774e28), so that the grid draws the top row's rails, and the LLR
pins start at x = 2,040 um instead of 2,400 um (commit 86a2ccc). The RTL is
that of commit 8ce3b3b and the engine that of the third pass (run record of
the third flow pass of release 2.0, section 1), unchanged. The flow is that
of commit 16e7763, which adds a sixth timing round to that of 86a2ccc
(section 2).

1 Top
=====

A first top with the new rows alone (the third pass's record, section 3)
reached global route at -1.16 ns, and was stopped in detailed routing. Its
worst path ran from ``llr_valid`` through the intake's accept and beat
logic to ``u_dispatch/llr_ready`` and ``credit_q``. The accept gate stood
beside the pin at (2,400, 2,517) um, and the beat logic and the dispatcher
beside the lane at about (2,060, 2,130) um, so the path took six placement
buffers and 833 um along the axes from the pin at (2,492, 2,532) um to the
register. Its slack there read:

.. code-block:: text

   u_dispatch/llr_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_2)   11.44   12.61   -1.16 (VIOLATED)
   u_dispatch/credit_q[7]$_DFF_PN1_/D (sg13g2_sdfrbpq_1)   11.39   12.00   -0.62 (VIOLATED)

The placer keeps the dispatcher beside the lane, which carries its words to
every engine, so the pins were moved to it rather than the other way. The
row now starts 45 um east of the notch's corner, and ``llr_valid`` lies at
(2,132, 2,532) um, 594 um along the axes from ``u_dispatch/llr_ready`` at
(1,987, 2,083) um. The pins stage found three Metal4 straps in the row and
skipped no place.

==============================  ===================  ==================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  ==================
global placement                -0.53 / --           --
placement, after repair         +0.01 / --           12,774,732
clock tree, after repair        +0.10 / +0.08        12,860,222
(1,072 hold buffers)
global route, after repair      -0.11 / +0.08        12,888,114 (0 overflow)
(62 hold buffers)
first timing round              +0.05 / +0.05        --
second timing round             +0.15 / +0.05        --
third timing round (skew)       +0.23 / +0.05        --
fourth timing round             +0.26 / +0.05        --
fifth timing round (slew)       +0.26 / +0.05        --
sixth timing round (shift,      -- / +0.05           --
section 2)
final                           -0.05 / +0.04        12,889,237
==============================  ===================  ==================

The global route's one miss was ``u_dispatch/llr_ready`` at -0.11 ns
(TNS -0.11 ns), against -0.35 ns on the third top and -1.16 ns on the top
before this one. Each timing round routed to 0 violations, and none had to
clear congestion marks on guides. The second and third rounds hung three
useful-skew buffers on ``u_dispatch/llr_ready``, which put its clock 0.30
ns after the mean of the free registers on its tree root (3.550 against
3.251 ns), within the third round's lead of 0.4 ns. The fifth round sized the drivers of 10 slew misses, most
of them on the reorder buffer SRAM's data inputs, and the strap stage cut
nothing. The final stage reads -0.05 ns on ``llr_ready`` with the port
budget counted from the mean after the rounds, as on the third top (-0.25
ns there); the sign-off command's own budgets read the figure in section 2.
The sixth round's setup figure is that of the shift mode and is left out.

The clock gate balancing moved 26 gates in 21 groups in its first round
and 17 in 15 in its second. The forwarded clocks' port buffers:

.. code-block:: text

   forward_tap.tcl: llr_clk: output16610 (sg13g2_buf_8) hung on clknet_6_34_0_net16535, -0.085 ns after its port registers' mean
   forward_tap.tcl: dec_clk: output16537 (sg13g2_buf_8) hung on clknet_6_0_0_net16535, -0.003 ns after its port registers' mean
   eco_forward.tcl: llr_clk: output16610 sized from sg13g2_buf_8 to sg13g2_buf_8, -0.151 ns after its port registers' mean

The last line is the round's choice between the two sizes (0.151 ns
before the mean as ``sg13g2_buf_8``, 0.168 ns as ``sg13g2_buf_16``), which
kept the cell and prints it as a change.

The lane hops of this top (``scripts/lane_hops.py``), longest of each hop
in um:

.. code-block:: text

   u_lane0  backward  into the lane                  78     2532  u_engine0/in_credit -> u_lane0/backward_credit\[1\]$_DFF_PN0_
   u_lane0  backward  stage 1 to the last stage      78     1704  u_lane0/backward_req\[1\]$_DFF_PN0_ -> u_lane0/hub_out_req$_DFF_PN0_
   u_lane0  forward   into the lane                  72     2862  u_dispatch/in_data\[15\]$_DFFE_PP_ -> u_lane0/forward_word\[85\]$_DFFE_PP_
   u_lane0  forward   out of the lane                72     1059  u_lane0/eng_in_valid$_DFF_PN0_ -> u_engine0/in_valid
   u_lane0  forward   stage 1 to the last stage      72      808  u_lane0/forward_grant\[1\]$_DFF_PN0_ -> u_lane0/eng_out_grant$_DFF_PN0_
   u_lane1  backward  into the lane                  78      905  u_engine1/in_credit -> u_lane1/hub_in_credit$_DFF_PN0_
   u_lane1  forward   into the lane                  72     1504  u_dispatch/in_data\[3\]$_DFFE_PP_ -> u_lane1/eng_in_data\[3\]$_DFFE_PP_
   u_lane1  forward   out of the lane                72     1213  u_lane1/eng_in_valid$_DFF_PN0_ -> u_engine1/in_valid
   u_lane2  backward  into the lane                  78     1649  u_engine2/out_req -> u_lane2/hub_out_req$_DFF_PN0_
   u_lane2  forward   into the lane                  72      988  u_dispatch/in_tag\[2\]$_DFFE_PP_ -> u_lane2/eng_in_tag\[2\]$_DFFE_PP_
   u_lane2  forward   out of the lane                72     1675  u_lane2/eng_out_grant$_DFF_PN0_ -> u_engine2/out_grant
   u_lane3  backward  into the lane                  78     1298  u_engine3/out_data[58] -> u_lane3/hub_out_data\[58\]$_DFFE_PP_
   u_lane3  forward   into the lane                  72      893  u_dispatch/in_tag\[3\]$_DFFE_PP_ -> u_lane3/eng_in_tag\[3\]$_DFFE_PP_
   u_lane3  forward   out of the lane                72      880  u_lane3/eng_out_grant$_DFF_PN0_ -> u_engine3/out_grant

The longest hop, from the dispatcher into ``u_lane0``, is 2,862 um against
2,661 um on the third top. The routed picture is
``runs/ldpc_pool_routed.png``. The hub's logic now fills its western 1.2
mm, from the lane to x = 3,227 um.

2 Top sign-off
==============

The first sign-off run of this top (``make signoff-pool``, 6 jobs, 44 min),
on the layout after five timing rounds, ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_pool (not signed off): 22 passed; failed: ir, drc, slack; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   fail hold/shift/fast_1p32V_m40C: -0.007436 ns (at least 0), scan_in[9] to u_ring/u_sync_frame_error/q$_DFF_PN0_/SCD; 1 of 11980 endpoints miss, by 0.007436 ns in all
   fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1914.12, 3695.73) in ldpc_pool
   fail pending/drop/VSS: nothing fails under the pending row ldpc_pool:ir:drop/VSS: remove the row

The VSS drop of the third top is gone: 0.166% at ``clkgate_feed_4_1``,
with the hub's top row on its own rails. Its pending row had only to be
removed. The two real misses had causes of their own.

- Hold in shift, -0.001 ns at slow and -0.007 ns at fast. The timing
  rounds read the SDC in func, where ``scan_in[9]`` is timed against the
  ring tree's mean. In shift every register hangs on ``scan_clk``, whose
  mean (reference pin ``u_lane2/eng_in_data[1]``, 1.173 ns at fast) lies
  0.22 ns before the clock of ``u_ring/u_sync_frame_error/q`` (1.395 ns),
  the chain's first register, and the input's budget of 0 ns counts from
  that mean. The shift-mode stage before routing (``shift_hold.tcl``)
  had repaired it on placement parasitics.
- M5.b, a notch of 0.10 um at the pin ``u_engine0/out_data[47]``. The
  router brought ``eng0_out_data[47]`` to its pin by a Metal5 jog that
  ran 0.14 um inside the engine's outline (x = 1,914.14 um) and 0.10 um
  below the engine's own Metal5 wire to the same pin. The engine's
  abstract leaves that wire out: ``scripts/abstract_lef.py`` keeps the
  clearance around each pin open and drops the metal in it that touches
  the pin, which here is 0.42 um of the pin's own wire (x = 1,913.86 to
  1,914.28 um). The router's own check therefore saw nothing, and the
  kit's deck saw the notch in the merged GDS.

A sixth timing round (``eco_shift.tcl``, commit 16e7763) reads the SDC in
shift and repairs hold there, with no setup sizing and no useful skew, and
while it routes puts a routing obstruction 0.6 um wide on each engine
pin's layer inward of the pin (656 pins), taken off again before the
database is written. It read -0.04 ns of shift hold on the round's
parasitics, added 2 hold buffers, routed 896 nets again to 0 violations
and 0 antenna violations (2 diodes), and brought ``eng0_out_data[47]``
onto its pin from the east at x = 1,914.64 um. The second sign-off run
(6 jobs, 45 min), on the layout after the sixth round, ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_pool (not signed off): 24 passed; failed: ir; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29857 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.1075e+05 wire_length_um=2.7788e+06 power_mw=324.68 period_ns=40 setup_slack_ns=0.262393 hold_slack_ns=0.042947 timed_endpoints=37044 exceptions=21 excepted_endpoints=830 max_delays_ns=98.333

Its one failure is the stale pending row. With the row removed, the IR
check run alone on the same layout (``signoff run signoff/ldpc_pool.toml
--only ir``, 4 jobs, 270 s) passed:

.. code-block:: text

   PASS  ir           4 of 4 items passed, 270 s

The whole run was not repeated after the row's removal. The figures of the
second run are:

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Setup and hold, every mode and      +0.262 / +0.043 ns                              0 ns
corner
Shift hold, slow / fast             +0.111 / +0.043 ns                              0 ns
Port skew, ``clk_core``, slow       0.370 ns                                        0.5 ns
Clock slew, typical                 111.8 ps                                        150 ps
Electrical limits                   28 items pass                                   --
IR drop, VDD / VSS                  0.141% / 0.166%                                 1.5%
IR drop, PLL supply                 0.017%                                          1.5%
Power, workload, typical            324.7 mW                                        --
DRC, LVS, antenna, routing          0, clean, clean, pass                           --
Die area (goal)                     20,213,340 um2                                  21,685,650 um2
==================================  ==============================================  ==============

The open items are the pending rows: the locked testbench's channel run on
the RTL and both netlists, the coverage and mutants that it blocks, the
levels check, which follows the engine's run of the third pass, and the
record.

3 Own checks
============

The project's own checks ran on this pass's layouts, the engine's sign-off
run of the third pass and the top's second sign-off run (``make
pool-check pool-check-faults check-partitions gates-scan gates-xprop
handoff`` beside the sign-off run, then ``make -k check-flat-timing
check-insertion check-clock-slew check-forwarded-clocks
engine-abstract-check check-lock-bypass check-reset-release
handoff-check`` once the run had written its parasitics, and ``make
check-ir`` after it). Each check that passed also failed on its bad input
as planted.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Floorplan, placed top       fence, pins, chains, layers; three fault plans  pass
                            fail on their own items
Partitions                  engine fill 51.7%; channels 15 to 30 um;        pass (at most 52%)
                            keep-out and notch empty
Flat timing                 +0.2627 ns setup (func, slow), +0.0429 ns hold  pass
                            (func, fast)
Insertion                   4.253 ns at ``u_engine0``                       pass (at most 4.8 ns)
Forwarded clocks, slow      ``llr_clk`` -0.125 ns, ``dec_clk`` +0.071 ns    pass (0.3 ns)
                            from their port registers' means
IR shares                   top VDD 0.141%, VSS 0.166%, PLL supply 0.017%;  pass (1.5%, PLL 2.0%)
                            engine 0.081% / 0.087%
Scan shift, four-state      every chain, both levels                        pass
Engine abstract, notch      166 pins; hand-off LEF and GDS clear of the     pass
                            notch
Lock and reset proofs       --                                              pass
Clock slew                  no SDC clock path limit, nothing measured       skip
==========================  ==============================================  =====================

The clock slew check now reports SKIP where no SDC limits clock slew, as
here, instead of PASS (commit e251bef); the sign-off command's clock slew
check (111.8 ps at typical) judged this pass. ``make handoff`` built the
hand-off views from this pass's top. Over the ten worst paths across each
engine edge in every mode and corner, the views read setup +0.007 to
+0.121 ns better and hold 0.001 to 0.105 ns worse than flat timing
(section 4).

4 Engine views against flat timing
==================================

The gap between the engines' timing views and flat timing at the engine
pins was traced path by path on the third pass's sign-off layouts, in
sessions of ``sta`` (flat) and ``openroad`` (views) set up as the flat
check sets them, and in an engine session set up as ``flow/tcl/views.tcl``
sets it, which wrote the project's slow and fast views again byte for
byte. The cause is the views' input transition. The engine's SDC sets no
driving cell for the views, so every setup and hold arc is one figure,
taken with a 0 ns edge at the pin and on ``clk``. Each engine input meets
an ``sg13g2_dlygate4sd3_1`` hold buffer first, whose delay grows by about
0.5 ns for each ns of input slew, and the top drives the engine pins with
0.07 to 0.42 ns of slew.

The table gives the largest differences, func at slow. The two middle
columns are the change in the views' slack that the first engine data
cell and the first engine clock buffer (``wire23950``, ``sg13g2_buf_16``)
cause, against flat timing.

=============================  =====  ==========  ===========  ============  ============  ===========
Engine pin                     Check  Pin slew    View less    First data    First clock   Other
                                      (ns)        flat (ns)    cell (ns)     buffer (ns)   (ns)
=============================  =====  ==========  ===========  ============  ============  ===========
``u_engine0/out_grant``        setup  0.346       +0.164       +0.190        -0.025        -0.000
``u_engine2/in_tag[2]``        setup  0.344       +0.164       +0.189        -0.023        -0.003
``u_engine0/cfg_iter_cap[0]``  setup  0.396       +0.162       +0.188        -0.025        -0.001
``u_engine2/in_tag[2]``        hold   0.344       -0.143       -0.171        +0.025        +0.002
``u_engine0/out_grant``        hold   0.346       -0.144       -0.172        +0.028        +0.001
``u_engine3/in_tag[1]``        hold   0.381       -0.136       -0.166        +0.029        +0.001
=============================  =====  ==========  ===========  ============  ============  ===========

At ``u_engine0/out_grant`` the hold buffer takes 0.597 ns after a 0 ns
edge and 0.787 ns after the top's 0.346 ns. The engine parasitics (the
flow's or the sign-off run's), the derates (applied once, inside the
check arcs and by the top on the output arcs), the registers' setup and
hold times, uncertainty and reconvergence pessimism agree within 0.003 ns
and are not the cause. The setup error is on the unsafe side for a top
timed through the views. Every path across the engine edges meets both
checks flat and through the views on the third pass, the smallest flat
slacks being +0.822 ns (setup, slow) and +0.096 ns (hold, fast), so no
sign-off figure of that pass depends on it, and the flat check judges the
top with the engines' netlists.

Two changes to the view stage remove it: an input transition on ``clk``
of the slew that the top's trunk delivers (0.053 to 0.080 ns at slow and
0.023 to 0.038 ns at fast on that layout), and each setup and hold arc
written as a table over the transition at the engine pin instead of one
figure. Views written with both in a scratch session took every engine
pin to within 0.013 ns of flat timing in all six sessions of the flat
check (setup -0.010 to +0.012 ns, hold -0.013 to +0.010 ns). They are not
in the flow, since new views rebuild the whole top. The typical corner's
view, the pins under a path delay (``rst_n``, ``stat_busy``) and the 0.04 ns
difference in the core clock's mean between the flat and view sessions
were not examined.

The view stage with both changes was then written into the flow
(``flow/tcl/views.tcl`` and ``flow/tcl/derated_checks.tcl``, commit
b60e086) and run in a scratch clone on the third pass's engine: its
slow, typical and fast views took 164, 178 and 151 s (54 s for slow
before), the typical corner's ``clk`` transition is 0.035 ns by the same
rule (median of the four engine pins, rounded to 5 ps), and the flat
check's view sessions on those views read every engine pin within 0.013 ns
of flat timing, each session's worst slack unchanged. The top's own
hand-off view at slow, written with the new tables, kept ``ring_rst_n``'s
four arcs (two related clocks) as before, and each table's 0 ns entry
equals the old figure. The typical view is not timed by the check, and the
typical and fast hand-off views were not written in that trial. The fourth
top was laid out and signed off on the views from before the change, so
the next top is laid out on the new ones.

5 Open and noticed
==================

- The engine abstract's gap before each pin, which the sixth round's guards
  stand in for, is a fault of ``scripts/abstract_lef.py``. The abstract
  check (``make engine-abstract-check``) passed on the same abstract,
  because it counts metal that touches a pin inside the pin's clearance as
  the pin's access, so it cannot see the gap either. Neither is changed
  here, since a new abstract rebuilds the whole top.
- ``eco_forward.tcl`` prints a sizing from ``sg13g2_buf_8`` to
  ``sg13g2_buf_8`` when it keeps the cell (section 1).
- The final stage's own report still reads about -0.05 ns on
  ``llr_ready``, with its budgets counted from the mean after the rounds.
- The first sign-off run's own checks (``make -k check-flat-timing`` and
  the rest) were stopped during the flat sessions when the sixth round was
  started, and none of their results is used.
