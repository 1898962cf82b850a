Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it. Rows R1 to R11 come
from the first review of the plan, rows S1 to S4 from a second reading. Bench runs are named as
in the testbench document.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The mapper multiplied wrapped 12-bit phases by fractional coefficients. A row
       (0.5, 0.5, 0, 0) with streams at +10 and -6 units gives 2050 instead of 2, and a
       frequency offset takes every stream across the wrap once per turn.
     - A 10-bit turn count extends each phase to 22 bits. The mapper works modulo 2^22 and
       keeps 12 bits after rounding, so a wrap of the count moves every product by whole turns.
     - Model test of the wrap case; bench run ``phase_wrap``
   * - R2
     - serious
     - Clock gates closed by a low stage valid stopped the synchronous reset, so with
       ``eq_valid`` low during reset the settings, sums and counters kept their power-up values.
     - Gates of registers with a reset value are also enabled while the units' common reset is
       asserted. The two-cycle minimum reset counts the reset registers and the gate's edge.
     - Bench run ``reset_random_start``; gate-level simulation from random starts
   * - R3
     - serious
     - A window-length change under traffic left stale distances in the sums and moved the
       delay-line read point by up to 28 symbols, with symbols in flight split between lengths.
     - Settings travel with the symbols. A length change restarts all streams on the next symbol.
       The delivery count P blanks slots that would repeat and drops symbols that would come
       late, and the answer reports the drops.
     - Bench run ``window_change``
   * - R4
     - serious
     - After reset at L = 63 the first 31 slots read delay-line words never written, with
       ``dm_valid`` high.
     - The delivery count starts at 0, so the first C symbol slots after a reset are empty and
       symbol 0 leaves in the slot of symbol C.
     - Bench run ``first_output``
   * - R5
     - minor
     - Out-of-range settings reached the memories (L = 1 makes the history read and write meet,
       D = 8 starts a sample inside an update).
     - L outside 8 to 63 and D outside 16 to 1023 are rejected with the setting unchanged and
       result 1 in the answer. The operand fields are wide enough to carry 64 and 1024.
     - Bench run ``setting_edges``
   * - R6
     - minor
     - ``scan_out`` toggles in ``func`` but had no budget there.
     - ``scan_in`` and ``scan_out`` are false paths in ``func`` because they are observed only
       in shift.
     - ``signoff run --early`` and the timing group in ``func``
   * - R7
     - minor
     - Outputs straight from a register conflict with a buffer at each switching port, and SDFH
       has only QN.
     - Each output is driven from a register through one buffer at the pin. The budgets leave
       443 ps inside for ``dm_*`` and 348 ps for ``fe_*``.
     - Timing group, electrical items
   * - R8
     - minor
     - The kit's model of ``fakeregfile_64x64`` has other pins than its LEF and Liberty and ORs
       writes into the array.
     - The project's own model with the Liberty's pins is used in every simulation.
     - Bench on RTL; gate-level simulation
   * - R9
     - minor
     - Banning the xp33 AOI333 and OAI333 leaves no same-function swap, and "four-input gates"
       can be read narrowly or widely.
     - The wide reading, decompositions counted as replacements, and a frozen table that keeps
       pins and outline but not logic.
     - ECO sign-off run and the project's banned-cell and change counts
   * - R10
     - minor
     - A period of 0.9412 ns admitted a clock slightly below 1.0625 GHz.
     - The period is 0.941176 ns.
     - Timing group, sdc item
   * - R11
     - serious
     - A ceiling of 96,000 cells lets a netlist three times the planned size pass the size check.
     - No change to the ceiling, which allows for synthesis settings. The 48,000 target is held
       by the project's count at first synthesis and the choice of ``NUM_PHASES``.
     - Cell count at first synthesis, recorded in the runs folder
   * - S1
     - serious
     - A tie in quadrant rounding: at 16-QAM, L = 8 and a true phase of 5 degrees, a window of
       only (3,1), (-1,3), (-3,-1), (1,-3) points picks k = 4, the difference is exactly half a
       quarter turn, and rounding half up slips the phase by a quarter turn for good.
     - At a difference of exactly +-512 the previous quadrant is kept. What this undoes, and
       that a wrong minimum can still slip the phase, is in the Geretsried-CPR interface,
       section Phase estimation, step 6. At the delivered six phases, test phases *k* and
       *k* + 3 are exactly 512 apart, so the tie arises.
     - Model tests of the tie; bench run ``quadrant_tie``, which drives the unwrap to the tie and
       one test phase beyond it at 16-QAM and L = 8 and checks that no quarter-turn slip occurs
   * - S2
     - serious
     - The window-change rule and the rule of C empty slots after a restart disagreed on which
       symbols are delivered after a change of L.
     - One delivery count P decides every slot. Empty slots after a reset follow from P = 0. A
       window change blanks only repeated symbols and drops only late ones.
     - Bench run ``window_change``; model tests of both directions
   * - S3
     - serious
     - A modulation change at L = 63 is answered 31 symbols before the first symbol of the new
       constellation reaches the east bus.
     - The answer carries the pending count, the number of older symbols still to be delivered
       after it, so the demapper can count to the boundary.
     - Bench run ``modulation``
   * - S4
     - serious
     - It was not defined whether ``fe_phase`` replaces or adds to the front end's angle. Read as
       an absolute angle, the loop oscillates.
     - ``fe_phase`` is a signed increment that the front end adds modulo 4096, with its sign
       and the 32-cycle latency given in the interface.
     - Interface document; bench run ``phase_wrap`` checks the values and the latency
