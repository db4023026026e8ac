Interface of the metadata vector compressor
===========================================

The block ``mdc`` takes one metadata vector a cycle from the ingress deparser, packs its valid
containers into one to three 256-bit chunks, stores each chunk in its own SRAM bank and returns a
64-bit handle to the queue manager. When the queue manager sends the handle back at dequeue, the
block reads the chunks and gives the egress parser the vector with every container in its
original slot. This document gives everything that can be seen at the ports and in the
configuration registers. A testbench can be written from it alone.

The parameter ``BANKS`` (8 to 10, default 8) sets the number of banks. Figures below that depend
on it are given for 8 and, where useful, in general. The ten-bank derivative ``mdc10`` has the
same ports and registers with ``BANKS`` = 10, so its ``ID`` reads 0x4D44020A and the reset value
of ``THRESHOLD`` is 1,255.

This document describes release 1.5 (``mdc_eco3``), whose ``ID`` reads 0x4D440508. Release 1.5
adds a statistics clear and a statistics hold to ``CONTROL`` (see `Statistics window`_) and is
otherwise release 1.4 (``mdc_spares``, ``ID`` 0x4D440408). Release 1.4 has the function of release
1.3 (``mdc_eco2``, ``ID`` 0x4D440308) and differs from it only in the version byte of ``ID``.
Release 1.3 differs from release 1.1 only in the frees of handles that the block did not give out
(see `Handles that the block did not give out`_). Releases 1.0 to 1.2, ``mdc10`` included, keep
the earlier rule that is given there, and release 1.0 has no ``PEAK_OCCUPANCY``.

Clocks and ports
----------------

Every input is sampled on the rising edge of its clock, and every output changes only after a
rising edge of its clock. Every data port is registered inside the block.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps (1.06 GHz)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 4 ns, asynchronous to ``core_clk`` and not faster than it
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ing_valid``
     - in
     - 1
     - core
     - a vector is offered
   * - ``ing_data``
     - in
     - 768
     - core
     - 24 containers, container *i* in bits ``32*i+31 : 32*i``
   * - ``ing_bitmap``
     - in
     - 24
     - core
     - bit *i* set when container *i* is valid
   * - ``ing_ready``
     - out
     - 1
     - core
     - the block accepts a vector in this cycle
   * - ``qm_enq_valid``
     - out
     - 1
     - core
     - a handle is given to the queue manager
   * - ``qm_enq_handle``
     - out
     - 64
     - core
     - the handle of a stored vector
   * - ``qm_deq_valid``
     - in
     - 1
     - core
     - a handle is returned for dequeue
   * - ``qm_deq_handle``
     - in
     - 64
     - core
     - the returned handle
   * - ``qm_deq_last``
     - in
     - 1
     - core
     - this is the last copy, so the handle's rows are freed
   * - ``egr_valid``
     - out
     - 1
     - core
     - a restored vector is given to the egress parser
   * - ``egr_data``
     - out
     - 768
     - core
     - the restored containers, invalid slots zero
   * - ``egr_bitmap``
     - out
     - 24
     - core
     - the vector's valid bitmap
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - the ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - the ring word
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - test
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - test
     - scan chain outputs, driven low in the RTL until the chains are stitched

``egr_data`` and ``egr_bitmap`` are zero in every cycle in which ``egr_valid`` is low, and
``qm_enq_handle`` is zero in every cycle in which ``qm_enq_valid`` is low. ``ring_out_data`` is
zero in every cycle in which ``ring_out_valid`` is low. The one exception is the first cycle in
which a domain is in reset: the valid outputs are low then, and the data outputs of that domain show
the value that their registers took on the edge that started the reset, because only the valid
outputs are gated by the reset.

Handle
------

.. list-table:: Handle fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - generation
     - store generation at the time of the enqueue
   * - 61:54
     - row2
     - row of chunk 2
   * - 53:50
     - bank2
     - bank of chunk 2
   * - 49:42
     - row1
     - row of chunk 1
   * - 41:38
     - bank1
     - bank of chunk 1
   * - 37:30
     - row0
     - row of chunk 0
   * - 29:26
     - bank0
     - bank of chunk 0
   * - 25:24
     - count
     - number of chunks, 1 to 3
   * - 23:0
     - bitmap
     - the vector's valid bitmap

The count is ``max(1, ceil(n / 8))`` for a bitmap with *n* bits set, so a vector with no valid
container still takes one chunk. The row and bank fields of chunks at or above the count are zero
in every handle that the block gives out.

Enqueue
-------

A vector is accepted in a cycle in which ``ing_valid`` and ``ing_ready`` are both high.
``ing_valid`` may rise and fall in any cycle and does not wait for ``ing_ready``. The data of a
vector that is offered and not accepted is not kept.

The valid containers are packed in slot order: the valid container with the lowest slot number
becomes packed container 0, the next packed container 1, and so on. Chunk *k* holds packed
containers ``8*k`` to ``8*k+7``. The content of packed positions beyond the last valid container
is not specified. It reaches a port only through a handle that the block did not give out (see
Dequeue).

A vector accepted in cycle *a* gives ``qm_enq_valid`` high in cycle *a* + 5 with its handle,
exactly. Handles therefore come out in the order in which vectors were accepted, one for each
vector.

Bank and row choice
~~~~~~~~~~~~~~~~~~~

Every chunk of a vector goes to a different bank. A chunk is placed only in a bank that is enabled
for placement (see ``BANK_DISABLE``), that has a free row, and that is not read by the handle that
was on ``qm_deq_*`` in cycle *a* + 3, where *a* is the vector's accept cycle (so its enqueue handle
appears two cycles after that dequeue handle). A malformed handle may still keep the banks that it
names from being chosen in that cycle. The chosen row is free at the time of the choice. Which
legal bank and row is chosen is free to the implementation. The implementation takes the least
occupied banks by the counts of the previous cycle, ties to the lower bank number, and the lowest
free row that was known a cycle earlier, but a testbench must accept any legal choice.

A row that is freed becomes available for a choice in a later cycle, never in the cycle of its
free. A row is never written before its last read, because its free comes at the earliest on the
edge on which it is read.

Admission
~~~~~~~~~

``ing_ready`` is registered. Let cycle *t* be any cycle. ``ing_ready`` is low in cycle *t* + 1
exactly when, in cycle *t*, one of these holds:

* the core is in reset (see resets);
* a store clear is in progress;
* condition T: ``OCC + RESV > TEFF``;
* condition B: fewer than six enabled banks have at least 5 free rows.

``OCC`` is the number of rows in use in cycle *t*. A vector's rows count from the cycle in which
its handle is on ``qm_enq_*``, and stop counting three cycles after the cycle in which its last
copy was on ``qm_deq_*`` (a handle that the block did not give out can also free them, see
Dequeue). ``RESV`` is the sum of the chunk counts of the vectors accepted in cycles
*t* − 4 to *t* − 1, which are admitted and not yet placed. ``TEFF`` is the effective threshold
``min(THRESHOLD, Bcap)``, where ``Bcap = (E - 5) * 251`` for *E* enabled banks (E ≥ 6) and 0 for
fewer. The enabled banks are those whose bit in ``BANK_DISABLE`` is clear. A write of ``THRESHOLD``
or ``BANK_DISABLE`` that takes effect in core cycle *w* (see `Peak occupancy`_) changes ``TEFF``
and the enabled banks from cycle *w* + 2. For the free rows of a bank, the rows
of a vector count from the cycle of its handle on ``qm_enq_*`` as for ``OCC``.

At most five vectors are admitted and not yet placed at any time, so with condition B false at
admission every admitted vector finds its banks, whatever the dequeue side reads (reads take at
most three banks). Condition B can only be true when ``OCC`` is above ``Bcap``, so ingress never
stalls while the occupancy with its reservations is at or below ``TEFF``. The usable capacity is
``Bcap``: 753 chunks with 8 banks, 1,004 with 9 and 1,255 with 10. Ingress stays stalled with fewer
than six enabled banks, and ``STATUS`` says so. This is the cost of single-port banks under an
unrestricted dequeue order.

Dequeue
-------

A handle on ``qm_deq_*`` with ``qm_deq_valid`` high in cycle *c* gives ``egr_valid`` high in
cycle *c* + 5 with the restored vector, exactly, whatever else happens in between (other than a
core reset). The block takes one handle in every cycle and has no backpressure. A handle may be
returned from the cycle after it was on ``qm_enq_*`` onwards.

The restored vector has ``egr_bitmap`` equal to the handle's bitmap, and ``egr_data`` slot *i*
equal to the container that was in slot *i* when the vector was accepted, for each set bit *i* of
the bitmap, and zero for each clear bit.

With ``qm_deq_last`` high the handle's rows are freed on the edge at the end of cycle *c* + 2, the
edge on which they are read. Without it nothing is freed, so a multicast vector can be read any
number of times before its last copy. A free is performed only if the handle's generation still
equals the current generation on the edge of the free. Otherwise it is dropped and not counted.

A handle is malformed if its count is 0, if a chunk below the count names a bank number of
``BANKS`` or more, if two chunks below the count name one bank, if the count differs from the count
that its bitmap gives, or if its generation differs from the current one in the cycle after it is on
the port (*c* + 1). A malformed handle still gives ``egr_valid`` in cycle *c* + 5, with ``egr_data``
and ``egr_bitmap`` zero. It frees nothing and increments ``BAD_HANDLE`` by one.

A well-formed handle with ``qm_deq_last`` high whose free finds one or more of its rows already
free increments ``DOUBLE_FREE`` by one. Its rows that it finds in use are freed, and the rows that
it finds free are left as they are (see below for when a row counts as in use).

Handles that the block did not give out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block does not check that a well-formed handle is one that it gave out. It serves every
well-formed handle by its fields alone, so the rules below also cover a copy returned after its
last copy, a handle that names rows of other vectors and one that names free rows. A handle
returned after its last copy is still a fault of the queue manager, because its rows may have
been taken again.

Each chunk *k* below the count is read from row ``row``\ *k* of bank ``bank``\ *k* on the edge at
the end of cycle *c* + 2. ``egr_bitmap`` is the handle's bitmap. Number the set bits of that
bitmap from 0 in slot order: the slot of set bit *n* gets position ``n mod 8`` of the row read for
chunk ``n div 8``, and every slot whose bit is clear is zero. For the block's own handles this is
the restored vector described above.

A row holds the chunk that was last written to it, and position *p* of a row that holds chunk *m*
of a vector is that vector's packed container ``8*m+p``. The chunks of a vector are written on
the edge at the end of the cycle in which its handle is on ``qm_enq_*``, so the read sees every
vector whose handle was given in cycle *c* + 1 or earlier. A free, a store clear and a core reset
leave the content of a row as it is. The content read is not specified for a packed position
beyond the last valid container of the vector in the row, for a row that has not been written
since power-up, and for a row that was free when the core entered reset, because a vector in
flight may have been written there.

With ``qm_deq_last`` high, the free changes only the rows that its lookup finds in use. For a
handle on ``qm_deq_*`` in cycle *c*, a named row is found in use if a vector holds it whose handle
was on ``qm_enq_*`` in cycle *c* or earlier, and no free on an edge up to the end of cycle *c* + 1
has released it since. Each row found in use is freed on the edge at the end of cycle *c* + 2,
whichever vector holds it. The vector that held the row keeps its other rows, and it still reads
the freed row until that row is written again.

Each named row that is found free counts in ``DOUBLE_FREE`` as above, once for the handle, and is
left exactly as it is. This includes a row of a vector whose handle is on ``qm_enq_*`` in cycle
*c* + 1: that row stays with that vector, still counts in ``OCC`` and in its bank's rows in use, and
is freed only by a later last copy that finds it in use. So, whatever handles come back, ``OCC``
equals the rows in use, and a bank never gives one row to two vectors. Two last copies that name
one row, on ``qm_deq_*`` in consecutive cycles, are taken in order: the second finds the row as the
first's free left it.

Releases 1.0 to 1.2 differ here, and only here: their free also clears a named row that its
lookup found free, so a last copy returned in the cycle before the handle of a vector that takes
one of its rows (that handle in cycle *c* + 1) returns that row to the free rows while it still
counts in ``OCC`` and in its bank's rows in use. Both then stay one too high until the next store
clear or core reset, and the bank can give one row to two vectors. With those releases the queue
manager must never return such a handle.

Store clear
-----------

A write of 1 to bit 0 of ``CONTROL`` that takes effect in core cycle *w* starts a store clear. The
clear is in progress (``STATUS`` bit 17) from cycle *w* + 2, and ``ing_ready`` is held low from
*w* + 3 until the clear is done. Every row of every bank is freed on one edge (the clear edge),
which ends the first cycle of the clear in which ``ing_ready`` is low and no vector was accepted
in the four cycles before. On that edge ``OCC`` becomes 0 and the generation steps by one,
modulo 4. ``ing_ready`` can then rise again, by the admission rule, so in an idle store it is low
in *w* + 3 and *w* + 4 only. A clear does not change ``THRESHOLD``, ``BANK_DISABLE``, the counters
or ``PEAK_OCCUPANCY``. From version ``0x05`` the write that starts it also sets the statistics hold
to its bit 2 (see `Statistics window`_).

Dequeues go on during a clear. A handle whose generation check (cycle *c* + 1) falls before the
clear edge is served normally and its data is intact, because no row is written again until a
vector accepted after the clear is placed. Its free falls after the clear edge, is dropped and is
not counted. A handle of an older generation returned after the clear is malformed. The queue
manager must have returned or dropped every handle before the fourth clear after the one that
preceded its enqueue, since the generation has two bits. A write of ``CONTROL`` during a clear
starts no second clear, but its bits 1 and 2 act as in any other write.

Bank disable
~~~~~~~~~~~~

A bank whose ``BANK_DISABLE`` bit is set takes no new chunk. Its stored chunks are still read and
freed. A new ``BANK_DISABLE`` value that takes effect in core cycle *w* applies to admission
(condition B and ``TEFF``) from cycle *w* + 2. Handles given up to cycle *w* + 7 may name banks
of the old enabled set, and from *w* + 8 on chunks go only to banks of the new set.

Resets
------

Each domain has its own reset. Both resets are asynchronous at the pins and are synchronized,
assertion and release alike, by two flip-flops on the domain's clock, so every port of a domain
changes only after an edge of that domain's clock, also when its reset asserts. The clock of a
domain must run while its reset is low.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``core_rst_n``
     - 16 ``ring_clk`` cycles and 64 ``core_clk`` cycles, both clocks running
     - empties the enqueue and dequeue pipelines, frees every row, returns every core register to
       its reset value and sets the generation to 0
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 8 ``core_clk`` cycles, both clocks running
     - clears the ring node and the ring half of the register bridge

The core is in reset from the second ``core_clk`` edge after ``core_rst_n`` falls to the second
edge after it rises. ``ing_ready``, ``qm_enq_valid`` and ``egr_valid`` are low in every cycle in
which the core is in reset, so no transfer is accepted or given then. Handles returned while the
core is in reset are ignored, and handles in the dequeue pipeline when the core reset asserts give
no egress vector. The queue manager must be reset with the core, because every handle it holds is
void afterwards. A ring reset alone leaves the core running: traffic goes on unchanged. A core reset
alone leaves the ring running: the node goes on forwarding words, and answers accesses to this
block as described below.

Likewise the ring is in reset from the second ``ring_clk`` edge after ``ring_rst_n`` falls to the
second edge after it rises. ``ring_out_valid`` is low then, and ring words that arrive are ignored.

With ``scan_mode`` high the synchronizers are bypassed, so a tester controls the resets directly.
A domain is then in reset exactly while its reset pin is low: its handshake outputs fall with the
pin, with no clock edge, and ``ing_ready`` can rise on the first ``core_clk`` edge after
``core_rst_n`` rises.
The longer minimum of the core reset lets an access that was waiting on the core be answered and
withdrawn before the core leaves reset, so an access is never carried out after the reset.

In the first cycle after a core reset has ended, a returned handle is served and ``ing_ready`` is
still low, because it is registered. ``ing_ready`` can be high from the second cycle on, by the
admission rule. A ring word that arrives in the first cycle after a ring reset has ended is taken.

Configuration ring
------------------

The ring carries 32-bit words with a valid bit on ``ring_clk``. A request is two words on
consecutive cycles: a command word and a data word. Requests are separated by at least one cycle
with the valid bit low. The ring master keeps one request in flight on the whole ring.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - status
     - 0 request, 1 done, 2 failed, 3 reserved
   * - 29
     - write
     - 1 write, 0 read
   * - 28:24
     - reserved
     - forwarded unchanged
   * - 23:16
     - hops
     - nodes still to pass before the target
   * - 15:8
     - reserved
     - forwarded unchanged
   * - 7:0
     - address
     - register address

A node takes a valid word as a command only if the valid bit was low in the cycle before it, and
the valid word right after a command as its data word. Any further valid word of the same burst is
dropped. This rule does not depend on the node's reset: the flip-flop that remembers the previous
valid bit has no reset, so a node that leaves reset in the middle of a request drops the rest of
that request and serves the next one correctly. A command word with no data word after it starts
no access, and one for another node is forwarded alone.

A request with a status other than 0 is forwarded unchanged, whatever its hop count. A request with
status 0 and a nonzero hop count is forwarded with the count decremented by one. A word that
arrives on ``ring_in_*`` in cycle *t* and is forwarded leaves on ``ring_out_*`` in cycle *t* + 2,
so the words of a forwarded request stay adjacent.

A request with status 0 and hop count 0 is for this node. The node carries out the access in the
core and then sends the command word with status 1 (done) or 2 (failed) and the data word, on two
consecutive cycles. For a read that is done, the data word is replaced by the register's value.
Otherwise the data word is forwarded unchanged. The answer's data word leaves on ``ring_out_*`` at
most 40 ``ring_clk`` cycles after the request's data word arrives. An access fails, and changes
nothing, if its address is not a register or if it writes a read-only register. An access whose
data word arrives while the core is in reset (to within one ``ring_clk`` cycle) fails at once. Any
other access is carried out, unless the core reset asserts before the core takes it. The node
then withdraws the access and answers failed, and the access is not carried out later. Words that
arrive while the node is carrying out an access are dropped.

No register is cleared or changed by a read, and a repeated write leaves the register as one
write does, so a master may repeat an access that failed or got lost in a reset. The exception is
``CONTROL``: a repeated store clear clears the store again. Read the generation in ``STATUS`` before
you repeat one whose answer was lost.

Registers
---------

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - content
   * - 0x00
     - ``ID``
     - read
     - see content
     - bits 31:16 ``0x4D44``, bits 15:8 version ``0x05`` (``0x04`` in release 1.4, ``0x03`` in
       release 1.3, ``0x02`` in releases 1.1 and 1.2, ``0x01`` in release 1.0), bits 7:0 ``BANKS``
   * - 0x01
     - ``THRESHOLD``
     - read/write
     - ``Bcap`` with every bank enabled (753 with 8 banks, 1,255 with 10)
     - bits 11:0 almost-full threshold in chunks; bits 31:12 read as 0
   * - 0x02
     - ``BANK_DISABLE``
     - read/write
     - 0
     - bit *b* disables bank *b* for new chunks; bits ``BANKS``-1:0, the rest read as 0
   * - 0x03
     - ``CONTROL``
     - read/write
     - 0
     - bit 0: 1 starts a store clear; bit 1: 1 clears the statistics; bit 2: statistics hold; other
       bits ignored; reads the hold in bit 2 and 0 elsewhere (bits 1 and 2 from version ``0x05``,
       which earlier releases ignore and read as 0)
   * - 0x04
     - ``STATUS``
     - read
     - see content
     - bits 11:0 ``TEFF``, bit 16 fewer than six enabled banks, bit 17 clear in progress, bits 21:20
       generation
   * - 0x05
     - ``OCCUPANCY``
     - read
     - 0
     - bits 11:0 ``OCC``
   * - 0x06
     - ``STALL_THRESHOLD``
     - read/write
     - 0
     - cycles in which condition T held, counted modulo 2\ :sup:`32`; any write clears it
   * - 0x07
     - ``STALL_BANKS``
     - read/write
     - 0
     - cycles in which condition B held, modulo 2\ :sup:`32`; any write clears it
   * - 0x08
     - ``BAD_HANDLE``
     - read/write
     - 0
     - malformed handles returned, modulo 2\ :sup:`32`; any write clears it
   * - 0x09
     - ``DOUBLE_FREE``
     - read/write
     - 0
     - last copies that found a row already free, modulo 2\ :sup:`32`; any write clears it
   * - 0x0A
     - ``PEAK_OCCUPANCY``
     - read/write
     - 0
     - bits 11:0 highest ``OCC`` since the core reset, or from the cycle before the last write;
       bits 31:12 read as 0; any write restarts it (from version ``0x02``)

Every other address fails. A write that clears a counter (a write of the counter itself, or of
``CONTROL`` with bit 1 set) and an event in the same cycle leave the counter at zero. A stall
counter counts a cycle *t* + 1 in which ``ing_ready`` is low because its condition held in cycle
*t*, whether or not ``ing_valid`` is high. Both stall counters can count in one cycle.

From release 1.4 on, each bit of the version byte of ``ID`` is driven by a tie cell of its value,
which stands beside a tie cell of the other value. A later change made in metal only gives its
release a new version by moving the connection of each changed bit to the other cell, so you can
tell such a release from ``ID`` like any other. The integration notes say where the cells are
listed.

Peak occupancy
~~~~~~~~~~~~~~

An access takes effect in the core in one core cycle: a write's register is updated on the edge
that ends that cycle, and a read's value is taken on that edge. The cycle lies after the core edge
that follows the access's data word on ``ring_in_*`` and before the answer's command word on
``ring_out_*``. The specification does not fix which cycle of that window it is, so a testbench
must accept every cycle in the window.

``PEAK_OCCUPANCY`` compares a registered copy of the occupancy, so it sees ``OCC`` two cycles
before a read. Let *w* be the core cycle in which the last write of ``PEAK_OCCUPANCY`` took
effect. A read that takes effect in core cycle *r* returns the highest ``OCC`` of the cycles
*w* − 1 to *r* − 2. With no write since the last core reset, the cycles run from the end of that
reset, and ``OCC`` is 0 there. The data word of a write is ignored.

A change of ``OCC`` in the cycle of a write is never lost: the restart takes ``OCC`` of cycle
*w* − 1, and every later value, that of cycle *w* included, is compared from then on. Only values
before cycle *w* − 1 are dropped. A repeated write acts as one write in the cycle of the last
one.

A store clear does not change the register, although ``OCC`` falls to 0 on the clear edge. A core
reset sets it to 0, and it stays 0 while the core is in reset. A ring reset alone does not change
it. A write whose answer was lost in a ring reset may have taken effect or not, so repeat it.

Statistics window
~~~~~~~~~~~~~~~~~

From version ``0x05``, bits 1 and 2 of ``CONTROL`` let you take the five statistics
(``STALL_THRESHOLD``, ``STALL_BANKS``, ``BAD_HANDLE``, ``DOUBLE_FREE`` and ``PEAK_OCCUPANCY``) over
one window that starts on one edge and ends on one edge for all of them. Cleared and read one
access at a time, they would start and end up to about 680 core cycles apart, because each access
takes up to 40 ``ring_clk`` cycles.

Let *w* be the core cycle in which a write of ``CONTROL`` takes effect (see `Peak occupancy`_).
Bits 0, 1 and 2 of one write act together on the edge that ends cycle *w*.

.. list-table:: Statistics bits of ``CONTROL``
   :header-rows: 1

   * - bit
     - name
     - effect of a write
   * - 1
     - statistics clear
     - with 1, clears the four counters and restarts ``PEAK_OCCUPANCY``, exactly as a write of each
       of them in cycle *w* does
   * - 2
     - statistics hold
     - sets the hold to the bit's value, in every write of ``CONTROL`` whatever its other bits

While the hold is set, no counter counts an event and ``PEAK_OCCUPANCY`` does not follow ``OCC``.
A hold set by a write in cycle *w* is in force from cycle *w* + 1 up to and including the cycle of
the next write that clears it. Each counter counts an event in one cycle, as the table gives, and
only if the hold is clear in that cycle.

.. list-table:: Cycle in which a counter counts an event
   :header-rows: 1

   * - counter
     - cycle of the event
   * - ``STALL_THRESHOLD``, ``STALL_BANKS``
     - *t* + 1, in which ``ing_ready`` is low because the condition held in cycle *t*
   * - ``BAD_HANDLE``
     - *c* + 2, for a malformed handle on ``qm_deq_*`` in cycle *c*
   * - ``DOUBLE_FREE``
     - *c* + 3, the cycle after the edge that frees the rows of a last copy on ``qm_deq_*`` in
       cycle *c*

``PEAK_OCCUPANCY`` compares ``OCC`` of cycle *t* on the edge that ends cycle *t* + 1, and only if
the hold is clear in cycle *t* + 1. A hold written in cycle *w* therefore takes in every event up
to cycle *w* and ``OCC`` up to cycle *w* − 1. After a write in cycle *w* that clears the hold,
events count again from cycle *w* + 1 and ``OCC`` is compared again from cycle *w*. ``OCC`` of the
cycles from the write that set the hold to cycle *w* − 1 is never compared.

.. list-table:: Writes of ``CONTROL`` for a window
   :header-rows: 1

   * - value
     - effect
   * - 0x2
     - starts a window: clears the statistics and clears the hold
   * - 0x4
     - ends the window: the statistics keep their values until a write clears the hold
   * - 0x6
     - clears the statistics and holds them: the counters read 0 and ``PEAK_OCCUPANCY`` reads
       ``OCC`` of cycle *w* − 1 until a write clears the hold
   * - 0x0
     - clears the hold, and the statistics go on from the values that they held

To take a window, write 0x2 in cycle *w1*, wait for as long as the window should last, write 0x4
in cycle *w2*, and read the five registers in any order. The counters then hold the events of
cycles *w1* + 1 to *w2*, and ``PEAK_OCCUPANCY`` holds the highest ``OCC`` of cycles *w1* − 1 to
*w2* − 1. ``CONTROL`` reads the hold in bit 2 and 0 in every other bit.

While the hold is set, a write of a counter still clears it and a write of ``PEAK_OCCUPANCY``
still restarts it from ``OCC`` of the cycle before the write. The register then keeps that value
until a write clears the hold.

Every write of ``CONTROL`` sets the hold, so a write that starts a store clear must carry the hold
that you want: 0x5 starts a clear and keeps the statistics held, and 0x1 starts one and clears the
hold. The hold neither delays nor changes a store clear.

With bits 0 and 1 in one write, the restart of ``PEAK_OCCUPANCY`` takes ``OCC`` of cycle *w* − 1,
before the clear edge empties the store, so the register keeps the occupancy of before the clear
until ``OCC`` rises above it. With ``OCC`` at 700 before such a write and at most 120 after the
clear, it reads 700. If you want a window that starts after a store clear, write bit 1 in a later
write, once ``STATUS`` bit 17 has fallen.

A core reset clears the hold, together with the counters and ``PEAK_OCCUPANCY``, and the hold
stays clear while the core is in reset. A ring reset alone does not change it. A write of
``CONTROL`` whose answer was lost in a ring reset may have taken effect or not. Read ``CONTROL`` to
see the hold, and repeat the write to clear the statistics again, since a repeated statistics
clear acts as one write in the cycle of the last one. Note that a repeated bit 0 clears the store
again.

Where requests meet
-------------------

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1

   * - case
     - outcome
   * - an enqueue and a dequeue need one bank in one cycle
     - the read wins: the chunk goes to another bank, so a bank never takes a read and a write on
       one edge, and the dequeue latency never changes
   * - a free and an allocation of one row in one cycle
     - the allocation cannot take that row, which is free from the next cycle on
   * - a handle returned in the cycle after its enqueue
     - served normally, because its chunks are written before they are read
   * - a returned handle that names rows of other vectors, or free rows
     - the rows are read as they are, and with ``qm_deq_last`` those in use are freed
   * - a last copy returned in the cycle before the handle of a vector that takes one of its
       rows
     - the row is found free: it counts once in ``DOUBLE_FREE`` for the handle and stays with the
       new vector, in use and counted in ``OCC`` (releases 1.0 to 1.2: see `Handles that the block
       did not give out`_)
   * - a store clear with vectors in flight
     - ingress stops, the admitted vectors are placed and get handles, then every row is freed at
       once; handles in flight are served, their frees dropped
   * - a bank disable with vectors in flight
     - for a write that takes effect in core cycle *w*, handles given up to cycle *w* + 7 may name
       banks of the old set, and none from *w* + 8 on
   * - a ring access during a core reset
     - fails if its data word arrives while the core is in reset or if the reset asserts before the
       core takes it, and is never carried out after the reset
   * - a ring access during a ring reset
     - dropped with the rest of the request; the master's time-out repeats it
   * - a ring write of ``THRESHOLD`` or ``BANK_DISABLE`` and ingress in one cycle
     - the new value applies to admission from cycle *w* + 2, where *w* is the cycle in which it
       takes effect in the core; the order against traffic is otherwise free
   * - a counter clear and its event in one cycle
     - the counter reads zero, whether the clear is a write of the counter or a statistics clear
       (``CONTROL`` bit 1)
   * - a statistics clear and an occupancy change in one cycle
     - as for a write of ``PEAK_OCCUPANCY``: the register restarts at ``OCC`` of the cycle before
       the write, and the change is compared in the cycles that follow unless the same write sets
       the hold
   * - a write that sets the statistics hold and a counter's event in one cycle
     - the event counts, because the hold is in force from the next cycle
   * - a write that clears the statistics hold and a counter's event in one cycle
     - the event does not count, and counting resumes in the next cycle
   * - a write of a counter or of ``PEAK_OCCUPANCY`` while the statistics hold is set
     - the counter is cleared or the peak restarted, and it keeps that value until the hold is
       cleared
   * - a store clear while the statistics hold is set
     - the clear goes ahead and ``OCC`` falls to 0, while the statistics keep their held values;
       the write that starts the clear sets the hold to its bit 2
   * - a store clear and a statistics clear in one write (``CONTROL`` 0x3)
     - ``PEAK_OCCUPANCY`` restarts at ``OCC`` of before the clear edge; write bit 1 after
       ``STATUS`` bit 17 falls to start from the empty store
   * - a write of ``PEAK_OCCUPANCY`` and an occupancy change in one cycle
     - the register restarts at ``OCC`` of the cycle before the write, and the change is compared
       in the cycles that follow, so it is not lost
