Two-round kit-update ECO on run full-3 (run eco-2)
===================================================

The kit update applied to the frozen database of run full-3 in the same build folder (``make
kit``, then ``make eco``): the first round under ``make signoff`` at commit 8540ed6 with ten
threads, the second round again at commit 61a6dbb with fourteen, after its first attempt
stopped (below).

Starting figure
---------------

The frozen database timed at the raised capacitance by the ECO's own extraction, before any
change (``6_eco_start.timing``)::

    setup_wns_slow 6.34
    hold_wns_slow 6.28
    hold_wns_fast 5.87
    slew_violations 6

Run eco-1 started at -6.2 ps; the route fix now keeps 25 ps of setup at the original
capacitance instead of 10.

First round
-----------

``eco/eco.tcl`` on the frozen database::

    Banned cells swapped: 11782, split in two: 1136
    Memory clock buffers sized up: 0
    [INFO RSZ-0051] Resized 74 instances: 10 up, 0 up match, 0 down, 64 VT
    [INFO RSZ-0032] Inserted 23 hold buffers.
    Cells locked for placement: 41736
    Cells new, resized or moved: 14141, wires destroyed: 54984
    Number of violations = 13961 (first pass), 1302, 713, 12, 0; 76 minutes on ten threads

The memory clock buffers are BUFx12f in the frozen tree already. ``A2O1A1Ixp33`` is now split
into ``AND2x2`` and ``OAI21xp5``. Its extraction (``6_eco_1.timing``)::

    setup_wns_slow -39.26
    setup_tns_slow -1139.09
    hold_wns_slow 22.23
    hold_wns_fast 8.79
    slew_violations 1

The worst path (``g_stream[1].u_derotate.s[6]`` to ``q_sin[20]``) holds two placement buffers of
57 and 63 ps, an RVT ``NOR2xp33`` of 61 ps and an RVT ``A2O1A1O1Ixp25`` of 102 ps ahead of a
carry chain with five ``AND2x2`` / ``OAI21xp5`` pairs (40 to 60 ps a pair). The new split did not
make the first round's loss smaller than run eco-1's (about 45 ps from the start in both).

Second round
------------

``eco/eco_repair.tcl`` on the first round's database and its extraction::

    Before the repair: setup WNS -39.3 ps, TNS -1139.1 ps at SS; hold WNS 22.2 ps at SS, 8.8 ps at FF
    Setup round 1: 40 paths under 5 ps, 96 changes kept, 282 taken back, setup WNS -10.9 ps, TNS -242.3 ps
    Setup round 2: 40 paths under 5 ps, 55 changes kept, 310 taken back, setup WNS -9.6 ps, TNS -19.8 ps
    Setup round 3: 40 paths under 5 ps, 4 changes kept, 210 taken back, setup WNS -9.6 ps, TNS -9.6 ps
    Setup round 4: 40 paths under 5 ps, 0 changes kept, 13 taken back, setup WNS -9.6 ps, TNS -9.6 ps
    SLVT cells: 14991 of 55061, 125 to move to LVT
    After the repair, on the extracted parasitics: setup WNS -9.6 ps, TNS -9.6 ps at SS; hold WNS 22.3 ps at SS, 8.8 ps at FF
    Cells changed by the repair: 155
    Cells new, resized or moved: 76, nets to route: 265, wires destroyed: 265

The first attempt of this round (commit 8540ed6) stopped in the slew step with 'invalid command
name "NULL"': it looked a slew driver up by the timer's name, which lacks the netlist's escapes.
The step now takes the driver's database instance (commit 61a6dbb), and the round was run again
from the first round's database.

Second route
------------

The incremental route of the 265 nets passed its first pass (743 violations) and stopped in
the second with DRT-1231 on a flip-flop's data pin that the round had not touched::

    [ERROR DRT-1231] Pin g_stream\[3\].g_lane\[3\].u_lane.x\[7\]$_DFF_P_/D does not have access point
    Route attempt 1 stopped at g_stream\[3\].g_lane\[3\].u_lane.x\[7\]$_DFF_P_/D: net g_stream\[3\].g_lane\[3\].u_lane.x_sum\[16\] is routed again

The retry routed that net again as well; its first pass ended with 1,207 violations, and the
second attempt stopped in the same way on another untouched flip-flop's data pin::

    [ERROR DRT-1231] Pin u_ls_mapper.captured\[3\]\[20\]$_DFF_P_/D does not have access point
    Route attempt 2 stopped at u_ls_mapper.captured\[3\]\[20\]$_DFF_P_/D: net g_stream\[3\].u_select_unwrap.turns\[8\] is routed again

Each attempt repeats the router's pin access and first pass (about 20 minutes on fourteen
threads), and each stopped on a different pin of a cell that the round had not changed (a scan
enable in the trials on run eco-1, two data pins here). A third attempt was running when this
session's work stopped, and after a fourth the stage routes every signal net again (about 55 minutes in
run eco-1). The route, the last extraction, the change count, the ECO's sign-off and the views
were not reached.

The incremental route is the weak part of the second round: a route of the whole database on
its guides, as the first round does, completed in run eco-1 without a pin-access stop, and the
trials do not show which wires block the access points that the incremental route misses.
