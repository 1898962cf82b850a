Kit-update ECO on run full-4 (run eco-4)
========================================

.. note:: Correction (record of run grid-1): the power and ir rows that this record
   calls tool rows came from a misstated limit of the specification, a negative added memory
   power, which the sign-off rejects as its documentation of the power check states. The
   command's refusal was correct. The record is otherwise left as it was written.

The kit update on the frozen database of run full-4 (``fixed/6_final.odb`` after the route fix
with the route edit), by ``make eco`` at commit 6c73ed7 in run full-4's build folder (a clean
clone), ten threads. All rounds and the closing step ran in one call, from the stamps of that
commit; nothing was moved by hand. The ECO scripts are those of run eco-3 (the third round's
skew step and the closing step included); what differs is the frozen database, whose clock tree
splits the gated window-sum branches (runs/full-4).

Stages
------

Figures of each stage's own extraction (``eco/extract.tcl``, the kit update's rules), func
mode, setup at SS and hold at SS and FF with the derates and uncertainties of the limits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold SS / FF (ps)
     - Changes
     - Route
   * - Start, frozen database at the raised capacitance
     - +5.34
     - 0
     - +8.0 / +6.9
     - 6 slew misses
     -
   * - First round (``eco/eco.tcl``)
     - -49.3
     - -1,130.2
     - +17.2 / +3.0
     - 11,785 swapped and 1,136 split; 3 buffers for slew, 2 for load splitting, 50 resized,
       18 hold buffers; 14,118 cells new, resized or moved
     - 13,835 markers after the first pass, 0 after the fifth; 75 minutes
   * - Second round (``eco/eco_repair.tcl``)
     - -5.65
     - -19.8
     - +16.5 / +1.5
     - 147 cells changed by the repair (-49.3 to -6.1 ps on the first round's parasitics)
     - 13,888, 0 after the fifth pass; 70 minutes
   * - Third round (``eco/eco_skew.tcl``, then ``eco/eco_repair.tcl``)
     - -2.41
     - -8.5
     - +16.4 / +2.7
     - 29 registers with a delayed clock (-5.6 to -2.3 ps), 1 cell changed by the repair
       (0.0 ps before the route)
     - 13,956, 0 after the seventh pass; 66 minutes
   * - Closing step (``eco/eco_vt.tcl``)
     - +0.79
     - 0
     - +16.4 / +2.7
     - 6 threshold-voltage swaps, SLVT share 26.99%, no slew miss
     - none

The repair logs::

    Before the repair: setup WNS -49.3 ps, TNS -1130.2 ps at SS; hold WNS 17.2 ps at SS, 3.0 ps at FF
    Setup round 1: 40 paths under 5 ps, 100 changes kept, 268 taken back, setup WNS -17.2 ps, TNS -237.7 ps, hold WNS 3.0 ps
    Setup round 2: 40 paths under 5 ps, 34 changes kept, 235 taken back, setup WNS -7.2 ps, TNS -17.0 ps, hold WNS 3.0 ps
    Setup round 3: 40 paths under 5 ps, 10 changes kept, 272 taken back, setup WNS -6.8 ps, TNS -10.1 ps, hold WNS 3.0 ps
    Setup round 4: 40 paths under 5 ps, 3 changes kept, 14 taken back, setup WNS -6.1 ps, TNS -6.1 ps, hold WNS 3.0 ps
    Setup round 5: 40 paths under 5 ps, 0 changes kept, 1 taken back, setup WNS -6.1 ps, TNS -6.1 ps, hold WNS 3.0 ps
    Cells changed by the repair: 147

    Before the skew step: setup WNS -5.6 ps, TNS -19.8 ps at SS; hold WNS 16.5 ps at SS, 1.5 ps at FF
    Registers with a delayed clock: 29
    After the edits, new nets without parasitics: setup WNS -2.3 ps, TNS -3.3 ps at SS; hold WNS 16.5 ps at SS, 1.5 ps at FF
    Setup round 1: 30 paths under 5 ps, 1 changes kept, 225 taken back, setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 1.5 ps

    Before the step: setup WNS -2.4 ps, TNS -8.5 ps at SS; hold WNS 16.4 ps at SS, 2.7 ps at FF
    Setup round 1: 14 paths under 2.0 ps, 6 swaps kept, 59 taken back, setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 2.7 ps
    Cells swapped: 6, SLVT share 26.99%
    After the step, with the extraction read again: setup WNS 0.8 ps, TNS 0.0 ps at SS; hold WNS 16.4 ps at SS, 2.7 ps at FF

As in run eco-3, each full route on the guides moves setup by a few ps (third round: 0.0 ps
before the route, -2.4 ps after it), and only the closing step, which changes no wire, gives a
figure that the sign-off repeats. The skew step left 37 endpoints as they were, most for input
hold between 15 and 20 ps (the step asks for 23 ps), among them three ``u_derotate.out_i``
registers of stream 2 at -2.3 to -0.4 ps. Compared with run eco-3, the first round ends 10 ps
lower (-49.3 against -39.3 ps), the second round 3.6 ps higher, and the closing step 0.4 ps
higher.

Hold at FF fell from +6.9 ps at the start to +3.0 ps in the first round and stays near it
(+2.7 ps at the end): the first round's 18 hold buffers repair to the flow's hold margin on the
frozen parasitics, and the route moves it. It is met, with little to spare.

Count
-----

``make eco_count`` (``6_eco_count.txt``)::

    denominator: 54726 instances of the start, fill and taps left out
    banned instances in the start: 12921
    replaced: 12921
    replacement parts: 1136
    resized: 227
    moved: 0
    reconnected: 67
    removed: 0
    added: 52
    taps changed: 0
    changed or added beyond the replacements: 346 (0.63% of 54726, at most 5%)
    banned instances left: 0
    macros: 10 in the start, 0 differ in name, master, place or orientation
    pins that differ: 0
    ECO COUNT PASS

The 52 added cells are the first round's 23 (3 slew buffers, 2 load-splitting buffers and 18
hold buffers) and the third round's 29 clock delay buffers.

.. image:: cpr_eco.png

Sign-off of the ECO database
----------------------------

``make signoff_eco SIGNOFF_FLAGS=--record`` at commit 6c73ed7 (``signoff run
signoff/cpr_eco.toml --record --out build/signoff/eco -j 8``), which wrote the cpr-eco rows of
runs/signoff.csv::

    PASS  routing      6 of 6 items passed, 655 s
    PASS  gatesim      24 of 24 items passed, 706 s
    OPEN  power        0 of 1 items passed, 711 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 711 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  faults       3 of 4 items passed, 89 s
            fail pending/eco_clock_weak: nothing fails under the pending row cpr-eco:faults:eco_clock_weak: remove the row
    SIGNOFF FAIL cpr-eco (not signed off): 27 passed; failed: faults; open: power, ir; not applicable: antenna, rebuilt, levels, record

All other groups pass: lock, placement, design, grid, size, structure, macros, parasitics,
electrical, slack, bench, corners, equiv, crossings, frozen, coverage, exceptions, clocks,
constrained, sdc, lvs, mutants and rtl. The sign-off's figures::

    setup_slack_func_SS_ns 0.00079    hold_slack_func_SS_ns 0.02897   hold_slack_func_FF_ns 0.002675
    setup_slack_shift_SS_ns 5.687459  hold_slack_shift_SS_ns 0.014203 hold_slack_shift_FF_ns 0.002675
    router_violations 0  drc_violations 0  cell_area_um2 6726.8475  clock_slew_ps 42.597
    cells_added 1188  cells_resized 13148  cells_moved 7143  nets_rerouted 45038

The setup figure equals the closing step's extraction (+0.79 ps). The sign-off's change figures
are its own reading of the two databases (the split cells count as added, the swaps as resized);
the count against the 5% is ``make eco_count``'s.

The fault ``eco_clock_weak`` now fails on its fault ('FAIL typical clock slew') and its clean
run passes, since the tree of run full-4 reads 53.7 ps at TT after the ECO. Its pending row,
and the own check's row ``clock_slew_typical``, were removed (commit 748ab1c). The power and ir
checks stay open on the tool rows: signoff 1.6d refuses the specification's memory power, the
same message as in runs eco-3 and full-4.

Own checks on the ECO database
------------------------------

``make own_checks_eco`` at commit 6c73ed7, exit status 0:

- ``make scan_shift``: SCAN SHIFT PASS, 16 chains, 4,757 flip-flops, 426 clocks;
- ``make reset_x_gates``: RESET X PASS (data outputs unknown in 47 cycles of the four-state run,
  as on the frozen netlist; known and equal from three power-up states);
- ``make check_layout``: SLVT share 27.0% (limit 28%), final utilization 0.574, 1,409 of 1,603 M7
  tracks free with all six stripes; clock slew at the worst tree pin 68.1 ps at SS, 53.7 ps at
  TT (limit 60 ps, 0 pins over) and 48.3 ps at FF, 42.6 ps at register and macro clock pins at
  TT; register skew 74.6 ps at SS and 52.5 ps at TT; port registers at most 26.7 ps from the
  register mean at SS (limit 47.1 ps);
- ``make ir_budget``: VDD 1.39% at FILLER_257_1141 and VSS 1.32% at FILLER_474_1588 with the
  memories at 1.5 mW (46.35 mW in all), limit 2.5%;
- ``make eco_count``: ECO COUNT PASS (above).

Views
-----

``make views`` at commit 6c73ed7 wrote GDS, LEF abstract, netlist, SPEF per corner, Liberty
models at SS, TT and FF (one session a corner) and both modes' SDC from this database, and its
``views_check`` read them back: all items passed.

Release run
-----------

``signoff run signoff/cpr_eco.toml --release --out build/signoff/release_eco -j 8`` at commit
dbe7aa2 (the recorded figures and the pending rows above) on the same database, where no pending
row may stand::

    ERROR power        0 of 1 items passed, 716 s
    ERROR ir           0 of 1 items passed, 716 s
    PASS  faults       3 of 3 items passed, 124 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cpr-eco (not signed off): 29 passed; failed: power, ir; not applicable: antenna, rebuilt, levels

Every other check passes, the three faults and the record among them. Only the tool rows fail,
so release 1.0 is not made.

Not done
--------

- This ECO ran in run full-4's build folder, on a frozen database that was not one `make
  signoff` from an empty folder (runs/full-4). The ECO part of `make signoff` has not run from a
  clean checkout in one go.
- The skew step's input-hold bar (23 ps) left 37 endpoints under the margin; the repair and the
  closing step then closed them. Not tuned.
- Hold at FF is +2.7 ps after the ECO (+6.9 ps at the start, +3.0 ps after the first round's
  route). Where the first round's route lost it was not traced.
