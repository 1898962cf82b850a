Run full-8: release 1.2's call
==============================

Release 1.2's call: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit b09c8cb
into an empty build folder, on eight threads (the flow) and ten (the ECO), started at 16:50 UTC
on 2026-12-28. Commit b09c8cb holds the stage inputs of commit b984042, whose call (run
recover-1) lost its build folder with the machine before it could be resumed.

Frozen part
-----------

Stamps written, from the start at 16:50::

    synthesis 16:55, floorplan 16:57, placement 17:03, placement repair 17:07, clock tree 17:13,
    global route 17:32, detailed route 19:46, finish 19:51, route fix 19:58, recovery 20:34

The route fix's and the recovery's stamps, ``fix-54e78239561e6ec2`` and
``recover-1190ce499303770a``, are those of the first call (run recover-1), as no stage input
changed. The detailed route ended with 0 violations in its log. The recovery stage's log gives the
first call's figures line for line: 16,021 swaps (SLVT to RVT 4,747, SLVT to LVT 3,693, LVT to
RVT 7,581); cells after it SLVT 6,169 (11.40%), LVT 9,242 (17.08%), RVT 38,699 (71.52%) of 54,110
logic cells; slew and capacitance misses at SS 0/0 before the swaps, 8/0 after the passes, 0/0 at
the end; setup +18.74 ps at SS, hold +10.25 ps at SS and +4.42 ps at FF by its own extraction.
The hold floor of ``g_stream[0].g_lane[1].u_lane.ex_low[1]$_DFF_P_/SI`` at FF was lowered five
times, from 4.53 to 4.41 ps, with no swap found; its cause is not traced.

The frozen sign-off (``signoff run signoff/cpr.toml --record``, signoff 1.6d), finished at 20:55:
**SIGNOFF PASS cpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record.**
Its figures, printed by ``scripts/signoff_tables.py build/signoff/full``, equal the first call's
(run recover-1) to the last digit, and it wrote the same ``cpr`` rows of runs/signoff.csv
(setup 0.018741 ns, hold 0.008036 ns, power 86.069 mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (full-7)
     - Release 1.2, run full-8
   * - power at TT on the workload
     - 86.837 mW
     - **86.069 mW**
   * - internal / switching / leakage (memories included)
     - 72.495 / 12.947 / 1.3945 mW
     - 71.909 / 12.819 / 1.3409 mW
   * - clock / sequential / combinational / macro
     - 7.053 / 7.959 / 13.277 / 58.548 mW
     - 7.018 / 7.833 / 12.669 / 58.548 mW
   * - standard-cell leakage at TT (power table)
     - 105.51 uW
     - **51.92 uW (-50.8%)**
   * - cells SLVT / LVT / RVT (power table, 54,926 with the ties)
     - 14,609 / 13,946 / 26,371
     - 6,169 (11.23%) / 10,058 (18.31%) / 38,699 (70.46%)
   * - standard-cell leakage by flavour at TT (power table)
     - 82.20 / 22.24 / 1.06 uW
     - 36.33 (70.0%) / 13.12 (25.3%) / 2.47 (4.8%) uW
   * - standard-cell leakage at SS, 100 C (``scripts/leakage.tcl``), SLVT / LVT / RVT / all
     - 481.67 / 222.12 / 13.67 / 717.45 uW
     - 214.32 / 137.20 / 32.21 / **383.72 uW (-46.5%)**
   * - the same script at TT
     - 102.48 uW
     - 51.17 uW
   * - setup at SS
     - +18.10 ps
     - +18.74 ps
   * - hold, worst of SS and FF
     - +6.86 ps
     - +8.04 ps
   * - setup endpoints within 10 / 25 / 50 / 100 ps (func, SS; 10,369 endpoints)
     - 0 / 4 / 281 / 1,048
     - 0 / 4 / 640 / 1,285

The LVT count of the power table (10,058) is the stage's 9,242 plus the 816 tie cells, which the
stage does not count as logic. ``scripts/leakage.tcl`` ran on the call's recovered database with
the kit's Liberty, outside the call; it weighs states at the timer's default input probability,
so its TT figure is 1.4% under the power table's.

The frozen database's layout picture (``flow/layout_image.tcl`` on the call's recovered
database): `cpr_final.png <cpr_final.png>`_. The swaps change no shape that it draws.

The project's own checks on the frozen database, ahead of the call
------------------------------------------------------------------

The call runs the own checks after both sign-offs. To learn early whether the recovered database
passes them, ``make own_checks`` ran at 20:57 in another checkout (commit b83dc62, whose check
scripts are those of b09c8cb) on copies of the call's floorplan database, recovered results and
power table. Every check passed:

- ``scan_shift``: SCAN SHIFT PASS, 16 chains, 4,757 flip-flops, 426 clocks;
- ``reset_x`` and ``reset_x_gates``: RESET X PASS;
- ``check_layout``: all items passed in the four sessions. SLVT 11.4%, LVT 17.1%, RVT 71.5% of
  54,110 logic cells (limit 28% SLVT); typical clock slew worst 57.9 ps at
  ``clkbuf_leaf_21_clk/A`` over 7,143 tree pins, 43.0 ps at register and memory clock pins;
  port registers at most 28.8 ps from the register mean at SS (limit 47.1);
- ``ir_budget``: IR BUDGET PASS, VDD 1.30%, VSS 1.20% (limit 2.5%).

This is a forecast; the call's own run of the checks is the one that counts.

The ECO, first round
--------------------

The kit update and the ECO synthesis were written beside the frozen sign-off (stamp
``eco_synth-2e8dd7ef58740ee4`` at 21:01, the first call's). The ECO started from the recovered
database at 20:34 on ten threads. Its stage extractions (``eco/extract.tcl``, SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at SS / FF
     - Slew misses
   * - start (recovered database at the raised capacitance)
     - +5.93 / 0 ps
     - +13.92 / +6.77 ps
     - 13
   * - first round after its route (stamp ``eco_1-48686daae00d7065``, 21:55)
     - -49.19 / -5,603.5 ps
     - +27.10 / +8.69 ps
     - 9
   * - release 1.1's first round, for comparison (run full-7)
     - -41.8 / -2,126 ps
     -
     -

The first round's detailed route ended with 0 violations in its log. Its figures equal those of
the ECO trial in run recover-1 after its first route.

The call was stopped by its process group at 21:56, a minute into the second round, since that
round (about 80 minutes in run full-7) would end after that session's landing. Its build folder
was lost with the machine before the next session, so the call cannot be resumed: its ECO rounds
two and three, closing step, ECO sign-off, own checks, views and release runs were not run.
Release 1.2 needs a new call from a clean checkout into an empty build folder.
