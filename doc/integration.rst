Integration notes
=================

The metadata vector compressor (``mdc``) is a hard block of about 50,000 instances and eight SRAM
banks, one copy in the traffic manager of each pipe. It connects to the ingress deparser on its
west side, the egress parser on its east side and the queue manager on its north side. The
configuration ring, the clocks, the resets and the scan ports enter on its south side. This note
lists what the chip must provide for the block to work as specified and to meet its sign-off
figures. The ten-bank derivative ``mdc10`` (release 1.2) and the free guard (release 1.3,
``mdc_eco2``) have sections of their own at the end.
The behaviour at the ports is specified in *Interface of the metadata vector compressor*, and
the floorplan, pin layers and budgets are derived in the block's specification (*Metadata vector
compressor*).

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - side
     - neighbour
     - ports
   * - west
     - ingress deparser
     - ``ing_valid``, ``ing_data[767:0]``, ``ing_bitmap[23:0]``, ``ing_ready``
   * - east
     - egress parser
     - ``egr_valid``, ``egr_data[767:0]``, ``egr_bitmap[23:0]``
   * - north
     - queue manager
     - ``qm_enq_valid``, ``qm_enq_handle[63:0]``, ``qm_deq_valid``, ``qm_deq_handle[63:0]``,
       ``qm_deq_last``
   * - south
     - ring neighbours, clock and reset sources, test controller
     - ``ring_in_*``, ``ring_out_*``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

The pin layers and positions are those of the block's LEF. West pins sit between the bank rows
on M4 and M6, and so do the east pins, facing them across the block, so that both 768-bit buses
run straight through the band. North and south pins sit over the centre gap on M5. The block
uses every routing layer from M1 to M7 for signals and M8 and M9 for its power mesh, so the chip
routes nothing across it. The outline has been
fixed since RTL freeze at 264.114 x 222.480 um, and the LEF carries it.

The block leaves a 30 x 30 um box free of cells and of M1 to M4 wiring for the pipe's process
monitor and thermal sensor, which the chip places there. The box spans x 90.646 to 120.646 um and y
85.116 to 115.116 um from the lower-left corner of the block. The block's own signals cross the box
on M5 and above.

Sensor wiring
^^^^^^^^^^^^^

The sensor's wires leave the box through a corridor that runs from the middle of the box's south
edge straight down to the block's south edge. The corridor spans x 102.946 to 108.346 um (5.4 um
wide) and y 0 to 85.116 um, and it is kept exactly like the box. It holds no cells and none of the
block's M1 to M4 wiring, and the block's cells stay at least 1 um clear of it. The block's wires
cross it on M5 to M7, and an M5 supply strap runs along it. No block pin sits at its mouth on the
south edge. The south pins are placed on both sides of it.

You route the sensor's wires in the corridor on M3 (vertical) and M4 (horizontal). The block
provides for up to 16 signals, each on M3 with at least three free tracks on either side (a pitch
of 0.288 um), which takes 4.6 um of the corridor. Analogue lines that need more spacing or
shielding take two of those places each. The corridor holds no M1 or M2 shape of the block, so
the sensor's wires couple only to the block's M5 wires and straps above them.
If the sensor needs more signals or a wider spacing, the corridor must be widened before the
layout is rebuilt. The bank columns leave 20 um between bank 1 and the corridor and 23 um
between the corridor and bank 2.

The corridor is built by the floorplan step from the keep-out's position, and the floorplan check
that runs in continuous integration holds its blockages, the cut rows, the empty area and the free
mouth. The own check of the routed layout reports any M1 to M4 shape in the box or the corridor.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its supply pins are the
M9 straps of its mesh, one strap of each rail every 10.8 um.

The chip must feed the block through flip-chip bumps directly over it, in a staggered array in
which the bumps of each rail are 50 um apart, with 16 um pads landing on the M9 straps. Every pad
must land on the straps of its own rail. With the straps of one rail 10.8 um apart, a 16 um pad
covers at least one of them wherever the array falls on the block.

Static IR drop is limited to 2.5% of the supply on each rail, judged at the typical corner
(0.7 V) with each SRAM at 6 mW. The block takes the whole 2.5% from the bump pad down to its
cells, and its sign-off analysis feeds the grid at the assumed bump positions. The drop of the
package and of the bumps ahead of the pads belongs to the chip's own supply budget. If the chip
feeds the block in any other way, through a chip-level grid or bumps that are not over the block,
the chip's drop adds to the block's, and the two levels must share the limit. The block's
measured drop is in the README's results table.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - frequency
     - requirement
   * - ``core_clk``
     - 1.06 GHz (943 ps)
     - the data ports and every core register. Jitter and the chip's skew to the neighbours must
       fit in the 28 ps setup and 8 ps hold uncertainty that the block is signed off with.
   * - ``ring_clk``
     - 250 MHz (4 ns)
     - the ring ports and node, asynchronous to ``core_clk``. It must not be faster than
       ``core_clk``.

Both clocks must run while either reset is low, because the resets are synchronized inside and
each reset's minimum length counts cycles of both clocks. In scan shift both clocks run at
100 MHz.

The port budgets count from the mean clock arrival at the block's port registers. The clock
latency from each clock pin to those registers is in the block's Liberty views, and the chip
balances the neighbours' clocks against it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time,
with no timing relation to either clock. The block synchronizes assertion and release alike, so
its outputs change only after an edge of their own clock. The minimum low time of each reset is
given in the interface specification, section Resets. It counts cycles of both clocks, which must
be running.

Each reset may be used alone. A ring reset leaves traffic running, and a core reset leaves the
ring forwarding words. The queue manager must be reset together with the core, because every
handle that it holds is void after a core reset.

In test, ``scan_mode`` at 1 takes the reset pins around the synchronizers, so the tester controls
the resets directly.

Configuration ring
------------------

Every ``mdc`` on the chip is a node of a configuration ring with a master that the chip provides.
Connect ``ring_out_valid`` and ``ring_out_data`` of each node to ``ring_in_valid`` and
``ring_in_data`` of the next, and the last node's output back to the master. A command's hop count
is the number of nodes that it must pass before its target, so the first node after the master
is reached with hop count 0, the second with 1, and so on. A node forwards a word two
``ring_clk`` cycles after it arrives.

The ring master must keep these rules:

* keep at most one request in flight on the whole ring;
* send the command word and the data word on consecutive cycles, and leave at least one cycle
  with the valid bit low before the next request;
* time an access out no earlier than 2N + 40 ``ring_clk`` cycles after its data word, where N is
  the number of nodes on the ring, plus one cycle for each register that the chip adds on the
  ring;
* repeat an access that timed out or came back failed. A node answers failed while the core
  behind it is in reset.

Repeating a store clear whose answer was lost can clear the store a second time, which steps the
generation again and voids every handle given out in between. Before you repeat a write of
``CONTROL`` whose answer was lost, read ``STATUS`` and compare the generation with its value
before the first write. If it has stepped, the clear was done.

Between two nodes the chip's wire must fit in what the port budgets leave. The 1.8 ns outside the
block on ``ring_out_*`` covers the chip's wire and the next node's own path to its input register.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan in
     - scan out
     - length
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - release 1.0: 668, except 667 on chains 0 and 7 and 669 on chain 8 (10,019 flip-flops);
       release 1.1: six more on each of chains 7 to 10 (10,043 flip-flops)
   * - 15
     - ``ring_clk``
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 138

In scan shift, drive ``scan_en`` and ``scan_mode`` to 1 and run both clocks at 100 MHz. In
functional operation both must be 0. The ASAP7 scan flip-flop has only an inverted output, so the
data inverts at every stage of a chain, and the patterns must allow for that. The four flip-flops
of the reset synchronizers are not on any chain.

Port timing and loads
---------------------

The figures below are the delays outside the block that it is signed off with, counted from the
mean clock arrival at its port registers. The chip must meet them on its side. The minimum delay
of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 16 16 16

   * - side
     - ports
     - clock
     - outside delay
     - driver assumed
     - load allowed
   * - west
     - ``ing_*`` inputs, ``ing_ready``
     - ``core_clk``
     - 380 ps in and out
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF
   * - east
     - ``egr_*``
     - ``core_clk``
     - 380 ps out
     -
     - 2 fF
   * - north
     - ``qm_deq_*`` inputs, ``qm_enq_*``
     - ``core_clk``
     - 470 ps in and out
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.8 ns in and out
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF

Every input is taken as driven by ``BUFx2_ASAP7_75t_R`` at the pin, and every output drives at most
the load shown. A longer route needs a buffer on the chip's side within the outside delay. Every
data port is registered inside the block, so the outside delay covers the chip's wire and the
neighbour's own logic to or from its register.

Hand-off views
--------------

``make handoff`` writes the views of release 1.0 into ``build/mdc/handoff``, those of release
1.1 into ``build/mdc_eco/handoff``, those of release 1.2 (``mdc10``) into ``build/mdc10/handoff``
and those of release 1.3 into ``build/mdc_eco2/handoff``, and then reads every one of them back
(``make views`` writes release 1.0's only, ``make views-check`` only reads them, and ``make
eco-handoff``, ``make mdc10-handoff`` and ``make eco2-handoff`` do both for one release).
``mdc10``'s views are described in its own section below. Each release's views come from the
routed database that sign-off times. Releases 1.1 and 1.3 keep the cell name, ports, pins and
outline of release 1.0, so the files below describe all three.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - file
     - contents
     - read with
   * - ``mdc.gds``
     - the routed block merged with the standard cell layouts
     - KLayout or any GDS reader
   * - ``mdc.lef``
     - the abstract: outline, signal pins, supply straps, and every layer from M1 to M9
       blocked over the die
     - the chip's place-and-route tool
   * - ``mdc_SS.lib``, ``mdc_TT.lib``, ``mdc_FF.lib``
     - timing model of the ``func`` mode at the slow (0.63 V, 100 C), typical (0.70 V, 25 C)
       and fast (0.77 V, 0 C) corner
     - static timing analysis at the chip level
   * - ``mdc.v``
     - the final netlist with the scan chains stitched, without tap and filler cells
     - flat timing and simulation with the kit's cells and the SRAM model
   * - ``mdc_SS.spef``, ``mdc_TT.spef``, ``mdc_FF.spef``
     - the extracted parasitics of every routed net, one file a corner
     - flat timing with ``mdc.v``
   * - ``mdc_func.sdc``, ``mdc_shift.sdc``
     - the block's constraints of each mode, port budgets resolved
     - flat timing with ``mdc.v``
   * - ``mdc.def``, ``mdc.odb``
     - the final routed layout, as DEF and as the place-and-route tool's own database
     - the DEF with any OpenROAD-based tool, the database only with the place-and-route tool
       named in tools/README.rst

Timing models
^^^^^^^^^^^^^

Use the model of each corner for the chip's analysis at that corner. Each model is written in a
session with only its own corner loaded, because with several corners loaded the fast model gets
the slow clock-to-output and hides hold misses at the top. The models are written from a
constraint set without driving cells, since the model writer would otherwise add the clock
port's driver to every arc.

The models contain the clock latency from ``core_clk`` and ``ring_clk`` to the port registers,
the block's routed parasitics and its 5% on-chip variation derate, which is 10% on the SRAM.
They contain no clock uncertainty, no port budget and no driver or load at the ports. You must
add the clock uncertainty given under Clocks and time the chip's own paths to and from the
block's pins against the outside delays given under Port timing and loads. The models are of the
``func`` mode only. For scan shift at 100 MHz, time the block flat.

On the layout of release 1.0 (run 010), the late clock-to-output at the smallest clock slew and
load is 238 to 698 ps at SS, 165 to 490 ps at TT and 124 to 380 ps at FF.

Flat timing
^^^^^^^^^^^

To time the block flat inside the chip, read ``mdc.v`` with the kit's cells and the SRAM's
Liberty, the SPEF of the corner, and the SDC of the mode (``mdc_func.sdc`` in functional
operation, ``mdc_shift.sdc`` in scan shift). The SDC files are written from the routed block, so
each port budget counts from a named register clock pin (``-reference_pin``). They also carry the
uncertainty, derates, driving cells and loads that sign-off applies.

The parasitics are extracted by OpenRCX with the platform's rules and the kit's via resistance,
as sign-off extracts them, and were compared equal to sign-off's files apart from the date. The
ASAP7 platform has one set of rules, so the three files are the same and are given once a corner
for tools that expect that.

Read-back check
^^^^^^^^^^^^^^^

``make views-check`` reads each view as the chip would and fails on a view that is missing,
unreadable or inconsistent with the others. ``make views-check-cases`` feeds it bad views from
tests/cases and must see each one fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - check
   * - GDS
     - one top cell ``mdc``, bounding box equal to the die of the routed DEF, and no empty cell
       except the SRAM
   * - LEF
     - outline equal to the die, signal pins equal to the netlist's ports
   * - netlist
     - links with every instance found in the kit's or the SRAM's views
   * - Liberty
     - cell ``mdc`` with the abstract's pins, nominal voltage rising from SS to FF, and the
       clock-to-output of every output lower at FF than at TT and lower at TT than at SS
   * - SPEF
     - read against the netlist with every object found and every net that has a load annotated
   * - SDC
     - read against the netlist with every name matched
   * - database and DEF
     - instances of each cell equal to the netlist's, apart from taps and fillers, and the DEF's
       component count and die equal to the database's

Estimates and limits
^^^^^^^^^^^^^^^^^^^^

These figures rest on an estimate:

* The SRAM has a typical-corner timing view only, which is derated by 10% at every corner, and
  no power model of its own. The block's timing through the SRAMs and its power are estimates.
* Static IR drop is analysed for one placement of the assumed bump array.
* Sign-off's DRC runs on a sample of windows of the layout, not on the whole block.

These were not checked:

* The SRAM cells in ``mdc.gds`` are empty, because the kit's SRAM has an abstract and no layout.
  You must place the SRAM's layout under them before the chip's DRC and LVS.
* The abstract carries no antenna values on its pins, so the chip's antenna check does not
  see the gate area behind them.
* The timing models were not compared with flat timing of the block at the chip level.
* The read-back compares the views with each other and with the routed layout. It does not
  rerun sign-off's timing, DRC or LVS on them.

Ten-bank derivative (``mdc10``)
-------------------------------

``mdc10`` is release 1.2: release 1.1's function with ten SRAM banks, for pipes that hold more
multicast copies. Its usable capacity ``Bcap`` is 1,255 chunks (the reset value of
``THRESHOLD``) and ``ID`` reads 0x4D44020A. The cell is named ``mdc10``. Its ports and their
widths, clocks, resets, configuration ring, test controls, port budgets, drivers and loads are
those of release 1.0, and everything above applies to it except the outline, the positions below
and the figures of this section. The two cells are not interchangeable on a floorplan, since the
outline and the pin positions differ.

All figures of this section are from the layout of run 014 (final DEF sha256 398f1cf816d0),
which runs 015 and 016 rebuilt the same.

Outline and pins
^^^^^^^^^^^^^^^^

The die is 292.788 x 246.240 um (72,096 um²) and the core 288.468 x 241.920 um, with the same
2.16 um margin as release 1.0. The ten banks stand in five columns, bank b in the south row and
bank b + 5 above it. Positions count from the block's lower-left corner:

.. list-table::
   :header-rows: 1

   * - column
     - banks
     - x (um)
   * - 1
     - 0 and 5
     - 2.160 to 35.410
   * - 2
     - 1 and 6
     - 49.410 to 82.660
   * - 3
     - 2 and 7
     - 143.100 to 176.350
   * - 4
     - 3 and 8
     - 190.350 to 223.600
   * - 5
     - 4 and 9
     - 237.600 to 270.850

The south row spans y 2.160 to 86.160 um and the north row y 160.056 to 244.056 um, so the band of
logic between them is 73.9 um tall.

.. list-table:: Pins by side
   :header-rows: 1
   :widths: 10 18 30 42

   * - side
     - layers
     - span (um)
     - ports in order
   * - west
     - M4 and M6, 794 pins
     - y 86.220 to 160.016
     - ``ing_bitmap`` (y 86.220 to 88.284), ``ing_data`` (88.464 to 159.824), ``ing_ready``
       (159.996), ``ing_valid`` (160.016)
   * - east
     - M4 and M6, 793 pins
     - y 86.220 to 160.016
     - ``egr_bitmap`` (y 86.220 to 88.284), ``egr_data`` (88.464 to 160.016), ``egr_valid``
       (159.996)
   * - north
     - M5, 131 pins
     - x 82.860 to 142.908
     - ``qm_deq_handle`` (x 82.860 to 111.948), ``qm_deq_last`` (112.428), ``qm_deq_valid``
       (112.908), ``qm_enq_handle`` (113.340 to 142.428), ``qm_enq_valid`` (142.908)
   * - south
     - M5, 104 pins
     - x 82.908 to 142.860, none from 113.004 to 120.924
     - ``core_clk`` (x 82.908), ``core_rst_n`` (83.388), ``ring_clk`` (83.916), ``ring_in_data``
       (84.444 to 100.236), ``ring_in_valid`` (100.764), ``ring_out_data`` (101.292 to 124.476,
       on both sides of the corridor's mouth), ``ring_out_valid`` (125.004), ``ring_rst_n``
       (125.532), ``scan_en`` (126.012), ``scan_in`` (126.540 to 134.172), ``scan_mode``
       (134.700), ``scan_out`` (135.228 to 142.860)

The west and east pins face each other across the band, as in release 1.0. The north and south
pins sit in the 60.4 um gap between column 2 and column 3. Signals use M1 to M7 and the power
mesh M8 and M9, so the chip routes nothing across the block. The abstract (``mdc10.lef``) carries
the outline and every pin.

Keep-out and sensor corridor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The keep-out for the pipe's process monitor and thermal sensor is the box x 102.115 to 132.115 um,
y 95.808 to 125.808 um, placed by release 1.0's rule (centred at 0.40 of the die's width and
0.45 of its height), so it lies wholly in the band. It holds no cell of the block and none of its
M1 to M4 wiring, and the block's signals cross it on M5 and above.

The corridor leaves the middle of the keep-out's south edge, as in release 1.0, and runs straight
down to the block's south edge: x 114.415 to 119.815 um (5.4 um wide), y 0 to 95.808 um. Because
the keep-out moves with the wider die, the corridor lies 11.5 um further east than release 1.0's
(x 102.946 to 108.346 um). Column 2 ends 31.8 um west of the corridor and column 3 starts
23.3 um east of it. The corridor is kept exactly like release 1.0's: no cell, no M1 to M4 wiring
of the block, cells at least 1 um clear, and no pin at its mouth. The block crosses it on M5 to
M7. The rules for the sensor's wires under Sensor wiring above hold unchanged: up to 16 signals on
M3 with three free tracks on either side.

Supplies and IR drop
^^^^^^^^^^^^^^^^^^^^

The supply pins are the M9 straps of the mesh, one strap of each rail every 10.8 um as in release
1.0, but 2.0 um wide on M8 and M9 instead of 1.6 um (*Metadata vector compressor*, section Power
grid of the derivative). The chip must feed the block through bumps directly over it, by the same
plan as release 1.0: 16 um pads, the bumps of each rail 50 um apart, the two rails staggered by
half a pitch in both directions, every pad landing on the straps of its own rail.

The IR figure assumes the array centred on the die. The VDD bumps then stand in columns at x 46.4,
96.4, 146.4, 196.4 and 246.4 um and rows at y 23.1, 73.1, 123.1, 173.1 and 223.1 um (25 bumps),
and the VSS bumps in columns at x 21.4 to 271.4 um and rows at y 48.1 to 198.1 um, 50 um apart (24
bumps). The west and east edges are then 46.4 um from the nearest VDD column, against 33 um in
release 1.0, and the densest logic of the block, the ingress registers, lies at the west edge.
With that array the static drop at TT on the workload is 1.95% (13.7 mV) on VDD, at the west
edge (x 5.1, y 118.0 um), and 0.97% on VSS, against the limit of 2.5% for each rail.

The drop depends on where the array falls. The sign-off command's IR analysis on the same layout
and workload, with the whole array moved (``flow/bumps.py --shift``):

.. list-table::
   :header-rows: 1

   * - array
     - strap fed nearest the west edge (VDD)
     - VDD drop
     - VSS drop
   * - centred on the die (the signed-off figure)
     - x 49.4 um
     - 1.95%, 13.7 mV
     - 0.97%
   * - moved 3.6 um east
     - x 49.4 um
     - 1.97%, 13.8 mV
     - 1.04%
   * - moved 25 um north
     - x 49.4 um
     - 2.09%, 14.6 mV
     - 0.95%
   * - moved 3.6 um east and 20 um north
     - x 49.4 um
     - 2.07%, 14.5 mV
     - 0.97%
   * - moved 3.6 um west and 25 um north
     - x 38.6 and 49.4 um
     - 1.52%, 10.6 mV
     - 0.85%

In every case the worst point is the clock buffer at the west edge (x 5.1, y 118.0 um). A pad
feeds only the straps wholly under it, so moving the array east or west changes which straps the
west column's pads cover. Whenever that column lies 45.6 to 50 um from the west edge, as in the
centred array, its pads feed only the VDD strap at x 49.4 um, the farthest west feed that any
position of the array gives; a column nearer the edge also feeds the strap at x 38.6 um, or one
nearer still. Moving the array north or south changes how far the hot spot lies along the strap
from a pad: the worst measured is 2.09%, 0.41 points under the limit, with the rows 25 um north.
Positions between those in the table were not run (``make LEVEL=mdc10 ir-bump-shift
BUMP_SHIFT="X Y"`` runs one). The analysis takes each SRAM at 6 mW and feeds the grid at the
pads; the drop of the package and the bumps belongs to the chip, as for release 1.0. A
chip-level grid or bumps off the block add their own drop to the block's.

Power
^^^^^

At TT on the workload (both clocks at their signed-off periods), the block takes 127.2 mW: 60 mW
for the ten SRAMs at the 6 mW each that the limits assume, and 67.2 mW from the cells' and the
SRAM view's Liberty (45.0 mW internal, 20.8 mW switching and 1.3 mW leakage). Release 1.0 takes
105.8 mW on its own workload run. The activity comes from a simulation without cell delays, so
glitch power is left out.

Scan
^^^^

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan in
     - scan out
     - length
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - 750 on chains 0, 1, 3, 5, 9, 11 and 13, 751 on chains 2, 4, 6, 7, 8, 10, 12 and 14 (11,258
       flip-flops)
   * - 15
     - ``ring_clk``
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 138

Shift as for release 1.0: ``scan_en`` and ``scan_mode`` at 1 and both clocks at 100 MHz. Each
stage inverts, and the four flip-flops of the reset synchronizers are on no chain.

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` (or ``make mdc10-handoff`` for this level alone) writes ``mdc10``'s views to
build/mdc10/handoff by release 1.0's rules and reads each one back: ``mdc10.gds``, ``mdc10.lef``,
``mdc10_SS.lib``, ``mdc10_TT.lib`` and ``mdc10_FF.lib`` (each written in a session with only its
own corner loaded, from constraints without driving cells), ``mdc10.v``, ``mdc10_SS.spef``,
``mdc10_TT.spef`` and ``mdc10_FF.spef``, ``mdc10_func.sdc`` and ``mdc10_shift.sdc``, and
``mdc10.def`` and ``mdc10.odb``. The read-back checks are those of release 1.0, and ``make
mdc10-views-check-cases`` sees each bad view fail on this level too. On this layout the late
clock-to-output at the smallest clock slew and load is 226.0 to 693.7 ps at SS, 155.9 to 498.5 ps
at TT and 116.6 to 388.9 ps at FF.

Estimates
^^^^^^^^^

These figures of ``mdc10`` rest on the SRAM's typical-only timing view, derated by 10% at every
corner, or on its lack of a power model:

* the SRAM read into the dequeue's ``D3`` registers (+187.7 ps at sign-off, bank 5) and the
  setup and hold of every SRAM input, and with them the Liberty views' arcs through the banks,
* the power at TT (60 mW of the 127.2 mW is the assumed 6 mW a bank),
* the IR drop, whose load over each bank is the assumed 6 mW.

As for release 1.0, the SRAM cells in ``mdc10.gds`` are empty, the abstract carries no antenna
values, the timing models were not compared with flat timing at the chip level, and the
sign-off command's DRC ran on a sample of windows (150 of the die's 750).

Release 1.3 (``mdc_eco2``)
--------------------------

Release 1.3 is release 1.1 with the free guard: a last copy's free changes only the rows that its
lookup found in use, so no handle that the queue manager returns can make the block's own count of
rows in use wrong. It is a functional ECO on release 1.1's routed database. A top that takes
release 1.3 in place of release 1.1 changes nothing in its floorplan, wiring or constraints:

* the cell name, outline, pins, pin layers, keep-out, sensor corridor, supplies and scan chains
  are release 1.1's, and so are the clocks, modes and port budgets,
* ``ID`` reads 0x4D440308 (version 0x03), so software that checks the version must accept it,
* the hand-off views have the same files and names under ``build/mdc_eco2/handoff``.

The guard relaxes one rule for the queue manager. With releases 1.0 to 1.2, it must never return a
handle with ``qm_deq_last`` high in the cycle before the handle of a vector that takes one of its
rows is on ``qm_enq_*``, because the block then frees that row while it still counts it, and a bank
can give one row to two vectors. With release 1.3 such a return only counts once in
``DOUBLE_FREE``, and the row stays with the new vector. A handle returned after its last copy is
still a fault of the queue manager, because it can free rows of another vector that are in use, as
the interface specification's section Dequeue gives.

The ECO adds 11 cells and removes 12, and it moves or resizes no other cell. Release 1.1's timing,
power and IR figures therefore stand for release 1.3 within the changes that its sign-off run
reports (release notes, section Release 1.3).

Release 1.4 (``mdc_spares``)
----------------------------

Release 1.4 has release 1.3's function and is built again from its RTL, with spare cells for later
changes in metal only. A top that takes release 1.4 in place of release 1.3 changes nothing in its
floorplan or wiring:

* the cell name ``mdc``, the outline (264.114 x 222.480 um), the pins, pin layers, keep-out, sensor
  corridor, supply straps and bump array are release 1.0's, and so are the clocks, modes and port
  budgets;
* ``ID`` reads 0x4D440408 (version 0x04), so software that checks the version must accept it;
* the hand-off views have the same files and names under ``build/mdc_spares/handoff``, but they
  are new views of a new layout, so every one of them must be taken, the timing models included;
* the scan chains are 16 as before, on the same ports, but their order and lengths are new (674
  to 676 flip-flops on each core chain and 140 on the ring chain in run 020), so scan patterns must
  be made again from release 1.4's netlist.

The layout holds 73 clusters of spare cells, 887 cells in all, with their inputs tied low and their
outputs open, and 84 spare scan flip-flops, which shift with their chains. They draw no current
beyond leakage and the flip-flops' clock. ``make spares-handoff`` writes the views and two lists
beside them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``mdc_spares.tsv``
     - each spare cell: instance, kind, cell, clock domain, cluster, location (origin and centre, in
       um), and for a flip-flop its scan chain and position
   * - ``mdc_identifier_ties.tsv``
     - each bit of the ``ID`` version byte: its value, the tie cell that drives it, the idle cell of
       the other value beside it, their locations and the bit's net

A later change in metal only starts from release 1.4's routed database and these lists. A version
bit is flipped by moving the read-back multiplexer's input from one tie cell to the other, and a
spare flip-flop that takes a new function keeps its place in its chain. The ten-bank derivative
``mdc10`` keeps release 1.1's function and its hole in the frees.

Release 1.5 (``mdc_eco3``)
--------------------------

Release 1.5 is release 1.4 with the statistics clear and hold in ``CONTROL``, made in metal only on
release 1.4's layout. A top that takes release 1.5 in place of release 1.4 changes nothing in its
floorplan or wiring:

* the cell name ``mdc``, the outline, the pins and their shapes, layers and order, the keep-out,
  the sensor corridor, the supply straps and the bump array are release 1.4's, and so are the
  clocks, modes, port budgets and the clock tree;
* every cell is release 1.4's, in the same place, with the same fill, so the base layers and M6 to
  M9 with V5 to V8 are release 1.4's masks. M1 to M5 and V1 to V4 change (doc/plan.rst, section
  Release 1.5);
* ``CONTROL`` gains bit 1 (clear the statistics) and bit 2 (hold them), and reads the hold in bit
  2 (the interface specification, section Statistics window); software that writes ``CONTROL``
  with bits 1 or 2 set, or that expects it to read 0, must change;
* ``ID`` reads 0x4D440508 (version 0x05);
* the scan chains are release 1.4's: the same order and lengths, since the hold is a spare
  flip-flop that keeps its place on core chain 7. Scan patterns made from release 1.4's netlist
  must be made again, because the hold's data input and the logic round it changed;
* the hand-off views have the same files and names under ``build/mdc_eco3/handoff`` and must all be
  taken, the timing models included.

``make mdc_eco3-handoff`` writes the views and reads them back, and writes the two lists of
release 1.4's hand-off for this layout: ``mdc_eco3_spares.tsv``, the spares that are still free
(release 1.4's list less the 21 that release 1.5 uses), and ``mdc_identifier_ties.tsv``, with bit
0 now driven by its ``TIEHIx1``. A later change in metal only starts from release 1.5's database
and these lists, never release 1.4's, which still lists the spares that release 1.5 uses.
