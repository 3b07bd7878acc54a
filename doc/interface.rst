.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules
.. ==========================================================================

=====================================
Kinross-PRD receiver macro: interface
=====================================

1 Ports
=======

Every port is registered right at its pin. Budgets count from the mean clock
arrival at the registers. The ports are listed below.

======================  ===  =====  =====  ============  ==========
Port                    Dir  Width  Edge   Clock         Delay (ns)
======================  ===  =====  =====  ============  ==========
sample_clk              in   1      west
sample_rst_n            in   1      west
adc_reference_data      in   16     west   sample_clk    3.6
adc_test_data           in   16     west   sample_clk    3.6
trigger_in              in   1      south  sample_clk    2.8
strobe_in               in   1      south  sample_clk    2.8
trigger_out             out  1      north  sample_clk    2.8
strobe_out              out  1      north  sample_clk    2.8
chain_in_data           in   64     south  sample_clk    2.8
chain_in_tag            in   8      south  sample_clk    2.8
chain_in_valid          in   1      south  sample_clk    2.8
chain_in_ready          out  1      south  sample_clk    2.8
chain_out_data          out  64     north  sample_clk    2.8
chain_out_tag           out  8      north  sample_clk    2.8
chain_out_valid         out  1      north  sample_clk    2.8
chain_out_ready         in   1      north  sample_clk    2.8
config_clk              in   1      east
config_rst_n            in   1      east
config_req              in   1      east   config_clk    16
config_write            in   1      east   config_clk    16
config_addr             in   12     east   config_clk    16
config_wdata            in   32     east   config_clk    16
config_ack              out  1      east   config_clk    16
config_rdata            out  32     east   config_clk    16
test_mode               in   1      east   static
scan_en                 in   1      east   static
scan_in                 in   16     east   shift clocks  16 (shift)
scan_out                out  16     east   shift clocks  16 (shift)
======================  ===  =====  =====  ============  ==========

ADC words are two's complement and are taken every cycle with no
back-pressure.

2 Trigger, strobe and result chain
==================================

2.1 Pass-through
----------------

trigger_out and strobe_out repeat trigger_in and strobe_in one cycle later.
A trigger that is high in cycle ``c`` acts on the ADC words captured in cycle
``c + 3 + GATE_DELAY``, and a strobe on the sample captured in cycle
``c + 3 + STROBE_DELAY``, the cycle in which the strobe is stamped. With
GATE_DELAY = 0 the trigger-to-gate latency is 3 cycles.

2.2 Chain
---------

A word moves on the chain in every cycle in which valid and ready are both
high at a clock edge. chain_in_ready is a register. chain_out_ready is read
without a register, as the hold enable of the output register. A two-entry
buffer behind chain_in takes the words that arrive while chain_in_ready
follows chain_out_ready one cycle late. chain_in_ready is high in a cycle if
the buffer held at most one word after the previous edge. The output register
holds while chain_out_valid is high and chain_out_ready is low, and an empty
one loads at any edge.

* A word accepted from chain_in is on chain_out two cycles later while
  chain_out_ready stays high.
* Pass-through has priority over own results. An own result goes out only
  in a cycle in which no pass-through word is waiting. Waiting own results
  leave at most one every second cycle.
* No word is lost, repeated or reordered, whatever the pattern of
  chain_out_ready and chain_in_valid.
* The bottom instance of a column has chain_in_valid tied low.

3 Register port
===============

3.1 Handshake
-------------

The port is a four-phase request and acknowledge port on config_clk. The
master sets config_write, config_addr and config_wdata, raises config_req,
and holds them until config_ack is high. It then lowers config_req, and may
start the next access once config_ack is low. config_rdata is valid while
config_ack is high after a read.

Counting config_clk edges from the edge that first samples config_req high
(edge 0), the held registers load and the request level rises at edge 1. The
sample side sees the request two sample_clk edges later, performs the access
at the next edge and raises the acknowledge level. The config side sees it
two config_clk edges later and raises config_ack (with config_rdata) at the
edge after that, and lowers the request level at the same edge. config_ack
falls at the first edge that samples config_req low once the config side has
seen the acknowledge level low through its synchronizer. An access takes four
to five config_clk cycles from config_req to config_ack.

config_ack stays high until config_req falls, and no new request is issued
until then, so a sample-domain reset repeats an access that config_ack has
reported only in the case at the end of section 3.2.

3.2 Resets during an access
---------------------------

No access starts while either domain is in reset. An access caught by a reset
is performed whole or not at all, with the outcomes below. "Edge" counts as in
section 3.1, an assertion between two edges is placed after the earlier one,
and a sample-domain reset counts from the fall of sample_rst_n at the pin.

=====================================================  ==================================================
Reset asserted                                          Outcome
=====================================================  ==================================================
config_rst_n before edge 1                              not performed
config_rst_n after edge 1, before edge 2                performed or not; config_ack does not rise
config_rst_n after edge 2                               performed; config_ack does not rise
sample_rst_n after edge 0, before the edge at which     performed once the sample domain has left reset,
config_ack rises                                        on the register values after the reset (again if
                                                        the sample side had performed it before); config_ack
                                                        rises once, after that
sample_rst_n after the edge at which config_ack rose    nothing is repeated
=====================================================  ==================================================

sample_rst_n clears the config side's acknowledge synchronizer directly, so
config_ack never rises while the sample domain is in reset or for an access
that the reset has undone. A read caught by a sample-domain reset returns the
register's value after the reset, and a write caught the same way leaves the
written value in place. The master must keep config_req high through a
sample-domain reset. It then sees config_ack rise exactly once for the
access. After config_rst_n, the master starts again with config_req low.

A fall of sample_rst_n within the setup time of the edge at which config_ack
would rise reaches config_ack and the request level by separate paths, and
each may take it before or after that edge. A request level lowered without
config_ack is raised again at the next edge. Where config_ack rises at that
edge, the access counts as performed before the reset, and at config_clk
periods above 64 ns the sample side can leave reset while the request level
is still high and perform the access once more.

3.3 Registers
-------------

Addresses are register numbers on config_addr. Unlisted addresses read as
zero and ignore writes. Registers marked "fixed while armed" ignore writes
while CONTROL.ARM is 1. The registers are listed below.

======  ================  =====  ======  ======  =============================================
Addr    Name              Bits   Access  Reset   Meaning
======  ================  =====  ======  ======  =============================================
0x000   CONTROL           1:0    RW      0       bit 0 ARM, bit 1 WINDOWED (fixed while armed)
0x001   INSTANCE_ID       1:0    RW      0       tag bits 7 and 6
0x002   NCO_FREQUENCY     31:0   RW      0       phase step per sample; fixed while armed
0x003   CIC_RATIO         12:0   RW      8       R, 8 to 4,096; fixed while armed
0x004   CIC_SHIFT         5:0    RW      15      right shift of the CIC output, 0 to 60; fixed
                                                 while armed
0x005   GATE_DELAY        15:0   RW      0       extra trigger delay in cycles
0x006   GATE_WIDTH        15:0   RW      0       window length in samples (windowed mode)
0x007   FIR2_LENGTH       7:0    RW      64      L2, 8 to 250 and at most 2GR; fixed while armed;
                                                 a write starts the generator
0x008   POINT_LENGTH      15:0   RW      0       FIR2 outputs per point, minus one
0x009   SETTLE_OUTPUTS    15:0   RW      0       FIR2 outputs skipped after the strobe
0x00A   STROBE_DELAY      2:0    RW      0       extra strobe delay in cycles
0x00B   PULSE_PERIOD      15:0   RW      0x0800  pulse period in 1/256 FIR2 input samples;
                                                 a write starts the generator
0x00C   PULSE_DUTY        7:0    RW      128     duty cycle in 1/256; a write starts the
                                                 generator
0x010   STATUS            24:0   R/W1C   0       see below
0x011   ABORT_COUNT       15:0   R/W     0       aborted points, saturating; a write clears it
0x012   DROP_COUNT        15:0   R/W     0       dropped results, saturating; a write clears it
0x100   FIR1_COEFFICIENT  17:0   RW      0       h1[k] at 0x100 + k, k = 0 to L1 - 1; fixed
                                                 while armed
======  ================  =====  ======  ======  =============================================

Reads return unused bits as zero. FIR1_COEFFICIENT reads back its 18 bits
in bits 17 to 0.

The STATUS bits are listed below. DROPPED and the three clipping bits are
cleared by writing 1. The other bits ignore writes. The clipping bits 5 to 7
are defined from release 1.1 on; release 1.0 returns them as 0.

PULSE_PERIOD, PULSE_DUTY and FIR2_LENGTH are the pulse parameters. A write
to any of them that is taken starts the generator, whatever value it holds,
because a bank is laid out for the L2 that the generator read when it
started (specification, section 4). A FIR2_LENGTH write while armed is not taken and starts
nothing. In release 1.3 only PULSE_PERIOD and PULSE_DUTY start the
generator (erratum 3 of the specification).

=====  =================  ==========================================================
Bit    Name               Meaning
=====  =================  ==========================================================
0      CONFIG_REFUSED     the last write of ARM = 1 was refused
1      REFUSED_RATIO      CIC_RATIO outside 8 to 4,096
2      REFUSED_SHIFT      CIC_SHIFT above 60
3      REFUSED_LENGTH     FIR2_LENGTH outside 8 to 256 - 2(G - 1)
4      REFUSED_SLOTS      FIR2_LENGTH above 2GR: the lanes have too few slots
5      CIC_CLIPPED        a CIC output clipped (sticky, write 1 to clear)
6      FIR1_CLIPPED       a FIR1 output clipped (sticky, write 1 to clear)
7      FIR2_CLIPPED       a FIR2 output clipped (sticky, write 1 to clear)
8      ARMED              CONTROL.ARM
9      RUNNING            the datapath has restarted since arming
10     GENERATOR_BUSY     the generator is running
11     GENERATOR_REFUSED  the last generator request was refused
12     BANK_PENDING       a generated bank waits for a swap
13     ACTIVE_BANK        0 for bank A, 1 for bank B
14     POINT_ACTIVE       a point is in progress
15     DROPPED            a result was dropped (sticky, write 1 to clear)
24:16  RESULT_COUNT       results waiting in the buffer, 0 to 256
=====  =================  ==========================================================

Bits 1 to 4 describe the last write of ARM = 1 and are cleared by the next
one. A refused write of ARM = 1 still writes WINDOWED. A write of ARM = 1
while armed changes nothing, and a write of ARM = 0 then 1 restarts the
receiver at the next trigger.

A write performed at the edge that ends cycle ``w`` to one of the registers
below, which may be written while armed, applies as listed. Cycles are
sample_clk cycles.

==============  ==================================================================
Register        Write applies to
==============  ==================================================================
GATE_DELAY      triggers high in cycle ``w`` or later
GATE_WIDTH      windows whose first word is captured in cycle ``w + 1`` or later
POINT_LENGTH    strobes stamped in cycle ``w - 1`` or later
SETTLE_OUTPUTS  strobes stamped in cycle ``w - 1`` or later
INSTANCE_ID     results that enter the chain output register at the edge that
                ends cycle ``w + 1`` or later
STROBE_DELAY    strobes high at strobe_in in cycle ``w - 3`` or later (below)
==============  ==================================================================

STROBE_DELAY selects its tap of the strobe delay line at once, so a strobe
that is in the line can act twice or not at all. STROBE_DELAY is written
only while disarmed, or when no strobe is high at strobe_in in cycles
``w - 10`` to ``w - 4``.

3.4 Clipping bits
-----------------

CIC_CLIPPED, FIR1_CLIPPED and FIR2_CLIPPED record that an output of their
stage was saturated in any of the four channels. An output clips when its
value after rounding half even, before saturation, lies outside -2^23 to
2^23 - 1, so that saturation changes it. An output that rounds to -2^23 or
2^23 - 1 exactly does not clip. For example, at R = 8 and CIC_SHIFT = 14 a
comb output of -2^37 - 1 shifts to -2^23 - 1 with a remainder above one half,
rounds to -2^23, and gives the CIC output -2^23 (0x800000) without setting
CIC_CLIPPED.

Cycles are sample_clk cycles. An output is produced in cycle ``p``, the first
cycle in which its stage's output register holds it. For a CIC output this is
the cycle in which cic_valid is high. For a FIR1 or FIR2 output it is the
cycle in which the lane group's fir1_done or fir2_done is high. The output
counts only if STATUS.RUNNING is 1 in cycle ``p``, that is, if a STATUS read
performed at the edge that ends cycle ``p`` would return RUNNING as 1.

A counted output that clips sets its bit at the edge that ends cycle
``p + D - 1``, with the delay ``D`` below. A STATUS read performed at the edge
that ends cycle ``p + D`` or later returns the bit as 1, and a read performed
at an earlier edge does not see this output. The delay is the same for every
channel, lane group and configuration, and is listed below for each stage.

=====  ==============  ========
Stage  Bit             D
=====  ==============  ========
CIC    CIC_CLIPPED     3 cycles
FIR1   FIR1_CLIPPED    3 cycles
FIR2   FIR2_CLIPPED    3 cycles
=====  ==============  ========

A write to STATUS that is performed at the edge that ends cycle ``w`` clears
each clipping bit whose write data bit is 1, so that the bit reads as 0 from
cycle ``w + 1``, unless a counted output sets the bit at that same edge. Then
the bit stays 1 (section 4). A write of 0 to a bit leaves it as it is.
Writes to CONTROL leave the bits as they are, so they can be read after the
receiver is disarmed. sample_rst_n clears the bits, and outputs produced
before or during that reset never set them afterwards. config_rst_n alone
leaves them as they are.

FIR2 outputs computed from a bank that is not laid out for the current L2
(before the first swap after a sample-domain reset, and after a FIR2_LENGTH
write until its bank is swapped in) may set FIR2_CLIPPED, so the host clears
it after ACTIVE_BANK changes.

4 Requests that meet
====================

The cases in which two requests can meet on one address or resource have the
outcomes below.

=================================================  =================================================
Case                                               Outcome
=================================================  =================================================
pulse-parameter write performed at the edge that   the pass keeps the active bank; the pending bank
ends cycle ``t - 1``, where ``t`` is the cycle in    and the swap request are cancelled; the generator
which a pass that would swap starts                restarts on the idle bank. A write performed at
                                                   the edge that ends cycle ``t`` or later comes
                                                   after the swap (specification, section 4)
pulse-parameter write while the generator runs     the generator restarts with the new values
FIR2_LENGTH write of the value already held while  the pending bank is cancelled and the generator
a bank is pending                                  restarts, so BANK_PENDING falls and rises again
                                                   when the new bank is written; release 1.3 kept
                                                   the pending bank
FIR2_LENGTH write after which the pulse            GENERATOR_REFUSED rises and BANK_PENDING stays
parameters' response is longer than the new L2     low; the active bank does not fit the new L2, so
                                                   points read it with undefined results until a
                                                   pulse-parameter write that the generator accepts
                                                   and the swap that follows; release 1.3 started no
                                                   generator and reported nothing
strobe after a FIR2_LENGTH write and before        the point reads the bank of the earlier L2, and
BANK_PENDING rises                                 its result is undefined; the host strobes only
                                                   after BANK_PENDING rises
strobe during a point                              the point ends without a result and ABORT_COUNT
                                                   counts it; the strobe starts a new point
strobe while the previous point waits for its      the previous point completes; the new point
last outputs to pass the pipeline                  starts as usual
chain pass-through and an own result in one cycle  pass-through goes first; the own result waits
result with the buffer full                        dropped; DROP_COUNT and STATUS.DROPPED
read of ABORT_COUNT or DROP_COUNT in the cycle     the read returns the value before the event
of an event
write that clears a counter in the cycle of an     the counter is zero afterwards
event
register write and an internal status update       the write wins, except for DROPPED and the
in one cycle                                       clipping bits (next rows)
write of 1 to DROPPED at the edge at which a       DROPPED stays 1, so a clear never hides a drop
result is dropped                                  that the host has not read; release 1.3 cleared
                                                   it (erratum 2 of the specification)
write of 1 to a clipping bit at the edge at which  the bit stays 1, so a clear never hides a clip
a counted output sets it (section 3.4)             that the host has not read
=================================================  =================================================

An event in cycle ``e`` acts on ABORT_COUNT, DROP_COUNT and DROPPED at the
edge that ends cycle ``e``, and a read or write is in the cycle of the event
if it is performed at that edge. An abort by a strobe stamped in cycle ``s``
is counted in cycle ``s + 6``. Let ``y`` be the cycle in which the last
sample of CIC block ``4 j_last`` is captured, where ``j_last`` is the last
FIR2 output of the dropped point. The drop is counted in cycle
``e = y + 2 L2 + 4R(G - 1) - 2G + 109`` if ``L2 <= 2GR - 8``, one cycle later
at LANES = 20 with ``L2 = 8``. That is ``y + 2 L2 + 107`` at LANES = 4 and
``y + 2 L2 + 12R + 101`` at LANES = 16. With a longer L2 it is counted in
one of cycles ``e`` to ``e + D``, because the pass that computes ``j_last``
can start up to ``D`` cycles late (specification, section 4, ``D`` by
LANES), and a read or write in that span may come before or after it.
