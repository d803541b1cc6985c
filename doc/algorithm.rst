Decoder algorithm
=================

This is the bit-exact definition that the reference model (``model/``) and the
RTL both follow. The transmit side follows the usual LTE chain for PDCCH
(CRC attachment, tail-biting convolutional coding, rate matching). The receive
side is our own choice of saturation, metric and tie rules, and is fixed here
so that the testbench can compare every bit.

Transmit side
-------------

CRC attachment
~~~~~~~~~~~~~~

The payload is a\ :sub:`0` ... a\ :sub:`A-1`, with A from 8 to 64. The parity
p\ :sub:`0` ... p\ :sub:`15` is the CRC-16 with generator
D\ :sup:`16` + D\ :sup:`12` + D\ :sup:`5` + 1, register initialised to zero,
a\ :sub:`0` shifted in first, p\ :sub:`0` the highest-order remainder bit. The
parity is masked with the RNTI, x\ :sub:`0` being its most significant bit:
c\ :sub:`A+j` = p\ :sub:`j` xor x\ :sub:`j`. The codeword input is
c\ :sub:`0` ... c\ :sub:`K-1` with c\ :sub:`i` = a\ :sub:`i` for i < A and
K = A + 16, so K runs from 24 to 80.

Tail-biting encoder
~~~~~~~~~~~~~~~~~~~

The generators are 133, 171 and 165 (octal). Writing generator *g* as seven
bits g[0] ... g[6], g[0] being the most significant, the output of stream *i*
at time *k* is the exclusive or of g\ :sub:`i`\ [j] c\ :sub:`(k-j) mod K` over
j = 0 to 6.

Rate matching
~~~~~~~~~~~~~

Each stream is sub-block interleaved with 32 columns, R = ceil(K/32) rows and
N\ :sub:`D` = 32R - K dummy bits placed first. Element *n* of
[dummy x N\ :sub:`D`, d\ :sub:`0` ... d\ :sub:`K-1`] stands at row n div 32 and
column n mod 32. The columns are read out in the order

  1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
  0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,

each from row 0 down. The three interleaved streams are concatenated into a
circular buffer of 96R entries. The E = 72L transmitted bits
e\ :sub:`0` ... e\ :sub:`E-1` are read from the buffer from entry 0, skipping
dummy entries and wrapping round as often as needed. Without the dummies the
buffer has 3K entries, so e\ :sub:`j` is entry j mod 3K of the pruned buffer.

A candidate at aggregation level L starting at CCE *n* occupies LLRs
72\ *n* to 72\ *n* + 72L - 1 of its carrier, e\ :sub:`j` at LLR 72\ *n* + j.

Soft bits
~~~~~~~~~

An LLR is an 8-bit two's complement value. A positive value means that the bit
is more likely 0.

Receive side
------------

Combining
~~~~~~~~~

Each LLR is first limited to the range -63 to 63. The combined value of pruned
buffer entry *q* starts at 0 and takes every LLR j with j mod 3K = q, in
increasing j, each sum limited to -63 to 63 again. An entry that gets no LLR
stays 0. The combined values are then put back in stream order:
y\ :sub:`i,t` is the combined value of stream *i* at time *t*.

Candidate buffer word
~~~~~~~~~~~~~~~~~~~~~

A buffer half has 32 words. Word *w* holds times w, w + 32 and w + 64 in bits
[20:0], [41:21] and [62:42]. Each 21-bit slot holds y\ :sub:`0,t` in [6:0],
y\ :sub:`1,t` in [13:7] and y\ :sub:`2,t` in [20:14]. Slots for t >= K, and
bit 63, are 0.

Branch metrics
~~~~~~~~~~~~~~

For code bits (b\ :sub:`0`, b\ :sub:`1`, b\ :sub:`2`) at time *t*, the branch
metric is the sum over *i* of +y\ :sub:`i,t` where b\ :sub:`i` = 0 and
-y\ :sub:`i,t` where b\ :sub:`i` = 1, from -189 to 189. A larger metric is
better.

Trellis
~~~~~~~

The state before time *k* is S = (c\ :sub:`k-1`, ..., c\ :sub:`k-6`) as a 6-bit
number with c\ :sub:`k-1` in bit 5. Input *b* leads from S to
S' = {b, S[5:1]}, with code bits computed from *b* in place of
c\ :sub:`k` and S as above. State S' has the predecessors
P0 = {S'[4:0], 0} and P1 = {S'[4:0], 1}.

Path metrics are 12-bit numbers compared modulo 4096: *a* is at least *b* when
(a - b) mod 4096 < 2048. The update is
pm'[S'] = max(pm[P0] + bm(P0, S'[5]), pm[P1] + bm(P1, S'[5])) mod 4096.
On a tie P0 is taken. The decision bit of S' is 1 when P1 is taken.

Schedule
~~~~~~~~

All 64 metrics start at 0. The array runs N = K + 128 steps, step *s* using
the symbols of time t = s mod K. The first K steps (lap one) only acquire the
state. The decisions of steps K to K + 127 are stored, those of step *s* at
survivor address s - K.

Traceback
~~~~~~~~~

Traceback starts from the state with the largest metric after step N - 1, the
lowest-numbered one on a tie. For survivor address *a* from 127 down to 0, the
output bit is S[5], and then S becomes {S[4:0], decision[a][S]}. The bits of
addresses K to 127 are discarded, and the bit of address *a* < K is
ĉ\ :sub:`a`.

CRC check
~~~~~~~~~

The CRC of ĉ\ :sub:`0` ... ĉ\ :sub:`A-1` is computed as on the transmit side,
and exclusive-ored with ĉ\ :sub:`A` ... ĉ\ :sub:`K-1`. The result, with the
first bit as its most significant bit, is compared with the eight RNTIs that
are enabled. A match is a hit, reported with the lowest matching index.

Search spaces
-------------

For a carrier with N\ :sub:`CCE` CCEs, subframe *k* and hashing RNTI *n*,
Y\ :sub:`-1` = *n* and Y\ :sub:`k` = (39827 Y\ :sub:`k-1`) mod 65537. For
aggregation level L, Q = floor(N\ :sub:`CCE` / L), and location *m* starts at
CCE L ((Y + m) mod Q), with Y = 0 for the common space and Y = Y\ :sub:`k` for
the UE-specific space. The locations are:

.. list-table::
   :header-rows: 1

   * - Space
     - L = 1
     - L = 2
     - L = 4
     - L = 8
   * - Common
     -
     -
     - m = 0 to 3
     - m = 0 to 1
   * - UE-specific
     - m = 0 to 5
     - m = 0 to 5
     - m = 0 to 1
     - m = 0 to 1

Each location is decoded at the two sizes of its space, 44 decodes in all. A
level with Q = 0 is not monitored. Decodes with equal first CCE, L and size A
are one decode, reported as common if any of them is in the common space. The
carrier's decode count is the number of distinct monitored decodes.
