.. ==========================================================================
.. specification.rst
.. Kinross-PRD receiver macro specification
.. ==========================================================================

==========================================
Kinross-PRD receiver macro: specification
==========================================

1 Design
========

Kinross-PRD is the receiver detector of one test port of a four-port pulsed
network analyzer. An instance takes the port's reference (a) and test (b) IF
streams from the adjacent ADC capture block, mixes both to baseband with one
NCO, decimates them through a CIC and two FIR stages, sums each measurement
point and sends the complex ratio b/a up a result chain as two FP32 words.
The second FIR stage has coefficients that the macro generates itself from the
pulse period and duty cycle, so that it nulls the sidelines that pulsed
operation puts at every multiple of the pulse rate.

The chip stacks four instances in a column by abutment. The block is hardened
as one level, ``kinross``, in IHP SG13G2 on Metal1 to TopMetal1, at 125 MHz at
the slow corner (1.08 V, 125 C).

The four real channels (reference I and Q, test I and Q) run in lockstep. They
share the NCO phase, the CIC ratio, every decimation phase and every
coefficient, so one control path serves all four. Channel numbers used below
are 0 = reference I, 1 = reference Q, 2 = test I and 3 = test Q.

The parameter ``LANES`` (16; 4 to 20 in steps of four) sets the number of MAC
lanes. ``G = LANES / 4`` is the number of lane groups and ``L1 = 2 x LANES``
is the first FIR stage's length. All figures below are for ``LANES = 16``
unless a formula is given.

2 Data flow and arithmetic
==========================

This section defines every result bit. The Python reference model in model/
implements it, and the testbench compares the design against it.

2.1 Notation
------------

``rhe(v, k)`` is the integer ``v / 2^k`` rounded to nearest with ties to even,
and ``rhe(v, 0) = v``. ``sat24(v)`` clamps ``v`` to ``[-2^23, 2^23 - 1]``.
``>>`` is an arithmetic shift that rounds toward minus infinity. Sums marked
"48-bit" and "84-bit" wrap in two's complement at that width.

2.2 Gate and restart
--------------------

Both ADC words are registered at the pins every cycle. A trigger that is high
at ``trigger_in`` in cycle ``c`` acts on the ADC words captured in cycle
``c + 3 + GATE_DELAY``. A trigger high in cycle ``c'`` replaces an earlier one
of cycle ``c`` if ``c' < c + 3 + GATE_DELAY``, and leaves it in effect
otherwise.

The receiver is armed by writing CONTROL.ARM = 1 with a valid configuration
(see the register description in the interface specification). The first
delayed trigger after arming restarts the datapath: the words captured in that
cycle are sample ``n = 0``, every later cycle adds one to ``n``, and the NCO,
CIC, FIR, history and point state all start from zero. Before the restart the
datapath is at rest and produces nothing.

The trigger delay runs whether the receiver is armed or not, and ARM only
qualifies the delayed trigger. A trigger that is high in cycle ``c``
restarts the datapath if the write of ARM = 1 is performed at the edge that
ends cycle ``c + 2 + GATE_DELAY`` or earlier, even if the trigger arrived
before that write. If the write is performed later, that trigger is lost and
the next delayed trigger restarts the datapath.

The gate passes a sample or replaces both words by zero.

* Continuous mode (CONTROL.WINDOWED = 0): the gate is open from ``n = 0`` on.
  Later triggers have no effect on the gate.
* Windowed mode (CONTROL.WINDOWED = 1): each delayed trigger opens the gate for
  ``GATE_WIDTH`` samples, starting with the sample that it acts on. A delayed
  trigger that lands inside a window starts a new window there.

A write of CONTROL.ARM = 0 performed at the edge that ends cycle ``w`` stops
the datapath. STATUS.RUNNING stays 1 in cycle ``w + 1`` and is 0 from cycle
``w + 2``, so an output produced in cycle ``w + 1`` still counts for the
clipping bits (interface specification, section 3.4). A point in progress is
dropped without a result and without counting an abort. Results already in
the result buffer are kept and delivered. A point whose last block was
captured before the write, but whose result has not reached the buffer, may
be delivered or lost, so the host disarms only after the result of its last
point has arrived.

Because every instance passes the trigger north one cycle after it enters, the
chip sets ``GATE_DELAY`` to a base value plus ``3 - k`` in instance ``k``
(counted from the bottom, 0 to 3), and all four ports then restart and gate on
the same ADC sample.

2.3 NCO
-------

The phase of sample ``n`` is ``phi(n) = (NCO_FREQUENCY x n) mod 2^32``. Its top
18 bits ``p = phi >> 14`` give the quadrant ``q = p >> 16`` and the residual
angle ``r = p mod 2^16``, in units of ``(pi/2) / 2^16``.

Cosine and sine come from a 16-iteration CORDIC in rotation mode. It starts at
``x = 79590``, ``y = 0``, ``z = r`` and, for ``i = 0`` to ``15``, computes from
the old values:

* if ``z >= 0``: ``x' = x - (y >> i)``, ``y' = y + (x >> i)``, ``z' = z - A[i]``
* else: ``x' = x + (y >> i)``, ``y' = y - (x >> i)``, ``z' = z + A[i]``

with the angle table below. ``x`` and ``y`` need 20 bits and ``z`` 18 bits,
so no step overflows.

.. code-block:: text

   A = 32768 19344 10221 5188 2604 1303 652 326 163 81 41 20 10 5 3 1

The final ``x`` and ``y`` are clamped to ``[-131071, 131071]`` and rotated by
the quadrant into the 18-bit cosine ``C`` and sine ``S``:

===========  ======  ======
Quadrant q   C       S
===========  ======  ======
0            x       y
1            -y      x
2            -x      -y
3            y       -x
===========  ======  ======

2.4 Mixers
----------

For the gated ADC word ``d`` (reference or test) of sample ``n``, the mixer
gives ``I = rhe(d x C, 9)`` and ``Q = rhe(-(d x S), 9)``. Both fit in 24 bits
(``32768 x 131071 / 512 < 2^23``), so no saturation is needed.

2.5 CIC decimators
------------------

Each channel has five integrators, decimation by ``R = CIC_RATIO`` (8 to
4,096) and five combs with a differential delay of one, all 84-bit. The
integrators advance on every sample. CIC output ``i`` (``i >= 0``) is taken from
the last integrator's value after sample ``iR + R - 1``, passed through the
five combs, and scaled:

``x[i] = sat24(rhe(comb5(i), CIC_SHIFT))``

with ``CIC_SHIFT`` from 0 to 60. The CIC gain is ``R^5``, so
``CIC_SHIFT = 5 log2 R`` gives unity gain for a power-of-two ratio. Samples
``iR`` to ``iR + R - 1`` form CIC block ``i``.

Release 1.0 departs from this formula for scaled values in
``[-2^23 - 0.5, -2^23)`` (erratum of section 14.1). Releases 1.1 and 1.2
follow it.

2.6 First FIR stage
-------------------

The first stage decimates by ``D1 = 2`` with ``L1`` coefficients ``h1[k]``
(signed 18 bits, 17 fractional bits) from the FIR1_COEFFICIENT registers:

``y1[m] = sat24(rhe(sum_{k=0}^{L1-1} h1[k] x[2m - k], 17))``

for ``m >= 0``, with ``x[i] = 0`` for ``i < 0`` and the sum 48-bit.

2.7 Second FIR stage
--------------------

The second stage decimates by ``D2 = 2`` with ``L2 = FIR2_LENGTH`` coefficients
``c[s]``, stored in stream order (oldest sample first) in the active bank:

``y2[j] = sat24(rhe(sum_{s=0}^{L2-1} c[s] y1[2j - L2 + 1 + s], 17))``

for ``j >= 0``, with ``y1[m] = 0`` for ``m < 0`` and the sum 48-bit. In the
usual impulse-response order, ``h2[k] = c[L2 - 1 - k]``. FIR2 output ``j``
depends on CIC outputs up to ``x[4j]``, the last of CIC block ``4j``.

2.8 Coefficient generator
-------------------------

The generator builds the second stage's coefficients from PULSE_PERIOD
(``P``, unsigned, in units of 1/256 of a FIR2 input sample) and PULSE_DUTY
(``U``, the duty cycle in units of 1/256).

1. The boxcar has ``n = P >> 8`` full taps of 256 and, if ``f = P mod 256`` is
   not zero, a partial last tap of ``f``. Its length is ``Lb = n + (f > 0)``
   and its sum is ``P``.
2. The order ``K`` follows the duty cycle:

   ===============  ===
   U                K
   ===============  ===
   128 to 255       1
   64 to 127        2
   32 to 63         3
   0 to 31          4
   ===============  ===

3. ``h`` is the K-fold convolution of the boxcar with itself (``h = b`` for
   ``K = 1``). It has ``Lh = K (Lb - 1) + 1`` taps and sums to ``P^K``.
4. Each tap is scaled to unity DC gain in 18 bits:
   ``g[i] = round_half_even(h[i] x 2^17 / P^K)``, an exact rational rounding.
   The largest tap is below ``2^17`` for every accepted ``P``.
5. ``h2[k] = g[k]`` for ``k < Lh`` and ``0`` up to ``L2 - 1``, and the bank
   receives them in stream order, ``c[s] = h2[L2 - 1 - s]``.

The generator refuses a request with ``P < 512`` or ``Lh > L2``: it writes
nothing, sets STATUS.GENERATOR_REFUSED and leaves no bank pending. ``L2`` is
FIR2_LENGTH when the generator starts.

A pulse-parameter write, a taken write to PULSE_PERIOD, PULSE_DUTY or
FIR2_LENGTH of any value, starts the generator, and a later one restarts it.
It writes the idle bank and may use that bank as scratch. It finishes within
16,384 sample cycles of the last such write, for every accepted input, and
the bank is then pending (STATUS.BANK_PENDING). Release 1.3 counts only
PULSE_PERIOD and PULSE_DUTY writes (erratum 3, section 18.1).

2.9 Points
----------

A point strobe (``strobe_in``, delayed inside the instance by STROBE_DELAY
cycles) that is high in cycle ``c`` is stamped in cycle
``s = c + 3 + STROBE_DELAY`` with the CIC block ``b`` of the sample captured in
that cycle, the same alignment as the trigger. A strobe stamped while the
datapath is at rest is ignored. The chip sets STROBE_DELAY to ``3 - k`` in
instance ``k``, so all four ports stamp a strobe with the same block. The
strobe names the first FIR2 output whose inputs reach that block,
``j0 = ceil(b / 4)``.

* With no bank pending, the point is FIR2 outputs ``j0 + SETTLE_OUTPUTS`` to
  ``j0 + SETTLE_OUTPUTS + POINT_LENGTH``, that is ``POINT_LENGTH + 1``
  outputs (the register holds the length minus one, so 1 to 65,536).
* With a bank pending, the point starts at the first FIR2 pass at or after
  ``j0``: ``j0' = G x ceil(j0 / G)``. That pass takes the pending bank, and the
  point is outputs ``j0' + SETTLE_OUTPUTS`` onwards, as above.

A point is in progress from its strobe until CIC block ``4 j_last`` (the last
block that its last output ``j_last`` depends on) has been captured. A strobe
stamped with a block up to ``4 j_last`` ends the point in progress without a
result, adds one to ABORT_COUNT, and starts a new point. A later strobe starts
a new point and leaves the earlier one to complete. With strobes at least
``(SETTLE_OUTPUTS + POINT_LENGTH + 2) x 4R`` cycles apart, or
``(SETTLE_OUTPUTS + POINT_LENGTH + G + 2) x 4R`` with a bank pending, every
point completes.

A pulse-parameter write cancels the pending bank, and with it any swap that
a strobe has requested. A pass whose swap it cancels (section 4 gives the
edge) keeps the active bank, and the point still counts from that pass.
The generator always writes the bank that is idle after that cycle.

Neither a swap nor a point boundary stops the sample stream, the CIC or FIR1.

2.10 Averager and ratio
-----------------------

Per receiver, the averager sums the point's FIR2 outputs as complex numbers,
``A = sum (y2_0 + i y2_1)`` for the reference and ``B = sum (y2_2 + i y2_3)``
for the test channel, each part in 56 bits (no overflow is possible). The
ratio unit then forms the exact integers

* ``D = Ar^2 + Ai^2``
* ``Nr = Br Ar + Bi Ai``
* ``Ni = Bi Ar - Br Ai``

and returns ``real = fp32(Nr / D)`` and ``imag = fp32(Ni / D)``, each the
exact quotient rounded to the nearest FP32 value with ties to even. Every
nonzero quotient lies between ``2^-112`` and ``2^112``, so there are no
subnormal or infinite results. A zero numerator gives +0.0 (0x00000000). If
``D = 0`` (a reference sum of zero) both words are the quiet NaN 0x7FC00000.

2.11 Results
------------

A result word holds ``real`` in bits 31 to 0 and ``imag`` in bits 63 to 32.
Its tag holds INSTANCE_ID in bits 7 and 6 and, in bits 5 to 0, the number of
own results that this instance delivered before it, modulo 64. The tag takes
INSTANCE_ID as it is when the result enters the chain output register. The
count restarts only at a sample-domain reset. Results wait in a 256-entry
buffer, and one more can wait in the chain output register, which
RESULT_COUNT leaves out. A result that finds the buffer full is dropped,
counted in DROP_COUNT and flagged in STATUS.DROPPED.

3 MAC lanes and schedule
========================

3.1 Lanes and groups
--------------------

The ``LANES`` lanes form ``G`` groups of four. The four lanes of a group serve
the four channels with one shared 18-bit coefficient and one shared control
word per cycle. A lane multiplies a 24-bit sample by an 18-bit coefficient in
a two-stage pipeline and adds the 42-bit product into one of its five 48-bit
accumulators in a single cycle: four FIR1 partial sums and one FIR2 sum. The
first product of a sum loads the accumulator instead of adding.

3.2 First stage on the lanes
----------------------------

Each CIC output is broadcast to every group. ``L1 / D1 = LANES`` FIR1 outputs
per channel are in flight at any time. Group ``g`` holds the outputs with
``m mod G = g``, four of them, in accumulator ``(m / G) mod 4``. For CIC
output ``x[i]`` the group has four jobs, with taps
``k = k0 + 2G t`` for ``t = 0..3`` and ``k0 = (2g - i) mod 2G``; the job with tap
``k`` adds ``h1[k] x[i]`` to output ``m = (i + k) / 2``. Tap ``L1 - 1`` starts an
output and tap 0 completes it. Every CIC output thus costs every group four
slots.

CIC outputs wait in a buffer of four entries per channel, which every group
reads at its own position. A group takes its FIR1 jobs in order in every cycle
in which it is not doing FIR2. The bound on a group's lag is checked by an
assertion in the RTL and by the model's schedule.

3.3 Second stage on the lanes
-----------------------------

Each receiver keeps the last 512 FIR1 outputs in a 512x64 SRAM ring, one word
per FIR1 output (bits 63 to 48 zero, Q in 47 to 24, I in 23 to 0). A FIR2 pass
computes ``G`` consecutive outputs ``j0`` to ``j0 + G - 1`` (``j0`` a multiple of
``G``). It streams ``L2 + 2(G - 1)`` history words ``y1[2 j0 - L2 + 1 + t]``, one
per receiver per stream step ``t``, and broadcasts them to every group. Group
``g`` multiplies step ``t`` by ``c[t - 2g]`` when ``0 <= t - 2g < L2``, and does
FIR1 work in the other steps. Words for ``m < 0`` read as zero.

A pass for ``j0`` starts once the previous pass has streamed its last word and
``y1[2 j0 + 2G - 2]``, its newest word, has been written. Stream steps follow
one fixed pattern: the first and the last ``2(G - 1)`` steps take consecutive
cycles, and the steps between take every other cycle. A pass therefore lasts
``2 L2`` cycles, and the paused cycles between its stream steps carry the
history writes and FIR1 work for every group. The pass period is ``4GR``
cycles, so a configuration is accepted only with ``L2 <= 2GR`` (64 at
``R = 8``).

3.4 Slot budget
---------------

At ``R = 8``, ``L1 = 32`` and ``L2 = 64`` a block of 128 cycles holds one pass
(four FIR2 outputs per channel). The stream runs 70 cycles and 58 cycles are
paused, eight of which write history. Each group spends 64 slots on FIR2 and
64 on FIR1 (58 paused cycles and the six stream steps outside its window), so
every lane slot is used and the lanes do 16 tap-products per cycle.

3.5 Output pacing
-----------------

A pass completes its ``G`` outputs within a few cycles. They wait in a buffer
of ``G`` entries and are released to the averager one every ``4R`` cycles, the
average FIR2 output rate, so points reach the ratio unit at least ``4R``
cycles apart.

4 Coefficient banks and swap
============================

The two banks, A and B, hold the second stage's coefficients in stream order.
A bank is a pair of 256x64 SRAMs read at one address, the stream step ``t``.
The low SRAM holds the fields of the western groups (``g < ceil(G/2)``) and the
high SRAM those of the eastern groups. Field ``f`` of a word is bits
``18f + 17`` to ``18f`` and holds ``c[t - 2g]`` for the ``f``-th group of that
SRAM, so every field is read from the macro under its own group. Fields with
``t - 2g`` outside ``0..L2-1`` are not read. This limits ``L2`` to
``256 - 2(G - 1)`` (250 at ``LANES = 16``), and to 255, FIR2_LENGTH's
largest value, at ``LANES = 4``.

STATUS.ACTIVE_BANK names the bank that passes read. The other is idle, and
the generator writes it. When the generator finishes, that bank is pending. A
strobe that finds a bank pending requests a swap at pass ``j0'``
(section 2.9). A strobe that finds a swap already requested leaves that
request as it is, since the earlier point counts on it. When that pass starts,
the pending bank becomes active and the pending flag clears. A pulse-parameter
write clears the pending flag and the requested swap. A restart cancels a
requested swap, and the bank stays pending.

Let ``y`` be the cycle in which the last sample of CIC block ``4(j0 + G - 1)``
is captured. The pass for outputs ``j0`` to ``j0 + G - 1`` starts in cycle
``y + 37`` if ``L2 <= 2GR - 8``. With a longer L2 the pass before it can delay
it by up to ``D`` cycles, so that it starts in one of cycles ``y + 37`` to
``y + 37 + D``:

======  ====  ====  ====  ====  ====
LANES   4     8     12    16    20
``D``   0     4     4     8     9
======  ====  ====  ====  ====  ====

A swapping pass that starts in cycle ``t`` clears BANK_PENDING and changes
ACTIVE_BANK at the edge that ends that cycle. A strobe stamped in cycle
``t - 2`` or earlier finds the bank pending, and a later one does not, which
decides the first output of its point (section 2.9). With ``L2 > 2GR - 8``
and ``D > 0``, a strobe stamped in cycles ``y + 36`` to ``y + 35 + D`` may or
may not find the bank pending. A pulse-parameter write performed at the edge
that ends cycle ``t - 1`` or earlier cancels the swap of a pass that starts
in cycle ``t``; one performed at the edge that ends cycle ``t`` or later
comes after the swap.

After reset neither bank holds coefficients. Results of points before the
first swap are undefined. A bank is laid out for the L2 that the generator
read, so after a FIR2_LENGTH write the active bank is undefined for the new
L2 until the bank generated for it is swapped in. Points strobed before
BANK_PENDING rises read the old bank, and their results are undefined, so
the host strobes only after BANK_PENDING rises. If the generator refuses the
new L2 (``Lh > L2``), GENERATOR_REFUSED rises, BANK_PENDING never does, and
the active bank does not fit L2 until a pulse-parameter write that the
generator accepts.

5 Memories
==========

All macros sit behind wrappers (``sram_256x64``, ``sram_512x64``) that tie the
BIST inputs inactive, the bit masks as the user asks, and A_DLY to 1. Each read
is captured by a register placed at the macro's output pins.

The seven macros are listed below.

===================  ================================  ===============  ====================================
Instance             Macro                             Use              Access
===================  ================================  ===============  ====================================
coefficient_a_low    RM_IHPSG13_1P_256x64_c2_bm_bist   bank A, west     read per stream step, or generator
coefficient_a_high   RM_IHPSG13_1P_256x64_c2_bm_bist   bank A, east     as coefficient_a_low
coefficient_b_low    RM_IHPSG13_1P_256x64_c2_bm_bist   bank B, west     as coefficient_a_low
coefficient_b_high   RM_IHPSG13_1P_256x64_c2_bm_bist   bank B, east     as coefficient_a_low
history_reference    RM_IHPSG13_1P_512x64_c2_bm_bist   FIR2 history a   read per stream step, or one write
history_test         RM_IHPSG13_1P_512x64_c2_bm_bist   FIR2 history b   as history_reference
result_fifo          RM_IHPSG13_1P_256x64_c2_bm_bist   256 results      one write per point, chain reads
===================  ================================  ===============  ====================================

The 512x64's clock-to-output is 6.45 ns at the slow corner (6.77 ns with the
5% derate), which leaves 0.98 ns of the 7.75 ns budget for wire and setup, so
its capture registers abut the DOUT pins and its clock is taken 0.2 to 0.3 ns
early. The 256x64 takes 5.15 ns. The macros' inputs need up to 1.03 ns of
hold at the slow corner (A_DIN) and 0.89 ns (A_ADDR), more than the early clock
covers, so about 0.3 ns of delay cells is budgeted on each written input.

At the slow corner's maximum RC the registers' clock spreads over about
0.13 ns after balancing, so with a lead of 0.3 ns or more the SRAM clock
pins would fall below the 2.2 ns floor of the insertion window. A lead of 0.2 to 0.3 ns keeps every sink inside the window
and leaves the 512x64 read path about 0.7 ns of slack at the slow corner.
The hold that the smaller lead takes from the SRAM inputs is repaired with
delay cells.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks, asynchronous to each other.

============  =====  =====  ===========================================
Clock         func   shift  Domain
============  =====  =====  ===========================================
sample_clk    8 ns   40 ns  everything but the register port interface
config_clk    40 ns  40 ns  register port interface and its handshake
============  =====  =====  ===========================================

config_clk may run at any period from 40 ns to 100 ns, and may stop while
config_req and config_ack are low. The design is timed at 40 ns. The
register port's outcomes (interface specification, section 3.2) hold at
every period of the range, one case at a reset within a setup time aside.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with scan_en on the test enable. They gate the combs, each lane's
accumulators, the averager, the ratio unit, the generator and the register
file. Release 1.3 adds gates for the CIC slices, the lane results, the CIC
buffer and pacer entries and the point queue slots (section 17). Every
synchronizer is behind the ``synchronizer`` wrapper.

6.2 Resets
----------

The sample-domain reset is synchronized on both edges. sample_rst_n passes
through a two-flop synchronizer on sample_clk, and its output clears every
sample-domain register, so that every register of the domain, the pin
registers included, enters and leaves reset on the same clock edge. The
domain enters reset just after the second sample_clk edge that samples
sample_rst_n low, and leaves it just after the second edge that samples it
high. Nothing that feeds the chain, trigger or strobe pins can change between
edges. sample_clk must run while sample_rst_n is low.

The config-domain reset is asserted asynchronously and released through a
two-flop synchronizer on config_clk.

In test mode (test_mode = 1) both synchronizers are bypassed and the reset
pins act directly.

==============  ===================  ==============================================
Reset           Minimum low time     Clears
==============  ===================  ==============================================
sample_rst_n    8 sample_clk cycles  every sample-domain register, the registers,
                                     the acknowledge level and its synchronizer on
                                     config_clk, points and results
config_rst_n    4 config_clk cycles  the request level, config_ack, config_rdata
==============  ===================  ==============================================

The held address, write data, write flag and read data of the register port
have no reset, and only the request and acknowledge levels are cleared, so an
access caught by a reset of either domain is performed whole or not at all.
sample_rst_n clears the acknowledge synchronizer on config_clk straight from
the pin, so config_ack cannot rise for an access that the reset undoes, and
the sample side performs that access again after the reset.
The interface specification gives the outcome for each cycle of the
handshake. The chain, trigger and strobe outputs are low while the sample
domain is in reset, and chain_in_ready is low.

6.3 Modes
---------

======  =======  =========  =====================================
Mode    scan_en  test_mode  Clocks
======  =======  =========  =====================================
func    0        0          sample_clk 8 ns, config_clk 40 ns
shift   1        1          both 40 ns
======  =======  =========  =====================================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes.

7 Floorplan
===========

The outline is a 4:1 strip whose long edges face the neighbouring instances.
Utilization is cell and macro area over core area. The first synthesis sets
the outline, which is fixed at RTL freeze. Data flow west to east along the
strip, in three zones.

=========  ===========  ============================================================
Zone       x (mm)       Contents
=========  ===========  ============================================================
front end  0 to 1.0     ADC capture, gate, NCO, mixers, CIC
lanes      1.0 to 3.3   four groups from west to east, sequencer, FIR1 coefficients
back end   3.3 to 4.15  averager, ratio unit, result path, chain, registers, port
=========  ===========  ============================================================

The SRAMs lie in two rows along the long edges, pin edge facing the core, so
their Metal1 to Metal4 wall runs along the strip. The south row (mirrored
about x) holds coefficient_a_low, coefficient_b_low, coefficient_a_high and
coefficient_b_high from x = 0.60 to 3.86 mm, so that the low words sit under
groups 0 and 1 and the high words under groups 2 and 3. The north row holds
history_reference and history_test over the middle of the lanes (x = 1.30 to
2.91 mm) and result_fifo from x = 2.95 to 3.73 mm. Channels between macros are
40 um wide and carry soft blockages.

South and north pin pairs sit where neither row has a macro. The trigger pair
is at x of about 0.3 mm near the gate. The strobe and chain pairs are at
x = 3.90 to 4.10 mm. Each south pin has its north partner at the same x.
ADC pins and sample_clk are on the west edge, the register port, config_clk,
test and scan pins on the east edge.

The power grid has Metal1 rails and vertical TopMetal1 straps, 4 um wide
at a 60 um pitch, that are also the block's supply pins, on which the chip's
TopMetal2 grid lands. The rails climb to the straps by via stacks. Each SRAM
gets Metal5 stripes over its Metal4 supply pins, which the TopMetal1 straps
pick up. Metal5 straps across the core were left out, because the via stacks
that join them to the rails along their whole length close Metal2 to Metal4
beside every strap (run 01). Nothing is drawn on TopMetal2. Signals route on
Metal2 to Metal5.

8 Scan
======

Every flop is a scan flop (``sg13g2_sdfrbp_1``). There are 16 chains. Chains
0 to 14 hold the sample_clk flops, balanced and stitched by placement, and
chain 15 holds the config_clk flops, so no chain crosses a clock. No chain
ends on the first stage of a synchronizer. The scan ports are declared in the
RTL, with scan_out driven low there.

9 Budgets
=========

The main timing budgets at the slow corner with the 5% derate are these.

=====================================  ==========================================
Path                                   Budget
=====================================  ==========================================
512x64 DOUT to capture register        6.77 ns of 7.75
256x64 DOUT to capture register        5.41 ns of 7.75
coefficient capture register to group  one cycle, 0.8 mm at most
SRAM input hold at slow corner         1.03 ns, early clock and delay cells
CIC integrator, 84-bit add             one cycle
lane multiply                          two stages, then a one-cycle accumulate
ratio divider step                     one cycle
broadcast buses over 2.3 mm            two cycles
chain crossing, 1.04 mm                one cycle
=====================================  ==========================================

10 Units
========

10.1 Hierarchy
--------------

The top ``kinross`` holds the reset synchronizers and the units below. Every
unit but ``register_port`` is on sample_clk (``clock``) and its synchronized
reset (``reset_n``, active low). ``scan_enable`` is the scan_en pin, which
drives the clock gates' test enables. Buses of channels are packed as
``{channel 3, channel 2, channel 1, channel 0}``, 24 bits each.

======================  =====================================================
Unit                    Contents
======================  =====================================================
front_end               input_capture, nco, mixer (two), cic_decimator (four)
filter_engine           lane_sequencer, lane groups of mac_lane,
                        fir_rounding, the CIC output buffer, the coefficient
                        and history SRAMs
bank_control            active and pending bank, swap at a pass start
coefficient_generator   the K-fold boxcar convolution, scaling and bank
                        writes
back_end                output_pacer, point_averager, ratio_unit,
                        result_buffer (result_fifo SRAM), result_chain
register_port           config_clk side of the port and its synchronizer
register_file           sample_clk side of the port, registers, status,
                        counters
======================  =====================================================

Wrappers: ``synchronizer`` (two flops, parameter WIDTH, asynchronous clear),
``clock_gate`` (``sg13g2_slgcp_1``: ``clock``, ``enable``, ``test_enable``,
``gated_clock``), ``sram_256x64`` and ``sram_512x64`` (``clock``,
``enable``, ``write``, ``address``, ``write_data``, ``write_mask``,
``read_data``; read data follows the clock edge that takes the address).

10.2 Connections
----------------

The signals between units are listed below. A pulse is high for one cycle.

==================  ==========  =============================  ==============================================
Signal              Width       From, to                       Meaning
==================  ==========  =============================  ==============================================
running             1           front_end to all               restarted since arming; low clears state
restart             1           front_end to all               pulse in the cycle of sample 0 at the gate
cic_valid           1           front_end, filter_engine       pulse per CIC output
cic_data            96          front_end, filter_engine       x[i] of four channels, with cic_valid
point_strobe        1           front_end, back_end            stamped strobe, aligned with its sample
strobe_block        18          front_end, back_end            its CIC block b mod 2^18
pass_start          1           filter_engine, bank_control    pulse, at least one cycle before the pass's
                                                               first read; active_bank is taken in the next
                                                               cycle for the whole pass
active_bank         1           bank_control, filter_engine    0 = A, 1 = B
fir2_valid          1           filter_engine, back_end        pulse per FIR2 output, in order of j
fir2_data           96          filter_engine, back_end        y2[j] of four channels
generator_*         see below   coefficient_generator,         idle bank access, one port per SRAM (low and
                                filter_engine                  high): enable, write, address 8, data 64,
                                                               mask 64; read data 64, three cycles after
                                                               the enable
generator_done      1           coefficient_generator,         pulse: the idle bank is complete
                                bank_control
swap_request        1           back_end, bank_control         pulse: swap at pass swap_pass
swap_pass           14          back_end, bank_control         pass number j0' / G mod 2^14, counted from
                                                               the restart
bank_pending        1           bank_control, back_end         a bank is pending
pulse_write         1           register_file                  pulse in the cycle after a write to
                                                               PULSE_PERIOD or PULSE_DUTY, new value in place
configuration       various     register_file to units         register fields, named as the registers
status events       1 each      units to register_file         abort_event, drop_event; levels running,
                                                               generator_busy, generator_refused,
                                                               bank_pending, active_bank, point_active,
                                                               result_count (9)
request             1           register_port, register_file   request level (config_clk flop)
held_write,         1, 12, 32   register_port, register_file   held access, qualified by request
held_address,
held_wdata
acknowledge         1           register_file, register_port   acknowledge level (sample_clk flop)
read_data           32          register_file, register_port   held read data, qualified by acknowledge
==================  ==========  =============================  ==============================================

11 RTL freeze
=============

The RTL is frozen at the commit that this section was added in. Later RTL
changes need a reason from a report, a review finding or a failing test.
The freeze fixes the outline below, which the first synthesis gave at the
62% starting utilization (2,310,012 um2 of cells and 766,107 um2 of SRAM
over 4.961 mm2) on a 4:1 strip.

========  ========================  ==========================
Outline   Width x height (um)       Note
========  ========================  ==========================
core      4449.60 x 1115.10         295 rows of 9,270 sites
die       4464.96 x 1130.22         7.68 um and 7.56 um margins
========  ========================  ==========================

The strip is 0.3 mm longer than the plan's first estimate of 4.15 mm by
1.04 mm, because the cells came to 2.31 mm2 rather than 1.9 mm2. The SRAM
rows keep their planned x positions, and the extra length goes to the
back-end zone.

12 Sizes
========

Release 1.0's synthesized netlist held 162,111 cells with 2.31 mm2 of cell
area, against the first estimate of about 105,000 cells and 1.9 mm2. ``LANES``
stays at 16, because the tap-product target needs every slot of 16 lanes at
``R = 8`` (section 3.4). Nothing was padded or cut to move the count. The
tables of this section are generated by ``make unit-sizes`` from the
synthesized and routed netlists and the sign-off power report of release
1.3's layout (run 17); section 17.5 sets release 1.3's power beside
release 1.2's. The figures in the text are release 1.0's, from run 09.

12.1 Synthesis
--------------

.. include:: unit_sizes.rst
   :start-after: .. synthesis-begin
   :end-before: .. synthesis-end

.. include:: unit_sizes.rst
   :start-after: .. detail-begin
   :end-before: .. detail-end

12.2 Routed layout
------------------

.. include:: unit_sizes.rst
   :start-after: .. routed-begin
   :end-before: .. routed-end

12.3 Power
----------

.. include:: unit_sizes.rst
   :start-after: .. power-begin
   :end-before: .. power-end

12.4 SRAM macros
----------------

.. include:: unit_sizes.rst
   :start-after: .. sram-begin
   :end-before: .. sram-end

12.5 Against the estimate
-------------------------

The estimate covered the block as a whole and was not split by unit, so no
unit can be held to a figure of its own. The cell count grew more than the
area (54% against 21%), because synthesis maps the datapath to small gates,
14.2 um2 per cell on average against 18.1 um2 in the estimate. The excess
lies in the units below, and the RTL gives the reasons.

* The lane groups take 43.5% of the synthesized area. Each of the 16 lanes
  holds 414 registers: the 24-bit sample, two 30-bit partial products, the
  42-bit product, five 48-bit accumulators and two 24-bit results. Every
  accumulator runs on its own gated clock and therefore has its own 48-bit
  adder, so a lane has five adders besides its multiplier and its rounding,
  about 4,600 cells in all.
* The four CIC decimators take 24.0%. Each holds five 84-bit integrators and
  five 84-bit combs with their delays, about 1,330 registers, and scales its
  84-bit result by a shift of 0 to 60 bits with half-even rounding and
  saturation. The integrators add on every sample, which also makes the front
  end the largest single unit in power (26%).
* The ratio unit takes 8.1%. Its exact 113-bit products of the 56-bit sums,
  the normalizing shift and the two 147-bit dividers hold 1,163 registers in
  15,251 cells.
* Registers take 41.5% of the synthesized area. The kit has no flop without
  reset, so the 17,869 registers that need no reset are reset flops
  (``sg13g2_dfrbpq_1``, 49.0 um2) with the reset pin held high by a tie cell.

Release 1.0's routed layout held 18,387 more cells and 0.54 mm2 more cell
area than its synthesis, which raised the utilization from the 62% of the
outline to 72.9%. Scan is the largest step, because every register becomes a
scan flop (``sg13g2_sdfrbp_1``, 68.9 um2) in place of 49.0 um2. Repair
removed about 10,000 buffers of synthesis and added 22,187 of its own. Of
these, 3,138 carried the tie levels, almost all to the reset pins of the
registers without reset, and 3,927 carried the scan enable to every scan
flop. The coefficient banks took 682 of the 1,073 hold cells, at the SRAM
inputs (section 5).

13 Layout flow
==============

Release 1.6 is built by ``make final`` from the committed files, one stage
after the other, and every stage saves its checkpoint as a database and a
DEF under build/kinross_1_6/. A later change restarts at the first stage
whose inputs it touches. The stages and their scripts (under flow/) are
listed below.

==========  ==================  =================================================
Stage       Script              Work
==========  ==================  =================================================
1_synth     synthesis script    netlist from the RTL, every register kept by name
2_1         floorplan.tcl       outline, SRAM rows and channels, pins, then
                                release 1.0's pins from the frozen start
2_2         scan_swap.tcl       every flop replaced by its scan flop
2_3         pdn.tcl             power grid, TopMetal1 straps as the supply pins
3_place     place.tcl           spare groups fixed (spares.tcl), SRAM
                                capture registers held at their pins
                                (macro_capture.tcl), global placement, scan
                                chains stitched by place (scan_stitch.tcl),
                                reset trees (reset_tree.tcl), the config
                                reset's delay cell, repair, legal placement
4_cts       cts.tcl             clock gates moved to their registers, trunk,
                                spine and quarters of sample_clk, trees, delay
                                cells at the config_clk root, SRAM clock chains
                                (sram_clock.tcl), spare flops made dont_touch,
                                timing repair
5_1_grt     global_route.tcl    diodes at the SRAM pins, global route, quarter
                                balance and SRAM chains on the global routes,
                                repair with margins and wires of at most
                                800 um, antenna repair
5_2_drt     route.tcl           detailed route, which must end with no violation
5_3_eco     clock_eco.tcl       clock balance, leaf sizes for power, SRAM
                                chains aimed again (sizes, a step buffer),
                                config_clk delay cells set again, setup
                                repair, power recovery and hold repair
                                on the routed block at sign-off's corner RC,
                                changed nets routed again
6_final     finish.tcl          fill cells, supply connections, netlist; GDS
                                merged from the DEF (merge_gds.py)
==========  ==================  =================================================

The corner parasitics of a routed stage (``STAGE_slow.spef``, ``_typ`` and
``_fast``) come from extract.tcl by one method at every stage, the one by
which sign-off defines its corners. A single extraction with the kit's
extraction rules and cut resistances gives the nominal wires. Every corner
keeps the nominal resistance and scales the ground and coupling capacitance
by 1.12 at the slow corner, 1.00 at the typical and 0.88 at the fast. The
clock balance stage reads the corners of 5_2_drt. The clock check, the reset
report, the views and the flat timing of two instances read those of
6_final.

The floorplan places the pins with the pin placer and then reads release
1.0's pins from the committed frozen start (section 16.2), so that every pin
keeps its shape, layer and place. The pin placer alone follows the netlist,
and moved 131 pins in run 13. The
last repair before routing keeps 15% of slew and 10% of capacitance in hand
and splits every wire longer than 800 um, because the flow's own extraction
left some loads of long buffered tie nets unjoined and read their slew far
below sign-off's (run 13). The SRAM clock chains are aimed 0.29 ns ahead of
the registers' mean on the global-route estimate, because the routed chains
come 0.03 to 0.04 ns later against the registers than estimated (runs 14
and 16) and the routed stage can delay a pin but not hasten it; the routed
aim is 0.25 ns, the middle of the clock check's window. No chain size may
let the slew along the chain pass 0.25 ns at the slow corner
(``CTS_SRAM_SLEW``), since the SRAM's clock to output grows with its clock
slew and the weakest sizes on a long wire reach the pin's limit (run 16).

The clock balance stage is the flow's ECO step on the routed database, and
the one to extend for a later metal or sizing change. It reads the routed
checkpoint with both corners' parasitics, changes cells within an
incremental global-route session (so that only the touched nets lose their
routes), repairs hold on the extracted wires, and routes the changed nets in
detail. Today it resizes the clock buffers that the tree builder made, root
side first, until every register leaf lies in a band at the slow corner
(``ECO_CLOCK_EARLIEST`` and ``ECO_CLOCK_LATEST``), then sizes the last
buffer of each SRAM clock chain to its lead (``ECO_SRAM_EARLY``), and the
first buffer as well where the last alone cannot reach it; a pin still early
by more than ``ECO_SRAM_STEP`` gets a step buffer at the pin, with the
launch sized again. The
trunk, spine, quarter roots and the SRAM chains' other cells are placed by
hand and stay.

config_clk reaches its 84 registers through a small tree at the east edge,
0.7 ns after the pin on the placement estimate, so delay cells
(``sg13g2_dlygate4sd1_1``) go in at its root, beside the pin, until the
registers' mean at the slow corner reaches ``CTS_CONFIG_TARGET`` (2.32 ns).
Each cell adds about 0.2 ns, and the tree stage ends up to one cell above
the target. The clock balance stage reads the mean again on the routed
wires, removes or adds a cell while it misses ``ECO_CONFIG_TARGET`` (2.45
ns, the middle of the insertion window) by more than half a cell, and then
swaps cells between ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``,
which share a footprint, while that brings it closer. Both clocks' insertion
then lies inside the window of 2.2 to 2.7 ns, which the clock check holds at
the slow corner for each. The delay cells are common to every config_clk
path, so they cost no slack inside the domain, and the port budgets count
from the registers' mean arrival.

The checks that read the layout run after it: ``make check-floorplan`` on
the placed design, ``make check_clocks`` and ``make report-resets`` at every
corner and mode, ``make scan``, ``make views``, ``make check-views`` and
``make compare-views``, and the timing of two abutted instances on the
models (``make abutment``) and flat.

The earlier releases are rebuilt from their own commits. ``make
rebuild-1.0`` unpacks commit 7887d3a, ``make rebuild-1.1`` commit a48cd6b,
the last before release 1.2's changes, ``make rebuild-1.2`` commit 3364886,
and ``make rebuild-1.3`` and ``make rebuild-1.4`` commit dd38737, the last
that built releases 1.3 and 1.4, into build/rebuild_1_0/ and so on, and
makes each there with that commit's scripts. The final DEF is then compared
with the SHA-256 digest committed in flow/releases/, which is that of run 09
for release 1.0, run 10 for release 1.1, run 14 for release 1.2, run 18 for
release 1.3 and run 21 for release 1.4. The rebuilds of releases 1.1 and 1.4
make the layout that their ECO starts from first, and compare both. In a
checkout without that history the target fails with a message.

13.1 Spare cells
----------------

Spare cells are placed along the strip while the base layers are open, so
that a later fix can be made in metal alone. The script spares.tcl places
30 groups before global placement, one every 300 um along the strip in each
half of the core height, at the targets of release 1.1. A target that falls inside a
macro's halo is moved to the edge of the macro that faces the core middle.
Each group holds the cells below.

===============  =========  ======
Cell             Per group  In all
===============  =========  ======
sg13g2_sdfrbp_1  2          60
sg13g2_nand2_2   4          120
sg13g2_nor2_2    4          120
sg13g2_inv_2     2          60
sg13g2_mux2_1    2          60
sg13g2_buf_2     2          60
sg13g2_tielo     5          150
total            21         630
===============  =========  ======

A group lies on three rows around its target, its cells side by side with
one free site between them, and every cell is fixed (LOCKED) before global
placement starts. Every input and clock pin is tied low by the group's tie
cells, with at most 8 loads on a tie. The gates and tie cells are dont_touch
at once. The spare flops get dont_touch only after the clock tree, because a
dont_touch flop stops the tree builder. The centres of release 1.1's
groups are given in the spare cell table (section 14.5), and spares.tcl
writes those of release 1.2 to reports/3_spares.txt.

The names of the spares begin with ``spare_``. The scan stitch leaves them
out by name, for the reason that the floorplan and scan check gives. A spare
flop is kept for a later metal-only fix and is not part of scan. That check
counts the spares (checks ``spare_cells`` and ``spare_flops``) and fails if
a spare flop is on a chain or a clock.

13.2 Reset trees
----------------

Both asynchronous resets are built as planned trees by reset_tree.tcl,
after the scan stitch and before repair, because repair alone strung 339
buffers in 28 levels on the sample reset and 18 in 14 on the config reset
(release 1.0).

The script finds the registers' asynchronous reset pins by query and leaves
out pins tied to a constant, which are the RESET_B pins of the registers
without reset, held high (section 12.5). It traces each group of pins back
through buffers and inverters to its root. The root must be a multiplexer
selected by test_mode, whose output is ``test_mode ? pin : synchronized``
(section 6.2), and the script stops with an error if a root is anything else
or if it does not find exactly two resets. The two resets are listed below.

============  =================================  ==========
Reset         Root                               Reset pins
============  =================================  ==========
sample reset  test-mode multiplexer of           1,697
              sample_rst_n
config reset  test-mode multiplexer of           37
              config_rst_n
============  =================================  ==========

The two flops of the config reset synchronizer are cleared straight from
the config_rst_n port and stay outside both trees.

The script first removes the buffers that placement had put on the resets.
It then clusters the reset pins by location and places one buffer near the
centre of each cluster's sinks, and clusters those buffers in the same way,
level by level, up to the root. The limits of the trees are listed below.

======================  ===============================================
Setting                 Value
======================  ===============================================
loads on a buffer       at most 8, the kit's fanout limit
reach of a buffer       at most 1,200 um to each of its loads
levels                  at most 5
buffer sizes            sg13g2_buf_2 to sg13g2_buf_16, stepped up until
                        every load's slew is under 0.50 ns at the slow
                        corner
======================  ===============================================

The multiplexer is then moved beside the top buffer, so that the long wires
are on its inputs. The tree nets are dont_touch, so that later repair leaves
them. The trees are written to reports/3_reset_tree.txt. In release 1.2
the sample reset's tree holds 248 buffers in 5 levels (1, 2, 5, 27 and 213
from the root), and the config reset's 6 in 2 levels. Moving the
multiplexer puts a long wire between the reset pin and the multiplexer's
bypass input, which repair buffers. In the functional mode that wire is
bounded by the reset pin's 8 ns crossing bound, which it met by 0.441 ns in
run 13a, before the pins were release 1.0's, and by more than the register
paths' worst since.

``make report-resets`` reads the final stage at every corner in both modes
and reports the recovery and removal slack of both resets, the depth of each
tree and the spread of its arrivals. It fails on negative slack or on a
figure that it cannot find. In shift mode the multiplexer passes the reset
pin, so removal is reported there as well. The worst figures of run 14
are listed below, each at its own corner.

============  ====================  ===================  ====================
Reset         Recovery, func, slow  Removal, func, fast  Removal, shift, fast
============  ====================  ===================  ====================
sample reset  2.530 ns              1.273 ns             2.267 ns
config reset  34.062 ns             1.883 ns             2.047 ns
============  ====================  ===================  ====================

The arrivals at the reset pins spread over 0.835 ns (sample reset) and
0.049 ns (config reset) at the slow corner. The two config synchronizer
flops, which config_rst_n clears directly, have the block's worst removal
in shift mode, 0.057 ns at the fast corner.

14 Release 1.1
==============

Release 1.1 fixes the fault of release 1.0 given in section 14.1 and adds
three sticky STATUS bits that record clipping in the CIC, FIR1 and FIR2
stages, so that the host can flag a point of an overdriven port. The change
was made as an ECO on release 1.0's routed database, whose RTL, scripts and
layout stayed as they were, and spare cells were placed along the strip while
the base layers were open. This section is the record of release 1.1. Its
function is in the main sources, from which release 1.2 was first built
(section 16), and release 1.1 itself is rebuilt from its commit by ``make rebuild-1.1``
(section 13).

14.1 Erratum of release 1.0
---------------------------

The CIC output stage of release 1.0 tests the rounding carry before the
underflow. Every scaled value in ``[-2^23 - 0.5, -2^23)`` therefore comes out
as ``+2^23 - 1`` where section 2.5 gives ``-2^23``. For example, at
``R = 8`` and ``CIC_SHIFT = 14`` a comb output of ``-2^37 - 1`` shifts to
``-8,388,609`` with a remainder above one half, rounds up to ``-2^23``, and
release 1.0 gives ``0x7FFFFF`` in place of ``0x800000``. Only a channel
driven to the negative rail meets it, and the point then holds a full-scale
sign error. Releases 1.1 and 1.2 test the underflow first.

14.2 Clipping status
--------------------

CIC_CLIPPED, FIR1_CLIPPED and FIR2_CLIPPED (STATUS bits 5 to 7) are set when
an output of their stage that is produced while RUNNING is 1 takes the
saturating branch, that is, when its value after rounding half even lies
outside ``-2^23`` to ``2^23 - 1``. The interface specification (section 3.4)
gives the fixed delay of three cycles from the output to the bit, the clear
by writing 1, the resets and the case of a clip that meets a clearing write.

Each stage sends a clip as a one-cycle event, qualified by the strobe of the
output that it completes, never as a level taken from a held result, because
the lane results hold between captures and have no reset. Every register on
the event path is reset by the synchronized sample reset. The events travel
as listed below.

==========================  ===========================================  =====
Register                    Work                                         Cycle
==========================  ===========================================  =====
cic.clip_event              round strobe AND saturated, per channel      p
front.cic_clip_event        OR of the four channels, AND RUNNING         p + 1
registers.cic_clip_arrival  one more register midway along the strip     p + 2
lane.fir1_clip_event        capture AND saturated, per lane (also FIR2)  p
lanes.fir1_clip_event       OR of the group's lanes, AND RUNNING         p + 1
filter.fir1_clip_event      OR of the four groups                        p + 2
registers.cic_clipped       sticky bit (also FIR1, FIR2), set wins       p + 3
==========================  ===========================================  =====

The patch adds 55 registers (section 14.4) and changes the next state of
99: the 24 result bits of each CIC channel, whose tests change order, and
bits 5 to 7 of the read data. A CIC scaled value of exactly ``-2^23 - 1``
rounds onto the range and does not clip, which ``scaled_one_below`` flags
beside the other scale flags.

14.3 ECO stage
--------------

The patch (eco/release_1_1.patch) changes the RTL, the reference model and
the testbench. In release 1.1's commit, make applies it to a copy of release
1.0's sources under build/eco/ and synthesizes that copy with the script of
release 1.0. The ECO stage (eco_patch.py for the netlist, eco.tcl for the
layout, both in that commit) then works on release 1.0's final database,
which that commit rebuilds exactly from its scripts. The patch stays in
eco/ as the record of release 1.1's change.

===========  =====================================================================
Step         Work
===========  =====================================================================
netlist      compares every register's next state in the new netlist with
             release 1.0's layout netlist, by structure, simulation and SAT;
             copies the fan-in cones of the new and changed registers, paired
             by register name, and reuses start nets of the same function
fill         removes every fill cell, since the start layout has no free site
patch        adds the copied gates and registers (as scan flops), reconnects
             the changed registers' inputs, and removes the gates that then
             drive nothing
placement    legalizes the new cells in free sites with every start cell
             locked, each at the mean of what it connects to
clock        joins each new register to the nearest sample_clk leaf with room
             under the fanout limit of 8 that arrives by ECO_CLOCK_LEAF_LATEST
             (2.60 ns, slow, extracted), one new register a leaf, and places the
             register within ECO_CLOCK_REACH (50 um) of it
scan         stitches each new flop into the nearest link of a chain of its
             clock that stays within the floorplan check's 1% balance
spares       places the groups of section 14.5, inputs and clocks tied low
repair       buffers and sizes the new nets and cells only; start cells are
             dont_touch
route        destroys the touched nets' wires, routes them globally and
             incrementally, repairs antennas and hold on the extracted start
             wires and the new nets' estimates, and routes in detail with no
             violation
finish       puts the fill back, gives the start cells their status and
             dont_touch again, writes the reports, the chain report and the
             netlist
===========  =====================================================================

The stage never moves, resizes or removes a start cell other than the dead
gates. Sign-off's frozen check holds ports, pins, pin order, outline,
placement and clock tree against release 1.0's final layout, with the new
sinks, the spare flops and the removed gates excepted, and its goals hold
``cells_moved`` at 0 and ``cells_added`` at the count of section 14.6.

14.4 New registers
------------------

The 55 registers are the four ``clip_event`` and four ``scaled_one_below``
registers of the CIC channels, ``front.cic_clip_event``, the 32 lane and
eight group events of FIR1 and FIR2, the two strip-wide events of the filter
engine, and ``cic_clip_arrival`` and the three sticky bits in the register
file. All are on the plain sample clock with the synchronized sample reset.

14.5 Spare cells
----------------

The ECO stage placed the spare groups of section 13.1, one every
``ECO_SPARE_PITCH`` (300 um) in each half of the core height, in free sites
of release 1.0's layout. Their inputs and clock pins are tied low, they are
dont_touch, their names begin with ``spare_``, and they sit on no scan chain
and no clock, so the floorplan and scan check leaves them out and counts
them. Release 1.2 and later fix the groups at the same places before
global placement (section 13.1). The spare cell table below is generated
from the spare group report of release 1.6's placement stage.

.. include:: spare_cells.rst
   :start-after: .. places-begin
   :end-before: .. places-end

14.6 Added cells
----------------

The goal on ``cells_added`` is derived below from every kind of cell that the
ECO adds, with the count of the ECO stage in run 10 beside each. The
allowance covers the repair's spread between layouts, not a change of the
patch. Sign-off counted 1,372 added cells in run 10, the stage's count less
the five antenna diodes.

=================================  =====  ==========  ===============================
Kind                               Run    Allowance   Basis
=================================  =====  ==========  ===============================
copied gates of the new and        471    500         fixed by the resynthesized
changed registers' cones                              netlist
new registers                      55     55          section 14.4
tie cells of the new logic         0      10          constants in the copied cones
spare cells                        480    480         30 groups of 16
spare tie cells                    150    150         30 groups of 5
repeaters on the new and touched   216    300         event nets up to 3.5 mm
nets
hold cells                         0      100         hold met before repair in run 10
antenna diodes                     5      20          long new nets
total                              1,377  1,615
=================================  =====  ==========  ===============================

15 Verification
===============

The testbench (tb/) drives one instance through its ports only, and checks
every result word against the reference model (model/), through expected
results that the model writes into tests/cases/. Sign-off runs it in
Verilator, with coverage and mutants, on the RTL and on the synthesized
netlist. The checks beside it are listed below.

==========================  ==============================  ==============================================
Check                       Command                         What it shows
==========================  ==============================  ==============================================
unit benches                ``make unit-test``              front end, control, back end and filter engine
                                                            against their own checks, with assertions on
CIC flag proof              ``make unit-test``              the new ``scaled_one_below`` equals the old
                                                            for every shift code (section 16.1)
CIC slice proof             ``make unit-test``              the slice decode for every ratio, and the
                                                            sliced datapath against the full one
                                                            (section 17.1)
slice threshold runs        ``make slices``                 the bench on both sides of every slice
                                                            threshold, and a late slice caught
LANES = 8 runs              ``make bench-lanes-8``          the bench's runs at ``LANES = 8`` give the
                                                            model's results, and release 1.5's point
                                                            control is caught (section 20)
column                      ``make column``                 four stacked instances give the model's
                                                            results
four-state run              ``make four-state``             no control output unknown after reset
floorplan and scan check    ``make check-floorplan``        the placed design against the floorplan and
                                                            scan targets, spares counted
scan shift                  ``make scan``                   every chain of the routed netlist shifts
equivalence                 ``make equivalence-routed``     the routed netlist, spares included, equals
                                                            the RTL
clock check                 ``make check_clocks``           insertion delay, skew and SRAM lead at every
                                                            corner and mode
reset report                ``make report-resets``          recovery and removal slack, depth and spread
                                                            of both reset trees (section 13.2)
ECO checks                  ``make RELEASE=1.4 eco-fails``  release 1.4's patched DEF against release
                                                            1.3's, byte for byte outside the touched
                                                            nets, each check failing on a damaged input
                                                            (section 18.3), at commit dd38737
mask list                   ``make RELEASE=1.4 mask-list``  no base layer differs between the GDS of
                                                            releases 1.3 and 1.4 (section 18.4), at
                                                            commit dd38737
endpoint trace              ``make RELEASE=1.4              every endpoint that moved by more than 5 ps
                            endpoint-trace``                outside the touched cones traced to a coupled
                                                            net (section 18.4), at commit dd38737
lane timing                 ``make lane-timing``            pass starts, drops and writes around swapping
                                                            passes at every LANES value meet section 4
                                                            and the interface specification's section 4
==========================  ==============================  ==============================================

15.1 Clipping runs
------------------

Release 1.1 added to the model the three clipping bits and the CIC output of
section 2.5, and the testbench compares every STATUS read with the model.
The main sources hold these additions. The runs that they added are listed
below.

=================  ==============================================================
Run                What it checks
=================  ==============================================================
``cic_window``     comb outputs of ``-2^37 - 1`` to ``-2^37 - 2^13`` at ``R = 8``
                   and ``CIC_SHIFT = 14`` with the edges of the window and an
                   output that rounds exactly to ``2^23 - 1``, each compared in
                   the point's result, with CIC_CLIPPED read as 0; it fails on
                   release 1.0's RTL
``rounding``       the CIC window again, then clips just outside it; lone CIC
                   clips with a clearing write two edges before, at and one edge
                   after the edge that sets the bit, and reads one edge before
                   and at the first edge that sees it; a clip at each stage in
                   each of the four channels alone, each read, cleared and read
                   again; disarm, read, clear and read; config_rst_n twice with
                   a read and a clearing write in the first cycle after each;
                   sample_rst_n during chain traffic and reads, with a clearing
                   write and a read in the first cycle after it; each bit
                   cleared alone while the others are set (``clip_clears``);
                   words that would clip the CIC while the receiver is armed
                   and waits for its trigger, read as no clip (``clip_armed``)
every run          every STATUS read judged against the model's clip events,
                   with the bits cleared before arming and read after disarming
=================  ==============================================================

15.2 Surviving mutants
----------------------

Three mutants of release 1.0 survived its bench and are treated below.

* Mutant 22 (``register_port``, the held fields load at every config_clk
  edge while the request is high). The master holds config_write,
  config_addr and config_wdata from raising config_req until config_ack is
  high, so a reload while they are stable changes nothing. The sample side
  uses them at the edge at which it performs the access, the third sample_clk
  edge after the request's first config_clk edge, at most 24 ns later and so
  before the next config_clk edge at 40 ns. After config_ack rises the
  request level is already low, and a config reset clears the level at once.
  No master that keeps the port's rules at the specified clocks can see the
  mutation.
* Mutant 23 (the history SRAM reads during writes, so it writes through).
  The sequencer writes the history only in cycles without a FIR2 stream
  step, and the read data reaches the lanes in the slot of the write cycle,
  in which every group does FIR1 work and ignores the history sample. Every
  FIR2 step reads its own word first. The mutation shows only in the SRAM's
  power, not at the ports.
* Mutant 94 (group 1's ``sum_valid`` set instead of cleared while clear is
  high). Clear lasts many cycles, so the group's control word settles to its
  clear state (FIR1, accumulator 0, load, no completion). The forced
  ``sum_valid`` then only loads accumulator 0 with one product in the first
  cycle after clear falls and raises no completion, and the group's first real
  job loads accumulator 0 again before any completion. No result and no clip
  event changes.

Each mutation was applied by hand to a copy of the release 1.1 RTL, and
every run of the release 1.1 bench still passed.

The new logic of release 1.1 was also mutated by hand, one change at a time,
and run on ``test=rounding`` and ``test=traffic_resets``. A clear that wins
over a clip, a missing arrival register, a CIC value of ``-2^23 - 1`` that
clips, a FIR2 event taken on the FIR1 capture, a bit that no write clears and
the release 1.0 order of the CIC tests were caught. A write of 1 to
CIC_CLIPPED that also cleared FIR1_CLIPPED survived, and the case
``clip_clears`` (each bit cleared alone while the others are set) catches
it. Two mutations survived:

* The ``running`` term of the CIC event in the front end removed. The input
  capture opens no gate and ends no CIC block before the restart, and every
  CIC strobe is held by ARM, so a CIC output exists only while RUNNING is 1.
  A property check of the front end (``cic_valid`` implies ``running``) passed,
  and failed on a copy whose last-sample strobe ignored the restart. The case
  ``clip_armed`` drives words that would clip while the receiver is armed and
  waits for its trigger, and reads CIC_CLIPPED as 0.

* The ``running`` term of a lane group's FIR events removed. The group's
  pipeline is cleared one cycle after RUNNING falls, so without the term
  only an output completed in the cycle in which RUNNING falls, or the one
  after it, would count. A write of ARM = 0 performed at the edge that ends
  cycle ``w`` clears RUNNING from cycle ``w + 2`` (section 2.2), so the
  mutation shows at the ports only through a FIR output that clips in cycle
  ``w + 2`` or ``w + 3``.

15.3 Known weaknesses
---------------------

The weaknesses below are known and left as they are.

* After the reset trees are built, the layout tool's repair flags 14 tree
  nets that switching neighbours could flip ahead of a set or reset pin, by
  its crosstalk estimate. It cannot buffer them, because the tree nets are
  dont_touch. No limit of this specification asks for this figure, and
  sign-off does not check it.
* Release 1.2's worst setup slack at the slow corner is +0.471 ns, below
  release 1.0's +0.533 ns, which the plan of release 1.2 took as its aim.
  The paths are given in section 16.1.
* A fall of sample_rst_n within the setup time of the config_clk edge at
  which config_ack would rise can let config_ack rise while the request
  level stays high for one more edge. At config_clk periods above 64 ns the
  sample side can then perform the access once more after the reset
  (interface specification, section 3.2). The bench cannot place a reset
  within a setup time, and this case was found by reading the RTL.
* Release 1.0 scaled resistance and capacitance together by 1.11, 1.00 and
  0.89 for its corners, and its typical view came out at 0.90 of nominal,
  because the scaling steps of its extraction compounded. Release 1.0 stays
  as built. Release 1.2 extracts as section 13 gives.

16 Release 1.2
==============

Release 1.2 holds the function of release 1.1 (the CIC underflow fix and the
STATUS clipping bits) and is laid out by the whole flow of section 13, from
synthesis to GDS. It keeps release 1.0's outline, pins and pin order, so the
chip's floorplan and column stay as they are, and it replaces releases 1.0
and 1.1 for the chip. The spare groups and the reset trees are built by the
flow (sections 13.1 and 13.2), and two RTL changes shorten release 1.1's
worst paths.

16.1 Path fixes
---------------

Each fix keeps the function and every existing register name, and the whole
bench passes on it. Both start from run 10's sign-off timing report at the
slow corner.

The CIC flag ``scaled_one_below`` (section 14.2) was release 1.1's worst
path, from ``registers.cic_shift[1]`` to
``front.decimator[2].cic.scaled_one_below`` with +0.306 ns, because it
compared the output of the barrel shifter with ``-2^23 - 1``. The flag now
compares the comb output's bits at and above the shift, under a mask, with
that constant shifted up by ``cic_shift``, so the shifter is off the path. A
shift of 60 or more leaves the scaled value within 24 bits, and the old flag
is then always 0, while the shifted constant would lose its sign bits. The
compare is therefore held off by the guard ``cic_shift < 60``.

The proof tests/unit/path_cic_flag_proof.py checks first that the RTL holds
the lines that it models, and stops if one has changed. It then writes
SMT-LIB2 queries at the full 84-bit width, and z3 shows that the new flag
equals the old for every shift from 0 to 60 and for every 6-bit code, since
the register can hold a refused shift while the receiver is not armed. Three
wrong variants (the mask one bit low, no guard, and the guard at 61) must
each give a counterexample. The script tests/unit/path_run.sh fails if the
RTL is not proved or a variant is, and runs in ``make unit-test``.

The pacer's release enable reached the averager's sums through a decode of
the 15-bit spacing count, from ``back.pacer.spacing[4]`` to
``back.averager.sums[0][54]`` with +0.502 ns in run 10. In run 09 the same
class of path was release 1.0's worst, with about 2.5 ns of fanout
buffering. The pacer now keeps a register ``spacing_active``, equal to
``spacing != 0``, so that ``release_valid`` no longer decodes the count.
Point control keeps ``sum_started``, a copy of ``started``, and the
averager's sums take ``sum_started ? sums + terms : terms``, so that the
select of the 224 sum bits starts at a register. Synthesis keeps both
copies, as it keeps every register by name.

Sign-off's timing of the release layout (run 14, slow corner) reads the two
classes as listed below, with the paths that now lead.

======================================  ===========  ===========  ===========
Worst setup slack into (ns)             Release 1.0  Release 1.1  Release 1.2
======================================  ===========  ===========  ===========
the CIC flag ``scaled_one_below``       (no flag)    +0.306       +0.893
the averager's sums                     +0.533       +0.502       +0.930
lane group 3's coefficient registers    +1.498       +1.353       +0.471
the bank capture registers (SRAM read)  +0.607       +0.590       +0.477
======================================  ===========  ===========  ===========

The coefficient registers of lane group 3 lie beside the lanes that read
them, 1.75 mm from the logic that writes them, and the bank capture paths
start at the SRAMs' read outputs.

The assertions below hold the new registers to the logic that they replace.
They are checked in the back-end unit bench, which is built with assertions
on.

======================  ==============  =============================================
Assertion               Module          Property, in every sample_clk cycle
======================  ==============  =============================================
spacing_active_matches  output_pacer    ``spacing_active == (spacing != 0)``
sum_started_matches     point_control   ``sum_started == started``
load_before_start       point_averager  while the sums' clock is enabled,
                                        ``sum_load == !sum_started``
======================  ==============  =============================================

16.2 Sign-off and checks
------------------------

The sign-off configuration of release 1.2 (signoff/kinross_1_2.toml, in
commit 3364886) includes the locked limits unchanged. Its frozen table keeps
ports, pins, pin order and outline against a committed start DEF that holds
release 1.0's die, core rows, tracks and pins
(signoff/kinross_1_0_start.def). It is written by flow/start_def.py from
release 1.0's rebuild (``make start-def``). The view comparison reads release 1.0's pin views, committed
under tests/cases/views_base and written by flow/views_base.py (``make
views-base``). ``make release-base-check`` rebuilds release 1.0 with its
views and compares both committed bases with it. The clock check of release
1.2 compares with no earlier netlist, because its layout is built anew and
not changed from an earlier one. Release 1.2 therefore needs no build of an
earlier release.

``make signoff`` builds release 1.2 from the committed files and runs
sign-off and every own check: check-floorplan, check_clocks, report-resets,
scan, views, check-views, check-views-fails, compare-views, abutment and
abutment-flat. It fails if any of them fails. The kit's extra rule sets are
left out of that run, because their largest part alone takes about 4.4
hours single-threaded. ``make drc-extra`` runs them once on release 1.2's
GDS with raised time-outs, in a slot of its own.

In run 14, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
commit 3364886 built release 1.2 and gave SIGNOFF PASS under the release
bars, with 31 checks passed and the lock compared, and every own check
passed. The extra rule sets ran afterwards on release 1.2's GDS (run 15)
and on release 1.3's (run 19), each alone on one core, with no marker.

17 Release 1.3
==============

Release 1.3 holds the function of release 1.2, bit for bit at every port and
at every register that the testbench or the interface specification names,
and keeps release 1.0's outline, pins, pin order, clock insertion window and
SRAM places. It saves power in three ways: the CIC integrators and combs are
cut into slices that follow the ratio, the idle accumulators of each MAC lane
see a zero operand, and register groups that load on a rarely asserted enable
run on clock gates of their own. Each measure was chosen from the power
report of release 1.2's layout by unit and by cell class (run 15).

17.1 CIC slices
---------------

A CIC output needs ``W(R) = 24 + 5 ceil(log2 R)`` bits, 39 at ``R = 8``.
Each integrator and comb is cut into a base of bits 0 to 38 and three
slices of 15 bits. A slice is switched on when the ratio needs any of its
bits, as listed below.

=====  =======  ===============  ==================  =================
Slice  Bits     Switched on for  Width when topmost  Ratios served
=====  =======  ===============  ==================  =================
base   0..38    every ratio      39                  R = 8
1      39..53   R >= 9           54                  9 to 64
2      54..68   R >= 65          69                  65 to 512
3      69..83   R >= 513         84                  513 to 4,096
=====  =======  ===============  ==================  =================

The three enables (``slice_on[0]`` to ``slice_on[2]`` for slices 1 to 3)
are decoded from ``CIC_RATIO`` and registered inside each decimator while it
is disarmed, since the ratio is fixed while armed. No
path from the register file therefore reaches the datapath. A slice that is
off has its clock stopped, and its carry into the integrators, its borrow
into the combs and the sample's sign are held at zero, so its adders stay
still. The restart clocks every integrator slice and clears every comb
slice, so each stage clears to the zero of the stage before it. Because
two's-complement sums wrap, the working bits are exact modulo ``2^W'``, with
``W'`` the width of the slices that are on. The last comb stage loads the
sign of its top working bit into every slice that is off, once per ``R``
cycles, so that the shift, the round bit, the range flags and the flag of
the value one below the range read the full 84-bit value from local
registers, as in release 1.2.

The slice proof of ``make unit-test`` reads the RTL and shows, for every
ratio from 8 to 4,096, that the enables give ``W' >= W(R)`` with no slice on
that the ratio does not need, that the sliced datapath equals release 1.2's
full 84-bit one in its working bits, and that the sign extension then gives
the full datapath's comb output. Wrong variants (a slice switched on early
or late, the top bit one low, a carry not held) must each fail. The bench
runs at ratios on both sides of every threshold, as the test descriptions
give in their section 7.

17.2 Accumulator operand isolation
----------------------------------

Each MAC lane keeps five 48-bit accumulators on gated clocks, each with its
own adder (section 12.5). The product changes in every cycle, so in release
1.2 all five adders switched while one result was kept. In release 1.3 each
accumulator's addend is the product gated by that accumulator's clock
enable, so the four idle adders stay still, and their registers' inputs
move only with the load select. The accumulate stays single-cycle.

17.3 Clock gates
----------------

The register groups below sat on the free-running clock in release 1.2,
although their bits change in under 1% of the workload's cycles (release
1.2's power report, run 15). In release 1.3 they run on gates of their own. Each gate's enable is the load condition
that the group's hold multiplexer used before, so every register keeps its
value in every cycle.

========================================  =========  =====  =================================
Registers                                 Bits       Gates  Enable
========================================  =========  =====  =================================
lane FIR1 and FIR2 results                2 x 384    8      the group's FIR1 or FIR2 capture
CIC buffer entries                        384        4      capture valid, entry pointed to
output pacer entries                      384        4      input valid, entry pointed to
point queue (first output and length)     396        12     push to or replace of the slot
========================================  =========  =====  =================================

17.4 Clock leaves and power recovery
------------------------------------

The clock balance stage (section 13) sizes the register leaves into the
band of 2.50 to 2.62 ns at the slow corner. It then takes each register
leaf, from the earliest up, to the smallest size that keeps its registers
and its siblings' in the band, within the leaf slew limit of 0.20 ns. The
trunk, spine and quarter buffers keep their sizes, because release 1.2's
latest sink already arrives at 2.640 ns and a slower trunk would move every
sink below it. After the setup repair on the extracted wires, the cells of
paths with more than 0.70 ns of setup slack are sized down for power, and
hold is repaired last. The settings are ``ECO_CLOCK_POWER``,
``ECO_POWER_RECOVER`` and ``ECO_POWER_MARGIN``.

17.5 Savings
------------

On the workload at the typical corner, release 1.2's layout draws
143.95 mW and release 1.3's 115.36 mW (run 17). Each RTL measure's cells
were read in release 1.2's layout and in release 1.3's built without the
flow's power steps (118.48 mW); the flow's steps are the difference between
the two layouts of release 1.3.

===========================================  =============  ===========
Measure                                      Estimate (mW)  Saving (mW)
===========================================  =============  ===========
CIC slices (registers and logic)             7.3            7.5
accumulator operand isolation                10             7.0
clock gates (their groups and the gates)     7              6.5
clock tree below the root and the new gates  not estimated  5.3
other cells                                                 -0.8
clock leaves and power recovery              4              3.1
total                                        28             28.6
===========================================  =============  ===========

Operand isolation saved 3 mW less than estimated because the estimate took
each of a lane's five accumulators to load one cycle in five and its adder
to stay still while idle. On the workload, the four FIR1 accumulators load
in 10.3% of the cycles and the FIR2 accumulator in 41%, almost always for
one cycle at a time (run 19). Each load swings an isolated adder's operand
from zero to the product and back, two changes where release 1.2 saw one
product step a cycle, and a swing from zero flips more bits than a step
between products. The FIR1 accumulators' adders therefore still toggle 34%
as often as in release 1.2 (2.87 mW saved of 4.62), and the FIR2
accumulator's adder toggles 5% more often (0.22 mW more). The product's
fan-out cells, which all five adders shared, saved 0.99 mW, and the
accumulator registers 3.38 mW.

17.6 Closure
------------

Release 1.3's first layout (run 16) missed release 1.2's setup slack and
failed one SRAM clock pin's slew. The flow was changed at the causes
(run 17):

- Every register whose D pin is the only load of an SRAM output (the bank
  and history capture registers, 296 in all) is placed under its pin beyond
  the halo and held through global placement, as section 5 intends. Global
  placement had pulled the bank capture registers 1.5 to 2.1 mm away,
  towards the coefficient generator.
- The SRAM clock chains keep their slew within 0.25 ns at every stage, are
  aimed 0.04 ns early on the global-route estimate, and get a step buffer
  in the clock balance stage where a pin is still early (section 13).
- config_rst_n clears both stages of its synchronizer through a delay cell
  (sg13g2_dlygate4sd1_1). The removal check there is read in shift mode
  only, which none of the flow's repairs loads.
- The clock balance stage repairs setup to a margin of 0.50 ns, since its
  view of the routed block reads within 0.01 ns of sign-off's.

Setup at the slow corner is then +0.529 ns and hold at the fast corner
+0.064 ns, against release 1.2's +0.471 and +0.057 ns.

18 Release 1.4
==============

Release 1.4 fixes errata 2 and 3 of release 1.3 by a metal-only ECO on
release 1.3's final layout, whose base masks are made. Every cell, its
master, place and orientation, the fill and the power grid stay as they
are, and so do the clock tree, the outline, the pins and every net that the
fix does not touch. Two spare mux2 cells of group 10 are rewired onto four
existing signal nets, and two new nets drive the registers' D pins. Release
1.4's change to release 1.3's RTL, testbench and cases is the patch in eco/,
which the main sources have taken since release 1.5. The ECO stage and its
checks run at commit dd38737, where make applies the patch to a copy under
build/ (``make rebuild-1.4``).

18.1 Errata of release 1.3
--------------------------

Both are faults of the specification that release 1.3 implements as
written, and no bench run of release 1.3 reaches them. Release 1.4 fixes
both, and its bench has a case for each that fails on release 1.3's RTL.

Erratum 2, DROPPED hides a drop. Release 1.3 lets a clearing write of
STATUS.DROPPED win over a drop at the same edge, so the host is told that
nothing new was lost. Release 1.4 lets the set win, as for the clipping
bits, so the next state is ``drop_event | (dropped & ~clear)``. ABORT_COUNT
and DROP_COUNT keep the clearing write's win. The failing case is the drops
run's probe at the edge of a drop: on release 1.3 it reads STATUS 0x01002300
after a clear of DROPPED there, with DROPPED expected 1.

Erratum 3, a FIR2_LENGTH change leaves the banks laid out for the old
length. The generator reads L2 when it starts, and release 1.3 starts it
only on PULSE_PERIOD and PULSE_DUTY writes. A host that disarms, writes a
new FIR2_LENGTH and arms again is accepted, and every pass reads the old
bank with the new L2, with no status bit, until a pulse-parameter write.
Release 1.4 makes every taken FIR2_LENGTH write a pulse-parameter write,
whatever value it holds, with the outcomes of section 4 and of the
interface specification's section 4. The failing cases on release 1.3 are
the swap run's change from 64 to 32 (``length_32``) and back to 64
(``length_back``), where no bank becomes pending within 16,450 cycles, the
registers run's refused regeneration (FIR2_LENGTH = 64, PULSE_PERIOD =
0x2800 and PULSE_DUTY = 128 give 40 taps, then FIR2_LENGTH = 32 must raise
GENERATOR_REFUSED), and its rewrite of the value held while a bank is
pending, which must cancel that bank and start the generator. A restart
only on a changed value would need an 8-bit compare, more than a spare
group holds.

18.2 Logic change
-----------------

Both fixes OR one signal into a register's next state, and a mux2 spare
whose select and A1 input take that signal gives ``S ? 1 : A0``. The cells
and nets are listed below (flow/eco_edits.tcl).

==================================  ===================  ==================================
Register                            Spare                A0, and S with A1
==================================  ===================  ==================================
registers.dropped                   spare_10_mux2_1_0    release 1.3's next state, the drop
                                                         event from the result buffer
registers.pulse_write               spare_10_mux2_1_1    release 1.3's period and duty write
                                                         decode, the FIR2_LENGTH load enable
==================================  ===================  ==================================

Before any layout work the patched RTL was synthesized with release 1.3's
synthesis script and compared with release 1.3's netlist by sign-off's
equivalence check (``make RELEASE=1.4 equivalence-synth``). Synthesis
rebuilt the whole block and changed the mix of about 40 cell kinds, yet the
check proved every register's next state but those of registers.dropped
and registers.pulse_write, which differ as intended, with no point left
undecided. The edit list applied to release 1.3's routed netlist was then
proved equal to the patched RTL's netlist by the same check (19,617
registers), so release 1.1's case of restructured multipliers does not
arise.

18.3 ECO stage
--------------

The stage, which the metal-only ECO document describes, starts only from release 1.3's final DEF with
the SHA-256 of run 18 (be293b14...). It holds every net as special wiring,
routes the eight touched nets alone, with antennas cured by layer jumps
and no diode, and splices their wiring into a copy of the start. Every
other byte of the DEF is the start's. The touched nets are the four
signal nets that gain or lose a pin, the two tie nets that the spares
leave and the two new nets. On balance they gain 1,861 um of wire (2,691 um
drawn, 829 um removed), most of it on Metal4 and Metal5, since the spares
stand 250 to 440 um from the register file's status and pulse-write logic.
The mask list names Via1 to Metal5 as changed. Metal1, TopVia1 and the
layers above are unchanged.

18.4 Sign-off and checks
------------------------

signoff/kinross_1_4.toml includes the locked limits unchanged. Its frozen
item compares the final layout with release 1.3's final DEF and keeps the
base layers, the netlist (except the two spares and the two registers
whose D pins they drive), ports, pins, pin order, outline and clock tree,
and the layers TopMetal1, TopVia1, TopMetal2 and TopVia2. Its goals keep
power at 125 mW at most, no cell added or moved, and exactly the eight
touched nets rerouted, since every touched net changes and no other may.

The mask list (``make RELEASE=1.4 mask-list``) is a layer-by-layer XOR of
both releases' GDS, and fails on any base layer or held layer that differs.
It was seen to fail on a copy of release 1.4's GDS with one cell moved by
one site.

Timing away from the touched cones moves by coupling alone. The endpoint
report sets both releases' slack of every endpoint side by side at the slow
and fast corners in both modes, and the trace finds, for every endpoint
that moved by more than 5 ps outside the fan-out of the touched nets, a net
on its paths, or on a side input of a path cell, whose capacitance changed
by coupling to the new or removed wiring.

19 Release 1.5
==============

Release 1.5 is release 1.4's function with the two mends below, laid out
anew by the flow of section 13 from synthesis to GDS on release 1.0's
outline, pins and pin order. Commit 62a1c23 holds its RTL, model,
testbench and cases, and ``make rebuild-1.5`` builds it from there.

19.1 Register port and sample-domain reset
------------------------------------------

sample_rst_n clears the config side's acknowledge synchronizer straight
from its pin (section 6.2), so config_ack rises only for an acknowledge
level that the sample side raised after its last reset. The request level
stays high until then, and the sample side performs an access that a
sample-domain reset caught again after the reset. The interface
specification's section 3.2 gives the outcomes, and section 15.3 the case
that stays open.

The resets run of the testbench places a sample_rst_n of the minimum length
in every sample_clk cycle from three before the perform edge to three after
the edge at which config_ack rises without a reset, for a write and a read,
at config_clk periods of 40 ns and 100 ns. A monitor in every run fails if
config_ack rises while the sample domain is in reset.

19.2 Replace at the head's first output
---------------------------------------

Point control compares the released output count with the first output of
the queue's head one cycle ahead, in a register (head_due). The compare
takes the released count, the head and the queue that the next edge gives,
so a push, replace or pop that changes the head is compared with its own
first output, and an assertion holds the compare in every cycle. The
strobes run's case ``strobes_replace`` aborts the only queued point in the
cycle before a release of its first output (R = 8, L2 = 64, SETTLE_OUTPUTS
= 1, POINT_LENGTH = 11).

19.3 config_clk insertion
-------------------------

The insertion window of 2.2 to 2.7 ns holds for both clocks. Delay cells at
the config_clk root (section 13) place its registers inside it at the slow
corner, and the clock check holds the window for each clock.

19.4 Sign-off
-------------

signoff/kinross_1_5.toml includes the locked limits unchanged, freezes
ports, pins, pin order and outline against the committed start DEF, and
sets the goal of at most 125 mW. It plants release 1.4's register port and
point control (tests/faults/) as faults that the bench must catch.

20 Release 1.6
==============

Release 1.6 is release 1.5 with point control's head tests made for every
LANES value. Point control compares a slot number with the queue's entry
count (``2G + 4``) in one bit more than a slot number has, because the
count is a power of two at ``LANES = 8`` and would read as zero in the slot
number's width. Every other cast or compare of a count derived from LANES
fits its width at ``LANES = 4`` to 20. At ``LANES = 16`` the function is
release 1.5's, synthesis gives release 1.5's netlist, and the flow of
section 13 gives release 1.5's final layout byte for byte (run 26). The
main sources hold its RTL, model, testbench and cases.

20.1 Verification at other LANES values
---------------------------------------

The testbench takes LANES from a parameter of its top. Sign-off runs it at
``LANES = 16``, since it refuses a bench that overrides the design's
parameters. ``make bench-lanes-8`` runs all twelve runs at ``LANES = 8``
against a case set that the reference model writes for that value, and
then on release 1.5's point control, where every run that checks results
must fail (section 15). ``make lane-timing`` measures the pass starts,
drops and swaps of section 4 at every LANES value. The runs at
``LANES = 8`` are not part of sign-off's mutant and coverage checks.

20.2 Sign-off
-------------

signoff/kinross_1_6.toml is release 1.5's configuration for the new build
folder. It plants release 1.4's register port and point control as faults
that the bench must catch. Release 1.5's point control differs only at
``LANES = 8``, so ``make bench-lanes-8`` plants it in its failing form.
