Lynchet-BAQ specification
=========================

Lynchet-BAQ compresses the four receive channels of an InSAR payload. Each channel has its own lane. A lane takes one
complex 8-bit sample every two cycles, cuts the samples into tiles of 16 lines by 64 range samples, applies a
two-level 9/7 wavelet packet along range and then along azimuth, measures the 16 subbands and bit-plane codes the
tile against a budget. The top splits the downlink rate across the lanes every tile, buffers each lane's coded words,
and merges the four streams into one 32-bit downlink stream of segments with headers and CRC-16. A register ring on its
own clock reaches the top and every lane.

The ports and the outcome of every meeting of requests are given in the Lynchet-BAQ interface note. This document
gives the function, the formats and the physical plan.

Levels, clocks and modes
------------------------

We build the design on IHP SG13G2 as two hardened levels. The lane is one partition, placed four times under a single
constraint set.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - memories
   * - lane
     - ``baq_lane``
     - ``u_lane0`` to ``u_lane3``
     - 47,500
     - four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (tile buffer)
   * - top
     - ``baq_top``
     - one
     - 12,000 of its own
     - four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (output buffers)

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 7.142 ns (140 MHz)
     - setup at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, hold at slow and fast with 0.05 ns
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - asynchronous to ``clk``

The mission mode is ``func``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz from
the tester. Both levels use the same clock and mode names.

``CODER_WIDTH`` is the number of real coefficients the coder handles per cycle. It is 8, and 4 is the only other legal
value, because a bank word holds four real coefficients and the sample interval (16 / ``CODER_WIDTH`` cycles) must be
whole. Elaboration fails for any other value. The tile period is 16,384 / ``CODER_WIDTH`` cycles. Every figure in this
document is for 8, that is 2 cycles per sample and 2,048 cycles per tile.

At 4, a subband pass takes 32 cycles, the second end of tile n's coder window is 4,096 cycles after the accepted start
of tile n+1, the pass limit is min(80, floor(``cycles_left`` / 34)) and the last word comes at most 32q + 13 cycles
after the coder start S. With contiguous input the last sample of tile n is taken in cycle -4, so the steps up to the
coder start keep their lengths and each ends 2 cycles earlier (S in cycle 584, ``cycles_left`` 3,512). The other
cycle figures of the tile schedule are the same.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input sample
     - ``fe_data[15:8]`` = I, ``fe_data[7:0]`` = Q, 8-bit two's complement integers
   * - lifting datapath
     - signed 16 bits, four fraction bits (Q.4). Range input x enters as 16x. Azimuth input (a Q.2 code) enters as 4
       times the code.
   * - stored coefficient
     - signed 12 bits, two fraction bits (Q.2), value = code / 4
   * - lifting constant
     - integer k, value k / 1024
   * - sum of squares of a subband
     - unsigned 27 bits, in units of 1/16 (squares of Q.2 codes)
   * - demand
     - unsigned 16 bits
   * - budget
     - payload words, 0 to 251 (9 bits)

Wavelet packet
--------------

Range and azimuth use the same arithmetic. The constants come from the lifting factorization of the 9/7 filter whose
taps are listed in "An Efficient Hardware Architecture for Multimedia Encryption and Authentication using the Discrete
Wavelet Transform" (Table I). Each is rounded to an integer over 1024 that is a short sum of signed powers of two, so
every product is a few shifted adds.

.. list-table::
   :header-rows: 1

   * - step
     - exact
     - k
     - sum of powers of two
     - value
     - error
   * - alpha
     - -1.586134342
     - -1632
     - -2 + 2^-1 - 2^-3 + 2^-5
     - -1.59375
     - -7.62e-3 (-0.48%)
   * - beta
     - -0.052980119
     - -54
     - -2^-4 + 2^-7 + 2^-9
     - -0.052734375
     - +2.46e-4 (+0.46%)
   * - gamma
     - 0.882911076
     - 904
     - 1 - 2^-3 + 2^-7
     - 0.8828125
     - -9.86e-5 (-0.011%)
   * - delta
     - 0.443506852
     - 454
     - 2^-1 - 2^-4 + 2^-7 - 2^-9
     - 0.443359375
     - -1.47e-4 (-0.033%)
   * - zetaL
     - 0.821126 (1 / 1.21784)
     - 840
     - 1 - 2^-2 + 2^-4 + 2^-7
     - 0.8203125
     - -8.13e-4 (-0.099%)
   * - zetaH
     - -0.608980 (1 / -1.64209)
     - -624
     - -2^-1 - 2^-3 + 2^-6
     - -0.609375
     - -3.95e-4 (-0.065%)

We do not use the textbook scaling. With the rounded alpha to delta, the DC gain of the lowpass branch is 1.21784 and
the Nyquist gain of the highpass branch is -1.64209. zetaL and zetaH are the rounded inverses, so the lowpass output
has unit gain at DC and the highpass output gain +1 at Nyquist.

One lifting product is ``P(k, t) = floor((k * t + 512) / 1024)``, where t is the sum of the two neighbours at full
precision and the shift is arithmetic. One level on a line x[0..N-1] (N even, n = N/2, s[i] = x[2i], d[i] = x[2i+1])
runs four steps, each on the values left by the step before:

- ``d[i] += P(alpha, s[i] + s[i+1])`` with s[n] taken as s[n-1]
- ``s[i] += P(beta, d[i-1] + d[i])`` with d[-1] taken as d[0]
- ``d[i] += P(gamma, s[i] + s[i+1])`` with s[n] taken as s[n-1]
- ``s[i] += P(delta, d[i-1] + d[i])`` with d[-1] taken as d[0]

The boundary rule is the whole-sample symmetric extension of x. Level 1 gives, still in Q.4,
``L[i] = floor((840 * s[i] + 512) / 1024)`` and ``H[i] = floor((-624 * d[i] + 512) / 1024)``. Level 2 runs the same
four steps on L (LL from s, LH from d) and on H (HL from s, HH from d), and rounds its outputs straight to Q.2 codes
with ``floor((k_zeta * v + 2048) / 4096)``.

Range uses N = 64 and then 32, giving four bands of 16 samples. Azimuth uses N = 16 and then 8, giving four bands of
4 lines. Band index 0 is LL, 1 LH, 2 HL and 3 HH. Subband s = 4a + r (a the azimuth band, r the range band) holds 4
lines of 16 complex coefficients, 128 real coefficients.

Growth and word sizes
~~~~~~~~~~~~~~~~~~~~~

We recomputed the bounds for the constants as implemented. The two-level packet on a line is linear apart from its
roundings, so we built its matrix for N = 64 and N = 16 with the boundary rule and took the largest sum of absolute
taps over all output rows. The rounding errors were bounded by the same method, with every rounding point as an extra
input of half an LSB.

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
     - limit
   * - sum of absolute taps, one direction (worst band HL, boundaries included)
     - 1.4191 (level 1 alone 1.3935)
     -
   * - range and azimuth together
     - 1.4191 x 1.4191 = 2.0138, so \|c\| <= 257.76 for \|x\| <= 128
     -
   * - rounding error of a final coefficient
     - 4.44 codes (1.84 codes from range, passed through azimuth, plus 1.84 of azimuth's own)
     -
   * - final code
     - 1031.06 + 4.44, so \|code\| <= 1035
     - model asserts 1040, word holds 2047
   * - largest lifting intermediate, range
     - 4.91 x 128 = 628 (Q.4 code 10,048)
     - 32,767
   * - largest lifting intermediate, azimuth
     - 4.91 x 1.4191 x 128 = 891 (Q.4 code 14,260)
     - 32,767
   * - sum of squares of one subband
     - 90.4e6 with rounding (from the largest singular value of a subband operator, 0.408 for LL, over a 16 x 64 tile
       of both components)
     - 2^27 = 134.2e6
   * - top bit plane
     - 10
     - OR of magnitudes holds 11 bits
   * - demand (F = 0)
     - 1 + 16 x 105 = 1,681
     - 1,713 for any 27-bit sum, within the 11 bits the distributor keeps

Every coefficient therefore fits its 12-bit word and every intermediate its 16-bit datapath, for any input. The RTL
has no saturation logic. The model asserts \|code\| <= 1040 on every coefficient and that no Q.4 intermediate leaves
16 bits.

Tile buffer and bank mapping
----------------------------

A tile is 16 lines (l = 0 to 15) of 64 range samples. After range lifting, sample k of range band r sits at column
16r + k, and column pair c is column / 2 (0 to 31). After azimuth lifting, line j of azimuth band a sits at line
4a + j. Tile A uses banks 0 and 1, tile B banks 2 and 3. The pairs alternate on every accepted tile start, and the
first tile after a core reset goes to pair A.

The 48-bit word for line l and column pair c holds ``[11:0]`` I(2c), ``[23:12]`` Q(2c), ``[35:24]`` I(2c+1) and
``[47:36]`` Q(2c+1). It lies in bank ``(l ^ c) & 1`` of the tile's pair, at address ``16 * l + (c >> 1)``. Given the
bank and the address, l and c are recovered (c bit 0 is the bank bit xor l bit 0), so the mapping is one to one over
the 512 words of a pair.

A request presented in cycle t reaches the SRAM pins through the bank multiplexer in the same cycle, and its data is
captured by flops at the SRAM pins and usable in cycle t+2. Range writes are half words (one complex coefficient)
with the bit mask.

The azimuth pass writes the lines of a column pair back in the order 13, 12, 9, 8, 5, 4, 1, 0, 15, 14, 11, 10, 7, 6,
3, 2, so the outputs waiting for their write need only one set of 768 hold bits. The statistics see the lines in this
order.

The mapping keeps every bank to one request per cycle:

- Range lifting writes only the pair being filled, which nothing else uses.
- The azimuth pass reads column pair c+2 line by line while it writes back column pair c. The written line has the
  opposite parity to the line read in the same cycle, so with c and c+2 sharing bit 0, the read goes to bank l0 xor c0
  and the write to bank (not l0) xor c0.
- The coder reads column pairs 2m and 2m+1 of one line in each cycle. Their bit 0 differs, so they sit in different
  banks.
- The azimuth pass and the coder of a tile run one after the other.

An immediate assertion in ``baq_tile_buffer`` fails any simulation in which a bank gets two requests in one cycle.

Lane tile schedule
------------------

The sample rules (spacing, overruns, tile starts and the tile counter) are in the interface note. Tile n is written by
range lifting into pair P(n) while the previous tile is processed in the other pair. When range lifting has done its
last write (``tile_done``), the azimuth pass on P(n) starts. Then the statistics close and the demand goes out on
``vr_data`` and ``vr_valid``, the budget returns on ``bg_words``, ``bg_skip`` and ``bg_valid``, the allocation runs and
the coder codes the tile.

The coder window of tile n ends at the earlier of:

- the cycle in which the lane accepts the tile start of tile n+2, which reuses pair P(n), and
- 2,048 cycles after the accepted tile start of tile n+1.

In normal operation both come in the same cycle. A window that ends while the coder is sending tile n cuts the tile
(see Closing and drops below). A window that ends before tile n's coder has started abandons the tile, which is
counted as dropped. From the cycle after the window ends, nothing of tile n touches pair P(n).

The table gives the schedule as measured in RTL simulation with contiguous input. Cycle 0 is the cycle in which the
tile control accepts the tile start of tile n+1 (one cycle after it is at the lane's ports), so the last sample of tile
n was taken in cycle -2. Events at the lane's ports are given in the cycle they are at the port. The report is alone
at the distributor.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - cycle reached
   * - last sample of tile n taken
     -
     - -2
   * - range lifting flush to ``tile_done`` (twelve half-word writes wait on the last sample), and the azimuth pass
       starts
     - 23
     - 21
   * - azimuth pass, start to done (first read one cycle after the start, last write back 544 cycles after it)
     - 545
     - 566
   * - statistics close, demand at ``vr_valid``
     - 8
     - 574
   * - distributor, budget in the lane's budget register
     - 11
     - 585
   * - allocation, ends with the coder start S
     - 1
     - 586
   * - first header word at ``cs_data``
     - 3
     - 589
   * - first coder read (S+5)
     - 2
     - 591
   * - reads of 80 subband passes of 16 cycles (cycles 591 to 1,870)
     - 1,280
     - 1,871
   * - last word at ``cs_data``, at most
     - 8
     - 1,879
   * - window end, 2,048 cycles after cycle 0
     - 169
     - 2,048

The coder is therefore started 1,462 cycles before the window end, and ``cycles_left`` in the header is 1,462. With
three reports ahead at the distributor the budget arrives 3 cycles later and ``cycles_left`` is 1,459. Either way
``floor(cycles_left / 18)`` is 81, so the pass limit is 80. It would stay 80 down to ``cycles_left`` = 1,440, 19 cycles
below the worst case. Without credit stalls a tile of 80 passes ends at least 167 cycles before its window end. The
testbench checks ``cycles_left`` in every header. With contiguous input it is 1,462, or as low as 1,459 when reports of
other lanes were ahead, and it is 4,095 only for a tile whose successor had not started by its allocation.

The last word comes at most 16q + 13 cycles after the coder start at the lane's port (16q + 12 at the coder's output)
for a tile of q planned passes that is not held up by credits or ended by its budget, as measured in the coder's unit
simulation up to 80 passes. A tile without passes ends with w4 at S+11. Since 16q + 12 <= 18q for q >= 6, a tile
planned within its pass limit (18q <= ``cycles_left``) ends inside its window whenever q >= 6, which covers normal
operation. A tile with fewer passes that is allocated very late can still be cut. The throughput target is one
finished tile per 2,048 cycles per lane.

Statistics, demand and allocation
---------------------------------

During the azimuth write-back, ``baq_subband_stats`` accumulates for each subband s:

- ``sumsq[s]``, the sum of code squared over its 128 real coefficients (27 bits), and
- ``ormag[s]``, the OR of the code magnitudes (11 bits).

The top plane T[s] is the index of the highest set bit of ``ormag[s]`` (0 to 10), or -1 when it is 0. The header
carries ``top[s]`` = T[s] + 1 (0 to 11).

We use a base-2 logarithm with two fraction bits. ``l4(0)`` = 0, and for x > 0 with bit length n,
``l4(x) = 4 * (n - 1) + (((x << 2) >> (n - 1)) & 3)``. For example l4(1) = 0, l4(3) = 6, l4(5) = 9 and
l4(1000) = 39.

The demand is ``1 + sum over s of max(l4(sumsq[s]) - F, 0)``, where F is the demand floor in force at the tile's
own start (default 32).

Given the budget B (payload words, 0 to 251) and the pass limit N, the allocation picks the smallest threshold plane P
in 0 to 11 for which, with ``p[s] = max(0, T[s] - P + 1)``,

- ``4 * sum p[s] <= B``, and
- ``sum max(2 p[s] - 1, 0) <= N``.

P = 11 gives every p[s] = 0 and always fits. ``passes_planned`` is the second sum at the chosen P. Both sums are
tabulated for every P while the demand is on its way. The table is ready 17 cycles after the azimuth pass ends, two
cycles before the earliest budget, so the allocation takes one cycle from the budget's arrival.

The pass limit is ``N = min(80, floor(cycles_left / 18))``, where ``cycles_left`` is the number of cycles from the
allocation's end to the second window end above. While the tile start of tile n+1 has not been taken, that end is not
known and ``cycles_left`` counts as 4,095, which gives N = 80. A tile start taken in the allocation's own cycle counts as
taken. In normal operation N is exactly 80.

Bit-plane coder
---------------

A subband pass covers lines 4a to 4a+3 in order, and in each line m = 4r to 4r+3, one m per cycle (16 cycles per
pass). Each cycle reads the words of column pairs 2m and 2m+1 and takes the eight real coefficients in the order
I(4m), Q(4m), I(4m+1), Q(4m+1), I(4m+2), Q(4m+2), I(4m+3), Q(4m+3), where the index is the column.

The pass order follows "Design and FPGA Implementation of High Speed DWT-IDWT Architecture with Pipelined SPIHT
Architecture for Image Compression" (Section V), where each threshold runs the sorting pass before the refinement
pass and the threshold is halved after both. Nothing else of that coder applies. For plane k = 0, 1, 2 and so on:

- first the significance pass of every subband s with p[s] > k, in ascending s,
- then the refinement pass of the same subbands (none at k = 0).

The bit position is b = T[s] - k. With mag = \|code\| and sign = 1 for a negative code, a coefficient is
significant before plane k when ``(mag >> (b + 1)) != 0``. No significance state is stored.

- In a significance pass, each coefficient not yet significant emits ``(mag >> b) & 1``, followed by its sign bit when
  that bit is 1.
- In a refinement pass, each coefficient already significant emits ``(mag >> b) & 1``.
- Other coefficients emit nothing.

Bits are packed MSB first into 32-bit words (the first bit at bit 31). The coder emits exactly the first 32B bits of
the full bit sequence of all planned passes, cut at the exact bit inside the group of eight where the budget ends. The
running bit count and its compare with the budget form a single-cycle loop. A tile that ends by its budget has B
payload words and no padding. A tile whose planned passes end first has ``ceil(bits / 32)`` payload words, the last
padded with zeros.

Passes follow each other with no turnaround, so a tile of q passes is read in 16q cycles. With the coder started in
cycle S, the five header words are at the lane's ports in cycles S+3, S+5, S+7, S+9 and S+11, and the reads begin in
S+5. A complete payload word is held until a later bit of the tile is known, so that the last word can carry
``cs_last``. This only delays words. When words wait for credit and the packer has no room for a group, the coder
reads again from that group once there is room.

Lane header
~~~~~~~~~~~

Five header words go out before the payload.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - w0
     - 31:16, 15:0
     - tile number, demand
   * - w1
     - 31:23, 22:19, 18:12, 11:0
     - budget B, threshold P, ``passes_planned``, ``cycles_left`` (saturates at 4,095)
   * - w2
     - 31:28 down to 3:0
     - ``top[0]`` to ``top[7]``
   * - w3
     - 31:28 down to 3:0
     - ``top[8]`` to ``top[15]``
   * - w4
     - 31:24, 23:16, 15:0
     - cut counter, dropped counter, zero

The counters in w4 are the lane's status counters as they stand in the cycle w4 is sent. ``cs_last`` marks the last
word of the tile, which is w4 when there is no payload. The number of planes of each subband follows from P and
``top[s]``.

Credits, closing and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane holds 256 credits after a core reset, spends one for each word on ``cs_data`` and gets one back for each
``cs_credit`` pulse.

- A tile starts its header only with at least 6 credits (five header words and a closing word). Otherwise it is
  dropped at once.
- A word that is not the tile's last is sent only while at least 2 credits are left, so one credit is always kept for
  the closing word. Without credit the coder stalls.
- When the window ends while the coder is sending a tile, the tile is cut and the coder takes no further bits. Full
  words already packed still go out as usual while at least 2 credits are left. The closing word, with ``cs_last``,
  then carries the first 32 pending bits padded with zeros (an all-zero word when no bit is pending), and any later
  bits are discarded. With fewer than 2 credits the closing word goes out at once, on the credit kept back for it.
- If the window ends during the header, the header is finished and the closing word follows it. A tile without
  payload (B = 0 or no passes planned) ends with w4 as usual and counts as cut.
- A cut tile's payload is a prefix of the payload the same tile would have had uncut, except its last word, which
  holds a leading part (possibly empty) of the next word's bits and zeros after it.

A tile is counted as dropped, and nothing of it is sent, when

- a tile start, taken or refused because the lane is disabled, comes before it has 1,024 samples,
- it is complete, but a new tile start reuses its pair before its range lifting is done or in the cycle of its
  last range write (``tile_done``),
- its window ends before its coder starts (during the azimuth pass, the report, the wait for the budget or the
  allocation),
- its budget comes with ``bg_skip`` = 1, or
- it has fewer than 6 credits at its coder start.

Lane status counters
~~~~~~~~~~~~~~~~~~~~

All counters are cleared by a core reset and wrap.

.. list-table::
   :header-rows: 1

   * - counter
     - bits
     - counts
   * - tile count
     - 16
     - every tile start seen with valid while the lane's core is out of reset (the next tile number)
   * - coded
     - 8
     - tiles that ended normally, by their budget or their planned passes
   * - cut
     - 8
     - tiles closed by their window end
   * - dropped
     - 8
     - tiles dropped for any reason above
   * - overruns
     - 8
     - valid samples ignored for coming less than 16 / ``CODER_WIDTH`` cycles after a taken sample

Top
---

Input stage
~~~~~~~~~~~

Each ``fe*`` port is registered at the west edge and passes two more pipeline stages on its way to its lane, three in
all, the same for every lane, so a sample at the pins is at the lane's ports 3 cycles later. The second stage is held
at 0 for the first 8 cycles after the top's synchronized core reset releases. Valid and tile start at the lanes
therefore stay 0 for 10 cycles after the release, by which time every lane's own synchronizer has released, and
samples at the pins in the first 7 cycles after the release are lost.

Budget distributor
~~~~~~~~~~~~~~~~~~

``baq_budget_dist`` keeps a stored demand d[i] per lane, 512 after a core reset. It keeps bits 10:0 of ``vr_data``,
which hold every possible demand (see Growth and word sizes). A report waits in the top's input register until it is
served. In each cycle the lowest-numbered waiting lane is served, so reports of one cycle are served on consecutive
cycles in lane order, and a later report of a lower lane goes ahead of a higher lane still waiting. Serving lane i
replaces d[i] with its report (also when the answer is a skip), and then

- ``share = floor(max(R - 13n, 0) * d[i] / S)``, with S the sum of d[j] over the enabled lanes (lane i included) and n
  the number of enabled lanes,
- ``grant = min(share, 251)``,
- or a skip (``bg_skip`` = 1) when lane i is disabled in the lane mask or its output buffer's tile-end queue is full.

The 13 words per lane are the largest per-tile overhead (see Merger). R (12 bits) and the lane mask come from the ring,
and a report uses the values the top's core holds in the cycle it is served. The tile-end queue is looked at 8 cycles
after serving, when the grant is formed. ``bg_words`` is 0 with every skip. The numerator has at most 23 bits, S at
most 13 bits and the quotient at most 12 bits, so a radix-4 divider needs six digit steps. It is pipelined and takes
one report per cycle.

The register chain counts from the lane's demand register (cycle 0) to the top's input register, where a lone report
is served (1), eight compute stages, the top's budget register (10) and the lane's budget register (11). Four reports
of one cycle have their budgets in the lanes' budget registers in cycles 11, 12, 13 and 14.

In steady state (every demand unchanged since the lane's previous report) a period's grants add up to at most
R - 13n. While demands change, each share mixes one lane's new demand with the others' older ones. If every lane's
demand rises by the same factor q, the grants of that period add up to
``(R - 13n)(q/(q+3) + q/(2q+2) + q/(3q+1) + 1/4)``, which is 1.53 (R - 13n) for q = 4 and less than 25/12 (R - 13n)
for any q. No period grants more than 4 x 251 = 1,004 payload words. The excess waits in the output buffers, and the
credits, cuts and skips keep every buffer from overflowing.

Output buffers
~~~~~~~~~~~~~~

``baq_out_buffer`` (one per lane) keeps the lane's words in a 256 x 32 SRAM used as a circular buffer. Lane words (at
most one every other cycle) enter a four-word write queue in flops. Merger reads get the SRAM port first, and a queued
word is written in any cycle without a read. The merger starts no read on a buffer whose write queue is full, so the
queue never overflows, and reads always return in order with a fixed latency. A word counts as buffered from the cycle
after its SRAM write. A tile-end queue of 4 entries holds the position of each buffered ``cs_last`` word, and an entry
leaves when the merger takes the segment that ends its tile. Each word read out returns one ``cs_credit`` pulse to
the lane, so a buffer never holds more than 256 words.

A lane word at ``cs_data`` in cycle c is in the write queue in cycle c+2 and is offered to the merger from c+4 at the
earliest. For a read that the merger decides in cycle t, the SRAM is read in t+1, ``cs_credit`` is at the lane's port
in t+2, the data is captured at the SRAM pins in t+3 and is in the merger's six-word queue in t+4.

Merger
~~~~~~

``baq_merger`` sends segments, never whole tiles. A segment of lane i is up to 64 words of the lane's stream. It
becomes ready when lane i has 64 words buffered or a tile end buffered, and then carries
``min(64, words up to and including the next tile end)``. Lanes with a segment ready are served round robin, one
segment at a time. A segment is a header word, its payload words and a trailer word.

.. list-table::
   :header-rows: 1

   * - bits
     - header field
   * - 31:20
     - sync pattern 0xB5A
   * - 19:18
     - lane
   * - 17
     - first, the segment begins a tile
   * - 16
     - last, the segment ends a tile
   * - 15:12
     - seq, the lane's segment counter mod 16, 0 for the first segment after a core reset
   * - 11:7
     - zero
   * - 6:0
     - length, payload words 1 to 64

The trailer is ``{16'd0, crc[15:0]}``. The CRC is CRC-16/CCITT with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final xor, over the header and payload words, each word as four bytes with the most significant byte
first. Its check value over the ASCII bytes "123456789" is 0x29B1. As an example, the segment with header 0xB5AA3001
(lane 2, first, seq 3, length 1) and payload 0x12345678 has the trailer 0x0000C56D.

A tile of g payload words is 5 + g lane words, sent in ``ceil((5 + g) / 64)`` segments, so its overhead on the
downlink is ``5 + 2 * ceil((5 + g) / 64)``, at most 13 words for g <= 251.

Downlink edge
~~~~~~~~~~~~~

``dl_data`` and ``dl_valid`` come from a two-entry output stage at the east edge, popped by the unregistered
``dl_ready``. Behind it a six-word queue covers the buffer's read latency, and only the flow control from the output
stage back to that queue is registered. With ``dl_ready`` held high, RTL simulation measures 1.000 words per cycle while
no lane is writing its buffer and 0.777 words per cycle while lanes write theirs, because the merger has to leave each
buffer's SRAM port free for its queued writes. Even at the lower rate the downlink carries 1,591 words per tile period,
more than the 1,056 of the largest useful R, 4 x (251 + 13).

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` through the top's port register and node, then lanes 0, 1, 2 and 3,
and back through the top's output register to ``ring_out``. Each lane adds three ring cycles (input port register, node
register, output port register) and the top three, 15 in all.

Frames and addressing
~~~~~~~~~~~~~~~~~~~~~

A frame is three consecutive bytes with valid = 1, and frames may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: ``[7:5]`` hop, ``[4]`` write, ``[3]`` answered, ``[2:0]`` zero (forwarded unchanged)
   * - 1
     - register address
   * - 2
     - write data, or the read data filled in by the answering node

The four lanes are one layout and have no identity pins, so nodes are addressed by hop count. A node that sees
hop = 0 answers: a write updates the register, a read replaces byte 2 with the register value, and the node sets
answered = 1 (for any address). Every node forwards the header with hop decremented mod 8, so no later node matches
again. Hop 0 is the top node, hops 1 to 4 are lanes 0 to 3, and hops 5 to 7 are answered by nobody. A frame leaves
``ring_out`` with hop = (hop - 5) mod 8. For example a read of lane 2's ID enters as 0x60 0x00 0x00 and leaves as
0xC8 0x00 0xB1.

Register map
~~~~~~~~~~~~

Every node register lives in the ring domain. Configuration registers are copied to the core, and status registers
are copies of core counters. Unused addresses read 0, and writes to them and to read-only registers are ignored.
Unused bits of a register (RATE_HI [7:4], LANE_MASK [7:4], CONTROL [7:1]) read back as written and have no effect.

A multi-byte configuration register takes effect when its highest byte is written. Its lower bytes wait in a shadow
until then, and a read returns the value in effect, not the shadow. The shadow keeps its bytes between commits and
returns to the defaults on a ring reset.

A read of 0x10 returns the latest status byte 0 and freezes every status byte above it from the same copy. Reads of
0x11 and above return the frozen bytes until the next read of 0x10, and 0 after a ring reset until then. Software
therefore reads 0x10 first and then the rest of the status block as one consistent set.

Top node (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - source
   * - 0x00
     - ID
     - 0xB0
     - read
     - 0xB0
     - constant
   * - 0x01
     - FLAGS
     - ``[1]`` configured, ``[0]`` status fresh
     - read
     - 0x00
     - ring
   * - 0x04
     - RATE_LO
     - R[7:0], shadowed
     - read, write
     - 0xE8
     - ring, to core
   * - 0x05
     - RATE_HI
     - ``[3:0]`` R[11:8], takes effect
     - read, write
     - 0x03
     - ring, to core
   * - 0x06
     - LANE_MASK
     - ``[3:0]`` lane k enabled in the split
     - read, write
     - 0x0F
     - ring, to core
   * - 0x10
     - SEGMENTS_LO
     - segments sent [7:0], freezes 0x11 to 0x13
     - read
     - 0x00
     - latest copy
   * - 0x11
     - SEGMENTS_HI
     - segments sent [15:8]
     - read
     - 0x00
     - frozen copy
   * - 0x12
     - SKIPS
     - skips granted [7:0]
     - read
     - 0x00
     - frozen copy
   * - 0x13
     - DOWNLINK
     - ``[7:4]`` tile-end queue of lane k full (bit 4 + k), ``[0]`` downlink stalled
     - read
     - 0x00
     - frozen copy

Lane node (hops 1 to 4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - source
   * - 0x00
     - ID
     - 0xB1
     - read
     - 0xB1
     - constant
   * - 0x01
     - FLAGS
     - ``[1]`` configured, ``[0]`` status fresh
     - read
     - 0x00
     - ring
   * - 0x04
     - CONTROL
     - ``[0]`` enable
     - read, write
     - 0x01
     - ring, to core
   * - 0x05
     - FLOOR
     - demand floor F
     - read, write
     - 0x20
     - ring, to core
   * - 0x10
     - TILES_LO
     - tile count [7:0], freezes 0x11 to 0x1A
     - read
     - 0x00
     - latest copy
   * - 0x11
     - TILES_HI
     - tile count [15:8]
     - read
     - 0x00
     - frozen copy
   * - 0x12
     - CODED
     - tiles coded
     - read
     - 0x00
     - frozen copy
   * - 0x13
     - CUT
     - tiles cut
     - read
     - 0x00
     - frozen copy
   * - 0x14
     - DROPPED
     - tiles dropped
     - read
     - 0x00
     - frozen copy
   * - 0x15
     - OVERRUNS
     - overruns
     - read
     - 0x00
     - frozen copy
   * - 0x16
     - DEMAND_LO
     - last demand [7:0]
     - read
     - 0x00
     - frozen copy
   * - 0x17
     - DEMAND_HI
     - last demand [15:8]
     - read
     - 0x00
     - frozen copy
   * - 0x18
     - BUDGET_LO
     - last budget [7:0], taken for a tile waiting for it. A budget that the lane discards leaves it unchanged
     - read
     - 0x00
     - frozen copy
   * - 0x19
     - BUDGET_HI
     - ``[1]`` last was a skip, ``[0]`` last budget [8], taken and kept as in BUDGET_LO
     - read
     - 0x00
     - frozen copy
   * - 0x1A
     - STATE
     - ``[1]`` running, ``[0]`` configured
     - read
     - 0x00
     - frozen copy

Flag and field meanings:

- Status fresh is 0 while either reset is asserted, and after the later release until the first status copy from the
  core has arrived. The status bytes keep their last value through a core reset, and a ring reset clears them.
- Configured is 1 once the node's core has received a configuration since its core reset. It travels with the status
  copy, and FLAGS shows it only while status is fresh, so FLAGS reads 0 during a core reset. In the lane's STATE it is
  part of the frozen copy.
- Running (lane) is set by an accepted tile start and cleared by a tile start that is refused because the lane is
  disabled. It therefore stays 1 after the enable is cleared until the next tile start.
- Downlink stalled is 1 when a word was waiting at the downlink edge (``dl_valid`` = 1) with ``dl_ready`` = 0 in the
  cycle before the status copy was loaded. The tile-end queue flags are likewise sampled when the copy is loaded.
- Segments sent counts segments whose trailer has entered the downlink's output stage. Skips granted counts
  ``bg_skip`` answers. Both clear on a core reset and wrap.

Clock-domain transfers
~~~~~~~~~~~~~~~~~~~~~~

Configuration goes from the ring domain to the core, and status from the core to the ring domain, each through a
toggle handshake that repeats without a pause.

- The source holds the word in a data register that has no reset. It loads it only while the handshake is idle (its
  request equals its synchronized acknowledge) and toggles the request in the same cycle. A flop that is cleared by
  the reset keeps the source from loading during a reset and in its first cycle after.
- The destination captures the data whenever its synchronized request differs from its acknowledge, and then sets the
  acknowledge equal to it.
- Either reset clears the request and acknowledge flops of both ends. Two link reset synchronizers, one in each
  domain, are driven by both resets together and are bypassed in ``test_mode``. With a reset of the source side only,
  a stale acknowledge would let the source reload its word while the destination was capturing it.
- The received word is reset only by its own domain's reset. The core's copy of the configuration returns to the
  defaults on a core reset, and the ring's copy of the status is cleared by a ring reset.

The data register is stable from its load until the destination has answered. A reset never clears it, and after a
reset the destination can capture only after a fresh load, so it never takes a changing word.

Measured in RTL simulation, a configuration transfer loads and toggles on one ring edge, and the core's copy changes
on the third core edge after it. The core's copy follows a write committed in the node within 7.6 to 19.8 core cycles,
and one configuration round trip takes 3 ring cycles. A status transfer is captured on the third ring edge after its
request toggles, and its round trip takes 16 to 17 core cycles.

The core applies configuration at a tile boundary. A lane reads the enable and the floor at every tile start once it
is configured. The enable decides whether that start is accepted, and the floor is kept with the tile, so each tile
uses the floor in force at its own start. The distributor reads R and the lane mask in the cycle it serves a report. A
lane that has not received any configuration since its core reset is not configured and ignores samples and tile
starts, still counting the tile starts. Configured rises one core cycle after the first configuration arrives.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-flop synchronizer (``baq_sync``)
in each level's own domain, the top and each lane separately. In ``test_mode`` the synchronizers are bypassed. No port
takes a transfer while the logic behind it is in reset.

A core reset alone

- clears the lanes, the output buffers, the credits (back to 256), the distributor's stored demands (back to 512), the
  merger and the status counters,
- drops every tile in flight and holds ``dl_valid`` at 0,
- keeps the ring-domain configuration, which is sent again after the release, while the core's copy returns to the
  defaults and every lane stays not configured until the configuration arrives,
- keeps the status bytes in the ring nodes, with FLAGS at 0 until status is fresh again.

A ring reset alone

- clears the ring nodes and holds ``ring_out_valid`` at 0,
- returns the configuration to its defaults (R = 1000, lane mask 0xF, lane enable 1, F = 32), which are a working
  operating point, returns the shadows to the defaults and clears the status copies and frozen bytes,
- leaves the core running and configured with the configuration it last received. The defaults then reach the core
  through the normal transfer and apply at its next tile boundary.

Scan and clock gating
---------------------

The design is fully scanned. Each lane has three chains on ``clk`` and one on ``ring_clk``, and each chain ends on a
lockup latch. The top joins ``scan_in[k]``, chain k of lanes 0 to 3 and its own chain k in series to ``scan_out[k]``,
so the top has four chains and chain 3 runs on ``ring_clk``. Lane ``scan_out`` ports are tied 0 in RTL, and the flow
stitches the chains.

Registers that load together on one enable (the azimuth hold registers, the statistics accumulators, the coder's
subband tables, the output-buffer write queue) are clocked through ``baq_clock_gate`` on ``sg13g2_slgcp_1`` with the
enable on GATE and ``scan_en`` on SCE, so every gate is open during shift. The SRAMs are enabled (``A_MEN``) only in
cycles with an access, with ``A_REN`` set for reads only. BIST inputs and ``A_BIST_CLK`` are tied 0 and ``A_DLY``
is tied 1.

Floorplan and clocking
----------------------

Cells
~~~~~

Cell counts are logic cells, buffers and ties aside, as each level's own synthesis maps them. The figures below are
those of the frozen RTL with the synthesis that built the signed-off layout (lane-route-12 and top-route-16, rebuilt
byte for byte in clean-3 at commit f1ff510).

.. list-table::
   :header-rows: 1

   * - level
     - logic cells at freeze
     - ceiling
     - count
     - run
   * - lane
     - 46,997
     - 32,000
     - 4
     - synthesis of lane-route-12
   * - top, its own logic
     - 9,363
     - 24,000
     - 1
     - synthesis of top-route-16
   * - subsystem
     - 197,351
     -
     -
     - both

.. list-table::
   :header-rows: 1

   * - lane block
     - logic cells at freeze
   * - azimuth lifting
     - 23,745
   * - range lifting
     - 10,010
   * - statistics
     - 6,560
   * - bit-plane coder
     - 2,870
   * - tile buffer, without its SRAMs
     - 1,557
   * - ring node
     - 1,220
   * - tile control
     - 915
   * - lane's own logic
     - 120

The azimuth pass must finish a tile in 545 cycles to leave the coder its window, so it runs 24 lifting step units in
every cycle (16 steps and 8 scalings, with I and Q sharing each unit on alternate cycles). Range lifting needs 6. The
lane is therefore about three times its planned 16,000 cells and well above its ceiling of 32,000. A synthesized
netlist may hold 1.5 times the ceiling (48,000 cells), and the frozen lane uses 97.9% of that.

``CODER_WIDTH`` stays at 8 because only 8 meets the throughput. At 4 the tile period is 4,096 cycles, twice the
2,048 cycles that a lane has for each tile. The lane synthesized once at 4 (``make coder-width-4``, synthesis only)
has 46,511 logic cells against 46,997 at 8. Only the coder shrinks (2,409 cells against 2,870), since the liftings
run at the full sample rate for either width, so the narrower coder would save 1.0% of the lane.

Lane outline
~~~~~~~~~~~~

Under full scan the flow replaces every flop by ``sg13g2_sdfrbpq_1`` (63.50 um2 against 48.99 um2 for
``sg13g2_dfrbpq_1``), and every tied pin gets a tie cell of its own, so the floorplan counts both before it sizes the
core.

.. list-table::
   :header-rows: 1

   * - frozen lane netlist, as the floorplan counts it
     - area (um2)
   * - cells after scan replacement, with a tie cell for each tied pin
     - 887,757
   * - four SRAMs of 596.48 x 118.78
     - 283,400
   * - total at 100%
     - 1,171,157
   * - core at 54%, rounded up to whole rows and sites
     - 2,171,673 (1,473.12 x 1,474.20 um)

The outline is fixed at RTL freeze from 54% utilization of the frozen synthesized netlist. Utilization here is every
cell after scan replacement, a tie cell for each tied pin and the four banks, over the core area, as in the table
above. The core then stands at 53.9% (runs/lane-area.rst). With two rows at the top and the bottom and 7.68 um at each
side the outline is 1,488.48 x 1,489.32 um (2,216,824 um2), and the flow holds it fixed from there on. Sign-off holds
the lane's outline between 2,216,700 and 2,216,900 um2 and its width over its height between 0.95 and 1.05.

Two later changes to synthesis, which keep the RTL's register names and every register loaded with a constant, raised
the same measure to 56.4% on the netlist that the layout was built from (floorplan of lane-route-12), inside the same
outline. The routed fill is a measured figure and is not held to 54%. Placement, repair, the clock tree, hold buffers
and diodes bring the routed lane of lane-route-12 to 1,408,279 um2 of cells and banks, 64.8% of the core.

All lane ports are on the east edge. The four banks stand in two rows along the north and south edges, flush with the
west edge of the core. Tile A's pair (banks 0 and 1) is the north row, unflipped with its pins down, and tile B's pair
(banks 2 and 3) is the south row, flipped (MX) with its pins up, so every bank's pin edge faces the logic. The two
banks of a row are 1,197 um long together and leave about 270 um of rows at the east end. Rows stop two rows (7.56 um)
short of a pin edge, so the banks' Metal2 pins, 0.51 um apart, have room to turn onto their tracks, and the next five
rows in front of each row of banks hold its read capture registers. The rest of the core, about 1,470 x 1,200 um,
holds the logic with nothing in its way. Range lifting, the packer and the ring node are drawn towards the ports by
the placer.

We first placed the banks as the architecture planned, in one column along the west edge as two pairs facing an
80 um channel. Each channel then carried about 300 nets that ran up to 600 um along it to its only open end, and the
lane's first two routing attempts stopped at 4,128 and 27,050 violations, most of them Metal2 shorts in the channels
(runs lane-route-1 and lane-route-2).

Top die
~~~~~~~

The top holds a vertical spine between two columns of lanes. Lanes 0 (north) and 1 (south) form the west column
unflipped, and lanes 2 (south) and 3 (north) form the east column mirrored (MY), so that all lane ports face the spine.
Instances are never rotated.

A lane's coded stream leaves low on its edge, 259 to 396 um above the lane's bottom. The stream ports of the lower
lanes are therefore near the south edge, and those of the upper lanes about 260 um above the channel where the
downlink leaves. The four 256 x 32 output buffer banks (416.64 x 118.78 um) stand in one column down the middle of the
spine, two beside each pair of stream ports, 12 um above or below them (bottom edges from the top's floorplan):

.. list-table::
   :header-rows: 1

   * - bank
     - place in the column
     - pins
     - bottom edge (um)
   * - 1
     - below the lower stream ports, above the lower scan ports
     - up (MX), to the stream ports
     - 147.42
   * - 2
     - above the lower stream ports, below the lower budget ports
     - up (MX), to the spine's middle
     - 427.14
   * - 3
     - below the upper stream ports, above the upper scan ports
     - down (R0), to the spine's middle
     - 1,663.20
   * - 0
     - above the upper stream ports, below the upper budget ports
     - down (R0), to the stream ports
     - 1,942.92

No bank faces another bank's pins at less than the 1,100 um between banks 2 and 3, and none stands level with a
lane's demand, budget or clock ports. Every bank has at least 161 um of open spine in front of its pins for its
buffer's logic and the capture registers of its read data. The middle of the spine, between banks 2 and 3, holds the merger, the distributor and the
downlink stage around the channel where the downlink leaves. Buffers 1 and 0 send their read data past banks 2 and
3, and lanes 2 and 3 send their coded streams past those banks to their pins, about 40 nets each.

The spine is as wide as a bank and a routing lane on each side. About 200 nets run along the spine past each pair of
banks (front-end buses, ring, demand and budget, read data, clock and scan). A 540 um spine leaves 61.7 um beside a
bank, 125 tracks a side on each of Metal2 and Metal4 at 0.48 um, and TopMetal1 crosses the banks, whose LEF
obstructs Metal1 to Metal4 only.

.. list-table::
   :header-rows: 1

   * - direction
     - sum
     - um
   * - width
     - 20 margin + 1,488 lane + 540 spine + 1,488 lane + 20 margin
     - 3,557
   * - height
     - 19 margin + 1,489 lane + 26 channel + 1,489 lane + 27 clearance + 400 keep-out
     - 3,451

The die is 3,557.28 x 3,451.14 um, 12.28 mm2 (release 1.0: 4,017.12 x 3,451.14 um with a 1,000 um spine and the
banks in two rows of two).

The payload PLL's 400 um square keep-out takes the north-east corner (x 3,157 to 3,557, y 3,051 to 3,451). No cell and
no signal wire enters it, and power straps may cross it. The band above lanes 0 and 3 carries the front-end buses from
the west pins to the spine, west of the keep-out.

- The channels between the lanes of a column are 26.46 um (seven rows), within the 30 um limit for a plain channel.
  The spine and the band hold SRAMs or logic and are not plain channels.
- The downlink's 34 pins sit on the east edge opposite the channel between lanes 3 and 2, at 0.84 um pitch. Metal3 has
  63 tracks across the channel, so the bus needs about half of one layer.
- The fe pins are on the west edge in the band. The clock, reset, ring and test pins are on the south edge at 2 um
  pitch, at the spine's foot below bank 1.
- The four lanes see different wires to the distributor and to their buffers. Every lane-to-top path is register to
  register, and the longest one sets the lane's port budget in the interface note.

Layers and power
~~~~~~~~~~~~~~~~

Lane signals use Metal1 to Metal5. The lane grid has Metal5 straps across the SRAMs' Metal4 supply pins and TopMetal1
straps as its supply pins. Top signals go up to TopMetal1 and never over the keep-out, and TopMetal2 straps cover the
whole die (also over the keep-out) and connect to each lane's TopMetal1 pins.

The static IR drop limit of 2.5% per rail is split as 1.0% in the lane and 1.5% in the top, because the drops add.
The top's TopMetal2 straps meet the lane's TopMetal1 pins across the whole lane, so current enters a lane close to
where it is used, and the lane's own drop stays in its short Metal5 and Metal1 runs. The top carries the current of all
four lanes and its own logic from the die edge over up to half the die, so it gets the larger share. The IR runs of
both levels confirm the split.

Clocks and the SRAM read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level has its own ``clk`` tree and a small ``ring_clk`` tree. In the lane, the registers behind each clock gate
are balanced against the ungated registers to within 0.08 ns by buffers in front of the gate, except those of the two
gates below, and the SRAM clock pins are tapped off the tree about 0.5 ns ahead of the register sinks. Every bank's
``A_DOUT`` is captured by flops at its pin edge with no logic before them.

The registers behind two of the statistics' gates sit off the ungated registers on purpose, to move slack between the
statistics' sum, accumulate and update stages, which run one after the other. The lane's clock script takes each
gate's clock from the tree net nearest its offset (``early_gates`` in the lane's setup).

.. list-table::
   :header-rows: 1

   * - gate
     - offset from the ungated registers
     - reason
   * - ``u_subband_stats/u_sum_gate``
     - about 0.60 ns early
     - more slack from the sum registers to the accumulators, taken from the paths into the sum registers
   * - ``u_subband_stats/u_update_gate``
     - about 0.15 ns late
     - more slack from the accumulators to the update registers, taken from the paths out of the update registers

The top's ``clk`` has a placed distribution. A buffer at the pin drives a trunk of ``sg13g2_buf_16`` repeaters, at
most 700 um apart, up the strip west of the banks' column to a centre tap level with the channel between the lane
rows. From there, matched branches run up and down the strip to the height of each pair of lane clock pins and end in
one buffer in front of each pin. A core buffer at the centre tap feeds the spine's taps, one for the registers and
one for the clock gates in each quarter of the spine's height. The band above lane 0 has its own branch and taps. Each distribution buffer has a diode at its input. The tree builder builds only
the trees below the taps, without its own latency balancing. A clock gate whose registers lie in two places more than
300 um apart gets a copy for the far group. Every lane, tap and early gate is then padded by ``buf_4`` in front of it
to one reference, on estimates with the clock wires at Metal4's resistance and capacitance. Each bank's clock pin then
takes the tree net within 600 um whose arrival lies nearest 0.5 ns ahead of the reference.

The reference is the mean arrival of the lanes' own registers of ``clk`` in flat timing at each corner. The top's
port budgets (front end, ``dl_ready``, ``scan_out``) count from it. Every register of the top's ``clk`` is padded
to it on estimates, except the sinks below, which sit off it on purpose.

.. list-table::
   :header-rows: 1

   * - sink
     - offset from the reference
     - reason
   * - SRAM bank clock pins
     - about -0.5 ns
     - earlier read data at the capture flops, and hold margin at the bank inputs
   * - clock gates
     - ahead by their gate and tree, -0.2 to -1.0 ns
     - their registers sit at the reference
   * - ``dl_ready``'s registers (``stalled``, ``dl_valid``, ``spare_valid_q``)
     - about -0.3 ns, at most -0.5 ns
     - ``dl_ready`` has a minimum delay of 0, so the capture must come ahead of the reference by its own hold and
       uncertainty less the input wire
   * - lockup latches of the ``clk`` chains
     - about -0.25 ns
     - more setup margin for the half-cycle scan output

Port budgets count in sign-off from the mean clock arrival at the port registers, and sign-off holds each port
register within 0.5 ns of it.

.. list-table::
   :header-rows: 1

   * - SRAM read path, slow corner
     - ns
   * - clock period
     - 7.142
   * - SRAM clock ahead of the capture clock
     - +0.50
   * - setup uncertainty
     - -0.20
   * - clock to ``A_DOUT`` with a flop load
     - -5.30
   * - 5% OCV on the SRAM delay
     - -0.27
   * - 5% OCV on the clock branches after their common point
     - -0.05
   * - wire to the capture flop
     - -0.05
   * - setup of ``sg13g2_sdfrbpq_1``
     - -0.32
   * - slack
     - 1.45

The early SRAM clock also covers 0.5 ns of the SRAM input hold, which is up to 1.08 ns at the slow corner on
``A_DIN`` and ``A_BM``. The SRAM inputs keep about 5.6 ns of the cycle for the request logic and the bank multiplexer
after their setup of up to 0.85 ns. These figures come from the SRAM's slow-corner library. In the routed lane the
five worst setup paths of the core clock at the slow corner are lifting paths, not SRAM paths (sign-off of
lane-route-4); the SRAM paths themselves were not read out.
