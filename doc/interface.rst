Geretsried-CPR interface
========================

The block ``cpr`` takes four equalized symbol streams on its west bus, one symbol per stream per
cycle of ``clk``, and returns the derotated symbols on its east bus. Configuration packets share
the west bus with the symbols and are answered by status packets on the east bus. Phase
corrections for the front-end derotators leave on the north bus. There is no backpressure on
any bus. This document gives everything that is visible at the ports, cycle by cycle, and is the
reference for the model in ``model/cpr_model.py`` and for the testbench.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Vectors are little-endian.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 1.0625 GHz (941.176 ps); scan shift clock at 100 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low
   * - ``eq_data``
     - in
     - 80
     - west
     - Symbol word or configuration packet
   * - ``eq_type``
     - in
     - 1
     - west
     - 1: ``eq_data`` holds a configuration packet
   * - ``eq_valid``
     - in
     - 1
     - west
     - A word is present
   * - ``dm_data``
     - out
     - 80
     - east
     - Derotated symbol word or status packet; zero in an empty slot
   * - ``dm_type``
     - out
     - 1
     - east
     - 1: ``dm_data`` holds a status packet
   * - ``dm_valid``
     - out
     - 1
     - east
     - The slot holds a symbol word or a status packet
   * - ``fe_phase``
     - out
     - 48
     - north
     - Four phase increments, zero while ``fe_valid`` is low
   * - ``fe_valid``
     - out
     - 1
     - north
     - One-cycle strobe for each mapper update
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable; held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs; tied low in the RTL, stitched in the layout

Symbol words
------------

A word with ``eq_valid`` = 1 and ``eq_type`` = 0 is a symbol word. It carries one symbol of each
stream. Stream *s* (0 to 3) occupies ``eq_data[20s+19:20s]``: the in-phase part I in the low ten
bits and the quadrature part Q in the high ten bits, both two's complement (-512 to 511). The
east bus uses the same layout. Symbols are numbered from 0 after each reset. Each symbol word
advances the symbol number *n* by one. Cycles without a word and configuration packets do not.

Constellations, in units of one input LSB:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Levels per axis
   * - QPSK
     - -128, +128
   * - 16-QAM
     - -192, -64, +64, +192

Phase estimation
----------------

The number of test phases N is the parameter ``NUM_PHASES`` (6 to 12; the delivered block uses
the value in the specification). Test phase *k* (0 to N-1) has the angle
theta_k = k * 90 degrees / N and the constants::

    c_k = round(1024 * cos(theta_k))      s_k = round(1024 * sin(theta_k))
    p_k = round(1024 * k / N)             phase of test k in units of 2*pi/4096

where ``round`` rounds half away from zero. All shifts below are arithmetic (floor) shifts of
two's complement values.

For every symbol *n* of stream *s* and every *k*:

1. Rotation, in units of half an input LSB::

       x = (I * c_k + Q * s_k + 256) >> 9
       y = (Q * c_k - I * s_k + 256) >> 9

2. Slicing, against the stream's modulation as it applies to symbol *n*. For QPSK the level
   of an axis value *v* is +256 if v >= 0, else -256. For 16-QAM it is +384 if v >= 256, +128 if
   0 <= v < 256, -128 if -256 <= v < 0, and -384 if v < -256. The errors are
   ``ex = x - level(x)`` and ``ey = y - level(y)``.

3. Distance: ``d_k(n) = min(ex*ex + ey*ey, 65535)``.

4. Window sum over the window of length L that ends at *n*, limited to the symbols since the last
   restart (a reset or an accepted window-length request)::

       S_k(n) = sum of d_k(i) for max(n - L + 1, r) <= i <= n

   where *r* is the number of the first symbol after the restart. The sum never exceeds
   22 bits (63 * 65535 < 2^22).

5. Selection: ``k*(n)`` is the *k* with the smallest ``S_k(n)``. Among equal sums the smallest *k*
   wins.

6. Unwrap. The stream's phase is a 12-bit value ``phi`` with quadrant ``q = phi[11:10]`` and the
   remainder ``phi[9:0]``. With ``a = p_k*`` and ``b = phi(n-1)[9:0]``, ``delta = a - b``
   (-1023 to 1023)::

       q(n)   = q(n-1) - 1  if delta > 512
              = q(n-1) + 1  if delta < -512
              = q(n-1)      otherwise (ties at exactly +-512 keep the quadrant)
       phi(n) = q(n) * 1024 + a                                   (modulo 4096)

   The quadrant arithmetic is modulo 4. This picks the candidate q*1024 + a that is nearest to
   ``phi(n-1)``. At exactly half a quarter turn the previous quadrant is kept, so a wrong minimum
   there is undone when the next symbol selects the earlier test phase again. A wrong minimum,
   at the tie or not, can still slip the phase by a quarter turn for good, for example at 16-QAM
   and short windows; no slip rate is specified.

7. Turn count. A 10-bit count ``t`` is incremented when q steps from 3 to 0 and decremented when
   it steps from 0 to 3 (modulo 1024). The unwrapped phase is the 22-bit value
   ``u(n) = t(n) * 4096 + phi(n)`` (modulo 2^22).

A reset clears ``phi`` and ``t`` to 0 in every stream. A restart does not change them.

Delay and derotation
--------------------

The window that ends at symbol *n* has its centre at symbol ``n - C``, where
``C = floor((L - 1) / 2)`` (3 at L = 8, 31 at L = 63). The phase ``phi(n)`` is applied to symbol
``n - C``: with ``q = phi(n)[11:10]`` and ``k = k*(n)``, the symbol (I, Q) of the same stream is
first turned by -q quarter turns, (I, Q), (Q, -I), (-I, -Q) and (-Q, I) for q = 0 to 3, giving
(Iq, Qq) with 11 bits, and then::

    I' = sat((Iq * c_k + Qq * s_k + 512) >> 10)
    Q' = sat((Qq * c_k - Iq * s_k + 512) >> 10)

where ``sat`` limits to -512 to 511.

Output slots
------------

Every accepted word of the west bus (a symbol word or a configuration packet) has an output slot
on the east bus exactly 12 cycles later: a word that is on the west bus in cycle *c* owns the
east bus in cycle *c* + 12. Cycles without an accepted word give empty slots
(``dm_valid`` = 0, ``dm_type`` = 0, ``dm_data`` = 0).

The slot of symbol word *n* carries derotated symbol word ``n - C`` when that symbol is due, and
is empty otherwise. A shared count P (0 to 32) of symbols that have been received and are still
to be delivered decides this:

- A reset sets P to 0.
- On each symbol word, P grows by one. If P then exceeds the C in effect, the slot carries
  symbol ``n - C`` and P returns to C. Otherwise the slot is empty.
- An accepted window-length request sets P to ``min(P, C_new)``. The ``P - C_new`` oldest
  pending symbols (if positive) are dropped and never delivered. The answer gives their number.

The consequences are:

- After a reset, the first C symbol slots are empty. Symbol 0 comes out in the slot of symbol C.
- In steady state every symbol slot carries a symbol, and a symbol word that enters in cycle *c*
  leaves in the slot of the C-th symbol word after it.
- When C grows, the next ``C_new - C_old`` symbol slots are empty, so no symbol is delivered
  twice. When C shrinks, ``C_old - C_new`` symbols are dropped, so none is delivered late.

A symbol slot has ``dm_valid`` = 1, ``dm_type`` = 0 and the four derotated symbols. The slot of an
accepted configuration packet carries its status answer (``dm_valid`` = 1, ``dm_type`` = 1).

Throughput is one symbol per stream per cycle: with a symbol word in every cycle, every east slot
after the first C carries a symbol word.

Configuration packets
---------------------

A word with ``eq_valid`` = 1 and ``eq_type`` = 1 is a configuration packet. Its fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - Opcode
   * - ``[7:4]``
     - Tag, returned in the answer
   * - ``[79:8]``
     - Operands, by opcode; unused bits are ignored

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Operands
     - Accepted when
   * - 0
     - Status read
     - none
     - always
   * - 1
     - Set modulation
     - ``[11:8]``: bit *s* is 1 for 16-QAM on stream *s*, 0 for QPSK
     - always
   * - 2
     - Set window length L
     - ``[14:8]``: L
     - 8 <= L <= 63
   * - 3
     - Set decimation D
     - ``[18:8]``: D
     - 16 <= D <= 1023
   * - 4
     - Write coefficient
     - ``[9:8]``: row *c*, ``[11:10]``: column *s*, ``[27:16]``: value, 12-bit signed
     - always
   * - 5
     - Commit coefficients
     - none
     - always
   * - 6 to 15
     - Unknown
     - none
     - never

A request that is not accepted changes nothing. An accepted request takes effect from the first
symbol word after the packet, so every symbol either uses the old setting everywhere in the
pipeline or the new one everywhere. Requests are applied in the order in which they arrive. Two
packets with no symbol word between them apply to the same symbol, the later one last.

- Set modulation changes the slicing of every later symbol of each stream. The window is not
  restarted, so for the next L - 1 symbols the sums mix distances of both constellations.
- Set window length restarts all four streams at the next symbol: the sums and their fill
  counts start again, P is limited as above, and C changes. Every accepted request restarts,
  even one that sets the present length.
- Set decimation starts a new decimation period: the next symbol word is number 0 of the period.
- Write coefficient writes the shadow bank only.
- Commit marks the shadow bank for copying into the active bank at the next decimation boundary.
  The copy takes the shadow bank as it stands when the boundary symbol arrives, so coefficient
  writes between the commit and that symbol are included. A second commit before the boundary
  changes nothing.

Status answers
--------------

Each accepted configuration packet has exactly one answer, in its own slot. Fields not listed are
zero. Values are those in force after the request.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - Opcode of the request
   * - ``[7:4]``
     - Tag of the request
   * - ``[9:8]``
     - Result: 0 accepted, 1 operand out of range, 2 unknown opcode
   * - ``[15:10]``
     - Pending: symbols received before the packet that are still pending after the request
   * - ``[21:16]``
     - C
   * - ``[27:22]``
     - Dropped: symbols dropped by this request (non-zero only for a window-length request)
   * - ``[31:28]``
     - Modulation bits, one per stream
   * - ``[38:32]``
     - L
   * - ``[48:39]``
     - D
   * - ``[49]``
     - Commit pending

The pending count tells the demapper where a setting starts on the east bus. After the answer,
the first ``pending`` symbols to leave the delay line belong to the old setting, and every later
one to the new setting. A symbol leaves the delay line when it is delivered, or when a later
window-length request drops it, and drops always take the oldest pending symbols first. So the
demapper counts delivered symbol words plus the dropped counts of later answers until it has
counted ``pending``. This matters for a modulation change at L = 63, where the new
constellation reaches the east bus 31 symbols after its answer.

Phase corrections
-----------------

A decimation counter counts symbol words. Symbol number D - 1 of each period is a boundary
symbol, and the count then starts again at 0. The modem's rate of four corrections every 16
symbols is D = 16, which must be set after each reset, with the coefficients, since the reset
default is 64. At each boundary symbol *n* the mapper takes the four unwrapped phases
``u_s(n)`` and the active coefficients ``A[c][s]`` (12-bit signed, ten fraction bits) and
computes, for each correction *c*::

    acc_c = sum over s of A[c][s] * u_s(n)
    fe_phase[12c+11:12c] = ((acc_c + 512) >> 10) modulo 4096

Only the low 22 bits of ``acc_c`` affect the result, so a wrap of the turn count cannot corrupt
a correction. If a commit is pending, the shadow bank is copied into the active bank first and
the commit is no longer pending.

``fe_phase`` is a signed increment in units of 2*pi/4096. The front end adds it, modulo 4096,
to the angle by which it derotates the stream that it corrects. A positive value therefore turns
that stream clockwise by that amount. ``fe_valid`` is high for one cycle, exactly 32 cycles after
the cycle in which the boundary symbol was on the west bus. Updates are at least D >= 16 cycles
apart. The loop through the front end has a latency of 32 cycles in this block plus the front
end's own, and the coefficients are to be scaled for that.

Reset
-----

``rst_n`` is sampled on every rising edge of ``clk``. Holding it low for at least two cycles
resets the block. While the reset takes effect, and until the second cycle in which ``rst_n`` is
high again, the west bus is ignored. In detail, for a reset held low in cycles *a* to *b* - 1:

- A word on the west bus in cycle *c* is accepted only if ``rst_n`` is high in cycles *c* - 1 and
  *c*. Words in cycles *a* to *b* are ignored, so the first cycle after the reset (*b*) accepts
  nothing and the second (*b* + 1) does.
- The east and north buses carry their normal slots up to and including cycle *a* + 2. From
  cycle *a* + 3 until the first slot of an accepted word, every slot is empty and ``fe_valid`` is 0.
  Slots and updates of words accepted before the reset that would have come later are lost.
- The reset clears the settings to their defaults (QPSK on every stream, L = 32, D = 64, both
  coefficient banks zero, no commit pending), the sums and fill counts, P, the symbol number,
  the decimation count, the phases and the turn counts.
- The memories are not cleared. No word written before the reset is read after it.

A reset held low for one cycle is not allowed. Scan shift leaves every register undefined, so a
reset as above, with ``scan_en`` at 0, is needed before functional use.

Memory rules
------------

The block contains 64-word memories with one read and one write port. A read and a write of the
same word in one cycle are never issued, and no word is read before it has been written since the
last reset. These rules hold for every sequence of words at the ports.
