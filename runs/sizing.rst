Sizing: choice of NUM_PHASES
============================

The number of test phases per stream is set at first synthesis to the value within 6 to 12
whose cell count comes nearest 48,000. The choice was made twice: first with the platform's
stock adder map, which gave seven phases, and again once the adder map had been turned off to
meet timing, which gave six. The delivered block uses six.

Repeat with the synthesis settings that close timing
-----------------------------------------------------

The stock adder map builds ripple chains, which missed the window sums and the lanes by up to
260 ps after global placement (run place-0 and earlier). With ``ADDER_MAP_FILE`` empty the
adders get parallel-prefix carries and every phase costs about 9,000 cells in place of 6,000.
We counted the flat netlist (``1_2_yosys.v``) of the RTL that follows commit be2c98d, with the
window sums' clear moved behind the adder, for six and seven phases:

.. list-table:: Flat cells at first synthesis, adder map off
   :header-rows: 1

   * - NUM_PHASES
     - All cells
     - Without buffers and ties
     - Flip-flops
     - Clock gates
     - Macros
   * - 6
     - 50,633
     - 48,335
     - 4,759
     - 136
     - 10
   * - 7
     - 59,748
     - 56,962
     - 5,223
     - 148
     - 10

Six phases come nearest 48,000 (2,633 above it, against 11,748 at seven), so ``NUM_PHASES``
became 6. Eight or more phases lie further off, as the first count already showed. Six phases
keep two history macros per stream and ten memories in all. At six phases the test phases are
multiples of 1024/6 units rounded, phases *k* and *k* + 3 are exactly 512 apart, and the
half-quarter tie of the unwrap can occur. The ``quadrant_tie`` run now drives the tie itself.

First choice, stock adder map
-----------------------------

We counted it two ways for every value, from the RTL of commit 38fd26a with the flow's
synthesis settings of that time (slow corner, stock adder map):

- the flow's own flat synthesis (``1_2_yosys.v``), which is the netlist that sign-off judges
  (``make synth``, counted by ``scripts/count_cells.py``), and
- a synthesis that keeps every module, so that each unit can be counted (``make count``).

Flat synthesis was run for 6, 7 and 8 only. Macros are not counted as cells.

.. list-table:: Cells at first synthesis
   :header-rows: 1

   * - NUM_PHASES
     - Flat, all
     - Flat, without buffers and ties
     - Kept modules, all
     - Kept modules, without buffers and ties
     - Flip-flops (kept)
     - Macros
   * - 6
     - 41,904
     - 40,896
     - 45,826
     - 44,657
     - 4,476
     - 10
   * - 7
     - 47,926
     - 46,686
     - 52,473
     - 51,027
     - 4,840
     - 10
   * - 8
     - 53,714
     - 52,322
     - 58,810
     - 57,343
     - 5,112
     - 10
   * - 9
     -
     -
     - 61,721
     - 60,146
     - 5,644
     - 14
   * - 10
     -
     -
     - 69,382
     - 67,640
     - 5,944
     - 14
   * - 11
     -
     -
     - 75,182
     - 73,362
     - 6,312
     - 14
   * - 12
     -
     -
     - 79,561
     - 77,593
     - 6,576
     - 14

This count chose ``NUM_PHASES = 7``. Its flat netlist has 47,926 cells, 74 from the target, and it is
also nearest without buffers and ties (46,686). Only the count with every module kept and all
cells included points to 6, because keeping the module boundaries stops constant propagation
and sharing across units and adds about 10%. Each phase costs about 6,000 cells, so no other
value lies within 4,000 of the target. Seven phases keep ten memories (two history macros per
stream).

.. list-table:: Cells per unit at NUM_PHASES = 7 (kept modules)
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Clock gates
   * - ``cpr_phase_lane``
     - 28
     - 23,447
     - 23,081
     - 1,624
     - 84
   * - ``cpr_derotate``
     - 4
     - 11,767
     - 11,326
     - 592
     - 12
   * - ``cpr_window_sum``
     - 4
     - 8,040
     - 7,790
     - 616
     - 4
   * - ``cpr_select_unwrap``
     - 4
     - 4,263
     - 4,050
     - 352
     - 16
   * - ``cpr_ls_mapper``
     - 1
     - 2,418
     - 2,315
     - 686
     - 23
   * - ``cpr`` (top level)
     - 1
     - 1,351
     - 1,331
     - 656
     - 0
   * - ``cpr_input_stage``
     - 1
     - 804
     - 780
     - 232
     - 4
   * - ``cpr_output_stage``
     - 1
     - 377
     - 350
     - 82
     - 1
   * - clock gates and memory wrappers at the top
     -
     - 6
     - 4
     - 0
     - 4

The plan's estimate at eight phases was 32,000 cells of lanes and 5,000 of derotators. The lanes
came out at 880 cells each, under the estimate, and the derotators at about 2,900 each, over it,
because each holds four 11 x 11 multipliers with a variable operand.
