# Geretsried-CPR

Geretsried-CPR is the blind-phase-search carrier tracker of a line-of-sight MIMO backhaul modem.
It takes four equalized symbol streams at one symbol per stream per cycle of a 1.0625 GHz clock,
finds each stream's carrier phase over a sliding window of 8 to 63 symbols, resolves the
quarter-turn ambiguity, derotates the symbols and returns them to the demapper. A least-squares
mapper turns the four stream phases into corrections for the front-end derotators. The block
`cpr` is flat, in ASAP7, with ten 64x64 register-file macros, built with
OpenROAD-flow-scripts. After sign-off of the frozen design, a late kit update (twelve banned
small cells, wire capacitance 12% higher on M1 to M3 and 8% on M4 to M7) is taken as an ECO on
the frozen routed database.

- Specification: [doc/specification.rst](doc/specification.rst) (units, pipeline, memories,
  clocking, floorplan, budgets, the kit update)
- Interface: [doc/interface.rst](doc/interface.rst) (ports, formats, latencies, settings, reset)
- Integration notes: [doc/integration.rst](doc/integration.rst) (pins, supply, M7 reservation,
  clocks, scan, hand-off views)
- Kit-update ECO note: [doc/eco.rst](doc/eco.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Runs: [runs/](runs/)

## Status

The block is not signed off, and release 1.0 is not made. The frozen design was rebuilt in a
build folder that started empty, from a clean clone (`make route_fix kit eco_synth`, then
`make signoff`), and its sign-off gave SIGNOFF FAIL: 25 checks pass, with setup +26.0 ps and
hold +1.3 ps, routing and faults fail, and power and ir stay open (run full-3,
[runs/full-3](runs/full-3/record.rst)). The ECO part of that `make signoff` did not complete
(below). Open for the frozen design, each with a row in signoff/pending:

- Routing: four M1 spacing markers at two `A2O1A1Ixp33` cells, between the wires on their C
  input and Y output. The router's own check ended at zero, and the frozen flow has no stage
  that routes nets again after the route; the kit-update ECO replaces every such cell.
- Clock slew at TT: the memory clock buffers are now BUFx12f and within the limit, but 17 tree
  pins below the window sums' clock gates read up to 73.3 ps against 60 ps (four attempts
  recorded). The fault `layout_clock_weak` cannot pass its clean run while this stays open.
- Power and static drop: the specification brings each memory to its 1.5 mW budget by a
  negative added power, which `signoff` 1.6d refuses, so its power and ir checks cannot run.
  This is listed as a fault of the command, and the project's own `make ir_budget` stands in:
  1.38% on VDD and 1.31% on VSS against 2.5%.

Hold at +1.3 ps is thin: the route fix's setup swaps, which keep 25 ps of setup for the ECO,
are taken back only when hold turns negative. The rows of [signoff/pending](signoff/pending)
give each open item's cause and attempts.

RTL freeze: the RTL is frozen at commit 328dd0b. An RTL change needs a reason from a report, a
review or a failing test.

![Routed layout of the frozen design, run full-3](runs/full-3/cpr_final.png)

## Kit-update ECO

`make kit` applies the kit update to copies of the installed views, and `make eco` takes it on
the frozen database in two rounds: the first swaps the banned cells to the next drive, splits
`A2O1A1Ixp33` into `AND2x2` and `OAI21xp5` and the 333 cells into an AND-OR and an inverter,
repairs at the raised capacitance and routes every signal net again; the second repairs on the
first round's own extraction, keeping only changes that lower the total negative slack, and
routes again only the nets it changes ([doc/eco.rst](doc/eco.rst)).

The last ECO with a sign-off is run eco-1 (one round, on run full-2's database, with the older
split): no banned cell, 0.21% of the instances changed beyond the replacements, outline, pins
and macros kept, equivalence, gate-level simulation, routing, DRC and LVS passing, but setup
missed by 46.4 ps at SS on 150 endpoints and two slew pins over the limit.

Run eco-2 takes both rounds to run full-3's database ([runs/eco-2](runs/eco-2/record.rst)). By
the stage's own extraction at SS it starts at +6.3 ps, reads -39.3 ps after the first round and
-9.6 ps (one endpoint) after the second round's repair. The second round's incremental route
stopped twice with DRT-1231 on pins of untouched flip-flops and was in its third attempt when
this session's work stopped, so run eco-2 has no routed database, sign-off or views, and the ECO column
below still gives run eco-1.

## Targets and results

Frozen design: run full-3, `make signoff` in a build folder that started empty (RTL 328dd0b,
flow and sign-off configuration of commit 8540ed6, faults again at c51c8c5), the sign-off and
the own checks on the route fix's database. ECO: run eco-1 (database of commit 58f0479,
sign-off configuration of commit 1ce4645). Slack is at SS with 5% OCV and 28 ps of setup and
8 ps of hold uncertainty.

| Target | Frozen design (full-3) | ECO (eco-1) | Source |
|---|---|---|---|
| 1.0625 GHz (941.176 ps), setup at SS, func and shift | +26.0 ps | -46.4 ps on 150 endpoints, TNS -1,397 ps (open) | sign-off slack |
| Hold at SS and FF | +1.3 ps | +25.9 ps at SS, +9.9 ps at FF | sign-off slack |
| Port budgets (376 ps in, 423 and 518 ps out), port registers near the mean arrival | met; port registers within 27.9 ps of the mean at SS (47.1 ps allowed) | met; 24.3 ps of skew | sign-off clocks, make check_layout |
| Clock slew at most 60 ps at TT, every pin of the tree | 44.9 ps at register and macro clock pins; 73.3 ps on 17 tree pins below the window sums' clock gates (open) | 42.8 ps at register pins (sign-off); 59.7 ps at every pin of the tree | sign-off clocks, make check_layout |
| About 48,000 cells | 50,468 at synthesis (48,197 without buffers and ties), NUM_PHASES = 6; 53,896 after routing, 6,223 um2 | 55,613 cells after the ECO, 6,683 um2 | sign-off size |
| Four symbols per cycle | 4.0 in the workload run | same RTL | sign-off bench |
| SLVT at most 28% of cells | 27.0% | 27.0% | make check_layout |
| Starting utilization 51%, outline 2:3, die at most 16,470 um2 | 0.512, core 102.6 x 153.9 um, die 16,462 um2 | unchanged | make check_layout, sign-off goals |
| One third of M7 free for the chip | 1,457 of 1,603 tracks free, all of the six stripes | 1,419 of 1,603 free, all of the six stripes | make check_layout |
| Signals on M1 to M7, supply on M8 and M9 | met | met | sign-off routing |
| Static IR drop at most 2.5% per rail, memories at 1.5 mW | VDD 1.38%, VSS 1.31% (own check; the sign-off's is open) | VDD 1.67%, VSS 1.57% (own check) | make ir_budget |
| Full scan, 16 chains | 16 chains of 297 and 298; shift simulation passes | shift simulation passes on the ECO netlist | make check_placement, make scan_shift |
| No unknown output after reset | none on the RTL; on the netlist no unknown control output, and known, equal outputs from three power-up states | the same on the ECO netlist | make reset_x, make reset_x_gates |
| Routing, DRC, LVS | 4 M1 spacing markers (open); DRC and LVS pass | 0 router markers, DRC and LVS pass | sign-off |
| Coverage and mutants | 100% of lines and branches; every mutant caught | same RTL | sign-off, in CI |
| Kit update: no banned cell, at most 5% of instances changed beyond the replacements | 12,918 banned instances (11,782 to swap, 1,136 to split; ECO log) | 0 banned; 115 of 54,468 instances (0.21%) changed beyond the replacements; macros, outline and pins unchanged | make eco_count |

## Sign-off

The sign-off is the machine's `signoff` command with the locked limits:
[signoff/cpr.toml](signoff/cpr.toml) for the frozen design and
[signoff/cpr_eco.toml](signoff/cpr_eco.toml) for the ECO, which reads the kit update's Liberty
copies (without the banned cells) and extraction rules, and holds ports, pins and outline to
the frozen database. `make signoff` rebuilds the frozen design from a clean
checkout to GDS, applies the kit update, runs the ECO while the frozen design's sign-off runs,
then the ECO's sign-off and the project's own checks on both databases, and fails if any of
them fails. The own checks cover
what the command does not measure, or cannot run here:

- `make scan_shift`: a shift simulation in Icarus through all 16 chains of the final netlist;
- `make reset_x` and `make reset_x_gates`: four-state simulation after the shortest reset, on the
  RTL and on the final netlist, and three power-up states on the netlist;
- `make check_layout`: the SLVT share, utilization, the M7 reservation, and clock insertion,
  skew and slew at every pin of the tree at SS, TT and FF;
- `make ir_budget`: static drop of VDD and VSS with the memories at their 1.5 mW budget, which
  stands in for the sign-off's power and ir checks while the command refuses the
  specification's memory power;
- `make eco_count`: banned instances, the share of changed instances, macros, outline and pins
  of the ECO database against the frozen one;
- `make check_placement`: the placed design and the flow's settings against the floorplan and
  scan targets, with both modes' SDC (in CI).

Each own check is seen to fail on a planted fault, through the `[[fault]]` entries of the
sign-off configurations, except `make ir_budget`, whose failing run on run full-1 is recorded in
[runs/ir-budget.rst](runs/ir-budget.rst).

## Hand-off views

`make views` writes the views of the ECO database to build/views/: GDS, a LEF abstract that
leaves the reserved M7 stripes free, a Liberty timing model at SS, TT and FF (one session a
corner), the netlist, SPEF per corner with the kit update's rules, and a self-contained SDC for
each mode. `make views_check` reads them back. Views that rest on the memory's typical-only
model are marked as estimates. [doc/integration.rst](doc/integration.rst) describes them. They
were built from run eco-1's database and read back by `make views_check` (all items pass); since
that database is not signed off, neither are the views.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with
its asap7 platform, Yosys with read_slang, OpenROAD, KLayout's Python module, Verilator,
Icarus Verilog and Python 3 with pytest. `.ci/run` installs pytest and fails if a tool is
missing.

## Test command

```
make ci
```

runs the model's and the kit update's unit tests, `signoff run signoff/cpr.toml --only
lock,design,bench,coverage`, the mutants, the flow through global placement, `signoff run
--early` on the placed database and the placement check. The flow's later stages are
`make place_repair`, `cts`, `grt`, `route`, `final`, `route_fix`, `kit` and `eco`;
`make layout_image` draws the routed layout and `make views` writes the hand-off views. Build
results go to build/.
