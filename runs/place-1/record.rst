Placement at 941.176 ps
=======================

The first placed runs of the full block at seven phases, with every flip-flop a scan flip-flop
(5,223 ``SDFH``), 148 clock gates, 16 stitched chains of 326 and 327 flip-flops, the ten macros
in their bands and the M7 reservation stripes. Both runs went through global placement,
placement resizing, detailed placement and timing repair at the slow and fast corners
(``make place_repair``, eight threads).

Run place-0 (RTL of commit 096bb91)
-----------------------------------

After repair the slow corner missed by 94 ps. Every one of the worst paths started at a history
macro and ended at a window-sum register::

    Startpoint: g_stream[3].u_window_sum.g_history[1].u_history.u_macro
    Endpoint: g_stream[3].u_window_sum.sums[130]$_DFF_P_
                                    -94.24   slack (VIOLATED)
    wns max -94.24
    tns max -11905.56

The macro's read takes 218 ps in its typical-only Liberty, 240 ps with the 10% derate, and the
22-bit add and subtract behind it did not fit in the rest of the cycle. The fix is in the RTL:
the history read is issued one cycle earlier and its data is registered before the sum. The
addresses that meet in one cycle stay at least 6 words apart, as the specification shows.

Run place-1 (RTL of commit 52a6cd9)
-----------------------------------

After repair::

    slow setup WNS -8.0 ps
    slow setup TNS -69.9 ps
    slow hold WNS 9.0 ps
    fast hold WNS 0.1 ps

    Endpoint                               Delay   Delay   Slack
    g_stream[2].u_window_sum.sums[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  876.17  884.15   -7.98 (VIOLATED)
    g_stream[3].u_window_sum.sums[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  890.06  895.64   -5.58 (VIOLATED)
    g_stream[0].u_select_unwrap.candidate_sum[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  873.89  877.16   -3.27 (VIOLATED)

The worst path is now the restart select in front of the sums. Synthesis merged the four
streams' equal ``restart_pending`` registers into one, so one flip-flop drives the clear of all
616 sum bits through a buffer tree (about 160 ps of the path). The miss is within the 5% of
the period (47 ps) that this stage allows, and the tree, which brings real clock arrivals, is
the next step.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-0
     - place-1
   * - Setup WNS, SS (ps)
     - -94.2
     - -8.0
   * - Setup TNS, SS (ps)
     - -11,906
     - -69.9
   * - Core
     - 108 x 162 um
     - 108 x 162 um
   * - Utilization after repair
     -
     - 53% (9,273 um2 with macros)
   * - Cells in the synthesized netlist
     -
     - 58,468 (55,697 without buffers and ties)

The placement check (``make check_placement``) passed every item on place-1: utilization 0.510
at the floorplan, outline 2:3, macros legal and in their bands, halos, pin sides, 5,223 scan
flip-flops in 16 chains, signal layers M2 to M7, the M7 stripes covering 0.334 of the core
width with no supply metal, every supply pin connected, and a clean ``check_setup``.
``signoff run --early`` on the globally placed database passed lock, placement, sdc,
constrained and exceptions after the scan ports were given functional delays.

Not done or not checked: the clock tree, routing and every check after placement. The slack is
with ideal clocks and placement parasitics. The synthesized netlist has grown from 47,926 cells
at the sizing commit to 58,468, because the flow's adder map was turned off (an empty
``ADDER_MAP_FILE``): the stock ripple adders had missed the window sums and lanes by up to 260 ps
at global placement, and parallel-prefix carries took that to -129 ps on the earlier RTL. The
choice of NUM_PHASES has not yet been repeated with this setting.

.. image:: cpr_place.png
