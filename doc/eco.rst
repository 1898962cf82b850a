Kit update by ECO
=================

The kit update raises the wire capacitance of the asap7 extraction by 12% on M1 to M3 and by 8%
on M4 to M7, and bans twelve small cells in every flavour (``_ASAP7_75t_R``, ``_L`` and ``_SL``).
The frozen design takes it as an ECO on its routed database, with the RTL, the flow scripts,
the outline, the pins and the macros unchanged.

The ECO stage
-------------

``make eco`` (``eco/eco.mk``) copies the frozen database (from release 1.2 on, the leakage
recovery stage's ``recovered/6_final.odb`` with ``6_1_fill.sdc``; in release 1.1 the route fix's
``fixed/6_final.odb``) into the flow variant ``eco`` and runs ``ECO_ROUNDS`` (three) change
sessions, each a stage of its own on the extraction of the database before it:

- ``eco/extract.tcl`` extracts a database with the kit's scaled rules and the kit's cut
  resistances, writes the SPEF, reads it for the slow and the fast corner and writes the timing
  figures of the database (``STAGE.timing``);
- ``eco/eco.tcl`` (first round) reads the frozen database and its SPEF, replaces the banned
  cells, sizes the memory clock buffers up to ``BUFx12f``, repairs slew, capacitance, setup and
  hold with the banned cells as don't-use, places the new and changed cells with every other
  cell locked, and routes every signal net again on new guides (``6_eco_1.odb``);
- ``eco/eco_repair.tcl`` (second and later rounds) reads the database of the round before and
  its own extraction, so that every untouched net keeps its routed parasitics, and repairs setup
  on the paths within ``ECO_SETUP_MARGIN`` (5 ps) of failing: a cell takes SLVT, or, already in
  SLVT, the next drive of its function, and each change is kept only if it lowers the total
  negative slack without lowering the worst slack. It then repairs slew misses, takes data cells
  on hold misses to RVT, keeps the SLVT share at 27%, places the resized cells with every other
  cell locked, runs the incremental global route for the nets of changed cells, and routes every
  signal net again on the guides (``6_eco_2.odb``, ``6_eco_3.odb``). An incremental detailed
  route of only the changed nets stopped twice with DRT-1231 on pins of untouched flip-flops in
  run eco-2, about 20 minutes an attempt, and was given up;
- ``eco/eco_skew.tcl`` runs ahead of the repair from the third round on (``ECO_SKEW_FROM_ROUND``).
  From the extraction alone, before any edit, it picks the scan registers at the end of paths
  under the margin and delays each one's clock by one to three ``BUFx2_ASAP7_75t_L`` in a row
  between its clock pin and its leaf net (``eco_skew_N``): as many as the miss needs at 15 ps
  each at SS, and no more than its launched paths allow (the margin plus 30 ps at SS per buffer)
  and its data and enable inputs allow (5 ps of hold after 18 ps more per buffer at FF). The scan
  input is mostly fed straight from the register before it in the chain; where its hold would
  fall under 5 ps, buffers of the same kind go in front of it as well (``eco_skew_si_N``, counted
  at 9 ps each at FF, at most twice the clock's count), paid for by the scan input's setup. The
  buffers are placed with every other cell locked and given guides by an incremental global
  route. The flow's SDC leaves scan enable free, so the scan input's hold in this timing stands
  for the shift mode's. Until run full-7, the step put one buffer on the clock only and
  left a register whose scan input's hold would fall under the floor as it was: on run full-7's
  first round that left the lane registers of the one stuck path untouched (scan input hold 20 to
  23 ps); with the change, a trial of the step on that round's database moved
  ``g_stream[3].g_lane[5].u_lane.x[10]`` from -36.4 to +11.6 ps at SS with three clock buffers
  (new nets unextracted), its enable input's hold from 61.9 to 33.0 ps and its scan input's from
  22.6 to 60.5 ps at FF.

- ``eco/eco_clock_slew.tcl`` opens the closing step. It reads the last round's routed database
  and extraction at TT with the functional SDC, as ``make check_layout`` does, walks the clock
  tree from the port ``clk`` through buffers, inverters and clock gates, and gives the driver of
  each tree input pin over the specification's 60 ps less ``ECO_CLOCK_SLEW_MARGIN`` (2 ps) the
  same cell in SLVT; it fails if a pin stays over 60 ps. The rounds repair slew at SS only and
  leave the tree as it is, and the kit update's raised capacitance took the one long tree net
  of run full-7 from 57.9 ps (frozen design) to 61.0 ps after the third round at
  ``clkbuf_leaf_21_clk/A``, 63 um of wire from its driver ``clkbuf_2_3_0_clk``. A trial on that
  round's database swapped that driver to ``BUFx12f_ASAP7_75t_SL`` (59.0 ps), and with the
  margin set to -5 ps, so that nothing was swapped, the step failed as it should. The swap
  moves the subtree's clock earlier (3.5 ps at SS); the SS and FF timing that follows counts it.
- ``eco/eco_vt.tcl`` closes on the last round's routed database and its extraction. It only
  swaps cells for the same cell in another threshold voltage, so footprints, pins and wires stay
  and no route follows: the driver of each pin over its slew limit takes SLVT, and cells on paths
  within ``ECO_VT_MARGIN`` (2 ps) of failing take SLVT one at a time, each kept only if the total
  negative slack falls and the worst slack does not, with cells of less than 15 ps of hold left
  as they are, a round that breaks hold taken back, and the SLVT share held to
  ``ECO_SLVT_PERCENT`` (27.5% in release 1.1, 26.9% from release 1.2 on). Because the wires do
  not change, its timing is the sign-off's: on run eco-3's second round the sign-off read
  -9.234 ps where the stage's extraction read -9.23 ps.

The closing step's database becomes ``6_1_fill.odb``, on which the flow's final report and GDS
steps run, and ``eco/count_changes.py`` compares the result with the frozen database.

The flow reads the kit's layer RC through ``LAYER_PARASITICS_FILE`` and its extraction rules
through ``RCX_RULES``. The banned cells come from the kit's ``dont_use.txt``. The paths default
to the live flow and ``build/kit``, and ``ECO_START``, ``ECO_START_SDC`` and ``ECO_KIT`` name
others.

Replacements
------------

A banned cell takes the next drive of the same function, in its own flavour. The three cells
without one are split into an AND-OR or OR-AND cell and an inverting gate. The gate keeps the
instance's name and output net, and the new cell is named after the instance with ``_eco``.
Before any edit, ``eco/eco.tcl`` proves every rule in all three flavours over all input values
of the Liberty functions, and stops if a banned master has no rule or a rule leads to a banned
master.

.. list-table::
   :header-rows: 1

   * - Banned
     - Replacement
   * - ``NAND4xp25``, ``NOR4xp25``
     - ``NAND4xp75``, ``NOR4xp75``
   * - ``AOI22xp33``, ``OAI22xp33``
     - ``AOI22xp5``, ``OAI22xp5`` (same footprint, other pins)
   * - ``AOI31xp33``, ``OAI31xp33``
     - ``AOI31xp67``, ``OAI31xp67``
   * - ``O2A1O1Ixp33``
     - ``O2A1O1Ixp5``
   * - ``XOR2xp5``, ``XNOR2xp5``
     - ``XOR2x2``, ``XNOR2x2``
   * - ``A2O1A1Ixp33``
     - ``AND2x2`` (A1, A2) into ``OAI21xp5`` with B and C
   * - ``AOI333xp33``, ``OAI333xp33``
     - ``AO333x1`` or ``OA333x1`` into ``INVx1``

``XOR2x2`` and ``XNOR2x2`` are used in place of the x1 drives because they are two sites wider
than the xp5 cells where x1 is three, and their inputs load the drivers with 0.85 to 0.90 fF,
against 1.4 fF for x1.

Placement and routing
---------------------

The session removes the fill, starts incremental global routing, edits, repairs, and locks every
cell whose master did not change before ``detailed_placement``, so only new and resized cells
move. Every signal net then loses its wires (``odb::dbWire_destroy``), incremental global
routing ends, and ``detailed_route`` routes the placed database on the new guides. A first
version routed only the nets of new, resized and moved cells; about half of all nets were among
them, and the route stopped after 105 minutes with DRT-1231 on a pin of an untouched flip-flop
beside moved cells (runs/eco-1). The fill is placed again and ``global_connect`` joins the new cells to the
supply. The stages use ten threads (``ECO_THREADS``).

How many changes count
----------------------

``eco/count_changes.py`` compares the ECO database with the frozen one instance by instance:

- a banned instance of the start that is now a cell of the new set counts as replaced, and a
  new instance named after it with ``_eco`` as part of that replacement;
- any other instance counts as changed if its master, place, orientation or connections differ,
  or if it is removed, and as added if it is new;
- the share is the changed and added instances over the frozen database's instances without
  fill and taps (54,936 in run full-7, 54,726 in run full-4), and must be at most 5%;
- no instance may use a banned master, and the macros' names, masters, places and orientations,
  the outline and the pins must equal the frozen database's.

It fails on any of these and when it cannot read a database or the list of banned cells.

Figures
-------

Setup at SS, hold at SS and FF, with the 5% derates and the uncertainties of the limits, for
release 1.1 (run full-7, runs/full-7). The first column is the recorded sign-off of run full-7's
frozen database on the original kit, worst of the func and shift modes. The second is
``eco/extract.tcl`` on the same database at the raised capacitance, before any change (func
mode). The third is run full-7's ECO database: its recorded sign-off at the raised capacitance,
worst of the func and shift modes. The sign-off's setup (+0.514 ps) equals the closing step's
extraction (+0.51 ps), as it did in run eco-4 (+0.79 and +0.79 ps), in run eco-3 (+0.412 and
+0.41 ps) and on run eco-3's second round (-9.234 and -9.23 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, original kit
     - Frozen, raised capacitance
     - After the ECO
   * - Setup WNS at SS (ps)
     - +18.1
     - +5.3
     - +0.5 (+0.514)
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - 0
   * - Hold WNS at SS / FF (ps)
     - +12.7 / +6.9 (the SS figure in the shift mode; func +26.8 at SS)
     - +9.9 / +5.8 (func)
     - +23.2 / +8.9 (the SS figure in the shift mode; func +23.8 at SS)
   * - TT clock slew at the worst tree pin (ps, limit 60)
     - 57.9
     - not measured (61.0 after the third round)
     - 59.0
   * - Banned instances
     - 12,917
     - 12,917
     - 0
   * - Instances replaced (swapped / split)
     -
     -
     - 11,781 / 1,136
   * - Resized, added, moved, reconnected, removed
     -
     -
     - 244 resized, 140 added, 0 moved, 120 reconnected, 0 removed
   * - Share against the 5%
     -
     -
     - 504 of 54,936 (0.92%)

By the stages' own extraction, setup went from +5.3 ps at the start to -41.8 ps after the first
round, -33.8 ps after the second, -8.5 ps after the third and +0.51 ps after the closing step.
The second round's repair could not mend one group of lane registers behind the input stage's
clock delay chain; the third round's skew step, as changed at commit 4972d9c, delayed the clock
of 75 registers (79 clock buffers) and buffered 31 scan inputs, and its route then took back
about 7 ps. Of the 140 added cells, 110 are those delay buffers. The closing step swapped one
clock tree driver for the TT clock slew (61.0 to 59.0 ps at ``clkbuf_leaf_21_clk/A``) and three
cells for setup.

The ECO database of run full-7 meets the kit update's terms in its recorded sign-off, **SIGNOFF
PASS with 29 checks**: no banned instance, outline, pins and macros unchanged, setup, hold,
slew and capacitance met at the raised capacitance, routing, DRC, LVS, equivalence and
gate-level simulation passing, power (90.06 mW) and static drop (VDD 1.42%, VSS 1.27% with the
memories at their Liberty power; estimates), and the three ECO faults. Every own check on it
passes; the project's ``make ir_budget`` reads 1.31% on VDD and 1.20% on VSS with the memories
at their 1.5 mW budget.

Release 1.0 (run eco-4 on run full-4's database, repeated by run full-5, on the earlier grid)
ended at +0.79 ps of setup and +2.7 ps of hold at FF, with 346 of 54,726 instances (0.63%)
changed beyond the replacements; its power and ir checks were open on a misstated limit
(runs/eco-4, runs/full-5, runs/grid-1).

Run full-5, one ``make signoff`` from a clean checkout, rebuilt the frozen database (equal to
run full-4's) and took the same ECO on it: every stage's extraction, the change count, the
sign-off's figures, the views' checks and the layout picture equal run eco-4's, and its ECO
sign-off passes every check but power and ir (runs/full-5).

Earlier runs: run eco-1 (one round, on run full-2's database) ended at -46.4 ps with two slew
misses; run eco-2 (two rounds on run full-3's database) stopped in its second route; run eco-3
(the same stages on run full-3's database) ended at +0.4 ps with the frozen tree's clock slew
open (runs/eco-1, runs/eco-2, runs/eco-3).
