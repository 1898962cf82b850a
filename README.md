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

Work in progress: the RTL, the testbench and the flow to global placement are being brought up.
Nothing is signed off.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest. `.ci/run` installs pytest and fails if a tool is missing.

## Test command

```
make ci
```

runs the model's unit tests, `signoff run signoff/cpr.toml --only lock,design,bench`, the flow
through global placement, `signoff run --early` on the placed database and the placement check.
