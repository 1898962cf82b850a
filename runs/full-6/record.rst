.. note:: This run is not finished. Its last call (started at commit fa8679a, resumed at
   commit 9d06a30) has signed off the frozen design; the ECO was routing its second round when
   the session ended, which stops the call.

Run full-6: the new grid from a clean checkout
==============================================

Run full-6 rebuilds the block on the grid of run grid-1 (M7 pairs in every free gap, two in each
wide gap, the core's edge gaps included; M8 pairs at 8.1 um) from a new clone of the repository
whose build folder was a new, empty folder, on eight threads (``NUM_CORES``). The RTL is the
frozen one (commit 328dd0b). The limits are the corrected ones, without ``[power] macro_mw``.

First calls: synthesis to the route edit
----------------------------------------

``make -j2 final eco_synth kit`` at commit 283781d ran synthesis, floorplan, placement, the tree,
global and detailed routing and the finish stage, and wrote the kit update. Its ``eco_synth``
waits for the route fix, whose route edit was then still the hand list of run full-5: it failed
as designed, since the route had changed (``route edit: _38698_ has no M3 wire at x 35829 over y
10341 to 10377``).

Stage figures by the flow's own timing (SS, setup / hold at FF), against run full-5's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run full-6
     - Run full-5
   * - placement repair
     - -8.7 ps, TNS -126.2 ps / +0.8 ps
     - -9.2 ps, TNS -83.3 ps / +1.2 ps
   * - tree and its repair
     - 0.0 ps / +10.0 ps
     - 0.0 ps / +10.0 ps
   * - global route and its repair
     - -16.1 ps, TNS -134.1 ps / +10.0 ps; no overflow; M7 use 0.98%
     - -5.2 ps, TNS -45.6 ps / +10.0 ps; no overflow; M7 use 0.58%
   * - detailed route
     - 0 violations after the stubborn-tiles iteration (14,938 after the first)
     - 0 violations (15,182 after the first)
   * - route fix (VT swaps)
     - +13.2 ps / +5.1 ps
     - +25.7 ps / +5.5 ps

The grid takes 28 M7 straps instead of 11; global routing shows 157,258 M7 resources against
185,720 and no overflow on any layer.

``make signoff SIGNOFF_FLAGS=--record`` at commit bc742ad (route edit by query, commit ea4dd54)
then stopped in the route edit: it found one via (``_36016_ stays: no M3 wire of the net at x
42201 over y 92259 to 92223``), its check found 2 markers, and the stage failed as designed.

The route edit by query found one access via at the end of an
``A2O1A1Ixp33`` C input, at the top end of a mirrored cell: ``_36016_`` at (42201, 92259), reached
over an M2 wire. Three forms of the edit were tried on this database in a separate flow variant,
each judged by the script's own router check around the via:

- the M2 wire moved with the via to the next track: a short to another net's M2 on that track;
- an M2 jog from the moved via to the wire: five rectangle-only markers on M2;
- the patches dropped with the via in place (one-off trial): a corner spacing marker on M1
  against the Y output.

The committed form (commit 9993c6f) skips tracks where another net's M2 stands within 72 nm
(both tracks inside the pin, here) and joins the moved via at (42201, 92187) to the wire over a
VIA23, an M3 wire and a second VIA23, with an M2 patch of the router's size on the landing
(east side; the west side gave a corner spacing marker with ``_36012_``). The router's check
then finds 0 markers. On run full-5's database the same script writes that run's edit (a DEF
equal to run full-5's edited database). With the VIA23 above run full-5's via removed, the via
stays (``no single M3 or M2 wire reaches the via``), the check finds 2 markers and the stage
fails.

Route fix and frozen sign-off (commit 9993c6f)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 9993c6f in the same folder ran the route edit
and the route fix and the frozen design's sign-off, beside the ECO part, whose synthesis had not
finished when the call was stopped after the sign-off's result was read.

Frozen sign-off: SIGNOFF FAIL, 27 checks pass; only faults fails. Figures (signoff 1.6d):

- setup +13.2 ps (func, SS: ``g_stream[0].u_window_sum.old_distance[17]`` to ``sums[43]``);
  hold +5.1 ps (FF, ``coefficient_pipe[0][150]`` to ``u_ls_mapper.g_shadow[11].coefficient[6]``),
  +15.8 ps in the shift mode at SS (``scan_in[14]``);
- power 86.84 mW at TT on the workload, 58.55 mW of it in the memories: pass;
- ir: VDD 1.4159% (9.91 mV at ``clkbuf_memory_4``, 62.86, 71.01), VSS 1.2786% (8.95 mV at
  ``clkbuf_3_0__f_g_stream[2].u_derotate.product_clk``, 87.16, 51.84): pass, with the memories at
  their Liberty power;
- routing 0 markers, DRC and LVS pass; clock slew at TT 43.1 ps at register clock pins;
- faults, 8 of 10: ``layout_clock_weak`` could not be judged, since the clean design already fails
  ``make check_layout``'s typical clock slew (66.9 ps at ``clkbuf_leaf_0_status_clk/A``, 2 tree
  pins over 60 ps); ``scan_enable_tied_low`` failed the scan check as planted, but with ``chain 3:
  scan_out does not return the pattern`` instead of the expected ``scan_out is x at clock``.

``make ir_budget`` on this database with the sign-off's power table and the memories at their
1.5 mW budget: VDD 9.2 mV (1.31%), VSS 8.4 mV (1.21%), 43.29 mW: IR BUDGET PASS.

Causes and changes (commit fa8679a):

- The net ``clknet_1_0__leaf_status_clk`` is driven by ``clkbuf_1_0__f_status_clk`` (BUFx12f, SLVT
  already) at (82.7, 101.3) um and feeds 11 leaf buffers and one dummy load of the tree builder
  (``clkload13``); the farthest leaf buffers stand 33 and 39 um to the west. The tree stage splits
  such roots, but counted the dummy load as another sink and left the net whole. The dummy loads
  now go into the groups with the leaf buffers. A one-off count over the clock nets of the
  routed database found only this net newly meeting the rule. In the rerun's tree stage the rule
  split both status clock roots (``clknet_1_0__leaf_status_clk``, 11 sinks, and
  ``clknet_1_1__leaf_status_clk``, 12 sinks, four groups each) beside the five gated roots (7
  nets, 28 buffers). The second status root has no dummy load and was split by the old rule as
  well: the first routed database holds 24 split buffers (6 nets), and its
  ``clknet_1_1__leaf_status_clk`` drives 4 of them, so the count was right (read with a one-off
  script on that database in this run's folder).
- The flip-flop whose scan enable the fault ties low captures its functional input; here that is
  a known value, so the scan check reports a pattern mismatch. The fault now expects the check's
  failure line, ``SCAN SHIFT FAIL``, as ``scan_si_swap`` does.

The change to the tree stage reruns the flow from the tree. The frozen database above, the
sign-off's figures and the layout picture (``cpr_final.png`` here, the route-fixed database
at commit 9993c6f) are superseded by the last call.

Last call (commit fa8679a)
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit fa8679a in the same folder keeps synthesis,
floorplan, placement and its repair (their inputs are unchanged) and reruns the flow from the
tree. The tree and its repair gave 0.0 ps of setup and +10.0 ps of hold at FF (flow's timing),
global route and its repair -15.5 ps (TNS -121.7 ps) and +10.1 ps, with no overflow on any
layer. Detailed routing was running when the session ended; a session's end stops the call, and
the same call resumes from the last finished stage (the global route's).

The same call was started again at commit 9d06a30 (records only since fa8679a) in the same
folder; it resumed with detailed routing.

- Detailed routing: 15,217 violations after the first iteration, 0 at the end; 2 h 29 min on
  eight threads (peak 18.3 GB).
- Route edit by query: ``0 access vias reach beyond the C input of 1136 cells``; nothing to move
  in this route.
- Route fix (its own extraction, flow SDC): no pin over its slew limit; setup rounds moved 129
  cells to SLVT (setup +18.0 ps), a hold round 2 cells to RVT; 1,189 SLVT cells back to LVT for
  the share; 1,320 swaps; setup +18.1 ps at SS, hold +7.1 ps at SS and +3.2 ps at FF.

Frozen sign-off (commit 9d06a30)
--------------------------------

The call's frozen sign-off (``signoff run signoff/cpr.toml --record``, signoff 1.6d) gave
**SIGNOFF PASS cpr: 28 passed** (not applicable: lock, frozen, antenna, rebuilt, levels,
record). Figures from its report:

- setup +18.1 ps (func, SS: ``g_stream[0].u_window_sum.old_distance[17]`` to ``sums[41]``);
  hold +6.9 ps (shift mode at FF, ``scan_in[6]`` to ``u_ls_mapper.active[2][9]``; func at FF
  +6.9 ps, ``g_stream[0].g_lane[3].u_lane.y[6]`` to ``ey_low[6]``); the route fix's +3.2 ps at FF
  is its own extraction under the flow SDC;
- power 86.84 mW at TT on the workload, 58.55 mW of it in the ten memories at their Liberty
  power;
- ir: VDD 1.42% (9.91 mV, at ``clkbuf_memory_4``, 62.86, 71.01 um), VSS 1.28% (8.96 mV, at
  ``clkbuf_3_0__f_g_stream[2].u_derotate.product_clk``, 87.16, 51.84 um), against 2.5%
  (corrected: this line first named ``clkbuf_memory_9``, which stands at 87.16, 51.57 um; run
  full-7's sign-off of the same database names the tree buffer at this point, as this run's first
  sign-off did);
- 54,926 placed cells, 6,247 um2 of cells, utilisation 55.1%; clock slew 43.5 ps at register
  clock pins, register skew 72.5 ps and port skew 34.0 ps (the sign-off's figures);
- routing, DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants and all ten
  faults pass.

The frozen design's own checks (``make own_checks`` in the run's folder, on the same database,
ahead of the call's own run of them after the ECO) all pass:

- ``make scan_shift``: SCAN SHIFT PASS, 16 chains, 4,757 flip-flops, 426 clocks;
- ``make reset_x`` and ``make reset_x_gates``: RESET X PASS on the RTL and on the netlist
  (control outputs known from cycle 6; known, equal outputs from the three power-up states);
- ``make check_layout``: SLVT 27.0% of 54,110 logic cells; utilization 0.512 at the floorplan,
  0.544 final; 1,298 of 1,603 M7 tracks free, 90 in each of the six stripes; register skew
  72.5 ps at SS, 55.0 ps at TT, 45.4 ps at FF; port registers at most 28.8 ps from the register
  mean at SS (limit 47.1); clock slew at TT 57.9 ps at the worst tree pin
  (``clkbuf_leaf_21_clk/A``), 43.5 ps at register and macro clock pins, limit 60;
- ``make ir_budget`` (memories at their 1.5 mW budget, the sign-off's power table): VDD 9.2 mV
  (1.31%), VSS 8.4 mV (1.21%), 43.29 mW: IR BUDGET PASS.

``cpr_final.png`` here is this route-fixed database (``make layout_image`` in the run's folder).
runs/signoff.csv holds its recorded figures (the ``cpr`` rows); the ``cpr-eco`` rows are still
run full-5's until this run's ECO is signed off.

Repeatability and the hold figure
---------------------------------

Two points that the issue on the static drop lists as not traced were read on this run's and run
full-5's folders:

- Placement repeats. The flow's placement and placement repair stages were run a second time at
  eight threads from this run's floorplan database, in a scratch folder with this checkout's
  configuration: each database (``3_1`` to ``3_6`` and ``3_place``) has the same md5 as this
  run's. The folders of run full-5 and of the clean checkout before it also agree at every stage
  from the floorplan to the placement repair. The main build folder that differed holds a
  floorplan database whose DEF equals the others' byte for byte; its binary differs only in the
  V9 cut's resistance (0 against 6.3), which ``flow/layer_rc.tcl`` sets since commit f9aef49. That
  database predates the file's cut list, and its stamps were carried over when the stage hashes
  were introduced; run full-5's record gives how the placement then diverged. The floorplan
  stage also writes the layer RC file's cut resistances into its database, but its hash does not
  count that file. Each later stage sources the file again when it loads the database, so the
  values that it times with are the file's; adding the file to the floorplan hash would rerun
  every stage, and is left until this run's release is made.
- Hold: run full-5's sign-off gave +3.2 ps of hold where its route fix's own extraction gave
  +5.5 ps. The sign-off's worst hold was in the shift mode at SS (``scan_in[13]`` to
  ``status_pipe[4][48]``, under the shift mode's constraints). The route fix times one session
  under the flow's SDC, in which the scan ports take ``core_clk`` with zero input delay, and its
  +5.5 ps is its SS figure; in the functional mode the sign-off read +25.8 ps at SS and +6.2 ps at
  FF, the route fix's FF figure. The two hold figures therefore come from different constraints
  on the scan inputs; the route fix's SS path was not read, and the 2.3 ps between the figures
  were not traced further. In this run's first frozen database the sign-off and the route fix
  both read +5.1 ps at FF.

ECO (commit 9d06a30, not finished)
----------------------------------

The call's ECO part started from the route-fixed database at 09:59 (UTC, the machine's clock),
on ten threads (``ECO_THREADS``). Figures by the stages' extraction at SS (setup) and FF
(hold), against run eco-4's, the same ECO on run full-4's database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run full-6
     - Run eco-4
   * - start (frozen database at the raised capacitance)
     - +5.3 ps / +5.8 ps
     - +5.3 ps
   * - first round (11,781 banned cells swapped, 1,136 split; 14,124 cells new, resized or
       moved; every signal net routed again)
     - -41.8 ps, TNS -2,126 ps / +8.9 ps
     - -49.3 ps
   * - second round, its repair on the first round's extraction
     - -30.0 ps, TNS -55.9 ps / +8.9 ps (routing again when the session ended)
     - -5.6 ps after its route

The second round's repair kept 181 changes in five passes and left one endpoint group it could
not mend: ``u_input_stage.symbol_data[70]`` to ``g_stream[3].g_lane[5].u_lane.x[10]`` (-30.0 ps),
``x[9]`` (-14.6 ps) and ``x[11]`` (-10.9 ps). The path runs through 24 cells, all SLVT already,
three of them halves of split cells (``_eco`` AND2x2 ahead of an OAI21), launched from a port
register behind the input stage's clock delay chain and captured behind a lane's rotation clock
gate. Its figure after the second round's route, and whether the third round's clock delay at the
endpoint (``eco/eco_skew.tcl``) and the closing swaps mend it, are for the next call: the same
call in the same folder resumes from the last finished stage (the first round's).
