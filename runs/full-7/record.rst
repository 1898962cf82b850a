.. note:: This run is not finished. Its call was stopped after the ECO's second round (State at this landing).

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

The ECO repeats run full-6's figures as far as run full-6 went.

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

State at this landing
---------------------

The call was stopped (by its process group) after the second round's stamp (18:39), since the
third round it had begun runs the step of commit 17aacc8 and could not finish before the
session's landing.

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
commit 17aacc8). ``make -n eco eco_synth`` then starts with the third round's skew step.

The same call at the landed commit in the same folder (``git pull`` in ``src`` first) resumes
with the third round on the changed step; if the folder is lost, the call rebuilds everything
(about 2 h 35 min to the route fix and 2 h 45 min for the first two rounds on this machine).
