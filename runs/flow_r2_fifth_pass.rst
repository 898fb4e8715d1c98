.. ==============================================================================
.. flow_r2_fifth_pass.rst : fifth flow pass of release 2.0
.. ==============================================================================

=====================================================
Run record: fifth flow pass of release 2.0 (NM = 12)
=====================================================

The fifth pass lays out the top again, from its floorplan, on new views of
the third pass's engine: timing views written by the view stage of commit
b60e086 (the top tree's transition on ``clk``, setup and hold arcs as
tables over the pin's transition; run record of the fourth flow pass of
release 2.0, section 4), and an abstract written by the abstract script of
commit 1ba0437 (section 1). The RTL is that of commit 8ce3b3b and the
engine's layout that of the third pass (run record of the third flow pass
of release 2.0, section 1), unchanged. The flow is that of commit 4fb6115,
which adds a seventh ECO round to that of 1ba0437 (section 3). The top's
floorplan, pins and settings are those of the fourth pass.

1 Engine views
==============

``make engine-views`` wrote the views from the third pass's engine
database: the abstract in 197 s and the slow, typical and fast timing
views in one session each (12 min for the three, beside the abstract). The three timing
views are byte for byte those of the scratch trial of the fourth pass's
record (section 4), in which every engine pin read within 0.013 ns of flat
timing.

The abstract script (``scripts/abstract_lef.py``) now keeps each pin's own
wire inside the pin's clearance as an obstruction, as drawn, and fails if
any metal of the partition lies under neither an obstruction nor a pin.
Before, it kept that clearance open and dropped the metal in it that
touches the pin, so the last 0.42 um of each pin's wire was missing from
the abstract, which let the fourth top's router draw a Metal5 jog 0.10 um
from the wire to ``u_engine0/out_data[47]`` (M5.b). For ``out_data[47]``
the new abstract holds ``RECT 1898.86 236.78 1899.28 236.98`` on Metal5,
abutting the pin's own rectangle. It has 189,939 rectangles (189,767
before), 91 more on Metal3 and 81 more on Metal5, the layers of the
engine's signal pins.

The abstract check (``scripts/check_abstract.py``) now counts a routed
shape as covered only if it lies under an obstruction or in a pin of its
own net; before, it allowed a pitch around the pin, and so could not see
the gap. On the third pass's database it failed the abstract of the fourth
pass, as it must, and passed the new one:

.. code-block:: text

   check_abstract: .../old.lef against build/ldpc_engine/final.odb
     cover: clk on Metal3 at (1875260, 314480, 1899360, 314680) has no obstruction over it
     cover: scan_en on Metal3 at (1893500, 310280, 1899360, 310480) has no obstruction over it
     ...
     cover: and 170 more
   check_abstract: FAIL

   check_abstract: .../new.lef against build/ldpc_engine/final.odb
     pins: 166 in the database, 166 in the LEF
     routed shapes checked: Metal1 198090, Metal2 603614, Metal3 348163, Metal4 74661, Metal5 46750
   check_abstract: PASS

The sixth round's engine pin guards (``eco_shift.tcl``) stay as a wider
band (0.6 um) while that round routes.

2 Top
=====

``make pool-final`` (8 threads) took the top from its floorplan through
six rounds to GDS in 2 h 48 min, of which the six rounds took about 1 h 45
min; the seventh round, after the first sign-off run, took 13 min and the
strap, final and GDS stages after it 7 min.

==============================  ===================  ==================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  ==================
global placement                -0.10 / --           --
placement, after repair         0.00 / --            12,774,784
clock tree, after repair        +0.12 / +0.08        12,860,206
(1,013 hold buffers)
global route, after repair      -0.21 / +0.08        12,884,953 (0 overflow)
(27 hold buffers)
first timing round              +0.08 / +0.06        --
second timing round             +0.23 / +0.06        --
third timing round (skew)       +0.24 / +0.06        --
fourth timing round             +0.24 / +0.06        --
fifth timing round (slew)       +0.24 / +0.06        --
sixth timing round (shift)      -- / +0.06           --
seventh round (antenna,         +0.24 / +0.06        --
section 3)
final                           -0.13 / -0.06        --
==============================  ===================  ==================

The global route's one miss was again ``u_dispatch/llr_ready``, at -0.21
ns (-0.11 ns on the fourth top), on the same path from ``llr_valid``
through the intake's accept logic; the second round hung two useful-skew
buffers on that register (3.406 ns against the free registers' mean of
3.222 ns). Detailed routing ended with 0 violations, and every round
routed to 0 violations. The final stage's own report reads -0.13 ns on
``llr_ready`` and -0.06 ns of hold on ``dec_data[*]``, both against its own
port budgets counted from the means after the rounds; the sign-off
command's budgets read the figures in section 4, where the same
``dec_data[43]`` output has +0.126 ns of hold at fast.

The forwarded clocks' port buffers:

.. code-block:: text

   forward_tap.tcl: llr_clk: output16623 (sg13g2_buf_8) hung on clknet_5_17_0_net16548, -0.033 ns after its port registers' mean
   forward_tap.tcl: dec_clk: output16550 (sg13g2_buf_8) hung on clknet_5_0_0_net16548, -0.031 ns after its port registers' mean
   eco_forward.tcl: llr_clk: output16623 sized from sg13g2_buf_8 to sg13g2_buf_8, 0.003 ns after its port registers' mean
   eco_forward.tcl: dec_clk: output16550 sized from sg13g2_buf_8 to sg13g2_buf_16, -0.000 ns after its port registers' mean

The lane hops of this top (``scripts/lane_hops.py`` on the final
database), longest of each hop in um:

.. code-block:: text

   u_lane0  backward  into the lane                  78     2525  u_engine0/in_credit -> u_lane0/backward_credit\[1\]$_DFF_PN0_
   u_lane0  backward  stage 1 to the last stage      78     1707  u_lane0/backward_req\[1\]$_DFF_PN0_ -> u_lane0/hub_out_req$_DFF_PN0_
   u_lane0  forward   into the lane                  72     2858  u_dispatch/in_data\[36\]$_DFFE_PP_ -> u_lane0/forward_word\[106\]$_DFFE_PP_
   u_lane0  forward   out of the lane                72     1058  u_lane0/eng_in_valid$_DFF_PN0_ -> u_engine0/in_valid
   u_lane0  forward   stage 1 to the last stage      72      775  u_lane0/forward_grant\[1\]$_DFF_PN0_ -> u_lane0/eng_out_grant$_DFF_PN0_
   u_lane1  backward  into the lane                  78      901  u_engine1/in_credit -> u_lane1/hub_in_credit$_DFF_PN0_
   u_lane1  forward   into the lane                  72     1486  u_dispatch/in_data\[2\]$_DFFE_PP_ -> u_lane1/eng_in_data\[2\]$_DFFE_PP_
   u_lane1  forward   out of the lane                72     1201  u_lane1/eng_in_valid$_DFF_PN0_ -> u_engine1/in_valid
   u_lane2  backward  into the lane                  78     1717  u_engine2/out_req -> u_lane2/hub_out_req$_DFF_PN0_
   u_lane2  forward   into the lane                  72      929  u_dispatch/in_tag\[2\]$_DFFE_PP_ -> u_lane2/eng_in_tag\[2\]$_DFFE_PP_
   u_lane2  forward   out of the lane                72     1685  u_lane2/eng_out_grant$_DFF_PN0_ -> u_engine2/out_grant
   u_lane3  backward  into the lane                  78     1283  u_engine3/out_data[59] -> u_lane3/hub_out_data\[59\]$_DFFE_PP_
   u_lane3  forward   into the lane                  72      856  u_dispatch/in_tag\[2\]$_DFFE_PP_ -> u_lane3/eng_in_tag\[2\]$_DFFE_PP_
   u_lane3  forward   out of the lane                72      905  u_lane3/eng_out_grant$_DFF_PN0_ -> u_engine3/out_grant

The routed picture is ``runs/ldpc_pool_routed.png``.

3 First sign-off run and the antenna round
==========================================

The first sign-off run of this top (``make signoff-pool``, 6 jobs, 39
min), on the layout after six rounds, ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_pool (not signed off): 24 passed; failed: antenna; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   fail nets: 1 nets break an antenna rule: net16376 on Metal2 at place16377/A (ratio 408.20, at most 200.00)

Slack passed in every mode and corner (+0.234 / +0.069 ns), DRC read 0
and LVS was clean. ``net16376`` is a scan enable net from ``place16378``
(``sg13g2_buf_16``) to ``u_engine0/scan_en``, ``u_lane0``'s
``forward_grant[1]`` and ``place16377`` (``sg13g2_buf_2``), 500 um north in
the lane; its Metal2 run to that buffer's input holds 408 times the
input's gate area. Because the net reaches an engine pin, every round
routes it again. ``check_antennas`` on each stage's database found it
first on the fourth round's (0 misses on the route stage's and the first
three rounds'). The rounds from the fourth on ran their diode repair
(``repair_antennas`` in ``flow/tcl/eco.tcl``) on it, and six diodes stand on
the net beside the buffer (``ANTENNA_118`` to ``ANTENNA_125``; which round
placed each was not traced), without repairing it: the kit's metal layers
have a cumulative area ratio of 200 and no diode term, so a diode cannot
repair a metal miss.
``eco.tcl`` reports the miss that its repair leaves but does not fail on
it; that is why the first sign-off run met it.

A seventh round (``flow/ldpc_pool/eco_antenna.tcl``, commit 4fb6115) runs
``eco.tcl`` with no setup sizing, no hold repair and no useful skew, and
before its incremental global route sizes up the gate of each pin that
breaks an antenna rule to the smallest cell of its function whose gate
area brings the pin's worst ratio to at most 0.7 of its limit
(``ECO_ANTENNA_FILL``). It fails if the database that it writes still
breaks a rule. On this top:

.. code-block:: text

   eco_antenna.tcl: 1 nets break an antenna rule at 1 pins
   eco_antenna.tcl: place16377/A at 2.04 of its limit: place16377 from sg13g2_buf_2 to sg13g2_buf_8, gate 0.2132 to 0.7254 um2, ratio share 0.60
   eco.tcl: 9 cells new, resized or moved, 0 removed, 891 nets to route again
   eco.tcl: 0 routing violations after detailed routing
   eco_antenna.tcl: no net breaks an antenna rule

A first attempt sized the gates after the incremental global route had
started, where ``check_antennas`` read no miss, and was stopped; the
script now sizes them before it.

4 Second sign-off run
=====================

The second sign-off run (``make signoff-pool``, 6 jobs, 34 min), on the
layout after the seventh round, ended with no failing check:

.. code-block:: text

   SIGNOFF OPEN ldpc_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29857 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.0742e+05 wire_length_um=2.7659e+06 power_mw=324.78 period_ns=40 setup_slack_ns=0.23368 hold_slack_ns=0.069435 timed_endpoints=37044 exceptions=21 excepted_endpoints=830 max_delays_ns=98.333

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Setup and hold, every mode and      +0.234 / +0.069 ns (setup at ``llr_valid`` to   0 ns
corner                              ``u_dispatch/llr_ready``, func, slow; hold at
                                    ``u_lane1/hub_out_pass``, fast)
Shift hold, slow / fast             +0.211 / +0.069 ns                              0 ns
Output hold, ``dec_data[43]``,      +0.126 ns                                       0 ns
func, fast
Port skew, ``clk_core``, slow       0.353 ns                                        0.5 ns
Clock slew, typical                 104.9 ps                                        150 ps
Electrical limits                   28 items pass                                   --
Antenna                             0 nets                                          --
IR drop, VDD / VSS                  0.136% / 0.148%                                 1.5%
IR drop, PLL supply                 0.017%                                          1.5%
Power, workload, typical            324.8 mW                                        --
DRC, LVS, routing                   0, clean, pass                                  --
Die area (goal)                     20,213,340 um2                                  21,685,650 um2
==================================  ==============================================  ==============

Against the fourth top's second run, setup slack is 0.028 ns less (+0.234
against +0.262 ns) and hold 0.026 ns more (+0.069 against +0.043 ns); the
top is now timed through engine views that agree with flat timing (section
5), where the fourth top's views read setup up to 0.164 ns better than
flat. The open items are the pending rows: the locked testbench's channel
run on the RTL and both netlists, the coverage and mutants that it blocks,
the levels check, which follows the engine's run of the third pass, and the
record.

5 Own checks
============

The project's own checks ran on this pass's layouts, the engine's sign-off
run of the third pass and the top's second sign-off run: ``make
pool-check pool-check-faults`` on the placed top, ``make -k
check-partitions gates-scan gates-xprop handoff`` beside the second
sign-off run, ``make -k check-flat-timing check-insertion
check-clock-slew check-forwarded-clocks engine-abstract-check
check-lock-bypass check-reset-release`` once the run had written its
parasitics, then ``make handoff-check`` and ``make check-ir``. Each check
that passed also failed on its bad input as planted.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Floorplan, placed top       fence, pins, chains, layers; three fault plans  pass
                            fail on their own items
Partitions                  engine fill 51.7%; channels 15 to 30 um;        pass (at most 52%)
                            keep-out and notch empty
Flat timing                 +0.2337 ns setup (func, slow), +0.0560 ns hold  pass
                            (func, fast)
Insertion                   4.138 ns at ``u_engine0``                       pass (at most 4.8 ns)
Forwarded clocks, func,     ``llr_clk`` +0.026, ``dec_clk`` +0.137 ns       pass (0.3 ns)
slow                        from their port registers' means; -0.110 and
                            +0.091 ns from the budgets' mean
IR shares                   top VDD 0.136%, VSS 0.148%, PLL supply 0.017%;  pass (1.5%, PLL 2.0%)
                            engine 0.081% / 0.087%
Scan shift, four-state      every chain, both levels                        pass
Engine abstract, notch      166 pins, every routed shape under an           pass
                            obstruction or in its own pin; hand-off LEF
                            and GDS clear of the notch
Lock and reset proofs       --                                              pass
Clock slew                  no SDC clock path limit, nothing measured       skip
==========================  ==============================================  =====================

The flat check's hold figure (+0.056 ns at fast) is below the sign-off
command's (+0.069 ns), as on the earlier passes, since the flat sessions
time the engines from their netlists and parasitics.

Engine views against flat timing, over every engine pin in every mode and
at both corners, as the flat check reports it:

.. code-block:: text

   View less flat slack over every engine pin, every mode and corner
   setup  checked against a clock      -0.0127 ns (u_engine0/out_data[29], shift slow_1p08V_125C) to +0.0139 ns (u_engine0/in_abort, shift slow_1p08V_125C)
   setup  under a set_max_delay bound  -2.4771 ns (u_engine1/rst_n, bypass slow_1p08V_125C) to +2.1335 ns (u_engine0/rst_n, shift slow_1p08V_125C)
   hold   checked against a clock      -0.0132 ns (u_engine0/cfg_iter_cap[2], bypass slow_1p08V_125C) to +0.0114 ns (u_engine0/out_data[29], func slow_1p08V_125C)

Every pin that is checked against a clock now reads within 0.014 ns of
flat timing, against +0.164 ns setup and -0.145 ns hold on the third pass's
views, which closes the gap that the fourth pass's record traced. The pins
under a path delay (``rst_n``) differ by up to 2.5 ns; their cause was not
examined, as in the fourth pass, and the flat check judges them. ``make handoff`` built the hand-off views from this pass's
top.

6 Open and noticed
==================

- ``flow/tcl/eco.tcl`` does not fail on an antenna miss that its diode
  repair leaves; the seventh round's check stands in for the top. It is
  not changed here, since any change to it rebuilds every round.
- Review fault N10 (``u_pll/REF_CLK`` 337 um along the axes from the
  ``ref_clk`` pin, fed through two tree buffers) is open, as before.
- The final stage's own report reads below zero against its own port
  budgets (section 2); the sign-off command's budgets judge the top.
- ``eco_forward.tcl`` still prints a sizing from ``sg13g2_buf_8`` to
  ``sg13g2_buf_8`` when it keeps the cell.
