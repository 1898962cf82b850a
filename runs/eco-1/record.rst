Kit-update ECO on the frozen database (run eco-1)
=================================================

.. note:: Correction (record of run grid-1): the power and ir rows that this record
   calls tool rows came from a misstated limit of the specification, a negative added memory
   power, which the sign-off rejects as its documentation of the power check states. The
   command's refusal was correct. The record is otherwise left as it was written.

The kit update applied to the frozen database of run full-2 (``make kit``, then ``make eco``;
first attempt at commit 2a998c4 on eight threads, second at commit d6db124 on fourteen):
twelve banned cells in every flavour, and wire capacitance 12% higher on M1 to M3 and 8% higher
on M4 to M7 in the flow's layer RC and in the extraction rules that the sign-off reads.

Starting figure
---------------

The frozen database timed at the raised capacitance, by the ECO's own extraction, before any
change (``6_eco_start.timing``)::

    setup_wns_slow -6.17
    hold_wns_slow 7.87
    hold_wns_fast 7.10
    slew_violations 3

The route fix had left +16.6 ps of setup at the original capacitance; the update takes 22.8 ps
of it, so the ECO must repair setup as well as replace cells.

First attempt: routing the changed nets
---------------------------------------

The first version of ``eco/eco.tcl`` (commit 2a998c4) routed only the nets of new, resized and
moved cells, in two rounds. Its first round on the frozen database::

    Banned cells swapped: 11736, split in two: 1136
    Memory clock buffers sized up: 10
    Resized 49 instances: 14 up, 0 up match, 0 down, 35 VT
    Inserted 18 hold buffers.
    Cells locked for placement: 41531
    Nets to route: 31986, wires destroyed: 30831
    Start 0th optimization iteration.    Number of violations = 15133.  (44 min 42 s)
    Start 1st optimization iteration.    Number of violations = 1721.   (41 min 39 s)
    Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_stream\[3\].u_window_sum.old_distance\[21\]$_SDFF_PN0_/SE does not have access point
    Error: eco.tcl, 314 DRT-1231

The run stopped after 105 minutes of detailed routing (eight threads), and nothing of the round
was written. The pin is the scan enable of a flip-flop that the ECO did not touch; its net is
one of the buffered ``scan_en`` nets, and cells beside it had moved. A replacement is wider than
the cell it replaces in most cases (``XOR2x2`` is two sites wider than ``XOR2xp5``), so 14,098
cells moved in run full-1's trial and most rows changed. With 31,986 of 56,978 nets to route
again, an incremental route costs about as much as a full one, and a full route computes the
pin access of every cell at its start, where such a pin would stop it in minutes rather than
hours.

The stage was changed to destroy every signal wire after the edits and route the placed
database on its new guides, in one round, with fourteen threads.

Second attempt: one round, every signal net routed again
--------------------------------------------------------

The same edits and repair as above (the swaps, splits, memory clock buffers, 49 resized
instances and 18 hold buffers are deterministic), then every signal wire destroyed and a
detailed route of the placed database on fourteen threads::

    Cells new, resized or moved: 14082, wires destroyed: 54727
    Number of violations = 13207   (first pass, 13.5 minutes)
    Number of violations = 1160
    Number of violations = 658
    Number of violations = 31
    Number of violations = 0       (about 55 minutes in all)

The full route took half the time of the incremental route's first two passes. The count
against the frozen database (``make eco_count``)::

    denominator: 54468 instances of the start, fill and taps left out
    banned instances in the start: 12872
    replaced: 12872
    replacement parts: 1136
    resized: 55
    moved: 0
    reconnected: 41
    removed: 0
    added: 19
    changed or added beyond the replacements: 115 (0.21% of 54468, at most 5%)
    banned instances left: 0
    macros: 10 in the start, 0 differ in name, master, place or orientation
    pins that differ: 0
    ECO COUNT PASS

The timing of the result at the raised capacitance, by the stage's second extraction
(``6_1_fill.timing``), misses setup::

    setup_wns_slow -40.93
    setup_tns_slow -1129.71
    hold_wns_slow 15.75
    hold_wns_fast 9.86
    slew_violations 2

The repair before the route worked on the frozen database's parasitics for untouched nets and
on estimates for the rest, and the new route of every net changed the wiring everywhere. The
dropped second round, a repair on the extracted parasitics, is what this result needs.

A trial of the route fix's threshold-voltage swaps on this database (``flow/route_fix.tcl`` in
the ``eco`` variant with the kit's rules, not part of the stage) took 1,037 cells to SLVT in
seven rounds and reached -14.6 ps, where seven paths have no cell left to swap; the script then
stops without writing, as it must::

    Setup round 1: 307 paths under 10 ps, 755 cells to SLVT, setup WNS -25.7 ps, hold WNS 9.9 ps
    Setup round 4: 12 paths under 10 ps, 34 cells to SLVT, setup WNS -14.6 ps, hold WNS 9.9 ps
    Setup round 7: 7 paths under 10 ps, 0 cells to SLVT, setup WNS -14.6 ps, hold WNS 9.9 ps

So the ECO needs a second round with sizing and buffering on the extracted parasitics, and an
incremental route of the few nets that it changes. That was not run.

The ECO database has 55,613 cells (no fill, taps or macros) and 6,683.3 um2 of cell area,
against 54,458 and 6,206.5 um2 frozen; 27.0% of its logic cells are SLVT.

.. image:: cpr_eco.png

Sign-off of the ECO database
----------------------------

The first sign-off run stopped most checks: the configuration's paths named its [vars] without
``$``, and the split cells and their output nets shared names (``_48473__eco``), which Yosys and
Icarus refuse in the written netlist. The nets were renamed on the database
(``eco/rename_split_nets.tcl``, 1,136 nets), ``eco/eco.tcl`` now names them apart, and the final
report and GDS steps of the variant were run again. Equivalence and gate-level simulation then
needed a synthesized netlist that the kit update's Liberty can read: ``make eco_synth``
synthesizes the frozen RTL with the banned cells barred.

``signoff run signoff/cpr_eco.toml --record`` (commit 1ce4645, fourteen jobs), with the kit's
Liberty copies, which lack the banned cells, and its scaled extraction rules::

    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.046376 ns (at least 0), u_ls_mapper.product_step[0]$_DFF_P_/QN
            to u_ls_mapper.sum[21]$_DFF_P_/D; 150 of 10238 endpoints miss, by 1.397 ns in all
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst wire11632/A 0.3469 ns (at most 0.32)
    OPEN  power, ir    (the command's refusal of the memory budget, as for the frozen design)
    PASS  frozen       4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF OPEN cpr-eco (not signed off): 26 passed; open: power, ir, slack, electrical

Hold is +25.9 ps at SS and +9.9 ps at FF, port skew 24.3 ps and clock-pin slew 42.8 ps at TT.
The sign-off's frozen check records 12,927 cells resized, 1,155 added, 6,971 moved and 44,836
nets rerouted. Those figures include the replacements (12,872 of them, 1,136 with a new cell),
which the specification's count above leaves out; that count finds no other cell moved. Which of
the sign-off's 6,971 moved cells are replacements was not traced.

The own checks on the ECO database all pass: the scan shift simulation through the 16 chains,
the reset check (four states and three power-up states), the layout check (SLVT 27.0%, 1,419 of
1,603 M7 tracks free, every pin of the clock tree at most 59.7 ps at TT, so the larger memory
clock buffers close the frozen tree's open slew), the change count, and the drop at the memory
budget::

    VDD: worst drop 11.7 mV (1.67% of 0.70 V) at clkbuf_memory_8 (87.1560, 129.3300), 46.18 mW fed over 7 M9 pins
    VSS: worst drop 11.0 mV (1.57% of 0.70 V) at clkbuf_0_g_stream[0].u_window_sum.sums_clk (62.8560, 133.3800), 46.18 mW fed over 7 M9 pins
    IR BUDGET PASS

The hand-off views were built from this database and read back (``make views_check``, all
items pass).

Trials of a second round on this database
-----------------------------------------

``eco/eco_repair.tcl`` was tried on a copy of this database (``6_1_fill`` as ``6_eco_1``, flow
variant ``eco2dev``, six threads). The copy's SPEF was extracted before the split nets were
renamed, so the 1,136 split nets had no parasitics in these trials, and their figures are
optimistic by that much. In order:

- The resizer's ``repair_timing`` stopped with RSZ-0074 (no tree from the global routes) with
  the first round's guides and after a new global route, and with buffering left out of its
  moves; without a global route loaded it crashed in the router's callbacks on the first
  resize. The round therefore makes its own changes.
- Changes a whole round at a time made setup worse (-40.9 ps before, -68.9 ps after a round of
  1,402), and hold queries between changes left the incremental timing inconsistent (-454 ps
  read in the loop, -18.6 ps afterwards). A single upsize on the worst path
  (``_56454_``, AOI21xp5 to AOI21x1 in SLVT) took that path from -40.9 to -14.4 ps.
- Kept one change at a time, only when the total negative slack falls, with hold read before
  and checked after each round, four rounds took setup from -40.9 ps (TNS -1,060 ps) to
  -15.6 ps (TNS -18.4 ps), hold unchanged at +15.8 / +9.9 ps, 183 cells changed::

      Setup round 1: 40 paths under 5 ps, 114 changes kept, 398 taken back, setup WNS -23.7 ps, TNS -244.0 ps
      Setup round 2: 40 paths under 5 ps, 58 changes kept, 348 taken back, setup WNS -20.9 ps, TNS -31.4 ps
      After the repair, on the extracted parasitics: setup WNS -15.6 ps, TNS -18.4 ps at SS

  Its route (252 nets) was not reached in that trial, because the route command was passed to
  ``tee`` in a form that it rejects.
- With the repair cut to two minutes, the incremental route of 114 nets stopped 15 minutes into
  its first pass with DRT-1231 on ``coefficient_pipe\[0\]\[76\]$_DFF_P_/SE``, an untouched
  flip-flop, as in the first attempt above. The retry then failed to find the instance (the
  database keeps the escaped name); with that fixed, the retry routed the pin's net
  (``net10111``, a scan-enable buffer net) again and passed the point where the route had
  stopped. That trial was ended before its route finished, to free the machine for the ECO on
  run full-3's database, so no extracted figure after a second round exists yet.
