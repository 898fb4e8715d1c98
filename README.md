# ldpc_pool: four-engine GF(64) LDPC decoder pool

`ldpc_pool` is a pool of four non-binary LDPC decoders for a deep-space
telemetry receiver, in IHP SG13G2 at 120 MHz. It takes 128-bit beats of
channel LLRs from the demodulator, decodes each codeword of 88 GF(64) symbols
(rate 1/2) by layered extended min-sum in one of four hardened engine
partitions (`ldpc_engine`), and releases the decoded symbols in arrival order
on a 64-bit port with the iteration count and a pass flag. A daisy-chained
register ring sets the PLL dividers and the iteration cap. The PLL is the
analog team's black box. The design holds 17 SRAMs and an L-shaped outline.

The block holds more than twice the cells that the requirements planned. In
release 1.1 (truncation length 16) each engine has about 46,000 logic cells
against the 17,000 estimated and the top about 27,000 against 15,000, so the
four engines and the top hold about 212,000 logic cells against 83,000 (the
levels check of the top's sign-off run of the fifth pass: 211,781), and the
engine outline is 1,900 x 1,715 um, at 51.8% fill, in a die bounding box of
3,990 x 5,435 um (run record of the fifth pass). Release 2.0, in progress on
`main`, sets the truncation length to 12: an engine synthesizes to 41,841
logic cells, and its outline is 1,900 x 1,592 um in a 3,990 x 5,066 um box
(specification, sections 1 and 8).

![The block after routing (release 1.1): three engines in the west column, the fourth east of the lane, the notch at the northeast](runs/ldpc_pool_eco1_routed.png)

Release 2.0's routed top of its fifth flow pass, with smaller engines and die and the decoded port FIFO at the foot of the lane, is in `runs/ldpc_pool_routed.png`, and its engine (third pass) in `runs/ldpc_engine_routed.png`.

The datasheet (the specification), the description of the ports and
registers, the integration notes and the design review findings are in
`doc/`.

## Status

**Release 1.1** is the signed-off release. It is made from commit 6c3d4ba,
and commit 117730d is the last that builds it (later commits change
documents, records and tests until release 2.0's RTL, which replaces it on
`main`). To rebuild it:

```
git checkout 117730d && make signoff      # in an empty build folder, about 4 h 20 min
```

It is release 1.0 with functional ECO 1, which takes `u_lane0` from three
register stages to two so that dispatch reaches `u_engine0`'s intrinsic store
in 4 core cycles (the specification at 117730d, section 10; run record of
ECO 1). The RTL change was a patch applied to a copy of the frozen RTL, and
the layout an ECO in three rounds on release 1.0's final top. The ECO's
configuration `ldpc_pool-eco1` is signed off: `SIGNOFF PASS ldpc_pool-eco1`,
31 checks in the full run and 32 in the release run (`signoff run
--release`, record check included), frozen (ports, pins, pin order,
outline, placement) and equivalence with the patched RTL's synthesis included
(+0.067 / +0.052 ns, port skew 0.411 ns, DRC 0, IR 0.185%, 301.5 mW). The
lane latency bench counts 3, 4 and 3 cycles for `u_engine0` (input
register, intrinsic SRAM, reorder buffer). `dec_clk` reaches its pin 0.101 ns
after its port registers' mean at slow (0.267 ns in release 1.0, against
300 ps). The project's own checks pass on the ECO's layout, and `make
handoff` at 117730d builds the hand-off views from it. `make signoff` in a
clean clone of commit 117730d gave `SIGNOFF PASS` for `ldpc_engine`,
`ldpc_pool` and `ldpc_pool-eco1`, with every own check passing on the ECO's
layout, and ended with exit status 0 in 4 h 17 min. Its layouts, netlists
and figures equal the working build's (run record of ECO 1, section 8).

**Release 2.0** is not signed off. It sets the truncation length `NM` to 12
in every engine (specification, sections 1 to 6). Closed at the commits
after bdcad2a: the model at 12 (frame error rates equal to those at 16 on
2,000 frames a point, run record of the model's frame error rate), the
vectors, the specification of the engine at 12 and its design review
(section 4), the engine RTL (616 cycles per iteration), the intake with two
more pipeline stages, the trial synthesis (41,841 logic cells per engine
against 46,210; run record of the trial synthesis at 12), the outlines and
the floorplan review (design review, section 4.1). The engine RTL of
release 2.0 last changed at commit 8ce3b3b, which took `u_lane1` and
`u_lane2` to one stage for the first pass's outline. The top's RTL last
changed at commit 5bde8ac, in the register ring's two crossings: a frame
error now sets `FRAME_ERR` however closely errors follow each other and
whatever core reset follows it, also with `ring_clk` stopped, and after a
core reset the core takes its cap only from an exchange made after the
reset (interface document, sections 2 and 8; `make ring`). The RTL freeze
of release 2.0 is declared once a pass on this RTL is signed off.

Its seventh flow pass (flow of commit 359551c, with a ninth ECO round on
the top added at e06408f; run record of the seventh flow pass of release
2.0) laid out both levels from synthesis on that RTL. Its flow puts an
antenna diode beside every signal input of each hard macro (the engine's
SRAMs; at the top the engines, the reorder SRAM and the PLL) and beside
every gate that a macro output drives, and `make check-antenna-gds` runs
the kit's antenna deck on each level's GDS, the SRAMs' own metal and gates
included, with a driver or diode counted only from the metal that joins it.
The figures below are those of its nine-round top (sections 3, 7 and 8 of
the record):

- Engine: `SIGNOFF OPEN ldpc_engine`, 25 checks passing and none failing,
  among them slack in every mode and corner (+0.597 / +0.052 ns),
  electrical limits, antenna, DRC, LVS, IR drop (VDD 0.082%, VSS 0.089%)
  and the die-area goal (3,024,800 um2); 67.8 mW. Every bench run passes on
  the RTL and both netlists but the locked testbench's channel run; open are
  that run, the coverage and mutants that it blocks, and the record. The
  GDS antenna check reads no item over the ratio of 200 (with the 1,387
  diodes removed from the GDS it reads 88, up to 464.8, inside three
  SRAMs).
- Top (seventh pass, nine rounds): its sign-off run ended `SIGNOFF OPEN
  ldpc_pool` with 25 checks passing and none failing, among them bench and
  gatesim on every run but the channel run, crossings (12 of 12), slack in
  every mode and corner (+0.159 / +0.046 ns), port skew (0.227 ns), clock
  slew (72.9 ps), electrical limits, antenna, DRC, LVS, routing, IR drop
  (VDD 0.111%, VSS 0.133%, PLL supply 0.017%) and the die-area goal
  (20,213,340 um2); 324.7 mW. Open are the channel run, coverage, mutants,
  the levels check, which follows the engine, and the record. The GDS
  antenna check reads no item over 200. On the eight-round top it had read
  one gate pair at 200.8 (the `D` input of `u_intake/pair_part_q[4][186]`,
  an ordinary net that the flow's `check_antennas` passes); the ninth round
  (`eco_diode.tcl`) put a diode beside that pin.
- Own checks on the nine-round top: flat timing (+0.159 / +0.046 ns),
  insertion (4.212 ns against 4.8), forwarded clocks (`llr_clk` +0.073 and
  `dec_clk` +0.157 ns from their port registers' means at slow, every port
  register within 0.156 ns of both means), IR shares, partitions (engine
  fill 51.996% against 52%), scan shift, four-state and the hand-off views
  (`make handoff`, `handoff-check`) pass; the floorplan check with its three
  fault plans, the engine's scan, four-state and abstract checks and the
  lock and reset proofs pass on this pass's placed top, engine and RTL.
  Every engine pin that is checked against a clock reads within 0.010 ns of
  flat timing through the engine views. The clock slew check measures
  nothing here (no SDC clock path limit) and says SKIP.

The sixth pass (flow of commit 5bde8ac for the engine and 4fb6115 for the
top, with the eighth round of b61e964; run record of the sixth flow pass of
release 2.0) had ended both sign-off runs with no failing check (top
+0.159 / +0.053 ns); its engine has no diodes at the SRAMs' pins, and a
gate inside `u_mstore/g_sram[0].u_sram`, on `A_ADDR[8]`, stands at a ratio
of 251 against 200 at Metal4 on its GDS.

The fifth pass (flow of commit 4fb6115 on the RTL of 8ce3b3b, run record of
the fifth flow pass of release 2.0) had ended the top's sign-off run with
no failing check (+0.234 / +0.069 ns, DRC 0, IR 0.148%); its layout holds
the ring crossings of 8ce3b3b. The fourth pass (flow of commit 16e7763) had
passed the top's sign-off run in every check but the stale IR pending row
(+0.262 / +0.043 ns), on older views. The second pass (flow of commit
776f87d) had ended the top's sign-off run with no failing check
(`SIGNOFF OPEN`, +0.123 / +0.045 ns) on engines of 415 rows, and failed
only the partition check (52.15%). The engine's timing views carry derated
setup and hold arcs, since `write_timing_model` leaves the SDC's derates out
(run record of the second flow pass of release 2.0, section 2).

Open: the floorplan review's open fault N10 (the PLL's reference input 337
um from its pin along the axes), sign-off of both levels, the record and
the clean-checkout build. The engine fill is 51.996% against the partition
check's 52%, so the engine has almost no room left for cells. The ninth
round's pin list names the one gate that the GDS antenna check found on
this pass's eight-round top: a top routed anew needs that check on its GDS
and the list written anew from what it names. No check of the block
measures the PLL's own wire and gates (interface document, section 5.1).
The timing ECO rounds (`flow/tcl/eco.tcl`) report an
antenna miss that their diode repair leaves but do not fail on it; the
seventh round fails on one (run record of the fifth flow pass, section 6).
The top-level testbench's channel run expects the iteration counts of `NM`
= 16 and fails at 12, and the sign-off command then measures neither
coverage nor mutants. Each miss is listed in `signoff/pending` with its
figure. The engine configuration's `test=core_reset` run, which read
`BUSY` at the ring edge at which it fell, passes since the cap exchange
after a core reset ends later; the read race that it showed is the one
that the interface document describes (section 8), not removed.

**Release 1.0** is made from commit 5c968e6 (flow, constraints, checks and
hand-off scripts; later commits change only documents, records and the
project's own pending row). Both levels are signed off by the sign-off
command: `SIGNOFF PASS ldpc_engine` and `SIGNOFF PASS ldpc_pool`, in full
runs, in release runs (`signoff run --release`) and in `make signoff` from a
clean checkout (cloned at 9e7fc71 and brought to 5c968e6 while the engine's
flow ran, which reads neither change; exit status 0 in 3 h 46 min), whose
own checks passed as well and whose layouts, netlists and timing views equal
the working build's (dates and one self-arc figure of the top's fast Liberty
view aside). The figures below come from the runs named in the targets table
(run record of the seventh pass).

- Engine: `SIGNOFF PASS ldpc_engine`, 29 checks passing in the full run and
  30 in the release run (which adds the record check), the die-area goal
  included (1,900 x 1,715 um), among them slack in every mode and corner
  (+0.599 / +0.045 ns), electrical, clocks, DRC, LVS, antenna, IR drop
  (0.116%), coverage and mutants (29 of 30). The engine was built in the
  fifth pass; its clean-checkout rebuild gives the same netlist and timing
  views.
- Top: `SIGNOFF PASS ldpc_pool`, 30 checks passing in the full run and 31
  in the release run, the die-area goal included (3,990 x 5,435 um), among
  them slack (+0.068 / +0.049 ns), clocks (port skew 0.403 ns against 0.5),
  electrical, DRC (0), LVS, routing, antenna, IR drop (0.185%), levels and
  mutants (27 of 30). These figures rest on the engine's timing views, the
  PLL's estimated views and the SRAMs' Liberty views.

The project's own checks pass on the seventh pass's layouts: flat timing in
every mode at both corners (+0.0677 / +0.0446 ns), insertion with its margin
(4.308 ns against 4.8 ns), the partition check (fill 51.8%, channels, notch,
PLL keep-out), the IR shares, the forwarded clocks (`dec_clk` 0.267 ns and
`llr_clk` 0.091 ns after their port registers' means, against 300 ps), scan
shift through every chain, the four-state simulation, the engine abstract,
the notch check of the hand-off views and the lock and reset proofs. Clock
slew is not measured by the own check, since no SDC limits it; the sign-off
clocks check reads 108 ps at typical against 150 ps.

Not met in release 1.0: dispatch to `u_engine0`'s intrinsic store takes 4
cycles to the engine's input register and 5 to the intrinsic SRAM's write,
against at most 4 (the lane latency bench, on the RTL frozen at 21ca55f).
Release 1.1 meets it. The release runs leave out the kit's
extra DRC rules at this size, as the command does at every release of over
10,000 cells; the full runs ran them and passed. The top's hand-off Liberty
views carry no arcs for the LLR and decoded ports, which are clocked from
the PLL inside the block; those interfaces are timed from their budgets or
the top's SDC (integration notes, section 9).

**RTL freeze** of release 1.0 was declared at commit 21ca55f; no RTL file
changed in its fourth to seventh passes. Release 2.0's RTL changed for the
size check's figure against the plan and the requirements' rule on the
truncation length; its freeze is declared once its first full pass has had
its last RTL change.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
which judges every level, together with OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout (the `klayout`
command, and the Python module in `$PYTHON_EXE`), Python 3.11 and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` also needs Rumur (Debian package
`rumur`), and `make fer` needs NumPy.

## Test command

```
.ci/run            # the same as: make ci
```

`make ci` runs the lock synchronizer proof behind the SDC's LOCK exception
in bypass (`make check-lock-bypass`, which also runs on a bad copy of
`clkrst.sv` that must fail), the reset synchronizer release proof behind
the flat sessions' reset exception (`make check-reset-release`), the GDS
antenna check on its bad input, a gate under a Metal4 plate, which must fail
(`make check-antenna-fault`), the sign-off
command's lock, design, bench, mutants and coverage checks on both levels, the
lane latency bench (which must pass on the RTL and fail with `u_lane0` at
three stages), the credit return bench (which must pass, and fail with its
case held off) and the register ring bench (which must pass, and fail on the
ring crossings of commit 5dd8b42), takes the engine through global placement with the flow gate
and the floorplan check (which must also fail on a bad input), places the
engine, synthesizes the top and runs `signoff --early` on both levels. The
routed flow, the full sign-off runs and the project's own checks (`make
signoff-own`: flat timing, insertion delay, partitions, IR share, clock slew,
the antenna ratios on each level's GDS and the lock proof in
`scripts/checks`, scan shift and four-state netlist simulations in
`tests/gates`, the engine abstract check) are outside CI, the lock and reset
proofs and the antenna check's plate aside, because they take hours. Each of the own checks
also runs on a bad input that must fail. The clock slew check judges only
a clock path slew limit set in an SDC. Neither SDC sets one, so it reports
SKIP and measures nothing, and the sign-off command's clock slew check
(150 ps at typical) judges clock slew. CI runs the top's and the engine's
function checks beside the engine flow, and the top's benches after the
engine's checks. A clean clone of commit e06408f passed `.ci/run` with an
empty HOME in 16 min 12 s (b7c5aa9 in 13 min 48 s). Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates the test vectors in `tests/cases` from the model |
| `make check-code` | Code structure checks: parity rank, girth, cycle codewords, hazard distance |
| `make selftest` | Model self-test |
| `make fer` | Frame error study at `NM` = 12 and 16 against exact lists (about 3 minutes; `python3 model/fer.py --candidates 12` limits the intrinsic candidates) |
| `make model` | Murphi models of the dispatch protocol (outside CI) |
| `make engine-place`, `make pool-place` | Flow of each level through detailed placement |
| `make engine-views` | Routed engine: own abstract LEF (each pin's own wire obstructed as drawn), Liberty views one corner a session (setup and hold as tables over the pin's transition), GDS |
| `make engine-route`, `make pool-route` | Flow of each level through detailed routing; after the clock tree, a diodes stage puts an antenna diode beside every signal input of each hard macro (the engine's four SRAMs; at the top the engines, the reorder SRAM and the PLL) and beside every gate that a macro output drives (`flow/tcl/macro_diodes.tcl`) |
| `make pool-final` | Top through the shift-mode hold stage, routing, six timing ECO rounds on the routed database (`eco_parasitics.tcl`, `eco.tcl`; the third of useful skew and hold buffers only, `eco_skew.tcl`; the fourth sizes the forwarded clocks' port buffers and repairs hold, `eco_forward.tcl`; the fifth sizes the drivers of slew misses and buffers slow clock pins, `eco_slew.tcl`; the sixth repairs hold in the shift mode, with guards at the engines' pins while it routes, `eco_shift.tcl`), a seventh round that sizes up the gate of each pin that breaks an antenna rule and fails if a miss is left (`eco_antenna.tcl`), an eighth round that moves a forwarded clock's late port registers to an ungated branch beside their clock gate and repairs hold (`eco_port_clock.tcl`), a ninth round that puts an antenna diode beside each gate input that `ECO_DIODE_PINS` in `eco9.mk` names, from the GDS antenna check (`eco_diode.tcl`), the strap stage (`strap_clear.tcl`) and the final stage |
| `make pool-check`, `make pool-check-faults` | Floorplan check of the placed top (pins, macros, fence, keep-out, notch, chains, layers), and the same check on three wrong plans, each of which must fail on its own item |
| `make latency`, `make latency-fault` | The lane latency bench on the RTL (must pass) and on a copy with `u_lane0` at three stages (must fail) |
| `make credit`, `make credit-late` | The credit return bench, which starts codewords in the cycle their engine's credit returns (must pass), and with the case held off (must fail) |
| `make ring`, `make ring-fault` | The register ring bench: frames, fields, both crossings against close frame errors, core and ring resets and a stopped `ring_clk` (must pass), and on the ring crossings of commit 5dd8b42 (must fail) |
| `make frame-reset`, `make frame-return`, `make sustained` | Pool benches that print how soon after a frame error's last beat a core reset keeps it, when `u_engine0`'s buffer counts free again after a frame error, and the codeword rate of 240 codewords at exactly 8 iterations |
| `python3 model/find_directed.py` | Search for the directed codewords of `make cases` |
| `openroad -python -no_init -exit scripts/lane_hops.py build/ldpc_pool/final.odb` | Longest hop of each lane stage on a routed top, from which the lane depths are derived |
| `make check-antenna-gds` | Antenna ratios on each level's `final.gds`, the SRAMs' own metal and gates included, by the kit's antenna deck changed so that a driver or diode counts only from the metal that joins it (`scripts/checks/antenna_gds.py`); also on a gate under a Metal4 plate and on the routed engine with its diodes stripped, which must fail |
| `make signoff` | Both levels to GDS, the sign-off command on the engine and the top, the hand-off views, then the project's own checks (`make signoff-own`) |
| `make` | Vectors and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |

## Targets and measured figures

The table gives each target of the specification against the latest
measured figure of release 1.1, with the run that produced it (release 2.0's
figures so far follow the table). Sign-off figures are the
sign-off command's own, at the worst mode and corner. The last column marks
the figures that rest on the SRAMs' Liberty views (S), the engines' timing
views or the engines' own runs (E) and the PLL's estimated views (P).

| Target | Limit | Measured | Run | Rests on |
|---|---|---|---|---|
| Cycles per codeword, mean of 8 iterations | 1,650 | 1,506 in the workload run of 24 codewords, from its fifth release (not a sustained figure: at that workload's mean of 7.833 iterations of 792 cycles, four engines release a codeword no faster than every 1,551 cycles in a sustained run) | bench `test=workload` (engine sign-off run of the fifth pass, top sign-off run of the seventh pass) | -- |
| Cycles per iteration | 800 | 793 | bench `test=workload` (engine sign-off run of the fifth pass, top sign-off run of the seventh pass) | -- |
| Engine logic cells (size check) | 51,000; the limits' cell ceiling 34,000 (twice the estimate), the plan 17,000 | 46,210 (49,344 after synthesis, buffers and ties included) | engine sign-off run, fifth pass | -- |
| Top logic cells (size check) | 45,000; the limits' cell ceiling 30,000 (twice the estimate), the plan 15,000 | 26,797 (29,326 after synthesis) | ECO 1 sign-off run | -- |
| Setup and hold, engine, every mode and corner | 0 ns | +0.599 / +0.045 ns | engine sign-off run, fifth pass | S |
| Setup and hold, top, every mode and corner | 0 ns | +0.067 / +0.052 ns (release 1.0: +0.068 / +0.049 ns) | ECO 1 sign-off run (top sign-off run, seventh pass) | S, E, P |
| Flat timing across both levels | met | setup +0.0672 ns (func, slow); hold +0.0446 ns (fast) | `make check-flat-timing` on the ECO 1 layout | S, P |
| Insertion delay, PLL pin to any register or SRAM | 5.1 ns (4.8 ns with margin) | 4.309 ns (inside `u_engine0`) | `make check-insertion` on the ECO 1 layout | S, P |
| Dispatch to `u_engine0`: input register, intrinsic SRAM, reorder buffer | 4 cycles each | 3, 4, 3 (release 1.0: 4, 5, 4) | lane latency bench on ECO 1's patched copy (at 117730d) | -- |
| Partition utilization | 52% | 51.8% (1,674,337 um2 of cells and SRAMs over a 3,230,626 um2 core) | `make check-partitions` on the ECO 1 layout (the fifth pass's engine) | -- |
| Die area, engine / top bounding box | 3,258,500 / 21,685,650 um2 | 3,258,500 / 21,685,650 um2 | goals check of the engine's sign-off run (fifth pass) and the top's (seventh pass) | -- |
| Static IR drop, core / PLL supply | 1.5% a level / 2% | engine 0.116%; top 0.185% (VDD), 0.147% (VSS), PLL supply 0.017% | engine sign-off run (fifth pass), ECO 1 sign-off run and `make check-ir` on it | S, E, P |
| Port skew, top, func | 0.5 ns | 0.411 ns (0 of 292 port registers over; worst `u_lane0/eng_in_data[5]`) | ECO 1 sign-off run | P |
| Forwarded clocks and port registers | 300 ps | `llr_clk` 0.067 ns; `dec_clk` 0.101 ns after its port registers' mean (release 1.0: 0.091 and 0.267 ns), 0.010 ns before the budgets' mean; port registers within 0.165 ns | `make check-forwarded-clocks` on the ECO 1 layout | P |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | engine 29 of 30 / 19 of 20; top 27 of 30 / 19 of 20 (release 1.0: 18 of 20) | engine sign-off run (fifth pass), ECO 1 sign-off run | -- |
| Power, workload | -- | engine 63.3 mW; top 301.5 mW (the four engines' runs and the PLL's 4.8 mW included) | engine sign-off run (fifth pass), ECO 1 sign-off run | S, E, P |
| DRC, engine / top | 0 | 0 / 0 | engine sign-off run (fifth pass), ECO 1 sign-off run | -- |
| Line / branch coverage | 90% / 90% | engine 100% / 99.4%; top 100% / 99.7% | engine sign-off run (fifth pass), ECO 1 sign-off run | -- |

The top's figures marked ECO 1 come from the ECO's sign-off run of
`ldpc_pool-eco1` and the own checks on its layout (flow of this release's
commit, run record of ECO 1). The engine's figures come from the fifth pass's runs (flow, constraints and
testbench of commit 1fd7f24, which the flow of release 1.0 rebuilds bit for
bit); the top's and the own checks' from the seventh pass's runs, whose flow
is that of commit 008d96e (the hand-off views' script and the forwarded-clock
check's bad input those of 5c968e6). The top's figures rest
on the engines' timing views, the PLL's estimated views and the SRAMs'
Liberty views; the flat check times the engines from their netlists and
parasitics.

Release 2.0's figures so far, on the RTL of commit 5bde8ac, from its seventh flow pass (flow of 359551c; the top with the ninth ECO round of e06408f, the nine-round top):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per codeword, mean of 8 iterations | 1,650 | 1,247.25 sustained (1,100 in the workload run of 24 codewords) | `make sustained` on the RTL of commit 250869b: 240 codewords of exactly 8 iterations, from the 16th release to the last; the 1,100 from bench `test=workload`, from its fifth release |
| Cycles per iteration | 800 | 617 (616 by the schedule) | bench `test=workload`; engine unit bench 616 |
| Engine logic cells (size check) | 51,000; ceiling 34,000, plan 17,000 | 41,841 (44,771 after synthesis) | `signoff run signoff/ldpc_engine.toml --only size` on the trial synthesis |
| Dispatch to `u_engine0`: input register, intrinsic SRAM, reorder buffer | 4 cycles each | 3, 4, 3 | `make latency` (`make latency-fault` fails at 5) |
| Frame error rate at 5.0 dB, `NM` = 12 / 16 | -- | 0.0145 / 0.0145 | `make fer` (run record of the model's frame error rate) |
| Setup and hold, engine / top, every mode and corner | 0 ns | +0.597 / +0.052 ns; +0.159 / +0.046 ns | engine sign-off run of the seventh pass of release 2.0; top sign-off run of its nine-round top |
| Flat timing across both levels | met | +0.159 ns (func, slow); +0.046 ns hold (bypass, fast) | `make check-flat-timing`, seventh pass of release 2.0, nine-round top |
| Insertion delay | 5.1 ns (4.8 with margin) | 4.212 ns | `make check-insertion`, seventh pass of release 2.0, nine-round top |
| Forwarded clocks and port registers | 300 ps | `llr_clk` +0.073 ns, `dec_clk` +0.157 ns from their port registers' means (slow); every port register within 0.156 ns of both means | `make check-forwarded-clocks`, seventh pass of release 2.0, nine-round top |
| Partition utilization | 52% | 51.996% on 418 rows (1,069,222 um2 of cells and 487,661 of SRAMs over 2,994,239 of core) | `make check-partitions`, seventh pass |
| Antenna ratio on the GDS, engine / top | 200 | no item over 200 in 31 categories / no item over 200 | `make check-antenna-gds`, seventh pass (engine; nine-round top) |
| Die area, engine / top bounding box | 3,258,500 / 21,685,650 um2 | 3,024,800 / 20,213,340 um2 | goals check of the seventh pass's sign-off runs |
| Static IR drop, engine / top | 1.5% | engine VDD 0.082%, VSS 0.089%; top VDD 0.111%, VSS 0.133%, PLL supply 0.017% | sign-off runs of the seventh pass of release 2.0 (top: nine rounds), and `make check-ir` on them |
| Port skew, top, func | 0.5 ns | 0.227 ns | top sign-off run, seventh pass of release 2.0, nine-round top |
| Power, workload | -- | engine 67.8 mW; top 324.7 mW | engine and top sign-off runs, seventh pass of release 2.0 (top: nine rounds) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `pkg`, `common` (wrappers), `engine`, `top` |
| `tb/` | Top-level testbench, written from the specification |
| `model/` | Reference model, encoder, channel, vector generator, code checks, Murphi models |
| `tests/` | Vectors (`cases`), unit benches (`unit`), deliberate faults (`faults`) |
| `constraints/` | SDC by level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `views/pll/` | PLL behavioural model, LEF and Liberty views with their generators |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `runs/` | Run table, run records and layout pictures |
