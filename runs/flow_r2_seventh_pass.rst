.. ==============================================================================
.. flow_r2_seventh_pass.rst : seventh flow pass of release 2.0
.. ==============================================================================

=======================================================
Run record: seventh flow pass of release 2.0 (NM = 12)
=======================================================

The seventh pass builds both levels again from synthesis, on the RTL of
commit 5bde8ac, with the flow of commit 359551c. That flow puts an antenna
diode beside every signal input of each hard macro and beside every gate
that a macro output drives (section 1), and adds an antenna check on each
level's GDS that sees the SRAMs' own metal and gates (section 2). The
build folder was empty at the start. Every other stage, setting and ECO
round is that of the sixth pass (run record of the sixth flow pass of
release 2.0), whose layouts this pass replaces.

1 Diodes at the hard macros
===========================

The flow's antenna check (``check_antennas``, in the global route, route
and ECO stages, and the sign-off command's antenna check) reads a macro's
pins from its LEF. The SRAMs' LEF gives each pin's Metal2 area and gate
area, but not the wire inside the macro on the layers above, nor which of
its layers joins the gate to the pin. Measured on the GDS with the SRAMs'
metal and gates, the engine that the flow of commit 49a1066 builds (the
sixth pass's) had a gate inside ``u_mstore/g_sram[0].u_sram``, on its
address input ``A_ADDR[8]``, at a cumulative ratio of 251 against the kit's
200 at Metal4. Where a wire joins a gate to its driver only on a higher
layer, the area of the layers below rests on the gate alone.

The engine gains a stage after the clock tree (``flow/ldpc_engine/diodes.tcl``,
before global route). For each of its four SRAMs, a diode
(``sg13g2_antennanp``) goes just outside the 10 um halo beside every signal
input, level with the pin, and one beside every gate that an SRAM output
drives (``flow/tcl/macro_diodes.tcl``); the placer then legalizes them.
The SRAMs' data output nets are kept from repair (dont_touch), and keep
that mark. The top's diodes stage (``flow/ldpc_pool/diodes.tcl``), which
already placed diodes at the engines' pins and at the gates that engine
outputs drive, places the same for the reorder SRAM and the PLL. No single
net is named, because a new route moves such faults to other nets.

2 Antenna check on the GDS
==========================

``make check-antenna-gds`` (``scripts/checks/antenna_gds.py``) runs the
kit's antenna deck on a level's ``final.gds`` with three changes, made at
run time on a copy in ``build/checks/antenna``: no net passes as a whole for
having a diode (the deck's Ant.e and Ant.f allowances are not used), a
layer's ratio counts as zero only where a diode or driver joins the gate
through that layer and the ones below it, and the rule values are read
from the kit's folder. Every item in the report is a fault; a missing or
unreadable report, or a deck log that does not reach the last rule, fails.

Its bad inputs fail as planted:

- a gate of 0.15 um2 under a 10 x 10.4 um Metal4 plate with no diode
  (``make check-antenna-fault``, in CI): Ant.b_Metal4 to Ant.b_TopMetal2,
  one item each, ratio 696.5;
- this pass's routed engine with its 1,387 diodes removed from the GDS
  (``make check-antenna-engine-fault``, section 3).

3 Engine
========

``make -j2 engine-place pool-synth`` and then ``make engine-final
engine-views`` (8 threads) built the engine from synthesis to GDS in 36 min
and to its views in 53 min. The diodes stage placed 1,374 diodes (the
placer moved none more than 39.7 um) and added 7,479 um2 of design area.
Global route's antenna repair added 13 more diodes and 14 jumpers, and the
route stage's own antenna check found no net.

==============================  ===================  =====================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  =====================
placement, after repair         +0.67 / --           1,428,101
clock tree, after repair        +0.56 / +0.08        1,546,474
(549 hold buffers)
diodes                          --                   1,553,953
global route, after repair      +0.12 / +0.07        1,556,884 (0 overflow)
(115 hold buffers)
final                           +0.60 / +0.02        1,556,884
==============================  ===================  =====================

``make check-antenna-engine`` (4 threads, 15 min) read no item in any of
the deck's 31 antenna categories on the engine's GDS. On the same GDS with
the diodes removed (``make check-antenna-engine-fault``, 4 threads, 15
min) it failed as it must, on nine pairs of gates inside three of the SRAMs,
at Metal2 (2 items), Metal3 (14) and Metal4 to TopMetal2 (18 each), the
worst at a cumulative ratio of 464.8 against 200.

The engine's sign-off run (``signoff run signoff/ldpc_engine.toml -j 3``,
67 min, beside the top's flow) ended:

.. code-block:: text

   SIGNOFF OPEN ldpc_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=44958 die_area_um2=3.0248e+06 core_area_um2=2.9942e+06 cell_area_um2=1.0692e+06 wire_length_um=3.5203e+06 power_mw=67.828 period_ns=8.333 setup_slack_ns=0.59718 hold_slack_ns=0.051972 timed_endpoints=52157 exceptions=6 excepted_endpoints=684 max_delays_ns=48.333

Against the sixth pass's engine, setup slack is 0.0002 ns more, hold 0.004
ns less, cell area 7,600 um2 more and power 0.05 mW more. Its antenna check
reads 0 nets, DRC 0, LVS clean, IR drop VDD 0.082% and VSS 0.089%, and
port skew 0.117 ns. The open items are the pending rows of the sixth pass:
the locked testbench's channel run on the RTL and both netlists, the
coverage and mutants that it blocks, and the record.

The engine's scan shift and four-state simulations and the abstract check
(``make -k -j2 gates-scan-engine gates-xprop-engine gates-scan-fault-engine
gates-xprop-fault-engine engine-abstract-check``) passed, and their bad
inputs failed as planted.

4 Top
=====

``make pool-final`` (8 threads), started once the engine's views were
written, took the top from its floorplan through the eight rounds to GDS in
2 h 20 min: global route ended 17 min after the floorplan, detailed routing
43 min after that, the eight rounds took 1 h 14 min and the strap, final
and GDS stages 6 min. The diodes stage placed 654 diodes at the engines'
pins and the gates that they drive, as before, and 365 at the reorder
SRAM's and the PLL's inputs and the gates that their outputs drive (the
placer moved none more than 55.3 um, the PLL's out of its keep-out). The
route stage's antenna check found 78 nets, then 4, 1 and none after its
three rounds of diode repair.

==============================  ===================  ==================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  ==================
global placement                -0.91 / --           --
placement, after repair         +0.01 / --           12,780,503
clock tree, after repair        +0.11 / +0.06        12,864,824
(975 hold buffers)
shift-mode hold stage           -- / +0.08           --
(1,316 hold buffers)
global route, after repair      -0.05 / +0.08        12,894,765 (0 overflow)
(101 hold buffers)
first timing round              +0.07 / +0.05        --
second timing round             +0.16 / +0.06        --
third timing round (skew)       +0.16 / +0.05        --
fourth timing round             +0.16 / +0.06        --
fifth timing round (slew)       +0.16 / +0.06        --
sixth timing round (shift)      -- / +0.05           --
seventh round (antenna)         +0.16 / +0.06        --
eighth round (port clock)       +0.16 / +0.06        --
final                           -0.14 / +0.07        12,896,242
==============================  ===================  ==================

The rounds changed 89, 25, 1, 0, 9, 4, 0 and 22 cells, and each routed
again to 0 violations. The seventh round found no pin that breaks an
antenna rule. The fifth sized the drivers of 9 pins over their slew limits,
all at the reorder SRAM's inputs. The eighth moved the decoded port's 10
control registers to a branch of 7 chain and 3 leaf buffers, as on the
sixth pass's top:

.. code-block:: text

   eco_forward.tcl: llr_clk: output15743 sized from sg13g2_buf_16 to sg13g2_buf_16, 0.068 ns after its port registers' mean
   eco_forward.tcl: dec_clk: output15670 sized from sg13g2_buf_8 to sg13g2_buf_8, -0.065 ns after its port registers' mean
   eco_port_clock.tcl: dec_clk: a branch of 7 chain and 3 leaf buffers (sg13g2_buf_8), the moved registers' mean +0.016 ns from the on-time mean (3.136 ns)

The final stage's setup figure, -0.14 ns at ``u_dec_port/_1395_`` from
``dec_ready``, is not the layout's. That stage reads the SDC before its
extraction, so the port budgets' reference register, the one nearest the
mean clock arrival, is chosen on unextracted clock latencies (its clock at
3.564 ns). An STA session on the final database that read the final
stage's three SPEF files before the SDC read +0.16 / +0.07 ns, and +0.189
ns on that path (reference at 3.236 ns); the sign-off run below reads the
same. The final stage's report was not changed.

5 Eight-round top: sign-off run and antenna check on the GDS
============================================================

The top's sign-off run (``signoff run signoff/ldpc_pool.toml -j 8``, 37
min, beside ``make check-antenna-pool``) ended with no failing check:

.. code-block:: text

   SIGNOFF OPEN ldpc_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29852 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.1775e+05 wire_length_um=2.8491e+06 power_mw=324.69 period_ns=40 setup_slack_ns=0.15943 hold_slack_ns=0.045862 timed_endpoints=37069 exceptions=21 excepted_endpoints=854 max_delays_ns=98.333

Its antenna check read 0 nets, DRC 0, LVS clean, IR drop VDD 0.111%, VSS
0.133% and PLL supply 0.017%, port skew 0.227 ns and clock slew 72.9 ps.

``make check-antenna-pool`` (3 threads, 35 min) on its GDS failed on one
gate pair, each of the pair in six categories (12 items):

.. code-block:: text

   antenna_gds: Ant.b_Metal3: 2 items
   antenna_gds:   gate at (3278.09,2058.38)-(3278.22,2059.38) um ratio 200.8
   antenna_gds:   gate at (3278.35,2056.91)-(3278.48,2057.65) um ratio 200.8
   (the same pair in Ant.b_Metal4, Metal5, TopMetal1 and TopMetal2)
   antenna_gds: 31 antenna categories read, 12 faults

The gates are the ``D`` input of the top's register
``u_intake/pair_part_q[4][186]`` (``sg13g2_sdfrbpq_1`` at (3276.0,
2056.32) um, orientation R0; the poly that the two gates share meets the
cell's ``D`` pin on Metal1), on net ``u_intake/net12906`` from the buffer
``u_intake/place12908``. It is not a macro's net: the flow's
``check_antennas`` passes it, and the GDS check reads 200.8 because the
wire on the gate's side is joined to its driver only above Metal3. No gate
at the engines' or the macros' pins reads over 200 in the top's GDS.

6 Ninth round: a diode beside the one gate
==========================================

The ninth round (``flow/ldpc_pool/eco_diode.tcl``, settings ``eco9.mk``,
flow of commit e06408f) puts an antenna diode beside each input pin that
``ECO_DIODE_PINS`` names, here ``u_intake/pair_part_q[4][186]/D``, and the
timing ECO's legalization and routing place it and route its net again. It
sizes nothing for setup and repairs no hold.

The round placed ``eco_diode_0`` beside the pin, on ``u_intake/net12906``,
and routed 888 nets again (the 887 at the engines' and the top's pins that
every round routes, and the diode's own) to 0 violations; the router's
antenna check found no net. The top read +0.16 / +0.06 ns after the round.
``make pool-final`` took the round, its extraction and the strap, final and
GDS stages in 7 min. The final stage again reads -0.14 ns at
``u_dec_port/_1395_``, for the cause given in section 4.

The pin is named from this pass's GDS check: a top routed anew may break
the ratio at other gates, which the check on its GDS then names.

7 Sign-off of the nine-round top
================================

The top's sign-off run (``signoff run signoff/ldpc_pool.toml -j 8``, 35
min, beside ``make check-antenna-pool``) ended with no failing check:

.. code-block:: text

   SIGNOFF OPEN ldpc_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29852 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.1776e+05 wire_length_um=2.8491e+06 power_mw=324.69 period_ns=40 setup_slack_ns=0.15943 hold_slack_ns=0.045714 timed_endpoints=37069 exceptions=21 excepted_endpoints=854 max_delays_ns=98.333

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Bench, gatesim                      every run but the channel run, RTL and both     --
                                    netlists from every start
Crossings                           12 of 12 entries                                --
Setup and hold, every mode and      +0.159 / +0.046 ns (setup inside ``u_intake``,  0 ns
corner                              func, slow; hold at ``llr_data[61]``, bypass,
                                    fast)
Port skew, ``clk_core``, slow       0.227 ns (the core reset synchronizer's         0.5 ns
                                    ``stage2``)
Electrical (fanout, slew, cap)      28 of 28                                        --
Clock slew, typical                 72.9 ps                                         150 ps
Antenna                             0 nets                                          --
IR drop, VDD / VSS                  0.111% / 0.133%                                 1.5%
IR drop, PLL supply                 0.017%                                          1.5%
Power, workload, typical            324.7 mW                                        --
DRC, LVS, routing                   0, clean, pass                                  --
Die area (goal)                     20,213,340 um2                                  21,685,650 um2
==================================  ==============================================  ==============

Against the eight-round top of this pass, hold slack is 0.0001 ns less and
cell area 10 um2 more; every other figure is the same. The open items are
the pending rows: the locked testbench's channel run on the RTL and both
netlists, the coverage and mutants that it blocks, the levels check, which
follows the engine's run (section 3), and the record.

``make check-antenna-pool`` (3 threads, 33 min) on the nine-round GDS read
no item in any of the deck's 31 antenna categories:

.. code-block:: text

   antenna_gds: 31 antenna categories read, 0 faults
   antenna_gds: PASS

The routed pictures, ``runs/ldpc_engine_routed.png`` and
``runs/ldpc_pool_routed.png``, are of this pass's engine and nine-round top.

8 Own checks
============

After the engine's flow, its own checks ran as section 3 gives. On the
nine-round top, ``make -k gates-scan-pool gates-xprop-pool
gates-scan-fault-pool gates-xprop-fault-pool handoff`` ran beside its
sign-off run, ``make -k check-flat-timing check-insertion check-clock-slew
check-forwarded-clocks check-partitions`` after it, and ``make check-ir
handoff-check`` last; ``make pool-check pool-check-faults`` ran on this
pass's placed top. ``make check-lock-bypass check-reset-release
check-antenna-fault`` ran in ``.ci/run`` on a clean clone of commit
e06408f (16 min 12 s, empty HOME). Each check that passed also failed on its
bad input as planted.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Antenna on the GDS          engine and nine-round top: 0 items in 31        pass (ratio 200)
                            categories; the engine without its diodes:
                            88 items, worst 464.8
Floorplan, placed top       fence, pins, chains, layers; three fault plans  pass
                            fail on their own items
Partitions                  engine fill 51.996% (1,069,222 um2 of cells     pass (at most 52%)
                            and 487,661 of SRAMs over 2,994,239 of core);
                            channels 15 to 30 um; keep-out and notch empty
Flat timing                 +0.1594 ns setup (func, slow), +0.0455 ns hold  pass
                            (bypass, fast)
Insertion                   4.212 ns inside ``u_engine0``                   pass (at most 4.8 ns)
Forwarded clocks, slow      ``llr_clk`` +0.073, ``dec_clk`` +0.157 ns from  pass (0.3 ns)
                            their port registers' means (+0.070 and +0.068
                            from the budgets' mean); every port register
                            within 0.156 ns of both means
Forwarded clocks, fast      ``llr_clk`` +0.047, ``dec_clk`` +0.156 ns       pass (0.3 ns)
IR shares                   engine VDD 0.082%, VSS 0.089%; top VDD 0.111%,  pass
                            VSS 0.133%, PLL supply 0.017%
Scan shift, four-state      every chain, both levels                        pass
Engine abstract, hand-off   every routed shape under an obstruction or in   pass
views, notch                its own pin; ``make handoff`` (21 files) and
                            ``handoff-check``; LEF and GDS clear of the
                            notch
Lock and reset proofs       --                                              pass
Clock slew                  no SDC clock path limit, nothing measured       skip
==========================  ==============================================  =====================

Through the engine views every engine pin checked against a clock reads
within 0.010 ns of flat timing (pins under a path delay, ``rst_n``, up to
2.5 ns, not examined, as before).

9 Open and noticed
==================

- The sign-off command's verdict is SIGNOFF OPEN on both levels, on the
  pending rows of the locked testbench's channel table (run record of the
  sixth flow pass of release 2.0, section 2, and the README).
- The GDS antenna check judges against the kit's ratio of 200 on every
  layer. Nothing in this pass reads between 200 and 220, so no item stands
  on a wider allowance.
- The ninth round's pin list names one gate of this pass's layout. A top
  routed anew needs its GDS check, and the round's list written anew from
  what that check names.
- The engine fill is 51.996% against the partition check's 52%: the 1,374
  diodes (7,479 um2) took most of the margin that the sixth pass had left
  (51.7%).
- The final stage reads the SDC before its extraction, so its report's
  setup figure at the decoded port's clock gate (-0.14 ns) comes from
  unextracted clock latencies (section 4). The stage was not changed.
- No check of the block measures the PLL's own wire and gates: its
  abstract has no antenna areas and the block's GDS holds no PLL layout
  (interface document, section 5.1).
- Review fault N10 is open, as before.
- ``flow/tcl/eco.tcl`` still does not fail on an antenna miss that its
  diode repair leaves; no round here left one.
