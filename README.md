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

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review findings in `doc/design_review.rst`.

## Status

The block is **not signed off**. Both levels are routed to GDS. The engine
has a complete sign-off run in every mode; the top's run covered every check
but DRC, levels, goals and record, whose DRC decks had not finished when the
session ended (runs/flow_second_pass.rst):

- The engine's run has 27 checks passing, among them slack in every mode and
  corner (+0.34 / +0.013 ns), gatesim, equiv, DRC, LVS, antenna, IR drop and
  mutants. rtl (286 registers not matched, down from 1,814) and electrical
  (intrinsic store SRAM outputs up to 96 fF against 64 fF) stay open.
- The top's run fails on slack (setup -0.40 ns in the intake, hold at a scan
  input and at the PLL lock synchronizer in bypass), on the reorder SRAM's
  supply pins, which are not joined to the grid (grid, macros, ir, lvs), on
  two shorts between VDD and LLR pins at the notch edge (routing, lvs), on
  the scan port budgets of the SDC it was built with (sdc; the SDC is back to a quarter of the period since), and on clocks, electrical and
  crossings items. Every miss stands in `signoff/pending` with its figure.

RTL freeze has not been declared: the engine's rtl item and the intake's
setup miss may still call for RTL changes. The project's own checks ran on
these runs where they could (see the table).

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

`make ci` runs the sign-off command's lock, design, bench, mutants and
coverage checks on both levels, takes the engine through global placement
with the flow gate and the floorplan check (which must also fail on a bad
input), places the engine, synthesizes the top and runs `signoff --early` on
both levels. The routed flow, the full sign-off runs and the project's own
checks (`make signoff-own`: flat timing, insertion delay, partitions, IR
share, clock slew in `scripts/checks`, scan shift and four-state netlist
simulations in `tests/gates`, the engine abstract check) are outside CI,
because they take hours. Each of the own checks also runs on a bad input
that must fail. A clean-clone CI run of the previous commit set took 21
minutes; this one adds the coverage runs (about three minutes). Other targets:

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
| Cycles per codeword, mean of 8 iterations | 1,650 | 1,506 | bench `test=workload` (both sign-off runs) |
| Cycles per iteration | 800 | 793 | bench `test=workload` (both sign-off runs) |
| Engine logic cells (size check) | 51,000 (34,000 planned) | 48,966 after synthesis | engine sign-off run |
| Top cells after synthesis | 45,000 (30,000 planned) | 29,596 | `make pool-synth`, `runs/flow_second_pass.rst` |
| Setup and hold, engine, every mode and corner | 0 ns | +0.34 / +0.013 ns | engine sign-off run |
| Setup and hold, top, every mode and corner | 0 ns | -0.40 / -1.24 ns (hold at the lock synchronizer in bypass) | top sign-off run |
| Flat timing across both levels | met | setup -2.12 ns (func, slow), hold -2.66 ns (shift, slow) | `make check-flat-timing` on both sign-off runs |
| Insertion delay, PLL pin to any register or SRAM | 5.1 ns | 6.28 ns (inside `u_engine2`) | `make check-insertion` |
| Partition utilization | 52% | 54.9% (1,643,559 um2 of cells and SRAMs over a 2,993,790 um2 core) | engine final stage, `runs/flow_second_pass.rst` |
| Static IR drop, core / PLL supply | 1.5% a level / 2% | engine 0.093%; top not measured (grid in two pieces) | both sign-off runs |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | engine 28 of 30 / 19 of 20; top 26 of 30 / 18 of 20 | both sign-off runs |
| Power, engine workload | -- | 65.4 mW | engine sign-off run |
| DRC, engine / top | 0 | 0 / not finished (the top's deck was still running when the session ended) | both sign-off runs |

The outline that gives 52% from the measured area is stated in
`runs/flow_second_pass.rst`.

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
