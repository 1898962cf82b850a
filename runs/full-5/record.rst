One `make signoff` from a clean checkout (run full-5)
====================================================

Run full-5 is `make signoff SIGNOFF_FLAGS=--record` at commit f42252e, in a new clone of the
repository whose build folder was a new, empty folder, on eight threads (``NUM_CORES``) and ten
for the ECO (``ECO_THREADS``). The same call had first been started at commit 8779342 and
stopped after four minutes, during synthesis, when the stage hashes were found to miss two
inputs (below); it was started again at commit f42252e in the same folder, whose synthesis
inputs and hash had not changed. The RTL is the frozen one (commit 328dd0b).

Why the stage hashes changed
----------------------------

The main build folder's placement carried the same stamp as run full-4's but held 438 fewer
instances (56,223 against 56,661 after placement). Synthesis (the netlist apart from the source
paths in its attributes) and the floorplan (every instance's master, place and orientation)
were equal. The difference began in timing-driven global placement: its log in the main folder
reads ``Using 4 thread(s)`` and sources the platform's ``setRC.tcl``, where run full-4's reads
eight threads and ``flow/layer_rc.tcl``. Timing-driven placement reads the layer RC file, but
the placement stamp counted neither that file nor the thread count. Commit f42252e adds both to
the placement hash and moves the layer RC setting into the placement part of the configuration,
and adds the thread count to the first ECO round's hash.

Stages
------

Stamps written, from the start at 11:55 (UTC, the machine's clock)::

    synthesis 12:00, floorplan 12:03, placement 12:09, placement repair 12:12, clock tree 12:16,
    global route 12:32, detailed route 14:19, finish 14:24, route edit and route fix 14:32

The detailed route took 107 minutes on eight threads, with its violations at 15,182 after the
first pass as in run full-4. The route fix and the route edit printed the same lines as in run
full-4::

    Route edit: _38698_ at 35829 10341 moved to 35829 10377 (VIA12, VIA23, M2 patch), 2 M1 patches dropped
    Route edit check: 0 markers on _38698_ within 3 um
    Setup round 1: 37 paths under 25 ps, 91 cells to SLVT, setup WNS 21.7 ps, hold WNS 2.0 ps
    Setup round 2: 1 paths under 25 ps, 2 cells to SLVT, setup WNS 22.7 ps, hold WNS 2.0 ps
    Setup round 3: 1 paths under 25 ps, 3 cells to SLVT, setup WNS 25.7 ps, hold WNS 2.0 ps
    Hold round 1: 3 cells to RVT, setup WNS 25.7 ps, hold WNS 5.4 ps
    SLVT cells: 15576 of 53900, 1023 to move to LVT

Run full-4's databases and this run's were compared with a one-off OpenROAD script (not kept):
the placed, clock-tree, globally routed and detailed-routed databases hold the same instances
with the same masters, places and orientations (a hash over all of them), and the routed
databases the same wires (a hash over every net's wire points and vias, 2,994,582 items). The
route fix's list of swaps has the same checksum. The flow repeats at a fixed thread count from
an empty folder, and run full-4's results (built over several calls and commits) are the ones
that one call gives.

Frozen sign-off
---------------

``signoff run signoff/cpr.toml --record --out build/signoff/full -j 8``, inside `make signoff`::

    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    SIGNOFF OPEN cpr (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, record
    figures: synth_cells=50468 die_area_um2=16462 core_area_um2=15790 cell_area_um2=6227.7
    wire_length_um=2.3057e+05 period_ns=0.94118 setup_slack_ns=0.025682 hold_slack_ns=0.003182
    timed_endpoints=20770 exceptions=4 excepted_endpoints=32

Every group passes except power and ir, the tool rows of signoff/pending (signoff 1.6d refuses
the specification's negative memory power). The recorded figures left runs/signoff.csv
unchanged: they equal run full-4's.

Release run
-----------

``signoff run signoff/cpr.toml --release --out build/signoff/release_cpr -j 4`` in the same
folder and commit, on the same database, after the frozen sign-off and while the ECO ran::

    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL cpr (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

Every other check passes. Only the tool rows fail, as in run full-4's release run.

Own checks
----------

`make signoff` runs the own checks of both databases after the ECO and its sign-off. So that
the frozen design's figures stand before the ECO ends, ``make own_checks`` was also run by
itself in the same folder and commit while the ECO ran (exit status 0):

- ``make scan_shift``: SCAN SHIFT PASS, 16 chains, 4,757 flip-flops, 426 clocks;
- ``make reset_x`` and ``make reset_x_gates``: RESET X PASS on the RTL and on the netlist;
- ``make check_layout``: SLVT share 27.0% (limit 28%), utilization 0.512 at the floorplan and
  0.543 at the end, 1,463 of 1,603 M7 tracks free with all six stripes; clock slew at the worst
  tree pin 65.9 ps at SS, 52.4 ps at TT (limit 60 ps, 0 pins over) and 47.3 ps at FF; register
  skew 63.2 ps at SS and 48.8 ps at TT; port registers at most 26.4 ps from the register mean at
  SS (limit 47.1 ps);
- ``make ir_budget``: VDD 1.38% at FILLER_257_1141 and VSS 1.30% at clkbuf_memory_8 with the
  memories at 1.5 mW (43.23 mW in all), limit 2.5%.

``make layout_image`` drew a picture byte for byte equal to run full-4's
(runs/full-4/cpr_final.png), so it is not stored again.

The ECO part
------------

Inside the same call, the ECO (``make eco``, ten threads) started after the route fix, at 14:32,
beside the frozen sign-off. Its rounds take about 75 minutes each and the whole ECO about four
hours (run eco-4), so the ECO, its sign-off and the own checks of both databases end after this
record was written. Its stamps let a later `make signoff` in the same folder resume from the
last finished round. Until it ends, the ECO figures of the README are run eco-4's, which ran the
same ECO scripts on a frozen database equal to this one.

Its start and first round read the same as run eco-4's (``6_eco_start_extract.log`` and
``6_eco_1_extract.log``)::

    start:       setup_wns_slow 5.34   setup_tns_slow 0.00      hold_wns_slow 8.01   hold_wns_fast 6.89
    first round: setup_wns_slow -49.31 setup_tns_slow -1130.18  hold_wns_slow 17.16  hold_wns_fast 2.96
    second round: setup_wns_slow -5.65 setup_tns_slow -19.77    hold_wns_slow 16.48  hold_wns_fast 1.48

The first round's stamp was written at 15:55 and the second's at 17:19 (its route: 13,888
markers after the first pass, 0 after the fifth, as in run eco-4). The run was stopped after
that, in the third round, when the session ended; the stamps of both rounds stay in the build
folder.
