Menai-IQE interface
===================

Menai-IQE takes eight streams of complex samples, two samples per clk_dsp
cycle on each, and hands eight processed streams to the DAC lane interface.
Each channel delays its stream, filters it with a widely linear 2x2 filter
whose coefficients come from a profile store, and rotates it by a phase-noise
angle that is common to all channels. This page gives everything that is
visible at the ports of ``iqe_top`` and ``iqe_channel``, and the register
transfers that decide exact output values, so that a testbench and a
reference model can be written from it.

Conventions
-----------

* An *edge* is a rising edge of the clock named. "After edge e" is the value
  that a register holds from edge e to the next edge. A register transfer is
  written ``X' = f(Y, Z)``: the value of X after an edge, computed from the
  values of Y and Z before it.
* A pair presented at an input port *in cycle c* is sampled at the edge that
  ends cycle c. An output *in cycle c* is the value driven between the two
  edges that bound cycle c.
* Samples are 12-bit two's-complement integers. Wider intermediate values are
  two's-complement with the width given.
* ``rnd(v, s)`` is ``floor((v + 2**(s-1)) / 2**s)`` for s >= 1 (round to
  nearest, ties upward), and ``v`` for s = 0.
* ``v >>> s`` is ``floor(v / 2**s)`` (arithmetic shift).
* ``sat(v, w)`` clamps v to the range -2**(w-1) to 2**(w-1)-1.
* Exact timing across clk_dsp and clk_ring is given in edges of each clock.
  It holds for any phase of the two clocks at which no edge of one coincides
  with an edge of the other, which is how the testbench drives them.

Sample format
-------------

A pair word is 48 bits, ``{Q1, I1, Q0, I0}``, with I0 in bits 11:0, Q0 in
23:12, I1 in 35:24 and Q1 in 47:36. Sample 0 is the earlier sample of the
pair. The same format is used at ``s_axis<n>_tdata``, ``dac<n>_data`` and the
partition's ``in_tdata`` and ``out_tdata``.

Top-level ports (``iqe_top``)
-----------------------------

=====================  =====  ===========  =========================================
Port                   Dir    Clock        Function
=====================  =====  ===========  =========================================
clk_dsp                in     \-           Sample clock, 1.0 GHz
clk_ring               in     \-           Register ring clock, 100 MHz
rst_dsp_n              in     async        Reset of the clk_dsp domain, active low
rst_ring_n             in     async        Reset of the clk_ring domain, active low
s_axis<n>_tdata[47:0]  in     clk_dsp      Input pair of channel n (n = 0 to 7)
s_axis<n>_tvalid       in     clk_dsp      Input pair of channel n is valid
dac<n>_data[47:0]      out    clk_dsp      Output pair of channel n
dac<n>_valid           out    clk_dsp      Output pair of channel n is valid
prof_index[7:0]        in     clk_dsp      Profile to load
prof_mask[7:0]         in     clk_dsp      Channels that load (bit n for channel n)
prof_strobe            in     clk_dsp      Load request
ring_in_data[7:0]      in     clk_ring     Ring byte from the host
ring_in_valid          in     clk_ring     Ring byte is valid
ring_out_data[7:0]     out    clk_ring     Ring byte to the host
ring_out_valid         out    clk_ring     Ring byte is valid
scan_en                in     \-           Scan shift enable
test_mode              in     \-           High in every test mode
scan_in[35:0]          in     \-           Scan chain inputs
scan_out[35:0]         out    \-           Scan chain outputs
=====================  =====  ===========  =========================================

There is no back-pressure. A channel takes one pair in every cycle in which
it is enabled, whatever ``tvalid`` says, and a DAC lane takes one pair every
cycle.

Partition ports (``iqe_channel``)
---------------------------------

All inputs of the partition are sampled by a register at its boundary, and
all outputs come straight from registers.

=====================  =====  ===========  =========================================
Port                   Dir    Clock        Function
=====================  =====  ===========  =========================================
clk_dsp, clk_ring      in     \-           Clocks
rst_dsp_n              in     clk_dsp      Reset of the channel's clk_dsp state
rst_ring_n             in     clk_ring     Reset of the channel's clk_ring state
rst_cross_dsp_n        in     clk_dsp      Reset of the clk_dsp ends of crossings
rst_cross_ring_n       in     clk_ring     Reset of the clk_ring ends of crossings
in_tdata[47:0]         in     clk_dsp      Input pair
in_tvalid              in     clk_dsp      Input pair is valid
out_tdata[47:0]        out    clk_dsp      Output pair
out_tvalid             out    clk_dsp      Output pair is valid
pn_cos0, pn_sin0       in     clk_dsp      Rotation of sample 0, 12 bits each
pn_cos1, pn_sin1       in     clk_dsp      Rotation of sample 1, 12 bits each
prof_index[7:0]        in     clk_dsp      Profile to load
prof_load              in     clk_dsp      Load request
ring_in_data[7:0]      in     clk_ring     Ring byte from the previous node
ring_in_valid          in     clk_ring     Ring byte is valid
ring_out_data[7:0]     out    clk_ring     Ring byte to the next node
ring_out_valid         out    clk_ring     Ring byte is valid
scan_en, test_mode     in     \-           Test controls
scan_in[3:0]           in     \-           Chains 0 to 2 on clk_dsp, chain 3 on clk_ring
scan_out[3:0]          out    \-           Chain outputs
=====================  =====  ===========  =========================================

The four resets are active low and synchronous to the clock named. The top
drives ``rst_cross_dsp_n`` and ``rst_cross_ring_n`` low while either raw
reset is low.

Top-level scan port ``scan_in[4*c + j]`` drives chain j of ``u_channel_c``
(c = 0 to 7, j = 0 to 3), and ``scan_out`` likewise. Bits 32 to 34 are the
top's own clk_dsp chains and bit 35 its clk_ring chain.

Latency and throughput
----------------------

Every channel takes and delivers one pair every cycle, so the block carries
16 samples per clk_dsp cycle, 16 GS/s at 1.0 GHz.

==========================================  ======  ========================
Path                                        Cycles  Registers
==========================================  ======  ========================
``s_axis<n>`` to partition ``in_tdata``     3       I1, I2, I3
Partition, ``in_tdata`` to ``out_tdata``    12      P1 to P12 (13 at TAPS = 3)
Partition ``out_tdata`` to ``dac<n>``       3       O1, O2, O3
Total at delay 0                            18      19 at TAPS = 3
==========================================  ======  ========================

A pair presented at ``s_axis<n>`` in cycle c, with delay 0, appears at
``dac<n>`` in cycle c + 18. The latency is the same for all eight channels.
A delay of D samples adds D/2 cycles to the data when D is even; an odd D
is described under `Delay line`_.

Partition pipeline
~~~~~~~~~~~~~~~~~~

=========  ============================================================
Register   Contents
=========  ============================================================
P1         Input port register, the pair taken this cycle
P2 to P4   Delay line; P4 is its output
P5 to P8   Filter; P8 holds the 14-bit filter outputs
P9 to P11  Rotator; P11 holds the 12-bit rotated samples
P12        Output register, drives ``out_tdata`` and ``out_tvalid``
=========  ============================================================

At TAPS = 3 the filter takes P5 to P9 and every later register moves up by
one. Each register stage carries a valid bit beside its data.

Data path
---------

Input
~~~~~

Let EN be the channel's clk_dsp copy of its ENABLE bit (see `Register
transfers between clocks`_). At each edge:

* If EN was 1 before the edge, P1 takes ``{v, v ? in_tdata : 0}`` with
  ``v = in_tvalid``, and the word is appended to the channel's *history*.
* If EN was 0 before the edge, P1 takes the zero word with valid 0, and the
  history is emptied.

A pair with ``tvalid`` low therefore enters the delay line as two zero
samples. During reset EN is 0.

Delay line
~~~~~~~~~~

Let DELAY be the channel's clk_dsp copy of its DELAY register, D its value,
and d = floor(D / 2). Let ``h(L)`` be the history word taken L edges ago
(L = 0 is the newest), or the zero word with valid 0 where the history holds
fewer than L + 1 words.

P4 after edge x is computed from the history and D as they stood after edge
x - 3:

* D even: P4 = ``h(d)``, with its valid bit.
* D odd: P4 sample 1 = sample 0 of ``h(d)``. P4 sample 0 and the valid bit
  come from sample 1 of ``h(e+1)``, where e = floor(D / 2) for the D that
  stood one edge earlier, after edge x - 4. The line reads one memory word
  per cycle and takes the older word from the previous cycle's read, so in
  the one cycle after a change of d the older word follows the old d. While
  d is steady, e = d.

Marker rule: an output pair is valid when the word that supplies its sample
0 was valid. A marker (a valid pair, or a gap of invalid pairs) is delayed
by ceil(D/2) cycles. A stream of N valid pairs leaves the delay line as N
valid pairs at every D. At odd D, the first sample of the stream is carried
in the pair before the first valid one, and the last valid pair carries a
zero sample 1 if the stream is followed by a gap.

After the channel is enabled or leaves reset, the line emits zero words with
valid 0 until it holds the words that D reads. Words written before the last
disable or reset are never read as valid, whatever the memory holds.

A change of DELAY needs no care from software: from the edges that the rule
above gives, the line follows the new D. ENABLE comes from ring frames, so
it changes at most once in four clk_ring cycles, and a disable always lasts
longer than the three-edge depth of the line.

Filter
~~~~~~

Four real FIRs of TAPS taps each act on the output of the delay line. Let
``x[n]`` be the sample sequence out of P4, two samples per cycle, sample 0
of each pair first, and let A be the active coefficient set. For each
sample n:

.. code-block:: text

   si[n] = sum over t < TAPS of  hII[t] * I[n-t] + hQI[t] * Q[n-t]
   sq[n] = sum over t < TAPS of  hIQ[t] * I[n-t] + hQQ[t] * Q[n-t]
   fi[n] = sat(rnd(si[n], 14), 14)
   fq[n] = sat(rnd(sq[n], 14), 14)

For P8 after edge x + 4, the samples come from P4 after edges x and x - 1,
and the coefficients from A after edge x. All taps of one output pair use
one coefficient set. Samples from P4 are used whatever their valid bit, so
the zero words that the delay line emits while filling are real zeros.

Rotator
~~~~~~~

P9 after edge y + 1 is computed from P8 after edge y and the partition's
angle register after edge y, which holds ``pn_cos0``, ``pn_sin0``,
``pn_cos1`` and ``pn_sin1`` as sampled at edge y. Sample k of the pair
(k = 0, 1) is rotated by ``(c, s) = (pn_cos<k>, pn_sin<k>)``:

.. code-block:: text

   ri = fi * c - fq * s
   rq = fi * s + fq * c
   I  = max(floor, sat(rnd(ri, 11), 12))
   Q  = max(floor, sat(rnd(rq, 11), 12))

The rotated pair is in P11 after edge y + 3. The floor depends on the
release:

=======  =====  ====================
Release  floor  Rotator output range
=======  =====  ====================
1.0      -2048  -2048 to +2047
1.1      -2047  -2047 to +2047
=======  =====  ====================

From release 1.1 no output sample of a channel is -2048, so the chip's DAC
lane can negate Q for the inverted spectrum in 12 bits. Note that the
angle at zero phase is (2047, 6), not (2048, 0), so a lone input of -2048
at zero phase already rounds to -2047 in release 1.0; it takes an input
such as (-2048, 171) to reach -2048 there.

Output
~~~~~~

P12 after an edge is P11's pair and valid bit if EN was 1 before the edge
and P11's valid bit is 1; otherwise it is the zero word with valid 0. The
output data is therefore zero in every cycle in which ``out_tvalid`` is 0.

From release 2.2 the channel can deliver offset binary samples. Let FMTD be
the channel's clk_dsp copy of its FMT bit. When P12 takes a valid pair, bits
11, 23, 35 and 47 of the word are inverted if FMTD was 1 before the edge, so
each of the four samples reads as offset binary (0 gives 0x800, -2047 gives
0x001, +2047 gives 0xFFF). A word with valid 0 stays zero whatever FMTD is,
because the DAC lane takes data only with valid. With the rotator's floor at
-2047, no valid sample is ever 0x000 in offset binary. Before release 2.2
the samples are always two's complement.

A CTRL write whose transfer copies at edge d3 (see `Register transfers
between clocks`_) changes EN and FMTD together at d3. P12 after edge d3 + 1
is the first word that the new FMTD formats.

While EN is 0, the valid bits of P2 to P11 are cleared at every edge, so no
pair taken before a disable is ever delivered as valid after the channel is
enabled again. The output register and the valid bits run on the free
clock; the rest of the data path stops 16 cycles after EN falls, once it
holds only zeros.

Profiles
--------

Coefficient formats
~~~~~~~~~~~~~~~~~~~

A profile is one 128-bit word. At TAPS = 2 it holds eight 16-bit
coefficients, each a two's-complement value in units of 2**-14:

========  ======  ======  ======  ======  ======  ======  ======  ======
Bits      15:0    31:16   47:32   63:48   79:64   95:80   111:96  127:112
========  ======  ======  ======  ======  ======  ======  ======  ======
Coeff     hII[0]  hII[1]  hQI[0]  hQI[1]  hIQ[0]  hIQ[1]  hQQ[0]  hQQ[1]
========  ======  ======  ======  ======  ======  ======  ======  ======

At TAPS = 3 it holds twelve 10-bit coefficients in units of 2**-8, in bits
10i+9:10i for i = 0 to 11, in the order hII[0..2], hQI[0..2], hIQ[0..2],
hQQ[0..2]. Bits 127:120 are unused. A 10-bit coefficient c enters the
filter as the 16-bit value c * 64.

hQI is the path from the Q input to the I output, and so on.

Load and swap
~~~~~~~~~~~~~

``prof_strobe`` in cycle c, with ``prof_mask`` bit n set, sends a load of
profile ``prof_index`` to channel n. The strobe passes three registers at
the top, like the samples, so channel n sees ``prof_load`` with the pair
that was at ``s_axis<n>`` in cycle c.

In the partition, L1 is the port register of ``prof_load`` and
``prof_index``. A load at the port is *accepted* into L1 if the clk_dsp
domain is not in reset and L1 did not hold an accepted load before the
edge. Strobes at least two cycles apart are therefore all accepted, and a
strobe in the cycle right after an accepted one is ignored by that channel.
This is the least strobe spacing.

For a load accepted into L1 at edge e: the memory is read at edge e + 1, the
shadow set takes the word at edge e + 2, and the active sets of both phases
take the shadow set at edge e + 3. At delay 0, the pair that came with the
strobe is the first pair filtered with the new profile, so the DAC pairs
from cycle c + 18 on use it on every masked channel at once, whatever the
channel's delay.

An empty mask loads nothing. A full mask loads all eight channels in the
same cycle. After reset the shadow and active sets are zero, so a channel
outputs zeros until its first load.

Profile writes
~~~~~~~~~~~~~~

Software fills a channel's write buffer (PROF_ADDR and PROF_DATA0 to 15)
over the ring and writes COMMIT. The commit sends the buffer to the clk_dsp
side, which copies it into a holding register (see `Register transfers
between clocks`_) and writes it into the memory at the first edge at which
L1 holds no accepted load. The memory has one port. With loads at the least
spacing, a write waits at most one cycle. The acknowledge is sent at the
write's edge, and the ring node stays BUSY until it returns.

A profile write is atomic: a load reads either the whole old word or the
whole new one. It reads the new word if the write's edge comes before the
load's read edge (e + 1 above), and the old one otherwise.

Phase-noise generator
---------------------

The generator is in the top and serves all channels, since the chip has one
LO. Its settings are the clk_dsp copies of the ring master's registers:
OFF (32 bits), K (4 bits, 1 to 15), G (3 bits) and NE (noise enable).

Noise sources
~~~~~~~~~~~~~

Eight Fibonacci LFSRs produce twelve new bits each per cycle. LFSR j of
length N and tap M follows ``b[t] = b[t-N] xor b[t-M]``:

===  ==  ==
j    N   M
===  ==  ==
0    31  28
1    33  20
2    35  33
3    39  35
4    41  38
5    47  42
6    49  40
7    52  49
===  ==  ==

The state is ``s[i] = b[t-1-i]`` for i = 0 to N-1, so s[0] is the newest
bit. At each edge the twelve new bits are ``b[t+k] = s[N-1-k] xor
s[M-1-k]`` for k = 0 to 11, the word ``w`` has ``w[k] = b[t+k]`` and is
read as a 12-bit two's-complement value, and the new state is ``s'[i] =
w[11-i]`` for i < 12 and ``s'[i] = s[i-12]`` otherwise. After reset every
state bit is 1. Each word is centred by taking ``2w + 1``, which has a mean
of exactly zero. LFSRs 0 to 3 feed sample 0, LFSRs 4 to 7 sample 1.

Register transfers
~~~~~~~~~~~~~~~~~~

At every edge, with all right-hand sides taken before the edge and ``w_j``
the word that LFSR j produces at that edge:

.. code-block:: text

   NA'  = NE ? sum(2*w_j + 1, j = 0..3) : 0          16 bits
   NB'  = NE ? sum(2*w_j + 1, j = 4..7) : 0          16 bits
   XA'  = NA << G ;  XB' = NB << G                   23 bits
   U'   = XA - rnd(XA, K) + XB                       24 bits
   XA3' = XA
   Y'   = Y - (Y >>> (K-1)) + (Y >>> 2K) + U         40 bits, wraps
   YA'  = Y - rnd(Y, K) + XA3                        40 bits, wraps
   DA'  = OFF + rnd(YA, 8)                           32 bits, modulo 2**32
   DB'  = OFF + rnd(Y, 8)                            32 bits, modulo 2**32
   DS'  = DA + DB ;  DA6' = DA                       32 bits, modulo 2**32
   ACC' = ACC + DS                                   32 bits, modulo 2**32
   TH0' = ACC ;  TH1' = ACC + DA6                    32 bits, modulo 2**32

Y is the look-ahead form of the first-order shaping filter with pole p = 1
- 2**-K per sample. Its loop holds ``p**2 = 1 - 2**(1-K) + 2**-2K`` exactly,
and U holds ``p * XA + XB``, so the two outputs of a cycle are ``YA = p *
y_prev + XA`` and ``Y = p * YA + XB``. The floors of the two shifted loop
terms have opposite signs, so they add no mean, and the feed-forward terms
round to nearest. The bound on Y is ``|U| * 2**(K-1)`` plus rounding, which
fits 40 bits at every setting. The accumulator advances by both samples'
phase in one cycle: TH0 is the phase of sample 0 and TH1 that of sample 1,
in units of 2**-32 of a turn.

After reset every register above is zero, apart from the LFSRs.

Phase to amplitude
~~~~~~~~~~~~~~~~~~

``T[k] = floor(2047 * sin(pi/2 * (k + 0.5) / 256) + 0.5)`` for k = 0 to
255 is a quarter-wave table, with T[0] = 6 and T[255] = 2047. For a phase
TH, ``q = TH[31:30]`` and ``i = TH[29:22]``:

===  ==========  ==========
q    cos         sin
===  ==========  ==========
0    T[255-i]    T[i]
1    -T[i]       T[255-i]
2    -T[255-i]   -T[i]
3    T[i]        -T[255-i]
===  ==========  ==========

The results are 12-bit two's-complement values between -2047 and 2047. Two
register stages convert TH0 and TH1 into (cos0, sin0) and (cos1, sin1):
the first holds the table values and q, the second the signed results, so
the signed results after edge e come from TH0 and TH1 after edge e - 2.

Broadcast
~~~~~~~~~

The signed results pass three registers (B1, B2, B3) on their way to every
channel, the same number for each, and then the partition's angle register.
The angle register after edge e therefore holds the generator's signed
results from after edge e - 4, and TH0 and TH1 from after edge e - 6.

Register ring
-------------

Frames
~~~~~~

The host talks to nine nodes over an 8-bit ring on clk_ring. Node 0 is the
ring master in the top, and nodes 1 to 8 are channels 0 to 7. A frame is
four consecutive bytes with ``ring_in_valid`` high:

====  ========  ==============================================
Byte  Name      Contents
====  ========  ==============================================
0     Header    bit 7 RD (1 read, 0 write), bit 4 DONE, bits 3:0 HOP; bits 6:5 pass unchanged
1     Address   Register address in the node
2     Data      Write data; for a read, replaced by the register's value
3     Status    Sent as 0; bit 0 ACK and bit 1 REFUSED set by the target
====  ========  ==============================================

Each node counts valid bytes modulo four, and clears its count in any cycle
with valid low, so frames may follow each other back to back. A node that
receives a header with DONE = 0 and HOP = 0 is the frame's target, and
forwards the header with DONE = 1. A node that receives DONE = 0 and HOP >
0 forwards HOP - 1. A header with DONE = 1 passes unchanged. A host
addresses node k with HOP = k. A frame with HOP above 8 comes back with
DONE = 0 and ACK = 0.

The target acts when the data byte passes it: a read replaces the data
byte with the register's value before that edge, and a write updates the
register at that edge. It sets ACK in the status byte, and REFUSED if it
refused a write. Reads of addresses that are not listed return 0, and
writes to them or to read-only registers are ignored without REFUSED.

``ring_out_data`` is zero in every cycle in which ``ring_out_valid`` is 0.
Each node is one clk_ring register stage. A byte at ``ring_in`` in cycle r
leaves ``ring_out`` in cycle r + 10: one stage in node 0, eight in the
channels, and the top's output register. During a ring reset nothing is
taken and ``ring_out_valid`` is 0.

Ring master registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ======  =====  ==========================================
Address  Name      Access  Reset  Function
=======  ========  ======  =====  ==========================================
0x00     FREQ0     RW      0x00   OFF bits 7:0
0x01     FREQ1     RW      0x00   OFF bits 15:8
0x02     FREQ2     RW      0x00   OFF bits 23:16
0x03     FREQ3     RW      0x00   OFF bits 31:24; a write sends the settings
0x04     SHAPE     RW      0x01   K in bits 3:0; a write whose bits 3:0 are 0 stores 1; sends the settings
0x05     GAIN      RW      0x00   G in bits 2:0; sends the settings
0x06     NOISE     RW      0x00   NE in bit 0; sends the settings
0x07     STATUS    R       \-     bit 1 DSPRST, bit 2 XFER
0x08     REVISION  R       0x22   Metal revision, from release 2.2: major in bits 7:4, minor in bits 3:0
=======  ========  ======  =====  ==========================================

Bits that a register does not hold read as 0. Writes to FREQ0 to FREQ2
only stage the new offset, so that the 32-bit offset changes in one step
when FREQ3 is written.

REVISION reads 0x22 in releases 2.2 and 2.3. In releases 1.0 to 2.1 address
0x08 is not listed and reads 0, so software tells the releases apart by
reading it. A write to REVISION is ignored without REFUSED, as for STATUS.
Addresses 0x09 to 0xFF stay unlisted and read 0 (0x10 and 0x18 included).

Channel node registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===========  ======  =====  ====================================
Address        Name         Access  Reset  Function
=============  ===========  ======  =====  ====================================
0x00           DELAY        RW      0x00   Delay D in samples, 0 to 255; sends the settings
0x01           CTRL         RW      0x00   bit 0 ENABLE, bit 1 FMT (from release 2.2); sends the settings
0x02           PROF_ADDR    RW      0x00   Profile to write; refused while BUSY
0x03           COMMIT       W       \-     Any write commits the buffer; refused while BUSY or DSPRST; reads 0
0x04           STATUS       R       \-     bit 0 BUSY, bit 1 DSPRST, bit 2 XFER
0x10 to 0x1F   PROF_DATA0   RW      0x00   Byte i of the profile word, bits 8i+7:8i; refused while BUSY
               to 15
=============  ===========  ======  =====  ====================================

STATUS bits:

* BUSY: a committed profile write has not been acknowledged. It is set by
  COMMIT and cleared only by the acknowledge or a ring reset.
* DSPRST: shows the node's clk_ring cross reset. A read whose data byte
  passes the node at edge x returns 1 for e + 4 <= x < R at a channel and
  e + 3 <= x < R at node 0, where R is the crossing's first edge out of
  reset (e' + 5 and e' + 4, with e and e' as in `Reset chain`_).
* XFER: a settings transfer is in flight or pending.

* FMT (release 2.2): 1 selects offset binary output samples, 0 two's
  complement (see `Output`_). Before release 2.2 bit 1 of CTRL is not held,
  reads 0, and a write of it is ignored.

Reads return the clk_ring registers, so a read during a transfer returns
the new value.

Register transfers between clocks
---------------------------------

Each node keeps its settings in clk_ring registers, and the clk_dsp logic
uses copies. Three transfers cross from clk_ring to clk_dsp: the channel
settings (DELAY, ENABLE and, from release 2.2, FMT), the channel's profile write (PROF_ADDR and the
128-bit buffer), and the master's settings (OFF, K, G, NE). Each has a
request toggle REQ in clk_ring and an acknowledge toggle ACK in clk_dsp.
The data stays in the clk_ring registers. The clk_dsp side copies it three
clk_dsp edges after REQ toggles. The transfer at the end of a crossing's
reset toggles REQ at the crossing's first clk_ring edge out of reset, while
the clk_dsp end is still in reset, so S1 first takes it at the third clk_dsp
edge after that edge and the copy is taken at the fifth. Either copy comes
before the next clk_ring edge could change the data, so a transfer needs
clk_dsp to run at least five times as fast as clk_ring. The functional mode
runs it ten times as fast. The profile buffer is also held by BUSY, which
refuses writes to it until the acknowledge.

A transfer that starts at clk_ring edge r:

1. REQ toggles at edge r.
2. The clk_dsp end has a two-register synchronizer S1, S2 and a third
   register S3. At clk_dsp edges d1 < d2 < d3, the first three after r, S1
   takes REQ at d1, S2 takes S1 at d2, and at d3 S3 takes S2. The copy is
   taken at d3, because S2 and S3 differed before it.
3. Settings: ACK takes S2 at d3, as S3 does. Profile write: the holding register is
   loaded at d3, the memory write follows as described under `Profile
   writes`_, and ACK toggles at the write's edge.
4. The clk_ring end synchronizes ACK through two registers. The transfer is
   complete at the edge at which the second of them takes REQ's value. XFER
   and BUSY read 0 from the next edge, and a pending transfer starts at that
   edge.

The two ends are reset in order, so that neither takes the other's reset
for a handshake. A flag UP is 0 while the clk_ring end is in reset and 1
from its first edge out of reset. Two clk_dsp registers synchronize it, and
the clk_dsp end (S1 to S3 and ACK) is in reset while the second of them is
0. REQ is cleared one clk_ring edge after UP falls, when the clk_dsp end is
already in reset. After either raw reset the clk_dsp end therefore enters
and leaves reset two or three clk_dsp edges after the clk_ring end. Were
the clk_dsp end reset first, its cleared ACK could complete a transfer that
never happened; were REQ cleared while the clk_dsp end runs, it would take
a transfer that nobody made.

The copy is therefore in use from edge d3, about three clk_dsp cycles after
the write's data byte passed the node. A settings write starts a transfer at
its edge. If a transfer is already in flight, the write sets a pending flag
instead, and a new transfer starts at the first edge that finds the current
one complete. At 1.0 GHz and 100 MHz a transfer completes within three clk_ring
cycles, before the next frame's data byte can arrive.

Resets
------

Reset chain
~~~~~~~~~~~

The top synchronizes each raw reset into its own clock, and the logical AND
of the two raw resets into both clocks. Each synchronizer has two registers,
followed by one distribution register for each destination (each channel and
the top's own logic). A channel registers each reset input once more at its
boundary.

=====================  ==========  ============================================
Reset                  Clock       Clears
=====================  ==========  ============================================
rst_dsp_n              clk_dsp     Data path, coefficients, EN, FMTD and DELAY copies, generator and its settings copy, input, output and strobe pipelines
rst_ring_n             clk_ring    Every ring register, frame counters, BUSY and pending flags
cross, clk_dsp end     clk_dsp     The pending write of the profile holding register
cross, clk_ring end    clk_ring    REQ, ACK synchronizers, XFER, and through UP the clk_dsp end's S1 to S3 and ACK
=====================  ==========  ============================================

If edge e is the first clock edge to sample a raw reset low, the top's
registers hold their reset values from edge e + 3 on and a channel's from
edge e + 4 on. Release counts the same way: if edge e' is the first to sample
the raw reset high, the top's registers hold reset values up to edge e' + 3
and compute from edge e' + 4, and a channel's compute from edge e' + 5. The
cross resets follow the same count in their own clocks.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A clk_dsp reset alone clears the data path, the generator and all clk_dsp
copies, so every channel is disabled and outputs zeros with valid 0. The
ring registers keep their values. When the reset ends, each node starts a
settings transfer at the first clk_ring edge at which its crossing is out of
reset, so the clk_dsp copies again agree with what the ring reads back. A
channel that was enabled is enabled again and refills its delay line. A
channel whose BUSY bit was set sends its profile write again, so a committed
write survives a clk_dsp reset, and a write that was never committed never
reaches the memory. The profile memory keeps its contents, but the active
and shadow sets are zero until the next load.
FMT behaves as ENABLE does: FMTD is 0 from the reset on, FMT keeps its
value, and the transfer at the reset's end brings FMTD back to FMT, so a
channel that was enabled with FMT = 1 resumes in offset binary.

A clk_ring reset alone returns every ring register to its reset value,
clears BUSY and any transfer in flight, and abandons a profile write that
has not reached the memory. When it ends, each node sends its settings,
which are now the reset values, so every channel is disabled and the
generator returns to its defaults. The clk_dsp logic runs on until then.
FMT returns to 0 with the other ring registers, while FMTD keeps its value
and valid words keep their format until that transfer copies FMT = 0.

Both resets together clear everything above.

While its domain is in reset, no port takes anything: sample inputs and
strobes are ignored during a clk_dsp reset, and ring bytes during a clk_ring
reset. Ring frames to a channel whose clk_dsp side is in reset are served:
settings writes are stored and sent when the reset ends, COMMIT is refused,
and STATUS shows DSPRST.

Minimum length
~~~~~~~~~~~~~~

Each raw reset must stay low for at least 8 clk_ring cycles (80 ns). That
covers the synchronizer, distribution and boundary registers of the slower
clock (four edges) with room for the clk_dsp side, whose deepest pipeline
is 18 cycles and whose gates open while the reset is active.

Test
----

``test_mode`` is 1 in every test mode and holds the enables of both memories
low. ``scan_en`` is the shift enable of every scan flop and the test enable
of every clock gate. In functional use both are 0. Each chain holds flops of
one clock only.
