.. flow_seventh_pass.rst : forwarded clocks, clean-checkout sign-off and release runs

=================================================================
Seventh pass: forwarded clocks, clean-checkout sign-off, release
=================================================================

Every figure here comes from the flow logs in ``build/``, the sign-off
command's runs of this pass and the project's own checks on them. The RTL
is the frozen one (commit 21ca55f) and the engine is the fifth pass's. The
top's flow is the sixth pass's with one more timing ECO round after the
third; no earlier stage was redone in the working build.

1. Change
=========

The sixth pass left one own check failing: ``dec_clk`` reached its pin
0.335 ns after the mean of its 81 port registers at the slow corner (midway
between early and late), against 300 ps. A session on the sixth pass's
final database traced both forwarded clocks back to the multiplexer:

==========================  ====================  ==========================
Pin (late, slow)            ``dec_clk``           ``llr_clk``
==========================  ====================  ==========================
Tree leaf output            3.184 ns              3.125 ns
Port buffer input           3.238 ns              3.144 ns
Port buffer output          3.508 ns              3.407 ns
Port buffer                 ``sg13g2_buf_1``      ``sg13g2_buf_1``
                            at (1,920.0, 7.6) um  at (2,502.2, 2,698.9) um
Leaf to buffer              1.3 mm                0.39 mm
==========================  ====================  ==========================

The tree builder took each port buffer's input for a sink like a register's
clock pin, so the edge reaches the buffer at about the registers' own
latency, and the buffer that port buffering put at each pin, a ``buf_1``,
took 0.27 ns at slow to drive the pin's 25 fF. The ``dec_clk`` leaf lies
1.3 mm north of its pin, and the decoded port's registers lie in the hub
1.8 to 2.0 mm north of it.

The plan of the sixth pass's record was to hang the ``dec_clk`` buffer
higher in the tree at the clock tree stage, which needs a new top run from
that stage. The change made instead is a fourth ECO round on the routed
database (``eco_forward.tcl``, ``eco4.mk``): the ECO of the other rounds
with its setup sizing replaced by one step that sizes each forwarded
clock's port buffer (``buf_1`` to ``buf_16``) to the size that brings the
clock nearest the mean arrival of its port registers, on the round's
extracted parasitics (late arrivals at slow, as the timer gives them with
both corners loaded). Hold is repaired as in every round, and the round
adds no useful skew.

==========================  ====================  ==========================
Port buffer (late, slow)    ``dec_clk`` skew      ``llr_clk`` skew
==========================  ====================  ==========================
``sg13g2_buf_1``            +0.351 ns             +0.189 ns
``sg13g2_buf_2``            +0.313 ns             +0.143 ns
``sg13g2_buf_4``            +0.317 ns             +0.141 ns
``sg13g2_buf_8``            +0.271 ns             +0.095 ns
``sg13g2_buf_16``           +0.271 ns (taken)     +0.092 ns (taken)
==========================  ====================  ==========================

The skew is against the mean of the clock's own port registers (209 for
``llr_clk``, 81 for ``dec_clk``). ``dec_clk`` gains least, because the
larger input loads the 1.3 mm wire from its leaf. The round also added two
hold buffers (two endpoints under the 0.05 ns margin), routed 901 nets
again (the resized cells' nets and every net at the top's and the engines'
pins, as in every round) and ended with 0 routing violations and 0
antenna violations.

2. Top flow
===========

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Notes
==========================  ===================  ==================
timing ECO, third round     +0.07 / +0.05        sixth pass, unchanged
timing ECO, fourth round    +0.07 / +0.05        2 buffers sized, 2 hold buffers
final (extracted)           +0.07 / +0.05        session of the project's own
==========================  ===================  ==================

The final row is a session of the project's own on the final stage's
extraction with the SDC read again (``u_intake/first_pair_q[57]`` is the
worst setup endpoint, as in the sixth pass); the final stage's own report
keeps the reference read at load and printed +0.07 / +0.02 ns.

3. Sign-off run
===============

``signoff run signoff/ldpc_pool.toml -j 10 --record`` on the final top::

   PASS  electrical   28 of 28 items passed, 160 s
   PASS  slack        60 of 60 items passed, 164 s
   PASS  clocks       21 of 21 items passed, 466 s
   PASS  power        5 of 5 items passed, 478 s
   PASS  ir           4 of 4 items passed, 655 s
   PASS  lvs          11 of 11 items passed, 818 s
   PASS  routing      6 of 6 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ldpc_pool: 30 passed; not applicable: frozen, rebuilt, faults, record

The lines above are an excerpt; the other nineteen checks passed as well.
The run used the engine's views and layout of the fifth pass.

=============================  ============================  ============================
Figure                         Sixth pass                    Seventh pass
=============================  ============================  ============================
Setup / hold, every mode       +0.068 / +0.052 ns            +0.068 / +0.049 ns
Port skew, func, slow          0.405 ns (0 of 292)           0.403 ns (0 of 292)
Clock pin slew, typical        114 ps                        108 ps
IR drop, VDD / VSS             0.185% / 0.148%               0.185% / 0.148%
Power, workload                301.6 mW                      301.7 mW
DRC / LVS / routing            0 / pass / pass               0 / pass / pass
Mutants, all / control         27 of 30 / 18 of 20           27 of 30 / 18 of 20
Cell area (top's own)          733,246 um2                   733,355 um2
=============================  ============================  ============================

4. Project's own checks
=======================

All run on this pass's sign-off layouts (``make -k check-forwarded-clocks
check-flat-timing check-insertion check-ir check-clock-slew``, then
``make -k check-partitions gates-scan gates-xprop engine-abstract-check
handoff-check check-lock-bypass check-reset-release``):

==================  ======  =================================================================
Check               Result  Figures
==================  ======  =================================================================
Flat timing         PASS    setup +0.0677 ns (func, slow), hold +0.0446 ns (fast), every mode
Insertion           PASS    4.308 ns at ``u_engine0/u_mstore`` (at most 4.8 ns): multiplexers
                            0.483, trunk 1.424, engine 2.401 ns
Partitions          PASS    fill 51.8%; channels; keep-out with no cell and no foreign
                            signal wire; notch empty
IR share            PASS    engine 0.116% (VDD), top 0.185% (VDD), PLL 0.017%; PLL straps
                            0.4 mA/um against 15
Forwarded clocks    PASS    ``llr_clk`` +0.091 ns, ``dec_clk`` +0.267 ns after their port
                            registers' means (+0.027 and +0.145 ns after the budgets' mean);
                            every port register within 0.170 ns of either mean
Clock slew          --      no SDC limits clock slew, so it was not measured
Scan shift          PASS    both levels, every chain
Four-state          PASS    both levels
Engine abstract     PASS
Lock and reset      PASS    both proofs
Notch (hand-off)    PASS    LEF and GDS
==================  ======  =================================================================

Each check also ran on its planted bad input and failed as planted. The
forwarded-clock check's bad input, half a picofarad on both clock pins,
failed on ``dec_clk`` (0.411 ns) but left ``llr_clk`` at 0.231 ns behind
its ``buf_16``, so the check's make target failed on its own test (it wants
both clocks to fail). The fault now puts 4 pF on both pins, and both fail
as planted (``llr_clk`` 1.184 ns).

Figures by mode and corner (forwarded-clock check, func):

===========  ===============  ============  ==============  ===============
Clock        Corner           At the pin    Budgets' mean   Own registers'
                                            (skew)          mean (skew)
===========  ===============  ============  ==============  ===============
``llr_clk``  slow_1p08V_125C  3.177 ns      3.150 (+0.027)  3.086 (+0.091)
``llr_clk``  fast_1p32V_m40C  1.737 ns      1.711 (+0.027)  1.674 (+0.063)
``dec_clk``  slow_1p08V_125C  3.295 ns      3.150 (+0.145)  3.028 (+0.267)
``dec_clk``  fast_1p32V_m40C  1.813 ns      1.711 (+0.102)  1.635 (+0.178)
===========  ===============  ============  ==============  ===============

Bypass and shift give the same skews within 0.006 ns. The insertion check's
groups (func, slow, late, from ``u_pll/CLK_OUT``): port registers 2.531 to
2.793 ns (mean 2.597), lane registers 2.520 to 3.110 ns (mean 2.737), engine
clock pins 1.369 to 1.837 ns, engine registers 3.348 to 4.179 ns (mean
3.795). Hold across every engine edge passes (at least +0.053 ns at fast,
into ``u_engine0/in_valid``). Over every engine pin checked against a clock
the views read setup +0.007 to +0.352 ns and hold -0.048 to +0.157 ns from
the flat figure, in every mode and corner, as in the sixth pass; the flat
sessions are the ones judged.

5. Hand-off timing views
========================

The top's hand-off Liberty views were written with the top's SDC, whose
``set_driving_cell`` on every input ``write_timing_model`` counts into the
arcs from those inputs. The views are now written from the SDC without its
driving cells (``handoff_views.tcl``); the constraints written for each mode
keep them. At slow the ``ref_clk`` clock tree path fell from 0.303 to
0.197 ns, the ``ring_clk`` paths by about 0.08 ns and the ring inputs'
setup and hold by about 0.06 ns; 74 figures changed at slow, 66 at typical
and 76 at fast, the forwarded clocks' self-arcs among them (integration
notes, section 9). The engine's views were already written without them.

6. Clean-checkout sign-off
==========================

``make signoff`` in a fresh clone with an empty build folder. The clone was
made of commit 9e7fc71 and advanced to 5c968e6 while the engine's flow ran
(the two differ in the forwarded-clock check's bad input and the hand-off
view script, which the engine's flow does not read; every later step read
5c968e6). In a first clone, of 008d96e, the top's build failed at once and
the run was stopped during the engine's sign-off run: that commit's ``make
signoff`` started the top's flow beside the engine's, and the top's
floorplan stamp reads the engine's views when the make starts, before they
exist. The target now builds the engine's views and the top's synthesis
first, then the top beside the engine's sign-off run.

=====================================  ===========
Step                                   Done at
=====================================  ===========
Start                                  20:18
Engine views (synthesis to views)      20:54
Engine sign-off run                    21:36
Top routed                             21:58
Top final stage and hand-off views     22:34
Top sign-off run                       23:10
Own checks, end of ``make signoff``     00:05
=====================================  ===========

::

   SIGNOFF PASS ldpc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldpc_pool: 31 passed; not applicable: frozen, rebuilt, faults

Both runs' figures equal those of the working build's runs (each record
check passed against ``runs/signoff.csv``). The engine's netlist and timing
views, the top's netlist, Liberty views at slow and typical, LEF and SDCs
came out byte for byte as in the working build; the parasitics and the GDS
differ only in their dates, and the top's fast Liberty view in one figure of
the ``llr_clk`` self-arc (integration notes, section 9).

The project's own checks (``make -k signoff-own``) then passed on the
clean build, each also failing on its planted bad input, with the figures
of section 4 (flat timing +0.0677 / +0.0446 ns, insertion 4.308 ns,
``dec_clk`` +0.267 ns and ``llr_clk`` +0.091 ns after their port
registers' means, and the rest). ``make signoff`` ended with exit status 0
after 226 minutes, with CI's clean-clone run (section 8) beside it for 16
minutes.

7. Release runs
===============

``signoff run signoff/ldpc_engine.toml --release -j 4 --out
build/signoff/release_engine`` and ``signoff run signoff/ldpc_pool.toml
--release -j 6 --out build/signoff/release_pool`` on the working build
(the engine of the fifth pass, whose netlist and timing views the
clean-checkout build of section 6 repeats bit for bit, and this pass's
top), with the pending list holding only the project's own dispatch-latency
row::

   PASS  drc          3 of 3 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ldpc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 923 s
   PASS  mutants      2 of 2 items passed, 1373 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ldpc_pool: 31 passed; not applicable: frozen, rebuilt, faults

Both are excerpts; every other check passed as well. The record check,
which a run with ``--record`` leaves out, compared each level's figures with
``runs/signoff.csv`` and passed. At a release of over 10,000 cells the
command leaves out the kit's extra DRC rules, which it printed as a note;
the full sign-off runs of this pass (top) and the fifth pass (engine) ran
them and passed.

8. Continuous integration
=========================

A clean clone of commit 06e7b8f (this pass's flow, checks and hand-off
scripts; the commits after it change only documents, records and the
forwarded-clock row of the pending list, which is the project's own) with an
empty HOME passed ``.ci/run`` in 16 min 10 s, while the clean-checkout
``make signoff`` of section 6 ran beside it. CI runs no stage that this
pass changed (the top's flow after placement and the own checks are outside
it).

9. Not done in this pass
========================

- The engine was not rebuilt in the working build; its figures are the
  fifth pass's.
- ``dec_clk``'s buffer was sized, not moved up the tree: its margin is 33 ps
  at slow (section 4).
- The global-route and final stages' reports of the levels' shared stages
  keep the SDC read at load; the final row above comes from a session of
  the project's own.
