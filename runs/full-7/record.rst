Run full-7: run full-6's call again on a new machine
====================================================

The machine that held run full-6's build folder was replaced between sessions, and the folder
was lost with it (run full-6 had signed off its frozen design and was in the ECO's second round).
Run full-7 is the same call, ``make signoff SIGNOFF_FLAGS=--record``, from a new clone of the
repository at commit 17aacc8 whose build folder was a new, empty folder, on eight threads
(``NUM_CORES``) and ten for the ECO (``ECO_THREADS``). The RTL is the frozen one (commit
328dd0b); the grid, the route edit by query, the tree stage's split rule and the limits are run
full-6's last ones. Commit 17aacc8 differs from run full-6's last commit (9d06a30) in records and
in one line of the Makefile: the floorplan stage's hash now counts ``flow/layer_rc.tcl``, whose
cut resistances that stage writes into its database (run full-6's record). That changes every
stamp's name and no stage's input.

A CI trial of commit 17aacc8 (a clean clone, ``.ci/run`` with an empty ``HOME``) passed in
17 min 15 s beside this run's synthesis.

Stages
------

Stamps written, from the start at 13:18 (UTC, the machine's clock)::

    synthesis 13:23, floorplan 13:25, placement 13:31, placement repair 13:34, clock tree 13:39,
    global route 13:54, detailed route 15:42, finish 15:46, route edit and route fix 15:53

Stage figures by the flow's own timing (SS, setup / hold at FF), against run full-6's last call:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run full-7
     - Run full-6
   * - placement repair
     - -8.7 ps / +0.8 ps
     - -8.7 ps / +0.8 ps
   * - tree and its repair
     - 0.0 ps / +10.0 ps
     - 0.0 ps / +10.0 ps
   * - global route and its repair
     - -15.5 ps / +10.1 ps; no overflow; M7 use 0.93%
     - -15.5 ps / +10.1 ps; no overflow
   * - detailed route
     - 0 violations (15,217 after the first iteration); 1 h 47 min, peak 18.4 GB
     - 0 violations (15,217 after the first iteration); 2 h 29 min, peak 18.3 GB
   * - route edit by query
     - 0 access vias reach beyond the C input of 1,136 cells
     - the same line
   * - route fix (VT swaps)
     - 129 cells to SLVT, 2 to RVT, 1,189 SLVT back to LVT; +18.1 ps at SS, hold +7.1 ps at SS,
       +3.2 ps at FF
     - the same

The detailed route took 42 minutes less than run full-6's with the same iterations and the same
violation counts; run full-6's machine was another one, and the time is not a figure of the
design.

Frozen sign-off (commit 17aacc8)
--------------------------------

The call's frozen sign-off (``signoff run signoff/cpr.toml --record``, signoff 1.6d) ended at
16:12 with **SIGNOFF PASS cpr: 28 passed** (not applicable: lock, frozen, antenna, rebuilt,
levels, record). Its figures equal run full-6's:

- setup +18.1 ps (func, SS: ``g_stream[0].u_window_sum.old_distance[17]`` to ``sums[41]``);
  hold +6.9 ps (shift at FF, ``scan_in[6]`` to ``u_ls_mapper.active[2][9]``; func at FF
  +6.9 ps, ``g_stream[0].g_lane[3].u_lane.y[6]`` to ``ey_low[6]``);
- power 86.84 mW at TT on the workload, 58.55 mW of it in the ten memories at their Liberty
  power;
- ir: VDD 1.4159% (9.91 mV at ``clkbuf_memory_4``, 62.86, 71.01 um), VSS 1.2794% (8.96 mV at
  ``clkbuf_3_0__f_g_stream[2].u_derotate.product_clk``, 87.16, 51.84 um), against 2.5%;
- 54,926 placed cells, 6,247.1 um2 of cells, utilisation 55.1%; clock slew 43.5 ps at register
  clock pins at TT; port skew 28.8 ps at SS (limit 47.1).

The 16 figures that ``--record`` wrote into the clone's runs/signoff.csv left the file as
committed (``git diff`` empty): run full-6's ``cpr`` rows are this run's too.

The layout picture (``make layout_image`` in the run's folder) has the same md5 as run full-6's
committed ``cpr_final.png``, so that picture stands for this run as well.

Own checks of the frozen design
-------------------------------

``make own_checks`` in the run's folder on the same database (ahead of the call's own run of them
after the ECO) passed every check with run full-6's figures: SCAN SHIFT PASS (16 chains, 4,757
flip-flops, 426 clocks); RESET X PASS on the RTL and on the netlist; check_layout (SLVT 27.0% of
54,110 logic cells, utilization 0.512 and 0.544, 1,298 of 1,603 M7 tracks free, clock slew at TT
57.9 ps at ``clkbuf_leaf_21_clk/A`` against 60); IR BUDGET PASS with the memories at 1.5 mW
(VDD 9.2 mV, 1.31%; VSS 8.4 mV, 1.21%; 43.29 mW).

ECO
---

The call's ECO part started from the route-fixed database at 15:54, on ten threads, beside the
frozen sign-off. Its start extraction gave +5.30 ps of setup at SS and +5.80 ps of hold at FF
(run full-6: +5.3 ps / +5.8 ps).

Figures by the stages' extraction at SS (setup) and FF (hold), against run full-6's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run full-7
     - Run full-6
   * - start (frozen database at the raised capacitance)
     - +5.30 ps / +5.80 ps
     - +5.3 ps / +5.8 ps
   * - first round (11,781 banned cells swapped, 1,136 split; 14,124 cells new, resized or
       moved; every signal net routed again), stamp 17:17
     - -41.84 ps, TNS -2,126.34 ps / +8.92 ps
     - -41.8 ps, TNS -2,126 ps / +8.9 ps
   * - second round's repair on the first round's extraction (five passes, 181 changes kept)
     - -30.0 ps, TNS -55.9 ps / +8.9 ps
     - the same
   * - second round after its route (stamp 18:39)
     - -33.76 ps, TNS -108.99 ps / +8.61 ps (SS +14.03 ps); no slew or capacitance miss
     - not reached (the session ended during its route)
   * - third round (skew step of commit 4972d9c, repair, route), stamp 20:44
     - -8.47 ps, TNS -12.37 ps / +8.88 ps (SS +12.44 ps)
     - not reached
   * - closing step at commit f375e07 (two SLVT swaps)
     - +1.37 ps / +8.88 ps; TT clock slew 61.0 ps (fails make check_layout)
     - not reached
   * - closing step at commit 56b391e (one tree driver to SLVT at TT, three cells to SLVT)
     - +0.51 ps, TNS 0 / +8.88 ps (SS +18.96 ps); TT clock slew 59.0 ps
     - not reached

The ECO repeats run full-6's figures as far as run full-6 went; the later rows follow below.

The third round's skew step (commit 4972d9c)
--------------------------------------------

The second round's repair leaves one endpoint group that sizing cannot mend:
``u_input_stage.symbol_data[70]`` (and ``[61]``) to ``g_stream[3].g_lane[5].u_lane.x[10]``,
``x[9]`` and ``x[11]``, 24 cells deep, all SLVT, launched behind the input stage's clock delay
chain (seven ``delaybuf`` cells, 287.6 ps of launch clock at SS against 241 ps at the capture
register) and captured behind the lane's rotation clock gate. The third round's skew step
(``eco/eco_skew.tcl``) is meant for such endpoints, but a one-off STA script (not kept) on the
first round's database and extraction showed that it would leave all three as they are: their
launched paths have 380 to 490 ps of slack and their data and enable inputs 60 ps of hold and
more, but their scan inputs, fed straight from the register before them in the chain, only 20.0
to 22.6 ps at FF, under the step's 18 ps for the buffer plus its 5 ps floor.

Commit 4972d9c changes the step in two ways:

- a register's scan input whose hold would fall under the floor gets buffers of the same kind
  in front of it (counted at 9 ps each at FF, the Liberty's least delay of the buffer less 2 ps
  for the smaller load), so that the scan path is delayed with the clock;
- the clock takes one to three buffers in a row, as many as the miss needs at 15 ps each at SS,
  within the same bounds per buffer (launched paths: margin plus 30 ps at SS; data and enable
  inputs: 5 ps of hold after 18 ps at FF).

Trials of the changed step on the first round's database (a scratch flow variant, 4 threads,
``ECO_SETUP_MARGIN`` 5 ps) chose 160 of the 200 endpoints under 5 ps (225 clock buffers, 161
scan input buffers), and the one-off STA script read on the edited database, with the new nets
unextracted:

- ``x[10]``: setup -36.4 to +11.6 ps at SS (three clock buffers, 16 ps each); enable input hold
  61.9 to 33.0 ps and scan input hold 22.6 to 60.5 ps at FF;
- ``x[9]``: -27.5 to +19.8 ps; ``x[11]``: -13.6 to +18.6 ps;
- the whole design: setup WNS -41.8 to -28.9 ps and TNS -2,126 to -533 ps at SS (the old step
  with one buffer and scan input buffers: TNS -809 ps); hold WNS at FF 8.9 to 7.4 ps.

The step's figures for the buffer at FF (18 ps counted, about 10 ps read) stay on the safe side.
The change alters the third round's hash only, so the first two rounds' stamps stand.

The changed step was also tried on the second round's routed database and extraction (the
input of the third round), in the same scratch variant on 8 threads: 83 endpoints under 5 ps,
75 registers chosen (79 clock buffers, 31 scan input buffers); ``x[10]`` takes three clock
buffers and five scan input buffers (setup -33.8 ps, scan input hold 22.0 ps), ``x[9]`` and
``x[11]`` two and three each. After the edits, with the new nets unextracted, setup reads
-2.1 ps (TNS -2.1 ps) at SS against -33.8 ps (TNS -109.0 ps) before, and hold 14.0 ps at SS and
8.6 ps at FF, unchanged. The eight registers left as they are (``distance[0]`` to ``distance[6]`` of
four lanes, between -1.3 and +4.5 ps) launch paths with 14.6 to 32.6 ps of slack, less than the
margin plus 30 ps. The round's repair, route
and extraction, and the closing swaps, decide the round's real figures.

Resuming the call (commit f375e07)
----------------------------------

The call was stopped (by its process group) after the second round's stamp (18:39) in the
session before, since the third round it had begun ran the step of commit 17aacc8 and could not
finish before that session's landing.

After the pull, ``make -n eco`` in the run's folder wanted to redo the ECO from its first round.
The first round's stamp name counted the content of the kit update's files
(``$(wildcard $(ECO_INPUTS))``), and in this new build folder those files did not exist when the
call read the makefiles, since the call itself wrote them (kit stamp 13:18, before the ECO). The
ECO-synthesis stamp had the same fault. Commits after 4972d9c let the kit script and the
installed views that it reads (without the kit folder's path) stand for those files, so that a
new folder and a later call name the stamps alike: a clean clone at another path, without a
build folder, computes the same first-round and ECO-synthesis hashes as the run's folder. The
run's three stamps (``eco_synth``, ``eco_1``, ``eco_2``) were renamed by hand to the new names,
since their inputs' content is unchanged (the kit stamp and the route fix's stamp are those of
the call; ``eco/eco.tcl``, ``eco/eco_repair.tcl`` and ``eco/extract.tcl`` are unchanged since
commit 17aacc8). ``make -n eco eco_synth`` then started with the third round's skew step.

The same call (``make signoff SIGNOFF_FLAGS=--record``) was started again in the same folder at
commit f375e07 at 19:23 and began with the third round's skew step. The frozen sign-off, which
is not stamped, ran again beside it and ended with **SIGNOFF PASS cpr: 28 passed**, the same
figures as above.

Third round (commit f375e07)
----------------------------

- Skew step: 75 registers chosen, 79 clock buffers and 31 scan-input buffers, as in the trial on
  the same database; after the edits, new nets unextracted, -2.1 ps (TNS -2.1 ps) at SS, hold
  14.0 ps at SS and 8.6 ps at FF.
- Repair: -1.3 ps before it (TNS -1.3 ps), one change kept (55 taken back), +1.3 ps after it.
- Route: every signal net again on the guides; 13,015 violations after the first iteration, 0 at
  the end; 1 h 10 min of detailed route on ten threads, peak 19.9 GB. Stamp 20:44.
- Extraction: **-8.47 ps, TNS -12.37 ps** at SS; hold 12.44 ps at SS and 8.88 ps at FF.

The third round thus took the ECO from -33.76 ps (TNS -109 ps) to -8.47 ps (TNS -12.4 ps); the
skew step did what the trials showed, and the route took back about 7 ps, as the rounds' routes
did before (run eco-4's record).

First closing step and ECO sign-off (commit f375e07): clock slew at TT
------------------------------------------------------------------------

The closing step (``eco/eco_vt.tcl``) swapped two cells to SLVT: setup +1.37 ps at SS, hold
12.44 ps at SS and 8.88 ps at FF, with the extraction read again. Report, GDS and the change
count followed (ECO COUNT PASS, 502 of 54,936 instances changed or added beyond the
replacements, 0.91%, no banned cell).

The ECO sign-off (``signoff run signoff/cpr_eco.toml --record``) then gave **SIGNOFF FAIL
cpr-eco: 28 passed; failed: faults**. Every other check passed: setup +1.371 ps, hold
+8.883 ps, power 90.06 mW, ir VDD 1.4223% (9.96 mV at ``clkbuf_memory_4``) and VSS 1.2733%
(8.91 mV at ``clkbuf_3_0__f_g_stream[2].u_derotate.product_clk``). The faults check failed on
the fault ``eco_clock_weak``, because its command failed without the fault: ``make
check_layout`` at TT on the ECO database read **61.0 ps of clock slew at**
``clkbuf_leaf_21_clk/A``, over the specification's 60 ps. ``make own_checks_eco`` failed on the
same item; its other items passed (scan shift, reset, IR BUDGET PASS with VDD 1.31% and VSS
1.20%, ECO COUNT PASS). ``make own_checks`` on the frozen database passed every item (57.9 ps
at the same pin).

Cause: ``clkbuf_leaf_21_clk`` is one of five loads of ``clknet_2_3_0_clk``, whose driver
``clkbuf_2_3_0_clk`` (``BUFx12f_ASAP7_75t_L``) stands at (51, 105) um and this load at (97, 88)
um, 63 um of wire (19.3 fF of 32.3 to 36.8 fF on the net). The driver's output slew is 32.6 ps
at TT; the wire takes it to 61.0 ps. The frozen design read 57.9 ps there; the kit update's
raised wire capacitance adds the 3 ps. The ECO's rounds repair slew at SS against the Liberty
limits only and leave the tree as it is, so nothing in the ECO looked at this pin.

A one-off STA script (not kept) on the ECO database compared the driver's options at TT: the
same cell in SLVT 59.0 ps, ``BUFx16f`` in LVT 58.0 ps and in SLVT 56.5 ps. Only the flavour
swap keeps the footprint, and with it every wire and the extraction; it moves the subtree's
clock 3.5 ps earlier at SS, and that script read -0.16 ps of setup at SS before any other swap.

Commit 56b391e adds ``eco/eco_clock_slew.tcl`` at the head of the closing step: it reads the last
round's database and extraction at TT as ``make check_layout`` does, gives the driver of each
tree input pin over 58 ps (60 ps less ``ECO_CLOCK_SLEW_MARGIN``, 2 ps) the same cell in SLVT,
and fails if a pin stays over 60 ps. On the third round's database in a scratch folder it
swapped ``clkbuf_2_3_0_clk`` (59.0 ps); with the margin at -5 ps, so that it swapped nothing,
it failed with "1 tree pins stay over 60.0 ps at TT", as it should. Only the closing step's
hash changed, so the call resumed at the closing step.

Closing step again (commit 56b391e)
-----------------------------------

The same call was started again at 21:26 in the same folder.

- Clock slew step: 6,039 tree input pins, worst 61.0 ps at ``clkbuf_leaf_21_clk/A``; one driver
  swapped (``clkbuf_2_3_0_clk`` to ``BUFx12f_ASAP7_75t_SL``); worst 59.0 ps after it, no pin
  over 60 ps.
- Threshold-voltage step: -8.5 ps (TNS -12.5 ps) before it, with the earlier subtree clock;
  three cells swapped to SLVT (46 taken back); **+0.51 ps, TNS 0** at SS by its extraction, hold
  18.96 ps at SS and 8.88 ps at FF; SLVT share 26.95%.
- Report, GDS and change count: ECO COUNT PASS, 504 of 54,936 instances (0.92%) changed or added
  beyond the replacements (1,136 replacement parts, 244 resized, 120 reconnected, 140 added), no
  banned cell left, macros, outline and pins unchanged.

ECO sign-off (commit 56b391e)
-----------------------------

``signoff run signoff/cpr_eco.toml --record`` (signoff 1.6d): **SIGNOFF PASS cpr-eco: 29
passed** (not applicable: lock, antenna, rebuilt, levels, record). Among its figures:

- setup **+0.514 ps** (func, SS: ``g_stream[0].g_lane[5].u_lane.distance[5]`` to
  ``g_stream[0].u_window_sum.sums[130]``), equal to the closing step's extraction (+0.51 ps);
- hold **+8.88 ps** (func and shift at FF: ``g_stream[0].g_lane[3].u_lane.distance[13]`` to the
  ``wdata_in[61]`` pin of ``g_stream[0].u_window_sum.g_history[0].u_history.u_macro``); +23.2 ps
  at SS in the shift mode (``scan_in[14]``), +23.8 ps at SS in func;
- power 90.06 mW at TT on the workload (the frozen design 86.84 mW);
- ir: VDD **1.4223%** (9.96 mV at ``clkbuf_memory_4``, 62.86, 71.01 um), VSS **1.2733%**
  (8.91 mV at ``clkbuf_3_0__f_g_stream[2].u_derotate.product_clk``, 87.16, 51.84 um), with the
  memories at their Liberty power, against 2.5%; the sign-off marks both power and drop as
  estimates, since they rest on the memory's stand-in model;
- clock slew 45.7 ps at register clock pins at TT, port skew 32.7 ps at SS (limit 47.1 ps);
- 56,202 placed cells, 6,753.6 um2 of cells, 49,441 logic cells; routing 0 violations, DRC and
  LVS pass, equivalence of all 4,757 registers and 131 outputs, gate-level simulation, frozen
  ports, pins and outline, and the three ECO faults (``eco_clock_weak`` now fails on its fault
  and passes without it).

``--record`` wrote the ECO's figures into the clone's runs/signoff.csv (setup 0.000514 ns, hold
0.008883 ns, power 90.0605 mW, cell area 6,753.63 um2, wire length 234,763 um); the ``cpr`` rows
stayed as committed. The changed rows are committed with this record.

The frozen sign-off ran a third time beside the closing step: **SIGNOFF PASS cpr: 28 passed**,
the same figures.

Own checks (commit 56b391e)
---------------------------

The call ran ``make own_checks`` and ``make own_checks_eco`` after both sign-offs; the call's exit
status was 0.

- Frozen database: SCAN SHIFT PASS (16 chains, 4,757 flip-flops, 426 clocks); RESET X PASS on
  the RTL and the netlist; check_layout passes every item (TT clock slew 57.9 ps at
  ``clkbuf_leaf_21_clk/A``); IR BUDGET PASS (VDD 1.31%, VSS 1.21%, memories at 1.5 mW).
- ECO database: SCAN SHIFT PASS on the ECO netlist; RESET X PASS on the netlist from three
  power-up states; check_layout passes every item: SLVT 27.0% of 55,386 logic cells,
  utilisation 0.512 and 0.576, 1,263 of 1,603 M7 tracks free (90 in each of the six stripes),
  TT clock slew **59.0 ps** at ``clkbuf_leaf_21_clk/A`` (45.7 ps at register and macro clock
  pins), port registers within 32.7 ps of the mean at SS and 21.7 ps at TT (47.1 ps allowed);
  IR BUDGET PASS (VDD 9.2 mV, 1.31%; VSS 8.4 mV, 1.20%; 46.51 mW); ECO COUNT PASS.

The TT clock slew of the ECO database passes by 1.0 ps. The one long tree net
(``clknet_2_3_0_clk``) is the frozen design's; a wider margin needs a change at the tree stage
of the frozen design, which is signed off and not changed by the ECO.

Views and layout picture (commit 56b391e)
-----------------------------------------

``make views VIEWS_RESULTS=build/flow/results/asap7/cpr/eco VIEWS_RCX_RULES=build/kit/rcx_patterns.rules``
wrote the views of the ECO database, and its read-back (``views_check``) passed every item:
LEF outline 104.760 x 157.140 um, 248 signal pins, VDD and VSS 7 pins each on M9, 540 of 540 M7
tracks in the six stripes usable; netlist of 56,212 instances; SPEF at SS, TT and FF fully
annotated; Liberty models with latest clock insertion 299.8 ps at SS, 226.0 ps at TT and
183.8 ps at FF (one session a corner, falling from SS to FF); both modes' SDC; GDS top cell
``cpr`` with the LEF's outline. The mode SDCs' mean clock arrival is 262.6 ps at SS, 194.3 ps
at TT and 156.9 ps at FF, and their reference pin ``delay_address_t7[0]$_DFF_P_/CLK``.

The ECO layout picture (flow/layout_image.tcl on the ECO's ``6_final.odb``) is
``cpr_eco.png`` beside this record.

.. image:: cpr_eco.png

Release runs (commit ad54c14)
-----------------------------

Commit ad54c14 holds the ECO's recorded figures in runs/signoff.csv. In the run's folder, at
that commit, with the locked limits present so that the lock check ran, both configurations
were run with ``--release`` side by side (seven jobs each), from 22:11 to 22:38:

- ``signoff run signoff/cpr.toml --release --out build/signoff/release_full``: **SIGNOFF PASS
  cpr: 30 passed** (not applicable: frozen, antenna, rebuilt, levels); lock and record (18 of 18
  figures within 2% of runs/signoff.csv) pass, and every figure equals the call's frozen
  sign-off (setup +18.097 ps, hold +6.858 ps, power 86.837 mW, ir VDD 1.4159%, VSS 1.2794%).
- ``signoff run signoff/cpr_eco.toml --release --out build/signoff/release_eco``: **SIGNOFF
  PASS cpr-eco: 31 passed** (not applicable: antenna, rebuilt, levels); lock and record (18 of
  18) pass, and every figure equals the call's ECO sign-off (setup +0.514 ps, hold +8.883 ps,
  power 90.06 mW, ir VDD 1.4223%, VSS 1.2733%).

The check lines of both are in ``release_excerpt.txt`` beside this record. This is release 1.1.

After the release commit, ``make -n route_fix eco eco_synth`` at commit 7e35499 in the run's
folder had nothing to do, so the stamps of the release's databases are those that the committed
files name. A CI trial of commit 7e35499 (a clean clone, ``.ci/run`` with an empty ``HOME`` and
an otherwise empty environment but ``PATH``) passed in 19 min 55 s.
