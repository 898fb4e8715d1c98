.. ==============================================================================
.. testbench_eco1.rst : lane latency and function checks of ECO 1
.. ==============================================================================

==================================================
Testbench, ECO 1: lane latency and function checks
==================================================

ECO 1 takes ``u_lane0`` from three register stages to two, so that dispatch
reaches the intrinsic store of ``u_engine0`` within its latency limit
(specification, section 10). The RTL under test is a copy of the frozen RTL with the ECO's
patch applied (``make eco1-rtl``), and the sign-off configuration is
``ldpc_pool-eco1``. The frozen RTL did not change. Simulations ran with
Verilator 5.046 and the sign-off command 1.6d, on at most four threads.

1. Lane latency
===============

1.1 Bench changes
-----------------

The lane latency bench (``tests/unit/top/latency_tb.sv``, run by
``tests/unit/top/latency.sh``) counts rising core edges from the edge that
loads the launching register to the edge that captures the word at the far
end. Every count is held to the limit of 4 core cycles. The changes are
listed below.

===================================  ==========================================================
Item                                 Change
===================================  ==========================================================
Count to the intrinsic SRAM          Judged against the limit for every word, as the other two
                                     counts are. It was printed and not judged before, so the
                                     bench passed on the frozen RTL with 5 cycles to ``u_engine0``
Word written to the intrinsic SRAM   Compared with the word that the dispatcher launched, and
                                     every launched word must be written
Lane stages                          Read from each lane's ``STAGES`` parameter in the design
                                     under test. The bench held them as constants (3, 2, 2
                                     and 1), which printed 3 for ``u_lane0`` on the patched copy
Misses                               One line for each engine and count over the limit, printed
                                     after the counts and past the cap of 20 error lines
Exit status                          ``latency.sh`` returns 0 only when the last line is
                                     ``BENCH PASS``, and keeps the output in ``run.log`` of its
                                     build folder
===================================  ==========================================================

Two make targets run the bench. ``make eco1-latency`` runs it on the
patched copy (build folder ``build/eco1/latency``) and must pass.
``make eco1-latency-frozen`` runs it on the frozen RTL (``build/eco1/latency_frozen``)
and passes only when the bench fails there and prints the miss of
``u_engine0``'s count to the intrinsic SRAM.

1.2 Counts
----------

The counts of both runs are given in the table. Every word of a lane took
the same count. Where the two runs differ, an entry gives the frozen RTL's
count first and the patched copy's second.

==============  ===========  ====================  ====================  ====================
Engine          Lane stages  Dispatch to input     Dispatch to           Result to reorder
                             register              intrinsic SRAM        buffer SRAM
==============  ===========  ====================  ====================  ====================
``u_engine0``   3 to 2       4 to 3                5 to 4                4 to 3
``u_engine1``   2            3                     4                     3
``u_engine2``   2            3                     4                     3
``u_engine3``   1            2                     3                     2
==============  ===========  ====================  ====================  ====================

The patched copy gives the counts of the specification (section 10.4) and
ends with ``BENCH PASS``. The run carried 726, 484, 484 and 242 words to the
four engines and 15, 10, 10 and 5 result words back. The frozen RTL ends
with ``BENCH FAIL``, and its only misses are those of ``u_engine0``'s
count to the intrinsic SRAM::

    ERROR 3456.667 ns: dispatch to engine 0 took 5 cycles to the intrinsic SRAM, limit 4
    engine 0, lane stages 3: dispatch 4 to 4 cycles to the input register, 5 to 5 to the intrinsic SRAM; result 4 to 4 cycles to the reorder buffer (726, 726 and 15 words)
    engine 0 over the limit: 5 cycles to the intrinsic SRAM, limit 4
    BENCH FAIL

1.3 Faulty copies
-----------------

Besides the frozen RTL, the bench was run on two faulty copies of the RTL
outside the repository, and the recipe of ``make eco1-latency-frozen`` was
run on the patched copy. Each failed as the table shows.

==========================================  ==============================================================
Input                                       Result
==========================================  ==============================================================
``u_lane0`` at four stages                  ``BENCH FAIL``, with ``u_engine0`` over the limit at 5, 6 and
                                            5 cycles
Patched copy, intrinsic SRAM written with   ``BENCH FAIL``, with an error for each word written other
bit 0 of the word inverted                  than launched, and every count within the limit
Recipe of ``eco1-latency-frozen`` on the    Target fails, with ``the bench passed the frozen RTL``
patched copy
==========================================  ==============================================================

2. Function checks
==================

The ECO's configuration was run for its lock, design, bench, mutant and
coverage checks, each in its own output folder::

    signoff run signoff/ldpc_pool-eco1.toml --only lock,design,bench -j 4 --out build/signoff/h_eco1_function
    signoff run signoff/ldpc_pool-eco1.toml --only mutants -j 4 --out build/signoff/h_eco1_mutants
    signoff run signoff/ldpc_pool-eco1.toml --only coverage -j 4 --out build/signoff/h_eco1_coverage

Each ended with ``SIGNOFF PARTIAL ldpc_pool-eco1``, because the other checks
were left out. The key lines are these::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 42 s
    figures: bench_cycles_per_codeword=1506 bench_cycles_per_iteration=793 bench_cycles=45635
    PASS  mutants      2 of 2 items passed, 607 s
      all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
      control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
    PASS  coverage     4 of 4 items passed, 58 s
      lines    100 % (at least 90), 845 of 845 covered
      branches 99.715 % (at least 90), 350 of 351 covered; not engine_ctrl.sv:232 (else)

The lock check found none of its 2 locked files missing or changed, and the
design check found every file that the design names in the patched copy.
The figures of the ECO are set beside those of release 1.0's top sign-off
run of the seventh pass in the table.

===============================  ===============  ===============
Figure                           Release 1.0      ECO 1
===============================  ===============  ===============
Bench runs passed                12 of 12         12 of 12
Cycles per codeword              1,506            1,506
Cycles per iteration             793              793
Bench cycles (workload)          45,635           45,635
Mutants, all                     27 of 30         27 of 30
Mutants, control                 18 of 20         19 of 20
Line coverage                    100%             100%
Branch coverage                  99.715%          99.715%
===============================  ===============  ===============

One cycle less on ``u_lane0`` leaves the workload's figures as they were.
The mutant check set aside 20 mutants by its rule and drew others in their
place, as in release 1.0's run. The survivors are 0, 12 and 28 of the full
draw and 95 of the control draw, the same changes to ``engine_ctrl``,
``ldpc_engine`` and ``ecn`` as in release 1.0's run, which the testbench
record of the fifth pass (section 2.2) shows to be equivalent at the pins.
The control draw's mutant 112 is another change in this run (``vnu.sv``
line 108 in ``u_engine3``, caught by ``test=caps``), and release 1.0's
survivor 112 (``vnu.sv`` line 29) was not drawn. The control figure rose
for that reason, and not because of a change to the testbench. The three
mutants drawn in ``lane_pipe`` were caught, among them ``forward_grant[1]``
of ``u_lane0`` stuck at 1.

3. Continuous integration
=========================

``make ci`` runs ``ci-function-eco1`` after the engine's function checks, on
the same three threads. The target makes the patched copy, runs the lock,
design and bench checks of ``ldpc_pool-eco1`` with ``-j 3`` (output folder
``build/signoff/ci_eco1_function``), then ``eco1-latency`` and
``eco1-latency-frozen``, and the credit return bench's ``eco1-credit``,
``eco1-credit-frozen`` and ``eco1-credit-late`` (section 4). Before the
credit targets were added it took 92 s in the working tree with empty lane
latency build folders and 90 s in a copy of the project outside the
repository with no build folder, where the lock check had nothing to
compare and was N/A; the three credit targets add 1 min 55 s. A clean clone of commit 6c3d4ba passed ``.ci/run``
with an empty HOME in 18 min 16 s, beside the ECO's release sign-off run
and own checks on the same machine. With the credit return bench's three
targets added, a clean clone of b9d8783 passed in 16 min 31 s, beside the
clean-checkout ``make signoff`` (run record of ECO 1, section 8).

4. Credit return bench
======================

The lane latency bench never started a codeword in the cycle that its
engine's credit came back to the dispatcher (none in its twelve runs on
either RTL), so that case rested on the Murphi pipeline model, which holds
lanes of one and two stages only. The credit return bench
(``tests/unit/top/credit_tb.sv``, run by ``tests/unit/top/credit.sh``) makes
it on purpose. It takes the dispatcher's ``in_credit`` input (the last
backward register of each lane) as the credit return, and the cycle in which
a codeword's first beat is accepted as its dispatch, since the engine is
chosen and its credit spent at that beat (specification, section 9.1).
Engines ahead of the target in the choice order are filled with codewords of
five to eight iterations, so that they hold no credit, and the target's next
codeword is raised in exactly the cycle its credit arrives. A second phase
offers every codeword at once to measure the earliest dispatch with every
credit out.

The bench checks every decoded word, iteration count and pass flag against
the vectors, the dispatcher's credit counters against its own model in every
cycle, the engine choice and tag of every stream, ``llr_ready`` in every
cycle, that no stream reaches an engine without a spent credit or into a
third buffer, that every credit pulse reaches the dispatcher, and that every
credit and tag is home at the end. It fails when any engine has no
same-cycle case. The runs are listed in the table (Verilator build on two
threads, build and run together).

=====================  ===================  =====================  ==============  ========================  ======
Target                 RTL                  Lane stages, 0 to 3    Same cycle      Codewords, cycles         Result
=====================  ===================  =====================  ==============  ========================  ======
``eco1-credit``        patched copy         2, 2, 2, 1             2, 2, 2, 2      46, 54,028                PASS
``eco1-credit-frozen`` frozen RTL           3, 2, 2, 1             2, 2, 2, 2      46, 54,036                PASS
``eco1-credit-late``   patched copy,        2, 2, 2, 1             0, 0, 0, 0      63, 72,934                FAIL,
                       ``+late``                                                                             expected
=====================  ===================  =====================  ==============  ========================  ======

On both RTLs the same-cycle codewords of ``u_engine0`` decoded correctly,
and the dispatcher's credit count after that cycle equalled the model's
(one credit spent, one returned). Every target engine still held one credit
in those cycles, so the runs do not show which of the two readings of the
choice the design takes where they would pick different engines. With every credit
out, the first beat was accepted one cycle after the credit's return on
every engine, which is the earliest, because ``llr_ready`` comes from a
register. A credit takes as many cycles from the engine's pulse to the
dispatcher as its lane has stages. The three targets took 1 min 55 s in
all. With ``+late`` no first beat is raised in a credit-return cycle, and
``eco1-credit-late`` passes only if the bench then fails on the count of
``u_engine0``. A copy of the bench that dropped one credit of ``u_engine0``
at the dispatcher, run once outside the repository on the frozen RTL, failed
on the counter, engine choice, engine-side and ``llr_ready`` checks.

The bench places its first beats by reading the dispatcher's credit input
just after the clock edge, which no real source can do; the design sees an
ordinary ``llr_valid``. Its traffic is fixed, with two cases an engine, and
it assumes that the choice reads the credit counts from before the cycle,
which the interface leaves free. It holds no aborted stream, no reset in
mid-run, no ``dec_ready`` stall and no bypass mode. ``make ci`` runs all
three targets in ``ci-function-eco1``.

5. Not run
==========

The faulty copies of section 1.3 were run by hand and are not part of CI.
The layout checks, the gate-level simulation and the full and release
sign-off runs of ``ldpc_pool-eco1`` ran later, on the ECO's layout, and are
given in the run record of ECO 1.
