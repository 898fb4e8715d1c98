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
floorplan, pins and settings those of the fifth pass, and its result was
signed off (section 4). The forwarded-clock check then failed on it
(section 5), and an eighth round on the routed top, added to the flow at
commit b61e964, mended the cause (section 6). The top signed off again
after it (section 7) is the pass's result.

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
eighth round (port clock,       +0.16 / +0.06        --
section 6)
final, after the eighth round   +0.16 / +0.01        --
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

4 Sign-off run of the seven-round top
=====================================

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

5 Own checks on the seven-round top
===================================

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
check passes here. Section 6 traces the cause. Through the
engine views every engine pin checked against a clock reads within 0.009
ns of flat timing (pins under a path delay, ``rst_n``, up to 2.6 ns, not
examined, as before).

6 Eighth round: the decoded port's control registers
====================================================

The decoded port's 71 data registers sit behind their clock gate
``u_dec_port/_1395_``, which the clock tree stage feeds from engine 3's
clock trunk (``clkgate_feed_22_0``); they reached their clock at 3.17 to
3.19 ns (late arrivals at slow, on the seventh round's extraction). The
port's 10 control registers (``store_read_q``, ``store_write_q``,
``store_count_q`` and ``dec_valid``) have no gate. They hung on three
leaves of the top's general tree (``clkbuf_leaf_516``, ``_518`` and
``_519``) at the hub's south end, which the tree reached through a 1.3 mm
branch: ``clkbuf_7_0__f`` at y = 1,659 um, the wire buffer ``wire15764``
at y = 1,108 um, and the leaves at y = 333 to 609 um. They reached their
clock at 3.57 to 3.60 ns.

The eighth round (``flow/ldpc_pool/eco_port_clock.tcl``, settings
``eco8.mk``, flow of commit b61e964) moves a forwarded clock's port
registers whose clock arrives over 0.15 ns after the port registers' mean
to a branch of their own. The branch starts on the clock net into the gate
that most on-time port registers sit behind, so that it shares their path
up to the gate, and ends in one leaf buffer for each old leaf. Between the
two, the round adds ``sg13g2_buf_8`` cells one at a time until the moved
registers' mean passes the on-time registers' mean, and keeps the length
that comes nearest it. It then repairs hold and routes the changed nets as
every round does:

.. code-block:: text

   eco_port_clock.tcl: llr_clk: 209 port registers, mean 3.251 ns, 0 over 0.15 ns after it
   eco_port_clock.tcl: dec_clk: 81 port registers, mean 3.232 ns, 10 over 0.15 ns after it
   eco_port_clock.tcl: dec_clk: a branch of 7 chain and 3 leaf buffers (sg13g2_buf_8), the moved registers' mean +0.011 ns from the on-time mean (3.193 ns)

The round took 9 min with its extraction, inserted one hold buffer (at
``u_dec_port/store_q[139]``'s scan input, +0.021 ns before), and routed
933 nets again to 0 violations. The new nets have no extracted wires in the
round. On the final stage's extraction the moved registers reach their
clock at 3.333 to 3.336 ns and the data registers at 3.202 to 3.221 ns, so
all 81 lie within 0.134 ns.

The round's first form hung all 10 registers on one buffer at the end of
the chain. Its top's sign-off run failed the fanout check (10 against at
most 8 at ``eco_port_dec_clk_7/X``, every mode and corner) and was stopped
during DRC. The form committed ends in one leaf buffer for each old leaf.

7 Sign-off run of the eight-round top
=====================================

``make pool-final`` redid the eighth round, the strap, final and GDS stages
(9 min), and the top's sign-off run (``signoff run signoff/ldpc_pool.toml
-j 11``, 34 min) ended with no failing check:

.. code-block:: text

   SIGNOFF OPEN ldpc_pool (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults
   figures: bench_cycles_per_codeword=1100 bench_cycles_per_iteration=617 bench_cycles=34386 synth_cells=29852 die_area_um2=2.0213e+07 core_area_um2=2.0085e+07 cell_area_um2=7.151e+05 wire_length_um=2.8393e+06 power_mw=324.83 period_ns=40 setup_slack_ns=0.15924 hold_slack_ns=0.053101 timed_endpoints=37067 exceptions=21 excepted_endpoints=850 max_delays_ns=98.333

==================================  ==============================================  ==============
Check                               Figure                                          Limit
==================================  ==============================================  ==============
Bench, gatesim                      every run but the channel run, RTL and both     --
                                    netlists from every start
Crossings                           12 of 12 entries                                --
Setup and hold, every mode and      +0.159 / +0.053 ns (setup inside ``u_intake``,  0 ns
corner                              func, slow; hold at ``llr_data[15]``, bypass,
                                    fast)
Port skew, ``clk_core``, slow       0.292 ns (the core reset synchronizer's         0.5 ns
                                    ``stage2``)
Electrical (fanout, slew, cap)      28 of 28                                        --
Clock slew, typical                 91.6 ps                                         150 ps
Antenna                             0 nets                                          --
IR drop, VDD / VSS                  0.129% / 0.139%                                 1.5%
IR drop, PLL supply                 0.017%                                          1.5%
Power, workload, typical            324.8 mW                                        --
DRC, LVS, routing                   0, clean, pass                                  --
Die area (goal)                     20,213,340 um2                                  21,685,650 um2
==================================  ==============================================  ==============

Against the seven-round top, hold slack is 0.0005 ns less, the port skew
0.051 ns less (its worst register is no longer ``u_dec_port/store_read_q[0]``),
cell area 250 um2 more and power 0.1 mW more. The open items are the same
pending rows as in section 4.

8 Own checks on the eight-round top
===================================

After the eighth round ``make -k gates-scan-pool gates-xprop-pool
gates-scan-fault-pool gates-xprop-fault-pool handoff`` ran beside the
top's sign-off run, and ``make handoff-check check-partitions`` and ``make
-k check-flat-timing check-insertion check-clock-slew
check-forwarded-clocks check-ir CHECK_JOBS=6`` (19 min) after it. The
engine and the placed top did not change, so their checks of section 5
(floorplan and its fault plans, engine scan and four-state, engine
abstract) and the proofs on the RTL were not run again. Each check that
passed also failed on its bad input as planted.

==========================  ==============================================  =====================
Check                       Figure                                          Result
==========================  ==============================================  =====================
Flat timing                 +0.1592 ns setup (func, slow), +0.0528 ns hold  pass
                            (bypass, fast)
Insertion                   4.240 ns inside ``u_engine0``                   pass (at most 4.8 ns)
Forwarded clocks, slow      ``llr_clk`` -0.119, ``dec_clk`` +0.174 ns from  pass (0.3 ns)
                            their port registers' means; every port
                            register within 0.105 ns of its mean (worst
                            ``u_dec_port/store_read_q[2]``)
Forwarded clocks, fast      ``llr_clk`` -0.019, ``dec_clk`` +0.133 ns;      pass (0.3 ns)
                            every port register within 0.059 ns
IR shares                   top VDD 0.129%, VSS 0.139%, PLL supply 0.017%   pass
Partitions                  engine fill 51.7%; channels, keep-out and       pass
                            notch as before
Scan shift, four-state      every chain of the top                          pass
Hand-off views, notch       ``make handoff`` and ``handoff-check``          pass
Clock slew                  no SDC clock path limit, nothing measured       skip
==========================  ==============================================  =====================

Through the engine views every engine pin checked against a clock reads
within 0.009 ns of flat timing, as on the seven-round top (pins under a
path delay, ``rst_n``, up to 2.6 ns, not examined).

9 Open and noticed
==================

- The eighth round mends the decoded port's late registers after routing.
  The clock tree stage still hangs them on the general tree, so a new top
  from its clock tree stage will need the round again; the round acts only
  on registers over 0.15 ns late and does nothing on a top without them.
- The eighth round's chain of 7 buffers and 3 leaves copies the gated path's
  delay with buffers alone, so the moved registers' place against the port
  registers' mean moves with the corner: +0.105 ns at slow and +0.046 ns at
  fast (midway, func), both inside the 0.3 ns.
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
