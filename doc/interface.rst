Lynchet-BAQ interface
=====================

Lynchet-BAQ is seen from outside through ``baq_top``: four front-end sample ports on the west edge, one 32-bit coded
stream on the east edge, the register ring and the test ports on the south edge. Inside, each of the four
``baq_lane`` instances talks to the top through its own east-edge ports. This note gives what is seen at each of those
ports and registers, cycle by cycle where it matters. Formats of the words themselves (lane header, segment header,
CRC, ring frame, register map) and the coding rules are in the Lynchet-BAQ specification, and are not repeated here.

Conventions
-----------

- A cycle is one period of the port's clock. "Cycle t" is the cycle in which a value is present at the port, and it
  is captured by the receiving register at the rising edge that ends cycle t.
- Every lane port and every top port that meets a lane is registered on both sides. No output depends
  combinationally on an input of the same block.
- A reset "ends" at the first rising edge of the domain's clock at which the reset pin is sampled high (edge E1 for
  ``clk``, R1 for ``ring_clk``). The two-flop synchronizer then releases the logic after E2 (R2), so the first edge at
  which the logic captures anything is E3 (R3). With ``test_mode`` = 1 the synchronizers are bypassed and the logic
  leaves reset with the pin.
- In the functional mode (``func``) ``scan_en`` and ``test_mode`` are 0 and held constant.

Ports of baq_top
----------------

Input and output delays are relative to the port's clock. Every top port is driven by ``sg13g2_buf_4`` and loaded
with 20 fF in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 10 20 37

   * - port
     - width
     - dir
     - clock
     - timing budget
     - meaning
   * - ``clk``
     - 1
     - in
     - clock pin
     - 7.142 ns period
     - core clock
   * - ``ring_clk``
     - 1
     - in
     - clock pin
     - 40 ns period
     - ring clock, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - none (synchronized)
     - core reset, active low, for the top and all four lanes
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - none (synchronized)
     - ring reset, active low, for the top and all four lanes
   * - ``fe0_data`` .. ``fe3_data``
     - 16
     - in
     - ``clk``
     - input delay 3.2 ns
     - sample of lane k: I in [15:8], Q in [7:0], two's complement
   * - ``fe0_valid`` .. ``fe3_valid``
     - 1
     - in
     - ``clk``
     - input delay 3.2 ns
     - a sample is present
   * - ``fe0_tile_start`` .. ``fe3_tile_start``
     - 1
     - in
     - ``clk``
     - input delay 3.2 ns
     - the sample is the first of a tile (read only with valid)
   * - ``dl_data``
     - 32
     - out
     - ``clk``
     - output delay 2.9 ns
     - downlink word (segment header, payload or trailer)
   * - ``dl_valid``
     - 1
     - out
     - ``clk``
     - output delay 2.9 ns
     - ``dl_data`` holds a word
   * - ``dl_ready``
     - 1
     - in
     - ``clk``
     - input delay 2.9 ns
     - the downlink formatter takes the word in this cycle
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - input delay 20 ns
     - ring byte into the top
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - input delay 20 ns
     - ``ring_in_data`` holds a byte
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - output delay 20 ns
     - ring byte out of the top
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - output delay 20 ns
     - ``ring_out_data`` holds a byte
   * - ``scan_en``
     - 1
     - in
     - static / shift
     - 30% of the period (func), 12 ns (shift)
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - 30% of the period (func), 12 ns (shift)
     - bypasses the reset synchronizers
   * - ``scan_in[3:0]``
     - 4
     - in
     - shift
     - 12 ns at 40 ns (shift)
     - chain inputs, chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
   * - ``scan_out[3:0]``
     - 4
     - out
     - shift
     - 12 ns at 40 ns (shift)
     - chain outputs

In the shift mode both clocks run at 25 MHz from the tester and every port has 12 ns of input and output delay.

Ports of baq_lane
-----------------

All lane ports are on the east edge, and the same budgets hold for all four instances. The budgets are the delay
allowed outside the lane, counted from the mean clock arrival at the registers. They were set first from estimates
(4.4 ns on every ``clk`` port, 16 ns on the ring) and rebudgeted once from flat timing with extracted parasitics
(flat-8). For each group of ports the budget lies halfway between the worst measured need of the top and that of
the lane, so each side keeps half of the spare. The derivation is in the lane's SDC, and the slack of every port in
each instance before and after the rebudget is in runs/rebudget.rst. Hold has a budget of 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 10 20 37

   * - port
     - width
     - dir
     - clock
     - timing budget
     - meaning
   * - ``clk``, ``ring_clk``
     - 1
     - in
     - clock pin
     - as the top
     - core and ring clocks
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - in
     - async
     - none (synchronized in the lane)
     - resets, straight from the top's pins
   * - ``fe_data``
     - 16
     - in
     - ``clk``
     - input delay 4.0 ns
     - sample, as ``fe*_data`` of the top, three cycles later
   * - ``fe_valid``
     - 1
     - in
     - ``clk``
     - input delay 4.0 ns
     - a sample is present
   * - ``fe_tile_start``
     - 1
     - in
     - ``clk``
     - input delay 4.0 ns
     - first sample of a tile
   * - ``cs_data``
     - 32
     - out
     - ``clk``
     - output delay 3.8 ns
     - coded stream word (lane header or payload)
   * - ``cs_valid``
     - 1
     - out
     - ``clk``
     - output delay 3.8 ns
     - ``cs_data`` holds a word, never high in two consecutive cycles
   * - ``cs_last``
     - 1
     - out
     - ``clk``
     - output delay 3.8 ns
     - the word is the last word of a tile
   * - ``vr_data``
     - 16
     - out
     - ``clk``
     - output delay 3.8 ns
     - demand of the tile whose statistics just closed. The top keeps bits 10:0, which hold every possible demand
   * - ``vr_valid``
     - 1
     - out
     - ``clk``
     - output delay 3.8 ns
     - one-cycle pulse, one per tile that reaches its statistics close
   * - ``bg_words``
     - 9
     - in
     - ``clk``
     - input delay 3.7 ns
     - budget in payload words, 0 to 251 (0 with a skip)
   * - ``bg_skip``
     - 1
     - in
     - ``clk``
     - input delay 3.7 ns
     - drop the tile instead of coding it
   * - ``bg_valid``
     - 1
     - in
     - ``clk``
     - input delay 3.7 ns
     - one-cycle pulse, answers the lane's last report
   * - ``cs_credit``
     - 1
     - in
     - ``clk``
     - input delay 3.7 ns
     - one credit returned per cycle with ``cs_credit`` = 1
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - ``ring_clk``
     - input delay 20 ns
     - ring byte from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - ``ring_clk``
     - output delay 20 ns
     - ring byte to the next node
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static / shift
     - 30% of the period (func), 12 ns (shift)
     - as the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4
     - in, out
     - shift
     - 30% of the period (func), 12 ns (shift)
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``. ``scan_out`` is tied 0 in RTL and stitched by the flow

Lane inputs have a minimum input delay of 0 ns and lane outputs a minimum output delay of 0 ns, so hold is closed
inside each level on its own.

Front-end samples
-----------------

The top passes each ``fe*`` port to its lane through three registers (the port register and two pipeline stages), so
a sample present at ``fe<k>_*`` in cycle t is at the lane's ``fe_*`` ports in cycle t+3 and in the lane's input
register in cycle t+4. All four lanes see the same latency. The rules below are stated at the lane's input register.

- A sample is taken when it enters a tile: an accepted tile start, or a later valid sample up to the 1,024th. An
  ignored sample is not taken. ``fe_tile_start`` is read only with ``fe_valid`` = 1.
- Samples must be at least 16 / ``CODER_WIDTH`` cycles apart (2 at 8, 4 at 4). A valid sample that comes closer than
  that after a taken sample is ignored and counted as an overrun, whatever its ``fe_tile_start``.
- A tile is 1,024 samples. Samples after the 1,024th, before the next tile start, are ignored and not counted.
- A tile's samples arrive line by line: sample i (counting from 0) is range sample i mod 64 of line i / 64.
- A tile start that comes before the current tile has 1,024 samples drops the short tile (counted as dropped). If the
  start is taken, a new tile begins with this sample.
- The lane's tile counter counts every cycle with ``fe_valid`` = 1 and ``fe_tile_start`` = 1 while the lane's core is
  out of reset, with no other condition. Tile starts seen while the lane is not configured or disabled, overrun ones
  and those of tiles later dropped all count. A tile carries the counter value from before its own start, so the first
  tile start after a core reset is tile 0.
- A lane takes a tile start only when it is configured, its enable is 1 and the start is not an overrun. Once
  configured, the lane reads the enable and the demand floor from its core's copy of the configuration at every tile
  start. A lane that is being enabled therefore takes the first tile start after the new value has reached its core.
  Each tile uses the floor in force at its own start.
- There is no back-pressure on samples. The lane keeps up with one sample every 16 / ``CODER_WIDTH`` cycles
  indefinitely.

Coded stream and credits (lane to top)
--------------------------------------

- A word is transferred in every cycle with ``cs_valid`` = 1. There is no ready. ``cs_valid`` is never 1 in two
  consecutive cycles.
- ``cs_last`` = 1 marks the last word of a tile, and is 0 whenever ``cs_valid`` = 0. A tile's words are its five
  header words and then its payload words, and the words of two tiles never interleave.
- The lane spends one credit per word and gets one back for every cycle with ``cs_credit`` = 1 at its port.
  ``cs_credit`` can be 1 in consecutive cycles, at most one credit per cycle.
- Counted at the lane's ports, words sent minus credits received since the core reset is never above 256. The
  testbench checks this in every cycle.
- A credit seen at the port in cycle t can be spent from cycle t+2 on.
- The top returns a credit for each word that its output buffer has read out for the merger, in read order. It
  returns exactly as many credits as it received words, less the words still held.

Demand report and budget
------------------------

- ``vr_valid`` is a one-cycle pulse with the demand on ``vr_data``. A lane reports once per tile that reaches its
  statistics close, and never reports again before the budget for the previous report has returned.
- The top answers every report with exactly one ``bg_valid`` pulse, with ``bg_words`` = grant and ``bg_skip`` = 0,
  or ``bg_words`` = 0 and ``bg_skip`` = 1. ``bg_words`` is never above 251.
- Measured at the lane's ports, ``bg_valid`` comes 10 cycles after ``vr_valid`` when no other report is waiting, and
  one cycle later for each report served ahead of it, so at most 13 cycles with three ahead. The lane's own budget
  register adds one cycle, which gives the 11 and 14 cycles of the specification.
- If the lane abandoned the tile between its report and the budget (its window ended), it discards that budget.

Downlink
--------

- A word is taken in a cycle with ``dl_valid`` = 1 and ``dl_ready`` = 1. ``dl_ready`` may change in any cycle and is
  never registered before it pops the east-edge output stage, so a word is never lost or repeated.
- Once ``dl_valid`` is 1 it stays 1, with ``dl_data`` unchanged, until the word is taken. ``dl_valid`` does not depend
  on ``dl_ready`` in the same cycle.
- With ``dl_ready`` held at 1 the top sends a word every cycle while no lane is writing its output buffer, and fewer
  while lanes write (see Downlink edge in the specification). Gaps (``dl_valid`` = 0) may occur anywhere, also inside a
  segment, and the formatter must not rely on a segment's words being contiguous.
- The words of one segment (header, payload, trailer) are never interleaved with another segment's words. Segments
  of one lane leave in the lane's stream order with their sequence number incrementing by one (mod 16).

Register ring
-------------

- A byte moves on every ``ring_clk`` cycle with ``ring_*_valid`` = 1. There is no ready, and every node forwards
  every byte.
- The top and each lane add three ``ring_clk`` cycles. A byte present at ``ring_in`` of the top in cycle t is in the
  top node's register in cycle t+2, in lane k's node register in cycle t+4+3k, and at ``ring_out`` in cycle t+15. The
  valid pattern is kept.
- A node counts the valid bytes of a frame from the first valid byte after a cycle with valid = 0, or after the
  previous frame's third byte. After a ring reset, the input port passes nothing until it has seen such a boundary
  (see below). A frame that is cut short by valid = 0 has no effect and is forwarded as received (with its header's
  hop already decremented and, at the node with hop 0, answered already set).
- A write updates the register at the edge at which the frame's data byte enters the answering node's register. A
  read returns the register's value at that same edge.
- The transfer time is 8 ``ring_clk`` cycles. A configuration value written into a node reaches the core within that
  time of the node's update, and a status value changed in the core is readable in its node within that time.

Where requests meet
-------------------

These are all the places where two requests can meet on one address or resource, with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - two accesses to one tile-buffer bank in one cycle
     - Never happens. Range lifting writes the other tile's bank pair. The azimuth write-back of column pair c runs
       during the reads of column pair c+2 on the line of opposite parity, so the two land in different banks. The
       coder's two reads of a cycle are column pairs 2m and 2m+1 of one line, in different banks. The azimuth pass and
       the coder of one tile never overlap. An immediate assertion in ``baq_tile_buffer`` fails any simulation in
       which a bank gets two requests in one cycle.
   * - range writes of tile n+2 against the azimuth pass or the coder of tile n (same bank pair)
     - The accepted tile start of tile n+2 ends tile n's window in that cycle. Tile n's azimuth pass, statistics and
       coder present no further request to the pair from the next cycle on, and the first range write of the new tile
       comes later than that.
   * - lane write and merger read on one output buffer in one cycle
     - The read goes to the SRAM and the lane word waits in the four-word write queue, which writes in any cycle
       without a read. The merger starts no read on a buffer whose write queue is full, so the queue never overflows
       and reads return in order with a fixed latency. The merger reads only words whose SRAM write is done, so a read
       never returns a word older than the one written to that address, and the write address never reaches an unread
       word because the lane never holds more than 256 words of credit.
   * - reports of several lanes in one cycle
     - Reports wait in the top's input registers, and each cycle the lowest-numbered waiting lane is served. Reports
       of one cycle are therefore served on consecutive cycles in lane order (lane 0 first), and a report of a lower
       lane that arrives while a higher lane waits goes ahead of it. Every grant uses the stored demands as they stand
       when its report is served, including those of reports served before it.
   * - a report and a new rate or lane mask
     - The report uses the values the top's core holds in the cycle it is served. Reports of one period can therefore
       be served with different rates. The testbench must accept either value for a report that is served within the
       transfer time of the write.
   * - segments of several lanes ready in one cycle
     - Round robin, starting from lane 0 after a core reset and from the lane after the last one served. A lane that
       becomes ready in the cycle of a choice may be served now or in its next turn (the order is free). A ready lane
       waits for at most three segments of other lanes.
   * - a word sent and a credit returned in one cycle
     - The count is unchanged. The send decision uses the count at the start of the cycle.
   * - window end while a word is waiting for credit
     - The tile is cut. With fewer than 2 credits left, the first 32 pending bits go out at once as the closing word,
       on the credit that was kept back for it, and the rest is discarded. The closing word never waits for credit.
   * - two ring frames to one register, back to back
     - Handled in ring order. A read that follows a write returns the written value.
   * - ring frames to registers that the core uses (configuration)
     - Reads and writes go to the ring-domain registers only and never wait for the core. The core receives the
       latest value through the handshake, so a value that is overwritten within the transfer time may never reach the
       core. A multi-byte register reaches the core only as a whole, after its highest byte is written.
   * - ring reads of status registers
     - A read of 0x10 returns byte 0 of the latest copy from the core and freezes every status byte above it from the
       same copy. Reads of 0x11 and above return the frozen bytes, whatever the core did meanwhile, until the next read
       of 0x10.
   * - low byte of a multi-byte configuration register written twice before the high byte
     - The later value is used. A write of the high byte alone uses the low byte last written since the ring reset,
       or the default low byte.
   * - a configuration write across a tile boundary
     - A lane uses the enable and floor that its core holds in the cycle of the tile start, and the distributor the R
       and lane mask that its core holds in the cycle a report is served. The tile or report uses either the complete
       old value or the complete new value, never a mix. A value written into the node at least the transfer time
       before the boundary is used.
   * - ``fe_tile_start`` less than 16 / ``CODER_WIDTH`` cycles after a taken sample
     - Ignored as an overrun, counted in the tile counter and in the overrun counter.

Resets
------

Each reset can come alone, at any time. Neither reset is ever required together with the other.

Asserting ``rst_n`` clears ``dl_valid`` at once, and ``ring_rst_n`` clears ``ring_out_valid``, without waiting for a
clock edge. The chip must reset the downlink formatter and the ring receiver with it, or have them ignore that input
in the cycle in which the reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port group
     - during the reset, and what is lost
     - first cycles after the reset ends
   * - ``fe*`` during a core reset
     - Samples and tile starts are ignored and not counted.
     - Samples captured by the port register at E1 to E9 are dropped and not counted, because the stage after it is held
       for the first eight cycles after the release. A sample captured at E10 is the first that reaches the lanes, by
       which time every lane's synchronizer has released. Each lane counts but ignores tile starts until it is
       configured, 20 to 36 core cycles after the release in RTL simulation, and then starts at the next tile start.
   * - ``dl_*`` during a core reset
     - ``dl_valid`` is 0 and ``dl_ready`` is ignored. A segment on its way out is cut, and its trailer never comes.
     - ``dl_valid`` stays 0 until the first segment is ready. The first segment of every lane has first = 1 and
       sequence number 0.
   * - lane ``cs_*``, ``vr_*``, ``bg_*``, ``cs_credit`` during a core reset
     - All outputs 0, all inputs ignored. Tiles in flight, buffered words, stored demands and credits are lost.
     - Credits are 256 and stored demands 512. Nothing moves until a lane has coded a tile.
   * - ring during a core reset
     - Frames are handled as usual. Configuration writes are kept. FLAGS reads 0, and the status bytes keep the last
       copy.
     - The configuration is sent to the core again, and each node's core becomes configured within the transfer time
       of its release. Status fresh returns to 1 when the first status copy after the release arrives, 4 to 5 ring
       cycles after the release in RTL simulation.
   * - ring during a ring reset
     - ``ring_out_valid`` is 0. Bytes in the ring are lost. Configuration and shadows return to their defaults, and
       status copies and frozen bytes to 0.
     - Bytes captured at R1 and R2 are dropped. Each ring input port keeps sampling ``valid`` through the reset, and
       after the release it takes a frame only if ``valid`` was 0 in the cycle before the frame's first byte. A frame
       that starts in the first cycle after the release is therefore taken, while the rest of a frame that was running
       across the release is dropped whole at that port and never reaches a node. Status reads and FLAGS return 0 until the first status copy arrives, as after a core
       reset. The cores stay configured with their last configuration until the defaults arrive, and apply the defaults
       at their next tile boundary.
   * - ``fe*``, ``dl_*`` and lane ports during a ring reset
     - Unaffected. The core keeps the configuration it last received.
     - Unaffected.

Hand-off views
--------------

``make views`` writes the views of each level to ``build/views/LEVEL/`` from the level's routed database. The
views of ``baq_lane`` are the ones that the top is built on; those of ``baq_top`` are for the chip. ``make handoff``
gathers both levels' views with the flat timing reports in one folder for the chip (Lynchet-BAQ integration notes,
Hand-off).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``LEVEL.gds``
     - The layout, streamed by KLayout with the kit's layer map and the cells' own GDS. The top's GDS holds the
       lanes' layout.
   * - ``LEVEL.lef``
     - Abstract LEF of the block: outline, pins, and obstructions over the whole block on every layer that it uses.
       The top's LEF leaves the payload PLL's corner (400 um square, north-east) free on Metal1 to TopMetal1 and out of
       its footprint (an OVERLAP shape), so the PLL can be placed there. Only the top's TopMetal2 straps cross it.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Liberty timing views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V) corners, each written in a session of its
       own with that corner alone loaded.
   * - ``LEVEL.v``, ``LEVEL.def``
     - Final netlist, with the scan chains, and the routed DEF.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics for each corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of the functional and the shift mode.
   * - ``LEVEL_slow.func.resolved.sdc``, and the same for ``_typ``, ``_fast`` and ``shift``
     - The same constraints with every port budget's reference pin written out, for a timer without the sign-off
       command's ``sdc.tcl``, one file for each mode and corner. ``make handoff`` writes them into the hand-off folder
       only (Lynchet-BAQ integration notes, Resolved constraints).

The Liberty views are written from the functional constraints with the clock trees propagated and without the
constraints' driving cells. Their setup, hold and clock-to-output arcs therefore count from the clock ports and
include the block's own clock insertion delay: the level that places the block balances its clock to that. The scan
enable is left free when they are written, so the views hold the shift paths too. The slow view is written for an
edge of 0.25 ns at every data input, and every view limits each data input to that edge (``max_transition``), so the
level that places the block must drive its inputs at least that fast. The fast and typical views assume ideal edges,
which give the shortest hold paths.
