Lynchet-BAQ design review
=========================

The plan was reviewed before design work, and again after its fixes changed the architecture. Each review worked
concrete cases through the plan and kept only faults it could show with a failing case. The design in the
specification carries every fix below. A test named ``+test=NAME`` is a run of the top-level testbench. Every run
named here passes on the frozen RTL of commit a3ddfa8 under ``signoff run --only lock,design,bench`` at both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - With ``dl_ready`` low, R = 200 and equal demands, a lane's free buffer space falls 256, 201, 146, 91, 36. A
       budget taken from the free space then goes negative (507 in 9 bits), and the next tile overwrites a tile not
       yet sent, which still leaves with a good CRC. With aligned lanes at R = 1,000 the last lane served has no room
       even with ``dl_ready`` high.
     - Credits on the coded stream (256 after reset). The coder stalls without credit and is still closed at its
       window end. Budgets no longer depend on free space. A four-entry tile-end queue per buffer, and a skip when it
       is full.
     - ``+test=backpressure``, ``+test=aligned``
   * - DR-2
     - high
     - A 24-cycle lag of the azimuth write-back puts half of column pair c's writes on the bank being read for c+2,
       first at cycle 32 and 240 times a tile. A 16-cycle lag cannot work, because 12 of a column's 16 outputs need
       line 15.
     - Write-back of column pair c during the reads of c+2, on the line of opposite parity. Two column pairs of
       outputs held in flops. The pass takes 544 cycles plus the pipeline.
     - bank assertion in ``baq_tile_buffer``, active in every run
   * - DR-3
     - high
     - Aligned lanes report in the same cycle. A divider that makes one quotient bit per cycle serves them 8 to 9
       cycles apart, so lane 3 loses 24 or more cycles of a window with 5 to spare and is cut every tile. Radix 2
       alone needs 12 cycles against the 11 allowed.
     - Radix-4 pipelined divider taking a report every cycle, with the register chain stated (lane 0, top 1,
       compute, top 10, lane 11). The fourth of four reports is served within 14 cycles, and the schedule keeps
       those 3 cycles.
     - ``+test=workload`` and ``+test=staggered`` check each header's cycles left (1,462 alone, one less per
       report served ahead). The 11 and 14 cycles at the lane ports were measured in the distributor's unit run only,
       because the testbench cannot reach the lane ports.
   * - DR-4
     - high
     - One layout placed four times has no identity, so a ring write meant for lane 2 lands in lane 0 or in all four.
     - Hop-count addressing. Each node decrements the hop field and answers at zero.
     - ``+test=ring_access``
   * - DR-5
     - medium
     - The rate split leaves out each tile's overhead. At R = 600 and equal demands the lanes are granted 600 words
       but 628 must leave, and the backlog then sets the budgets.
     - Split R - 13n, where 13 words is the largest overhead of a tile sent in segments (lane header and two words
       per segment).
     - ``+test=rate_split``
   * - DR-6
     - medium
     - Shares mix one lane's new demand with the others' older ones. A scene edge that raises every demand from
       1,000 to 4,000 grants about 1.5 R in one period, and after reset the first lane to report gets all of R.
     - Stored demands start equal (512) after reset. The credits, cuts and skips absorb the transient, and the
       specification bounds it.
     - ``+test=step``
   * - DR-7
     - medium
     - A ring read cannot wait for the core, because the ring has no ready and every node forwards each cycle. A
       read followed two ring cycles later by another frame loses one of them. A 16-bit register written a byte at a
       time can be applied half written (0x0FF to 0x100 gives 0 for one tile).
     - Status is copied into the ring domain continuously, so reads never wait. A multi-byte register takes effect
       when its highest byte is written.
     - ``+test=ring_access`` (back-to-back frames, a rate change across a report)
   * - DR-8
     - medium
     - A ring reset in the middle of a configuration transfer can let the core take a changing word, and the core
       cannot keep its last configuration as planned.
     - Ring reset returns the configuration to defaults that are a working operating point, and the core applies
       them at its next tile boundary. The transfer itself is fixed under R2-4.
     - ``+test=ring_reset``
   * - DR-9
     - medium
     - After a core reset the configuration is sent again and lands 14 to 20 core cycles after release, but a tile
       can start in cycle 1 and then runs on reset defaults.
     - A lane ignores samples and tile starts until its configuration has arrived (status bit configured) and
       starts at the next tile start.
     - ``+test=core_reset``
   * - DR-10
     - medium
     - The merger cannot know a tile's length for its header once a buffer holds more than one finished tile.
     - Four-entry tile-end queue per output buffer. Segment lengths come from it.
     - ``+test=backpressure``
   * - DR-11
     - low
     - The pass limit summed 2p - 1 over all subbands, so each empty subband counted -1. Ten empty subbands let the
       other six take 90 passes where 82 fit.
     - Count max(2p - 1, 0), against the cycles actually left when the budget arrives.
     - ``+test=bandlimited``
   * - DR-12
     - low
     - ``CODER_WIDTH`` of 5 to 7 gives a fractional sample interval and tile period and does not map onto words of
       four coefficients.
     - 8 is used and 4 is the only other legal value.
     - none needed, elaboration rejects any other value
   * - DR-13
     - low
     - The planned saturation guard can never fire (exact growth 1.99), so its logic is dead and its branch cannot
       be covered.
     - No saturation logic. The bound is recomputed for the constants as built (2.0138, codes up to 1,035) and the
       model asserts it.
     - model assertion on every case, ``+test=fullscale`` drives the extremes
   * - DR-14
     - low
     - A two-word skid buffer behind a registered ``dl_ready`` and a buffer read latency of 3 to 4 cycles limits the
       merger to about half a word per cycle.
     - Six-word queue, and since R2-3 a two-entry output stage in front of it.
     - ``+test=workload`` measures words per cycle with ``dl_ready`` high
   * - R2-1
     - high
     - Aligned lanes, equal demands, R = 1,032 and ``dl_ready`` high every other cycle. With whole-tile packets the
       fourth lane's buffer stays full until cycle 1,548 and its coder window loses about 950 of 1,454 cycles (about
       180 even with ``dl_ready`` always high).
     - The merger sends segments of up to 64 words, round robin between lanes, and the split reserves 13 words per
       tile.
     - ``+test=aligned`` (R = 1,032 with ``dl_ready`` toggling every cycle, no tile lost or cut)
   * - R2-2
     - high
     - A tile cut at its window end while the lane has no credit cannot send its ``cs_last`` word, and the lane can
       hang.
     - One credit is always kept for the closing word, and a tile starts its header only with at least 6 credits.
     - ``+test=backpressure`` and ``+test=early`` (cut and dropped tiles, credit starvation)
   * - R2-3
     - high
     - With a registered ``dl_ready``, a ready that drops for one cycle loses one word and repeats another.
     - Two-entry output stage at the east edge, popped by the unregistered ``dl_ready``. Only the flow control back
       to the queue is registered.
     - ``+test=aligned`` and ``+test=backpressure`` (``dl_ready`` toggling, no word lost or repeated)
   * - R2-4
     - high
     - A reset that clears a transfer's data and request together lets the other domain capture a word that is
       changing or metastable.
     - Transfer data registers have no reset and load only while the handshake is idle. Either reset clears the
       request and acknowledge of both ends.
     - ``+test=ring_reset`` and ``+test=core_reset``. A zero-delay simulation cannot show a word captured while
       it changes, so the structure rests on sign-off's crossing check (passed on the lane's database after its clock tree),
       and the testbench only shows that no word is lost or applied twice.
   * - R2-5
     - medium
     - After a core reset the lanes' synchronizers can release a cycle apart, so the lanes number the same tile
       differently.
     - The tile counter counts every tile start seen with valid, and the top holds every lane's inputs idle for 8
       cycles after its reset ends.
     - ``+test=core_reset`` checks the tile numbers of every lane. RTL simulation releases all lanes' synchronizers
       in the same cycle, so the one-cycle skew itself is not simulated; the hold-off covers it by construction.

The first review also checked these and found them sound: the bank mapping is one to one and free of conflicts for
transpose reads and the coder's paired reads, the 12-bit word holds the worst case, the SRAM read path closes with
capture flops at the pins and an early SRAM clock, the bank column fits the lane outline, lane 3 clears the keep-out,
the downlink bus needs under half the tracks of a 30 um channel, and the IR split adds up to 2.5%.

Changes from layout
-------------------

Layout showed three faults in the plan. Each change went through the same cases as the reviews above.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - L-1
     - high
     - The lane's banks in one column, each pair facing an 80 um channel, send about 300 nets per channel up to
       600 um along it to its east end. Detailed routing stopped at 4,128 violations, most of them Metal2 shorts in
       the channels.
     - The banks stand in two rows along the lane's north and south edges with their pin edges facing the logic,
       the read capture registers in a band in front of each row.
     - run lane-route-3 (runs/lane-route-3.rst), ``make check-floorplan``
   * - L-2
     - medium
     - The demand adds sixteen terms in the cycle after the terms are final. After the clock tree it missed the
       clock by 1.97 ns at the slow corner (run lane-route-3, placement wires).
     - The sum takes two cycles, four partial sums first. The demand reaches ``vr_valid`` one cycle later, and
       every later step of the lane schedule moves by one cycle.
     - every testbench run checks ``cycles_left`` (1,462 alone) in each header, and ``+test=early`` still puts a
       tile start in the cycle in which a budget reaches lane 0
   * - L-3
     - high
     - The top's output buffer banks fill 417 um of the 460 um spine, two of them facing each other in front of the
       upper lanes' ports. A trial global route overflowed by 923, all at the upper pair and its 22 um gaps.
     - The spine is 1,000 um wide with two rows of two banks, the lower row flipped with its pins up at the spine's
       foot and the upper row just above the upper lanes' stream ports with its pins down, so the path from lane to
       buffer to merger to downlink crosses no bank. The die is 4,017 x 3,451 um on the routed lane.
     - global route without overflow at the top (runs/top-floorplan-2.rst), ``make check-floorplan``

Compact top
-----------

The plan for a narrower top spine was reviewed in the same way before its layout. The review also covered a lane with
fewer registers, which was then taken out of this change. Its findings on the lane (targets counted against the
freeze netlist instead of today's synthesis, mutant margin under a locked testbench, field widths that the bench
never exercises, and idle-cycle comparison of data buses) stand for that later work and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - C-1
     - low
     - A 555 um spine met a 560 um spine target but gave a 3,572 x 3,451 um die (12.33 mm2), over the 12.3 mm2
       die target.
     - The spine is at most 540 um and the die at most 12.3 mm2. The floorplan stands the four banks in one column,
       two beside each pair of stream ports, with no bank facing another's pins within 300 um and none level with a
       lane's demand, budget or clock ports. The die is 3,557.28 x 3,451.14 um (12.28 mm2).
     - ``make check-floorplan`` (outline, spine, bank column, facing banks, bank ports, pin sides), seen failing on
       tests/cases/floorplan_bad/top.def; global route without overflow (runs/top-floorplan-3.rst)
   * - C-2
     - low
     - Flat mission setup had 1 ps at ``scan_out[2]`` in release 1.0, and a rebuilt clock tree can take it away.
     - The lockup latches at the ends of the top's ``clk`` chains take their clock from the ungated tree about
       0.4 ns ahead of the mean arrival at the top's port registers, no longer from their chain's last flop, which
       had clocked the latch of ``scan_out[2]`` through a clone of a gated branch. Flat mission setup at
       ``scan_out[2]`` went from +0.017 to +0.262 ns (flat-14, runs/top-route-24.rst).
     - ``make flat``; sign-off's port skew check with the latches among the port registers
   * - C-3
     - medium
     - The compact top's tree clocked three downlink port registers 0.63 ns ahead of the port registers' mean, over
       sign-off's 0.5 ns, and the half-cycle scan link from lane 2 to lane 3 came out of routing with 13 ps once the
       tree changed, because a lane's scan output drove a long link at one size.
     - Port registers more than 0.35 ns from the mean move to an ungated tree net within 300 um nearer it, judged on
       clock wires estimated at Metal4's RC; the routed ECO puts a buf_4 at every lane scan output. Port skew 0.365 ns,
       top setup +0.209 ns (top-route-27).
     - ``signoff`` clocks and slack; ``make flat``

