.. flow_eco1.rst : functional ECO 1 on release 1.0's top, release 1.1

===============================================================
ECO 1: two lane stages to ``u_engine0``, release 1.1
===============================================================

Every figure here comes from the ECO's flow logs in
``build/ldpc_pool_eco1``, the sign-off command's run of the
``ldpc_pool-eco1`` configuration and the project's own checks on it. The
RTL is the frozen one (commit 21ca55f) with the ECO's patch applied to a
copy, the engine is the fifth pass's, and the start is release 1.0's final
top (the seventh pass's). No stage of release 1.0 was redone.

1. Change
=========

Release 1.0 took 5 core cycles from the dispatcher's output register to
``u_engine0``'s intrinsic SRAM write, against at most 4. The patch takes
``u_lane0`` from three stages to two. The specification's section 10 gives
the hops of release 1.0's lane from its placed registers: the placer had put
each direction's stages together at the far end of its long hop, so the
middle stage joins two short hops (at most 714 and 607 um) and the long hops
(2,387 and 2,306 um, +5.30 and +3.53 ns at slow) stay the longest. The
middle stage goes, no kept register moves, and the kept registers keep the
names that the patched RTL's synthesis gives them.

The ECO is three rounds on the routed database, each as the release's
timing rounds (``eco.tcl``) on the parasitics that the stage before
extracted. In the first round (``eco_lane.tcl``) the setup sizing is
replaced by the edit and by a move of ``dec_clk``'s port buffer up its
clock tree; hold is repaired, the new cells are legalized with every other
cell locked, and the touched nets are routed again. The second round is a
timing round that sizes only failing paths. The third round
(``eco_dec_clk.tcl``) replaces ``dec_clk``'s port buffer by one beside its
new tap, after the first round's move had gained 6 ps (section 5). The
final stage and the GDS follow as in the release.

2. Rounds
=========

The first round's own lines give the edit:

.. code-block:: text

   eco_lane.tcl: dec_clk at 3.434 ns, 0.280 after its 81 port registers' mean (3.154)
   eco_lane.tcl: dec_clk from clknet_5_0_0_net17473 (driver clkbuf_5_0_0_net17473, 1846 um): 0.044 ns after the mean
   eco_lane.tcl: dec_clk from clknet_3_0_0_net17473 (driver clkbuf_3_0_0_net17473, 2337 um): -0.177 ns after the mean
   eco_lane.tcl: dec_clk's buffer output17489 hangs on clknet_5_0_0_net17473, 0.044 ns after the mean as estimated
   eco_lane.tcl: 150 registers, 2 clock gates and 53 clock buffers of the middle stage
   eco_lane.tcl: 148 functional loads joined to the data nets, 250 scan loads to the scan nets
   eco_lane.tcl: 27 cells left with no load removed
   eco_lane.tcl: 232 cells removed, listed in build/ldpc_pool_eco1/eco_removed.txt
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco.tcl: 194 cells new, resized or moved, 232 removed, 1387 nets to route again
   [INFO GRT-0015] Inserted 3 diodes.

The scan-load count counts a scan input again each time it moves along a
run of removed registers (150 distinct scan loads). The 27 cells swept were
the five feeds of the removed gates, 16 tie cells of the word registers'
resets and six scan-enable fanout buffers. A first try of the round moved a
scan input past three delay cells where a removed register's scan and data
inputs were on one net, and swept them; the script was corrected before the
round that was kept (design review, E2).

The table gives each round's figures. The slack is the round's own, on the
parasitics of the stage before with the changed nets estimated.

===================  ============  ============  ============  ============  ============
Round                Setup before  Hold before   Hold buffers  Nets routed   Setup, hold
                                                               again         after
===================  ============  ============  ============  ============  ============
``eco`` (edit)       +0.07 ns      +0.05 ns      14            1,387         +0.07, +0.05
``eco2`` (timing)    +0.07 ns      +0.02 ns      4             903           +0.07, +0.05
``eco3`` (dec_clk)   +0.07 ns      +0.05 ns      0             886           +0.07, +0.05
===================  ============  ============  ============  ============  ============

The second round found no setup violation and sized nothing. Detailed
routing cleared every violation in each round (2,129 in the first iteration
of the first round), and antenna repair put in three diodes in the first
round and one in the second. The final stage's own report reads -0.21 ns into the decoded
port's registers from ``dec_ready``, because that stage reads the SDC before
the parasitics and the port budgets' reference register is then chosen on
arrivals without wires (3.64 ns of latency on the input delay). The
sign-off command reads +0.067 ns on the same path group.

Scan chain 8 holds 5,543 registers after the ECO (5,693 before), in release
1.0's order less the removed ones, as a trace of the first round's database
and the scan shift simulation of the final netlist both show.

3. Sign-off
===========

``signoff run signoff/ldpc_pool-eco1.toml -j 8 --record`` passed on the
layout of all three rounds:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 116 s
   PASS  electrical   28 of 28 items passed, 148 s
   PASS  slack        60 of 60 items passed, 149 s
   PASS  frozen       6 of 6 items passed, 181 s
           note: placement: frozen.except allows 233 changes
   PASS  clocks       21 of 21 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 2277 s
   SIGNOFF PASS ldpc_pool-eco1: 31 passed; not applicable: rebuilt, faults, record

A full run on the layout of the first two rounds had passed as well (31
checks, +0.067 / +0.050 ns, 232 cells removed); its figures were replaced in
``runs/signoff.csv`` by this run's. The release run on the final layout
(``signoff run signoff/ldpc_pool-eco1.toml --release``) passed too, its
record check included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 959 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ldpc_pool-eco1: 32 passed; not applicable: rebuilt, faults

The kit's extra DRC rules ran in the full run and passed.

Equivalence proved all 5,634 registers' next states, clocks and resets, 76
outputs and 638 macro inputs equal to the patched RTL's synthesis, in
functional mode. The RTL check proved 5,763 of 5,764 registers against the
patched RTL, the last (``u_intake.kept_q[130]``) resting on 64 random runs
of 20,000 cycles as in release 1.0. The frozen check was also run once with
one removed buffer left out of the exceptions, on the first round's
database, and failed on it.

4. Before and after
===================

The table compares release 1.0's final top (seventh pass's sign-off run and
own checks) with the ECO's. Figures are the sign-off command's at the worst
mode and corner, unless the row names an own check.

===================================  ===================  ===================
Figure                               Release 1.0          ECO 1 (release 1.1)
===================================  ===================  ===================
Cells removed                        --                   233
Cells added                          --                   19 (hold buffers, diodes,
                                                          port buffer)
Cells resized or moved               --                   0
Nets routed again                    --                   1,083
Registers                            5,784                5,634
Cell area                            733,355 um2          722,030 um2
Setup, hold                          +0.068, +0.049 ns    +0.067, +0.052 ns
Flat setup, hold (own check)         +0.0677, +0.0446 ns  +0.0672, +0.0446 ns
Port skew                            0.403 ns             0.411 ns
Clock slew (typical)                 108 ps               109 ps
Insertion (own check)                4.308 ns             4.309 ns
IR drop                              0.185%               0.185%
Power                                301.7 mW             301.5 mW
Dispatch to ``u_engine0``: input     4, 5, 4              3, 4, 3
register, intrinsic SRAM, result
``dec_clk`` after its port           0.267 ns             0.101 ns
registers' mean (slow)
``llr_clk`` after its port           0.091 ns             0.067 ns
registers' mean (slow)
Scan chain 8                         5,693 registers      5,543 registers
Mutants, all and control             27 of 30, 18 of 20   27 of 30, 19 of 20
===================================  ===================  ===================

The control mutants' 19 of 20 comes from a different draw on the patched
copy (one mutant now falls in a place that the bench catches), not from a
better bench. The four survivors are release 1.0's.

5. ``dec_clk``
==============

The first round hung ``dec_clk``'s port buffer one level higher, on
``clknet_5_0_0_net17473``, which its estimate put 0.044 ns after the port
registers' mean. The forwarded-clock check read 0.261 ns on that layout,
against 0.267 ns in release 1.0, so the move gained 6 ps. The estimate
scaled the wire delay of the old 1.3 mm branch by length and kept the port
buffer's delay. On the extraction the new 1.75 mm branch, routed mostly on
Metal4, took 0.244 ns and gave the buffer an input slew of 0.48 ns at slow,
which made the buffer take 0.266 ns against 0.182 ns. The branch also loaded
the higher net, so the leaf that held the buffer before saw the clock 0.140
ns later at its input and drove its registers 0.183 ns later than in
release 1.0.

The third round therefore put a new ``sg13g2_buf_16`` beside the driver of
``clknet_5_0_0_net17473`` and removed the old buffer, so that the net keeps
a short branch and the buffer drives the long wire to the pin. A session on
the final database reads, late at slow, the tap at 2.914 ns, the buffer's
input at 2.932 ns (slew 0.124 ns) and its output at 3.104 ns, the pin at
3.262 ns (slew 0.323 ns) and the old leaf's output at 3.207 ns, 0.023 ns
after release 1.0's. The table gives the forwarded-clock check's figures
(func, midway between early and late, against the mean of the clock's own
port registers and against the budgets' mean).

===========  ===============  ==========  ==============  ===============
Clock        Corner           Release     ECO 1, own      ECO 1,
                              1.0, own    registers       budgets
===========  ===============  ==========  ==============  ===============
``dec_clk``  slow_1p08V_125C  +0.267 ns   +0.101 ns       -0.010 ns
``dec_clk``  fast_1p32V_m40C  +0.178 ns   +0.113 ns       +0.042 ns
``llr_clk``  slow_1p08V_125C  +0.091 ns   +0.067 ns       +0.017 ns
``llr_clk``  fast_1p32V_m40C  +0.063 ns   +0.050 ns       +0.021 ns
===========  ===============  ==========  ==============  ===============

``dec_clk`` now has 199 ps of margin against 300 ps. ``llr_clk`` was not
changed; its figures moved with the rest of the tree.

6. Own checks
=============

The project's own checks ran on the ECO's layout and passed, each also
failing on its bad input: flat timing in every mode at both corners
(+0.0672 / +0.0446 ns), insertion (4.309 ns, inside ``u_engine0``), the
partition check (fill 51.8%, channels, notch and PLL keep-out), clock slew
(not measured, since no SDC limits it), forwarded clocks (table above),
scan shift through every chain (chain 8 of 5,543 registers and chain 9 of
79 at the top, and the engines' eight), the four-state simulation, the
engine abstract, the lock and reset proofs and the notch check of the
hand-off views, which ``make handoff`` now builds from the ECO's database.
The worst flat hold across ``u_engine0``'s edge is +0.076 ns at fast in
every mode, into ``in_data[22]`` from the kept last stage, where the
engine's view reads 0.050 ns more. Across every engine edge it is +0.059 ns
(``u_engine1``'s scan input), and setup +0.726 ns.

7. Repeatability
================

The ECO was built a second time from the committed scripts, into a scratch
build folder that took release 1.0's top and engine as they were (``make
eco1-final FLOW_BUILD=...``, with release 1.0's final database held as
built). The first round removed the same 232 cells, and the final netlist,
the DEF and the ECO's synthesis came out byte-equal to the working build's.
The parasitics differ only in their date lines, and ``strmcmp`` found the two
GDS files equal.

8. Clean-checkout build
=======================

``make signoff`` ran in a clean clone of commit 117730d (the flow of
6c3d4ba, the release's commit; the later commits change only records), with
an empty build folder, and was not advanced while it ran. It rebuilt release
1.0's engine and top, laid the ECO's three rounds on that top, ran the
sign-off command on the engine, on ``ldpc_pool`` and on ``ldpc_pool-eco1``,
then the own checks on the ECO's layout, and ended with exit status 0 after
257 minutes. The times of its steps are listed below.

=============================================  ===========
Step                                           Done at
=============================================  ===========
Start                                          09:55
Engine views (synthesis to views)              10:33
Engine sign-off run                            11:09
Top routed                                     11:32
Top final stage and GDS                        12:08
ECO's rounds, final stage and GDS              12:38
Hand-off views, top sign-off run               12:45
ECO's sign-off run                             13:26
Own checks, end of ``make signoff``            14:12
=============================================  ===========

::

   SIGNOFF PASS ldpc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldpc_pool: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ldpc_pool-eco1: 32 passed; not applicable: rebuilt, faults

Each run's record check passed against ``runs/signoff.csv``, so its figures
equal the working build's (``ldpc_pool-eco1``: +0.067202 / +0.052098 ns,
301.49 mW, 29,326 cells after synthesis). The engine's netlist, DEF, LEF and
three Liberty views, release 1.0's final netlist and DEF, the ECO's first two
round databases and its final netlist and DEF came out byte-equal to the
working build's; both syntheses differ only in the source paths of their
attributes, the ECO's parasitics only in their dates, and ``strmcmp`` found
release 1.0's and the ECO's GDS equal to the working build's. Of the hand-off
views, the LEF, netlist, SDCs and slow and fast Liberty views are byte-equal
and the GDS equal by ``strmcmp``; the typical Liberty view differs in one
row of the ``dec_clk`` self-arc (0.46 ps), and the parasitics and the
generated README in their dates and checkout.

The own checks passed on the clean build's ECO layout, each also failing on
its planted bad input: flat timing (+0.0672 / +0.0446 ns), insertion
(4.309 ns), partitions, IR shares, clock slew (not measured, no SDC limit),
forwarded clocks (``llr_clk`` 0.067 ns, ``dec_clk`` 0.101 ns), scan shift
through every chain, the four-state simulation, the engine abstract, the
lock and reset proofs and the notch check of the hand-off views. A clean
clone of b9d8783 passed ``.ci/run`` with an empty HOME in 16 min 31 s beside
it.

9. Not done
===========

The lane bench never dispatches to an engine in the cycle its credit
returns; the credit return bench, written afterwards, does so twice on every
engine on both RTLs (testbench record of ECO 1, section 4).
