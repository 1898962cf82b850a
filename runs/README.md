# Runs

One row per run that decided something. runs/signoff.csv holds the main figures of the last
full sign-offs, written by `signoff run signoff/cpr.toml --record` (the `cpr` rows: run full-8's
recovered frozen design, commit b09c8cb; before it, run full-6's, which run full-7 wrote again) and `signoff run
signoff/cpr_eco.toml --record` (the `cpr-eco` rows: run full-7's ECO database, commit 56b391e;
before it, run eco-4's, which run full-5 wrote again).
Slack figures are at the slow corner (SS) with the 5% OCV derates, 10% on the memories and
28 ps of setup uncertainty, with ideal clocks before the tree. Routed runs give the sign-off's figures: setup at SS and the worst hold over SS and FF.

| run | commit | stage reached | WNS (ps) | TNS (ps) | hold WNS SS / FF (ps) | overflow | DRC | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
| sizing | 38fd26a | first synthesis, NUM_PHASES 6 to 12 | | | | | | | [sizing.rst](sizing.rst) |
| place-0 | 096bb91 | global placement and placement repair | -94.2 | -11,906 | | | | | [place-1/record.rst](place-1/record.rst) |
| place-1 | 52a6cd9 | global placement and placement repair | -8.0 | -69.9 | +9.0 / +0.1 | 0.195 (placer density) | not routed | 9,273 (53%) | [place-1/record.rst](place-1/record.rst) |
| full-1 | 328dd0b (RTL), 9e1c702 (flow) | GDS and full sign-off of the finish stage | +19.0 | 0 | +18.9 / +6.6 | 0 at global route | 0 router, 0 deck | cells 6,300, core 15,790 (55.5% with macros) | [full-1/record.rst](full-1/record.rst) |
| full-1, route fix | 328dd0b (RTL), f712be3 (flow) | threshold-voltage swaps on the routed database, full sign-off | +15.1 | 0 | +14.4 / +6.4 | none rerouted | 0 router, 0 deck | as above | [full-1/record.rst](full-1/record.rst) |
| full-2 | 328dd0b (RTL), 8f442cc (flow) | floorplan to GDS, route fix, full sign-off | +16.6 | 0 | +7.9 / +6.7 | 0 at global route | 0 router, 0 deck | cells 6,206, core 15,790 (54.9% with macros) | [full-2/record.rst](full-2/record.rst) |
| eco-1, first attempt | 2a998c4 | ECO round one, detailed route stopped with DRT-1231 after 105 minutes | -6.2 (start at the raised capacitance) | -6.2 | +7.9 / +7.1 (start) | | 1,721 after the second pass | | [eco-1/record.rst](eco-1/record.rst) |
| eco-1 | 1ce4645 | ECO: replacements, repair, full detailed route, count, views, full sign-off | -46.4 | -1,397 | +25.9 / +9.9 | | 0 router | cells 6,683 (57.2% with macros) | [eco-1/record.rst](eco-1/record.rst) |
| full-3 | 328dd0b (RTL), 8540ed6 (flow), c51c8c5 (faults) | `make signoff` from an empty build folder: synthesis to GDS, route fix, frozen sign-off | +26.0 | 0 | +1.3 (worst of SS and FF) | 0 at global route | 4 M1 spacing markers (open), 0 deck | cells 6,223 um2 (sign-off), 53,896 logic cells | [full-3/record.rst](full-3/record.rst) |
| eco-2 | 8540ed6 (first round), 61a6dbb (second round) | two-round ECO on run full-3: first round routed; second round repaired, its incremental route stopped twice with DRT-1231 and was not finished | -39.3 after round one, -9.6 after round two's repair (stage's extraction) | -1,139, -9.6 | +22.3 / +8.8 (stage's extraction) | | 1,207 after the second attempt's first pass | | [eco-2/record.rst](eco-2/record.rst) |
| eco-3 | 8540ed6 (first round), 022bb4b (second), 534536b (third), f7cf45e (closing step), 703fda7 (sign-off) | three-round ECO on run full-3 with full routes on the guides, useful skew at 41 registers, threshold-voltage closing step; count, recorded sign-off, release run, own checks, views | +0.4 (sign-off; -9.2, -4.0 after the second and third routes) | 0 | +10.0 (worst of SS and FF) | | 0 router markers, DRC and LVS pass | cells 6,724 um2, 55,102 logic cells | [eco-3/record.rst](eco-3/record.rst) |
| full-4 | 328dd0b (RTL), 7996597 (tree stage onward), b37bc73 (route edit), 6c73ed7 (sign-off) | tree stage to GDS in run full-3's build folder with split gated branches, route fix with hold to 5 ps, route edit, recorded frozen sign-off (SIGNOFF OPEN, power and ir only), own checks | +25.7 | 0 | +3.2 (worst of SS and FF) | 0 at global route | 0 router markers after the route edit (2 before), 0 deck | cells 6,228 um2 (sign-off), 53,900 logic cells | [full-4/record.rst](full-4/record.rst) |
| eco-4 | 6c73ed7 (`make eco`, sign-off, own checks, views), dbe7aa2 (release run) | three-round ECO on run full-4 in one `make eco`: replacements, repairs, useful skew at 29 registers, threshold-voltage closing step; count, recorded sign-off, own checks, views, release run | +0.79 (sign-off; -49.3, -5.6, -2.4 after the three routes) | 0 | +14.2 / +2.7 (sign-off, SS in the shift mode, FF in func) | | 0 router markers, DRC and LVS pass | cells 6,727 um2, 55,088 logic cells | [eco-4/record.rst](eco-4/record.rst) |
| full-5 | f42252e (frozen part, ECO rounds one and two), 9a784fc (ECO round three to own checks), 5effbf9 (release runs) | one `make signoff --record` from a clean checkout into a new build folder, resumed once after a session stop: synthesis to GDS, route edit, route fix, recorded frozen sign-off, the three-round ECO and its closing step, recorded ECO sign-off, own checks of both databases (exit 0); views; release runs of both configurations | +25.7 frozen, +0.79 ECO | 0 | +3.2 frozen (worst of SS and FF); +14.2 / +2.7 ECO | 0 at global route | 0 router markers, 0 deck, in both | cells 6,228 um2 frozen (53,900 logic cells), 6,727 um2 ECO (55,088); databases and figures equal to runs full-4 and eco-4 | [full-5/record.rst](full-5/record.rst) |
| grid-1 | 670e9dc (sign-off of run full-5's databases under the corrected limits), 283781d (grid), aed43b4 (make grid_trial) | power and ir of run full-5's databases with the memories at their Liberty power; the cause of the drop; three grid changes laid on run full-5's frozen database and judged with the project's drop script | | | | | | | [grid-1/record.rst](grid-1/record.rst) |
| full-6 (not finished) | 283781d (synthesis to GDS), bc742ad (route edit stopped), 9993c6f (route edit, route fix, first frozen sign-off), fa8679a and 9d06a30 (tree stage to frozen sign-off; ECO running) | new grid from a clean checkout: first frozen database failed faults only; after the tree-stage fix the frozen design is SIGNOFF PASS (28 checks), ir VDD 1.42% and VSS 1.28% at the memories' Liberty power, power 86.84 mW; all own checks pass; ECO in its rounds | +18.1 | 0 | +6.9 (worst of SS and FF) | 0 at global route | 0 router markers, DRC and LVS pass | cells 6,247 um2 (sign-off) | [full-6/record.rst](full-6/record.rst) |
| full-7 | 17aacc8 (call), 4972d9c (skew step), f375e07 (ECO round three), 56b391e (closing step to own checks and views), ad54c14 (release runs) | run full-6's call again from a clean checkout on a new machine, resumed twice in the same folder: synthesis to GDS, route edit, route fix, recorded frozen sign-off (SIGNOFF PASS, 28 checks), the three-round ECO with the changed skew step, the closing step with the TT clock-slew swap, recorded ECO sign-off (SIGNOFF PASS, 29 checks), own checks of both databases; views; release runs of both configurations (release 1.1) | +18.1 frozen, +0.51 ECO (-41.8, -33.8, -8.5 after the three routes) | 0 | +6.9 frozen, +8.9 ECO (worst of SS and FF) | 0 at global route | 0 router markers, DRC and LVS pass, in both | cells 6,247 um2 frozen, 6,754 um2 ECO (sign-off); ir VDD 1.42% / VSS 1.28% frozen, 1.42% / 1.27% ECO | [full-7/record.rst](full-7/record.rst) |
| recover-1 | 22519ae to b984042 (recovery stage), study folder | release 1.1's leakage baseline (power by group, leakage by flavour at TT and SS, slack distribution); each endpoint's setup loss at the kit update's extraction on run full-7's frozen database (largest 32.6 ps), which sets the stage's 40 ps guard; the recovery stage on run full-7's route-fixed database: 16,021 swaps, SLVT 27.0% to 11.4%, standard-cell leakage at TT -50.1% by the project's script; the ECO trial's first two rounds (-49.2 ps, TNS -5,604 after the first route; -35.7 ps, TNS -280 after the second); release 1.2's call (b984042): frozen part to the recovery stage, recorded frozen sign-off SIGNOFF PASS (28 checks), standard-cell leakage 51.92 uW (-50.8%), power 86.07 mW; ECO not finished | +18.74 frozen (call's sign-off) | 0 | +8.04 (worst of SS and FF, call's sign-off) | | 0 router markers, DRC and LVS pass | cells 6,247 um2 (sign-off); SLVT 11.4% | [recover-1/record.rst](recover-1/record.rst) |
| full-8 (stopped, folder lost) | b09c8cb (call) | release 1.2's call again from a clean checkout into an empty build folder, after the first call's folder (recover-1) was lost: synthesis to GDS, route fix, recovery stage (stamps equal the first call's), recorded frozen sign-off SIGNOFF PASS (28 checks), own checks ahead of the call (all pass); the ECO's first round (-49.19 ps, TNS -5,604 after its route); call stopped at the second round; its folder was lost with the machine, so it cannot be resumed | +18.74 frozen | 0 | +8.04 frozen (worst of SS and FF) | | 0 router violations | standard-cell leakage 51.92 uW at TT (-50.8%), 383.7 uW at SS (-46.5%); SLVT 11.4% | [full-8/record.rst](full-8/record.rst) |
