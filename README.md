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

![Routed layout of the ECO database of release 1.1, run full-7](runs/full-7/cpr_eco.png)

The frozen design's layout on the grid of release 1.1 (runs full-6 and full-7, the same picture)
is [runs/full-6/cpr_final.png](runs/full-6/cpr_final.png); release 1.0's (runs full-4 and
full-5) is [runs/full-4/cpr_final.png](runs/full-4/cpr_final.png).

## Release 1.2 (in progress): leakage recovery

Release 1.2 lowers the block's leakage without relaxing any target. A new stage after the route
fix, `make recover` ([flow/recover.tcl](flow/recover.tcl)), swaps cells of the routed frozen
database to a slower flavour of the same footprint (SLVT to LVT, then LVT to RVT) where setup
and hold allow; no wire changes, the clock tree's cells stay, and only the GDS is written
again. Its result, the flow variant `recovered`, is the frozen design that is signed off and the
ECO's start. An endpoint keeps at least 40 ps of setup at SS, or what it had where that was
less: the kit update's extraction takes up to 32.6 ps from an endpoint of release 1.1's frozen
database, and 7.4 ps is left for the ECO's reroutes
([runs/recover-1](runs/recover-1/record.rst)). The ECO keeps SLVT under 26.9%.

Status: release 1.2's first call, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit b984042 into an empty build folder, signed off the frozen design: its recorded
sign-off of the recovered database was **SIGNOFF PASS, 28 checks**, with setup +18.74 ps, hold
+8.04 ps, power 86.07 mW and standard-cell leakage 51.92 uW at TT, 50.8% below release 1.1's
105.51 uW ([runs/recover-1](runs/recover-1/record.rst)). The stage moved 16,021 cells and left
11.4% of the logic cells in SLVT. That call stopped with its session in the ECO's first round,
and its build folder was lost with the machine before it could be resumed, so its rows of
runs/signoff.csv never landed and it gives no release. Release 1.2's call was therefore started
again as run full-8 ([runs/full-8](runs/full-8/record.rst)): the same command from a clean
checkout of commit b09c8cb, whose stage inputs are those of b984042, into an empty build folder.
Its stamps up to the recovery stage are the first call's, and its recorded frozen sign-off gives
the same figures to the last digit: **SIGNOFF PASS, 28 checks**. The own checks, run ahead of
the call on copies of its frozen results, all pass. The call's ECO has finished its first round
(-49.19 ps, TNS -5,604 ps after its route, as in the trial below) and was stopped at the start of
its second round for a landing. Its build folder was lost with the machine after that landing,
so the call cannot be resumed, and release 1.2 needs a new call from a clean checkout. Until a
call's ECO, its ECO sign-off, its own checks of both databases, the views and the release runs
are done, release 1.1 below stays the released configuration.

A trial of the ECO on the study's recovered database (seven threads, so a forecast of the call's
ECO and not equal to it) gave the first round 2.6 times release 1.1's negative slack after its
route (-49.2 ps, TNS -5,604 ps against -41.8 ps, TNS -2,126 ps), and the second round's repair
ended at -32.1 ps, TNS -166 ps, and its route at -35.7 ps, TNS -280 ps (release 1.1: -30.0 ps,
TNS -56 ps; -33.8 ps, TNS -109 ps). Whether the third round and the closing step, which now has
the SLVT room up to 26.9%, bring the ECO to zero is open.

Targets of the job (the 40% is the job's own target, not the specification's), against release
1.1's sign-off figures:

| Target | Release 1.1 frozen / ECO | Release 1.2 |
|---|---|---|
| Standard-cell leakage at TT at least 40% lower | 105.51 / 139.52 uW (sign-off power table) | frozen: **51.92 uW, -50.8%** (run full-8's sign-off); ECO: open |
| Total power at TT not above release 1.1's | 86.84 / 90.06 mW | frozen: **86.07 mW**; ECO: open |
| SLVT share below 27.0% | 27.0% / 26.95% | frozen: **11.4%** (stage's count of the logic cells); ECO: open (capped at 26.9%) |
| Setup and hold at least release 1.1's | +18.1 / +6.9 ps frozen, +0.51 / +8.9 ps ECO | frozen: **+18.74 / +8.04 ps**; ECO: open |
| TT clock slew of the ECO at the worst tree pin not above 59.0 ps | 59.0 ps | open |
| Every target of the specification as in release 1.1 | met | frozen sign-off passes (28 checks); own checks and ECO open |

Figures of the frozen column come from run full-8's recorded sign-off (commit b09c8cb), equal
to the first call's; they are not yet a release run.

## Release 1.1

Release 1.1 is the frozen design and the kit-update ECO of run full-7
([runs/full-7](runs/full-7/record.rst)): one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout into an empty build folder, started at commit 17aacc8 and resumed in the same folder at
commits f375e07 (the ECO's third round) and 56b391e (the ECO's closing step), which changed only
the ECO's third round and closing step. The call's last part exited 0. Both configurations are
signed off:

| Release run | Configuration | Database | Commit | Result |
|---|---|---|---|---|
| frozen design | [signoff/cpr.toml](signoff/cpr.toml) | run full-7 | ad54c14 | **SIGNOFF PASS**: 30 checks pass (lock and record among them) |
| ECO | [signoff/cpr_eco.toml](signoff/cpr_eco.toml) | run full-7 | ad54c14 | **SIGNOFF PASS**: 31 checks pass (lock and record among them) |

The release runs (`signoff run signoff/cpr.toml --release` and `signoff run
signoff/cpr_eco.toml --release`, signoff 1.6d) read the databases of the call and gave its
figures; their check lines are in
[runs/full-7/release_excerpt.txt](runs/full-7/release_excerpt.txt).

- Frozen design: **SIGNOFF PASS, 28 checks** in the call: setup +18.1 ps, hold +6.9 ps (shift
  and func at FF), power 86.84 mW at TT on the workload, static drop VDD 1.42% and VSS 1.28%.
- ECO: **SIGNOFF PASS, 29 checks** in the call: setup +0.51 ps, hold +8.9 ps (func at FF),
  power 90.06 mW, static drop VDD 1.42% and VSS 1.27%; no banned cell, 504 of 54,936 instances
  (0.92%) changed or added beyond the replacements.
- Every own check passes on both databases (`make own_checks`, `make own_checks_eco`), and the
  hand-off views of the ECO database pass `make views_check`.

Both drop figures, and both power figures, are estimates: they rest on the memory's stand-in
model, as the sign-off notes. The sign-off's drop counts each memory at the stand-in Liberty's
power (about 5.85 mW at the workload); the project's `make ir_budget` counts it at the
specification's 1.5 mW budget and reads VDD 1.31% and VSS 1.21% (frozen), 1.31% and 1.20% (ECO).
The limit is 2.5% on each rail.

Release 1.0's two open rows, power and ir, came from a misstated limit: the specification's
negative added memory power (`[power] macro_mw`), meant to bring each memory to its 1.5 mW
budget. `signoff` takes only an added power above zero, as its documentation of the power check
states, so its refusal was correct and was wrongly listed as a fault of the command. With the
limit corrected, release 1.0's grid read 2.74% (frozen) and 2.75% (ECO) on VDD, over the limit
([runs/grid-1](runs/grid-1/record.rst)). What changed for release 1.1:

- Grid (commit 283781d): M7 pairs in every free gap between the reserved stripes, two in each
  wide gap, the core's edge gaps included (the east gap had no VDD strap, so the east memories
  and the output stage were fed over up to 16 um of M6); M8 pairs at half the pitch. Laid on run
  full-5's databases by `make grid_trial`: VDD 2.73% to 1.24%, VSS 2.09% to 1.08% at the Liberty
  power (run grid-1, three changes recorded).
- Route edit by query (commits ea4dd54, 9993c6f): flow/route_edit.tcl finds the access vias at
  the end of `A2O1A1Ixp33` C inputs itself and fails when a marker remains (none in run full-7's
  route).
- Tree stage (commit fa8679a, run full-6): the tree stage counted a dummy load of the tree
  builder as another sink and so left a status clock root whole; the dummy loads now go into the
  groups with the leaf buffers, and the frozen design's TT clock slew passes.
- ECO skew step (commit 4972d9c): the third round delays a stuck register's clock by up to three
  buffers and buffers its scan input where that input's hold would fall under the floor. In run
  full-7 the third round took the ECO from -33.8 ps (TNS -109 ps) to -8.5 ps (TNS -12.4 ps).
- ECO closing step (commit 56b391e): the driver of a clock tree pin over the TT slew limit less
  2 ps takes SLVT before the threshold-voltage swaps. The kit update's raised capacitance had
  taken the one long tree net from 57.9 ps to 61.0 ps, which failed `make check_layout` on the
  ECO database; the swap gives 59.0 ps (doc/eco.rst).
- ECO stage hashes: a resumed call names the ECO's stamps as a new call does (runs/full-7).

Hold is at least where release 1.0 left it: +6.9 ps frozen (release 1.0: +3.2 ps) and +8.9 ps
after the ECO (+2.7 ps). The ECO's setup margin is +0.51 ps (release 1.0: +0.79 ps), and its TT
clock slew passes by 1.0 ps: see Open items.

### Open items

- The ECO database's TT clock slew is 59.0 ps against 60 at `clkbuf_leaf_21_clk/A`, at the end
  of 63 um of the frozen tree's wire; the ECO can only swap that net's driver, so a wider margin
  needs a change in the frozen design's tree stage.
- The route edit patches a bridge on M2 on a fixed side (east); it finds the vias by query but
  does not choose the side. It found nothing to patch in run full-7's route (one via in run
  full-6's first route).
- `make ir_budget` has no `[[fault]]` entry; its failing runs are recorded in
  [runs/ir-budget.rst](runs/ir-budget.rst).
- signoff/pending is empty: no check is listed as open.

## Release 1.0

Release 1.0 is the frozen design and the kit-update ECO of run full-5, one `make signoff` from
a clean checkout that rebuilt both from the committed files, with the hand-off views of its ECO
database. Neither configuration reaches SIGNOFF PASS. In both release runs every check passes
except power and ir, which `signoff` 1.6d cannot run: it refuses the specification's negative
added memory power, which brings each memory to its 1.5 mW budget. These two checks stand open
as tool rows in signoff/pending (as it stood at commit 670e9dc), and the project's `make ir_budget` stands
in for them (static drop 1.38% on VDD and 1.30% on VSS for the frozen design, 1.39% and 1.32%
for the ECO, limit 2.5%). The release is made with those two rows open; no other check is open
in either release run. Correction (run grid-1): those two rows rested on a misstated limit, not on
a fault of the command, whose refusal matches its documentation; under the corrected limit the
sign-off's VDD drop on release 1.0's databases is 2.74% and 2.75%, over the 2.5% limit (see
Release 1.1).

| Release run | Configuration | Database | Commit | Result |
|---|---|---|---|---|
| frozen design | [signoff/cpr.toml](signoff/cpr.toml) | run full-5 | 5effbf9 | SIGNOFF FAIL: 28 pass, only power and ir fail |
| ECO | [signoff/cpr_eco.toml](signoff/cpr_eco.toml) | run full-5 | 5effbf9 | SIGNOFF FAIL: 29 pass, only power and ir fail |

Earlier release runs on equal databases: frozen design at f42252e (28 pass, only
power and ir fail), ECO of run eco-4 at dbe7aa2 (29 pass, only power and ir fail).

## Status of release 1.0 (run full-5)

- Run full-5 ([runs/full-5](runs/full-5/record.rst)): one `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout into a new build folder, started at commit
  f42252e and, after a session stop in the ECO's third round, run to its end in the same folder
  at commit 9a784fc (no flow, ECO or configuration file changed between them); exit status 0.
  - Frozen design: SIGNOFF OPEN, 27 checks pass (setup +25.7 ps, hold +3.2 ps, routing, DRC,
    LVS, equivalence, gate-level simulation, faults); only power and ir are open, on the tool
    rows below. Every own check passes. Its placed, routed and fixed databases equal run
    full-4's instance by instance and wire by wire.
  - Kit-update ECO: SIGNOFF OPEN, 28 checks pass, among them setup (+0.79 ps), hold (+2.7 ps),
    slew and capacitance at the raised capacitance, routing, DRC, LVS, equivalence, gate-level
    simulation, clocks, faults and the frozen outline, pins and macros; only power and ir are
    open. No banned cell, and 0.63% of the instances changed beyond the replacements. Every own
    check on the ECO database passes. Every stage's figures, the change count, the sign-off's
    figures, the views' checks and the layout picture equal run eco-4's
    ([runs/eco-4](runs/eco-4/record.rst)), the same ECO taken by `make eco` on run full-4's
    database.
  - Release runs (commit 5effbf9): see the table above.

Open in release 1.0, with a row in its signoff/pending:

- Power and static drop (both configurations): the specification brought each memory to its
  1.5 mW budget by a negative added power, which `signoff` 1.6d refuses, so its power and ir
  checks could not run. This was listed as a fault of the command (tried again in runs eco-3,
  full-4, eco-4 and full-5); it was a misstated limit (Release 1.1). The project's own
  `make ir_budget` stood in: 1.38% on VDD and 1.30% on VSS against 2.5% (runs full-4 and full-5),
  1.39% and 1.32% for the ECO (runs eco-4 and full-5).

Closed in runs full-4, full-5 and eco-4: one `make signoff` from a clean checkout rebuilds and
signs off both the frozen design and the ECO with only the tool rows open (run full-5); the routing markers of the
frozen design (a route edit moves the access via off the end of an `A2O1A1Ixp33` C input,
runs/full-4); the clock slew at TT of both databases (52.4 ps frozen, 53.7 ps after the ECO,
against 60 ps) and both clock-slew faults. Hold is met with little to spare, on top of the
8 ps of hold uncertainty: +3.2 ps in the frozen design (shift mode at SS, a scan input port),
+2.7 ps after the ECO (func mode at FF, a scan path between chain neighbours whose wire the
ECO's full reroute shortened, runs/full-5). The ECO's setup margin is +0.79 ps,
after a closing step of threshold-voltage swaps whose timing equals the sign-off's.

RTL freeze: the RTL is frozen at commit 328dd0b. An RTL change needs a reason from a report, a
review or a failing test.

## Kit-update ECO

`make kit` applies the kit update to copies of the installed views, and `make eco` takes it on
the frozen database in three rounds and a closing step ([doc/eco.rst](doc/eco.rst)): the first
round swaps the banned cells to the next drive, splits the three cells without one, repairs at
the raised capacitance and routes every signal net again; the second and third repair on the
round before's own extraction, keeping only changes that lower the total negative slack, and
route again on the guides; the third first delays the clock of stuck endpoint registers by one
to three buffers, with their scan inputs buffered where hold needs it (75 registers in run
full-7); the closing step swaps threshold voltages only, first for the TT clock slew and then
for setup, so its timing is the sign-off's. By the stages' extraction at SS, run full-7 went
from +5.3 ps (frozen database at the raised capacitance) to -41.8 ps (first round), -33.8 ps
(second), -8.5 ps (third) and +0.51 ps (closing step), with no banned cell and 0.92% of the
instances changed beyond the replacements. Release 1.0's ECO (runs eco-4 and full-5, on the
earlier grid) went from +5.3 ps to -49.3, -5.6, -2.4 and +0.8 ps.

## Targets and results

Both columns come from run full-7, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout (commits 17aacc8, f375e07 and 56b391e, RTL 328dd0b): its recorded sign-offs of both
configurations and its own checks of both databases. Slack is at SS with 5% OCV and 28 ps of
setup and 8 ps of hold uncertainty. Power and drop are estimates (the memory's stand-in model).

| Target | Frozen design (full-7) | ECO (full-7) | Source |
|---|---|---|---|
| 1.0625 GHz (941.176 ps), setup at SS, func and shift | +18.1 ps | +0.51 ps, TNS 0 | sign-off slack |
| Hold at SS and FF | +6.9 ps (shift and func at FF) | +8.9 ps (func at FF; +23.2 ps at SS in the shift mode) | sign-off slack |
| Port budgets (376 ps in, 423 and 518 ps out), port registers near the mean arrival | met; port registers within 28.8 ps of the mean at SS (47.1 ps allowed) | met; within 32.7 ps at SS (47.1 ps allowed) | sign-off clocks, make check_layout |
| Clock slew at most 60 ps at TT, every pin of the tree | met: 57.9 ps at the worst tree pin, 43.5 ps at register and macro clock pins (65.5 and 48.8 ps at SS) | met: 59.0 ps at the worst tree pin, 45.7 ps at register and macro clock pins (64.9 and 49.5 ps at SS) | sign-off clocks, make check_layout |
| About 48,000 cells | 50,468 at synthesis (48,197 without buffers and ties), NUM_PHASES = 6; 54,110 logic cells after routing, 6,247 um2 | 55,386 logic cells after the ECO, 6,754 um2 | sign-off size, make check_layout |
| Four symbols per cycle | 4.0 in the workload run | same RTL | sign-off bench |
| SLVT at most 28% of cells | 27.0% | 27.0% | make check_layout |
| Starting utilization 51%, outline 2:3, die at most 16,470 um2 | 0.512, core 102.6 x 153.9 um, die 16,462 um2 (final 0.544 with macros) | unchanged (final 0.576 with macros) | make check_layout, sign-off goals |
| One third of M7 free for the chip | 1,298 of 1,603 tracks free, all of the six stripes | 1,263 of 1,603 free, all of the six stripes | make check_layout |
| Signals on M1 to M7, supply on M8 and M9 | met | met | sign-off routing |
| Power | 86.84 mW at TT on the workload, 58.55 mW of it in the memories at their Liberty power | 90.06 mW | sign-off power, estimates |
| Static IR drop at most 2.5% per rail, memories at the stand-in Liberty's power (5.85 mW), as the sign-off counts them | VDD 1.42%, VSS 1.28% | VDD 1.42%, VSS 1.27% | sign-off ir, estimates |
| The same drop with the memories at their 1.5 mW budget, the specification's case | VDD 1.31%, VSS 1.21% | VDD 1.31%, VSS 1.20% | make ir_budget, estimates |
| Full scan, 16 chains | 16 chains, 4,757 flip-flops; shift simulation passes | shift simulation passes on the ECO netlist | make check_placement, make scan_shift |
| No unknown output after reset | none on the RTL; on the netlist no unknown control output, and known, equal outputs from three power-up states | the same on the ECO netlist | make reset_x, make reset_x_gates |
| Routing, DRC, LVS | 0 markers (the route edit found nothing to move); DRC and LVS pass | routing (0 markers), DRC and LVS pass | sign-off |
| Coverage and mutants | 100% of lines and branches; every mutant caught | same RTL; coverage and mutants pass in the ECO sign-off | sign-off, in CI |
| Kit update: no banned cell, at most 5% of instances changed beyond the replacements | 12,917 banned instances (11,781 to swap, 1,136 to split) | 0 banned; 504 of 54,936 instances (0.92%) changed or added beyond the replacements; macros, outline and pins unchanged | make eco_count |

Release 1.0's figures (run full-5, earlier grid) are in its record
([runs/full-5](runs/full-5/record.rst)).

## Sign-off

The sign-off is the machine's `signoff` command with the locked limits:
[signoff/cpr.toml](signoff/cpr.toml) for the frozen design and
[signoff/cpr_eco.toml](signoff/cpr_eco.toml) for the ECO, which reads the kit update's Liberty
copies (without the banned cells) and extraction rules, and holds ports, pins and outline to
the frozen database. `make signoff` rebuilds the frozen design from a clean
checkout to GDS (route fix and, from release 1.2 on, the leakage recovery stage included),
applies the kit update, runs the ECO while the frozen design's sign-off runs,
then the ECO's sign-off and the project's own checks on both databases, and fails if any of
them fails. The own checks cover
what the command does not measure, or cannot run here:

- `make scan_shift`: a shift simulation in Icarus through all 16 chains of the final netlist;
- `make reset_x` and `make reset_x_gates`: four-state simulation after the shortest reset, on the
  RTL and on the final netlist, and three power-up states on the netlist;
- `make check_layout`: the SLVT share, utilization, the M7 reservation, and clock insertion,
  skew and slew at every pin of the tree at SS, TT and FF;
- `make ir_budget`: static drop of VDD and VSS with the memories at their 1.5 mW budget, the
  specification's case, beside the sign-off's ir check, which counts the memories at their
  Liberty power; `make grid_trial` lays flow/pdn.tcl on a routed database and runs the same drop
  at the table's power, to judge a grid change before the flow runs again;
- `make eco_count`: banned instances, the share of changed instances, macros, outline and pins
  of the ECO database against the frozen one;
- `make bench_phases`: the thirteen bench runs at `NUM_PHASES` 7 to 12, each on a copy of
  rtl/cpr.sv with that default and on vectors that the model gives for it, since the sign-off's
  bench runs only the RTL's default (in CI; Testbench runs, "Other values of NUM_PHASES");
- `make check_placement`: the placed design and the flow's settings against the floorplan and
  scan targets, with both modes' SDC (in CI).

Each own check is seen to fail on a planted fault, through the `[[fault]]` entries of the
sign-off configurations, except `make ir_budget`, whose failing runs (memories at the stand-in
Liberty's power on run full-1, and a grid fed from one VDD pin on run full-3) are recorded in
[runs/ir-budget.rst](runs/ir-budget.rst).

## Hand-off views

`make views` writes the views of the ECO database to build/views/: GDS, a LEF abstract that
leaves the reserved M7 stripes free, a Liberty timing model at SS, TT and FF (one session a
corner), the netlist, SPEF per corner with the kit update's rules, and a self-contained SDC for
each mode. `make views_check` reads them back. Views that rest on the memory's typical-only
model are marked as estimates. [doc/integration.rst](doc/integration.rst) describes them. The
views of release 1.1 were built from run full-7's signed-off ECO database (commit 56b391e) and
read back by `make views_check` (all items pass): latest clock insertion of the models 299.8 ps
at SS, 226.0 ps at TT and 183.8 ps at FF.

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
lock,design,bench,coverage`, the bench at `NUM_PHASES` 7 to 12 (`make bench_phases`), the
mutants, the flow through global placement, `signoff run --early` on the placed database and the
placement check. The flow's later stages are
`make place_repair`, `cts`, `grt`, `route`, `final`, `route_fix`, `kit` and `eco`;
`make layout_image` draws the routed layout and `make views` writes the hand-off views. Build
results go to build/.
