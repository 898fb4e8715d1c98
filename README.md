# ldpc_pool: four-engine GF(64) LDPC decoder pool

`ldpc_pool` is a pool of four non-binary LDPC decoders for a deep-space
telemetry receiver, in IHP SG13G2 at 120 MHz. It takes 128-bit beats of
channel LLRs from the demodulator, decodes each codeword of 88 GF(64) symbols
(rate 1/2) by layered extended min-sum in one of four hardened engine
partitions (`ldpc_engine`), and releases the decoded symbols in arrival order
on a 64-bit port with the iteration count and a pass flag. A daisy-chained
register ring sets the PLL dividers and the iteration cap. The PLL is the
analog team's black box. The design holds 17 SRAMs and an L-shaped outline.

![Engine partition after routing](runs/ldpc_engine_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review findings in `doc/design_review.rst`.

## Status

The block is **not signed off**. The engine partition is routed and has a
full sign-off run (`SIGNOFF FAIL`: 25 checks pass, among them slack in every
mode and corner, DRC, LVS, routing, antenna and IR drop; gatesim, rtl and
electrical fail and stand in `signoff/pending`). The top has been rebuilt on
the routed engine's views and taken through its clock tree only; it has no
routed database and no sign-off run yet. RTL freeze has not been declared.
Open items stand in `signoff/pending`; the run record is
`runs/flow_first_pass.rst`.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6),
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
measured figure, with the run that produced it. Placement figures are at the
slow corner with ideal clocks, 5% OCV and the 0.25 ns setup uncertainty; they
rest on the SRAMs' Liberty views and, at the top, on engine views written
from the placed engine, so they are estimates until sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per codeword, mean of 8 iterations | 1,650 | 1,506 | bench `test=workload` |
| Cycles per iteration | 800 | 793 | bench `test=workload` |
| Engine logic cells (size check) | 51,000 (34,000 planned) | 46,384 | `signoff --only size`, `runs/trial_synthesis.rst` |
| Top cells after synthesis | 45,000 (30,000 planned) | 29,949 | `make pool-synth`, `runs/flow_pool_first.rst` |
| Placed WNS / TNS, engine | -0.42 ns | +0.30 / 0.00 ns | `make engine-place`, `runs/flow_engine_outline.rst` |
| Placed WNS / TNS, top | -0.42 ns | 0.00 / 0.00 ns | `make pool-place`, `runs/flow_pool_first.rst` |
| Partition utilization | 52% | 50.0% placed (1,900 x 1,600 um), 55% after the clock tree and hold buffers | `make check-partitions` (placed top), `runs/flow_first_pass.rst` |
| Channel between partitions | 30 um | 30 um (plan) | `flow/ldpc_pool/config.mk` |
| PLL keep-out | no cell | no cell at placement | `make pool-check` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (top), 27 of 30 / 19 of 20 (engine) | `signoff --only mutants` |
| Setup and hold, engine, every mode and corner | 0 ns | +0.27 / +0.016 ns | engine sign-off run, `runs/flow_first_pass.rst` |
| Setup and hold, top | 0 ns | -0.88 / -0.11 ns after the clock tree (flow estimate) | `make pool-cts`, `runs/flow_first_pass.rst` |
| Insertion delay, PLL pin to any register | 5.1 ns | not run (engines' pins at 3.4 ns at the top's clock tree, 2.2 to 2.8 ns inside) | `runs/flow_first_pass.rst` |
| Static IR drop, core / PLL supply | 1.5% a level / 2% | engine passes the sign-off command's ir check; top not run | engine sign-off run |
| Flat timing across both levels | met | not run | |

Every figure above was measured on the RTL and scripts of the commit that
adds this table.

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
