.. flow_fifth_pass.rst : both levels on the 52% outline, own clock trunk

==========================================================
Fifth pass: the 52% outline, engine trunk and gate balance
==========================================================

Every figure here comes from the flow logs in ``build/`` and the sign-off
command's runs of this pass. The RTL is the frozen one (commit 21ca55f); no
RTL file changed. Both levels were rebuilt, the engine first, and the top on
the new engine's views.

1. Engine
=========

Changes
-------

- Outline 1,900 x 1,715 um, the die-area goal of the specification's limits
  (3,258,500 um2). The core reaches to within five sites and one row of the
  die edge (2.40, 3.78 to 1,897.44, 1,708.56 um): with the fourth pass's
  margins of ten sites and two rows, the fourth pass's 1,668,925 um2 of cells
  and SRAMs would have filled 52.02% of the core.
- Parasitics: sign-off takes the slow corner's capacitance 1.12 times and the
  fast corner's 0.88 times the kit's nominal figures. Every stage now takes
  the same factors (``CAP_FACTORS``): the wire models of the placement, tree
  and global-route stages through ``corner_rc.tcl``, and the final stage's
  extraction, which writes one SPEF a corner. The timing views read those
  files, one corner a session.

Flow figures
------------

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
detailed placement          --                   1,545,868
clock tree, after repair    +0.12 / +0.08        1,672,138 (574 hold buffers)
global route, after repair  +0.05 / +0.07        1,674,310 (0 overflow)
detailed route              0 violations         -- (0 antenna nets)
final (extracted)           +0.60 / +0.04        1,674,337
==========================  ===================  ==================

With the factors in the estimates, the clock tree stage read +0.12 ns
against +0.19 ns in the fourth pass, and the final stage +0.60 ns against
sign-off's +0.599 ns.

Sign-off run
------------

``signoff run signoff/ldpc_engine.toml -j 5 --record``::

   PASS  slack        60 of 60 items passed, 1158 s
   PASS  clocks       15 of 15 items passed, 1551 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 2997 s
   PASS  drc          3 of 3 items passed, 3560 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ============================  ============================
Figure                         Fourth pass (1,900 x 1,600)   Fifth pass (1,900 x 1,715)
=============================  ============================  ============================
Setup / hold, every mode       +0.463 / +0.014 ns            +0.599 / +0.045 ns
Fill of the core               55.7%                         51.8% (1,674,337 of 3,230,626 um2)
Internal clock latency, slow   1.79 to 2.19 ns               at most 2.225 ns
IR drop                        0.080%                        0.116%
Power, workload                62.7 mW                       63.3 mW
Mutants, all / control         28 of 30 / 19 of 20           29 of 30 / 19 of 20
=============================  ============================  ============================

The testbench in this run is the one of the testbench record of the fifth
pass, with ``test=channel``, which catches the ``decision.sv`` survivor.
The two survivors left are ``engine_ctrl.sv`` lines 381 and 420 (that
record, section 2).

2. Top
======

Changes
-------

- Outline: die 3,990 x 5,435 um; the notch is the northeast quarter, from
  x = 1,995 um and y = 2,717.5 um (the fourth pass kept it at y = 2,545 um,
  in which the top's hub reached into the demodulator's quarter). Engines at
  y = 15, 1,960 and 3,705 um in the west column (30 um plain channel between
  ``u_engine1`` and ``u_engine0``), the PLL at (15, 1,745), the reorder SRAM
  at (2,150, 1,750). Beside the notch the lane's rows end two sites short of
  it (x = 1,994.40 um), since a cell's NWell and pSD reach 0.24 um past its
  row: on the fourth pass's layout the notch check found 1,346 fill-cell
  shapes 0.12 um inside the notch.
- Engine clock trunk (``engine_clock.tcl``). The engines' clock pins are
  taken off the core clock net before the tree is built and get a trunk of
  ``sg13g2_buf_16`` cells, one about every 900 um, from the clock
  multiplexer along the west band to a junction 40 um into the lane, and
  from there to each pin. At the clock tree stage (placement parasitics,
  slow) the pins receive the clock 2.02 to 2.44 ns after ``u_pll/CLK_OUT``,
  its 0.6 ns source latency included, against 2.9 ns when they were sinks of
  the top's tree. A trial at 450 um gave 2.72 ns at ``u_engine0``: a stage
  took 0.13 to 0.14 ns, almost all of it the buffer's own delay.
- Clock gates hung higher (``gate_balance.tcl``). Behind each of the top's
  32 clock gates the registers saw the clock 0.74 to 0.81 ns after the free
  registers. Each gate is moved to the net of its branch, or of the engines'
  trunk, whose arrival plus a buffered run to the gate comes closest to the
  free registers' mean less that delay, as far as the gate's enable keeps
  0.2 ns of setup slack. 27 of the 32 gates moved. The five gates of the
  decoded port FIFO did not: their enables come from ``dec_ready`` (an input
  with the specification's 4.5 ns budget) and had no slack to give. Hung
  0.75 ns higher in a first trial, they missed setup by 0.30 ns after the
  tree's repair. The tree builder's ``-balance_levels`` was also tried; it
  made the spread wider (top registers 3.05 to 4.51 ns) and is not used.
  These trials ran on a stand-in engine view (the fourth pass's view with
  the new size) in a build folder of their own. In one of them the ring's
  clock gate was moved onto the engines' trunk, which carries the core
  clock, and setup read -14.74 ns after repair; a gate now moves only within
  the tree of its own root.
- Grid: the top's Metal4 straps also ran over the engines and in the 30 um
  channel, where the top has no rows. Those 47 pieces feed no cell, and six
  of them overlapped a TopMetal2 strap by under 0.5 um, too little for a via
  (PDN-0110, six warnings on this pass's floorplan). They are removed after
  pdngen with their 438 vias up to TopMetal1. The PDN-0110 warnings are
  still printed by pdngen, before the removal.
- Timing ECO: slew and capacitance are repaired first, against the
  libraries' limits less 5% (``repair_design`` on the extracted parasitics),
  for the reorder SRAM input that the fourth pass left at 0.609 ns against
  0.595 ns. A second ECO round (``eco2.mk``) runs on the first round's routed
  and extracted top with a setup margin of 0.15 ns.

Flow figures
------------

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
detailed placement          +0.03 / --           13,726,485
clock tree, after repair    -0.09 / +0.08        13,812,290 (942 hold buffers)
shift stage (shift mode)    -- / repaired        (21 ring tree buffers, 1,396 hold buffers)
global route, after repair  -0.03 / +0.08        13,841,131 (0 overflow, 5.7% used)
detailed route              0 violations         -- (1 antenna net left, flow's check)
timing ECO, first round     +0.07 / +0.05        (8 cells resized, 58 hold buffers, 2 slew buffers)
final, first round          -0.04 / +0.04        13,842,678
timing ECO, second round    +0.10 / +0.05        (24 cells resized, 26 hold buffers)
final (extracted)           -0.04 / +0.05        see sign-off
==========================  ===================  ==================

The ECO rows are on the parasitics that each round read, with the changed
nets estimated. Each time the changed nets were routed again, the worst
intake path (``u_intake/pair_part_q[3][57]`` to
``u_intake/first_pair_q[56]``, a compare chain of the beat-pair merge) came
back to -0.04 ns. The cause was not found in this pass.

The flow's slack now agrees with sign-off's: the final stage read -0.04 ns on
the first round's top, where sign-off read -0.0396 ns.

Clock arrivals at the clock tree stage
--------------------------------------

A session on the tree stage's database (slow corner, the platform's
nominal wire models, the SDC's derates; arrival at each register's clock
pin from ``u_pll/CLK_OUT`` with its source latency) gave:

=====================  =========  ============================
Sinks                  Count      Arrival (ns)
=====================  =========  ============================
All top registers      5,790      mean 3.250, up to 4.092
Intake                 3,488      3.038 to 3.349
Lanes                  1,200      3.114 to 3.998
Decoded port           436        3.215 to 4.092 (mean 4.000)
Engine clock pins      4          2.019 to 2.444
=====================  =========  ============================

Sign-off runs
-------------

Three runs of ``signoff run signoff/ldpc_pool.toml -j 10 --record`` were
started. The first, on the first ECO round's top, found the setup miss
(-0.0396 ns), the port skew (0.578 ns) and the LVS fault at the reorder
SRAM, and was stopped in its DRC once the second round was routed. The
second, on the final top, was stopped after its first checks, because it had
read the pending rows of the fourth pass (the command reads them at the
start). The third is the run of record::

   PASS  electrical   28 of 28 items passed, 185 s
   OPEN  slack        59 of 60 items passed, 200 s
           fail setup/func/slow_1p08V_125C: -0.035556 ns (at least 0), u_intake/pair_part_q[3][57]$_DFF_P_/Q
           to u_intake/first_pair_q[56]$_DFFE_PP_/D; 1 of 12002 endpoints miss
   OPEN  clocks       20 of 21 items passed, 527 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.5734 ns (at most 0.5),
           u_dec_port/dec_data[44]$_DFFE_PP_/CLK at 3.729, mean 3.156; 71 of 292 port registers over
   PASS  ir           4 of 4 items passed, 845 s
   FAIL  lvs          10 of 11 items passed, 1122 s
           fail macro/RM_IHPSG13_1P_64x64_c2_bm_bist: 1 faults at the macro's edge: a wire touches its
           inner Metal1 at (2542.24, 1814.27)
   FAIL  routing      5 of 6 items passed, 1280 s
           fail rules/Metal_Spacing/TopMetal1: 1 ...: VSS and u_rob/u_sram/net15235 at 2406.125 1816.685 um
   PASS  mutants      2 of 2 items passed, 1314 s
   FAIL  drc          3 of 4 items passed, 2851 s
           fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (2406.12, 1816.68)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL ldpc_pool (not signed off): 25 passed; failed: routing, drc, lvs; open: slack, clocks;
   not applicable: frozen, rebuilt, faults, record

The run read the pending rows for slack and clocks. The rows for lvs,
routing and drc were written after it, so those checks fail rather than
stand open, and the verdict is FAIL.

=============================  ============================  ============================
Figure                         Fourth pass                   Fifth pass
=============================  ============================  ============================
Setup / hold, every mode       +0.041 / +0.021 ns            -0.036 / +0.050 ns
Port skew, func, slow          0.737 ns (1 of 292)           0.573 ns (71 of 292)
SRAM input slew                0.609 ns against 0.595        passes
IR drop, VDD / VSS / PLL       0.092 / 0.129 / 0.017%        0.176 / 0.153 / 0.017%
Power, workload                295.6 mW                      301.4 mW
DRC / LVS / routing            0 / pass / pass               1 / 1 fault / 1 spacing miss
Mutants, all / control         26 of 30 / 18 of 20           27 of 30 / 18 of 20
Die / bounding box             3,990 x 5,090 um              3,990 x 5,435 um (goal met)
=============================  ============================  ============================

Causes of the misses
--------------------

The three layout misses lie at the reorder SRAM's pin edge (y = 1,814.36
um), on nets that the timing ECO routed again. The ECO routes every net at a
macro's pin again, because the router's own wires to the engines' pins held
diagonal jogs that it stops on (DRT-1010); the rule also takes the SRAM's
pins, whose routing after detailed routing was clean, and the second round
routed them a third time. The next step is to limit that rule to the engine
pins and the top's ports, and to route the SRAM's nets only where a cell on
them changed.

The setup miss is a compare chain of the intake's beat-pair merge. Each ECO
round sized it to a positive slack on its own parasitics (+0.07 and
+0.10 ns) and each reroute of the changed nets gave it back; why the routed
nets came out slower than the estimate was not traced in this pass.

The port skew is the decoded port FIFO (section 2): five clock gates whose
enables come from ``dec_ready`` kept their places, so their registers lie
0.75 ns behind the gated branches that moved. In the fourth pass the free
registers' mean lay later, with the engine pins in the tree, and only one
register was over. Moving the gates needs the enable path shorter: the
path from the ``dec_ready`` pin takes 2.6 ns of logic and wire to the gates
(clock tree stage log).

3. Project's own checks
=======================

``make -k signoff-own`` ran on this pass's sign-off layouts (with
``CHECK_JOBS=3``); ``check-ir`` ran again once the top's report existed.

==================  ======  =================================================================
Check               Result  Figures
==================  ======  =================================================================
Flat timing         FAIL    setup -0.0356 ns (the top's own intake endpoint), hold +0.0382 ns
                            at fast; every other mode and corner passes
Insertion           PASS    4.301 ns at ``u_engine0/u_mstore`` (at most 4.8 ns): multiplexers
                            0.477, trunk 1.423, engine 2.401 ns
Partitions          FAIL    fill 51.8%; one ring wire 0.7 um inside the PLL keep-out
IR share            PASS    engine 0.116% (VDD), top 0.176% (VDD), PLL 0.017%
Forwarded clocks    FAIL    ``llr_clk`` +0.098 ns; ``dec_clk`` port registers up to 0.573 ns
Clock slew          --      no SDC limits clock slew, so it was not measured
Scan shift          PASS    both levels, every chain
Four-state          PASS    both levels
Engine abstract     PASS
Lock and reset      PASS    both proofs
Notch (hand-off)    PASS    LEF and GDS
==================  ======  =================================================================

Each check also ran on its planted bad input and failed as planted. The
flat sessions now reference the port budgets to the top's own registers
(mean 3.118 ns in func at slow, against 4.072 ns over every register of the
flat netlist) and carry the engine's reset-synchronizer exception on exactly
those pins, so the fourth pass's -1.77 ns and -0.39 ns are gone.

The insertion check's groups (func, slow, late, from ``u_pll/CLK_OUT``):

==================  ======  ==============================
Group               Sinks   Latency (ns)
==================  ======  ==============================
Port registers      290     2.563 to 3.287, mean 2.774
Lane registers      1,200   2.527 to 3.111, mean 2.733
Engine clock pins   4       1.366 to 1.828
Engine registers    39,108  3.343 to 4.170, mean 3.790
==================  ======  ==============================

The engine registers that exchange data with a lane lag its registers by
0.870 ns (``u_engine1``) to 1.180 ns (``u_engine0``) on the means, and hold
across every engine edge passes (at least +0.038 ns at fast).

The flat sessions were compared with sessions of the top alone through the
engines' timing views, in every mode and corner. Their mean arrivals agree
within 0.04 ns (func, slow: 3.118 flat, 3.156 views). On the ten worst
paths across the engines' edges the views read setup 0.03 to 0.20 ns and
hold 0.06 to 0.12 ns better than flat at the slow corner, and 0.01 to
0.08 ns and 0.04 to 0.06 ns better at the fast corner. Over every engine pin
checked against a clock the views read setup +0.007 to +0.381 ns and hold
-0.067 to +0.156 ns from the flat figure. The timing views therefore hold
to about 0.4 ns on setup and 0.16 ns on hold, mostly optimistic; the top's
margins across the engines' edges (hold at least +0.038 ns flat at fast,
setup at least +1.0 ns flat) stay positive in the flat sessions, which
are the ones judged. Pins bounded by ``set_max_delay -ignore_clock_latency``
(``rst_n``, ``stat_busy``) differ by up to 2.5 ns, because the two sessions
count the engine's clock tree differently there, and are not judged.

4. Continuous integration
=========================

``.ci/run`` now runs the top's and the engine's function checks (lock,
design, bench, mutants, then coverage, on 6 and 3 threads) beside the engine
flow through placement and the flow gate, and the early runs of both levels
at the end. On a clean clone with an empty HOME and an otherwise idle
machine it passed in 14 min 53 s (the flow and checks of commit 1fd7f24);
the top's function checks took 11 minutes and the engine flow with its
early run 15. A first run of the same structure, niced beside the top's
routing, passed in 29 min 40 s.

5. Not done in this pass
========================

- The setup miss and the three layout misses at the reorder SRAM were not
  mended: there was no time left for another ECO round and sign-off run.
- No clean-checkout ``make signoff`` and no release run were made.
