Run recover-1: leakage baseline of release 1.1 and the recovery stage on run full-7's database
==============================================================================================

Release 1.1 (run full-7) signs off in both configurations with 27.0% of its logic cells in
SLVT. This run records the leakage baseline of release 1.1, measures what the kit update's
extraction takes from each endpoint of the frozen database, derives the recovery stage's setup
guard from it, and runs the recovery stage (``flow/recover.tcl``) on run full-7's route-fixed
database in a study folder, so that the stage was settled before release 1.2's call started. The
RTL is the frozen one (commit 328dd0b).

Baseline: release 1.1
---------------------

Power at TT on the workload, from the sign-offs of run full-7's call (``report.json`` of each
configuration, printed with the leakage and slack tables below by ``scripts/signoff_tables.py``;
mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Frozen design
     - ECO
   * - total
     - 86.837
     - 90.061
   * - internal
     - 72.495
     - 74.924
   * - switching
     - 12.947
     - 13.708
   * - leakage (memories included)
     - 1.3945
     - 1.4285
   * - clock
     - 7.053
     - 7.247
   * - sequential
     - 7.959
     - 8.065
   * - combinational
     - 13.277
     - 16.194
   * - macro (the ten memories, Liberty stand-in)
     - 58.548
     - 58.555

Standard-cell leakage at TT, from the sign-offs' power tables (``power/instances.tsv``: every
instance but the ten memories, by the flavour that ends the cell's name; fill and taps have
none). The ten memories leak 1,289.0 uW in both.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Frozen: cells
     - Frozen: leakage (uW)
     - ECO: cells
     - ECO: leakage (uW)
   * - SLVT
     - 14,609 (26.60%)
     - 82.20 (77.9%)
     - 14,929 (26.56%)
     - 115.34 (82.7%)
   * - LVT
     - 13,946 (25.39%)
     - 22.24 (21.1%)
     - 14,154 (25.18%)
     - 22.83 (16.4%)
   * - RVT
     - 26,371 (48.01%)
     - 1.06 (1.0%)
     - 27,119 (48.25%)
     - 1.35 (1.0%)
   * - all
     - 54,926
     - **105.51**
     - 56,202
     - **139.52**

The cell counts of the power table include the tie cells; the SLVT share that the specification
bounds is counted by ``make check_layout`` over cells of class CORE: 27.0% of 54,110 frozen
(run full-7's record) and 26.95% after the ECO (run full-7's closing step).

The ECO's standard cells leak 34.0 uW more than the frozen design's. By the two power tables,
30.3 uW of that is in SLVT cells that the ECO changed (the banned SLVT cells replaced by the next
drive of the same flavour, and the repairs' swaps to SLVT), 3.2 uW in SLVT cells that it added,
and less than 0.6 uW in LVT and RVT cells.

By cell, the largest shares of the frozen design's standard-cell leakage at TT are XNOR2 in SLVT
(4,361 cells, 31.1 uW, 29.5%), the scan flip-flops SDFH in LVT (4,744 cells, 12.7 uW, 12.0%),
buffers in LVT (4,840 cells, 7.5 uW, 7.1%) and XOR2 in SLVT (1,011 cells, 7.1 uW, 6.7%).

Leakage at SS (0.63 V, 100 C) and at TT by the project's script ``scripts/leakage.tcl``
(a study run on run full-7's databases: the kit's Liberty for the frozen design, the kit
update's copies for the ECO; no switching activity read, so each state is weighed at the
timer's default input probability; uW):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Frozen TT
     - Frozen SS
     - ECO TT
     - ECO SS
   * - SLVT
     - 78.83
     - 481.67
     - 110.72
     - 676.83
   * - LVT
     - 22.64
     - 222.12
     - 23.23
     - 228.01
   * - RVT
     - 1.01
     - 13.67
     - 1.28
     - 17.49
   * - all
     - 102.48
     - **717.45**
     - 135.24
     - **922.33**

The script's TT figures are 2.9% (frozen) and 3.1% (ECO) under the sign-off's, which weighs the
states by the workload's activity. SS is 7.0 and 6.8 times TT.

Setup slack at SS in the sign-offs (``timing/MODE/SS/sta.tsv``, one worst slack per endpoint,
10,369 endpoints in func and 10,401 in shift):

.. list-table::
   :header-rows: 1

   * - Endpoints within
     - Frozen, func
     - ECO, func
   * - 10 ps of zero
     - 0
     - 95
   * - 25 ps
     - 4
     - 468
   * - 50 ps
     - 281
     - 874
   * - 100 ps
     - 1,048
     - 1,161
   * - worst
     - +18.10 ps
     - +0.51 ps

No shift endpoint is within 5.6 ns of zero in either.

What the kit update's extraction takes from each endpoint
---------------------------------------------------------

``scripts/endpoint_loss.tcl`` times run full-7's frozen database (route fix, ``fixed/6_final``)
with the flow's two corners twice: with its own extraction (``fixed/6_final.spef``, the kit's
rules) and with the ECO's start extraction (``eco/6_eco_start.spef``, the kit update's rules,
the same wires). Both leave the same 467 drivers without parasitics (the tree builder's dummy
loads, ``clkload*``). Over the 15,294 endpoints that the flow's timing sees (both modes' in one
set of constraints):

- setup loss at SS: median 7.95 ps, 90th percentile 13.64, 99th 21.47, 99.9th 25.85, largest
  **32.55 ps** (``g_stream[2].g_lane[2].u_lane.error_large``, from +132.97 ps); the worst
  endpoint goes from +18.10 to +5.30 ps, as the ECO's start read in run full-7;
- the loss does not grow as the slack falls: its largest figure is 23.3 ps among endpoints under
  50 ps, 32.6 ps between 100 and 150 ps, and under 15 ps above 500 ps;
- hold at FF changes by -9.7 to +1.6 ps (the raised capacitance mostly adds hold).

The recovery stage's setup guard
--------------------------------

An endpoint that had at least the guard keeps at least the guard, and one that had less keeps
what it had (flow/recover.tcl). The guard is 40 ps: the largest measured loss, 32.6 ps, and
7.4 ps for the ECO's reroutes, which every later round makes of every signal net and which moved
setup by a few picoseconds either way in runs eco-3 and full-7. An endpoint at the guard then
starts the ECO at +7 ps or more before the ECO's own changes, and no endpoint starts it worse
than it did in release 1.1. Hold: an endpoint under 10 ps at SS or FF keeps what it had.

This guard covers the extraction only. The ECO's own changes (banned cells replaced by the next
drive, 1,136 cells split in two, every signal net routed again) took its first round in run
full-7 from +5.3 ps to -41.8 ps, and the ECO's repair mended that; more endpoints near the guard
give that repair more to do. The ECO of release 1.2's call shows what it cost.

The stage on run full-7's database
----------------------------------

The stage ran in a study folder on a copy of run full-7's route-fixed database
(``fixed/6_final.odb``) with the extraction that its first session writes, at commit 96bc81a's
``flow/recover.tcl`` (commit b984042 changes only how the stage counts slew and capacitance
misses; the swaps are the same). Four earlier runs of it stopped on faults of the script, each
mended before the next:

- the timer's pins of a cell were kept across swaps, and a swap renews them (STA-2204);
- instance names from the timer carried escapes where the database's did not, so cells were not
  found again (the stage now keeps the timer's cell object and asks the database for its name);
- an endpoint that started under the guard counted as fallen when its slack moved by a few
  femtoseconds, so each endpoint now has a fixed floor (the guard, or its slack before the
  stage where that was less) and a fall counts from 0.01 ps;
- falls that no swap on the path or beside it explained: the timer takes the slowest edge at a
  cell's output over all its inputs, so a slower side input slowed paths up to four levels
  behind it, and a flip-flop's flavour changes its clock pin's capacitance and so the clock's
  arrival at every flip-flop on that net. The stage now takes back the batch's swaps in the
  endpoint's fan-in cone, and then those on the clock nets of the path's first and last
  flip-flops.

One endpoint, ``g_stream[0].g_lane[1].u_lane.ex_low[1]$_DFF_P_/SI`` (hold at FF), fell by 0.02
to 0.06 ps at a time with no swap found in any of those places: from 4.527 ps to 4.423 ps over
four levels. The stage reports such a fall and lowers the floor when it is under 0.5 ps, and
stops otherwise. The cause was not traced.

Result (the stage's own extraction, flow corners, both modes' paths in the flow's constraints):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.1's frozen database)
     - After the stage
   * - setup WNS at SS
     - +18.10 ps
     - +18.74 ps
   * - hold WNS at SS
     - +7.07 ps
     - +10.25 ps
   * - hold WNS at FF
     - +3.20 ps
     - +4.42 ps
   * - slew / capacitance misses at SS
     - 0 / 0 (counted by commit b984042's stage in the failing run below)
     - 8 / 0 after the passes, 0 / 0 after 7 swaps were taken back
   * - logic cells SLVT / LVT / RVT (class CORE, 54,110)
     - 14,609 (27.00%) / 13,130 (24.27%) / 26,371 (48.74%)
     - 6,169 (11.40%) / 9,242 (17.08%) / 38,699 (71.52%)
   * - swaps
     -
     - 16,021: SLVT to RVT 4,747, SLVT to LVT 3,693, LVT to RVT 7,581
   * - standard-cell leakage at TT (``scripts/leakage.tcl``)
     - 102.48 uW
     - 51.17 uW (-50.1%)
   * - standard-cell leakage at SS, 100 C (``scripts/leakage.tcl``)
     - 717.45 uW
     - 383.72 uW (-46.5%)

The flow's one set of constraints times both modes' paths together, so its hold at FF (+3.20 ps
on release 1.1's database) is not the sign-off's (+6.86 ps, shift mode); the sign-off figures of
the recovered database come from release 1.2's call. The 892 cells that drive clock nets kept
their flavour. The first pass took 10 minutes and the second 20 on one thread; levels under
47 ps took back most of what they tried.

The swapped database at the raised capacitance (``eco/extract.tcl``, the ECO's start): setup
+5.93 ps at SS (release 1.1: +5.30 ps), hold +13.92 ps at SS and +6.77 ps at FF (+9.93 and
+5.80 ps), 13 slew misses (1), no capacitance miss.

Failing runs of the project's new scripts
-----------------------------------------

Each was run once on a bad input and failed with exit status 1:

- ``flow/recover.tcl`` (commit b984042's, reading the stage's own extraction from the file that
  its first session wrote) with ``RECOVER_SETUP_GUARD=-200`` on the same database: it swapped
  24,704 cells, read setup WNS -199.93 ps at SS, and stopped with "recover: timing after the swaps
  is worse than before". The same run counted 0 slew and 0 capacitance misses before the swaps,
  11 and 0 after the passes, and 0 and 0 after the take-backs.
- ``scripts/endpoint_loss.tcl`` with run full-7's first ECO round's extraction as the second
  reading of the frozen database: "the two extractions leave different drivers unannotated".
- ``scripts/signoff_tables.py`` (the baseline tables above come from it, run on run full-7's two
  sign-off folders) on a folder whose power table had a line with an unreadable leakage: "cannot
  read the leakage of bad"; and on a folder without ``report.json``.
- ``scripts/leakage.tcl`` on the recovered database with the kit update's Liberty copies, which
  lack the banned cells: "the Liberty has no model of A2O1A1Ixp33_ASAP7_75t_R"; with a missing
  database and with a folder without the Liberty parts it stopped on those.

The ECO on the recovered database (trial, not finished)
-------------------------------------------------------

To see early what the swaps cost the ECO, ``make eco`` ran in a copy of run full-7's build
folder at commit 96bc81a, on the recovered database of this run (applied with
``flow/recover_apply.tcl``, written by the flow's report and GDS steps, and the recovery stamp
set by hand in that copy), with ``ECO_THREADS=7`` beside release 1.2's call on eight threads.
Routing repeats only at one thread count, so its figures are a forecast of the call's ECO (ten
threads), not equal to it. Figures by the stages' extraction at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial on the recovered database
     - Run full-7 (release 1.1)
   * - start (frozen database at the raised capacitance)
     - +5.93 ps / +6.77 ps; 13 slew misses
     - +5.30 ps / +5.80 ps; 1 slew miss
   * - first round's repair, before its route (the resizer's own estimate)
     - 226 endpoints under zero found, 245 cells resized (203 by threshold voltage), 6 buffers;
       -1.93 ps
     - 47 endpoints found, 47 resized (35 by threshold voltage); +0.06 ps
   * - first round after its route
     - **-49.19 ps, TNS -5,603.5 ps** / +8.69 ps; 9 slew misses
     - -41.84 ps, TNS -2,126.3 ps / +8.92 ps; 4 slew misses
   * - second round's repair, before its route
     - -32.1 ps, TNS -165.9 ps (eight passes, 411 changes kept)
     - -30.0 ps, TNS -55.9 ps (five passes, 181 changes kept)
   * - second round after its route
     - -35.68 ps, TNS -279.70 ps / +8.14 ps (SS +27.20 ps); 1 slew miss
     - -33.76 ps, TNS -108.99 ps / +8.61 ps (SS +14.03 ps); no slew miss

The first round's detailed route took 1 h 41 min on seven threads (run full-7: 1 h 10 min on
ten). The recovered database gives the ECO's first round 2.6 times the negative slack of release
1.1's, and its second round's repair ends three times as far from zero; the worst endpoint's
-32.1 ps is the same kind of stuck path that release 1.1's third round mended with its skew step.
The closing step has more room than in release 1.1: the SLVT share starts at 11.4% against the
cap of 26.9%, where release 1.1's closing step stood at its cap. The trial was stopped at the
start of its third round, when the call's ECO started, to keep the cores for the call.

Release 1.2's call: the frozen part
-----------------------------------

Release 1.2's call (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit b984042
into an empty build folder, started at 02:18 UTC, eight threads) reached the recovery stage's
stamp at 05:53 with the same stamps as run full-7 up to the route fix (``fix-54e78239561e6ec2``).
Its recovery stage gave this run's study figures line for line: 0/0 slew and capacitance misses
before the swaps, 8/0 after the passes, 0/0 at the end; 16,021 swaps; setup +18.74 ps, hold
+10.25 ps at SS and +4.42 ps at FF by its own extraction.

The call's frozen sign-off (``signoff run signoff/cpr.toml --record``, signoff 1.6d) of the
recovered database: **SIGNOFF PASS cpr: 28 passed** (not applicable: lock, frozen, antenna,
rebuilt, levels, record). Against release 1.1's frozen sign-off (run full-7):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (full-7)
     - Release 1.2's call
   * - setup at SS
     - +18.10 ps
     - +18.74 ps (the same path, ``old_distance[17]`` to ``sums[41]``)
   * - hold, worst of SS and FF
     - +6.86 ps (shift, FF)
     - +8.04 ps (func and shift at FF, ``x[11]`` to ``y[8]/SI``)
   * - power at TT on the workload
     - 86.837 mW
     - **86.069 mW**
   * - internal / switching
     - 72.495 / 12.947 mW
     - 71.909 / 12.819 mW
   * - leakage (memories included)
     - 1.3945 mW
     - 1.3409 mW
   * - clock / sequential / combinational / macro
     - 7.053 / 7.959 / 13.277 / 58.548 mW
     - 7.018 / 7.833 / 12.669 / 58.548 mW
   * - standard-cell leakage at TT (power table)
     - 105.51 uW
     - **51.92 uW (-50.8%)**
   * - cells SLVT / LVT / RVT (power table, 54,926 with the ties)
     - 14,609 / 13,946 / 26,371
     - 6,169 (11.23%) / 10,058 (18.31%) / 38,699 (70.46%)
   * - standard-cell leakage by flavour at TT
     - 82.20 / 22.24 / 1.06 uW
     - 36.33 / 13.12 / 2.47 uW
   * - setup endpoints within 10 / 25 / 50 / 100 ps (func, SS)
     - 0 / 4 / 281 / 1,048
     - 0 / 4 / 640 / 1,285
   * - static drop VDD / VSS
     - 1.4159% / 1.2794%
     - 1.412% / 1.275%
   * - clock slew at register clock pins at TT; port skew at SS
     - 43.5 ps; 28.8 ps
     - 43 ps; 28.8 ps (limit 47.1)

The frozen part of the job's targets is met by the call's sign-off: standard-cell leakage at TT
50.8% below release 1.1's, power lower, SLVT share 11.4% of the logic cells (stage count; 11.2%
of the power table's cells), setup and hold above release 1.1's. The ECO part of the call, its
sign-off, the own checks of both databases, the views and the release runs were not finished in
this session: the call stops with the session, in the ECO's first round, and is to be resumed in
its folder. Its stamps: synthesis 02:23, floorplan 02:25, placement 02:31, placement repair 02:34,
clock tree 02:39, global route 02:56, detailed route 04:59, finish 05:05, route fix 05:12,
recovery 05:53. The ECO's start extraction on the call's recovered database equals the trial's
(+5.93 ps setup at SS, +6.77 ps hold at FF, 13 slew misses).

The call was not resumed: its build folder was lost with the machine before the next session, in
the ECO's first round, and with it the rows of runs/signoff.csv that its frozen sign-off had
written. Run full-8 starts release 1.2's call again from a clean checkout.
