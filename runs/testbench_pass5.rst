.. testbench_pass5.rst : testbench, mutant survivors, reset sweeps, lane latency

===============================================================
Testbench, fifth pass: survivors, reset sweeps and lane latency
===============================================================

This pass changed the top-level testbench and its run lists, and added a lane
latency bench and a set of formal equivalence runs under ``tests/unit``. No
RTL file changed. The RTL and the sign-off configurations are those of the
top's fourth-pass sign-off (commit 4942e32). Simulations ran with Verilator
5.046, formal runs with Yosys 0.69, SymbiYosys and smtbmc on z3.

1. Testbench changes
====================

The testbench has twelve runs, which is the sign-off command's limit. The
table lists what changed.

==========================================  =====================================================================
Run                                         Change
==========================================  =====================================================================
``+test=channel`` (new)                     Six all-zero codewords through a channel made by the testbench itself
                                            (a 32-bit xorshift per bit, seed, gain and spread per codeword), each
                                            sent alone onto an idle pool so that it runs on ``u_engine0``, then the
                                            six back to back. Expected: data 0, pass 1, the model's iteration count
``+test=resets +seed=4`` and random start   The run now starts every register and memory of the RTL at random
                                            (``+verilator+rand+reset+2 +verilator+seed+4``) and ends with four
                                            sweeps over the clock crossings and a ring frame from the first edge
                                            after a ring reset (section 3)
``power_up`` (every run)                    Judges ``llr_ready`` and ``dec_valid`` in reset only once the core clock
                                            has run in reset. In func mode the PLL is held while both resets are
                                            low, so with random registers the check waits for two core edges after
                                            the release, while the core is still held for the lock
``ring_frame``                              Takes the value of ``FRAME_ERR`` to shift back on a read, so that a read
                                            can also clear the flag
==========================================  =====================================================================

The channel codewords were chosen with ``tests/unit/top/gen_channel.py``,
which rebuilds the testbench's channel, decodes it with the reference model
and prints the table that the testbench holds. It also runs two copies of the
model's decode loop with one bit of one expression changed, as the two
catchable survivors change the engine, and lists the seeds at which the
result moves.

=====================  ==========  ========================  ======================
Seed, gain, spread     Model       Decision sum bit 0        Lookup pair 8 valid
=====================  ==========  ========================  ======================
53, 12, 14             1           2                         1
56, 12, 14             2           1                         2
35, 10, 12             2           3                         2
115, 12, 14            1           1                         2
113, 10, 12            2           2                         3
110, 8, 10             2           2                         3
=====================  ==========  ========================  ======================

2. Mutant survivors
===================

2.1 Effect at the pins
----------------------

The fourth-pass sign-off runs left three survivors at the engine level and
six at the top. Each was rebuilt by hand in a copy of the RTL outside the
repository and run with the sign-off command's Verilator build (the command
lines of its mutant bench logs), against the real RTL. The table gives what
each changes and what was found.

====  ========  ===========================================  ======================================================
No.   Level     Change                                       Effect and outcome
====  ========  ===========================================  ======================================================
23    engine    ``decision.sv:62``, ``total[0]`` inverted    Sums 2k and 2k + 1 swap order, so a parity symbol of
                in block 2                                   block 2 can be decided wrongly and the syndrome fails.
                                                             ``test=channel`` fails on the copy (seed 53: iteration
                                                             2 seen, 1 expected) and passes on the RTL. Caught
30    top       ``ldpc_pkg.sv:204``, pair 8 always valid in  A message with at most 8 valid pairs that holds symbol
                the lookup of ``u_engine0`` block 3 vnu      0 makes the lookup of 0 return 31. ``test=channel``
                                                             fails on the copy (seed 115: 2 seen, 1 expected) and
                                                             passes on the RTL. Caught
21    engine    ``engine_ctrl.sv:420``, take without         Differs only on a grant during a burst. The reorder
                ``!sending``                                 buffer grants again only after the last word of a burst
                                                             (interface, section 4.3; specification, section 9.1,
                                                             rule 7). Equivalent, section 2.2
104   engine    ``engine_ctrl.sv:381``, message write also   Writes word 1 of the second message in phase 0, the
                in phase 0                                   word that phase 8 writes again from the same message.
                                                             Equivalent, section 2.2
0     top       ``engine_ctrl.sv:381``, message write        Writes layer 0 words in the first four slots of a
                without ``run && stage_valid[4]``            decode, which iteration 1 writes again before any
                (``u_engine1``)                              layer 1 check reads them. Equivalent, section 2.2
12    top       ``ldpc_engine.sv:60``, ``in_valid_q`` never  Shows only in reset, as an intrinsic write of word 0
                reset (``u_engine2``)                        of buffer 0, the first word of the next stream.
                                                             Equivalent, section 2.2
28    top       ``engine_ctrl.sv:106``, an abort sets bit 3  The tag of buffer 1 is taken only after a complete
                of buffer 1's tag (``u_engine1``)            stream into buffer 1 has written it again.
                                                             Equivalent, section 2.2
95    top       ``ecn.sv:138``, candidate registers of       Differs only in the first slot of a decode, whose lists
                output node 3 clocked outside ``run``        no check in write-back uses. Equivalent, section 2.2
                (``u_engine2``)
112   top       ``vnu.sv:29``, insertion also in phase 0     Phase 1 overwrites the extra insertion before the slot
                (``u_engine0`` block 1)                      edge takes the list. Equivalent by that argument; its
                                                             induction is open, section 2.2
====  ========  ===========================================  ======================================================

The seven copies that are equivalent also pass all twelve runs of the
testbench.

2.2 Equivalence runs
--------------------

No test at the pins can catch the last seven, so each was run as a miter of
the original unit against a copy with the same change (``tests/unit/formal``,
``run.sh``). ``mutate.py`` writes renamed copies of the units into the build
folder, with probe ports on internal registers and with the RTL's own
assertions switched off, since some inputs are free here. Each run is a
base case from reset to the given depth, then temporal induction of the
same depth. The harnesses state the environment that the specification
gives as assumptions and the reasons as invariants, which the induction
proves in every run but ``insert``. Every harness was also run against a faulty copy, with
which it fails.

=========================  ==================================  ==================================================  ===========  ================
Run                        Unit                                Environment                                         Base case    Induction
=========================  ==================================  ==================================================  ===========  ================
``take`` (21)              engine_ctrl and its grant register  One grant, with ``out_req``, until ``out_last``       24, pass     24, PASSED
``wphase`` (104)           engine_ctrl                         Reset in the first cycle only                       4, pass      4, PASSED
``wrun`` (0)               engine_ctrl, one word followed      Reset in the first cycle only                       4, pass      4, PASSED
``valid`` (12)             input registers and engine_ctrl     No word in reset                                    8, pass      8, PASSED
``tag`` (28)               engine_ctrl                         Two credits, streams only against one               20, pass     20, PASSED
``hold`` (95)              engine_ctrl, output node 3 and the  Reset in the first cycle only                       6, pass      6, PASSED
                           block 3 decision unit, cut
``insert`` (112)           block 1 vnu, cut                    The slot sequence of engine_ctrl, which             2, pass      not finished
                                                               ``wphase`` and ``wrun`` prove
=========================  ==================================  ==================================================  ===========  ================

The faulty copies and the first check that fails on each are listed below.

=========================  =============================================================  ==========================
Run                        Faulty copy                                                    Fails at
=========================  =============================================================  ==========================
``take``, ``tag``          ``credit_next`` inverted                                       Same outputs, step 1
``tag``, credits free      The mutant, with streams not limited by credits                Credit count invariant
``wphase``, ``wrun``       Message write in phases 1 to 13 without ``run``                Extra-write claims
``valid``                  Valid register loaded from ``in_valid`` or ``in_last``         Same valid out of reset
``hold``                   ECN stream positions stepped outside ``run``                   Same positions, step 1
``insert``                 Sum register loaded outside ``run``                            Same sum, step 1
=========================  =============================================================  ==========================

Points that the runs rest on, and their limits, are given here.

- ``hold`` and ``insert`` cut the logic upstream of the mutated register:
  the stream heads and compare-select of the ECN, the sum and divided symbol
  of the decision unit, and the sum and multiplied symbol of the vnu become
  inputs shared by both copies. None of that logic depends on the mutated
  signal, and free inputs take every value it can. Without the cuts the
  induction of ``hold`` had not finished after 23 minutes and was stopped.
- The induction of ``insert`` did not finish. With the cut and depth 2 it
  ran 30 minutes on z3 (and 12 minutes on yices, tried once as a check of
  the solver) and was stopped, so mutant 112 rests on the argument of
  section 2.1, on the base case and on the testbench runs with the copy.
  Depths 3 and 6 did not finish either. The harness states the slot
  sequence as its environment: phase counts 0 to 17 while ``run`` is high,
  and ``run`` rises and falls only in phase 0. The schedule invariants of
  ``wphase`` and ``wrun`` prove that sequence for engine_ctrl.
- ``wrun`` follows one word of the message store. It proves that a word an
  extra write has hit is not read in layer 0 before its layer 0 check writes
  it again, which that check does in the first iteration at least 8 slots
  before its reader (specification, section 2.3).
- ``valid`` models the lane's valid as low while the engine is in reset,
  because the lane takes the same core reset. It shows that the extra write
  goes to word 0 of buffer 0 only. That the next stream writes that word
  before any decode reads it follows from the stream rules (interface,
  section 4.1) and was not proved.
- ``take`` and ``tag`` allow a reset at any cycle. The other runs reset only
  in the first cycle.
- ``take`` assumes the reorder buffer's grant rule at the engine's pins,
  which the lanes only delay. That the pool keeps the rule is checked by the
  Murphi models (specification, section 9.2), not by this run.

3. Resets against the requirements
==================================

The reset requirements ask for each reset alone in mid-traffic, an access
in the first cycle after each reset ends, each reset at its minimum length
alone and together, a random start state, and resets in each cycle of a
transfer between the ring and core clocks. The table maps each item to the runs that
cover it.

==============================  ==========================================  ======================================================
Item                            Runs                                        Checks
==============================  ==========================================  ======================================================
``core_rst_n`` alone in         ``core_reset``, ``resets`` (core steps),    ``llr_ready`` and ``dec_valid`` low in reset, the
mid-traffic                     the core sweeps (new)                       probe decoded, ring fields and ``FRAME_ERR`` kept, no
                                                                            frame error from the cut codeword
``ring_rst_n`` alone in         ``ring_reset`` (func, bypass), ``resets``   Func: core down with the PLL, reset values read,
mid-traffic                     (ring steps), ring sweep in bypass (new)    relock. Bypass: every codeword decoded, ``llr_ready``
                                                                            never low within a codeword, cap back to 20
``PLL_RST`` in mid-traffic      ``pll_reset``, ``bypass``                   Func: core reset at the update. Bypass: nothing lost
Access in the first cycle,      ``core_reset``, ``resets``, ``pll_reset``   The probe's first beat is offered in every cycle from
core                                                                        the release and is taken when ``llr_ready`` rises
Access in the first cycle,      ``resets`` (new)                            A write frame from the first rising ``ring_clk`` edge
ring                                                                        after ``ring_rst_n`` rises shifts out the reset
                                                                            values and is taken
Minimum length, alone and       ``core_reset``, ``ring_reset``, ``resets``  4 core cycles and 4 ``ring_clk`` cycles, ring, core
together                                                                    and both
Random start state              ``resets`` (new plusargs)                   The whole run, from power-up, with random registers
                                                                            and memories. Six more seeds of this run and one of
                                                                            every other run also pass (hand build, not listed)
Each cycle of a transfer        ``resets`` sweeps (new)                     Core reset in each of 36 core cycles of a cap exchange;
                                                                            ring reset (bypass) and both resets (bypass) at 30
                                                                            offsets 10 ns apart; core reset in each of 36 cycles
                                                                            after a frame error, with a control reset that must
                                                                            set no flag
==============================  ==========================================  ======================================================

The sweeps found no miss. ``llr_ready`` came back within 220 ns of a core
reset and within 400 ns of both resets. A frame error reaches ``FRAME_ERR``
when the core reset comes 16 or more core cycles after its beat and is lost
when it comes earlier, with a single change between the two. Each check was
seen to fail on a faulty copy of the RTL (the frame error crossing not
cleared by the core reset, bypass taking the core reset from the PLL, the
frame logic held in ring reset).

The following are not covered. In the sweeps at both resets the core reset
lasts five core cycles, because both are held for four ``ring_clk`` cycles.
The ring and both sweeps run in bypass only, because in func mode a ring
reset stops the core clock for the PLL lock, and the twelve steps of
``resets`` cover func mode at one-cycle spacing. No sweep puts a ring reset
in each cycle of the frame error crossing, because the specification does
not say what the flag shows for an error in flight during a ring reset.
Gate-level starts from random states are the sign-off command's gate
simulation, which this pass did not run.

4. Lane latency
===============

``tests/unit/top/latency_tb.sv`` (run by ``latency.sh``) sends eight short
codewords through the RTL pool and follows each word through the lanes. A
count is the number of rising core edges from the one that loads the
launching register to the one that captures the word at the far end. The
bench fails above 4 and was seen to fail with ``u_lane0`` at four stages.
It reads signals inside the design, so it is not part of the sign-off
testbench, whose rules exclude that.

The counts per engine are listed below.

==============  ===========  ====================  ====================  ====================
Engine          Lane stages  Dispatch to input     Dispatch to           Result to reorder
                             register              intrinsic SRAM        buffer SRAM
==============  ===========  ====================  ====================  ====================
``u_engine0``   3            4                     5                     4
``u_engine1``   2            3                     4                     3
``u_engine2``   2            3                     4                     3
``u_engine3``   1            2                     3                     2
==============  ===========  ====================  ====================  ====================

Across the notch both paths take 4 cycles to ``u_engine0``, as the
specification derives (section 8). The intrinsic SRAM takes a word one edge
after the engine's input register, so counted to the SRAM the dispatch path
to ``u_engine0`` is 5.

5. Sign-off runs
================

Every run had its own ``--out`` folder, and the final runs came after the
last change to the testbench. The commands were these::

    signoff run signoff/ldpc_pool.toml --only bench -j 2 --out .../so_pool_bench
    signoff run signoff/ldpc_engine.toml --only bench -j 2 --out .../so_engine_bench
    signoff run signoff/ldpc_engine.toml --only mutants -j 2 --out .../so_engine_mutants
    signoff run signoff/ldpc_pool.toml --only mutants -j 2 --out .../so_pool_mutants

The key lines are these::

    PASS  bench        17 of 17 items passed, 82 s            (pool)
    PASS  bench        15 of 15 items passed, 75 s            (engine)
    PASS  mutants      2 of 2 items passed, 386 s             (engine)
      all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
      control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 1555 s            (pool)
      all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
      control pass 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The command drew the same mutants as in the fourth pass at both levels (50
at the engine, 54 at the top). The table compares the two passes.

==========================  ===============  ===============
Figure                      Fourth pass      This pass
==========================  ===============  ===============
Engine, all                 28 of 30         29 of 30
Engine, control             19 of 20         19 of 20
Top, all                    26 of 30         27 of 30
Top, control                18 of 20         18 of 20
RTL simulation, top (s)     9.3              10.6
RTL simulation, engine (s)  8.3              9.2
==========================  ===============  ===============

The bench figures did not move (1,506 cycles per codeword, 793 per
iteration, 45,635 cycles). The channel run is the first to fail for
mutants 2, 4, 20, 23 and 24 at the engine and 25 and 30 at the top, of
which only 23 and 30 had survived before. The survivors left are 21 and
104 at the engine and 0, 12, 28, 95 and 112 at the top. All but 112 are
proved equivalent in section 2.2, and 112 rests on the argument given
there. The command still lists them as survivors, because its own proof
did not decide them.

6. Not run
==========

The full sign-off runs, coverage and gate simulation were not run in this
pass. The sign-off runs used two cores, so that one was left for the
formal runs. The induction of ``insert`` is open (section 2.2).
