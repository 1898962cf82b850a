Static drop at the memory budget
================================

The block is fed over six VDD and seven VSS straps on M9, which are also its supply pins. The
specification allows a static drop of 2.5% of 0.7 V on each rail at the typical corner, with
each of the ten ``fakeregfile_64x64`` memories at 1.5 mW. The sign-off's power and ir checks
cannot judge that figure, because the sign-off takes the memory power from the stand-in
Liberty (5.85 mW at the workload) and accepts only a positive ``macro_mw`` on top of it.
``make ir_budget`` measures the drop with the memories at their budget instead.

Correction (record of run grid-1): the negative added memory power was a misstated
limit of the specification, and the command's refusal of it matches its documentation. The
entry is gone; the sign-off now judges the drop with the memories at their Liberty power, and
``make ir_budget`` stays as the own check of the specification's case, 1.5 mW per memory.

How the check runs
------------------

``scripts/ir_budget.tcl`` runs in OpenROAD through the flow's ``run`` target (flow variant
``ir``) and does the following:

- It reads the sign-off's per-instance power at the workload (``power/instances.tsv``, total
  column, TT). The table must name exactly the instances of the database. Brackets that the
  database escapes are compared without the escapes.
- Every instance of ``IR_MEMORY_CELL`` gets ``IR_MEMORY_MW`` in place of its table power.
- Layer resistances are the platform's ``setRC.tcl`` values for M1 to M7 and the cuts, and the
  finish stage's values for M8 and M9 (``flow/final_report_pre.tcl``).
- ``analyze_power_grid`` solves VDD and VSS in one session. The check fails if a net has no
  placed pin on M9. With pins present, PDNSim takes every pin shape as an ideal source and
  ignores ``-source_type`` (``FULL`` and ``BUMPS`` gave the same 24.0 mV on run full-1).
  ``FULL`` is passed, since all M9 nodes would be the same straps.
- The worst instance terminal of each net comes from the voltage file that PDNSim writes.

The cells are given no Liberty view. PDNSim adds its own timing-tool power estimate for
every instance that has a Liberty cell to the power set with ``set_pdnsim_inst_power``. With the
TT Liberty loaded and no activity given, the VDD drop of run full-1 read 445 mV at 101.3 mW,
and 434 mV with every set power at zero. The script therefore reads a library that holds
the kit's units only (written to the report folder), so that ``set_layer_rc`` takes the
values in kohm as the kit's Liberty does.

The run prints one line for each net and closes with ``IR BUDGET PASS`` or
``IR BUDGET FAIL: ...``. It exits non-zero on a drop over the limit and on anything that it
cannot read or run, and the make target also fails when the log lacks the pass line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``IR_ODB``
     - ``build/flow/results/asap7/cpr/fixed/6_final.odb``
   * - ``IR_POWER``
     - ``build/signoff/full/power/instances.tsv``
   * - ``IR_MEMORY_CELL``, ``IR_MEMORY_MW``
     - ``fakeregfile_64x64``, 1.5
   * - ``IR_MEMORY_POWER``
     - ``budget`` (replace the table's memory power); ``added`` adds to it
   * - ``IR_SUPPLY_V``, ``IR_LIMIT_PERCENT``
     - 0.7, 2.5
   * - ``IR_VARIANT``
     - ``ir`` (log in ``build/flow/logs/asap7/cpr/ir/ir_budget.log``, voltage files in the
       variant's report folder)

Calibration on run full-1
-------------------------

Both runs used the route-fix database of run full-1 (``build/full1/fixed/6_final.odb``) and
the sign-off's power table of that run (``build/full1/power/instances.tsv``, 86.30 mW with the
memories at 5.85 mW each)::

    make -f Makefile -f ir_budget.mk ir_budget IR_ODB=build/full1/fixed/6_final.odb \
        IR_POWER=build/full1/power/instances.tsv IR_VARIANT=irdev IR_MEMORY_POWER=added
    make -f Makefile -f ir_budget.mk ir_budget IR_ODB=build/full1/fixed/6_final.odb \
        IR_POWER=build/full1/power/instances.tsv IR_VARIANT=irdev

The first run counts the memories as the sign-off did in run full-1 (5.85 + 1.5 mW). The
second is the stand-in figure at the budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory
     - Power fed
     - VDD worst drop
     - VSS worst drop
     - Verdict
   * - Sign-off, run full-1 (``build/full1/ir``)
     - 7.35 mW
     - 101.3 mW
     - 24.3 mV, 3.48%, ``u_delay_23.u_macro`` (93.01, 39.84)
     - 17.2 mV, 2.46%, ``g_stream[0].u_window_sum.g_history[0].u_history.u_macro``
       (56.99, 137.04)
     - fail
   * - Own check, memories added
     - 7.35 mW
     - 101.30 mW
     - 24.0 mV, 3.43%, ``u_delay_23.u_macro`` (93.01, 39.84)
     - 17.1 mV, 2.44%, same memory and place
     - FAIL
   * - Own check, memories at budget
     - 1.5 mW
     - 42.75 mW
     - 12.7 mV, 1.81%, ``clkbuf_memory_6`` (62.64, 32.13)
     - 10.2 mV, 1.46%, ``clkbuf_0_g_stream[3].u_window_sum.sums_clk`` (62.86, 19.44)
     - PASS

Closing lines of the two runs::

    VDD: worst drop 24.0 mV (3.43% of 0.70 V) at u_delay_23.u_macro (93.0100, 39.8400), 101.30 mW fed over 6 M9 pins, limit 2.5%: FAIL
    IR BUDGET FAIL: VDD 3.43% over 2.5%

    VDD: worst drop 12.7 mV (1.81% of 0.70 V) at clkbuf_memory_6 (62.6400, 32.1300), 42.75 mW fed over 6 M9 pins, limit 2.5%: pass
    IR BUDGET PASS

Against the sign-off's voltage files, all 124,578 instance terminals of the first run lie within
0.45 mV (VDD) and 0.16 mV (VSS) of the sign-off's voltages. The worst drop is 1.4% lower on
VDD (23.99 against 24.33 mV) and 0.7% lower on VSS, and the average VDD drop is 4% lower
(5.24 mV against 5.48 mV).
The drops differ most where the standard cells dominate, which fits an extra load on the
cells, such as their leakage (1.39 mW in the table) counted a second time. That cause was not
checked.

Also seen failing: a missing power table, and a table with one instance left out and one
unknown instance added (``power table and database differ: 1 instances without power
(_52725_), 1 unknown (ghost_cell)``).

Damaged grid
------------

``tests/faults/ir_single_pin.tcl`` leaves VDD with only its westmost M9 pin shape, so the grid is
fed from one edge. On a copy of run full-3's route-fixed database with run full-3's sign-off
power table (commit after 7996597)::

    VDD keeps 1 of 7 M9 pin shapes in .../ir_fault.odb
    VDD: worst drop 54.4 mV (7.77% of 0.70 V) at clkbuf_memory_9 (87.1560, 51.5700), 43.14 mW fed over 1 M9 pins, limit 2.5%: FAIL
    VSS: worst drop 9.2 mV (1.31% of 0.70 V) at clkbuf_0_g_stream[0].u_window_sum.sums_clk (62.8560, 133.3800), 43.14 mW fed over 7 M9 pins, limit 2.5%: pass
    IR BUDGET FAIL: VDD 7.77% over 2.5%

It is not a ``[[fault]]`` of the sign-off configuration, because the check reads the power
table that the sign-off's own power step writes into its output folder, which the run empties
at its start, so a fault run inside the sign-off could find no table.

Not done
--------

- The drop is judged at instance terminals. A grid node without an instance could lie lower,
  although on run full-1 PDNSim's own worst node equals the worst terminal (24.0 mV, 17.1 mV).
