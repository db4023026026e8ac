Design review
=============

The plan of the metadata vector compressor was reviewed before any design work, from the
requirements and the plan alone. The review took concrete cases through the plan step by step,
recomputed its budgets and reported only faults that it could show with a failing case. The plan
was then fixed. The findings and their fixes are below, each with the test or run that covers it.
The tests are runs of the top-level testbench, selected with the plusarg shown.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-1
     - The bank choice was registered one stage early, at ``E4``. A write chosen to avoid the banks
       of handle H1 then met the read of the next handle H2 on the same bank register edge, for
       example a read of bank 3.
     - medium
     - The choice is made in the cycle in which ``E4`` holds the vector and ``D1`` holds the
       handle, and is registered on the ``E5`` edge together with that handle's reads.
     - ``+test=alignment``: an enqueue every cycle against back-to-back dequeues whose banks
       change every cycle, with an assertion that no bank register takes a read and a write on
       one edge
     - passes in the sign-off bench run at commit d44a78a
   * - DR-2
     - Stale handles after a store clear or core reset. Vector A is stored in bank 0 row 0, the
       store is cleared, and vector B takes the same row. A's handle then comes back as the last
       copy, frees B's row, and vector C overwrites B. A clear also raced vectors between ``E1``
       and ``E5``.
     - high
     - A 2-bit store generation in handle bits 63:62 steps on every clear, and a handle of
       another generation is malformed. A clear waits until no vector is admitted and unplaced.
       The queue manager is reset with the core.
     - ``+test=clear``: a store clear with traffic in flight, then handles from before the clear
     - passes in the sign-off bench run at commit d44a78a
   * - DR-3
     - A bank disable in mid-traffic stranded admitted vectors. With ``BANK_DISABLE`` at 0x07 and
       a read of banks 3, 4 and 5, a three-chunk vector admitted under the old set had only two
       legal banks.
     - high
     - Admission uses the new set at once. Placement uses the union of the old and new sets
       until every vector admitted under the old set is placed.
     - ``+test=disable``: disable bits set and cleared in mid-traffic under three-chunk traffic
       and reads of the remaining banks
     - passes in the sign-off bench run at commit d44a78a
   * - DR-4
     - The bridge registers were reset while the other clock sampled them. A ring reset cleared
       the held address after the core had caught the request, so the core could write to a
       partly cleared address, such as a spurious store clear. A core reset returned read data 0
       marked done, and a long core reset hung the ring.
     - high
     - The held command, address, write data and read data have no reset and load only when an
       access starts or completes. The ring half starts a request only after it has seen the
       acknowledge low. While the core is in reset the node answers at once, marked failed.
     - ``+test=ring_reset``, ``+test=core_reset`` and ``+test=both_resets``: each reset alone
       and both together in each cycle of a ring transfer, and a ring access during a long core
       reset
     - passes in the sign-off bench run at commit d44a78a
   * - DR-5
     - Ingress stalled below the threshold. With 8 banks and R = 5 the placement guarantee holds
       only up to 753 chunks. With ``THRESHOLD`` at 1,500, or at its reset value with two banks
       disabled, a queue manager that kept returning multicast copies of three banks filled the
       other five, and ``ing_ready`` fell at 1,263 chunks.
     - high
     - The effective threshold is the smaller of ``THRESHOLD`` and the usable capacity Bcap,
       recomputed from the enabled set and readable in ``STATUS``. The specification states
       Bcap and derives it.
     - ``+test=full``: that multicast pattern with ``THRESHOLD`` above Bcap and with banks
       disabled, asserting no stall at or below the effective threshold
     - passes in the sign-off bench run at commit d44a78a
   * - DR-6
     - Ports accepted transfers while reset was asserted. With synchronous-reset port
       flip-flops, ``ing_ready`` stayed high for two or three edges after ``core_rst_n`` fell, so
       vectors were taken and lost without a handle. Without a clock the outputs kept random
       power-up values.
     - medium
     - Each domain's reset goes through a synchronizer outside the scan chains, and the four
       handshake outputs are gated by the synchronized reset right after their port flip-flops.
       The interface specification defines the cycles in which the core is in reset, and
       requires the clocks to run during reset (see R2-1).
     - ``+test=core_reset``: a transfer offered in the cycle each reset asserts and in the
       first cycle after it ends, and the four-state simulation after reset
     - passes in the sign-off bench run at commit d44a78a
   * - DR-7
     - The west-to-east buses were planned on M5 to M7 over the macros, but M5 and M7 are
       vertical. At the cut through banks 1 and 5 the first floorplan had 2,329 nets against
       1,785 tracks in the band and 2,625 on M6 over the macros.
     - medium
     - ``mdc_pack`` moved into the band between the west rows, so only the chunk bus and the
       west partial read data cross. They run on M4 and M6 in the band and the gap and on M6
       over the macros and the keep-out. M6 carries no straps over the macro rows.
     - the global-route congestion map of the first placement, and the CI floorplan check of
       the strap and signal layers
     - the floorplan check passes in CI; run 005's global route has no overflow of the real
       capacity (189 tracks over the derated capacity, in the east pair's channel), and its
       congestion map is runs/congestion.png
   * - DR-8
     - Density north of the keep-out. The pack registers, the free-row bitmaps and the choice
       logic put about 5,500 flip-flops and 3,840 selects into 5,000 um², about 70% after
       repair, against 13% for the rest of the core.
     - medium
     - Each bank's bitmap, next-free search and row decode sit in or beside its channel, and
       ``mdc_pack`` in the west band. Only the occupancy compare and the choice stay central.
     - the placement density map and the placed timing of the choice path
     - run 002: the choice paths meet with +47 ps at the slow corner; the placed picture shows
       the logic spread along the band and around the keep-out
   * - DR-9
     - ``BANKS`` was to be chosen to reach an instance count, which grew the core by 12,700 um²
       with no function asking for it.
     - medium
     - Not adopted as stated. The requirements name the bank count as the sizing parameter and
       accept 8 to 10. Each bank is working storage and also raises the usable capacity
       (DR-5). ``BANKS`` is set from the first synthesis counts and fixed before the outline is
       frozen.
     - the synthesis counts for each value tried, in the run records
     - run 001: 53,116 cells with 8 banks, 57,160 with 9 and 62,533 with 10, so 8

The same review found these sound: the five-cycle dequeue latency, reads against writes with
the corrected alignment, a handle returned early, last-copy frees, the masking of the next free
row, the compaction and expansion networks, the 64-bit handle, the throughput with at most six
busy banks, the outline and keep-out position, the pin counts, the setup estimates, hold at the
SRAM pins at the fast corner (3 to 16 ps of slack with the 60 ps clock advance, which shrinks to
about 29 ps there) and the port skew bar. The IR-drop budget could not be checked then, because
the plan gave no strap widths or pitches. The plan now gives them with the budget.

Second review
-------------

A second review of the corrected plan found four more faults, all in the resets and the
configuration ring. Each holds for the plan as it then stood and is fixed in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R2-1
     - A reset dropped the handshake outputs asynchronously into running neighbours. The path from
       the reset pin through the synchronizer's asynchronous reset and the output gate was
       untimed, so a neighbour could sample a handshake output while it changed.
     - high
     - Reset assertion is synchronized too. The reset pin goes into the synchronizer's D input
       and its asynchronous pins are inactive, so the outputs switch only after a clock edge.
     - ``+test=core_reset`` and ``+test=ring_reset`` check that the handshake outputs change
       only after clock edges
     - passes in the sign-off bench run at commit d44a78a
   * - R2-2
     - A ring node that missed one word at reset took data words as commands from then on.
     - high
     - Idle-cycle framing. A valid word is a command only when the valid bit was low in the
       cycle before, and the flip-flop that remembers it has no reset. Requests are separated by
       at least one idle cycle.
     - ``+test=regs`` and ``+test=ring_reset``
     - passes in the sign-off bench run at commit d44a78a
   * - R2-3
     - A core reset during a ring access blocked the ring, and could replay a store clear after
       the reset ended.
     - high
     - The node withdraws the request and answers failed when it sees the core reset. The
       minimum core reset is long enough in both clocks for the withdrawal to reach the core
       half first (interface specification, section Resets).
     - ``+test=core_reset``
     - passes in the sign-off bench run at commit d44a78a
   * - R2-4
     - A completed command kept hop count zero, so the next node carried it out again.
     - high
     - A command with status done or failed is forwarded unchanged, whatever its hop count.
     - ``+test=regs`` drives completed commands into the ring input
     - passes in the sign-off bench run at commit d44a78a

Mutant survivors in the free-row search
---------------------------------------

The sign-off mutant run on release 1.0 left two survivors in the next-free-row search of the
banks. One is a stuck index bit in bank 4 that shows only when rows 0 to 226 are in use and row
227 is free, so the search returns row 226. The other is a stuck free flag in bank 7 that shows
only when rows 0 to 220 are in use and row 221 is free, so the search returns row 220. Admission
was taken to keep these rows out of reach. With a queue manager that returns only the handles it
was given, the deepest climb of the testbench (``+test=full``) fills banks 5 and 6 to 184 rows,
because a chunk that lifts one bank above the others comes with chunks in other banks that stay
until the whole vector is freed. A well-formed handle that names only some of a
vector's rows frees exactly those rows, as the interface specification defines in its section
Dequeue, and the vector's other chunks stay stored. With such one-row handles every row that
admission allows can be kept in three banks, about 250 rows each, and rows 251 to 255 were not
reached. With the handles that the block issues, no bank takes row 249 or above (MS-2).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - MS-1
     - The upper rows of the free-row search were never reached by the testbench. A stuck bit in
       the search of bank 4 (row 226 returned while it is in use) and one in bank 7 (row 220
       returned while it is in use) went undetected.
     - medium
     - A test that reaches those rows. The RTL is unchanged, because the search is correct and
       the rows are reachable with handles that each free one row.
     - ``+test=upper_rows``: banks 0 to 2 are read every cycle, three-chunk vectors are offered
       every second cycle, and every chunk outside the group (banks 4, 6 and 7, and with ten banks
       also 8 and 9) is freed at once by a one-row handle, until admission stops
     - bench: with 8 banks, bank 4 reaches row 250 and banks 6 and 7 row 249. With 10 banks, banks
       4, 6 and 7 reach row 250 and banks 8 and 9 row 249. Mutant runs: both mutants fail this test
       with a chunk placed on a row in use, so 30 of 30 are caught in the full draw of release 1.0.
       The draw of ``mdc10`` has a search mutant of bank 4 that this test catches and three in the
       searches of banks 8 and 9, and 30 of 30 are caught. Only two reset mutants of each control
       draw survive.
   * - MS-2
     - Whether the upper-row mutants can be reached with handles that the block issues, at 8 and at
       10 banks, so that a test needs no one-row handles.
     - low
     - None. They cannot: no bank takes row 249 or above with issued handles, at any bank count and
       setting (see Reach of the handles that the block issues, below). The one-row handles of MS-1
       stay, because the interface specification defines what they free.
     - the argument below; ``+test=full`` as the deepest climb with issued handles
     - 184 rows with 8 banks, 204 with 10

Reach of the handles that the block issues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 8, 9 or 10 banks, and whatever ``THRESHOLD`` and ``BANK_DISABLE`` hold, no bank takes row
249 or above while the queue manager returns only the handles that the block issued, each until
its last copy. The argument is worked by hand and is not a machine-checked proof. A handle
returned after its last copy is a fault of the queue manager (interface
specification, section Dequeue), and it can free rows that another vector has taken since. The
argument rests on three properties of the RTL:

* When a vector is placed, ``OCC`` is at most ``Bcap`` + 3, where ``Bcap`` = (*E* − 5) × 251 for
  the *E* banks that were enabled when it was admitted, because admission compares
  ``OCC + RESV`` with ``TEFF`` and accepts at most one more vector of three chunks after that
  comparison. All *E* banks are still enabled for its placement.
* A vector of *k* chunks goes to the *k* least occupied banks among those that are enabled, not
  full and not read by ``D1``, by counts at most a cycle old. Every other such bank then holds at
  least as many rows as each chosen bank, less 4 for one cycle's placements and frees in both.
  A full bank holds at least 254 rows anyway. A read takes at most three banks.
* A well-formed handle frees every row of its vector together, so a vector's chunks stay stored
  until its last copy returns.

Suppose that bank X takes row 249. Its free rows are searched a cycle ahead, so X held rows 0 to
248 a cycle earlier and holds at least 248 rows. The vector that takes the row has at most three
chunks and at most three banks are read, so at least *E* − 6 other enabled banks hold at least 244
rows each. X and these banks form a set H. One more such bank would exceed ``Bcap`` + 3, so H has
exactly *E* − 5 banks, and only a few rows lie outside H (column "outside H" below). A vector that
has a chunk outside H has at most two in H, so almost every row of H belongs to a vector that lies
wholly in H. Call these vectors F.

Now take the member of F that was placed last, and a bank Y of H that it went to. When it was
placed, every other member of F was already stored, so Y held all of its F rows but one and the
store held every F row but three. That many rows exceed ``Bcap`` + 3 for *E* − 1 banks, so
*E*\ :sub:`T` ≥ *E* banks were enabled when it was admitted. At most three of them were read and
the chosen ones lie in H, so at least *E*\ :sub:`T` − *E* + 2 enabled banks outside H were
neither read nor chosen. Each of them held at least as many rows as Y, less 4. These rows are
not F rows, and adding them takes the store above ``Bcap`` + 3 for *E*\ :sub:`T` banks. Each bank
more in *E*\ :sub:`T` adds one such bank to the store and 251 to the bound, so the table gives
both *E*\ :sub:`T` = *E* and *E*\ :sub:`T` = 10, where the bound is 1,258:

.. list-table::
   :header-rows: 1

   * - enabled banks *E*
     - ``Bcap`` + 3
     - rows in H, at least
     - outside H, at most
     - F rows, at least
     - F rows of each bank of H, at least
     - store when the last of F was placed, *E*\ :sub:`T` = *E*
     - the same, *E*\ :sub:`T` = 10
   * - 6
     - 254
     - 248
     - 6
     - 236
     - 236
     - 233 + 2 × 231 = 695
     - 233 + 6 × 231 = 1,619
   * - 7
     - 505
     - 492
     - 13
     - 466
     - 218
     - 463 + 2 × 213 = 889
     - 463 + 5 × 213 = 1,528
   * - 8
     - 756
     - 736
     - 20
     - 696
     - 204
     - 693 + 2 × 199 = 1,091
     - 693 + 4 × 199 = 1,489
   * - 9
     - 1,007
     - 980
     - 27
     - 926
     - 190
     - 923 + 2 × 185 = 1,293
     - 923 + 3 × 185 = 1,478
   * - 10
     - 1,258
     - 1,224
     - 34
     - 1,156
     - 176
     - 1,153 + 2 × 171 = 1,495
     - 1,153 + 2 × 171 = 1,495

Every figure of the last two columns is above its bound, ``Bcap`` + 3 for *E* banks and 1,258,
which the store cannot exceed when that vector is placed, so no bank takes row 249. Malformed
handles change nothing here, because they only read. The deepest climb of the testbench with
issued handles (``+test=full``, where all but the two lowest unread banks climb with three-chunk
vectors while the two lowest take the other chunks) reaches 184 rows in banks 5 and 6 with 8
banks, and 204 rows in banks 5 and 6 with 10 banks.

The first property understates the bound. The vector accepted in the cycle of the comparison is not
yet counted in it, so two vectors of three chunks can follow one comparison and ``OCC`` can reach
``Bcap`` + 6 when a vector is placed (a bank of the ``+test=climb_odd`` run reaches 253 rows with
``Bcap`` = 251, with handles that each free part of a vector). With ``Bcap`` + 6, at most three
more rows lie outside H, the F rows fall by at most six, and the store in the last two columns
falls by some tens of rows, while every margin in the table is more than 200 rows, so the
conclusion stands. The table was not worked again.

Release 1.1: peak occupancy
---------------------------

The change that adds ``PEAK_OCCUPANCY`` was reviewed from the requirements, the plan and the
interface specification alone, by working cases through them cycle by cycle. The findings and
what was done with them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P-1
     - The plan enabled the new register's clock gate only on a write or a higher occupancy, so a
       synchronous clear in core reset would never reach it: a peak of 700 would read 700 after
       the reset.
     - high, in the plan's text
     - The gate's enable includes the core reset, as for every gated register of ``mdc_regs``; the
       plan now says so.
     - ``+test=peak_resets`` reads 0 after a core reset in mid-traffic; the four-state reset check
       on the patched RTL and netlists
   * - P-2
     - The outcome was given in core cycles *w* and *r* that no port shows; an occupancy step
       inside the access window could be kept or dropped, and the specification named one outcome.
     - medium
     - The interface now defines the window at the ports and says that a testbench accepts every
       cycle in it. The sentence about a read in cycle *w* + 1, which no ring access can make,
       is gone.
     - the bench model checks each read between the highest occupancy of the shortest and of the
       longest window; the reference model's tests check the cycle-exact rule
   * - P-3
     - "Follows one core cycle late", "takes effect" and "since the last write" each allowed two
       readings, one of them a cycle off.
     - low
     - "Takes effect in the core" is defined once, the lag is given as *r* − 2, and the register
       table says "from the cycle before the last write".
     - as P-2
   * - P-4
     - The plan did not say how the 24 new flip-flops and the new clock gate join scan, and kept
       release 1.0's chain lengths.
     - medium
     - The plan and the integration notes give the chains of release 1.1 (six more flip-flops on
       each of four chains, 673 to 675) and the gate's test enable, ``scan_en``.
     - the scan flush on the ECO's netlist; the floorplan check's chain rules on the ECO's chain
       list
   * - P-5
     - The plan cited the interface specification by file name.
     - low
     - cited by title and section
     - reading

Testbench findings after release 1.1
------------------------------------

After release 1.1 the testbench itself was held against the interface specification, the
reference model's tests and a mutant draw at another seed. The findings below are faults or gaps
of the testbench, and in one case of the specification, which did not say what the block does.
The RTL of both releases is unchanged. The mutant figures come from ``signoff run
signoff/mdc_eco.toml --only lock,design,bench,coverage,mutants`` with the seed given, and from the
same run on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - TB-1
     - The ring master of the testbench hung on a request sent during a ring reset that began
       with the master idle. The node dropped the request's words, and the master waited for an
       answer until the watchdog ended the run at 100 us (a write of ``THRESHOLD`` sent three
       ring cycles into the reset).
     - medium
     - The master takes a request as lost when it was sent during a ring reset or when the node
       dropped its words, and the register tasks repeat it, as the interface specification's
       master time-out does. A request that is neither answered nor dropped now fails after 40
       ring cycles instead of hanging.
     - ``+test=ring_reset``: a write of ``THRESHOLD`` sent in each of the first twelve ring
       cycles after a ring reset begins, with the master idle
     - writes sent 0 to 9 cycles into the reset are lost and repeated, those at 10 and 11 are
       served; passes on both releases
   * - TB-2
     - The interface specification did not say what the block does with a well-formed handle
       that it never gave out. The RTL serves it by its fields alone: it reads the rows that the
       handle names as they are, and a last copy frees those in use, whichever vector holds
       them. A last copy returned in the cycle before the handle of a vector that takes one of
       its rows is given finds that row free. It counts a double free and returns the row to the
       free rows while ``OCC`` still counts it, so ``OCC`` stays one too high until a store
       clear, and an allocation in that bank two cycles later gives one row to two vectors.
     - medium
     - None in the RTL of releases 1.0 and 1.1, which are released. The interface specification
       (section Dequeue) then gave the reads, the frees and what a row holds, and forbade that
       return. The bench model keeps the chunk last written to each row and checks such reads slot
       by slot, and the reference model follows the rule. Release 1.3 fixes the fault (see
       `Release 1.3: the free guard`_).
     - ``+test=forged`` in the errors run: rows of several vectors in one handle, freed rows, rows
       across a store clear, and a last copy returned a cycle before the other handle is given;
       the reference model's test of the same
     - passes on both releases. The run fails with the rule left out of the bench model
       (``DOUBLE_FREE`` reads 1, expected 0) and with the packed position off by one (10 slots
       differ). The two vectors on one row were seen only with the RTL's assertions off, because
       ``a_lowest_is_next`` fails first.
   * - TB-3
     - A restart of ``PEAK_OCCUPANCY`` from ``OCC`` of the write's own cycle *w* instead of
       *w* − 1 passes every bench run. Only the reference model's tests catch it.
     - low
     - That restart is what a correct block gives when the write takes effect one cycle later,
       and the specification leaves that cycle free within the access window. Only a store clear
       in the same write of ``CONTROL`` fixes *w* at the ports (``ing_ready`` falls in *w* + 3),
       and no bench test uses one. A restart from *w* − 2 looks like a write one cycle earlier.
       The bench now writes once with ``OCC`` still over the whole access, just after a fall, so
       that its bounds close on one value.
     - ``+test=peak`` on release 1.1; the reference model's peak tests for the cycle-exact rule
     - hand mutants: restarts from *w* and *w* − 2 pass the new case, as the window allows. A
       restart from ``OCC`` 32 cycles old fails the case of a write while ``OCC`` falls, and the
       new case when that one is left out (``PEAK_OCCUPANCY`` reads 434, expected 416). The
       reference model's tests fail the *w* mutant in 2 of 6.
   * - TB-4
     - The mutant draw at seed 3 caught 23 of 30 on release 1.1, below the bar of 26. All seven
       survivors lay in the banks' free rows: the free-row search and the pending row's mask in
       rows 156 to 247 of banks 0, 3, 4 and 5, a row of bank 2 stuck in use, and the room
       compare of bank 5. Only banks 4, 6 and 7 reached the upper rows, never with allocations
       in back-to-back cycles, and no test freed every row of a bank.
     - medium
     - Tests of the free path. ``+test=frees`` frees every row of every bank while it is free,
       returns last copies against earlier copies, twice back to back and a cycle apart, with and
       without vectors placed meanwhile, and in every cycle around a store clear. In
       ``+test=climb_even`` and ``+test=climb_odd`` each bank climbs alone with six banks enabled
       to four free rows, in runs of allocations with rows freed meanwhile, and both stall
       counters are counted there. Each row is then freed with the top row and refilled, each
       even row with the next one, and every row is freed. ``+test=regs`` also drops a write that
       follows a forwarded request in one burst.
     - the full, errors and alignment runs, which now hold these tests
     - seed 3: 30 of 30 and 19 of 20 (was 23 of 30 and 19 of 20). Seed 5: 29 of 30 and 19 of 20.
       Default draws: 30 of 30 and 18 of 20 on each release. The survivors are listed below.

The survivors of these draws, with the reason that no test catches them:

* Seed 5: the flag that two rows of rows 224 to 239 of bank 2 are free, stuck at 0. The second
  free row is then taken from rows 240 to 255, and it is still a free row unless those sixteen
  rows are all in use while two rows below them are free. That takes 254 rows in the bank, and
  the deepest climb, one bank alone with six banks enabled, reaches 253.
* Seed 5, control draw: ``d2_valid`` stuck at 1 in the free enable. A bank reads only in the
  cycle after ``D1`` held a handle, when ``d2_valid`` is high, so no free depends on it.
* Seed 3, control draw: ``scan_mode`` stuck at 0 in the core reset synchronizer's bypass, which
  shows only in test mode.
* Default draws, control draw: two lost resets, of ``pending_q`` in bank 4 and of the first stage
  of the bridge's request synchronizer, which only a reset shorter than the specified minimum
  would show.

Ten-bank derivative
-------------------

One review round was done on the derivative's section of the plan before design work, from the
requirements, the whole plan and the released design's documents and run records. It looked for
failures against the budgets and at the sizing parameter's limit. The findings and what was done
with them:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-10
     - The paths that grow with the bank count had no margin at ten banks. The bank rank
       (``free_rows`` to ``rank_q``) had +29.8 ps at placement in run 005 and ``d1_handle`` to
       ``next_row`` +30.6 ps at global route in run 006, and at ten banks the count adds nine
       inputs, the read-set lookup has ten entries and the fifth column adds 40 to 75 um. With
       placement reading 21.4 ps above sign-off (run 010), a placed -20 ps would sign off near
       -41 ps.
     - high
     - Placed slack at the slow corner must be at least +22 ps before detailed routing and before
       the outline is fixed, or the derivative's own RTL patch restructures the paths. The flow
       reports both paths at placement, global route and on the final layout.
     - runs 013 and 014: both paths on three trial floorplans, on the built layout at each stage,
       and on sign-off's parasitics (``make growing-paths``)
     - placed +68.8 and +99.5 ps on the built layout (+51.7 and +124.1 ps on
       the chosen trial), sign-off +60.3 and +113.8 ps, so no RTL patch
   * - DR-11
     - The plan listed the RC correlation among the targets that hold for ``mdc10``, but the
       long-net share missed on release 1.0 (81.3% of 11,355 against 90%) and release 1.1 (81.2%)
       after three attempts, with the estimate that ``mdc10`` uses, so ``make signoff`` fails on it.
     - high
     - The long-net share is expected to miss on ``mdc10`` for release 1.0's cause. It stands in
       signoff/pending with its measured figure, and ``mdc10`` is not signed off while it stands.
     - run 013 and run 014: the RC correlation on the ``mdc10`` layout
     - 80.9% of 13,657 nets (run 013) and 81.0% of 13,684 (run 014) against
       90%, in signoff/pending; ``mdc10`` is not signed off

The testbench and the reference model run at ten banks on the derivative's patched copy, with the
bank count read from ``ID`` (0x4D44020A). ``make mdc10-model-test`` runs the reference model's 26
tests at ten banks, among them one that disables each bank in turn and reads it back. The twelve
bench runs of ``mdc10`` cover every test, with admission at ``Bcap`` = 1,255, disable masks across
all ten banks and banks 8 and 9 at row 249. The sign-off bench, coverage and mutant checks pass on
``mdc10`` (runs 014 and 015): lines 100% (473 of 473), branches 98.7% (150 of 152), mutants 30 of
30 and 18 of 20 in control logic. The two survivors are lost resets that no legal reset can show,
as in release 1.0. One is ``pending_q`` of bank 4's free rows, which reloads from the allocation,
zero from the second cycle of a core reset. The other is the core-side stage of the ring bridge's
request synchronizer, whose input the ring half drops within three ring cycles of seeing the core
reset, long before the minimum core reset ends.

Draws at two other seeds on ``mdc10`` (``signoff run signoff/mdc10.toml --only
lock,design,bench,coverage,mutants --seed N``, after run 016) gave:

* Seed 3: 30 of 30, and 19 of 20 in control logic. The survivor is ``scan_mode`` stuck at 0 in
  the core reset synchronizer's bypass, which shows only in test mode, as at seed 3 on release
  1.1.
* Seed 5: 28 of 30, and 20 of 20 in control logic. Both survivors lie in the free-row search.
  One is the flag that two of rows 224 to 239 of bank 2 are free, without its term for one free
  row in each half, the same survivor as at seed 5 on release 1.1. The other is the same term of
  the flag for rows 152 to 159 of bank 9. Each makes the search take a higher free row as the
  second row instead of the right one, which is still a free row, and no port shows which free
  row a chunk takes. The search takes a row in use only when every other row of the bank is in
  use too, that is with 254 rows in use in one bank. The deepest climb of the bench reaches 253,
  since admission keeps room in each bank for the vectors admitted and not yet placed. Whether
  any legal input reaches 254 rows is not settled, so these survivors have no test that kills
  them, and they stand as open items of release 1.2.

The review round also corrected smaller errors in the plan: the keep-out box is taken from the die
as in release 1.0, the west pair at the west edge leaves less than a column before a straight
sensor corridor, bank b + 5 stands above bank b, and each of the ten SRAMs is taken at 6 mW.

Release 1.3: the free guard
---------------------------

One review round was done on the plan's release 1.3 section before design work, from the
requirements, the whole plan, the allocator's RTL and the interface specification's sections
Dequeue and Store clear. It worked cycle by cycle, with *e* the cycle in which a bank chooses row
r. Its four findings were fixed in the plan before the RTL patch was written. The bench figures
are from the signoff command's bench check on ``mdc_eco2`` and from runs on scratch copies of the
RTL with one fault put back.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-12
     - Forged last copies H1 and H2 both name (b, r), on ``qm_deq`` in cycles *e* and *e* + 1.
       H1's lookup finds r pending and its free leaves r set, but the lookup's bypass for a free
       of the same row took H1's bare free, so H2 also found r free. The block counted two double
       frees and kept r, where the rule frees r on H2.
     - medium
     - The bypass takes the release decision (``freed``), so H2 finds r in use and frees it.
     - ``+test=guard_pairs``: the pair at offsets −4 to +1 from the choice, with ``OCC``,
       ``DOUBLE_FREE`` and the read-back checked against the models
     - passes. With the bypass on the bare free it fails: ``DOUBLE_FREE`` 2 (expected 1), ``OCC``
       10 (expected 9)
   * - DR-13
     - The invariant as first written was false in the cycle after every placement: ``OCC`` counts
       a vector on the edge at which it is placed, and its rows enter the bitmap one edge later.
     - low
     - The invariant and its assertions count the rows set or pending (``used_q |
       allocate_mask``).
     - ``a_free_rows_counted`` in each bank and ``a_occupancy_counted``, on every bench run
     - hold on all 12 bench runs and all 24 random-start runs. With the free-row counter fed the
       bare free they fire in the errors run (``a_occupancy_counted``, and ``a_free_rows_counted``
       in banks 4 and 7)
   * - DR-14
     - Release 1.1's stage compares gates by structure down to the registers, so it would copy the
       next-state logic of all 2,048 bitmap registers, against about one gate a bank.
     - medium
     - The edit moves the release decode's loads of ``free`` onto ``freed`` in each bank and adds an
       inverter where only the other polarity exists. It is found and checked by simulating the
       start's final netlist against the patched RTL, and proved by equivalence.
     - run 017: the ECO's counts against the goals
     - 11 cells added, 12 removed, none moved or resized, 68 nets rerouted (goals 13, 14 and 72)
   * - DR-15
     - The stage did not chain. Matched against release 1.0's synthesis it would list release
       1.1's peak register as new; matched against release 1.1's own synthesis no name would
       match the layout. New cells took the prefix ``eco_``, which release 1.1's database already
       uses, and a net created by an existing name would join that net unseen.
     - medium
     - The edit is found on release 1.1's final netlist, new cells and nets take the prefix
       ``eco2_``, and the stage stops on a new name that the start holds.
     - ``make eco2-collision-case``: the stage on patch data with a cell and a net renamed to names
       of the start
     - the stage stops before any edit, naming both collisions

TB-2 is fixed in release 1.3. ``+test=guard`` returns a forged last copy at each offset from −4 to
+1 cycles around the choice of one of its rows, and twice a copy that also names a row of another
vector in use. Each case checks ``DOUBLE_FREE`` and ``OCC`` over the ring against the figures that
the interface specification gives, reads the new vector and the held ones back, then fills that
bank and reads every row back. ``+test=guard_resets`` returns forged copies in every cycle across
three store clears and puts a core reset at offsets −1 to +2 from a copy. On the RTL of release 1.1
both tests fail, as TB-2 predicts: at offset −1 a bank gives one row to two vectors (bank 1, row 2,
held by vector 785), and the pair at offset −1 reads ``DOUBLE_FREE`` 2. Releases 1.0 to 1.2 keep
the hole.

Findings carried from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutant survivors of the draws at seeds 3 and 5 had no test that kills them. Both are settled in
release 1.3.

**Test-mode reset bypass (seed 3).** In test mode the bypass takes each reset pin around its
synchronizer, so the core is in reset exactly while ``core_rst_n`` is low. ``ing_ready`` then falls
as soon as the pin falls, with no ``core_clk`` edge, and rises after the first edge that follows
the release, against two and three edges through the synchronizer. Both show at the ports, and the
interface specification (section Resets) now states them. ``+test=reset_bypass`` asserts
``core_rst_n`` with ``scan_mode`` high at four points of a cycle and checks both, then leaves test
mode through a functional reset of minimum length and runs traffic. It passes on release 1.3. On a
copy with the bypass's ``scan_mode`` tied to 0, the mutant of seed 3, it fails at its first check
(``ing_ready`` still high 0.05 of a cycle after the pin fell). The sign-off command's own draw at
seed 3 on ``mdc_eco2`` catches 30 of 30 and 20 of 20, the ``scan_mode`` mutant by the run that holds
``+test=reset_bypass`` (run 018). The test is in the base bench since run 023, so every release
runs it, beside ``+test=ring_bypass``, which does the same for ``ring_rst_n`` and kills the ring
bypass's inverted input, a survivor of release 1.0's default draw once the synchronizer's stages
became registers.

**Rows in one bank (seed 5).** No bank ever holds more than 253 rows set or pending, and a bank
takes a chunk only if it held 251 rows or fewer in the cycle before. ``+test=climb_odd`` reaches
253, so the bound is tight. The argument:

* A vector placed in cycle *p* was admitted by the comparison of cycle *p* − 5, with ``OCC`` plus
  the reservations at most the effective threshold. Every vector counted in those reservations is
  placed by cycle *p* − 2, and the two vectors accepted after the comparison are not yet placed in
  cycle *p* − 1. So ``OCC`` in cycle *p* − 1 is at most the effective threshold, which is at most
  ``Bcap`` = (*E* − 5) × 251 for the *E* banks enabled at that admission.
* Placement in cycle *p* uses the union of the enabled sets of the last six cycles, which holds
  all *E* banks. A chunk goes only to a bank of rank 0 to 5 (three chunks, and three reads ahead
  of it), so at least *E* − 5 of the *E* banks, the chosen one included, hold at least as many rows
  as the chosen bank, and a bank that is not open holds 255 rows or more.
* If the chosen bank held 252 rows or more, those banks would hold at least 252 × (*E* − 5) rows,
  more than ``Bcap``. Frees only lower the counts, so nothing is asked of the queue manager.

``make rows-bound`` proves this at 8 banks with SymbiYosys (formal/rows_bound.sby). The proof runs
the RTL of ``mdc_pack``, ``mdc_alloc``, ``mdc_bank`` and ``mdc_unpack`` with every input free in
every cycle, which covers any ``THRESHOLD``, ``BANK_DISABLE`` and changes of them, store clears and
core resets. Each bank's bitmap is replaced by its own pending flag and free-row counter, and a row
may be freed in any cycle in which the counter shows one, so the proof is about the counter. It is
split into six levels, each proved with the levels below it taken as given: facts of the ranking
after any cycle (level 1), facts of the choice within one cycle, such as one bank for each chunk
(levels 2 to 4), the regrouping of the sum of the banks' rows (level 5), and the admission
argument by induction over two cycles (level 6). Level 5 runs on Z3 and the others on Yices. With
the bound set to 252 the same proof fails on its bound property, so it does not pass vacuously.

At 10 banks (``make rows-bound-mdc10``, level 2 split into seven parts) every level is proved but
level 3, the distinct counts of the ranked banks, which was stopped undecided after 11 minutes. The
bound of ``mdc10`` therefore rests on that level's fact, which is not proved, and its two seed-5
survivors stay open.

The counter equals the rows set or pending in release 1.3 for any input, which
``a_free_rows_counted`` checks on every bench run, so release 1.3 holds at most 253 rows in a bank
whatever handles come back. In releases 1.0 to 1.2 the counter equals the bitmap as long as no last
copy finds one of its rows free, which holds for the handles that the block gave out, each last
copy returned once, so the bound holds there for those handles. The equality of counter and bitmap
rests on simulation and is not part of the proof. The seed-5 survivors in the free-row search
(bank 2 on release 1.1, banks 2 and 9 on ``mdc10``) change the search only when exactly two rows
of a bank are free, that is with 254 rows set or pending. At 8 banks no input reaches that state,
so no test can kill the survivor of release 1.1, and it cannot change an output. The draw at seed 5
on ``mdc_eco2`` catches 28 of 30 and 19 of 20 (run 018). Its survivors are the same flag of bank 2,
a term of the two-free flag of rows 206 and 207 of bank 7, which likewise acts only with 254 rows in
the bank, and ``d2_valid`` stuck at 1 in the free enable, which no free depends on (TB-4).


Release 1.4: the spare-cell base
--------------------------------

One review round was done on the plan's release 1.4 section before design work, from the
requirements, the whole plan, the flow's floorplan, placement, scan, clock tree and check scripts,
the equivalence job, the sign-off set-up and the sign-off command's help on ECOs, spares and
``[frozen]``. It looked at the flow with spares in, then scan shift, a later change in metal only
and the keep of the base layers, then the budgets. Its four findings were fixed in the plan before
the level was built.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-16
     - The flow sizes a level's core from its synthesized area. Release 1.3's function synthesizes
       to more cells than release 1.0's, so the core would widen by about one site column, the die
       would miss the die-area goal of the limits, and the keep-out, bank columns and pins, placed
       from the die, would move with it.
     - high
     - The level's settings give release 1.0's core (259.794 x 218.160 um) as a fixed value, and
       the floorplan takes it.
     - run 019: the floorplan log, the sign-off command's goals and ``make
       mdc_spares-check-floorplan``
     - the die is 264.114 x 222.480 um (58,760 um²) and utilization 52.0% at the floorplan; the
       floorplan check finds release 1.0's keep-out box (90.646, 85.116) to (120.646, 115.116).
       The level synthesizes to 7,116 um² against release 1.0's 7,125 um², so the sized core
       would have been two site columns narrower, not wider, and the die 58,736 um²: the same
       failure from the other side
   * - DR-17
     - A spare flip-flop's only load in functional mode is the next flip-flop's scan input, and the
       equivalence run refuses registers that nothing reads, so it would fail on the placed netlist
       in CI and on the final netlist in ``make signoff``.
     - medium
     - Unread registers pass only if they are exactly the fabric's spare flip-flops, and the pass
       line says so.
     - ``make mdc_spares-equivalence``, ``mdc_spares-equivalence-final`` and
       ``equivalence-spares-case``
     - EQUIVALENT on both netlists, with 84 unread registers, exactly the spare flip-flops. A
       netlist with ``egr_valid`` unloaded and a list one spare short each fail
   * - DR-18
     - Every register of the map is in the core domain, but the plan put ``ring_clk`` flip-flops in
       the clusters around the register file, so a new field would be a new crossing, and with one
       flip-flop a cluster an 8-bit field would draw on about eight clusters over 60 um. A reach
       bound over the flip-flops of both clocks hides this.
     - medium
     - The clusters around ``mdc_regs`` carry four ``core_clk`` flip-flops each, ``ring_clk``
       spares stand only at the ring node, and reach is bounded for each clock domain.
     - ``make spare-fabric``: reach by kind and domain, and the ``core_clk`` flip-flops within
       30 um of the register file
     - 18 ``core_clk`` spares within 30 um of the register file (8 needed); ``ring_clk`` spares
       within 9.6 um of every ring flip-flop; gates and ``core_clk`` spares within 20.6 um of every
       cell (run 019, trial E)
   * - DR-19
     - CI ran its 21 steps one after another in 16.9 minutes, and a fifth level built from RTL adds
       about six minutes. ``make signoff`` grows from 121 to about 170 minutes.
     - low
     - CI runs the steps of independent levels in two lanes, and the plan states both times.
     - run 020: ``.ci/run`` from a fresh clone, and the time of ``make signoff``
     - CI: 28 steps in 13.3 minutes alone and 17.3 beside two sign-off runs (21 steps took 16.9
       and 16.8). ``make signoff``: 193 minutes, over the estimate of 170

The review's DR-17 was wrong about the equivalence run in one respect. The checker compares
outputs only in the project's job, so it passed the spare flip-flops without naming them, and it
also passed a placed netlist in which a functional register had lost its loads. The fix is the
same, seen from the other side: a reader of the result finds the registers that nothing reads in
functional mode and passes only if they are exactly the fabric's spare flip-flops.

Findings carried from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**``d2_valid`` stuck at 1 in the free enable (seed 5).** ``free_enable`` reaches the rest of the
block only as each bank's free, ``bank_reading[b] & free_enable``, and a bank reads only in the
cycle after ``D1`` held a handle, when ``d2_valid`` is high. ``make free-enable-proof`` proves this
with SymbiYosys on the RTL of ``mdc_unpack`` and the eight ``mdc_bank`` instances, with every input
free in each half-cycle and both clock phases modelled (clock gates as latch-based cells): each
bank reads only when ``d2_valid`` is high, and each bank's free is the same with the design's and
the mutant's free enable. Both properties pass by k-induction (depth 4 half-cycles, induction
successful at step 3) on Yices and on Z3, in about 2 s. The runner first checks the RTL text so that
``free_enable`` has no other reader, and fails if it has. From reset on, the mutant therefore has
the design's next state and outputs in every cycle, so it is equivalent and no test can kill it.
The same harness with ``d2_malformed`` stuck at 0 in the free enable, a mutant that does change the
block, gives a counterexample at step 7 (a stale last copy to bank 7), which the runner expects.
A first attempt, a miter of two whole copies of the allocator and the banks, had not decided its
induction after 28 minutes and was dropped. Equality is claimed from reset, not from a random
start.

**Rows in one bank (seed 5).** Release 1.4's allocator is release 1.3's: ``spares/rtl.patch``
changes only ``mdc_regs``. The row-bound proof reads ``mdc_pack``, ``mdc_compact_select``,
``mdc_compact``, ``mdc_alloc``, ``mdc_bank``, ``mdc_expand`` and ``mdc_unpack`` with their
assertions taken out, and its own model of ``mdc_alloc_rows``. ``make rows-bound`` reads them from
``rtl/``, release 1.0's RTL, where ``mdc_alloc.sv`` lacks only the ``rows_held`` sum that release
1.3's assertion reads. ``make rows-bound-spares`` runs the same six levels on release 1.4's copy, in
which all seven files equal release 1.3's, and passes in 60 s, so the proof covers release 1.4 and
its two seed-5 survivors in the two-free flags act only with 254 rows in a bank, which no input
reaches.

**Mutants on release 1.4.** The sign-off command's draws on ``mdc_spares`` (``signoff run
signoff/mdc_spares.toml --only lock,design,bench,coverage,mutants``, with ``--seed 3`` and
``--seed 5`` for the other two) catch:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - default
     - 29 of 30
     - 18 of 20
     - the ``ID`` address match stuck at 0, and the two lost resets of release 1.3
   * - seed 3
     - 30 of 30
     - 20 of 20
     - none
   * - seed 5
     - 28 of 30
     - 19 of 20
     - release 1.3's three: the two-free flags of banks 2 and 7, and ``d2_valid`` in the free
       enable

The one new survivor comes from the new read-back line of ``ID``: the draw takes each mutant from
its expression's text, so the changed line gave the default draw another mutant there. As Yosys
reads the RTL, that match selects only bits 15:12 of the read data, which are version bits 7:4 and
come from low tie cells, so the read-back is 0 there either way and no input changes an output.
The command's proof cuts the tie cells out and leaves their outputs free, so it stays undecided and
the mutant counts as a survivor. Coverage on the same run: 478 of 478 lines and 153 of 154 branches
(the missed one is the ``else`` of ``else if (!acknowledge_synced)`` in ``mdc_ring``).

Release 1.5: a statistics window in metal only
----------------------------------------------

One review round was done on the plan's release 1.5 section before design work, from the
requirements, the whole plan, release 1.4's RTL, the interface specification's register sections,
the spare-base and ECO run records, the flow's spare and ECO scripts, the sign-off files and the
sign-off command's help on ``[frozen]`` and ECOs. It worked the register file cycle by cycle, then
resets, scan and the ``ID`` ties, then the physical budgets of a change in metal only. Its five
findings were fixed in the plan before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-20
     - The sensor corridor and the keep-out take no M1 to M4 wiring, and the register file lies
       beside the corridor, so a root could lie on its far side: a new net round the keep-out would
       be about 177 um and 31 fF, and an x1 spare would give about 455 ps of slew against 320 ps. A
       root net rerouted whole would change frozen layers, and a spare that takes over a root that
       drives 32 zeroing gates carries 14 to 30 fF of pins.
     - high
     - The stage lists each root's side, layers and load before choosing spares by route length
       with the corridor and keep-out as walls; changed nets keep their wiring; a spare drives one
       input ahead of a root's driver.
     - run 021: the root table, the stage's comparison of masks, the sign-off command's
       ``frozen`` check and the slew on the new nets
     - all 21 roots lie west of the corridor, so no net crosses it; no spare drives a zeroing net
       (the clear joins at the reset input of the ``AO21``, ``OA21`` and ``OA211`` that already feed
       both); worst new-net slew 113 ps; ``frozen`` passes, M6 to M9 and V5 to V8 unchanged. M5 and
       V4 change on five nets that cross nothing, where the router trims or shifts existing M5
       wiring: open
   * - DR-21
     - Finding the edit by comparing the two netlists on random states would seldom see a
       ``CONTROL`` write with data bit 1, and an edit that ORs the clear into the zeroing but not
       the gate's enable would pass in most seeds.
     - medium
     - The roots are named from the clock gates and the ``CONTROL`` decode, and the edited netlist
       is proved equal to the patched RTL before routing.
     - ``make mdc_eco3-equivalence-edit`` and ``mdc_eco3-edit-case``
     - EQUIVALENT before routing and after, with exactly the 83 free spare flip-flops unread. The
       edit without counter 2's enable move fails: no verdict, paired registers seen to differ
   * - DR-22
     - A clear in one write aligns only the start of a window; reads of the five statistics end up
       to about 680 core cycles apart.
     - medium
     - ``CONTROL`` bit 2 holds the statistics from the cycle after the write, in one spare
       ``core_clk`` flip-flop with a gate-made synchronous reset.
     - bench ``window``: a window started, held, read back and released against the model, with
       events in the write's cycle
     - passes, and fails on copies of the RTL with the hold missing on one counter, the clear at
       only the gate's enable or only the zeroing, or the read-back missing
   * - DR-23
     - Bits 0 and 1 in one write restart ``PEAK_OCCUPANCY`` from ``OCC`` before the store clear, so
       it can read 700 after a peak of 120.
     - low
     - The specification states it and tells a master to write bit 1 after ``STATUS`` bit 17
       falls.
     - bench ``window_peak`` (0x3 with a non-zero occupancy) and the model's tests
     - passes, and fails on a copy with the peak restart missing
   * - DR-24
     - A later change that read release 1.4's spare list would take release 1.5's spares as free.
     - low
     - Each release's hand-off writes its own spare list from its layout's fabric report, and a
       change reads the list of the release it starts from.
     - ``make mdc_eco3-spare-list`` and ``mdc_eco3-spare-list-case``
     - release 1.5's list holds the 866 free spares and matches the fabric report; with the hold
       flip-flop put back the check fails; release 1.4's list against release 1.5's layout fails
       on the 21 used spares

Findings carried from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**``ID`` address match stuck at 0 (default draw).** As Yosys reads ``mdc_regs``, the ``ID`` case
is split over one multiplexer for each group of read-data bits, each with its own address match.
The survivor ties to 0 the match of the multiplexer of bits 15:12, which carry version bits 7:4
from tie-low cells. ``make id-match-proof`` reads the block's RTL with the kit's ``TIEHIx1`` and
``TIELOx1`` models in place of the tie cells, makes the mutant in that reading with Yosys's mutation
command, and compares design and mutant at the block's ports in a SymbiYosys miter. Every
register, clock gate, SRAM and reset flip-flop is cut into an input common to both copies, with its
pins compared as outputs, and every value that the RTL leaves open is free in each copy, so the
miter holds no state. The proof (k-induction at depth 1) shows that from any state the two copies
share, reset included, every output and next state is the same, so the mutant is equivalent and no
test can kill it. It passes on release 1.4 on Yices and on Z3, and on release 1.5 (``ID``
0x4D440508), in about a minute each. The same match stuck at 0 in the multiplexer of bits 11:8,
which holds a version bit of 1, gives a counterexample on both releases (0x4D440408 against
0x4D440008 on release 1.4), and so does the survivor with the tie-cell outputs left free, as the
sign-off command's own proof leaves them.

**Hand-off views by the hash.** The GDS merge now writes zero header dates and the hand-off SPEF a
blank date line, so a rebuild gives the same bytes (``make views-reproducible``, with a case that
writes the dates and fails on the GDS alone). The release notes give each release's GDS hash with
its DEF hash, and ``make release-layout-check`` checks both.

**Idle clusters.** Nine of release 1.4's 73 clusters reach no functional cell within 22 um; the
plan's section Idle clusters gives them and their cost.

**Time of ``make signoff``.** The plan gives the estimate for six levels, and the README the time
of the release run.
