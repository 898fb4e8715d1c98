.. flow_sixth_pass.rst : top closure on the 52% outline

=====================================================
Sixth pass: the top's gates, corridor, rails and ECO
=====================================================

Every figure here comes from the flow logs in ``build/`` and the sign-off
command's runs of this pass. The RTL is the frozen one (commit 21ca55f) and
the engine is the fifth pass's (its build, views and sign-off run were not
redone). Only the top's flow changed.

1. Changes
==========

- Clock gates (``gate_balance.tcl``, ``backend.mk``). A gate may now move up
  to 0.5 ns past its enable's setup slack before repair
  (``GATE_ENABLE_MARGIN = -0.5``, was +0.2); the timing repair after
  balancing sizes the enable's path. The fifth pass left the decoded port's
  output gate ``u_dec_port/_1395_`` low, since its enable path from
  ``dec_ready`` kept 0.45 ns of slack at sign-off, on weak cells (a
  ``buf_1`` driving eight gates at 0.42 ns of slew, an ``o21ai_1`` at the
  gate). Now the gate hangs at 2.412 ns (target 2.444 ns, fifth pass
  3.106 ns) and its enable was repaired from -0.441 ns to +0.122 ns at the
  clock tree stage. The tree stage reports each gate's arrival and enable
  slack after repair.
- PLL corridor (``macros.tcl``). The corridor in front of the PLL's east
  pins was open on Metal2 to Metal4 up to the keep-out's edge, and the fifth
  pass's ring net ``u_ring/net4344`` ran upright along that edge, 0.7 um
  inside. Now the corridor's east 3.6 um are a fence, closed on Metal2 to
  Metal4 except a band reaching 0.5 um beyond each pin on either side. A
  first try closed the whole corridor between the bands; global routing then
  stopped with GRT-0116 (two overflows, ``pll_clk`` and a reference-clock
  leaf net, no upright capacity in the corridor's gcells).
- Rows at macro edges (``macros.tcl``). Rows are also cut where they begin
  or end within 0.5 um of a macro's top or bottom. The fifth pass's LVS fault
  at the reorder SRAM (2,542.24, 1,814.27 um) was the grid's Metal1 rail of a
  row that began 0.04 um above the SRAM: the rail (1,814.18 to 1,814.62 um)
  reached 0.18 um into the SRAM over its whole width and touched the SRAM's
  own Metal1 where a ``RSC_IHPSG13_FILLCAP8`` reaches its edge (found with
  the klayout module on the layout of the trial in section 2). After the
  change the grid stage leaves no Metal1 supply shape over a macro (an odb
  scan of the grid stage's database).
- Port budget reference (``flow/ldpc_pool/grt.tcl``, ``eco.tcl``). The SDC
  takes as its reference the register nearest the mean clock arrival at the
  moment it is read. The stages read it at load, before any parasitics; on
  this pass's top that chose ``u_lane0/eng_in_valid``, at 2.394 ns without
  wires and 4.240 ns at global route, where the registers' mean lay near
  3.6 ns. Global route's repair then saw the input paths 0.64 ns too tight
  (-0.53 ns at ``u_dispatch/llr_ready``) and left the intake's own paths at
  -0.28 ns. The top's global-route stage is now the levels' stage with the
  SDC read again each time the global-route parasitics are estimated, and
  the ECO reads the SDC again after the SPEF, as sign-off reads it. The
  engine's stages and the final stage's report keep the read at load: the
  engine was not rebuilt, and changing a stage that both levels share would
  rebuild it.
- ECO reroute rule (``eco.tcl``, ``eco.mk``). Nets at macro pins are routed
  again in every round only for the masters that ``ECO_REROUTE_MASTERS``
  names (the engines); the SRAMs' and the PLL's nets only where a cell on
  them changed.
- Useful skew in the ECO (``eco.tcl``). An endpoint that sizing leaves under
  the round's setup margin gets its clock delayed by ``buf_2`` stages in front
  of a clock pin: its clock gate's, where its register sits behind one, or
  else its register's own. Up to three stages a pin and round, each kept only
  while the paths into the pin's registers gain at least 0.02 ns, the paths
  they launch keep the margin, hold into them stays positive before the hold
  repair, and their mean arrival stays within 0.25 ns (0.4 ns in the third
  round) after the mean of the free registers on the same root. The step was
  tried first on the fifth pass's second-round database in a session of its
  own: one buffer at ``u_intake/_37331_`` took the fifth pass's miss from
  -0.040 to +0.054 ns, and a second was taken out again for a hold miss
  (-0.028 ns).
- A third ECO round (``eco3.mk``, ``eco_skew.tcl``) of useful skew and hold
  buffers only (section 3).

2. Trial on the fifth pass's routed top
=======================================

Before the rebuild, the ECO's new rules ran on the fifth pass's routed top
(its ``route.odb``) in a build folder of their own, not kept: two rounds
with the reroute rule limited to the engines and the useful-skew step, then
the final stage and the GDS, and ``signoff run`` on a copy of the top's
configuration with ``--only drc,lvs,routing``:

- The first round read -0.14 ns before repair and +0.07 ns after; the
  second added one skew buffer at ``u_intake/_37331_`` (the fifth pass's
  miss went from +0.103 to +0.205 ns on that round's parasitics) and read
  +0.17 ns after repair. The final stage read +0.01 / +0.05 ns (with the
  reference read at load).
- ``drc`` passed and ``routing`` passed: the TM1.b and TopMetal1 spacing
  misses beside the reorder SRAM's grid were gone with the SRAM's nets no
  longer routed again.
- ``lvs`` still failed at (2,542.24, 1,814.27) um, the place of the fifth
  pass's fault. That fault was therefore not the ECO's; its cause was the
  grid's Metal1 rail over the SRAM's edge (section 1).

3. Top flow
===========

The rebuild ran from the macro stage. Detailed placement gave the same
design area and slack as in the fifth pass, and the clock tree stage the
same figures with and without the cut rows.

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
detailed placement          +0.03 / --           13,726,485
clock tree, after repair    +0.09 / +0.08        13,813,165 (997 hold buffers)
shift stage (shift mode)    -- / repaired        (21 ring tree buffers, 1,363 hold buffers)
global route, after repair  -0.22 / +0.08        13,842,409 (0 overflow, 5.7% used)
detailed route              0 violations         -- (1 antenna net left, flow's check)
timing ECO, first round     -0.18 before, +0.07  (9 cells resized, 2 skew and 129 hold buffers)
timing ECO, second round    -0.13 before, +0.10  (9 cells resized, 3 skew and 8 hold buffers)
timing ECO, third round     -0.04 before, +0.06  (no sizing; 49 skew and 44 hold buffers)
final (extracted)           +0.07 / +0.05        13,846,536
==========================  ===================  ==================

The ECO rows give the round's slack on the parasitics it read, before and
after its repair, with the SDC read again on them. The final row is a
session of the project's own on the final stage's extraction with the SDC
read again (the final stage's own report keeps the reference read at load
and printed -0.23 ns on the second round's top, where the session read
-0.04 ns).

The global-route row is with the SDC read again. Read at load, the same
stage had printed -0.53 ns (tns -28.5 ns) on input paths that it saw
0.64 ns too tight, and that run was stopped in detailed routing. A second
stop followed the trial's LVS finding, for the cut rows; both restarts ran
from the stage whose inputs changed.

Each ECO round with sizing moved the intake's compare chain (from
``u_intake/pair_part_q`` into ``pair_q`` and ``first_pair_q``) by 0.1 to
0.2 ns once the sized cells' nets were routed again: the second round's top
read -0.04 ns on two ``first_pair_q`` endpoints, and a third round with
sizing (setup margin 0.15 ns) took them to +0.10 ns on its own parasitics,
after which the extraction read -0.08 ns on the chain's free registers
(``u_intake/pair_q[110]``, +0.02 ns before it). That round was replaced by
one without sizing (``eco_skew.tcl``, ``eco3.mk``, skew lead allowed
0.4 ns), which adds only buffers at clock pins and hold buffers, so the
chain's wires stay as the second round routed them: +0.07 / +0.05 ns.

The decoded port's output gate ``u_dec_port/_1395_`` sits at 2.366 ns at
the slow corner with +0.170 ns of enable slack, and its 71 registers lie
within 0.014 ns of the mean clock arrival (3.151 ns), on the same session.

4. Sign-off run
===============

``signoff run signoff/ldpc_pool.toml -j 10 --record`` on the final top,
after the pending rows for slack, clocks, lvs, routing and drc had been
taken out (the command reads them at the start)::

   PASS  electrical   28 of 28 items passed, 154 s
   PASS  slack        60 of 60 items passed, 165 s
   PASS  clocks       21 of 21 items passed, 286 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  power        5 of 5 items passed, 522 s
   PASS  ir           4 of 4 items passed, 740 s
   PASS  lvs          11 of 11 items passed, 929 s
   PASS  routing      6 of 6 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ldpc_pool: 30 passed; not applicable: frozen, rebuilt, faults, record

The lines above are an excerpt; the other eighteen checks (lock, design,
size, structure, placement, equiv, antenna, crossings, bench, grid,
parasitics, corners, constrained, exceptions, sdc, coverage, macros, rtl)
passed as well. The run used the engine's views and layout of the fifth
pass, whose own sign-off run passed (run record of the fifth pass).

=============================  ============================  ============================
Figure                         Fifth pass                    Sixth pass
=============================  ============================  ============================
Setup / hold, every mode       -0.036 / +0.050 ns            +0.068 / +0.052 ns
Port skew, func, slow          0.573 ns (71 of 292)          0.405 ns (0 of 292)
Clock pin slew, typical        --                            114 ps
IR drop, VDD                   0.176%                        0.185%
Power, workload                301.4 mW                      301.6 mW
DRC / LVS / routing            1 / 1 fault / 1 spacing miss  0 / pass / pass
Mutants, all / control         27 of 30 / 18 of 20           27 of 30 / 18 of 20
Cell area (top's own)          730,076 um2                   733,246 um2
=============================  ============================  ============================

The worst setup path is the intake's compare chain (func, slow); the worst
port register is now a lane register (``u_lane0/eng_in_data[5]``, 3.556 ns
against the mean of 3.151 ns). The mutants' survivors are those of the
fifth pass, whose cases the testbench record of the fifth pass gives.

5. Project's own checks
=======================

``make -k`` of the own checks ran on this pass's layouts: ``check-partitions``,
``gates-scan``, ``gates-xprop``, ``handoff-check``, ``engine-abstract-check``,
``check-lock-bypass`` and ``check-reset-release`` on the flow's results while
the sign-off run went on, then ``check-flat-timing``, ``check-insertion``,
``check-clock-slew``, ``check-forwarded-clocks`` and ``check-ir`` (with
``CHECK_JOBS=2``) on the sign-off run's layout and parasitics.

==================  ======  =================================================================
Check               Result  Figures
==================  ======  =================================================================
Flat timing         PASS    setup +0.0677 ns (func, slow), hold +0.0446 ns (fast), every mode
Insertion           PASS    4.312 ns at ``u_engine0/u_mstore`` (at most 4.8 ns): multiplexers
                            0.483, trunk 1.428, engine 2.401 ns
Partitions          PASS    fill 51.8%; channels; keep-out with no cell and no foreign
                            signal wire; notch empty
IR share            PASS    engine 0.116% (VDD), top 0.185% (VDD), PLL 0.017%
Forwarded clocks    FAIL    ``llr_clk`` +0.182 ns; ``dec_clk`` +0.335 ns after its port
                            registers' mean (+0.215 ns after the budgets' mean)
Clock slew          --      no SDC limits clock slew, so it was not measured
Scan shift          PASS    both levels, every chain
Four-state          PASS    both levels
Engine abstract     PASS
Lock and reset      PASS    both proofs
Notch (hand-off)    PASS    LEF and GDS
==================  ======  =================================================================

Each check also ran on its planted bad input and failed as planted.

The forwarded-clock miss is new. Every port register of both clocks now
lies within 0.168 ns of either mean, but ``dec_clk`` reaches its pin
0.335 ns after the mean of its own 81 port registers, in every mode at the
slow corner (0.193 ns at fast). With the decoded port's gate at its target
those registers came 0.12 ns before the mean that the budgets count from,
and the clock buffer that feeds the ``dec_clk`` pin kept its place in the
tree. The next step is to hang that buffer about 0.1 ns earlier at the
clock tree stage; it stands in the pending list.

The insertion check's groups (func, slow, late, from ``u_pll/CLK_OUT``):

==================  ======  ==============================
Group               Sinks   Latency (ns)
==================  ======  ==============================
Port registers      290     2.534 to 2.793, mean 2.600
Lane registers      1,200   2.520 to 3.113, mean 2.739
Engine clock pins   4       1.372 to 1.841
Engine registers    39,108  3.351 to 4.183, mean 3.798
==================  ======  ==============================

The engine registers that exchange data with a lane lag its registers by
0.858 ns (``u_engine1``) to 1.189 ns (``u_engine0``) on the means, and hold
across every engine edge passes (at least +0.0506 ns at fast, into
``u_engine0``).

The flat sessions' mean arrivals agree with the sessions through the
engines' timing views within 0.042 ns (func, slow: 3.109 flat, 3.151
views). Over every engine pin checked against a clock the views read setup
+0.007 to +0.359 ns and hold -0.047 to +0.157 ns from the flat figure, in
every mode and corner, so the views hold to about 0.36 ns on setup and
0.16 ns on hold, as in the fifth pass. On the ten worst paths across the
engines' edges (func) the views read setup 0.027 to 0.204 ns and hold 0.065
to 0.107 ns better than flat at the slow corner, and setup 0.007 to
0.081 ns and hold 0.037 to 0.051 ns better at the fast corner
(``make check-flat-timing`` prints the tables). The flat sessions are the
ones judged.

6. Continuous integration
=========================

A clean clone of commit d639fc1 (this pass's flow and documents, before
this section) with an empty HOME passed ``.ci/run`` in 13 min 50 s. CI runs
no stage that this pass changed (the top's flow after placement is outside
it).

7. Not done in this pass
========================

- The engine was not rebuilt; its figures are the fifth pass's.
- ``dec_clk``'s buffer was not moved (section 5).
- The global-route and final stages' reports of the levels' shared stages
  keep the SDC read at load (section 1); the final row above comes from a
  session of the project's own.
- No clean-checkout ``make signoff`` and no release run were made: both
  levels through sign-off take about six hours.
