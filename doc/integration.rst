Lynchet-BAQ integration notes
=============================

``baq_top`` is handed over as a hard block with its four lanes and four output buffer banks inside. Its views are
listed in the Lynchet-BAQ interface note (Hand-off views), and its ports, budgets and resets are specified there.
These notes give what the chip must provide around the block and what it must still check. Figures name the run
that gave them.

Hand-off
--------

``make handoff`` gathers what the chip receives in ``build/handoff/``, from the signed-off databases of both levels,
and writes ``MANIFEST.txt`` there with the commit and the size and SHA-256 of every file. The manifest script fails
when a listed file is missing or empty (``make handoff-bad`` shows it). Nothing in the folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``baq_top/baq_top.gds``
     - Layout of the block, with the four lanes' layout and the output buffer banks' cells inside.
   * - ``baq_top/baq_top.lef``
     - Abstract of the block: outline, pins, obstructions, and the payload PLL's corner left open.
   * - ``baq_top/baq_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views at the slow (1.08 V, 125 C), typical and fast corners, each written in a session with that corner
       alone loaded.
   * - ``baq_top/baq_top.v``, ``baq_top/baq_top.def``
     - Final netlist with the scan chains (the lanes as instances of ``baq_lane``) and the routed DEF.
   * - ``baq_top/baq_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics of the top's own nets at each corner.
   * - ``baq_top/baq_top.func.sdc``, ``baq_top/baq_top.shift.sdc``
     - The top's constraints in the mission and the shift mode.
   * - ``baq_top/baq_top_slow.func.resolved.sdc``, and the same for ``_typ``, ``_fast`` and ``shift``
     - The same constraints resolved for a timer without the sign-off command's ``sdc.tcl``, one file for each mode
       and corner (Resolved constraints).
   * - ``baq_lane/...``
     - The same set for the lane, which the top's netlist and GDS use four times. ``baq_lane.func.sdc`` and
       ``baq_lane.shift.sdc``, with their resolved files, are the single lane constraint set for all four instances,
       with the port budgets and their derivation written in the file.
   * - ``flat/paths_MODE_CORNER_max.rpt``, ``_min.rpt``
     - Flat timing of the top with its four lanes (both final netlists and all parasitics) in ``func`` and ``shift``
       at the slow and fast corners: the 20 worst setup paths (``max``) or hold paths (``min``) of each path group,
       with their slack and the clocks expanded.
   * - ``flat/ports_MODE_CORNER.tsv``
     - Setup and hold slack at every lane port of each of the four instances, from the same runs.

The interface note (Hand-off views) describes how the views were written.

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The port budgets of the delivered SDCs count from the mean clock arrival at the registers. Each SDC sources the
sign-off command's ``sdc.tcl`` (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` returns ``-clock CLOCK
-reference_pin PIN`` for the register clock pin nearest that mean on the layout being timed. A timer without that file
can't read these SDCs, so ``make handoff`` also writes each of them resolved. Nothing is sourced in a resolved SDC, and
every ``set_input_delay`` and ``set_output_delay`` gives its clock, reference pin and ports as plain values:

.. code-block:: tcl

   set_input_delay -clock clk -reference_pin [get_pins {u_input_stage/g_lane[1].u_lane_gate.GATE$_DFF_PN0_/CLK}] -max 3.2 [get_ports {fe*_data[*] fe*_valid fe*_tile_start}]

The comments and exceptions of the source SDC are kept, each with its reason. The blocks on ``flow_shift_paths`` are
resolved as sign-off reads the SDC, without that variable, so the mission mode holds ``scan_en`` at 0 and the flow's
own exceptions for the shift paths are left out. Where the source SDC sources ``sdc.tcl``, the resolved one sets every
clock propagated, as ``at_mean_arrival`` does once the trees are built. The port and pin lists that the source keeps
in Tcl variables are written out on each command.

The chosen pin differs between the slow, typical and fast corners at both levels, so there is one resolved SDC for
each level, mode and corner, named ``LEVEL_CORNER.MODE.resolved.sdc``. Both modes choose the same pins. A timer must
read the file of the corner that it times. The slow corner's pins at the fast corner moved the lane's mission setup
slack by 9.3 ps (resolved-sdc-1 in the run records).

The resolved SDCs were written in two steps:

- ``scripts/reference_pins.tcl`` runs in OpenROAD, one session for each level, mode and corner, as sign-off reads one
  corner a session. It loads the level's final database, the kit's and the banks' Liberty for that corner (at the top
  also the lane's own view) and the level's parasitics at that corner, declares the trees built, reads the level's
  SDC and prints the pin that ``at_mean_arrival`` chose for each clock.
- ``scripts/resolve_sdc.py`` writes the resolved SDCs from the source SDC's text and those pins. It writes one file
  for all corners where the three corners agree on every pin, and one file a corner where they don't.

``scripts/check_resolved_sdc.py``, which ``make handoff`` runs next, times each level's delivered netlist and
parasitics in each mode at the slow and the fast corner, with only the kit's and the banks' Liberty (at the top also
the delivered lane view). It reads the resolved SDC in OpenSTA alone and the source SDC in OpenROAD with the LEF, as
sign-off reads it. Their worst setup and hold slack must agree within 1 ps. The check fails on a missing file, a
warning or an error while an SDC is read, a slack that is not a number, and a resolved SDC that still holds a
``source`` line or ``at_mean_arrival``. ``make handoff-sdc-bad`` raises the lane's sample input budget from 4.0 to
6.0 ns in a copy of its resolved SDC and must see the check fail. On the layouts of release 1.1 the two readings gave
the same slack to the last digit in all eight cases (clean-5), as on release 1.0's (resolved-sdc-1) and on
top-route-33 with lane-route-19.

The check also prints the slack of the source SDC read in OpenSTA alone, which binds nothing. OpenSTA alone counts
the clock pins of the banks and, at the top, of the four lanes among the registers, because ``sdc.tcl`` can leave
blocks out of the mean only inside OpenROAD. It therefore chose other pins at both levels, and the top's worst setup
slack moved by up to 1.7 ps (top-route-33; 15.7 ps in clean-5 and 18 ps on release 1.0's top). A chip that reads the source SDCs with ``sdc.tcl`` in another
timer can see slack that far from sign-off's. The resolved SDCs carry sign-off's pins.

The lane's resolved SDCs name pins of the lane's netlist (``baq_lane.v``), relative to the lane, so they stay the one
constraint set for all four instances, like the source SDCs. Their budgets apply at the lane's pins. The top's flat
timing (``make flat``, scripts/flat_timing.tcl) doesn't use those budgets. It times the real paths through the top and
its four lanes flat with the top's SDC, and applies the lane SDC's crossing sections, from the first transfer section
to the end of the file, under ``current_instance`` for each of ``u_lane0`` to ``u_lane3``. Those sections name no
reference pin. With the resolved lane SDC in place of the source, the flat run in the mission mode at the slow corner
gave the same reports byte for byte (resolved-sdc-1).

What the chip provides
~~~~~~~~~~~~~~~~~~~~~~

- The keep-out. The payload PLL's 400 um corner at the north-east stays free of the block below TopMetal2, and the
  PLL must not use TopMetal2 (Outline and pins).
- The supply at the die edge. The block's TopMetal2 straps can be fed only where they reach the west and east edges
  (Power).
- Density and metal fill at chip level over the block's whole area (Checks left to the chip).
- Input drive within the views' edge limit, and an antenna diode at each input pin (Inputs and outputs).
- ``test_mode`` and ``scan_en`` held at 0 in the mission mode. The block buffers ``test_mode`` inside, with an
  ``sg13g2_buf_8`` beside each lane's pin, so its own pin presents 9.8 fF (slow view) against 148 fF at a lane's pin.
- Scan shift at 25 MHz on both clocks. The chains hold 11,619, 11,617, 11,622 and 1,182 flops (top-route-33), so a
  full load takes 11,622 shift cycles, 465 us.

Known limits of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

- Power. The block's figure (407 mW at the typical corner) takes the lanes' and the banks' power from their views, so
  it is an estimate.
- SRAM banks. Their timing comes from the kit's Liberty models and their layout from the kit's GDS. DRC treated them
  as black boxes at both levels.
- Constraints. The resolved SDCs hold the reference pins of the layouts that they were written from, one file a
  corner, and must be written again for any other layout or extraction (``make handoff`` does). They were checked against
  OpenROAD's reading of the source SDCs at the slow and the fast corner, and the typical corner's files were not
  timed. The Liberty views already hold the budgets' effect, so timing the block through its views needs no SDC.
- Antenna. The LEF carries no antenna figures.
- Fill. The GDS holds no metal or active fill, and density was checked at neither level.

Outline and pins
----------------

The block is 3,557.28 x 3,451.14 um (release 1.0: 4,017.12 x 3,451.14 um). The pin sides below hold for the block as
delivered (R0). Every signal pin is a
1 um long stub on the die edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``fe0`` to ``fe3`` (data, valid, tile start)
     - west
     - Metal3
     - y 3,095 to 3,380
   * - ``dl_data``, ``dl_valid``, ``dl_ready``
     - east
     - Metal3
     - y 1,507 to 1,536
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ring, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 1,747 to 1,810, at about 1.9 um pitch
   * - ``VDD``, ``VSS``
     - whole die
     - TopMetal2
     - horizontal straps, 4 um wide, one pair every 60 um

The payload PLL's corner is the 400 um square at the north-east (x 3,157.28 to 3,557.28, y 3,051.14 to 3,451.14).
It holds no cell and no wire of the block below TopMetal2. The block's LEF leaves it free on Metal1 to TopMetal1 and
out of its footprint, so the PLL can be placed there. The block's TopMetal2 straps cross it, so the PLL must not use
TopMetal2.

Power
-----

The block's supply pins are its TopMetal2 straps. Inside, they feed each lane's TopMetal1 pins, the top's own
TopMetal1 straps and the banks' Metal5 straps. The static IR drop figures, 0.149% at the top and 0.146% in a lane
(top-route-33 and lane-route-19), assume that every strap is held at the supply over its whole length. The drop in the
chip's own connection to the straps comes on top of them. The requirement's 2.5% per rail is already shared out as
1.0% for a lane and 1.5% for the top, so any drop in that connection must be agreed with the chip. TopMetal2 is the
kit's highest metal, so the chip can reach the straps only from its own TopMetal2 at the block's west and east edges.
``make ir-endfed`` judges that case: scripts/strap_ends.tcl puts a feed point 1 um inside each end of every strap that
reaches the west or east die edge (118 on VDD, 117 on VSS; the pieces of the two VDD straps that the PLL keep-out cuts are fed at
their outer ends only), and sign-off's IR check runs with those points as its sources. On top-route-33 the drop was 0.674% on VDD
and 0.659% on VSS (top-route-27: 0.684% and 0.626%; release 1.0's wider top: 0.676% and 0.655%), within the top's 1.5% (the chip's own drop up to the
block's edge still comes on top). A hand
estimate before it, with no mesh below the straps, had given about 0.9% more than the ideal case; the TopMetal1 straps
and the lanes' pins share the current between the straps, so the simulated figure is lower. Inside each lane, the
lane's own sign-off holds its TopMetal1 pins ideal; at the top they are fed only at the top's vias where its TopMetal2
straps of the same net cross them, every 60 um. Fed so, each of the four instances drops at most 0.148% on VDD and
0.108% on VSS, against 0.146% with ideal pins (``make ir-endfed`` on top-route-33 with lane-route-19).

The block draws about 407 mW at the typical corner on the sustained workload, 389 mW of it in the lanes and the
top's banks (sign-off of top-route-33, with the lanes' and banks' own figures, an estimate).

Clocks
------

``clk`` runs at 140 MHz (7.142 ns) and ``ring_clk`` at 25 MHz, asynchronous to it. The block contains its own clock
trees, and the port budgets count from the mean arrival of each clock at the block's registers. The figures below are
extracted, without derate.

.. list-table::
   :header-rows: 1

   * - from the block's pin to
     - release 1.1, slow / fast (ns)
     - delivered layout, slow / fast (ns)
   * - the lanes' clock pins
     - 2.93 to 3.41 / not recorded
     - 1.43 to 1.45 / 0.61 to 0.63
   * - the registers of ``clk`` (the lanes' mean, the reference of the port budgets)
     - not recorded
     - 3.35 / 1.47
   * - the top's own registers of ``clk``, mean
     - 5.64 / 2.51
     - 3.38 / 1.43
   * - the top's registers of ``ring_clk``, mean
     - 1.84 / not recorded
     - 1.54 / 0.68

Release 1.1's figures are top-route-27's. The delivered layout is top-route-33 with lane-route-19 (flat clock report
on the flow's corner extractions). The chip's tree must deliver ``clk`` to the block's pin that much earlier than to
its own registers that talk to the block. The Liberty views carry these delays in their arcs, so a chip that times
the block through its views sees them without extra constraints.

Inputs and outputs
------------------

The block was closed with ``sg13g2_buf_4`` driving each input and 20 fF on each output. Its Liberty views limit every
data input to a 0.25 ns edge, and the slow view's setup times hold for edges up to that limit. The front-end
inputs must arrive within 3.2 ns of the clock, ``dl_ready`` within 2.9 ns, and ``dl_data`` and ``dl_valid`` leave
2.9 ns of the cycle to the chip (doc/interface.rst, Ports of baq_top).

The LEF carries no antenna figures. Inside the block every net into a lane has a diode beside the lane's pin, for the
same reason. The chip should put an ``sg13g2_antennanp`` beside each input pin of the block.

Test
----

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0. For scan shift both clocks run at 25 MHz from
the tester. The four chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 2 are clocked by ``clk`` and
chain 3 by ``ring_clk``, and each ends on a lockup latch. With ``test_mode`` = 1 the reset synchronizers are
bypassed. The chain lengths are given under Hand-off, What the chip provides.

Checks left to the chip
-----------------------

- Density and fill. The block holds filler cells but no metal or active fill, and density was checked at neither
  level. The straps alone cover about 13% of TopMetal2, against the kit's minimum of 25%, so the chip's fill must
  cover the block's area.
- DRC inside the SRAM banks, which sign-off treats as the kit's black boxes.
- The PLL corner, the supply connection and the antenna diodes above.
