# ldpc_pool: four-engine GF(64) LDPC decoder pool

`ldpc_pool` is a pool of four non-binary LDPC decoders for a deep-space
telemetry receiver, in IHP SG13G2 at 120 MHz. It takes 128-bit beats of
channel LLRs from the demodulator, decodes each codeword of 88 GF(64) symbols
(rate 1/2) by layered extended min-sum in one of four hardened engine
partitions (`ldpc_engine`), and releases the decoded symbols in arrival order
on a 64-bit port with the iteration count and a pass flag. A daisy-chained
register ring sets the PLL dividers and the iteration cap. The PLL is the
analog team's black box. The design holds 17 SRAMs and an L-shaped outline.

![The block after routing: three engines in the west column, the fourth east of the lane, the notch at the northeast](runs/ldpc_pool_routed.png)

The datasheet (the specification), the description of the ports and
registers, the integration notes and the design review findings are in
`doc/`.

## Status

The engine is **signed off**; the block as a whole is **not signed off**.
Both levels were rebuilt in the fourth pass with the frozen RTL, and each
has complete sign-off runs in every mode, DRC included (run record of the
fourth pass):

- Engine: `SIGNOFF PASS ldpc_engine`, 29 checks passing, among them slack in
  every mode and corner (+0.463 / +0.014 ns), electrical, clocks, DRC, LVS,
  antenna, IR drop (0.080%), rtl, equiv, gatesim, coverage and mutants.
- Top: `SIGNOFF OPEN ldpc_pool` (not signed off), 28 checks passing, among them slack in every
  mode and corner (+0.041 / +0.021 ns), DRC (0 violations), antenna, LVS,
  IR drop, crossings, levels (on the engine's passing run) and mutants.
  Open: electrical (one reorder SRAM input at 0.609 ns of slew against
  0.595 ns) and clocks (port skew 0.737 ns against 0.5 ns in func, one of
  292 port registers, behind a lane's clock gate).

Every miss stands in `signoff/pending` with its figure and cause, the
project's own checks included: flat timing (setup -1.77 ns, hold -0.70 ns),
hold across the engines' input edges (-0.39 ns, the core reset into the
engines' reset synchronizers) and the engine's utilization (55.7% against
52%; the outline that gives 52% is stated in the run record of the fourth
pass, section 6).

**RTL freeze** is declared at commit 21ca55f. The last RTL changes, each
from a sign-off report: the variable-node unit keeps no register for two
constants that synthesis removed (the engine's rtl check, 286 registers
apart), and the intake's symbol and beat-pair merges give merge levels 8 and
4 a stage each (the top's setup misses of -0.40 and -0.36 ns). The third
pass's final top still missed setup by 0.278 ns in the beat pairs' last
stage (merge levels 2 and 1); the fourth pass closed it without an RTL
change, by sizing in a timing ECO on the routed top. Any later RTL change needs a reason from a report, the review table
or a failing test.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
which judges every level, together with OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3.11 and the IHP
SG13G2 kit in `$PDK_ROOT`. `make model` also needs Rumur (Debian package
`rumur`), and `make fer` needs NumPy.

## Test command

```
.ci/run            # the same as: make ci
```

`make ci` runs the lock synchronizer proof behind the SDC's LOCK exception
in bypass (`make check-lock-bypass`, which also runs on a bad copy of
`clkrst.sv` that must fail), the sign-off command's lock, design, bench,
mutants and coverage checks on both levels, takes the engine through global placement
with the flow gate and the floorplan check (which must also fail on a bad
input), places the engine, synthesizes the top and runs `signoff --early` on
both levels. The routed flow, the full sign-off runs and the project's own
checks (`make signoff-own`: flat timing, insertion delay, partitions, IR
share, clock slew and the lock proof in `scripts/checks`, scan shift and
four-state netlist simulations in `tests/gates`, the engine abstract check)
are outside CI, the lock proof aside,
because they take hours. Each of the own checks also runs on a bad input
that must fail. The last clean-clone CI run, of the third pass's commits, took
25 minutes (1,504 s). Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates the test vectors in `tests/cases` from the model |
| `make check-code` | Code structure checks: parity rank, girth, cycle codewords, hazard distance |
| `make selftest` | Model self-test |
| `make fer` | Frame error study against exact lists (about 4 minutes) |
| `make model` | Murphi models of the dispatch protocol (outside CI) |
| `make engine-place`, `make pool-place` | Flow of each level through detailed placement |
| `make engine-views` | Routed engine: own abstract LEF, Liberty views one corner a session, GDS |
| `make engine-route`, `make pool-route` | Flow of each level through detailed routing |
| `make pool-final` | Top through the shift-mode hold stage, routing, the timing ECO on the routed database (`eco_parasitics.tcl`, `eco.tcl`) and the final stage |
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks (`make signoff-own`) |
| `make` | Vectors and the top's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |

## Targets and measured figures

The table gives each target of the specification against the latest
measured figure, with the run that produced it. Sign-off figures are the
sign-off command's own, at the worst mode and corner; they rest on the SRAMs'
Liberty views and, at the top, on the engine's timing views and the PLL's
estimated views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per codeword, mean of 8 iterations | 1,650 | 1,506 | bench `test=workload` (both sign-off runs, fourth pass) |
| Cycles per iteration | 800 | 793 | bench `test=workload` (both sign-off runs, fourth pass) |
| Engine logic cells (size check) | 51,000 (34,000 planned) | 46,210 (49,344 after synthesis, buffers and ties included) | engine sign-off run, fourth pass |
| Top logic cells (size check) | 45,000 (30,000 planned) | 26,941 (29,473 after synthesis) | top sign-off run, fourth pass |
| Setup and hold, engine, every mode and corner | 0 ns | +0.463 / +0.014 ns | engine sign-off run, fourth pass |
| Setup and hold, top, every mode and corner | 0 ns | +0.041 / +0.021 ns | top sign-off run, fourth pass |
| Flat timing across both levels | met | setup -1.77 ns (func, slow), hold -0.70 ns (func, slow) | `make check-flat-timing`, fourth pass |
| Insertion delay, PLL pin to any register or SRAM | 5.1 ns | 5.091 ns (inside `u_engine2`); hold across engine input edges -0.39 ns | `make check-insertion`, fourth pass |
| Partition utilization | 52% | 55.7% (1,668,924 um2 of cells and SRAMs over a 2,993,800 um2 core) | `make check-partitions`, fourth pass |
| Static IR drop, core / PLL supply | 1.5% a level / 2% | engine 0.080%; top 0.129% (VSS), 0.092% (VDD), PLL supply 0.017% | both sign-off runs, fourth pass |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | engine 28 of 30 / 19 of 20; top 26 of 30 / 18 of 20 | both sign-off runs, fourth pass |
| Power, workload | -- | engine 62.7 mW; top 295.6 mW (the four engines' runs and the PLL's 4.8 mW included) | both sign-off runs, fourth pass |
| DRC, engine / top | 0 | 0 / 0 | both sign-off runs, fourth pass |
| SRAM input slew, top | 0.595 ns | 0.609 ns (one reorder SRAM input) | top sign-off run, fourth pass |
| Port skew, top, func | 0.5 ns | 0.737 ns (one of 292 port registers) | top sign-off run, fourth pass |
| Line / branch coverage | 90% / 90% | engine 100% / 99.4%; top 100% / 99.7% | both sign-off runs, fourth pass |

The outline that gives 52% from the measured area is stated in the run
record of the fourth pass (section 6): engine 1,900 x 1,715 um, die
bounding box 3,990 x 5,435 um = 21,685,650 um2.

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
