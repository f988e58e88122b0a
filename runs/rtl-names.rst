Register names for the RTL proof (rtl-names)
=============================================

The sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On the lane of
lane-route-4 it proved all 60 outputs and the 872 bank inputs, but 1,645 of 6,468 registers' next states stayed
unproved: 2,194 RTL registers and 1,741 netlist registers found no partner, and one register's reset differed.

Each variant below is the frozen RTL (commit a3ddfa8) synthesized with a changed ``flow/common/synth.tcl``, read
into a database without placement, and judged by ``signoff run signoff/baq_lane.toml --only rtl`` with its own
``--out``. The netlists have no scan, so the scan ports are not compared. Nothing else of the flow ran on them.

.. list-table::
   :header-rows: 1

   * - variant
     - synthesis
     - flip-flops
     - cell area (um2)
     - RTL / netlist registers without partner
     - registers differing or unmatched
     - undecided
     - resets differing
   * - lane-route-4's
     - arrays read as flat vectors (``--no-implicit-memories``)
     - 7,892
     - 1,027,070
     - 2,194 / 1,741
     - 1,645
     - 223
     - 1
   * - B
     - arrays read as memories and mapped by Yosys's synthesis script
     - 7,891
     - 1,021,087
     - 530 / 137
     - 2,986
     - 65
     - 1
   * - C
     - arrays mapped to flip-flops right after reading
     - 7,892
     - 1,024,971
     - 329 / 28
     - 2,717
     - 61
     - 1
   * - D
     - C, flip-flops kept from merging (``keep``)
     - 8,183
     - 1,045,075
     - 12 / 0
     - 41
     - 99
     - 1
   * - E
     - D, coarse script with ``wreduce -keepdc``
     - 8,195
     - 1,044,179
     - 0 / 0
     - 0
     - 102, failing "with differences elsewhere"
     - 1
   * - F
     - E without the early mapping of arrays
     - 8,088
     - 1,038,925
     - 289 / 92
     - 1,771
     - 101
     - 1
   * - G
     - E with ``-keepdc`` on every optimization
     - 8,195
     - 1,074,533
     - 0 / 0
     - 0
     - 94, failing "with differences elsewhere"
     - 1

What the variants showed:

- Read as flat vectors, a register array's bits lose their word index (``alpha_last[37]`` against the RTL's
  ``alpha_last[2][5]``).
- Yosys merges equal flip-flops, for example two chains' copies of one pipeline tag, and keeps either name.
- Its width reduction drops flip-flops that repeat a sign bit (``quadrature_value[15:12]``), which the RTL keeps.
- Variant E leaves every register matched. It is the flow's synthesis from commit 0d062e8 on, at 303 more
  flip-flops and 1.7% more cell area than lane-route-4's netlist.

Still open with E: the reset of ``u_range_lift.u_level2.prepare_stream[1]``. Its upper bit is the constant 1 for
port 1 (the port's stream is ``{1'b1, low1_late_stream}``), and synthesis drives it as a constant instead of a
register. The RTL register and the constant differ only before the first clock edge. A hand-edited netlist that kept
that bit as a flip-flop with no load changed nothing (the same counts), so the cause is not proved. While that item
fails, the 102 undecided registers are reported as errors rather than left to the random runs.
