First full pass to GDS (run full-1)
===================================

The first run of the whole flow, from synthesis to GDS and the full sign-off, at six phases
(RTL of commit 328dd0b, flow of commit 9e1c702 to routing and f712be3 for the route fix, eight
threads). It found the last RTL changes, four layout misses and one limit that misstates the
specification.

RTL changes before the run
--------------------------

- ``NUM_PHASES`` went from 7 to 6. With the adder map off, as timing needs, seven phases
  synthesize to 59,748 cells and six to 50,633, so six is nearest 48,000 (sizing record).
- The clear of the window sums selects the finished sum instead of feeding the adder. Flat
  synthesis merges the four streams' restart registers, and the one register left drives every
  sum bit through a buffer tree, which was the worst path of run place-1.
- The old distance is registered as zero where a symbol subtracts nothing, so the sum takes the
  difference directly. The subtract select had become the worst path at global placement::

      Startpoint: subtract_t4$_DFF_P_
      Endpoint: g_stream[0].u_window_sum.sums[87]$_DFF_P_
      place12778/Y (BUFx5_ASAP7_75t_L)   252.12 ^    (fanout 71)
                                          -75.04   slack (VIOLATED)

  After the change the global placement slack was -16.5 ps.

Clock tree
----------

The stock tree clocked the register files with the registers, and every memory input would
have needed hold buffers. The memories now leave the clock net before the tree and get a
``BUFx6f`` each, fed from the net of the nearest clock gate. After the tree, of 1,329 hold
buffers, 4 sit on memory inputs and 1,035 on scan inputs (``SI``), where neighbours in a chain
sit under different clock gates. Chains ordered by clock gate would save most of these; that
was not tried.

Stage by stage
--------------

Slack at SS with OCV and uncertainty, from the flow's own estimates until routing and from the
sign-off after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold SS / FF (ps)
     - Other
   * - Global placement
     - -16.5
     - -51.5
     -
     - 50,468 cells synthesized, core 102.6 x 153.9 um at 0.510
   * - Placement repair
     - -6.7
     - -9.5
     - +9.1 / +0.3
     - ideal clocks
   * - Clock tree and repair
     - +0.1
     - 0
     - +20.8 / +10.0
     - 1,315 hold buffers
   * - Global route and repair
     - -4.9
     - -70.5
     - +22.2 / +10.0
     - no overflow, M2 and M3 at 33%
   * - Detailed route
     -
     -
     -
     - 14,291 violations after the first pass, 0 after the sixth, 97 minutes
   * - Sign-off of the routed database
     - +19.0
     - 0
     - +18.9 / +6.6
     - 101.4 mW, 3.48% VDD drop

Sign-off of the routed database
-------------------------------

``signoff run signoff/cpr.toml --record`` on the database of the finish stage passed 26 checks
and failed three::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst clone12047/A1 0.366 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 3.4764 % (at most 2.5), 24.3 mV at u_delay_23.u_macro (93.01, 39.84)
    ERROR faults       2 of 4 items passed

- The slew misses sit on two nets of a minimum ``NAND2`` and ``NOR2`` that drive four gates
  over 25 um. The flow saw 146 ps there, the sign-off 366 ps. The flow's extraction in memory
  leaves out the coupling capacitance (3.2 fF of load against 8.0 fF in the sign-off's SPEF),
  and the platform gives the cuts no resistance, while the sign-off uses the kit's. The fix is
  the route fix stage below.
- The drop is worst at the delay-line memory by the east edge. The sign-off adds the 1.5 mW of
  ``macro_mw`` to the 5.85 mW that the memory's stand-in Liberty gives at the workload, so each
  memory counts 7.35 mW against the specification's budget of 1.5 mW, and the ten memories
  carry 73.6 of the 101.4 mW. This stands in signoff/pending as a limit that misstates the
  specification. The grid also has no VDD strap on M9 over the east 14 um of the core, and VSS
  reached 2.46%, so the next grid should place its M8 and M9 straps to reach both edges.
- The scan faults ran after the configuration had been pointed at the database of the route
  fix, which did not exist yet, so their commands failed without the fault.

Passed among others: setup and hold in both modes at SS, TT and FF (worst hold +6.6 ps at FF,
on a scan input), port skew (27.8 ps of the 47 ps allowed at SS), clock-pin slew (42 ps of
60 ps at TT), routing with no marker, DRC and LVS as far as the kit allows (the memories are
black boxes), gate-level simulation, equivalence, and the RTL match (95 of 16,449 compare
points rest on random cycles). The project's scan shift simulation passed on the final netlist
(16 chains, 4,757 flip-flops, 426 shift clocks). The four-state reset simulation found no
unknown control output; at gate level 47 cycles had unknown data bits, which the RTL run does
not have, and which is reported, not judged.

Route fix
---------

The own layout check (``make check_layout``) on the same database found two more misses: 29.0%
of the cells were SLVT against the 28% allowed, and at the typical corner the memory clock
buffers (``BUFx6f``, two 25 fF pins each) and one net of the trunk reached 63 to 76 ps of clock
slew against 60 ps. The sign-off's clock check judges register clock pins only and passed them
at 42 ps.

The route fix stage (``make route_fix``, ``flow/route_fix.tcl``) repairs the routed database
without touching a wire. It extracts the parasitics as the sign-off does (the kit's cut
resistances, and coupling through a SPEF file), then swaps cells for another threshold voltage
of the same footprint::

    Pins over their slew limit: 8
    _73039_: R to SLVT for clone12047/A1
    clkbuf_memory_9: L to SLVT for a load at 84.5 ps
    SLVT cells: 15825 of 54535, 1101 to move to LVT
    slow setup WNS 15.1 ps

Two data drivers and eleven clock buffers took SLVT, and 1,101 SLVT cells with at least 200 ps
of setup slack took LVT, which leaves 27.0% SLVT. A first version sized the drivers up and
routed their 30 nets again; its detailed route reported 462,829 markers in the first pass over
the routed database, and was stopped. The swap keeps the routing exactly.

Sign-off after the route fix
----------------------------

The second ``signoff run signoff/cpr.toml --record`` ran on the database of the route fix,
whose figures are now in runs/signoff.csv::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           1 of 2 items passed
    FAIL  faults       7 of 9 items passed
    SIGNOFF FAIL cpr (not signed off): 27 passed; failed: faults; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Finish stage
     - Route fix
   * - Setup slack, SS (ps)
     - +19.0
     - +15.1
   * - Hold slack, SS / FF (ps)
     - +18.9 / +6.6
     - +14.4 / +6.4
   * - Pins over their slew limit
     - 8
     - 0
   * - SLVT share
     - 29.0%
     - 27.0%
   * - Clock slew at TT, worst tree pin / clock pin (ps)
     - 75.6 / 57.2
     - 68.8 / 51.7
   * - VDD / VSS drop
     - 3.48% / 2.46%
     - 3.48% / 2.46%

A first version of the route fix wrote its database after the extraction, which drops the
router's patch wires, so the GDS lacked 8 M2 shapes of the database (``lvs`` failed on
``gds/wires``). The swaps are now applied in a second session to the database as it was read.

Two faults failed. ``layout_clock_weak`` cannot pass its clean run while the typical clock
slew inside the tree stays over 60 ps; it stands in signoff/pending. ``scan_enable_tied_low``
was caught, but with another message (``scan_out is x at clock 298``) than its entry expected;
the entry now expects ``SCAN SHIFT FAIL: chain 3``. The faults check alone
(``signoff run --only faults``) then gave::

    OPEN  faults       8 of 9 items passed
            error layout_clock_weak: the command fails without the fault [open: ...]

so with signoff/pending as committed every miss of this run is listed. The whole run was not
repeated after that change.

Open after this run, and not done in this pass:

- The clock slew of the trunk net of ``clkbuf_2_0_0_clk`` (68.8 ps at TT at a leaf buffer's
  input). An SLVT driver did not bring it under 60 ps, so the tree needs a shorter trunk
  segment there. Register and memory clock pins reach 51.7 ps.
- The VDD drop, with the memories counted at 7.35 mW each, and a grid whose M9 straps leave the
  east 14 um of the core without VDD.
- The flow's own parasitics lie below the sign-off's (no cut resistance, no coupling in
  memory). The route fix measures as the sign-off does, but the stages before it do not.
- 1,035 hold buffers on scan inputs.
- At gate level the four-state reset run has unknown data bits in 47 cycles, which the RTL
  run does not have. It was not traced further.

.. image:: cpr_final.png
