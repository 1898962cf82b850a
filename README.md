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

Not signed off. The RTL, its testbench and the flow through placement are in place; the clock
tree, routing, GDS and the full sign-off run are the next step and have not been run.

![Placed layout, run place-1](runs/place-1/cpr_place.png)

| Target | Measured | Source |
|---|---|---|
| 1.0625 GHz (941.176 ps), setup at SS with OCV and uncertainty | -8.0 ps WNS, -69.9 ps TNS after placement repair, ideal clocks | run place-1, commit 52a6cd9 |
| Hold at SS and FF | +9.0 ps and +0.1 ps after placement repair, ideal clocks | run place-1 |
| Placed slack within 5% of the period (-47 ps) | met | run place-1 |
| About 48,000 cells | 47,926 at first synthesis with NUM_PHASES = 7 (stock adder map); 58,468 with the adder map off | sizing record (commit 38fd26a); run place-1 |
| Four symbols per cycle (one per stream) | 4.0 in the workload run | `signoff run --only bench` |
| Starting utilization 51%, outline 2:3 | 0.510, core 108 x 162 um | placement check, run place-1 |
| One third of M7 tracks reserved | 6 stripes covering 0.334 of the core width | placement check, run place-1 |
| Full scan, 16 chains | 5,223 SDFH in chains of 326 and 327 | placement check, run place-1 |
| Mutants (26 of 30, 14 of 20 in control) | 28 to 29 of 30, 20 of 20 | `signoff run --only mutants` |
| SLVT at most 28%, IR drop 2.5%, routing, DRC, LVS, sign-off in both modes | not run yet | |

The cell count at first synthesis decided NUM_PHASES = 7. That count used the platform's stock
adder map, whose ripple adders missed the window sums and lanes by up to 260 ps at placement.
With the adder map turned off (parallel-prefix carries) the netlist has 58,468 cells, so the
choice of NUM_PHASES is to be revisited with the synthesis settings that close timing.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest. `.ci/run` installs pytest and fails if a tool is missing.

## Test command

```
make ci
```

runs the model's unit tests, `signoff run signoff/cpr.toml --only lock,design,bench`, the
mutants, the flow through global placement, `signoff run --early` on the placed database and
the placement check (`scripts/check_placement.tcl`). `make place_repair` continues to placement
timing repair, and `make layout_image` draws the placed layout. Build results go to build/.
