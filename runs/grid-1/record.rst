Run grid-1: the supply grid at the memories' Liberty power
==========================================================

Run full-5's two rows for power and ir came from a misstated limit: the specification's
``[power] macro_mw.fakeregfile_64x64 = -4.35``, which was meant to bring each memory to its
1.5 mW budget. The sign-off adds ``macro_mw`` to the macro's Liberty power and takes only a
figure above zero, as its own documentation of the power check states, so its refusal was
correct. The entry is gone from the specification's limits (copied again at commit 283781d).
The sign-off now counts each memory at the stand-in Liberty's power at the workload, about
5.85 mW, and judges the static drop at that power against 2.5%.

This record holds the sign-off of run full-5's databases under the corrected limits, the cause
of their drop, and three grid changes judged on run full-5's frozen database before the flow was
run again. All figures are estimates that rest on the memory's stand-in model.

Sign-off of run full-5's databases
----------------------------------

``signoff run signoff/cpr.toml --only power,ir`` and the same for ``signoff/cpr_eco.toml``
(signoff 1.6d, working tree of 670e9dc with the lock copied again, each with its own
``--out``), on run full-5's frozen and ECO databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Power at TT on the workload
     - VDD drop
     - VSS drop
   * - frozen
     - 86.78 mW (58.55 mW in the ten memories); pass
     - 2.7367%, 19.2 mV at ``clkbuf_1_0_0_u_output_stage.data_clk`` (102.6, 45.09): fail
     - 2.1346%, 14.9 mV at ``u_delay_01.u_macro`` (93.01, 117.6): pass
   * - ECO
     - 89.91 mW (58.56 mW in the memories); pass
     - 2.7546%, 19.3 mV at the same clock buffer: fail
     - 2.1406%, 15.0 mV at the same memory: pass

``make ir_budget IR_MEMORY_POWER=added IR_MEMORY_MW=0`` (the memories at the table's power) on
the frozen database with the frozen sign-off's power table gives VDD 19.1 mV (2.73%) and VSS
14.7 mV (2.10%) at the same places, so the project's drop script follows the sign-off within
0.2 mV here.

Cause
-----

The supply shapes of run full-5's grid (read from the frozen database with a one-off OpenROAD
script, not kept):

- VDD M7 straps at x = 18.2, 35.3, 52.4, 69.5 and 86.5 um; VSS M7 straps at 17.1, 34.2, 51.3,
  68.4, 85.5 and 102.5 um. The grid placed one pair in the middle of each free gap between the
  reserved M7 stripes, at the stripes' pitch. In the partial gap east of the last stripe
  (97.97 to 103.68 um) only the VSS strap of that pattern fitted; the VDD strap would have
  stood beyond the core. The west partial gap (1.08 to 6.77 um) had none.
- VDD M6 straps therefore end at x = 98.83 um, VSS M6 straps at 103.09 um.
- M8 pairs at a 16.2 um pitch, M9 pairs at 16.2 um, 1.6 um wide.

The VDD of the east memories (``u_delay_01`` and ``u_delay_23``, x = 88.8 to 97.2 um) and of the
output stage east of them came over up to 16 um of 0.288 um M6 from the M7 strap at 86.5 um.
The sign-off's segment currents (``ir/VDD.current.csv``) show no current on M9 (its straps are
the ideal sources), 124 mA entering through the M8 to M9 vias and only 145 M6 to M7 via points
for VDD, the largest carrying 2.4 mA.

A one-off copy of ``scripts/ir_budget.tcl`` (not kept) dumped the drop of each layer on a 2 um
grid with the GUI's IR heat map. Along y = 45 um on VDD, in mV from west to east, every second
2 um bin that holds shapes of the layer (so M7 and M6 show fewer points)::

    M7  1.8  4.1  7.0
    M6  2.6  2.5  1.9  2.8  2.1  4.0  4.3  7.4  7.8  5.3  7.5  8.2  7.5 15.5 16.8
    M1  2.6  2.6  2.6  2.7  2.6  2.8  3.1  3.2  3.2  3.5  4.3  4.6  4.7  4.9  5.4  5.5
        8.1  6.6  5.1  5.3  7.9  7.8 17.6 19.1

M8 stays within 0.5 mV everywhere. Three resistive parts follow from this:

1. the missing VDD M7 strap in the east gap: M6 rises from about 7.5 mV at the last strap to
   16.8 mV at the east edge (about 10 mV);
2. the M7 run from an M8 crossing to an M6 strap, up to 8.1 um of 0.544 um M7 with M8 pairs
   16.2 um apart: M7 reaches 7.0 mV against 0.5 mV on M8;
3. the M6 run between M7 straps that stand 17.1 um apart, across the 5.76 um reserved stripes:
   on VSS over the history memories M6 reaches 10 mV between straps at 2 to 3.5 mV on M7.

Grid changes
------------

Each change was laid on run full-5's frozen database in place of its grid (the supply wires
removed, the grid script sourced, ``pdngen``), and judged with ``scripts/ir_budget.tcl`` with the
frozen sign-off's power table and the memories at the table's power (86.78 mW). Changes 1 and 2
were laid with a one-off script whose steps are those of ``scripts/grid_trial.tcl`` and with
variants of ``flow/pdn.tcl`` that were not kept; the third is the committed ``flow/pdn.tcl``,
laid again with ``make grid_trial`` at commit ea4dd54 with the same figures.

.. list-table::
   :header-rows: 1

   * - Grid
     - Change
     - VDD worst drop
     - VSS worst drop
   * - run full-5's grid, laid again
     - none (the trial's own reference)
     - 19.1 mV, 2.73%, ``clkbuf_1_0_0_u_output_stage.data_clk``
     - 14.7 mV, 2.09%, ``u_delay_01.u_macro``
   * - change 1
     - one M7 pair in every free gap, the core's west and east partial gaps included
       (a VDD strap at 100.8 um)
     - 12.9 mV, 1.84%, ``clkbuf_memory_2`` (62.86, 109.89)
     - 13.8 mV, 1.97%, ``g_stream[1]...g_history[1].u_history.u_macro`` (73.41, 98.16)
   * - change 2: 1 and M8 at 8.1 um
     - M8 pairs at half the pitch (19 pairs); M9 and its pins unchanged
     - 10.8 mV, 1.54%, ``FILLER_257_1141`` (62.75, 71.01)
     - 11.1 mV, 1.59%, ``g_stream[3]...g_history[0].u_history.u_macro`` (56.99, 20.40)
   * - change 3: 2 and two M7 pairs per gap (flow/pdn.tcl)
     - each gap that has room for two pairs takes two, centred in its halves (all seven gaps)
     - 8.7 mV, 1.24%, ``FILLER_257_1141`` (62.75, 71.01)
     - 7.6 mV, 1.08%, ``clkbuf_memory_8`` (87.16, 129.60)

The same grid laid on run full-5's ECO database, with the ECO sign-off's power table (89.91 mW):
VDD 8.7 mV (1.25%), VSS 7.7 mV (1.10%). At the specification's 1.5 mW per memory
(``IR_MEMORY_POWER=budget``): frozen VDD 8.0 mV (1.15%), VSS 7.1 mV (1.01%) at 43.23 mW; ECO
VDD 8.0 mV (1.15%), VSS 7.2 mV (1.03%) at 46.35 mW.

Costs: the M7 straps take 14 of each net's shapes instead of 5 and 6, all outside the reserved
stripes; the signal nets of run full-5 used 577 um of M7. M8 carries supply only. The M9 straps,
which are the block's supply pins, keep their place and width. The vias through M7 (M6 to M7
and M7 to M8) stand only on the M7 straps, so none falls in a reserved stripe.

Seen failing
------------

``make grid_trial GRID_TRIAL_ODB=/nonexistent.odb`` (commit aed43b4's working tree) stops with
``GRID TRIAL FAIL: no readable database /nonexistent.odb`` and exit status 2. The verdict on the
drop is ``make ir_budget``'s, whose failing runs are in the record of the static drop at the
memory budget; the unchanged grid above is one more (``IR BUDGET FAIL: VDD 2.73% over 2.5%``).

What these figures are not
--------------------------

- The trial grid was laid over run full-5's signal wires; pdngen wrote no M9 wires over the M9
  pins already in the database and fed the drop over those pin shapes. The grid that the flow
  builds at the floorplan, its placement, routing and power differ, and only the sign-off of the
  rebuilt databases counts.
- The drop is static, at TT, and rests on the stand-in memory model.
