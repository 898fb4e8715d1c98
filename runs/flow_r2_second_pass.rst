.. ==============================================================================
.. flow_r2_second_pass.rst : second flow pass of release 2.0
.. ==============================================================================

=======================================================
Run record: second flow pass of release 2.0 (NM = 12)
=======================================================

1 Engine
========

The second engine has the outline of 415 rows (1,900 x 1,580 um), the
global-route repair with slew limits 15% lower, and two placement changes
that came out of this pass's first attempts (``make engine-final
engine-views``, 8 threads, flow of commit dd81871).

The first attempt kept the placement density of 0.60 and was stopped in
detailed routing, because its picture would have been the first pass's: the
logic in the middle of the outline and its west and east corners empty. The
second attempt placed at 0.48, as a trial of the first pass had, and took
the hold margin from 0.08 to 0.12 ns for the 0.10 ns that the trial had
lost at the message SRAMs' ``B_DIN`` pins after routing. The clock tree
stage then inserted 1,156 hold buffers, against 460 in the trial, and global
route read a design area of 1,550,319 um2 with 1,074,707 um2 of standard
cells, 52.56% of the core. It was stopped there. The third attempt, which
is this pass's engine, keeps the margin of 0.08 ns and gives the SRAMs'
clock pins a hold uncertainty of 0.11 ns in the flow SDC, 0.06 ns more than
elsewhere.

=====================================  ===================  ==================
Stage                                  Setup / hold (ns)    Design area (um2)
=====================================  ===================  ==================
clock tree, after repair (671 hold     +0.52 / +0.08        1,548,439
buffers)
global route, after repair             +0.11 / +0.08        1,550,319 (0 overflow)
final                                  +0.60 / +0.01        1,550,346
=====================================  ===================  ==================

The flow's final report kept the message SRAMs' data pins as the hold-worst
endpoints:

.. code-block:: text

   u_mstore/g_sram[1].u_sram/u_macro/B_DIN[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)    1.43    1.44    0.01 (MET)
   u_mstore/g_sram[1].u_sram/u_macro/A_ADDR[8] (RM_IHPSG13_2P_512x32_c2_bm_bist)    1.38    1.40    0.02 (MET)

From the floorplan to the views the run took 29 min. The routed picture
(``runs/ldpc_engine_routed.png``) shows the logic out to the SRAM strips at
the west and east edges, with thinner corners than the middle.

The engine holds 1,062,685 um2 of standard cells and 487,661 um2 of SRAMs,
52.15% of its 2,972,749 um2 core, against at most 52% (partition check).
The first pass held 1,053,043 um2 of cells. The lower density, the slew
margin and the 57 more hold buffers took the 415-row outline past the
margin of about 5,100 um2 that it kept. By the rule of section 8 of the
specification the outline needs 417 rows for this area and 418 with a
margin, which moves the die by 24 um and is left to the next pass.

The engine's sign-off run (``make signoff-engine``, 6 jobs, 36 min) ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_engine (not signed off): 24 passed; failed: electrical; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=44958 die_area_um2=3.002e+06 core_area_um2=2.9727e+06 cell_area_um2=1.0627e+06 wire_length_um=3.4575e+06 power_mw=67.7 period_ns=8.333 setup_slack_ns=0.60258 hold_slack_ns=0.044566 timed_endpoints=52157 exceptions=6 excepted_endpoints=684 max_delays_ns=48.333

Slack in every mode and corner (+0.603 / +0.045 ns), DRC, LVS, antenna,
routing, grid, IR drop, equivalence, crossings, clocks, the SDC checks and
the die-area goal pass. The slew that failed the first pass is met, so the
one failure is the pending row that no longer finds a miss (electrical),
which has left ``signoff/pending``; the electrical check alone, run again
without the row (``signoff run signoff/ldpc_engine.toml --only electrical``),
passed its 28 items. The open items are the listed misses of
the locked testbench (the channel run and ``test=core_reset,seed=2``), the
coverage and mutants that they block, and the record.

2 Timing views
==============

The engine's views are now written with derated setup and hold arcs
(``flow/tcl/derated_checks.tcl``). ``write_timing_model`` leaves the SDC's
derates out: on the first pass's engine it wrote the same views with the
derates loaded as with none. The top derates the views' clock-to-output
arcs as cell delays, but not their setup and hold arcs, which are checks.
For ``in_data[0]`` the first pass's slow view gave a setup arc of -0.814 ns,
while the engine's own derated paths give -0.679 ns (0.80 ns late from the
pin to the port register, 1.85 ns early on the clock tree and 0.37 ns of
setup time), and a hold arc of 0.891 ns against 1.026 ns. Over the 324
values of that view the derated figures were 0.110 to 0.286 ns more
pessimistic, 0.130 ns on average, which is the gap that the top read
between its sign-off through the views and flat timing at the engine pins.
On this pass's engine the views' sessions reported:

.. code-block:: text

   derated_checks.tcl: 324 setup and hold values replaced, 1 kept; widest change +0.268 ns (scan_en setup rise)
   derated_checks.tcl: rst_n setup rise kept at 1.28583 ns, its worst path is bound by a path delay

The reset's arc is bound by its ``set_max_delay`` and keeps the model's
value. The top's hand-off views take the same step. On the first pass's top
its slow view changed 12 values by up to 0.403 ns (``ring_cs_n``), and
``ring_rst_n``, whose arcs name both ``ref_clk`` and ``ring_clk``, keeps
the model's four values, since each is bound by a path delay.

3 Top
=====

The second top is laid out on the 415-row engine's views (``make
pool-final``, 8 threads), with three changes to the clock tree stage and
the last timing round. The scan chains run as loops from the west pins
(``flow/ldpc_pool/pins.tcl``), so that chain 8 ends on
``u_clkrst/u_sync_lock/q`` near the pins, where the first top's chain ended
on a lane register beside ``u_engine0``, 4.9 mm from ``scan_out[8]``. The
clock gate balancing counts the loads of each net that it taps and stops at
8. The fourth timing round sizes the forwarded clocks' port buffers only to
``sg13g2_buf_8`` or ``sg13g2_buf_16``. The floorplan check passed at
placement:

.. code-block:: text

   check_floorplan.py: utilization 22.8% (plan 21%, 10 to 60%)
   check_floorplan.py: scan chain 8: 5700 registers
   check_floorplan.py: scan chain 9: 79 registers
   check_floorplan.py: PASS, ldpc_pool

==============================  ===================  ==================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  ==================
clock tree, before repair       -0.30 / -0.43        --
clock tree, after repair        -0.00 / +0.08        12,777,315
global route, after repair      -0.38 / +0.08        12,799,111 (0 overflow)
first timing round              -0.07 / +0.05        --
second timing round             -0.07 / +0.05        --
third timing round              +0.10 / +0.05        --
fourth timing round             +0.12 / +0.05        --
fifth timing round (slew)       +0.12 / +0.05        --
final                           -0.14 / +0.04        12,800,352
==============================  ===================  ==================

The clock gate balancing moved 23 of 26 gates in 21 groups in its first
round and 15 in 14 in its second, with no tapped net over 8 loads. The
three gates of the decoded port's FIFO stayed on their leaf, because their
enables, from ``dec_ready``, had -0.40 to -0.55 ns of setup slack and a
gate moves at most 0.5 ns past its enable's slack (design review, section
4.1, N8). The 71 registers behind each of them see the clock about 0.78 ns
after the free registers' mean. None of them is a port register.

At global route the one setup miss was ``u_dispatch/llr_ready``, from
``llr_valid`` through the intake's accept logic, as on the first top, and
the timing rounds closed it. The final stage reads the SDC again, with the
port budgets counted from the registers' mean after the rounds, and there
the same path read -0.143 ns (input budget 3.3 ns from a mean of 3.471 ns,
the register's clock at 3.197 ns). The sign-off command counts its own
budgets from the layout (section 4).

Every timing round left ``u_rob/u_sram/u_macro/A_DIN[22]`` at 0.63 ns on
its extraction against the SRAM's 0.60 ns, since the round's
``repair_design`` did not size its driver, a ``sg13g2_buf_2`` in the lane.
A fifth round was added as a scripted stage (``eco_slew.tcl``), which sizes
up the driver of each pin over its limit on the extraction. It sized the
drivers of ``A_DIN[22]`` and ``A_DIN[23]`` to ``sg13g2_buf_4``.

The lane hops of this top (``scripts/lane_hops.py``), longest of each hop
in um:

.. code-block:: text

   u_lane0  backward  into the lane                  78     2504  u_engine0/in_credit -> u_lane0/backward_credit\[1\]$_DFF_PN0_
   u_lane0  backward  stage 1 to the last stage      78     1544  u_lane0/backward_req\[1\]$_DFF_PN0_ -> u_lane0/hub_out_req$_DFF_PN0_
   u_lane0  forward   into the lane                  72     2576  u_dispatch/in_data\[15\]$_DFFE_PP_ -> u_lane0/forward_word\[85\]$_DFFE_PP_
   u_lane0  forward   out of the lane                72     1190  u_lane0/eng_in_data\[1\]$_DFFE_PP_ -> u_engine0/in_data[1]
   u_lane0  forward   stage 1 to the last stage      72     1132  u_lane0/forward_grant\[1\]$_DFF_PN0_ -> u_lane0/eng_out_grant$_DFF_PN0_
   u_lane1  backward  into the lane                  78      728  u_engine1/out_data[61] -> u_lane1/hub_out_data\[61\]$_DFFE_PP_
   u_lane1  forward   into the lane                  72     1272  u_dispatch/in_data\[20\]$_DFFE_PP_ -> u_lane1/eng_in_data\[20\]$_DFFE_PP_
   u_lane1  forward   out of the lane                72      436  u_lane1/eng_in_valid$_DFF_PN0_ -> u_engine1/in_valid
   u_lane2  backward  into the lane                  78     1569  u_engine2/out_req -> u_lane2/hub_out_req$_DFF_PN0_
   u_lane2  forward   into the lane                  72     1065  u_dispatch/in_data\[19\]$_DFFE_PP_ -> u_lane2/eng_in_data\[19\]$_DFFE_PP_
   u_lane2  forward   out of the lane                72     1601  u_lane2/eng_out_grant$_DFF_PN0_ -> u_engine2/out_grant
   u_lane3  backward  into the lane                  78     1411  u_engine3/out_data[45] -> u_lane3/hub_out_data\[45\]$_DFFE_PP_
   u_lane3  forward   into the lane                  72     1001  u_dispatch/in_data\[19\]$_DFFE_PP_ -> u_lane3/eng_in_data\[19\]$_DFFE_PP_
   u_lane3  forward   out of the lane                72     1093  u_lane3/eng_out_grant$_DFF_PN0_ -> u_engine3/out_grant

With one stage, ``u_lane1`` and ``u_lane2`` reach their engines in single
hops of 1,272 and 1,601 um at most.

4 Top sign-off
==============

The first sign-off run of the second top (``make signoff-pool``, 6 jobs)
ended ``SIGNOFF FAIL ldpc_pool`` with 22 checks passing (+0.121 / +0.045
ns). Its three failures, each fixed on the routed top by a scripted stage:

- electrical: ``u_rob/u_sram/u_macro/A_DIN[24]`` 0.650 ns against 0.595 ns
  at slow. The fifth round had read this pin under the limit on its own
  extraction (0.531 ns) and sized only ``A_DIN[22]`` and ``A_DIN[23]``, whose
  reroute moved it. The round now sizes every SRAM input over 85% of the
  limit (``ECO_SRAM_SLEW``, ``eco5.mk``), four drivers in all.
- clocks: ``u_lane0/eng_out_grant``'s clock pin at 204.6 ps at typical
  against 150 ps, in every mode. The register hung on a branch net of the
  tree that ran 1.1 mm from its ``sg13g2_buf_16`` to two leaf buffers (0.258
  ns at slow, against at most 0.112 ns at every other clock pin). The round
  now gives each clock pin over 0.15 ns at slow a ``sg13g2_buf_8`` beside its
  register.
- drc: six ``M4.b`` errors (Metal4 spacing, 0.21 um) at (2,447.5, 2,514.0)
  um. A VDD strap ended 0.08 um below the LLR pins' row, with its via stack
  onto the hub's top rail, under ``llr_data[33]`` and 0.09 um beside
  ``llr_data[34]``. The pin stage skips the places within 0.5 um of the
  straps that reach into the row, and this strap stopped short of it. A
  stage after the fifth round (``strap_clear.tcl``) cuts each Metal4 strap
  that ends within 0.5 um below a Metal4 pin back to 0.5 um below it, with
  the vias in the cut part; it cut two VDD straps (under ``llr_data[33]``
  and ``llr_data[84]``), 3 vias each. The pin stage's own test is left as it
  was, since changing it would rebuild the top from its pins.

The two pending rows of the first top (the trunk fanout of 9 and the lane
register's port skew) found nothing to hold and have left
``signoff/pending``.

The second sign-off run, on the top with the fifth round's new sizes, the
clock buffer and the cut straps (``make signoff-pool``, 6 jobs, 43 min),
ended:

.. code-block:: text

   SIGNOFF OPEN ldpc_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29857 die_area_um2=2.007e+07 core_area_um2=1.9935e+07 cell_area_um2=7.1311e+05 wire_length_um=2.8813e+06 power_mw=324.37 period_ns=40 setup_slack_ns=0.12265 hold_slack_ns=0.044878 timed_endpoints=37044 exceptions=21 excepted_endpoints=830 max_delays_ns=98.333

No check fails. The open items are the pending rows: the locked
testbench's channel run, the coverage and mutants that it blocks, the
levels check, which follows the engine's run, and the record. The figures
of the checks that decide the top:

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Setup, func, slow                   +0.123 ns (``llr_valid`` to                     0 ns
                                    ``u_dispatch/llr_ready``)
Hold, func, fast                    +0.045 ns (``u_dispatch/pack_q[16]``)           0 ns
Port skew, ``clk_core``, slow       0.304 ns, 291 port registers                    0.5 ns
Clock slew, typical                 82.6 ps                                         150 ps
SRAM input slew, slow               0.528 ns (``u_rob`` ``A_DIN[26]``)              0.595 ns
Fanout                              8 (``clkbuf_0_u_intake/_17506_``)               8
IR drop, VDD / VSS                  0.198% / 0.143%                                 1.5%
Power, workload, typical            324.4 mW                                        --
DRC, LVS, antenna                   0, clean, clean                                 --
==================================  ==============================================  ==============

The top's setup margin is +0.123 ns, against +0.215 ns on the first top and
+0.067 ns in release 1.1. Its worst path is the dispatcher's ``llr_ready``
from ``llr_valid``, which was the one miss at global route on both tops.

5 Own checks
============

The project's own checks ran on the second pass's layouts and sign-off
runs (``make check-flat-timing check-insertion check-clock-slew
check-forwarded-clocks check-ir handoff-check engine-abstract-check
check-lock-bypass check-reset-release``, and ``gates-scan gates-xprop
check-partitions`` beside the top's sign-off run). Each failed on its bad
input as planted.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Flat timing                 +0.1226 ns setup (func, slow), +0.0446 ns hold  pass
                            (func, fast)
Insertion                   4.330 ns at ``u_engine0``'s intrinsic SRAM      pass (at most 4.8 ns)
Forwarded clocks, slow      ``llr_clk`` -0.195 ns, ``dec_clk`` +0.023 ns    pass (0.3 ns)
                            from their port registers' means
IR shares                   engine VDD 0.129%, top VDD 0.198%               pass
Scan shift, four-state      every chain, both levels                        pass
Engine abstract, notch      --                                              pass
Lock and reset proofs       --                                              pass
Partitions                  engine fill 52.15%                              fail (at most 52%)
==========================  ==============================================  =====================

The clock slew check reported that no SDC sets a clock-path transition
limit, so it measured nothing (its pass means only that), and the sign-off
command's clock slew check (82.6 ps at typical against 150 ps) is the one
that judged this pass.

The flat check also compares the engines' views with flat timing at every
engine pin. With the derated arcs the views read setup 0.005 to 0.230 ns
better than flat timing (``u_engine0/in_data[63]`` the most) and hold 0.003
to 0.199 ns worse, where the first pass's views had read setup and hold
better. The arcs are scalars computed at zero input slew (the views are
written without a driving cell), while the lane drives the engine pins over
up to 1.2 mm of wire. The likely cause of what is left is that slow edge,
which delays the engine's input buffer in flat timing and so costs setup
and helps hold. This has not been checked path by path, and writing the
views at a representative input transition, or with slew tables, is not
yet done.
