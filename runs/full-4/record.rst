Closure run with split gated branches and the route edit (run full-4)
======================================================================

.. note:: Correction (record of run grid-1): the power and ir rows that this record
   calls tool rows came from a misstated limit of the specification, a negative added memory
   power, which the sign-off rejects as its documentation of the power check states. The
   command's refusal was correct. The record is otherwise left as it was written.

Run full-4 rebuilt the frozen design in the build folder of run full-3 (a clean clone) with
`make signoff` at commit 7996597 and eight threads. Synthesis, floorplan and placement were
unchanged and kept, so the run started at the clock tree stage. It went through the route fix
and the frozen sign-off, and was then stopped during the first ECO round. The sign-off found
two M1 spacing markers. The route edit (commit b37bc73) was added for them, and `make route_fix`
and the recorded sign-off ran again on the same routed database at commit 6c73ed7. The RTL is
the frozen one (commit 328dd0b).

What changed, and why
---------------------

- Gated branches. In run full-3 the root buffer below each window sum's ``sums`` clock gate
  drove all 16 leaf buffers of its branch over up to 64 um of net. The tree builder adds buffers
  only on branches longer than ``CTS_BUF_DISTANCE`` (35 um), and these gates' registers spread
  over less. ``flow/cts_post.tcl`` now splits every tree net that drives more than eight leaf
  buffers and nothing else: the leaves are halved along the longer side of their spread until
  each group holds four, and each group gets a BUFx12f at its centre. Six nets were split (the
  four ``sums`` roots, ``u_ls_mapper.active_clk`` and one ``status_clk`` leaf net), with 24
  buffers.
- Hold margin in the route fix. Run full-3 left the route with +1.7 ps of hold, and the route
  fix looked only for negative slack. It now swaps data cells to RVT on paths under 5 ps of hold
  at either corner, within the setup floor, and takes back a setup round that pulls hold below
  5 ps.
- Route edit. A new step before the route fix moves an access via off the end of an
  ``A2O1A1Ixp33`` C input (below).

Stage by stage
--------------

Flow estimates until routing, the route fix's extraction after it; slack at SS with OCV and
uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold SS / FF (ps)
     - Other
   * - Placement repair (run full-3's database)
     - -9.2
     - -83.3
     - +28.3 / +1.2
     - 9 hold buffers
   * - Clock tree and repair
     - 0.0
     - 0
     - +15.5 / +10.0
     - 184 hold buffers; split branches 32.4 ps worst input slew at SS before repair (placement
       estimate)
   * - Global route and repair
     - -5.2
     - -45.6
     - +15.2 / +10.0
     - no overflow, 35 hold buffers
   * - Detailed route
     -
     -
     -
     - 15,182 violations after the first pass, 0 at the end, 102 minutes (another run shared
       the machine)
   * - Route fix
     - +25.7
     - 0
     - +5.5 / +6.2
     - 96 cells to SLVT for setup, 3 cells to RVT for hold, 1,023 SLVT cells to LVT, no clock
       driver for slew

The route fix's log::

    Setup round 1: 37 paths under 25 ps, 91 cells to SLVT, setup WNS 21.7 ps, hold WNS 2.0 ps
    Setup round 2: 1 paths under 25 ps, 2 cells to SLVT, setup WNS 22.7 ps, hold WNS 2.0 ps
    Setup round 3: 1 paths under 25 ps, 3 cells to SLVT, setup WNS 25.7 ps, hold WNS 2.0 ps
    Hold round 1: 3 cells to RVT, setup WNS 25.7 ps, hold WNS 5.4 ps
    SLVT cells: 15576 of 53900, 1023 to move to LVT

Clock slew at TT
----------------

``make check_layout`` (typical session) on the route fix's database::

    PASS typical clock slew     worst 52.4 ps at clkbuf_leaf_17_status_clk/A over 7143 tree pins,
    41.5 at register and macro clock pins, 0 over the limit of 60

A walk of the four ``sums`` branches with the route fix's SPEF at TT
(the worst sink slew of each net):

.. list-table::
   :header-rows: 1

   * - Net
     - Run full-3
     - Run full-4
   * - Root of stream 0's ``sums`` branch
     - 16 leaf buffers, 48.5 um HPWL, 58.5 ps
     - 4 split buffers, 39.9 um, 20.2 ps
   * - Root of stream 1's ``sums`` branch
     - 16 leaf buffers, 53.5 um, 73.3 ps
     - 4 split buffers, 34.9 um, 17.9 ps
   * - Split buffer nets
     -
     - 4 leaf buffers each, up to 17.0 um, at most 14.7 ps

The split adds one buffer level below these roots, and the register skew at TT widened from
42.7 ps to 48.8 ps. The clock-tree repair absorbed it (setup 0.0 ps at the tree stage), and port
registers stay within 17.9 ps of the register mean.

Routing markers and the route edit
----------------------------------

The first sign-off of this run (before the route edit) found two of run full-3's four markers
again, at the same cell, since placement is unchanged::

    Metal Spacing/M1: _38698_ and _38715_ at 35.843 10.309 um
    Metal Spacing/M1: _38698_ and inst:_82599_ at 35.818 10.305 um

The C input of ``A2O1A1Ixp33`` is an M1 bar from y = 0.081 to 0.190 um in the cell. The router
put the net's VIA12 (and the VIA23 above it) on the bar's lower end, so the via's M1 enclosure
stands 11 nm below the pin. Without more, that enclosure makes a corner-spacing error with the Y
output's M1 foot 10 nm away. The router's patch extends the line end 26 nm further down, and
the patch then makes the parallel spacing error that the sign-off reports. We checked both with
the router's check in a 6 um box, in fresh sessions on copies of the database (the check keeps
the first design that it reads):

.. list-table::
   :header-rows: 1

   * - Net ``_38698_`` at ``_82599_``
     - Markers in the box
   * - As routed (via at y = 10.341 um, two M1 patches)
     - 2, Metal Spacing on M1 (the sign-off's two)
   * - Patches removed, via unchanged
     - 1, Corner Spacing on M1 between the via enclosure and Y
   * - Via stack moved to y = 10.377 um along the net's own M3 wire, patches removed
     - 0
   * - Via stack moved to y = 10.395 um
     - 1, Short on M2 with ``_38714_``

``flow/route_edit.tcl`` makes the third variant a stage of the flow. It runs on the route fix's
input, writes the net from a DEF of the block with the VIA12, the VIA23 and the M2 patch moved
and the M1 patches dropped, and reads it back alone. The M3 wire must cover both points, and
exactly one VIA12 and one VIA23 must move. After all edits the router's check runs over each
edit's box, and a marker on an edited net stops the stage. With the fourth variant the stage
stopped::

    Route edit: _38698_ at 35829 10341 moved to 35829 10395 (VIA12, VIA23, M2 patch), 2 M1 patches dropped
    Route edit check: 1 markers on _38698_ within 3 um
    Error: route_edit_bad.tcl, 131 route edit: markers are left on 1 edited nets

The edit list holds the net and the points in database units, so it belongs to this routed
database. The route stage repeats exactly at eight threads, and an edit that finds no such via
stops the stage, since then the route has changed and the list must be read again.

Another attempt was tried first on run full-3's database, and it failed. We took the wires off
the two marked nets and ran the detailed router again on the routed database. The router went
over the whole die. Its first pass found 479 markers in wires that its own route had left clean
(378 M2 and 99 M1 spacing). It had 476 after the second pass, and in the third it stopped with
``[ERROR DRT-1231] Pin u_ls_mapper.captured\[3\]\[20\]$_DFF_P_/D does not have access point``.
That is the same pin that stopped run eco-2's incremental route.

Sign-off of the frozen database
-------------------------------

Before the route edit (commit 7996597, five jobs)::

    SIGNOFF FAIL cpr (not signed off): 26 passed; failed: faults; open: routing, power, ir;
    not applicable: frozen, antenna, rebuilt, levels
    setup_slack_ns=0.025682 hold_slack_ns=0.003182 cell_area_um2=6227.7

    fail pending/layout_clock_weak: nothing fails under the pending row
    cpr:faults:layout_clock_weak: remove the row

The fault ``layout_clock_weak`` now fails the check and its clean run passes, so its row was
removed.

After the route edit, ``make route_fix`` redid only the route fix on the same routed database,
with the same swaps and figures as before. Then
``signoff run signoff/cpr.toml --record`` ran with eight jobs (commit 6c73ed7)::

    PASS  routing      6 of 6 items passed
    PASS  faults       10 of 10 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    SIGNOFF OPEN cpr (not signed off): 27 passed; open: power, ir; not applicable: frozen,
    antenna, rebuilt, levels, record
    setup_slack_ns=0.025682 hold_slack_ns=0.003182 cell_area_um2=6227.7 wire_length_um=2.3057e+05

Routing, DRC, LVS, slack, clocks, electrical, equivalence, gate-level simulation, bench, coverage,
mutants and faults pass. Only the two tool rows stay open, because `signoff` 1.6d refuses the
specification's negative memory power (signoff/pending). The moved via changed no figure that
the sign-off records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run full-3
     - Run full-4
   * - Setup WNS at SS (sign-off)
     - +26.0 ps
     - +25.7 ps
   * - Hold, worst of SS and FF (sign-off)
     - +1.3 ps
     - +3.2 ps
   * - Cell area (sign-off)
     - 6,223.2 um2
     - 6,227.7 um2
   * - Router markers
     - 4
     - 0
   * - Tree pins over 60 ps at TT
     - 17, worst 73.3 ps
     - 0, worst 52.4 ps
   * - Verdict
     - SIGNOFF FAIL (routing, faults; power and ir open)
     - SIGNOFF OPEN (power and ir)

Own checks
----------

``make own_checks`` on the same database (commit 6c73ed7, exit status 0):

- ``make scan_shift``: SCAN SHIFT PASS, 16 chains, 4,757 flip-flops;
- ``make reset_x`` and ``make reset_x_gates``: RESET X PASS on the RTL and on the netlist (on
  the netlist, data outputs unknown in 47 cycles of the four-state run, traced to X pessimism in
  tests/README.rst);
- ``make check_layout``: SLVT share 27.0% (limit 28%), utilization 0.512 at the floorplan and
  0.543 at the end, 1,463 of 1,603 M7 tracks free with all six stripes, skew and port registers
  within their limits at SS, TT and FF (port registers at most 26.4 ps from the mean at SS);
  clock slew at the worst tree pin 65.9 ps at SS, 52.4 ps at TT (limit 60 ps) and 47.3 ps at FF;
- ``make ir_budget``: VDD 1.38% and VSS 1.30% with the memories at 1.5 mW (43.23 mW in all),
  limit 2.5%.

The layout picture is ``cpr_final.png`` in this folder (``make layout_image``).

ECO starting figure
-------------------

The ECO's start stage times this database with the kit update's extraction rules (capacitance
12% higher on M1 to M3 and 8% on M4 to M7) before any change (``6_eco_start_extract.log``,
started under `make eco` at commit 6c73ed7)::

    setup_wns_slow 5.34
    hold_wns_slow 8.01
    hold_wns_fast 6.89

Setup at the raised capacitance is +5.3 ps (run full-3: +6.3 ps), so the ECO starts with
positive slack.

Release run
-----------

``signoff run signoff/cpr.toml --release --out build/signoff/release_cpr`` (four jobs, commit
6c73ed7 with the recorded figures) on the same database, where no pending row may stand::

    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL cpr (not signed off): 28 passed; failed: power, ir; not applicable: frozen,
    antenna, rebuilt, levels

Only the tool rows fail (run full-3's release run also failed routing and faults). Release 1.0
is therefore not made.

Not done, and traced later
--------------------------

- The kit-update ECO was not run on this database under this run's `make signoff`: the first
  ECO round had started and was stopped when the route edit changed the frozen database. It
  was run afterwards by `make eco` at commit 6c73ed7 as run eco-4 (runs/eco-4).
- Hold at sign-off (+3.2 ps) against the route fix's own +5.5 ps. Read from the sign-off's
  reports afterwards: the worst hold is in the shift mode at SS, from the port ``scan_in[13]``
  through ``scan_in_buffer_13`` to ``status_pipe[4][48]$_DFF_P_/SI`` (+3.2 ps), with the input
  delay counted from the mean register clock arrival as the sign-off's shift constraints place
  it. The func mode reads +25.8 ps at SS and +6.2 ps at FF, and the FF figure equals the route
  fix's. The route fix times the flow's constraints only, where scan enable is free; whether its
  +5.5 ps at SS is the same scan path was not read.
