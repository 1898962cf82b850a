# Geretsried-CPR

Geretsried-CPR is the blind-phase-search carrier tracker of a line-of-sight MIMO backhaul modem.
It takes four equalized symbol streams at one symbol per stream per cycle of a 1.0625 GHz clock,
finds each stream's carrier phase over a sliding window of 8 to 63 symbols, resolves the
quarter-turn ambiguity, derotates the symbols and returns them to the demapper. A least-squares
mapper turns the four stream phases into corrections for the front-end derotators. The block
`cpr` is flat, in ASAP7, with ten 64x64 register-file macros, built with
OpenROAD-flow-scripts.

- Specification: [doc/specification.rst](doc/specification.rst) (units, pipeline, memories,
  clocking, floorplan, budgets)
- Interface: [doc/interface.rst](doc/interface.rst) (ports, formats, latencies, settings, reset)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Runs: [runs/](runs/)

## Status

Not signed off. Run full-1 took the frozen RTL through the whole flow to GDS and the full
sign-off (RTL of commit 328dd0b, flow of commit f712be3, database of the route fix stage).
Setup, hold, clocks, electrical limits, routing, DRC, LVS, power, gate-level simulation and
equivalence pass. Open: the static drop on VDD (3.48% against 2.5%, with the memories counted
at far more than their budget), the clock slew inside the tree at the typical corner (68.8 ps
against 60 ps, while register and memory clock pins stay at 51.7 ps), and the fault of that
check, which cannot pass its clean run while the slew is open. Each stands in
[signoff/pending](signoff/pending) with its figure and reason. The figures below come from
run full-1; its record is [runs/full-1](runs/full-1/record.rst).

RTL freeze: the RTL is frozen at commit 328dd0b. From here on an RTL change needs a reason
from a report, a review or a failing test.

![Routed layout, run full-1](runs/full-1/cpr_final.png)

| Target | Measured | Source |
|---|---|---|
| 1.0625 GHz (941.176 ps): setup at SS with 5% OCV and 28 ps uncertainty, both modes | +15.1 ps worst setup slack (func, SS) | sign-off |
| Hold at SS and FF with 8 ps uncertainty | +14.4 ps at SS, +6.4 ps at FF | sign-off |
| Port budgets: 376 ps in, 423 ps and 518 ps out, from the mean clock arrival | met; port registers within 28.5 ps of the mean at SS (47 ps allowed) | sign-off, make check_layout |
| Clock-pin slew at most 60 ps at TT | 42.2 ps at register clock pins, 51.7 ps with memory clock pins; 68.8 ps inside the tree (open) | sign-off, make check_layout |
| About 48,000 cells | 50,468 at first synthesis (48,197 without buffers and ties), NUM_PHASES = 6 | sizing record |
| Four symbols per cycle (one per stream) | 4.0 in the workload run | sign-off bench |
| SLVT at most 28% of cells | 27.0% | make check_layout |
| Starting utilization 51%, outline 2:3 | 0.512 at floorplan, core 102.6 x 153.9 um | make check_layout |
| One third of M7 tracks free of the block's metal | 1,481 of 1,603 tracks free (0.92), every track of the 6 reserved stripes | make check_layout |
| Signals on M1 to M7, supply on M8 and M9 | no net above M7, no supply above M9 | sign-off routing |
| Static IR drop at most 2.5% per rail | VDD 3.48% (open, see signoff/pending), VSS 2.46% | sign-off ir |
| Full scan, 16 chains | 4,757 SDFH in 16 chains of 297 and 298; shift simulation passes | make check_placement, make scan_shift |
| No unknown control output after reset | none on the RTL and on the final netlist | make reset_x, make reset_x_gates |
| Routing, DRC, LVS | 0 router markers; 0 DRC markers beyond the classes that stock blocks break, on 36 of the 176 windows that the deck samples; LVS clean by the kit's trace, memories as black boxes | sign-off |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 and 20 of 20 | sign-off, in CI |
| Power at the workload (TT) | 101.3 mW, of which the memories 73.6 mW | sign-off power (estimate: typical-only memory view) |

## Sign-off

The sign-off is the machine's `signoff` command with [signoff/cpr.toml](signoff/cpr.toml)
and the locked limits. `make signoff` rebuilds the layout from a clean checkout to GDS, runs
`signoff run signoff/cpr.toml` and then the project's own checks, and fails if any of them
fails. The design is flat, so no flat-timing script across levels is needed. The own checks
cover what the command does not measure:

- `make scan_shift`: a shift simulation in Icarus through all 16 chains of the final netlist;
- `make reset_x` and `make reset_x_gates`: a four-state simulation in which no control output
  is unknown after the shortest reset, on the RTL and on the final netlist;
- `make check_layout`: the SLVT share, utilization against the 51% start, the M7 reservation,
  and clock insertion, skew and slew over all registers and memory clock pins at SS, TT and FF;
- `make check_placement`: the placed design and the flow's settings against the floorplan and
  scan targets (in CI).

Each own check is seen to fail on a planted fault, through the `[[fault]]` entries of the
sign-off configuration.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest. `.ci/run` installs pytest and fails if a tool is missing.

## Test command

```
make ci
```

runs the model's unit tests, `signoff run signoff/cpr.toml --only lock,design,bench,coverage`,
the mutants, the flow through global placement, `signoff run --early` on the placed database
and the placement check (`scripts/check_placement.tcl`). The flow's later stages are `make cts`,
`grt`, `route`, `final` and `route_fix`; `make layout_image` draws the routed layout. Build
results go to build/.
