Metadata vector compressor
==========================

The metadata vector compressor (``mdc``) sits in the traffic manager of each of the sixteen
pipes. It takes the metadata vector that the ingress deparser sends with each packet, keeps only
the containers that are valid, stores them in SRAM and gives the queue manager a 64-bit handle in
their place. When the queue manager schedules the packet, it sends the handle back and the block
rebuilds the vector for the egress parser. The block is one flat level on ASAP7 with about 50,000
instances and eight ``fakeram7_256x256`` banks, clocked at 1.06 GHz.

What can be seen at the ports and in the configuration registers is specified in *Interface of
the metadata vector compressor*, which you should use as the reference when you write a test.
Where this document and the interface specification differ, the interface specification holds.

Data flow
---------

A vector is 24 containers of 32 bits (768 bits) with a 24-bit valid bitmap. It passes through
four functions.

Pack
   The ingress deparser offers one vector per cycle with ``ing_valid`` and ``ing_ready``. A
   prefix sum over the bitmap gives each valid container the number of invalid containers below
   it, and a compaction network moves every valid container down by that number. The packed
   result is cut into one to three chunks of eight containers (256 bits). A vector with no valid
   container still takes one chunk.

Store
   Each chunk goes to a different SRAM bank, one chunk per row. Per-bank free-row bitmaps choose
   a free row in a bank that is not being read in that cycle. The block then gives the queue
   manager a handle on ``qm_enq_*`` that holds the bitmap, the chunk count, the bank and row of
   each chunk and a 2-bit store generation.

Unpack
   At dequeue the queue manager returns the handle on ``qm_deq_*``, with ``qm_deq_last`` set on
   the last copy of a multicast vector. The block reads the chunks, selects them into packed
   order and runs the expansion network, which puts every container back into its original slot
   and zeroes the invalid slots. The vector leaves on ``egr_*`` exactly five cycles after its
   handle arrived. The last copy frees the rows.

Config
   A 32-bit register ring on its own clock (``ring_clk``) passes through the block. It sets the
   almost-full threshold and the bank disable mask, starts a store clear, and reads the
   occupancy, the status and the stall and error counters.

The block takes one vector in and gives one vector out in every cycle. The ingress side stalls
only when the store is above the effective threshold. The egress and queue-manager ports have no
backpressure, so every returned handle produces exactly one egress vector.

Targets
~~~~~~~

.. list-table:: The specification's targets
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - ``core_clk``
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Uncertainty 28 ps
       setup and 8 ps hold.
   * - ``ring_clk``
     - 4 ns (250 MHz), asynchronous to ``core_clk``
   * - modes
     - functional (``func``) and scan shift (``shift``) at 100 MHz, full scan, clock gating
   * - throughput
     - one vector in and one out per cycle, ingress stalls only above the threshold
   * - dequeue latency
     - 5 cycles from handle to vector, fixed, registered ports and SRAM read included
   * - outline
     - rectangle 1.2 to 1, long side east-west, starting utilization 52%, fixed at RTL freeze
   * - keep-out
     - 30 x 30 um centred 40% of the width from the west edge and 45% of the height from the
       south edge, no cells and no M1 to M4 routing
   * - layers
     - signals on M1 to M7, M8 and M9 for power only
   * - static IR drop
     - 2.5% of the supply on each rail, each SRAM at 6 mW
   * - threshold voltage
     - SLVT on at most 25% of instances

The port budgets are given under `Port budgets`_.

Micro-architecture
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - clock
     - contents
   * - ``mdc_pack``
     - core
     - ingress register, prefix sum, compaction network, chunk count, stages ``E1`` to ``E4``
   * - ``mdc_compact``, ``mdc_expand``
     - core
     - one shift stage of the compaction network, and the expansion network
   * - ``mdc_alloc``
     - core
     - admission (``ing_ready``), bank and row choice, free-row bitmaps, frees, store clear,
       generation, occupancy, ``qm_enq`` register. ``mdc_alloc_rows`` holds one bank's free-row
       bitmap and its next free rows.
   * - ``mdc_bank``
     - core
     - one per bank: the bank register (address, control and write data) and the SRAM
   * - ``mdc_unpack``
     - core
     - ``D1`` handle register, handle check, chunk select into ``D3``, expansion network into the
       ``D4`` egress register
   * - ``mdc_regs``
     - core
     - configuration registers and counters
   * - ``mdc_ring``
     - ring
     - ring node and the request and acknowledge bridge to ``mdc_regs``
   * - ``mdc_sync``, ``mdc_reset_sync``, ``mdc_clock_gate``
     - both
     - two-flop synchronizers of the bridge and of each reset, and the wrapper around
       ``ICGx1_ASAP7_75t_R``

The parameter ``BANKS`` sets the number of banks. It is 8, the legal value (8 to 10) whose first
synthesis came nearest 50,000 cells in run 001, and it is fixed with the RTL (see `RTL freeze`_).
Every bank is working storage and also raises the usable capacity (see `Admission and usable
capacity`_).
The flow scripts find the banks by query, so a change of ``BANKS`` needs no edit there.

The compaction network shifts in five stages of 1, 2, 4, 8 and 16 places, least significant
first, and a valid container never meets another on the way. The expansion network is the
inverse, 16 down to 1, followed by the zeroing of invalid slots. Every shift select drives 32
bits, so the selects are registered or duplicated per container to avoid one gate driving a
whole stage.

Enqueue pipeline
~~~~~~~~~~~~~~~~

A stage is named after the register that ends it. For a vector accepted in cycle *a* (the cycle
in which ``ing_valid`` and ``ing_ready`` are both high):

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - stage
     - holds in cycle
     - work ahead of the register
   * - ``E1``
     - *a* + 1
     - ingress register
   * - ``E2``
     - *a* + 2
     - prefix sum, shifts by 1, 2 and 4
   * - ``E3``
     - *a* + 3
     - shifts by 8 and 16, chunk count
   * - ``E4``
     - *a* + 4
     - chunk bus register
   * - ``E5``
     - *a* + 5
     - bank choice into the bank registers, handle into the ``qm_enq`` register

The SRAM writes on the edge at the end of cycle *a* + 5, the same cycle in which the handle is on
``qm_enq_*``. The enqueue pipeline never stalls after ``E1``. Admission decides instead, before a
vector is accepted.

Dequeue pipeline
~~~~~~~~~~~~~~~~

For a handle on ``qm_deq_*`` in cycle *c*:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - stage
     - holds in cycle
     - work ahead of the register
   * - ``D1``
     - *c* + 1
     - handle register, read set and row per bank decoded for the bank choice
   * - ``D2``
     - *c* + 2
     - bank register, which also takes the writes. This is the spare stage, spent on the
       address wire to banks spread across the die.
   * - SRAM
     - *c* + 3
     - read on the edge at the end of *c* + 2, output held by the macro
   * - ``D3``
     - *c* + 4
     - chunk select, partial in each bank channel and completed at the chunk register
   * - ``D4``
     - *c* + 5
     - expansion network, egress register

With ``qm_deq_last`` the rows are freed on the edge on which they are read, so a freed row is
never written before its last read. A handle can be returned from the cycle after it was on
``qm_enq_*``, because its chunks are written on the edge that ends that cycle.

Reads always win, so there is never read contention and the latency is fixed. A malformed
handle still gives a vector on time, all zero. The interface specification lists the malformed
cases.

Bank choice and its alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank choice is combinational in the cycle in which ``E4`` holds the vector and ``D1`` holds
a handle. Both results are registered into the bank registers on the same edge, at the end of
that cycle. A bank register therefore takes at most one access on any edge, and the reads that
the choice avoids are exactly the reads that meet the write at the SRAMs. The testbench asserts
that no bank register takes a read and a write on one edge.

A chunk may go to a bank that is enabled for placement, has a free row and is not in the read
set of ``D1``. Among those, the least occupied banks are taken by the counts of the previous
cycle, ties to the lower bank number, and the lowest free row of each. Each bank keeps its next
free row precomputed and registered, with the row taken in the current cycle masked out, so no
256-bit search sits on the choice path. A row freed in a cycle is available from the next cycle.

Admission and usable capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ing_ready`` is registered. It falls when the core is in reset, when a store clear is in
progress, when the occupancy plus the reserved rows is above the effective threshold
(condition T), or when fewer than six enabled banks have at least R free rows (condition B). The
interface specification gives the exact rule.

R is the number of vectors that can be admitted and not yet placed. A vector accepted in cycle
*a* is placed at the end of *a* + 4, so with the vector accepted in the current cycle there are
at most five, and R = 5.

Condition B guarantees that every admitted vector is placed, whatever the dequeue side reads. A
handle reads at most three banks and a vector needs at most three, so six banks with room are
enough. Each of those banks needs R free rows, since all pending vectors may choose it.

Condition B can only hold when at least *E* − 5 of the *E* enabled banks have fewer than R free
rows, that is at least 256 − R + 1 rows in use each. The occupancy is then above

.. math::

   B_{cap} = (E - 5)(256 - R) = 251\,(E - 5)

so ingress never stalls on condition B while the occupancy is at or below Bcap. The bound is
tight. A queue manager that keeps returning multicast copies of the same three banks lets the
other banks fill until condition B holds just above Bcap. The effective threshold is therefore
``TEFF = min(THRESHOLD, Bcap)``, recomputed whenever the enabled set changes and readable in
``STATUS``. The reset value of ``THRESHOLD`` is Bcap with every bank enabled.

.. list-table:: Usable capacity
   :header-rows: 1

   * - enabled banks *E*
     - rows
     - Bcap (chunks)
     - share of the rows
   * - 8
     - 2,048
     - 753
     - 37%
   * - 9
     - 2,304
     - 1,004
     - 44%
   * - 10
     - 2,560
     - 1,255
     - 49%
   * - 5 or fewer
     -
     - 0
     - ingress stays stalled

This is the cost of single-port banks under an unrestricted dequeue order. Each stall cause has
its own counter (``STALL_THRESHOLD``, ``STALL_BANKS``).

A new ``THRESHOLD`` or ``BANK_DISABLE`` value applies to admission from cycle *w* + 2, where *w* is
the core cycle in which the write takes effect, because ``TEFF`` and the enabled set are registered.
Placement uses the union of the old and new enabled sets until every vector admitted under the old
set is placed, so a vector admitted before a disable still finds its banks. Handles given up to
cycle *w* + 7 may name banks of the old set, and from *w* + 8 on chunks go only to the new set.

A store clear holds ``ing_ready`` low until no vector is admitted and unplaced. It then frees every
row on one edge, steps the 2-bit generation and lets admission resume. A returned handle of
another generation is malformed. The queue manager is reset with the core, and a core reset sets
the generation to zero.

Configuration ring and bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring carries a command word and a data word per request. A node takes a valid word as a
command only when the valid bit was low in the cycle before, and the flip-flop that remembers
that bit has no reset, so a node that leaves reset in mid-request drops the rest of that request
and frames the next one correctly. A node forwards a word two cycles after it arrives. A command
that is already done or failed is forwarded unchanged whatever its hop count.

The access crosses to ``core_clk`` through a four-phase request and acknowledge with two-flop
synchronizers. The command, address and write data are held in registers of the ring half and the
read data in a register of the core half. The held registers have no reset and load only when an
access starts or completes, so a reset of the other side never sees them half-changed. The ring
half starts a request only after it has seen the acknowledge low. A node that sees the core in
reset answers failed at once, and one that sees the core reset assert while it waits withdraws the
request and answers failed. Every register access is idempotent, with no clear-on-read.

Release 1.1: peak occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``PEAK_OCCUPANCY`` (address 0x0A) to ``mdc_regs`` and moves the ``ID`` version
to 0x02. The register holds the highest occupancy since the core reset or its last write, as the
interface specification gives in its section Peak occupancy. It is built from two 12-bit registers
and a compare:

* ``occupancy_seen`` copies ``u_alloc.occupancy`` every core cycle;
* ``peak`` loads ``occupancy_seen`` through its own clock gate, enabled by the core reset, by a
  write of the register or by ``occupancy_seen > peak``, and loads 0 in reset, as the other gated
  registers of ``mdc_regs`` do;
* the read multiplexer of ``mdc_regs`` gains one 12-bit input at 0x0A.

The compare reads the copy, not ``u_alloc.occupancy`` itself, because the occupancy register starts
the admission path to ``ing_ready``, one of the longest in the block. The copy adds one inverter
load to each occupancy bit and nothing to the path, and it makes the register follow the occupancy
one cycle late, which the interface states.

The patched RTL synthesizes to 24 more flip-flops and one more clock gate, and the ECO adds one
clock buffer behind that gate. The cones of the new and changed registers (the new flip-flops, 12
bits of the bridge's read data register and its result bit) hold 154 gates, of which the read
multiplexer is most, and read 26 gates that release 1.0 already holds. The release's own
read-multiplexer gates that nothing reads any more, 59 in the routed layout, are removed. The change
is delivered as a functional ECO on the routed database of release 1.0, which has no spare cells, so
it changes the base layers. The new cells lie beside ``mdc_regs`` and the bridge's core half, near
(120, 37) um, south of the keep-out and east of the sensor corridor.

The 24 new flip-flops are scan flip-flops on ``core_clk``. The ECO splices them into the four core
chains that run nearest, six into each, after the chain flip-flop nearest to each, so the core
chains hold 673 to 675 flip-flops in release 1.1 and stay within the balance that the floorplan
check allows. The new clock gate takes ``scan_en`` as its test enable, so ``peak`` shifts in
``shift`` mode, and its clock pin hangs on the tree leaf whose arrival, plus the gate's own delay,
matches the flip-flops around it. ``core_clk`` then has 10,045 flip-flops.

Release 1.3: the free guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (level ``mdc_eco2``) is release 1.1 with one change in the frees, and ``ID`` version
0x03. Ports, clocks, modes, budgets, outline, pins, banks and the dequeue latency are release 1.1's.

The fault lies in the lookup of a last copy. In the cycle in which ``D1`` holds the handle, each
named row's bit is read from the bank's bitmap into ``row_in_use_q``, and on the next edge the free
counts the row in ``OCC`` and the bank's free-row count only if that bit was set. An allocation
enters the bitmap one edge after it is chosen (``pending_q``), so in the cycle after a row is chosen
the bitmap does not hold it yet. In releases 1.0 to 1.2 the bitmap's clear took the bare free, so a
last copy whose lookup fell in that cycle counted a double free and still cleared the row, after the
allocation had set it. The row was then free in the bitmap while ``OCC`` and the free-row count held
it, and the bank could give it to a second vector. A corrupted or stale handle from the queue
manager can do this, and the block can't tell it from a good one.

In release 1.3 a free changes only the rows that its lookup found in use. A row found free, one
whose allocation has not reached the bitmap included, counts once in ``DOUBLE_FREE`` for the handle
and is left as it is. The change is in ``mdc_alloc_rows``:

* the release decode takes ``freed`` (the free gated by ``row_in_use_q``) in place of ``free``, so
  the bitmap's clear and the counted free come from one decision;
* the lookup's bypass for a free of the same row on the lookup edge takes ``freed`` too, so a second
  handle that names a row which the first handle's free leaves set finds it in use;
* the lookup register, the bitmap's clock gate and its enable keep their timing and logic.

With both, in every cycle each bank's free-row count equals 256 minus the rows that are set or
pending (``used_q | allocate_mask``), ``OCC`` equals the sum of those rows over all banks, and an
allocation never takes a row that is set or pending, for any mix of handles, store clears, bank
disables and resets. The invariant counts pending rows, because ``OCC`` takes a vector on the edge
at which it is placed and its rows enter the bitmap one edge later. The RTL asserts both counts
(``a_free_rows_counted`` in each bank, ``a_occupancy_counted`` in ``mdc_alloc``) beside the
existing assertion that a chunk only goes to a free row.

The change is delivered as a functional ECO on release 1.1's routed database. In the layout each
bank's ``free`` reaches its release decode and its bypass through a few gates and inverters, and
``freed`` already exists as a net, in one polarity or the other, where the counter reads it. The
edit moves those gates' inputs from ``free`` onto ``freed`` (46 pins in 8 banks) and adds an
inverter in the six banks where only the other polarity exists. Eight inverters that copied
``free`` lose every load and are removed. The ``ID`` version bit 8 needs a new read-back cone of
five gates in place of four, south of the keep-out near (121, 36) um. In all, 11 cells are added and
12 removed, and the new inverters lie beside their banks' free-row logic. Copying the changed
registers' fan-in cones, as release 1.1's stage does, would have copied the next-state logic of all
2,048 bitmap registers, so this edit is found differently (see the ECO's run record).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - period
     - sinks
   * - ``core_clk``
     - 943 ps
     - 10,021 flip-flops (10,045 in release 1.1) and the eight SRAM clock pins
   * - ``ring_clk``
     - 4 ns
     - 140 flip-flops of the ring node and the ring half of the bridge

The two clocks are asynchronous. The only crossings are the request and acknowledge of the
bridge, through ``mdc_sync``, and the held registers, which are stable whenever the other side
samples them. The constraints bound each crossing with a maximum delay and no hold check.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``mdc_clock_gate``) serve each pipeline stage, each
bank's free-row bitmap and the counters. Their test enable is ``scan_en``, so every register
shifts in ``shift``.

The SRAM clock pins are taken from the tree about 60 ps ahead of the bank registers. The macros
need 50 ps of hold at their inputs, and the early clock covers most of it without hold buffers
on 8 x 266 input pins. It also gives the read path 60 ps more. The write side pays 60 ps, which its
short path through the bank channel can spare (see `Timing budgets`_).

The port registers of each side are balanced within 30 ps of their mean clock arrival, because
the port budgets count from that mean.

Resets
------

Each domain has its own reset, ``core_rst_n`` and ``ring_rst_n``, active low. Both are
asynchronous at the pins and synchronized, assertion and release alike, by two flip-flops of
``mdc_reset_sync`` on the domain's clock. The reset pin goes into the first flip-flop's D input
and the cells' asynchronous set and reset pins are tied inactive. Every port of a domain
therefore changes only after an edge of its own clock, also when its reset asserts, and the clock
must run during reset.

The handshake outputs (``ing_ready``, ``qm_enq_valid``, ``egr_valid``, ``ring_out_valid``) are
gated by the synchronized reset right after their port flip-flops, so no port accepts or gives a
transfer while the logic behind it is in reset. This AND gate is the only logic between a port
and its flip-flop. Every other flip-flop takes the synchronized reset synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset.

A reset of one domain leaves the other running. A core reset empties both pipelines, frees every
row, returns the core registers to their reset values and sets the generation to zero. A ring
reset clears the ring node and the ring half of the bridge. The minimum length of each reset is
given in the interface specification, section Resets. The core reset's minimum is long enough for
a pending ring access to be withdrawn before the core leaves reset.

In test, ``scan_mode`` selects the reset pin around the synchronizer, so the tester controls the
reset directly.

The synchronizer has two descriptions. The RTL (rtl/mdc_reset_sync.sv) has its two stages as
registers, which every simulator updates together with the registers that read the synchronized
reset. Synthesis reads rtl/cells/mdc_reset_sync.v in their place, which builds the stages from
``DFFASRHQNx1_ASAP7_75t_R`` with set and reset tied off. That flip-flop has no scan twin, so scan
leaves it outside the chains. Its kit model is a zero-delay primitive whose output changes in the
same simulation step as the clock edge, so in RTL simulation the registers behind it would race it
for the reset's value. Each stage of the RTL stores what its cell stores (the second the
complement), and equivalence proves every netlist equal to the RTL. The other kit cells in the RTL
can't race in this way. The tie cells are constant, and the clock gate's output is a clock: the
registers behind it take their edge in the same step as the other registers, before any of them
changes.

Scan
----

Every flip-flop is a scan flip-flop except the four of the two reset synchronizers, which stay
outside the chains so that shifting never disturbs a reset. The ASAP7 scan flip-flop
(``SDFHx1_ASAP7_75t_R``) has only an inverted output, so the chains invert at every stage, which
the shift test allows for.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - ports
     - stitched
   * - 15
     - ``core_clk``
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - by location after the first global placement
   * - 1
     - ``ring_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - by location after the first global placement

No chain ends on the first stage of a synchronizer. In ``shift``, ``scan_en`` and ``scan_mode``
are 1 and both clocks run at 100 MHz. In ``func`` both are 0. The 10,019 core flip-flops on the
chains give core chains of 667 to 669 stages (673 to 675 in release 1.1), and the ring chain has
138. The integration notes list the length of each chain.

Floorplan
---------

The floorplan follows the data flow. Ingress enters on the west and egress leaves on the east,
the queue manager is to the north, and the ring, clocks and test pins are to the south. The banks
stand in two pairs of columns with their pins facing a channel between them, in a north and a
south row, and the packed chunks cross from west to east between the rows.

Cell area
~~~~~~~~~

The estimate below was the planning figure, and it sized the first floorplan. The frozen outline
rests on the synthesized cell area instead.

.. list-table:: Flip-flop estimate (8 banks)
   :header-rows: 1
   :widths: 50 20 30

   * - registers
     - flip-flops
     - note
   * - ``E1`` ingress register
     - 793
     - data, bitmap, valid
   * - ``E2`` and ``E3``
     - 1,700
     - data and prefix sums
   * - ``E4`` chunk bus
     - 800
     -
   * - bank registers (``E5`` and ``D2``)
     - 2,130
     - 8 x (256 data, 8 address, write and enable)
   * - free-row bitmaps
     - 2,048
     - 8 x 256
   * - ``D1``, ``qm_enq`` and dequeue control
     - 230
     -
   * - ``D3`` chunk register
     - 800
     -
   * - ``D4`` egress register
     - 793
     -
   * - counters, registers, occupancy, ring
     - 700
     -
   * - total
     - about 10,000
     -

At 0.36 um² for ``SDFHx1_ASAP7_75t_R`` (1.35 x 0.27 um) the flip-flops take about 3,600 um². The
other 40,000 instances are mostly two-input multiplexers and AND-OR gates of the networks, selects
and buffers, at about 0.085 um² on average, or 3,400 um². The cells come to about 7,000 um².

The first synthesis of the frozen RTL has 53,108 standard cells besides the eight SRAMs, 10,161 of
them registers. The floorplan stage of the flow (run 002) measures their area from the cell
outlines as 7,125 um², 2% above the estimate.

Outline
~~~~~~~

One ``fakeram7_256x256`` measures 33.25 x 84.0 um (2,793 um²), so the eight banks take 22,344 um².
With the synthesized cell area, 52% utilization asks for a core of

.. math::

   A = \frac{7{,}125 + 22{,}344}{0.52} = 56{,}671\ \mathrm{um^2}

and at 1.2 to 1 its height is sqrt(56,671 / 1.2) = 217.3 um. The height is rounded to a multiple
of 2.16 um, where the 0.27 um rows and the 0.048 um M4 tracks of the macro pins line up again, so
the core is 101 x 2.16 = 218.16 um high (808 rows). The width then follows from the area,
259.77 um, which the 0.054 um site grid makes 259.794 um (4,811 sites). The core is therefore
259.794 x 218.160 um (1.191 to 1) with its lower-left corner at (2.16, 2.16). A margin of 2.16 um
on every side carries the pins, so the die is 264.114 x 222.480 um. The cells and macros
(29,469 um²) fill 52.0% of the 56,677 um² core.

Cell area grows with scan, the clock tree and repair after the outline is fixed. The 52% is the
starting figure, measured on the synthesized netlist before scan replacement. The floorplan stage
of run 002 reports the outline, the keep-out, the macro positions and the pin counts given in this
section.

Keep-out
~~~~~~~~

The keep-out for the pipe's process monitor and thermal sensor is centred at 0.40 x 264.114 =
105.646 um from the west edge of the die and 0.45 x 222.480 = 100.116 um from its south edge. The
flow takes both shares of the die, which is the block's outline as the chip sees it, and not of
the core. Shares of the core would move the centre 0.43 um east and 0.22 um north. The keep-out
is the box x 90.646 to 120.646 um, y 85.116 to 115.116 um in die coordinates. It carries a
routing blockage on M1 to M4 and a placement blockage that extends 4 um beyond it, and the rows
are cut around it. The M1 and M2 followpin rails therefore stop at the blockage, and the cells
beside it are fed from the other end of their rows.

The keep-out lies in the centre gap between the bank columns. Its lower edge is 1.04 um below the
top of the south row (86.16 um), so in the gap the box reaches from the band down into the south
row's height. The placement blockage (x 86.646 to 124.646 um) stays 3.99 um clear of the west pair
and 7.01 um clear of the east pair. Nothing but M5 and above crosses the box, and the west-to-east
buses pass it on M6.

The sensor's wires leave the box through a corridor straight down to the die's south edge. That
edge is the nearest (85 um against 91 um to the west edge, through the band and the ingress bus),
and the south half of the centre gap holds only the ring, the registers and the reset
synchronizers. The corridor is 5.4 um wide, centred under the box (x 102.946 to 108.346 um, y 0 to
85.116 um), and has the box's rules: a routing blockage on M1 to M4, a placement blockage 1 um
wider on each side, and rows cut. The south pins are spread on both sides of its mouth. The signal
count that it provides for is stated in the integration notes.

Macro placement
~~~~~~~~~~~~~~~

The SRAM's signal pins are all on its west edge on M4, with the clock and address near its top.
The banks stand in columns that pair up around a 14 um pin channel. The west column of a pair is
mirrored (MY, pins east) and the east column upright (R0, pins west). The north row is flipped top
to bottom as well (R180 and MX), so that the clock and address pins of every bank face the band
between the rows, where the tree and the bank registers are. The first pair sits at the west edge
of the core and the second 11 um east of the keep-out. Banks 0 to 3 form the south row, flush with
the south edge of the core, and banks 4 to 7 the north row, flush with its north edge.
Only R0, MY, MX and R180 are legal, because the M4 pins need a horizontal approach. Each x is
snapped to the site grid.

.. list-table:: Macro positions (lower-left corner, 8 banks)
   :header-rows: 1

   * - bank
     - row
     - x (um)
     - y (um)
     - orientation
     - pins face
   * - 0
     - south
     - 2.160
     - 2.160
     - MY
     - east
   * - 1
     - south
     - 49.410
     - 2.160
     - R0
     - west
   * - 2
     - south
     - 131.652
     - 2.160
     - MY
     - east
   * - 3
     - south
     - 178.902
     - 2.160
     - R0
     - west
   * - 4
     - north
     - 2.160
     - 136.296
     - R180
     - east
   * - 5
     - north
     - 49.410
     - 136.296
     - MX
     - west
   * - 6
     - north
     - 131.652
     - 136.296
     - R180
     - east
   * - 7
     - north
     - 178.902
     - 136.296
     - MX
     - west

The east pair starts 11 um east of the keep-out at x 131.646 um, which the site grid moves to
131.652 um. The west channel runs from x 35.41 to 49.41 um and the east channel from x 164.902 to
178.902 um, both 14 um wide. A flipped bank's pins fall half a track off the M4 grid when it is
flush with the core's top, so the north row sits 0.024 um lower, at y 136.296 um. The band between
the rows runs from y 86.16 to 136.296 um (50.136 um).

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 18 62

   * - region
     - x (um)
     - contents
   * - west pair
     - 2.16 to 82.66
     - banks 0, 1, 4 and 5, their bank registers, bitmaps, next-free search and row decode in the
       channel, and ``mdc_pack`` in the band between the rows
   * - centre gap
     - 82.66 to 131.652
     - the keep-out. North of it the bank choice, ``D1`` and the ``qm_enq`` register under the
       ``qm_`` pins. South of it ``mdc_ring``, ``mdc_regs`` and the reset synchronizers over the
       south pins.
   * - east pair
     - 131.652 to 212.152
     - banks 2, 3, 6 and 7 and their channel logic
   * - east strip
     - 212.152 to 261.954
     - ``D3`` chunk register, expansion network and ``D4`` egress register under the ``egr_``
       pins

Only the occupancy compare and the choice itself are central. Each bank's bitmap, next-free search
and row decode sit in or beside its channel. A rough density check at 8 banks: ``mdc_pack``
(about 3,300 flip-flops and the compaction network, 1,900 um²) in the west band (80.5 x 50.16 um,
4,040 um²) is at about 47% before repair, the channel logic of four banks (about 960 um²) in a
channel of 3,050 um² at about 31%, and the east strip (about 1,100 um² in 10,900 um²) at about
10%.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - side
     - ports
     - pins
     - layer and spread
   * - west
     - ``ing_valid``, ``ing_data``, ``ing_bitmap``, ``ing_ready``
     - 794
     - M4 and M6 alternately, within the band (1,045 M4 and 784 M6 tracks), straight into
       ``mdc_pack``
   * - east
     - ``egr_valid``, ``egr_data``, ``egr_bitmap``
     - 793
     - M4 and M6 alternately, within the band, facing the west pins, straight out of the
       ``D4`` egress register
   * - north
     - ``qm_enq_*``, ``qm_deq_*``
     - 131
     - M5, over the centre gap
   * - south
     - ``ring_in_*``, ``ring_out_*``, clocks, resets, ``scan_*``
     - 104
     - M5, over the centre gap

Pins are spread evenly over the tracks of their span.

West-to-east buses
~~~~~~~~~~~~~~~~~~

Two 768-bit buses cross from west to east past the east macros and the keep-out: the chunk bus
from ``E4`` to the east channel, and the west channel's partial read data on its way to ``D3``.
With the handles and control this is about 1,550 nets. M2 serves local wiring, so the buses run
on the other two horizontal signal layers, M4 and M6. In the band and the gap both are used, over
the macros and the keep-out only M6.

The tightest cut is through banks 2 and 6:

.. list-table:: Tracks at the cut through banks 2 and 6
   :header-rows: 1

   * - where
     - layer
     - pitch (um)
     - height (um)
     - tracks
   * - band
     - M4
     - 0.048
     - 50.16
     - 1,045
   * - band
     - M6
     - 0.064
     - 50.16
     - 784
   * - over the macros
     - M6
     - 0.064
     - 2 x 84.0
     - 2,625
   * - total
     -
     -
     -
     - 4,454

The buses use about 35% of those tracks, which leaves most of the band's M4 for local wiring. M6
carries no power straps anywhere, to keep these tracks free. At the keep-out the cut is wider,
because M4 also runs above and below the box and M6 runs over it.

More banks
~~~~~~~~~~

With 9 banks the same rules give a die of about 281 x 233 um, and with 10 about 292 x 246 um,
with the cell area of each taken from the synthesis of run 001 (about 600 um² more per added
bank). Both need a fifth column east of the second pair, which leaves only about 12 and 19 um for
the east strip. In both the keep-out's lower edge (90.0 and 95.8 um) clears the south row. This is
the alternative that was not taken, because run 001 kept 8 banks.

Power grid and IR drop
----------------------

The block is fed from the chip's flip-chip bumps, assumed in a staggered array in which each
rail's bumps are 50 um apart, with 16 um pads landing on the block's M9 straps. The integration
notes state this as a requirement on the chip.

.. list-table:: Grid
   :header-rows: 1
   :widths: 12 12 16 60

   * - layer
     - direction
     - width (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - followpin rails on every row, cut at the keep-out
   * - M5
     - vertical
     - 0.12
     - straps, one of each rail every 5.4 um, across the cell rows and the macros' M4 power pins
   * - M6
     - horizontal
     -
     - no straps, since M6 is the west-to-east signal layer over the macros
   * - M7
     - vertical
     -
     - no straps. M7 runs the same way as M5, so straps there could reach the M5 straps only
       through M6 metal along them, and M6 is kept for the west-to-east buses. The M8 mesh
       reaches M5 through via stacks of two cut rows at each crossing instead, so their M6
       pads close only a few tracks
   * - M8
     - horizontal
     - 1.6
     - mesh, one strap of each rail every 10.8 um
   * - M9
     - vertical
     - 1.6
     - mesh, one strap of each rail every 10.8 um, under the bump pads

The M9 pitch follows from the pads. A 16 um pad must cover at least one whole 1.6 um strap of its
own rail wherever the bump array falls on the block, so the straps of one rail can be at most
16 − 1.6 = 14.4 um apart. The mesh takes 10.8 um, twice the M5 pitch. Via arrays between M5 and
M8 and between M8 and M9 need a cut pitch of their own to meet the spacing rules.

Static IR drop is judged at the typical corner (0.7 V), so 2.5% is 17.5 mV on each rail.

.. list-table:: Power estimate at the typical corner
   :header-rows: 1

   * - part
     - estimate
   * - eight SRAMs at 6 mW
     - 48 mW
   * - flip-flops and clock tree (about 10,000 flip-flops at 1.06 GHz)
     - 24 mW
   * - data paths and leakage
     - 16 mW
   * - total
     - 88 mW, 126 mA on each rail, 1.6 W/mm² of core

About 23 bumps of each rail land on the block (58,760 um² at 2,500 um² a bump), each carrying
about 5.4 mA. Over an SRAM the density is higher (6 mW on 2,793 um²), 7.7 mA a bump. The M8 and
M9 straps at 0.4 ohm a square, 1.6 um wide every 10.8 um, act as a sheet of 2.7 ohm a square for
each rail. A finite-difference solution of that sheet, fed by a 16 um pad at the centre of each
50 um cell and loaded uniformly, gives 2.7 mV at the SRAM density. A bump that touched a single
point instead of the straps under its pad would give about three times that.

.. list-table:: IR-drop budget for each rail
   :header-rows: 1

   * - part of the path
     - estimate
     - budget
   * - bump pad through the M9 and M8 mesh
     - 2.7 mV
     - 7.0 mV (1.0%)
   * - vias from M8 down to M5, M5 straps and the macros' M4 pins
     - 3 mV
     - 6.0 mV (0.9%)
   * - M1 and M2 rails between straps
     - 0.5 mV
     - 2.0 mV (0.3%)
   * - margin
     -
     - 2.5 mV (0.3%)
   * - total
     - 6 mV
     - 17.5 mV (2.5%)

The via stacks over the macros carry each SRAM's whole current, and a single cut there is 8 to
12 ohm, so every crossing of M5 with the straps above takes a via array. The block's 2.5% covers
the whole drop from the bump pad to the cells. The drop of the package and bumps ahead of the pad
is part of the chip's own budget, and the sign-off analysis feeds the grid at the assumed bump
positions.

Timing budgets
--------------

Setup
~~~~~

The usable setup budget at the slow corner is the period less the uncertainty, with the data
path derated by 5%:

.. math::

   t_{usable} = \frac{943 - 28}{1.05} = 871\ \mathrm{ps}

The early derate on the capture clock costs a few more picoseconds on the branches that launch
and capture clocks do not share. The SRAM has only a typical view, so its delays are derated by
10%, which turns its 218 ps clock-to-output into 240 ps and its 50 ps setup and hold into 55 ps.

.. list-table:: Paths expected to bind (est.)
   :header-rows: 1
   :widths: 55 15 15 15

   * - path
     - estimate (ps)
     - budget (ps)
     - margin (ps)
   * - ``D1`` through the bank choice to a south bank register, about 200 um
     - 500
     - 871
     - 371
   * - SRAM read (240 ps) through the partial select and 175 um of wire to ``D3``
     - 470
     - 931
     - 461
   * - ``D3`` through the expansion network to ``D4``
     - 400
     - 871
     - 471
   * - compaction stages ``E2`` and ``E3``
     - 350 each
     - 871
     - 521
   * - bank register to the SRAM pins, in the channel
     - 150
     - 756
     - 606

The SRAM read path gains the 60 ps by which the SRAM clock is early, and the path into the SRAM
loses it with the 55 ps of setup. Synthesis mixes RVT and LVT, with SLVT on at most 25% of
instances. Long paths are fixed in the RTL until placed timing at the slow corner, with scan,
clock gates, OCV and uncertainty, is within about 5% of the period.

At the fast corner the SRAM clock advance shrinks to about 29 ps. A bank register's clock to
output and the channel wire then leave 3 to 16 ps of hold slack at the SRAM pins, so only a few
buffers are needed.

Port budgets
~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the block's port registers. The block has
what the outside delay leaves, less the uncertainty and the 5% derate.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - clock
     - outside delay
     - inside budget
   * - west
     - ``ing_*`` in, ``ing_ready`` out
     - ``core_clk``
     - 380 ps
     - (943 − 380 − 28) / 1.05 = 510 ps
   * - east
     - ``egr_*`` out
     - ``core_clk``
     - 380 ps
     - 510 ps
   * - north
     - ``qm_*`` in and out
     - ``core_clk``
     - 470 ps
     - (943 − 470 − 28) / 1.05 = 424 ps
   * - south
     - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 1.8 ns
     - (4000 − 1800 − 28) / 1.05 = 2,069 ps

Each input is driven by ``BUFx2_ASAP7_75t_R``. Outputs drive 2 fF, and 4 fF on the north side.
Inside, an input crosses the pin buffer and the wire to its register, and an output the register,
the reset gate of a handshake output and the wire to the pin. The north ports are the tightest,
so the ``D1`` and ``qm_enq`` registers sit right under the ``qm_`` pins. The minimum delays are 0,
so hold at a port register is met by the input buffer and wire, with hold buffers where needed.

RTL freeze
----------

The RTL is frozen at commit b518953 with ``BANKS`` = 8, and the outline derived under `Outline`_
is fixed from then on. After the freeze, change the RTL only for a reason that a report, a review
finding or a failing test gives, and name that reason in the commit message.

Estimates to be measured
------------------------

The figures below are estimates of this plan. Those that the frozen RTL settles are measured on
its synthesis, floorplan and scan stitching. The README's table gives the others as the layout
runs measure them.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - instances
     - about 50,000
     - 53,116 synthesized, SRAMs included
   * - flip-flops on ``core_clk``
     - about 10,000
     - 10,021
   * - cell area
     - 7,000 um²
     - 7,125 um² synthesized
   * - die (8 banks)
     - 265.57 x 220.32 um
     - 264.114 x 222.480 um
   * - utilization before scan
     - 52.0%
     - 52.0%
   * - placed setup slack, slow corner
     - within 5% of the period
     - see README
   * - power at the typical corner
     - 88 mW
     - see README
   * - static IR drop, each rail
     - 6 mV (0.9%)
     - see README
   * - core scan chain length
     - about 670
     - 667 to 669

The SRAM has only a typical-corner view. Every figure that rests on it, the read path and the
SRAM power among them, stays an estimate until a characterized view exists.

Ten-bank derivative (``mdc10``)
-------------------------------

``mdc10`` is the deeper-buffer variant for pipes that hold more multicast copies. It is a level of
its own, built by the same flow from release 1.1's source with ``BANKS`` = 10 and the top module
named ``mdc10``. The ports, clocks, modes, scan ports and targets are those of release 1.0, the
usable capacity ``Bcap`` is 1,255 chunks (the reset value of ``THRESHOLD``) and ``ID`` reads
0x4D44020A. ``make mdc10-source`` copies ``rtl/``, the testbench and the model, applies release
1.1's patches and then ``mdc10/rtl.patch``, which sets the top's name and the parameter's default.
``make LEVEL=mdc10 TARGET`` (or ``make mdc10-TARGET``) runs any flow target on the derivative,
with its files under ``build/mdc10``. What differs by level is in ``flow/config.mk`` and in
``flow/settings_mdc10.tcl``, which the stage scripts read after ``flow/settings.tcl``.

Size
~~~~

The first synthesis of the derivative has 62,881 standard cells besides the ten SRAMs (62,891
instances), 11,400 of them registers. This is 0.6% above the planning figure of about 62,500,
which came from release 1.0's RTL at ten banks (62,533 instances in run 001, and the same again in
run 013). Release 1.1's patch adds 24 registers at either bank count, but 358 instances at ten
banks against 6 fewer at eight, so most of the difference lies in how synthesis maps the two
sources rather than in the new logic. The floorplan stage measures the cells at 8,358 um²
and the ten banks at 27,930 um². The routed layout holds 76,717 cells, 1.22 for each synthesized
cell, against 1.20 in release 1.0.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

With the same rules as release 1.0, 52% utilization asks for

.. math::

   A = \frac{8{,}358 + 27{,}930}{0.52} = 69{,}785\ \mathrm{um^2}

and a height of sqrt(69,785 / 1.2) = 241.2 um, which is 112 x 2.16 = 241.920 um. The width is
then 288.468 um (5,342 sites). The core is 288.468 x 241.920 um (1.192 to 1) and the die, with the
2.16 um margin, 292.788 x 246.240 um (72,096 um²). The keep-out is centred at 0.40 x 292.788 =
117.115 um and 0.45 x 246.240 = 110.808 um, so it is the box x 102.115 to 132.115 um, y 95.808 to
125.808 um. This outline was fixed once placed timing had met the bar under `Timing of the
derivative`_ (run 013), and it is not changed afterwards.

Bank columns
~~~~~~~~~~~~

The banks stand in five columns of two, bank b in the south row and bank b + 5 above it. The rows
are flush with the south and north edges of the core, so the band between them is 73.9 um tall and
holds the keep-out wholly. Three arrangements of the columns were placed and globally routed on
the same netlist, with release 1.0's grid (run 013):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - figure
     - A: pair, corridor, pair and a fifth column
     - B: pair, corridor, fifth column and pair
     - E: pair, corridor at the keep-out's west end, three columns
   * - columns from the west (um)
     - 2.2, 49.4, 143.1, 190.4, 237.6
     - 2.2, 49.4, 143.1, 180.4, 227.6
     - 2.2, 49.4, 112.5, 159.8, 207.0
   * - east strip
     - 19.8 um
     - 29.8 um
     - 50.3 um
   * - placed WNS
     - +51.7 ps
     - +52.1 ps
     - +43.8 ps
   * - global route WNS
     - +48.0 ps
     - +24.6 ps
     - +29.0 ps
   * - tracks over the adjusted capacity
     - 878 at 860 edges
     - 167 at 159 edges
     - 408 at 392 edges
   * - M4 tracks at the tightest west-to-east cut
     - 1,539 (band under a column)
     - 1,539 (band under a column)
     - 914 (band under the keep-out and column 2)
   * - widest gap for the north and south pins
     - 60.5 um
     - 60.5 um
     - 29.9 um

Arrangement A is built. It keeps the most setup margin at global route, where both others lose it
on the bank rank (B) or on the free-row search of the west banks (E), and no GCell edge overflows
its real capacity in any of the three. The crowding that A has in the band east of the keep-out
routes without a marker. The fifth column's pins face the east pair's back across a channel of
their own, the corridor leaves the middle of the keep-out's foot as in release 1.0, and the queue
manager's and the south pins keep the 60.5 um gap between the west pair and the east pair. The
cost is a narrow east strip, so the egress registers sit in the band.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.0's layers and rules and the assumed bump array, 16 um pads with each
rail every 50 um, staggered about the die's centre. On the wider die this puts the nearest VDD
bump column 46 um from the west edge, against 33 um in release 1.0, and the ingress logic at that
edge is the densest in the block. With release 1.0's grid the static drop on VDD was 3.13% there
(21.9 mV, run 013). ``flow/settings_mdc10.tcl`` therefore widens the M8 and M9 straps from 1.6 to
2.0 um, the M5 straps from 0.12 to 0.216 um, and gives each stack from M5 to M8 four rows of cuts
instead of two. The drop is 1.95% with all three (13.7 mV), 2.43% with the wider mesh alone and
2.72% with the deeper stacks alone. The wider M5 straps and the larger landing pads on M6 and M7
cost routing room: 1,382 tracks over the adjusted capacity at global route, against 878, still
with none over the real capacity.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Two paths grow with the bank count. The bank rank (``free_rows`` through the pairwise compares and
the count of banks ahead, into ``rank_q``) adds up nine inputs instead of seven, and the returned
handle's banks (``d1_handle`` through the read-set lookup into ``next_row``) select among ten live
entries. Placement reads about 21 ps above sign-off (run 010), so placed slack at the slow corner,
with scan flip-flops, clock gates, OCV and uncertainty, must be at least +22 ps before detailed
routing starts and before the outline is fixed. Below that, the derivative's RTL would be
restructured in a patch of its own, applied to the copy.

The flow reports both paths at placement, global route and on the final layout, together with the
slowest SRAM read into the dequeue's ``D3`` registers. The sign-off column times the final layout
on the sign-off command's slow-corner parasitics (``make growing-paths``), all on the layout of
run 014:

.. list-table::
   :header-rows: 1

   * - worst setup slack
     - placement
     - global route
     - final, flow's extraction
     - sign-off
   * - bank rank
     - +68.8 ps
     - +52.4 ps
     - +48.6 ps
     - +60.3 ps
   * - returned banks
     - +99.5 ps
     - +126.8 ps
     - +101.3 ps
     - +113.8 ps
   * - bank read to ``D3``
     - +215.5 ps (bank 5)
     - +213.2 ps (bank 5)
     - +174.0 ps (bank 5)
     - +187.7 ps (bank 5)
   * - whole block
     - +52.4 ps
     - +27.3 ps
     - +23.1 ps
     - +39.8 ps

Both paths meet the bar with 30 ps or more to spare at placement, so the derivative needs no RTL
patch. The worst path of the routed block is the expansion network from ``D3`` to the egress
register, in the narrow east strip.

A faster grade of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mdc10`` is built for 1.06 GHz, and nothing below is done. A faster grade would meet the first
limit in the east of the band, where the worst path, the routing overflow and the narrowest strip
of the floorplan all lie. From the figures of runs 013 and 014, it would change these first, in
this order:

1. **The expansion network's place and clock.** The worst path at sign-off (+39.8 ps, run 014)
   runs from ``u_unpack.d3_bitmap[16]`` through the expansion network to
   ``u_unpack.egr_data[738]``. It is 14 cells deep but short: its ends lie 27 um apart (x 236, y
   117 and x 242, y 138 um), so its cost is in cells, not in wire. On the flow's routed timing
   (+23.1 ps) its launch clock arrives 52 ps after its capture clock (347.7 against 295.8 ps), of
   which the common part of the tree gives back 24.3 ps, and only 3.35% of the block's instances
   are SLVT. The 793 ``D3`` registers sit at x 217 to
   251 um and the 768 egress registers at x 236 to 288 um, all inside the band, since the east
   strip beside the egress pins is too narrow to hold them. A faster grade would first give the
   ``D3`` registers an earlier clock. The egress registers are port registers, which must stay
   within 30 ps of their mean arrival (19.8 ps on run 014), so they can't take a much later
   clock. It would then fence the expansion network next to the egress pins once the strip has
   room. The
   dequeue latency is at its limit of 5 cycles, so the network can't take another pipeline
   stage.
2. **The east strip's width.** Arrangement A leaves 19.8 um between the fifth column and the
   core's east edge, against 29.8 um for B and 50.3 um for E. B and E lost setup at global route
   on the bank rank (+24.6 ps) and on the free-row search of the west banks (+29.0 ps), against
   A's +48.0 ps. A faster grade would keep A's order of columns and widen the die by 10 to 30 um,
   so that the strip holds the egress registers. The outline is now a goal of the derivative's
   limits, so that is a new outline, not a change to this one.
3. **The channel mouths.** At global route (run 014) 1,382 tracks lie over the adjusted capacity
   and none over the real capacity. 778 of them are in the 14 um channel between the east pair's
   columns (banks 2 and 3 below, 7 and 8 above, x 176 to 190 um) and at its two mouths where it
   meets the band, 428 elsewhere in the band east of the keep-out, 127 west of it and 49 around
   it. The chunk bus and the read data of the east banks meet the egress logic there. Run 014's
   grid added 504 of those tracks (878 in run 013) and cost 19 ps of setup, most of it to the
   crowding at its larger via pads. A faster grade would widen that channel, or keep cells out of
   its mouths with partial placement blockages, and would give back release 1.0's M5 strap width
   wherever the drop allows.

The growing paths are not first: at sign-off the bank rank has +60.3 ps and the returned banks
+113.8 ps, and the slowest bank read +187.7 ps (run 014).

Spare-cell base (``mdc_spares``)
--------------------------------

Releases 1.1 and 1.3 changed the base layers of release 1.0, because release 1.0 has no spare
cells, so each of them needed a full mask set. Release 1.4 is the eight-bank block as it would go to
tape-out: the function of release 1.3 built by the flow from its RTL, on release 1.0's floorplan,
with a fabric of spare cells and an ``ID`` whose version bits can be changed in metal. A later
change of a few gates and flip-flops can then be made in metal only.

The level is ``mdc_spares``. ``make mdc_spares-source`` copies ``rtl/``, the testbench and the
model, and applies the patches of release 1.1, release 1.3 and ``spares/``, in that order.
``spares/rtl.patch`` changes only the identifier. ``make LEVEL=mdc_spares TARGET`` (or ``make
mdc_spares-TARGET``) runs any flow target on the level, with its files under
``build/mdc_spares``, and the top module is still ``mdc``. Ports, clocks, modes, budgets, pins,
banks, keep-out, sensor corridor, power grid, bump array and the 16 scan chains are release 1.0's.
The function, the register map and the dequeue latency are release 1.3's, and ``ID`` reads
0x4D440408.

Fixed outline
~~~~~~~~~~~~~

The flow sizes a level's core from its synthesized cell area at 52% utilization. This level's
synthesis gives 52,637 cells of 7,116 um² besides the SRAMs, against 53,108 of 7,125 um² for
release 1.0, so the sized core would be two site columns narrower (259.686 um) and the die
58,736 um², under the die-area goal of the limits, and the keep-out, the bank columns and the pins,
which are all placed from the die, would move with it. ``flow/settings_mdc_spares.tcl`` therefore
gives release 1.0's core, 259.794 x 218.160 um, as a fixed value, and the floorplan takes it. The
die is 264.114 x 222.480 um (58,760 um²), and utilization at the floorplan reads 52.0%.

Clusters
~~~~~~~~

A cluster holds the cells that a small change of function most often needs. All are RVT at the
smallest drive that the flow's don't-use list allows (the ``xp`` sizes are barred), so they fit in
any gap and load their drivers little.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 14 30 8 48

   * - kind
     - cell
     - count
     - use
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity of a signal, or a pair as a delay on a hold path
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - gating an enable or a decode with one more term
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - a two-way choice, or two terms of a decode
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a compare or a parity bit
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - driving a longer wire to a new load
   * - ``core_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1 (4 beside the register file)
     - one bit of new state on ``core_clk``
   * - ``ring_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1, at the ring node only
     - one bit of new state on ``ring_clk``
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the cluster low

The spare gates' outputs stay open. A cluster is about 5.1 um of cells in one row, 1.39 um², and is
placed as a stack of short rows (1.8 um wide) around its point, so that legalization keeps it
together.

Grid and reach
~~~~~~~~~~~~~~

The clusters stand on a grid of 27 um over the core. Each grid square whose standard-cell area
(outside the banks, the keep-out and the sensor corridor, each with its halo) is at least 15% of
the square gets one cluster, at the point nearest the square's centre where a whole cluster fits.
A 27 um grid puts every point within half its diagonal, 19.1 um, of a cluster. Where a square is
cut by a bank or the keep-out its point moves into the free part, and the spare stage measures
20.0 um as the largest distance from any point of the standard-cell area (29,500 um², sampled every
2 um) to a cluster's point. That gives 58 clusters.

The pitch is tightened beside the logic most likely to change. The stage finds each group's cells
by name after the first global placement and adds clusters around their centroid:

.. list-table:: Clusters beside the logic most likely to change
   :header-rows: 1
   :widths: 40 30 30

   * - logic
     - clusters
     - flip-flops in each
   * - each bank's free-row logic (``u_alloc.gen_rows[b].u_rows``)
     - 1 for each bank, 8 in all
     - 1 on ``core_clk``
   * - the allocator's choice (``rank_q``, ``open_q``, the handle)
     - 1
     - 1 on ``core_clk``
   * - the dequeue decode (``u_unpack`` ``D1`` and ``D2``)
     - 1
     - 1 on ``core_clk``
   * - the register file and its read-back (``u_regs``)
     - 3, 8 um around it
     - 4 on ``core_clk``
   * - the ring node (``u_ring``)
     - 2, 8 um around it
     - 1 on ``core_clk`` and 1 on ``ring_clk``

Every register of the map is in the core domain, so the clusters around the register file carry
four ``core_clk`` flip-flops each: an 8-bit field finds its flip-flops within about 30 um. A
``ring_clk`` flip-flop anywhere else would make a new crossing, so those stand only at the ring
node.

In all there are 73 clusters with 887 cells, 84 of them flip-flops: 1.7% of the 52,637 synthesized
cells and 105 um² (1.5%) of their area. This is more than the round 50 clusters first estimated,
because the banks and the keep-out cut many grid squares and each part needs its own cluster.

The fabric check (``make spare-fabric``) measures the reach after routing, from the centre of
every standard cell to the nearest spare of each kind. Legalization moves a cluster's cells about
1 um from its point, so the bounds are:

* each gate kind and the ``core_clk`` flip-flops: 22 um from any standard cell;
* ``ring_clk`` flip-flops: 22 um from any flip-flop of the ring domain;
* at least 8 ``core_clk`` spare flip-flops within 30 um of the centroid of the register file's
  flip-flops.

Flip-flops, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are created after the first global placement and before stitching. Detailed placement
legalizes them with every other cell, and they are fixed at once, ahead of the repair, so that no
later step moves them (improvement of the placement would otherwise pull the spare flip-flops
towards their scan neighbours). The spare gates, their tie cells and the identifier's tie cells are
dont-touch, so repair and buffering neither use nor remove them.

A spare flip-flop has ``D`` tied low, ``SE`` on ``scan_en`` and ``CLK`` on its domain's clock net
at the root, so it is an ordinary sink of that domain's tree and sits behind no clock gate. The
stitching finds it by its clock like any other flip-flop and puts it on a chain of its domain by
location: the 82 ``core_clk`` spares on the 15 core chains, which hold 674 to 676 flip-flops,
and the two ``ring_clk`` spares on the ring chain. A spare is therefore tested by the
scan flush like any flip-flop, and a change that uses one keeps the chains as they are.

Identifier
~~~~~~~~~~

``mdc_regs`` takes the version byte of ``ID`` from eight instances of ``mdc_tie_bit``. Each holds a
``TIEHIx1`` and a ``TIELOx1`` cell and drives its bit from the cell of its value, and synthesis
keeps both cells and the bit's net (``dont_touch``) instead of folding the constant into the
read-back multiplexer. The spare stage puts each bit's idle cell beside the one that drives it, and
both are fixed and dont-touch. A metal-only change flips a bit by moving the multiplexer's input
from one cell's output to the other's, one connection. The RTL and the reference model give the
version as a constant, and equivalence holds.

Cost
~~~~

The fabric's cost, measured on the layout of run 019 and signed off in run 020:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - cost
   * - cell area
     - 105 um² of spare cells; the signed-off cell area is 9,027.5 um², against 8,881.0 um² for
       release 1.3 and 8,863.6 um² for release 1.0
   * - clock-tree sinks
     - 82 more on ``core_clk`` and 2 more on ``ring_clk``, each an ordinary leaf of its tree
   * - power at TT on the workload
     - 106.3 mW, against 105.5 mW for release 1.3 and 105.8 mW for release 1.0 (estimates, with
       the SRAMs' typical view). The layout is new, so the difference is not the fabric's alone;
       the clock power is 4.58 mW in all
   * - setup and hold
     - none found: sign-off gives +57.0 ps and +8.6 ps, against +40.5 ps and +6.0 ps on release
       1.3's layout (the spares change where the placer puts the rest)
   * - CI
     - 28 steps in two lanes from a fresh clone: 13.3 minutes alone, 17.3 minutes beside two
       sign-off runs (run 020), against 21 steps one after another in 16.9 and 16.8 minutes in the
       same two conditions. One after another, the 28 steps were estimated at about 23 minutes
       (not run)
   * - ``make signoff``
     - 193 minutes in run 020 for five levels, against 121 minutes for four in run 018; the
       estimate was about 170. Six levels with release 1.5 were estimated at about 210 minutes
       (below) and took 184 in run 022

The five levels are independent up to their sign-off runs, so CI runs the steps of each level as a
group and two groups at a time, the longest first. ``make signoff`` still runs the command on two
levels at a time, because three at once took all 47 GB of memory, so the fifth level adds one
sign-off run of about 36 minutes to the chain.

With release 1.5 there are six levels. The fifth level's run went alone in the third round of two,
so release 1.5's run (about 40 minutes at four threads) pairs with it there, and the chain of
sign-off runs stays three rounds long. Release 1.5 adds its stage (two minutes), its GDS and its
synthesis (two minutes) and its scripts (about 15 minutes, most of it its two equivalence proofs,
its own checks and the ID proof), so six levels are estimated at about 210 minutes. Start ``make
signoff`` at least four hours before you need its result.

Idle clusters
~~~~~~~~~~~~~

The grid also puts clusters where little logic lies. On release 1.4's layout (run 020), 9 of the
73 clusters have no functional cell within the 22 um reach, measured as the fabric check measures
it, from a cell's centre to the nearest spare of the cluster. Seven stand in the east strip beyond
the egress logic (clusters 05 and 12 at its south end, 49, 50, 55, 56 and 57 at its north end), and
clusters 51 and 54 stand at the north ends of the pin channels between the north-row banks. A
functional cell here is any standard cell other than a spare, a tap, a filler or a decap, and other
than the 119 buffers that carry only the spares' clock, scan enable or scan path. If you count those
buffers as functional, three clusters (50, 54 and 57) are idle. The nine clusters hold 108 cells of
12.5 um², 0.021% of the die and 12% of the fabric, and leak 13.0 nW at the typical corner. Their
nine flip-flops lengthen core chains 3, 11, 13 and 14 by one bit each but not the longest chain, and
five more buffers (0.42 um², 5.1 nW) serve only them. ``make idle-clusters`` gives these figures.
The 119 buffers that serve the spares are not in the cost table above: they take 10.8 um² and leak
246 nW, more than the spares themselves, because several are LVT and SLVT clock buffers. The
released layout of release 1.4 stays as it is.

Release 1.5: a statistics window (``mdc_eco3``)
-----------------------------------------------

Release 1.5 is the first change made on the spare-cell base. ``CONTROL`` bit 1 clears the four
statistics counters and restarts ``PEAK_OCCUPANCY`` in one core cycle, bit 2 holds all five from the
cycle after the write until a write with it clear, ``CONTROL`` reads the hold in bit 2, and ``ID``
reads 0x4D440508. The interface specification gives the cycles. The change is made in metal only
on release 1.4's routed database: no cell is added, removed, resized or moved, and only spare cells,
the ``ID`` bit 0 connection and wiring change.

The level is ``mdc_eco3``. ``make mdc_eco3-source`` applies the patches of releases 1.1, 1.3 and
1.4 and then ``eco3/``, whose ``rtl.patch`` changes only ``mdc_regs``. ``make mdc_eco3-layout``
runs the stage below, ``make mdc_eco3-gds`` writes the GDS, and ``make mdc_eco3-synth`` synthesizes
the patched RTL, which is the reference of the sign-off command's equivalence check and not the
source of the layout. Ports, clocks, modes, budgets, outline, pins, banks, corridor, grid, bump
array and scan chains are release 1.4's.

The edit
~~~~~~~~

In ``mdc_regs`` each counter's clock gate opens on the event or the clear (or reset), and the same
clear term zeroes the count. In the layout the clear and reset of counters 0, 2 and 3 come together
in an ``AO21`` whose ``B`` input is the core reset, and that gate's output feeds both the gate's
enable and the zeroing, so the statistics clear joins at that ``B`` input. Counter 1 and the peak
gate take the core reset as an ``AND`` term (an ``OA21`` and an ``OA211``), so they take the
reset and not the clear at that input. The events reach the gates' enables only through a
``NAND2``, or for ``BAD_HANDLE`` an ``AO21``, so the hold goes in there. The hold itself is one
spare ``core_clk`` flip-flop of a register-file cluster, whose data input is made from gates,
since the spare flip-flop has no reset pin and the core registers reset synchronously. Its read-back
joins bit 2 of the read data at the ``NAND2`` that gathers the other terms of that bit, and the
``ID`` bit 0 reader moves from its ``TIELOx1`` to the ``TIEHIx1`` beside it. ``eco3/edit.json``
holds the edit as gates and moved pins by the names of release 1.4's layout.

.. list-table:: New logic on spares
   :header-rows: 1
   :widths: 24 12 26 38

   * - node
     - function
     - spare (cluster)
     - role
   * - ``control_write_n``, ``control_write``
     - ``NAND2``, ``INV``
     - ``nand2_1``, ``nor2_0`` (69)
     - the ``CONTROL`` write decode, from the address match and the write access
   * - ``statistics_clear``
     - ``NOR2``
     - ``nor2_1`` (69)
     - the decode and held data bit 1
   * - ``statistics_keep``, ``statistics_zero``
     - ``NOR2``, ``INV``
     - ``nor2_1``, ``nor2_0`` (70)
     - reset or clear, in both polarities, to the five gates' reset terms
   * - ``statistics_hold``
     - flip-flop
     - ``core_flop_3`` (69)
     - the hold, on its scan chain as built
   * - ``hold_next_n``, ``hold_next``
     - ``AOI22``, ``NOR2``
     - ``aoi22_0`` (69), ``nor2_0`` (14)
     - its next state: data bit 2 on a ``CONTROL`` write, else itself, and 0 in reset
   * - ``statistics_held``
     - ``INV``
     - ``inv_0`` (69)
     - the hold in true polarity
   * - ``*_event``, ``*_idle``
     - ``INV``, ``NAND2``
     - clusters 14, 69, 70
     - one pair for each of ``STALL_THRESHOLD``, ``STALL_BANKS`` and ``DOUBLE_FREE``: the event
       and not the hold, into its gate's ``NAND2``
   * - ``bad_handle_enable_n``, ``bad_handle_enable``
     - ``OAI22``, ``INV``
     - ``oai22_0``, ``inv_1`` (70)
     - counter 2's enable ANDed with not-hold or the clear, at the gate's enable
   * - ``peak_higher``, ``peak_still``
     - ``INV``, ``NAND2``
     - ``inv_1`` (69), ``nand2_0`` (14)
     - the peak compare and not the hold
   * - ``read_other_n``, ``read_other``
     - ``INV``, ``AOI22``
     - ``nor2_0``, ``aoi22_0`` (07)
     - the hold into read data bit 2 under the ``CONTROL`` address

The 20 gates and one flip-flop use 21 spares of clusters 07, 14, 69 and 70, all west of the sensor
corridor. Four inverters are ``NOR2`` spares with one input left on the tie, because the nearest
``INV`` spares were taken. The mapper may also use an ``AOI22`` with one pair on its tie as a
``NAND2``, which this edit did not need. Counter 2's event comes from the dequeue side, north of
the keep-out, on two nets that cross it on M6 and M7. Gating the event at the ``AO21``'s input
would have moved the end of one of them, so the hold goes in at the gate's enable instead
(``OAI22`` and ``INV``).

Roots and the corridor
~~~~~~~~~~~~~~~~~~~~~~

The roots are named from the layout: the four counter gates and the peak gate of ``u_regs``, their
enable and reset-or-clear nets, the ``CONTROL`` address match and write access, the held data bits
1 and 2 and the read data of bit 2. The stage's first step writes a table of each root's side of the
corridor, its net's layers and its load, from release 1.4's final DEF and parasitics
(``reports/metal_eco.roots.tsv``). Every root lies west of the corridor (x 102.9 to 108.3 um),
between x 92.3 and 101.5 um, so no new connection crosses it, and the walls (the corridor and the
keep-out on M1 to M4) shape no route. The loads run from 0.1 fF (the ``ID`` bit) to 8.2 fF (the
core reset net, 32 pins). Most root nets carry some M5 wiring, where the router took a vertical run.

Choice of spares
~~~~~~~~~~~~~~~~

``flow/metal_eco.py`` reads the spare list of release 1.4's hand-off, checks that each listed spare
is still as built (inputs on its cluster's tie, output open), and chooses for each node the free
spare of a kind that serves it with the least route length to its connections, measured with the
corridor and keep-out as walls, in rounds until no choice changes. The flip-flop must come from a
register-file cluster. About 430 um of new wire were estimated; the routed change has 165 um in the
new nets, and 152 um added to and 105 um taken from the existing ones. Inputs that the function
does not use stay on the cluster's tie, and only the 21 used spares lose dont-touch.

Routing with every other net held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's incremental mode, given the edited database, also moved a neighbour's wiring (one net
in the first try, run 021), and dont-touch does not hold a net in place. The stage
therefore writes a scratch DEF in which every net outside the change is special wiring, which the
router can neither move nor rip up, and only the new nets and the changed nets are regular. The
changed nets keep their wiring, trimmed of the branches that led only to the pins they lose, and
gain the new pins; the new nets route on M2 to M4. The routed nets are then spliced into release
1.4's DEF, so every held net is byte for byte the start's, and the spliced DEF is checked, extracted
and timed. The stage takes about two minutes.

Masks and the rerouted-net prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit predicts the nets whose wiring changes before routing: the 20 new nets and the 20 existing
nets that gain or lose a pin. Those are 11 root nets, the core reset in both polarities, the hold
flip-flop's scan net, the four used clusters' tie nets and the two ``ID`` bit 0 nets. The
prediction is the goal ``nets_rerouted`` at most 40, and the stage's comparison
(``reports/metal_eco.compare.txt``) finds 40 nets changed, every other net and every cell, pin and
supply as in the start.

The masks that change are M1 to M4 and V1 to V4 (M1 through the landing pads of the new ``V1``
cuts). M6 to M9 and V5 to V8 do not change. M5 and V4 change on five nets that do not cross the
corridor, against the plan's rule that they change only where a net must cross it: on two event
nets the router trims the M5 run of a branch whose load moved, and on three nets it taps or shifts
existing M5 where a new branch joins. Marking the changed nets' M5 wiring fixed left ten router
markers, and blockages against new V4 cuts spared one net's V4 change with loose holes round the
existing cuts and changed ten nets with tight ones (run 021), so this is open.

Timing of the new gates
~~~~~~~~~~~~~~~~~~~~~~~

Every new gate drives one to three inputs at x1 strength over at most about 25 um. The worst slew
on a new net is 113 ps, at ``read_other``'s input (limit 320 ps). The clock gating checks at the
five enables, in the flow's own timing of the extracted layout (``make mdc_eco3-enables``):

.. list-table:: Gating checks at the statistics' enables, before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - gate
     - setup before
     - setup after
     - hold before
     - hold after
   * - counter 0
     - 223.3 ps
     - 134.0 ps
     - 107.7 ps
     - 122.0 ps
   * - counter 1
     - 259.8 ps
     - 244.4 ps
     - 107.8 ps
     - 125.2 ps
   * - counter 2
     - 204.0 ps
     - 26.1 ps
     - 145.9 ps
     - 128.7 ps
   * - counter 3
     - 245.6 ps
     - 130.3 ps
     - 105.1 ps
     - 134.2 ps
   * - peak
     - 135.4 ps
     - 62.0 ps
     - 110.4 ps
     - 135.1 ps

Counter 2's gate is the block's worst setup end in the flow's timing after the change: the write
access passes the ``CONTROL`` decode, the clear, the reset-or-clear pair, the ``AO21`` and two
inverters of release 1.4, the ``AO21`` of the enable and then the ``OAI22`` and ``INV`` of the hold.
The reset path through the held data bit's reset gate gave -10.4 ps in a first edit, so the clear
takes the data bit before reset and the reset term comes straight from the reset buffer.
