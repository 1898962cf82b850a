Three-round kit-update ECO on run full-3 (run eco-3)
===================================================

.. note:: Correction (record of run grid-1): the power and ir rows that this record
   calls tool rows came from a misstated limit of the specification, a negative added memory
   power, which the sign-off rejects as its documentation of the power check states. The
   command's refusal was correct. The record is otherwise left as it was written.

The kit update on the frozen database of run full-3, in the build folder of that run (a clean
clone). The first round is run eco-2's (commit 8540ed6, stamp ``eco_1-d01378c85dd8b77f``,
unchanged since). The second round was run again at commit 022bb4b, the third round at commit
534536b, and the closing step at commit f7cf45e; ``eco/eco_repair.tcl`` is the same file in all
three commits. Commit 022bb4b still had one later round, which wrote ``6_1_fill``; for the
third round the database and its extraction were copied by hand to ``6_eco_2`` with the stamp
of commit 534536b's stage layout, whose second-round stage has the same script and inputs. All
stages ran on ten threads.

Second round
------------

``eco/eco_repair.tcl`` on the first round's database and its extraction. The repair is run
eco-2's, to the same figures::

    Before the repair: setup WNS -39.3 ps, TNS -1139.1 ps at SS; hold WNS 22.2 ps at SS, 8.8 ps at FF
    Setup round 4: 40 paths under 5 ps, 0 changes kept, 13 taken back, setup WNS -9.6 ps, TNS -9.6 ps
    After the repair, on the extracted parasitics: setup WNS -9.6 ps, TNS -9.6 ps at SS; hold WNS 22.3 ps at SS, 8.8 ps at FF
    Cells changed by the repair: 155

Every signal net then lost its wires and was routed again on the guides of the incremental
global route (run eco-2's incremental route had stopped twice with DRT-1231)::

    Cells new, resized or moved: 76, nets to route: 265, wires destroyed: 265
    Wires destroyed before the detailed route: 55884
    Number of violations = 13768 (first pass), 1281, 718, 4, 2, 0; 69 minutes on ten threads

No pin-access stop. Its extraction (``6_eco_2.timing``)::

    setup_wns_slow -9.23
    setup_tns_slow -72.58
    hold_wns_slow 21.70
    hold_wns_fast 10.02
    slew_violations 1

The last endpoint of the repair (``u_input_stage.symbol_data[70]`` to
``g_stream[3].g_lane[5].u_lane.x[10]``) runs through 24 cells, all SLVT, most of them at the
largest drive of their function; its launching register is clocked 32 ps after the capturing
one by the port-register delay buffers. The route left it where it was and brought 29 more
endpoints under zero.

The closing stage of commit 022bb4b (report, GDS, count) ran on this database as
``6_1_fill``, and its sign-off was run for the figures
(``signoff run signoff/cpr_eco.toml --out build/signoff/eco_r2 -j 4``, not recorded; passing
checks other than those below left out)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_ls_mapper.rows[39]$_DFF_P_/SI 0.323 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.009234 ns (at least 0), u_input_stage.symbol_data[70]$_DFF_P_/QN to
            g_stream[3].g_lane[5].u_lane.x[10]$_DFF_P_/D; 30 of 10238 endpoints miss, by 0.07258 ns in all
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  corners      17 of 17 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        2 of 2 items passed
    ERROR faults       2 of 3 items passed
            error eco_clock_weak: the command fails without the fault
    SIGNOFF FAIL cpr-eco (not signed off): 25 passed; failed: faults, record; open: power, ir, slack, electrical

The sign-off's setup (-9.234 ps, TNS -72.58 ps) equals the stage's extraction. The ECO count
of this database: 329 instances changed or added beyond the replacements (0.60%), no banned
instance, macros and pins unchanged.

Two findings from this database:

- The repair's slew step had left the scan input over its limit without a word: it looked the
  pin up by the timer's name, in which ``rows[39]`` is a pattern that matches nothing. The
  closing step escapes the brackets and stops on a line that it cannot read.
- The fault ``eco_clock_weak`` fails its clean run: ``make check_layout`` reads 74.4 ps at TT at
  ``clkbuf_4_10__f_g_stream[2].u_window_sum.sums_clk/A`` (17 tree pins over 60 ps; register and
  macro clock pins 47.7 ps). The ECO keeps the frozen tree, whose gated window-sum branches are
  the open row clock_slew_typical, and the raised capacitance adds about 1 ps.

Trials on the second round's repair
-----------------------------------

On the repaired database before its route (trial copies, not in the flow):

- Load isolation: where a path under the margin passed a net with other loads, the loads with
  30 ps more slack moved behind a new ``BUFx2``. The repair loop read setup at +2.8 ps after four
  kept buffers and +5.2 ps after a round that kept none; with the extraction read again it read
  -9.2 ps. Taking a buffer back leaves the driver's extracted network without the returned
  loads' pin capacitance, so the loop's figures were wrong, and the real gain was 0.4 ps. Not
  adopted.
- The sizing loop run again on the repaired database found one more change (-9.6 to -6.8 ps),
  since a cell is tried once in a session.

Third round
-----------

``eco/eco_skew.tcl`` on the second round's database: of 78 endpoints under 5 ps, 41 registers
had the launch slack and input hold to give, and took a ``BUFx2_ASAP7_75t_L`` on their clock
pin; 37 were left, most for input hold between 15 and 22 ps (the step asks for 23)::

    Before the skew step: setup WNS -9.2 ps, TNS -72.6 ps at SS; hold WNS 21.7 ps at SS, 10.0 ps at FF
    Registers with a delayed clock: 41
    After the edits, new nets without parasitics: setup WNS -5.5 ps, TNS -52.7 ps at SS

``eco/eco_repair.tcl`` then::

    Before the repair: setup WNS -5.5 ps, TNS -49.8 ps at SS; hold WNS 21.7 ps at SS, 10.0 ps at FF
    Setup round 1: 37 paths under 5 ps, 16 changes kept, 279 taken back, setup WNS 0.3 ps, TNS 0.0 ps
    Setup round 2: 31 paths under 5 ps, 0 changes kept, 23 taken back, setup WNS 0.3 ps, TNS 0.0 ps
    Cells changed by the repair: 16

The worst path after it (``g_stream[1].u_derotate.s[6]`` to ``q_sin[20]``) still holds an RVT
``NOR2xp33`` (63.6 ps) and an RVT ``A2O1A1O1Ixp25`` (105.7 ps): the hold step of the round
before took them to RVT, and the repair leaves cells with less than 20 ps of hold as they are.

Every signal net was routed again on the guides::

    Cells new, resized or moved: 13, nets to route: 41, wires destroyed: 41
    Wires destroyed before the detailed route: 56086
    Number of violations = 13775 (first pass), 1331, 650, 16, 0; 76 minutes on ten threads

Its extraction (``6_eco_3.timing``)::

    setup_wns_slow -3.98
    setup_tns_slow -10.32
    hold_wns_slow 22.60
    hold_wns_fast 9.99
    slew_violations 1

The route moved setup from +0.3 ps to -4.0 ps, as the second round's had moved it from -9.6 ps
to -9.2 ps with 29 more endpoints under zero.

Closing step
------------

``eco/eco_vt.tcl`` on the third round's database and its extraction (commit f7cf45e; on the
second round's database the same step had read -9.2 to +0.2 ps with 23 swaps, in a trial)::

    Before the step: setup WNS -4.0 ps, TNS -10.3 ps at SS; hold WNS 22.6 ps at SS, 10.0 ps at FF
    g_stream\[2\].g_lane\[0\].u_lane.distance\[15\]$_SDFF_PP1_: SDFHx1_ASAP7_75t_L to SLVT for the slew at u_ls_mapper.rows[39]$_DFF_P_/SI
    Pins over their slew limit after the step: 0
    Setup round 1: 11 paths under 2.0 ps, 3 swaps kept, 47 taken back, setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 10.0 ps
    Setup round 2: 9 paths under 2.0 ps, 0 swaps kept, 1 taken back, setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 10.0 ps
    Cells swapped: 4, SLVT share 26.99%
    After the step, with the extraction read again: setup WNS 0.4 ps, TNS 0.0 ps at SS; hold WNS 22.6 ps at SS, 10.0 ps at FF

The worst path is now ``g_stream[1].u_window_sum.old_distance[49]`` to ``sums[85]`` (+0.4 ps).
The scan input's slew came from a scan wire between two lanes; the driving register took SLVT.
The margin is thin: the step stops where no swap of a cell with 15 ps of hold helps.

``make eco`` then wrote the report and the GDS, and the count (``6_eco_count.txt``)::

    denominator: 54722 instances of the start, fill and taps left out
    banned instances in the start: 12918
    replaced: 12918
    replacement parts: 1136
    resized: 269
    moved: 0
    reconnected: 82
    removed: 0
    added: 70
    changed or added beyond the replacements: 421 (0.77% of 54722, at most 5%)
    banned instances left: 0
    macros: 10 in the start, 0 differ in name, master, place or orientation
    pins that differ: 0
    ECO COUNT PASS

Of the 70 added cells, 29 were in the second round's database by its own count (the first
round's 23 hold buffers among them) and 41 are the third round's clock delay buffers.

.. image:: cpr_eco.png

Sign-off of the ECO database
----------------------------

``signoff run signoff/cpr_eco.toml --record --out build/signoff/eco -j 5`` at commit 703fda7,
which also wrote the cpr-eco rows of runs/signoff.csv (the figures line shortened)::

    PASS  lock         1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed
    OPEN  faults       2 of 3 items passed
            error eco_clock_weak: the command fails without the fault
    figures: ... cell_area_um2=6724.2 wire_length_um=2.3476e+05 period_ns=0.94118
             setup_slack_ns=0.000412 hold_slack_ns=0.009991 timed_endpoints=20770
    SIGNOFF OPEN cpr-eco (not signed off): 27 passed; open: power, ir, faults; not applicable: antenna, rebuilt, levels, record

Setup +0.412 ps equals the closing step's extraction (+0.41 ps). The three open items stand in
signoff/pending: the tool's refusal of the memory power (power, ir) and the clock-slew fault,
whose clean run fails on the frozen tree at TT.

Release run
-----------

``signoff run signoff/cpr_eco.toml --release --out build/signoff/release_eco -j 6`` at commit
703fda7 on the same database, after the recorded run had written its figures (a first release
run beside the recorded one compared its record with run eco-1's figures and failed the record
as well)::

    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    ERROR faults       2 of 3 items passed
    SIGNOFF FAIL cpr-eco (not signed off): 28 passed; failed: power, ir, faults; not applicable: antenna, rebuilt, levels

Every other check passes, the record among them. The three failures are the open rows of
signoff/pending, so release 1.0 is not made. The frozen configuration's release run is run
full-3's (SIGNOFF FAIL on routing, power, ir and faults, runs/full-3); it was not run again.

Own checks and views
--------------------

``make own_checks_eco`` at commit 703fda7 on the ECO database (exit status 2, for the one
failing item)::

    SCAN SHIFT PASS: 16 chains, 4757 flip-flops, 426 clocks
    four-state run: PASS: control outputs known from cycle 6, data outputs unknown in 47 cycles
    RESET X PASS
    PASS SLVT share             SL 0.270, L 0.235, R 0.495 of 55102 logic cells, limit 0.28 SL
    PASS utilization            floorplan 0.512 of the core, target 0.51 +- 0.015; final 0.574 (cells and macros)
    PASS M7 free tracks         1406 of 1603 tracks free (0.877, at least 0.333), per stripe 90, 90, 90, 90, 90, 90, 866 elsewhere; 762 M7 shapes
    PASS slow port registers    214 pins, arrival 253.7 to 284.8 ps, mean 267.1, skew 31.1; furthest 28.0 ps from the register mean (u_output_stage.dm_data[49]$_SDFF_PN0_/CLK), limit 47.1
    FAIL typical clock slew     worst 76.6 ps at clkbuf_4_10__f_g_stream[2].u_window_sum.sums_clk/A over 7177 tree pins, 47.4 at register and macro clock pins, 18 over the limit of 60
    VDD: worst drop 9.7 mV (1.39% of 0.70 V) at FILLER_257_1141 (62.7480, 71.0100), 46.28 mW fed over 7 M9 pins, limit 2.5%: pass
    VSS: worst drop 9.4 mV (1.34% of 0.70 V) at clkbuf_0_g_stream[0].u_window_sum.sums_clk (62.8560, 133.3800), 46.28 mW fed over 7 M9 pins, limit 2.5%: pass
    IR BUDGET PASS
    ECO COUNT PASS

The unknown data bits of the gate-level reset run (47 cycles) are the frozen netlist's as well;
their cause is still not traced. The typical clock slew is the frozen tree's (row
clock_slew_typical); the check prints the worst pin only, so whether a clock delay buffer is
among the 18 was not read.

``make views VIEWS_RESULTS=build/flow/results/asap7/cpr/eco VIEWS_RCX_RULES=build/kit/rcx_patterns.rules``
and ``make views_check`` with the same variables (all items pass)::

    PASS LEF obstructions   540 of 540 M7 tracks in the 6 stripes usable, layers not covered: none, M9 free
    PASS netlist            55928 instances, 248 ports, 10 memories
    PASS Liberty corners    latest clock insertion 298.01517 > 224.24927 > 182.35028 ps at SS, TT and FF
    SS mean core_clk arrival 281.7 ps
    reference pin g_stream[0].u_derotate.q_turned[2]$_DFF_P_/CLK

