Geretsried-CPR integration notes
================================

The block ``cpr`` is delivered to chip integration as a hard macro of 104.76 x 157.14 um in
ASAP7 (core 102.6 x 153.9 um). Its signals are routed on M1 to M7 and its supply grid reaches
up to M9, where the supply pins are. The chip routes the ports at the four edges, connects
VDD and VSS on M9, and may cross the block on M7 inside six reserved stripes. Everything here
is taken from the Geretsried-CPR interface and specification documents and from the routed
database of run full-7 (release 1.1), the kit-update ECO on that run's frozen database, both
built by one ``make signoff`` from a clean checkout and signed off. Positions follow the
floorplan, which is fixed. The timing figures come from those runs and will change with a new database.

Outline and pins
----------------

The origin is the lower left corner of the die. Signal pins stand on the die edge, 0.24 um deep
and 0.024 um wide, on M4 at the west and east edges and on M5 at the north and south edges.
Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - in
     - 1
     - west
     - M4
     - y = 79.068
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
     - y = 78.108
   * - ``eq_valid``
     - in
     - 1
     - west
     - M4
     - y = 77.148
   * - ``eq_type``
     - in
     - 1
     - west
     - M4
     - y = 80.028
   * - ``eq_data``
     - in
     - 80
     - west
     - M4
     - by stream, see below
   * - ``dm_data``
     - out
     - 80
     - east
     - M4
     - by stream, see below
   * - ``dm_valid``
     - out
     - 1
     - east
     - M4
     - y = 78.108
   * - ``dm_type``
     - out
     - 1
     - east
     - M4
     - y = 79.068
   * - ``fe_phase``
     - out
     - 48
     - north
     - M5
     - x = 43.164 (bit 0) to 61.212 (bit 47), 0.384 pitch
   * - ``fe_valid``
     - out
     - 1
     - north
     - M5
     - x = 61.596
   * - ``scan_in``
     - in
     - 16
     - south
     - M5
     - x = 3.900 (chain 0) to 100.092 (chain 15)
   * - ``scan_out``
     - out
     - 16
     - south
     - M5
     - 0.768 east of the chain's ``scan_in``
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 52.380

The symbol buses carry each stream's 20 bits at the height of its band, in the same order on both
edges, bit 20s at the bottom of the range of stream s.

.. list-table::
   :header-rows: 1

   * - Stream
     - ``eq_data`` and ``dm_data`` bits
     - y (um)
   * - 0
     - 0 to 19
     - 121.644 to 150.924
   * - 1
     - 20 to 39
     - 83.196 to 112.428
   * - 2
     - 40 to 59
     - 44.700 to 73.932
   * - 3
     - 60 to 79
     - 6.252 to 35.484

Supply
------

VDD and VSS are pins on M9 only. They are the block's M9 straps, 1.6 um wide, running from
y = 1.611 to 155.529 um. The chip must connect to every strap of both nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges (um)
   * - VSS
     - 7
     - 0.58 + 16.2 k, k = 0 to 6
   * - VDD
     - 7
     - 3.78 + 16.2 k, k = 0 to 6

Both rails reach both edges. The M9 straps, and so the supply pins, are the same on both grids
below. The chip's drop comes on top of the block's.

- Grid of release 1.1 (from commit 283781d: M7 pairs in every gap, two in each wide gap; M8
  pairs at 8.1 um), run full-7: with the memories at the stand-in Liberty's power (5.85 mW each),
  the sign-off's drop is 1.42% on VDD and 1.27% on VSS on the ECO database (1.42% and 1.28% on
  the frozen one); with the memories at their 1.5 mW budget, the project's own check reads 1.31%
  and 1.20% (1.31% and 1.21% frozen). The limit is 2.5% on each rail. The worst VDD point is at
  ``clkbuf_memory_4`` (62.86, 71.01 um), the worst VSS point at
  ``clkbuf_3_0__f_g_stream[2].u_derotate.product_clk`` (87.16, 51.84 um). The block draws
  90.06 mW at TT on the workload after the ECO (86.84 mW frozen), 58.55 mW of it in the ten
  memories at their Liberty power.
- Grid of release 1.0 (the hand-off views of run full-5): with the memories at their 1.5 mW
  budget, the block's own static drop was 1.39% on VDD and 1.32% on VSS after the ECO (runs eco-4
  and full-5, the project's own check). With the memories at the stand-in Liberty's power, the
  sign-off's drop on that ECO database is 2.75% on VDD, over the 2.5% limit, and 2.14% on VSS
  (record of run grid-1).

All power and drop figures rest on the memory's stand-in model and are estimates.

M7 reservation
--------------

One third of M7 over the block is left to the chip, for the routing from the front end to the
FEC, which crosses the block. Six vertical stripes run over the whole height of the die. Each is
5.76 um wide (90 M7 tracks at the 0.064 um pitch), and they repeat every 17.088 um, so together
they cover 34.56 um, 0.337 of the core width.

.. list-table::
   :header-rows: 1

   * - Stripe
     - x (um)
   * - 1
     - 6.768 to 12.528
   * - 2
     - 23.856 to 29.616
   * - 3
     - 40.944 to 46.704
   * - 4
     - 58.032 to 63.792
   * - 5
     - 75.120 to 80.880
   * - 6
     - 92.208 to 97.968

The floorplan places the stripes as M7 obstructions of the block, so no signal wire or supply
strap of the block enters them. The block's M7 straps run in pairs outside the stripes: two
pairs in each of the five gaps between stripes and in the partial gaps at the west and east
edges of the core, each pair centred in its half of the gap (from commit 283781d; before it, one
pair in the middle of each gap between stripes). Every track inside the stripes is free, with the
spacing to the block's own M7 shapes counted (layout check of run full-7's ECO database:
1,263 of 1,603 M7 tracks free over the block, 90 in each stripe).

In the abstract, M7 is obstructed everywhere except the stripes. The M7 obstructions end
0.016 um outside each stripe and carry a design rule width of 0.032 um, so that a chip wire of
minimum width fits on each of the 540 tracks inside the stripes at the minimum spacing. As wide
metal they would ask for the wide spacing of 0.072 um and close the two outer tracks of every
stripe. M1 to M6 and M8 are obstructed over the whole outline, because M8 carries the block's
straps under the M9 pins. The chip can therefore cross the block only on M7 inside the stripes,
and must change layers outside the block.

Clocks and modes
----------------

There is one clock port, ``clk``, and no asynchronous input. The block has two modes, each with
its own constraint file.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - ``scan_en``
     - Constraints
   * - ``func``
     - ``core_clk``
     - 941.176 ps (1.0625 GHz)
     - 0
     - ``cpr_func.sdc``
   * - ``shift``
     - ``scan_clk``
     - 10 ns
     - 1
     - ``cpr_shift.sdc``

Port delays count from the mean clock arrival at the block's registers, not from the clock port.
The mean arrival was 262.6 ps at SS, 194.3 ps at TT and 156.9 ps at FF in run full-7 (ECO database). The budgets below thus
assume outside registers clocked at that mean, and the chip's clock tree must balance its sinks
against the block's insertion delay, which the timing models hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside delay
     - Outside part
   * - Equalizer
     - ``eq_*``, ``rst_n``
     - 376 ps in
     - ``BUFx2_ASAP7_75t_R``
   * - Demapper
     - ``dm_*``
     - 423 ps out
     - 4 fF
   * - Front end
     - ``fe_*``
     - 518 ps out
     - 10 fF
   * - Clock
     - ``clk``
     -
     - ``BUFx4_ASAP7_75t_R``
   * - Scan shift
     - every port in ``shift``
     - 4.0 ns in and out
     - as above

The minimum outside delay is zero at every port. The uncertainty is 28 ps for setup and 8 ps
for hold, with a 5% derate on every delay and 10% on the memories' own delays.

Reset
-----

``rst_n`` is a synchronous reset, active low, sampled on every rising edge of ``clk``. It must
be held low for at least two cycles, and a low of one cycle is not allowed. The west bus is
ignored while the reset takes effect and until the second cycle in which ``rst_n`` is high again.
The block has no synchronizer, so the chip must drive ``rst_n`` from a register on ``clk``,
within the equalizer budget above.

Scan
----

Every flip-flop is a scan flip-flop, 4,757 in 16 chains from ``scan_in[c]`` to ``scan_out[c]``.
They shift while ``scan_en`` is 1, on ``clk`` at 100 MHz, and ``scan_en`` also opens every clock
gate. In functional mode ``scan_en`` must be held at 0. Before functional use after shifting, the
block needs the reset of the Geretsried-CPR interface, section Reset.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Data at ``scan_out``
   * - 0 to 4
     - 298
     - as shifted in
   * - 5 to 15
     - 297
     - inverted

The scan flip-flops have only an inverting output, so each one inverts, and a chain of odd length
returns its data inverted.

Views
-----

``make views`` writes the views from one routed database, the signed-off one by default, into
build/views/. Each text file names the script that wrote it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cpr.gds``
     - The routed database's GDS. The memories are ``fakeregfile_64x64`` cells with their outline
       only, since the kit has no layout for them.
   * - ``cpr.lef``
     - Abstract of macro ``cpr``, class BLOCK: the signal pins as placed, VDD and VSS on M9 and
       the obstructions above
   * - ``cpr_SS.lib``, ``cpr_TT.lib``, ``cpr_FF.lib``
     - Timing models, each written in a session with only its own corner loaded and the
       parasitics of that corner
   * - ``cpr.v``
     - Netlist of the routed database without taps, fill and decap, and without supply pins
   * - ``cpr_SS.spef``, ``cpr_TT.spef``, ``cpr_FF.spef``
     - Parasitics, extracted as the sign-off extracts them, with the kit's cut resistances
   * - ``cpr_func.sdc``, ``cpr_shift.sdc``
     - The constraints of each mode, readable without the sign-off's tools

The models are written with no driving cell on any port. A driving cell on ``clk`` would be
counted into every arc of the model (about 25 ps). They carry no OCV derate either, so the chip
applies its own. The cell area in the models is the die area.

The block's constraint files place the port budgets through the sign-off's helper, which
measures the mean clock arrival in the routed block and is not available to integration. The
copies in the views name the register whose clock arrival is nearest that mean at SS, TT and FF
at once (``delay_address_t7[0]$_DFF_P_/CLK`` in run full-7) as the
reference pin of every port delay. The sign-off chooses at each corner alone, so it may take a
neighbouring register. The copies read with the netlist or the database of the same run only.

Latest clock insertion of the models (``clk`` to the register clock pins) in run full-7 is
299.8 ps at SS, 226.0 ps at TT and 183.8 ps at FF.

Hold inside the block is met on top of the 8 ps of hold uncertainty: the worst hold slack of
the ECO database is +8.9 ps at FF in both modes, from ``distance[13]`` of stream 0, lane 3, to
the ``wdata_in[61]`` pin of the first history memory of stream 0 (run full-7), and the frozen
database's is +6.9 ps at FF, in the shift mode from the port ``scan_in[6]`` and in the func mode
from ``g_stream[0].g_lane[3].u_lane.y[6]``. The models hold
no internal path, so a chip-level check of these margins needs flat timing with the block's
netlist and SPEF; the block's own sign-off has not been repeated inside a chip.

What is estimated
-----------------

- The memories have a typical view only, so every memory arc in the block's timing is the
  typical figure at SS and FF as well. The block's sign-off covers this with the 10% derate on
  the memories. No port arc of the models passes through a memory, because every port meets a
  register, but the block's internal timing, which the models take as met, rests on that
  estimate. Each Liberty file says so in its header.
- The kit has one set of extraction rules, so the three SPEF files hold the same parasitics.
- The power figures of the block count the memories from their stand-in view.

Rebuilding
----------

``make views`` rebuilds what its inputs changed, by content hash, and ends with ``make
views_check``, which reads every view back: the LEF and the Liberty files into OpenROAD, the
netlist by ``read_verilog`` and ``link_design``, each SPEF by ``read_spef`` against that netlist,
each mode's constraints by ``read_sdc``, and the GDS into KLayout. It fails when a file is
missing, empty or unreadable, when a minimum-width wire does not fit on every track of the
stripes, when a signal pin differs from the database, when a supply pin leaves M9, or when the
clock insertion does not fall from SS to FF.

For another database the variables name its results, for example the ECO's with the scaled
extraction rules::

    make views VIEWS_RESULTS=build/flow/results/asap7/cpr/eco VIEWS_RCX_RULES=build/kit/rcx_patterns.rules
