Three-round kit-update ECO on run full-3 (run eco-3)
===================================================

The kit update on the frozen database of run full-3, in the build folder of that run (a clean
clone). The first round is run eco-2's (commit 8540ed6, stamp ``eco_1-d01378c85dd8b77f``,
unchanged since). The second round was run again at commit 022bb4b, the third round at commit
534536b, and the closing step at commit f7cf45e; ``eco/eco_repair.tcl`` is the same file in all
three commits. All stages ran on ten threads.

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
(``signoff run signoff/cpr_eco.toml --out build/signoff/eco_r2 -j 4``, not recorded)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_ls_mapper.rows[39]$_DFF_P_/SI 0.323 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.009234 ns (at least 0), u_input_stage.symbol_data[70]$_DFF_P_/QN to
            g_stream[3].g_lane[5].u_lane.x[10]$_DFF_P_/D; 30 of 10238 endpoints miss, by 0.07258 ns in all
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv, gatesim, frozen, clocks, corners, macros, grid, goals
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

ROUND3_ROUTE

Closing step
------------

CLOSING
