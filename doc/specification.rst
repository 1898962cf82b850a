Geretsried-CPR specification
============================

Geretsried-CPR is the blind-phase-search carrier tracker of the line-of-sight MIMO backhaul
modem. It sits after the 4x4 equalizer and takes four streams of one equalized symbol per cycle
each (10-bit I and Q), 4.25 Gsymbols/s in all at 1.0625 GHz. For each stream it tries
``NUM_PHASES`` test phases across the quarter circle, keeps a sliding-window sum of each
candidate's squared slicing distance, picks the best candidate, resolves the quarter-turn
ambiguity against the previous decision and derotates the symbol at the centre of the window.
A least-squares mapper turns the four unwrapped stream phases into four receive-oscillator
corrections every D symbols.

The block ``cpr`` is implemented flat in ASAP7 with OpenROAD-flow-scripts. Its ports, formats,
latencies and every setting are specified in the Geretsried-CPR interface document, which is
the reference for verification. This document gives the structure that implements it: units,
pipeline, memories, clocking, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Input stage
     - ``cpr_input_stage``
     - 1
     - Registers the west bus, separates configuration packets, holds modulation, L, C and D,
       keeps the symbol number, fill count, delivery count P and decimation count, composes the
       status answer and tags the control that travels with each symbol
   * - Test-phase lane
     - ``cpr_phase_lane``
     - 4 x N
     - Rotates one stream by one test phase, slices and gives the saturated squared distance
   * - Window sums
     - ``cpr_window_sum``
     - 4
     - N running sums of 22 bits per stream, with the stream's distance history in SRAM
   * - Selection and unwrap
     - ``cpr_select_unwrap``
     - 4
     - Leftmost minimum of the N sums, the one-cycle unwrap loop and the 10-bit turn count
   * - Symbol delay line
     - ``cpr_sram_64x64``
     - 2
     - Delays each symbol to the centre of its window, two streams per word (40 of 64 bits)
   * - Derotator
     - ``cpr_derotate``
     - 4
     - Quadrant swap and residual rotation of the delayed symbol, rounded and saturated to 10 bits
   * - Least-squares mapper
     - ``cpr_ls_mapper``
     - 1
     - Shadow and active coefficient banks, 16 products per update with one multiply-accumulate
   * - Output stage
     - ``cpr_output_stage``
     - 1
     - East bus register with status answers in their packets' slots
   * - Memory wrapper
     - ``cpr_sram_64x64``
     - 10 at N <= 8
     - One ``fakeregfile_64x64`` (64 words of 64 bits, one read and one write port)
   * - Clock gate
     - ``cpr_clock_gate``
     - per register group
     - One ``ICGx1`` cell with its test enable on ``scan_en``

The coefficient banks sit in the mapper, not in the input stage. Coefficient writes and commits
travel down the pipeline as packet slots and reach the mapper in port order with the boundary
symbols, so a commit copies the shadow bank exactly as it stood when the boundary symbol arrived.

Pipeline
--------

A word that is on the west bus in cycle *t* passes these registers. The pipeline is data driven:
every stage moves every cycle, and a unit updates its state only on a cycle that carries a
symbol, so an empty or packet cycle leaves an empty slot 12 cycles later.

.. list-table::
   :header-rows: 1

   * - Register in cycle
     - Unit
     - Work
   * - t+1
     - input stage
     - west bus and ``rst_n`` registered, no logic in front; delay-line write
   * - t+2
     - lane
     - rotation by the constant pair of test phase k (12-bit x and y)
   * - t+3
     - lane
     - slicing and per-axis error, clamped to 8 bits of magnitude
   * - t+4
     - lane
     - squares, sum and saturation to 16 bits; history write
   * - t+5
     - window sums
     - S_k + d_k - old_k (history read issued in cycle t+2, its data, or zero where nothing is
       subtracted, registered for cycle t+4)
   * - t+6, t+7
     - selection
     - leftmost minimum with its index: each stage compares every pair of a group of four at once
   * - t+8
     - unwrap
     - the loop register phi and the selected index (delay-line read issued in cycle t+7)
   * - t+9
     - unwrap
     - turn count, stepped from the registered quadrant carry
   * - t+9 to t+11
     - derotator
     - quadrant swap and constant lookup, products, rounding and saturation
   * - t+12
     - output stage
     - east bus register
   * - t+10 to t+32
     - mapper
     - 16 products modulo 2^22, rounding, ``fe_phase`` register

The unwrap loop is the only state that must close in one cycle per symbol. Its path is a 10-bit
difference against the previous remainder, two comparisons with +-512, a 2-bit quadrant update
and the register, because the remainder of the new phase is always the selected test phase
``p_k``. The 22-bit extension is a separate register one cycle later.

Memories
--------

Each stream has ceil(N/4) history memories: four 16-bit distances a word, written every symbol
at address ``n mod 64`` and read every symbol at ``(n - L) mod 64``. At N = 6 to 8 there are two
per stream, at 9 to 12 three, so ten or fourteen memories with the two delay lines.

The access rules of the macro follow from the offsets between the addresses that meet in one
cycle:

- History: the read in cycle t+2 for symbol *n* meets the write of symbol *n* - 1 or *n* - 2, so
  the two addresses differ by L - 1 or L - 2, at least 6 and never 64. The read comes one cycle
  ahead and its data is registered, because the macro's 240 ps read (with the 10% derate) in
  front of a 22-bit sum missed the slow corner by 94 ps at placement.
- Delay line: the read in cycle t+7 of symbol ``n - C`` meets the write of a symbol between
  *n* + 1 and *n* + 6, which is C + 1 to C + 6 (4 to 37) ahead of it.
- After a reset the symbol number starts at 0 and neither memory is read at a word older than
  the reset: the history is subtracted only once the fill count reaches L, and the delay line is
  read only for slots that the delivery count P allows.

The kit ships a behavioural model with other ports than the macro's LEF and Liberty. The project
uses its own model (``sim/fakeregfile_64x64.sv``) with the Liberty's pins, X contents at start
and X on a read of the word written in the same cycle.

Clocks, reset and test
----------------------

There is one clock, on ``clk``, and no asynchronous input, so there is no synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Case analysis
   * - ``func``
     - ``core_clk``
     - 941.176 ps
     - ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk``
     - 10 ns
     - ``scan_en`` = 1

- ``rst_n`` is registered twice in the input stage, and the second register is the synchronous
  reset of every register with a reset value in every unit. The minimum reset length of two
  cycles gives every such register one reset edge with margin, and the clock gates of such
  registers are open while the reset is asserted.
- Pipeline registers are clocked through ``cpr_clock_gate`` with the stage valid as enable.
  Valid bits are on the free-running clock.
- Every flip-flop is a scan flip-flop (``SDFH``), swapped in after floorplan and stitched into 16
  chains by location after global placement, balanced within one flip-flop. ``SDFH`` has only
  ``QN``, so the chains invert. ``scan_en`` also drives the test enable of every clock gate.

Clock tree
~~~~~~~~~~

The tree is built from ``BUFx12f`` buffers, sized for M5 wires (about 19 ohm/um, against the
platform's estimate of 51), in leaf clusters of at most 20 sinks within 40 um. Most registers sit
behind one of the 136 clock gates, and the tree builder balances the gates' subtrees against
the free registers.

- Port registers must lie within 47 ps (5% of the period) of the mean register arrival at every
  corner, and clock-pin slew must stay at or below 60 ps at the typical corner.
- The register files are taken off the clock net before the tree is built. Each then gets a
  ``BUFx12f`` of its own beside its clock pins, fed from the tree net of the nearest clock gate.
  A memory is thus clocked about two buffer levels ahead of the registers that write it, so its
  inputs meet the 50 ps hold without buffers, and its read gains the same time. Its write
  inputs come straight from registers and have most of the cycle to spare.
- The tree builder places buffers only on branches longer than 35 um, so a gate whose registers
  spread over less gets one root buffer for all its leaf buffers. A tree net that drives more
  than eight leaf buffers and nothing else is therefore split into groups of four, each with a
  buffer at its centre. This adds one level below the window sums' ``sums`` gates.
- The SDC is read again once the tree is built, so that the port delays count from the
  measured mean arrival, and timing repair follows.

Floorplan
---------

The core is a rectangle of width to height 2:3, sized for 51% utilization:
(cell area with scan flip-flops + macro area) / core area. The macros are 8.36 x 28 um
(234 um2 each, 2,341 um2 for ten). The outline follows the measured cell area and is fixed at
RTL freeze.

- Four horizontal stream bands, stream 0 at the north. Within a band the data flows west to
  east: input registers, lanes, window sums with the history macros, selection and unwrap,
  derotator, output registers.
- The west and east edges carry the symbol buses on M4, each stream's bits at the height of its
  band, in the same order on both edges. ``clk``, ``rst_n``, ``eq_type`` and ``eq_valid`` sit in
  the middle of the west edge. ``fe_*`` are on the north edge above the mapper and ``scan_*`` on
  the south edge, both on M5.
- History macros stand in their stream's band at 55 to 70% of the width with the pin edge
  toward the window-sum logic. The delay-line macros sit near the east edge on the band
  boundaries 0/1 and 2/3, beside the derotators. Each macro has a halo with room for hold
  buffers on its pin edge, because every macro input needs 50 ps of hold.
- Signals route on M1 to M7. M7 routing blockages in regular vertical stripes cover one third
  of the core width and are kept free of the block's signal and power metal, for the chip's
  front-end-to-FEC routing over the block.
- Power: M1 and M2 rails, M5 and M6 straps over the logic, M7 straps outside the reserved
  stripes, M8 and M9 straps on top, block supply pins on M9, macro supply pins (M4) strapped
  from M5.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside delay
     - Outside part
     - Left inside
   * - Equalizer
     - ``eq_*``, ``rst_n``
     - 376 ps in
     - ``BUFx2_ASAP7_75t_R``
     - one wire to a register
   * - Demapper
     - ``dm_*``
     - 423 ps out
     - 4 fF
     - 443 ps
   * - Front end
     - ``fe_*``
     - 518 ps out
     - 10 fF
     - 348 ps
   * - Clock
     - ``clk``
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - Scan shift
     - every port in ``shift``
     - 4.0 ns in and out
     - as above
     -

Port delays count from the mean clock arrival at the registers. The inside figures allow for
28 ps of setup uncertainty and a port register clocked 47 ps after the mean, which is the
furthest that the clock tree may place it. A stage between registers has about 780 ps for logic
at the slow corner after clock-to-output, setup, uncertainty and the 5% derate. Memories have a
typical view only and carry a 10% derate.

Sizing
------

``NUM_PHASES`` is chosen within 6 to 12 as the value whose first synthesis comes nearest 48,000
cells, with the synthesis settings that close timing. The delivered block uses
``NUM_PHASES = 6``: its flat netlist has 50,633 cells, against 59,748 at seven phases. The
counts per unit and per setting are in the sizing record of the runs folder. Nothing is added
to reach a size and no function is cut. At six phases the test phases are multiples of 1024/6
units rounded, phases *k* and *k* + 3 are exactly 512 apart, so the half-quarter tie of the
unwrap can occur, and there are ten memories.

Kit update
----------

After sign-off of the frozen design a script applies the kit update to a copy of the installed
platform: the banned cells become dont-use, and wire capacitance rises by 12% on M1 to M3 and 8%
on M4 to M7 in the layer RC and the extraction rules. The ECO works on the frozen routed database
and swaps banned instances, changing or adding at most 5% of the instances beyond the swaps.
We read "four-input gates" as every cell with four inputs, which contains the narrow reading.
AOI333xp33, OAI333xp33 and A2O1A1Ixp33 have no larger drive, so each becomes a small
decomposition that counts as a replacement.

What counts against the 5% is defined per instance of the frozen database, fill and tap cells
left out, since the ECO removes and places fill again and taps carry no logic:

- a banned instance that now has a cell of the updated kit, and the new cell of its
  decomposition, is a replacement, wherever it is placed;
- any other instance is changed when its master, its location, its orientation or the net on
  one of its signal pins differs, or when it is removed;
- an instance that the frozen database lacks, and that is no part of a replacement, is added.

The share is the changed and added instances over the frozen database's instances. The ECO
database holds no banned instance, and its outline, pins and macros (names, masters, places and
orientations) equal the frozen database's.
