.. ==============================================================================
.. flow_r2_sixth_pass.rst : sixth flow pass of release 2.0
.. ==============================================================================

=====================================================
Run record: sixth flow pass of release 2.0 (NM = 12)
=====================================================

The sixth pass lays the top out again from synthesis, on the RTL of commit
5bde8ac, whose register ring has new frame error and iteration cap
crossings (section 1). The engine RTL is that of commit 8ce3b3b. The build
folder was empty at the start, so the engine was built again from
synthesis by the flow of commit 5bde8ac, which for the engine is that of
the third pass (section 2). The top's flow is that of commit 4fb6115, its
floorplan, pins and settings those of the fifth pass.

1 Ring crossings
================

The two crossings of the ring between the core clock and ``clk_ring`` broke
the interface document's rules in three ways:

- The frame error crossing was a bare toggle. Two errors within one
  ``ring_clk`` period flipped it back before the ring side sampled it, so
  ``FRAME_ERR`` stayed clear.
- Both sides of that toggle took the core reset. A core reset erased an
  error that the ring side had not yet sampled (with ``ring_clk`` stopped,
  every such error), and the clears of the two ring-side registers, which
  arrive at different times, could make an event of their own.
- The ring side of the cap exchange took only the ring reset, so after a
  core reset the core could take its cap from an acknowledge left from
  before the reset, also with ``ring_clk`` stopped, while the ring side
  was reloading the holding register.

Commit 250869b made the frame error crossing a toggled request with an
acknowledge and a pending flag, both sides on the ring reset alone, and
cleared both sides of the cap exchange with the core reset. The engine
configuration's bench then passed, but its gatesim failed ``test=ring``,
``frame_errors`` and ``pll_reset`` from a random start (the first read
after power-up returned ``FRAME_ERR`` 1). In func mode the core clock stops
while the PLL is held, so the core side kept its random start through the
ring reset and the ring side read it as an error. Holding the core side in
reset while ``LOCK`` is low clears it at clock edges, but with a toggle
each such clear is an event, and ``test=ring`` then read ``FRAME_ERR`` 1
after ``PLL_RST`` on every start. Commit 5bde8ac makes the request a level
with a four-phase acknowledge, so that a clear only lowers it, and lets the
ring side answer only while its synchronized ``LOCK`` is high (always in
bypass and test mode). Interface document, sections 2 and 8, and the
specification, section 7.4, describe the result.

The ring bench (``make ring``) gained the cases below. ``make ring-fault``
runs it on the ring of commit 5dd8b42 and passes only if the bench fails
there with the lines of the first, third and fifth cases.

=============================================  ==================  ==========================
Case                                           Ring of 5dd8b42     Ring of 5bde8ac
=============================================  ==================  ==========================
Two errors 1, 2, 3 core cycles apart, 24       about 47 misses     pass
phases each
A clearing write while an error crosses, and   about 25 misses     pass
a second error 1 to 3 cycles later
An error, then a core reset 1 to 20 and 200    14 misses running,  pass
cycles later, ``ring_clk`` running / stopped   21 stopped
No false flag after core and ring resets       pass                pass
80 core resets against the cap answer          about 58 early      pass (cap 15.9 to 20.9
                                               caps                core cycles after release)
Core reset with ``ring_clk`` stopped           4 to 6 caps valid   pass
                                               with no answer
=============================================  ==================  ==========================

The bench ends ``BENCH FAIL 183 errors`` on the old ring and ``BENCH
PASS`` on the new. On the whole pool (``make frame-reset``, bypass), a core
reset that falls 2 ns after the first core edge after the edge that takes
the last beat keeps the error, with ``ring_clk`` running and stopped; on
the old ring no error was kept for any delay from 0 to 12 cycles.

2 Engine
========

``make engine-final engine-views`` (8 threads) built the engine from
synthesis to its views in 51 min. Its sign-off run (``signoff run
signoff/ldpc_engine.toml -j 6``, 45 min, beside the top's flow) ended:

.. code-block:: text

   SIGNOFF OPEN ldpc_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=44958 die_area_um2=3.0248e+06 core_area_um2=2.9942e+06 cell_area_um2=1.0616e+06 wire_length_um=3.5035e+06 power_mw=67.774 period_ns=8.333 setup_slack_ns=0.59695 hold_slack_ns=0.056023 ...

Slack (+0.597 / +0.056 ns), cell area, power and the other figures equal
those of the third pass. The configuration's bench is the top-level
testbench on the pool's RTL, so its runs see the new ring. Every run
passes but the channel run, on the RTL and on both netlists from every
start. ``test=core_reset,seed=2``, which read ``BUSY`` 1 at the ``ring_clk``
edge at which ``u_engine0``'s synchronized ``BUSY`` fell, now passes on the
RTL and both netlists: the cap exchange after a core reset ends later, so
the run's frame no longer meets that edge. The read race itself is what
section 8 of the interface document describes, and remains possible for a
frame that starts within about a ``ring_clk`` cycle of the last word. Its
two pending rows are removed, since the command fails a row under which
nothing fails.

3 Top
=====

``make pool-synth`` and ``make pool-final`` (8 threads) took the top from
synthesis through seven rounds to GDS in 2 h 56 min: global route ended
19 min after the floorplan, detailed routing 38 min after that, the seven
rounds took 1 h 53 min and the strap, final and GDS stages 6 min.

==============================  ===================  ==================
Stage                           Setup / hold (ns)    Design area (um2)
==============================  ===================  ==================
global placement                -0.69 / --           --
placement, after repair         -0.08 / --           12,779,268
clock tree, after repair        +0.10 / +0.08        12,864,006
(645 hold buffers)
global route, after repair      -0.10 / +0.08        12,891,646 (0 overflow)
(33 hold buffers)
first timing round              +0.06 / +0.05        --
second timing round             +0.16 / +0.06        --
third timing round (skew)       +0.16 / +0.06        --
fourth timing round             +0.16 / +0.06        --
fifth timing round (slew)       +0.16 / +0.06        --
sixth timing round (shift)      -- / +0.05           --
seventh round (antenna)         +0.16 / +0.06        --
final                           +0.16 / +0.01        --
==============================  ===================  ==================

The global route's one miss was again ``u_dispatch/llr_ready``, from
``llr_valid``, at -0.10 ns (-0.21 ns on the fifth top). Detailed routing and
every round ended with 0 routing violations. The route stage's own antenna
check found one net, which the rounds' diode repair cleared; the seventh
round found no pin that breaks an antenna rule and changed no cell. The
rounds changed 131, 16, 5, 10, 19, 4 and 0 cells. The forwarded clocks'
port buffers:

.. code-block:: text

   eco_forward.tcl: llr_clk: output15703 sized from sg13g2_buf_16 to sg13g2_buf_8, -0.139 ns after its port registers' mean
   eco_forward.tcl: dec_clk: output15630 sized from sg13g2_buf_8 to sg13g2_buf_8, -0.036 ns after its port registers' mean

The routed picture is ``runs/ldpc_pool_routed.png``.

4 Sign-off run of the top
=========================

The top's sign-off run (``signoff run signoff/ldpc_pool.toml -j 11``, 38
min) ended with no failing check:

.. code-block:: text

   SIGNOFF OPEN ldpc_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29852 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.1485e+05 wire_length_um=2.8387e+06 power_mw=324.71 period_ns=40 setup_slack_ns=0.15924 hold_slack_ns=0.053595 timed_endpoints=37067 exceptions=21 excepted_endpoints=850 max_delays_ns=98.333

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Bench, gatesim                      every run but the channel run, RTL and both     --
                                    netlists from every start
Crossings                           12 of 12 entries                                --
Setup and hold, every mode and      +0.159 / +0.054 ns (setup inside ``u_intake``,  0 ns
corner                              func, slow; hold at ``llr_data[15]``, bypass,
                                    fast)
Port skew, ``clk_core``, slow       0.343 ns (``u_dec_port/store_read_q[0]``)       0.5 ns
Clock slew, typical                 91.6 ps                                         150 ps
Antenna                             0 nets                                          --
IR drop, VDD / VSS                  0.129% / 0.139%                                 1.5%
IR drop, PLL supply                 0.017%                                          1.5%
Power, workload, typical            324.7 mW                                        --
DRC, LVS, routing                   0, clean, pass                                  --
Die area (goal)                     20,213,340 um2                                  21,685,650 um2
==================================  ==============================================  ==============

Against the fifth top, setup slack is 0.075 ns less and hold 0.015 ns less;
the worst setup path is now inside ``u_intake`` rather than at
``llr_ready``. The open items are the pending rows: the locked testbench's
channel run on the RTL and both netlists, the coverage and mutants that it
blocks, the levels check, which follows the engine's run (section 2), and
the record.

5 Own checks
============

The own checks ran on this pass's layouts and both sign-off runs: ``make
-k gates-scan-engine gates-xprop-engine gates-scan-fault-engine
gates-xprop-fault-engine engine-abstract-check`` after the engine's flow,
``make -k pool-check pool-check-faults check-partitions gates-scan-pool
gates-xprop-pool gates-scan-fault-pool gates-xprop-fault-pool``, ``make
handoff handoff-check`` and ``make -k check-flat-timing check-insertion
check-clock-slew check-forwarded-clocks`` beside the top's sign-off run,
and ``make check-ir`` after it. ``make check-lock-bypass
check-reset-release`` ran on the RTL of 5bde8ac. Each check that passed
also failed on its bad input as planted.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Floorplan, placed top       fence, pins, chains, layers; three fault plans  pass
                            fail on their own items
Partitions                  engine fill 51.7%; channels 15 to 30 um;        pass (at most 52%)
                            keep-out and notch empty
Flat timing                 +0.1592 ns setup (func, slow), +0.0533 ns hold  pass
                            (bypass, fast)
Insertion                   4.240 ns inside ``u_engine0``                   pass (at most 4.8 ns)
Forwarded clocks, slow      ``llr_clk`` -0.119, ``dec_clk`` +0.166 ns from  fail (0.3 ns)
                            their port registers' means; 10 of 81
                            ``dec_clk`` port registers over 0.3 ns from
                            their mean, worst
                            ``u_dec_port/store_read_q[0]`` +0.348 ns
IR shares                   top VDD 0.129%, VSS 0.139%, PLL supply 0.017%   pass
Scan shift, four-state      every chain, both levels                        pass
Engine abstract, notch      every routed shape under an obstruction or in   pass
                            its own pin; hand-off LEF and GDS clear of the
                            notch
Lock and reset proofs       --                                              pass
Clock slew                  no SDC clock path limit, nothing measured       skip
==========================  ==============================================  =====================

The forwarded-clock check's miss is the spread of ``dec_clk``'s port
registers at the slow corner (in every mode), not the forwarded clock's
place: ``u_dec_port/store_read_q[0]`` and nine more registers of the
decoded port reach their clock 0.30 to 0.35 ns after the mean of the 81.
The fifth top passed this check, and the sign-off command's port skew
check passes here. Its cause in this top's tree was not traced. Through the
engine views every engine pin checked against a clock reads within 0.009
ns of flat timing (pins under a path delay, ``rst_n``, up to 2.6 ns, not
examined, as before).

6 Open and noticed
==================

- The forwarded-clock check fails on this top (section 5). A timing round
  that hangs the decoded port's late registers higher in the tree, or
  balances them, would be the next step; none was run.
- Review fault N10 is open, as before.
- ``flow/tcl/eco.tcl`` still does not fail on an antenna miss that its
  diode repair leaves; the seventh round found none here.
- A core reset that asserts within the setup time of the core edge that
  takes a frame error can leave the pending flag unresolved for that cycle,
  and in bypass a ring reset alone at the edge of a cap answer can give the
  core, for one exchange, a cap of mixed bits (interface document, section
  8). Neither is tested.
- A PLL reset in func mode (``PLL_RST`` or a lost lock) clears a frame error
  that has not yet crossed (interface document, section 2); the unit bench
  runs in bypass and does not exercise it.
