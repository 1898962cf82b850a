.. note:: This run is not finished. Its call was running the ECO when this record last landed.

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
