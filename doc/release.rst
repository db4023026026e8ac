Reset synchronizer in RTL simulation
====================================

From commit c86bc44 the RTL of every release describes the two stages of each reset synchronizer
as registers (rtl/mdc_reset_sync.sv). Before, it instantiated the kit's flip-flops there, and the
kit's zero-delay model of that cell raced the other registers in RTL simulation: with the kit's
cell models, Verilator and Icarus Verilog gave ``THRESHOLD``, ``BANK_DISABLE`` and the counters
wrong values after a core reset, and both reset windows ended one edge early. Simulate the RTL
of that commit or later.

Synthesis still builds the stages from the same flip-flops (rtl/cells/mdc_reset_sync.v), outside
the scan chains, so the netlists, layouts and hand-off views of releases 1.0 to 1.5 are unchanged.
Run 023 rebuilt all six with their released DEF and GDS hashes (see `Released layouts`_), and
equivalence proves each netlist equal to the RTL with those cells and the cells equal to the
synchronizer's RTL. The testbench checks the reset values and both reset windows to the cycle, and
runs in Verilator with the kit's cell models beside the four-state simulator.

Release 1.5
===========

Release 1.5 is ``mdc_eco3``: release 1.4 with a statistics window, made in metal only on release
1.4's routed database. ``CONTROL`` bit 1 clears the four statistics counters and restarts
``PEAK_OCCUPANCY`` in one core cycle, bit 2 holds all five from the cycle after the write until a
write with it clear, and ``CONTROL`` reads the hold in bit 2, so a ring master reads a window that
starts and ends on one edge (the interface specification, section Statistics window). ``ID`` reads
0x4D440508. Every cell of release 1.4 stays, in its place and size, and no cell is added: the new
logic is 20 spare gates and one spare flip-flop of release 1.4's fabric, wired on M1 to M5 (the
plan's section Release 1.5). Ports, clocks, modes, budgets, outline, pins, banks, keep-out, sensor
corridor, power grid, scan chains and clock tree are release 1.4's. Its source is release 1.4's with
eco3/rtl.patch.

Its figures come from run 022, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 0b85465 with an empty build folder, updated to d907d90 (release 1.5's sign-off record in
runs/signoff.csv, nothing else) before the command ran on release 1.5. It rebuilt the six releases
from their sources, checked the final DEF and GDS of each against its released hash, ran the
sign-off command with the release bars on all six levels and every project check on each layout.
The hand-off views come from ``make handoff`` at the same commit.

Release 1.5 is not signed off, because the long-net share of the RC correlation misses on its
layout as on the other five, and because M5 and V4 change on five nets that cross nothing, against
the plan's rule for a change in metal only. Everything else that ``make signoff`` runs passes on
it.

.. list-table:: Figures of release 1.5 (run 022)
   :header-rows: 1

   * - figure
     - value
   * - sign-off command, release bars
     - SIGNOFF PASS, 30 checks passed (frozen, the change's goals and the record of run 021
       included)
   * - the change against release 1.4
     - 0 cells added, removed, resized or moved; 40 nets rerouted against the edit's prediction
       of 40; base layers, ports, pins, pin order, outline, clock tree and M6 to M9 with V5 to V8
       unchanged
   * - masks that change
     - M1, M2, M3, M4 and V1, V2, V3 on the 40 nets; M5 on 4 and V4 on 5 of them
   * - setup WNS, ``func`` at SS with 5% OCV and 28 ps uncertainty
     - +45.2 ps, on the core reset synchronizer to counter 2's clock gate enable (release 1.4:
       +57.0 ps)
   * - hold WNS, both modes, also at FF
     - +8.6 ps, as release 1.4
   * - static IR drop, SRAMs at 6 mW
     - 2.03% on VDD
   * - power at TT on the workload
     - 106.3 mW, estimate, as release 1.4
   * - cells
     - 65,343 placed, release 1.4's, of which 866 spares still free; the patched RTL synthesizes
       to 52,781
   * - throughput and dequeue latency
     - 1 vector per cycle in and out, 5 cycles
   * - coverage and mutants
     - lines 100% (483 of 483), branches 99.4% (156 of 157), mutants 30 of 30 and 18 of 20
   * - project checks
     - equivalence of the edited netlist before routing and of the final netlist, with exactly
       the 83 free spare flip-flops unread; the edit without counter 2's enable fails; the
       comparison with release 1.4 and its case; own checks 8 of 8 (SLVT 2.90%, the hold
       flip-flop flushed on chain 7); the fabric report, its cases, the hand-off spare list and
       its case; the ``ID`` address-match proof
   * - RC correlation
     - median 1.029, 100 worst paths within +3.09%, long-net share 81.5% of 11,361 (missed)

Open items of release 1.5
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - M5 and V4 change only where a changed net must cross the sensor corridor
     - M5 on 4 and V4 on 5 of the 40 changed nets, none of which crosses the corridor
     - the router trims the M5 run of a branch whose load moved (two event nets) and shifts or
       taps existing M5 where a new branch joins (three nets); marking that wiring fixed or
       blocking new V4 cuts did not hold it (run 021)
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%)
     - 81.5% of 11,361 nets (run 021)
     - as release 1.4, whose layout release 1.5 keeps but for 40 nets. It stands in
       signoff/pending.
   * - the cycle of a ``PEAK_OCCUPANCY`` restart and of the clear and hold at the ports
     - checked between bounds at the ports; cycle-exact in the reference model's tests
     - the bench accepts every core cycle in which a ring access can take effect (design review,
       TB-3)
   * - mutants that survive the sign-off draw
     - 30 of 30, and 18 of 20 in control logic
     - the two lost resets of release 1.3, which only a reset shorter than the specified minimum
       would show
   * - the fabric's reach after the change
     - ``NAND2`` and ``NOR2`` spares within 30.3 and 30.5 um of every cell, the other kinds
       within 22 um; 17 free ``core_clk`` flip-flops within 30 um of the register file
     - release 1.5 used cluster 14's and cluster 69's gates beside the register file; the bound
       of 22 um holds for the fabric as built, not after each change

Released layouts
----------------

Each release's final DEF and GDS, as ``make signoff`` rebuilds them and ``make
release-layout-check`` checks them. The GDS is written without time stamps since release 1.5, so
each build of a release gives the same bytes; the GDS hashes of releases 1.0 to 1.4 are those of
their unchanged layouts written that way.

.. list-table::
   :header-rows: 1

   * - release
     - level
     - final DEF sha256
     - GDS sha256
   * - 1.0
     - ``mdc``
     - e8dc603ad3aa
     - 218e4aadd92f
   * - 1.1
     - ``mdc_eco``
     - 9a1d3f0f481d
     - 9fd56b38daef
   * - 1.2
     - ``mdc10``
     - 398f1cf816d0
     - 218947202fe0
   * - 1.3
     - ``mdc_eco2``
     - 784d02658e91
     - e8d494e14ab8
   * - 1.4
     - ``mdc_spares``
     - 2bec8ac1902c
     - bb73b5e11132
   * - 1.5
     - ``mdc_eco3``
     - c7c569563ca3
     - a356316905da

Release bars of release 1.5
---------------------------

The command's run on release 1.5 within run 022 is ``signoff run signoff/mdc_eco3.toml -j 4
--release`` on its layout, in the clean checkout:

::

   signoff 1.6d: mdc_eco3 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  frozen       14 of 14 items passed, 129 s
   PASS  macros       7 of 7 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 199 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' (...)
   PASS  equiv        6 of 6 items passed, 335 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], (...)
   PASS  crossings    8 of 8 items passed, 359 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless (...)
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are lef (...)
   PASS  bench        16 of 16 items passed, 587 s
   PASS  parasitics   3 of 3 items passed, 620 s
   PASS  electrical   13 of 13 items passed, 621 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 622 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typi (...)
   PASS  corners      11 of 11 items passed, 622 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 1008 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw stat (...)
   PASS  coverage     3 of 3 items passed, 1011 s
           note: 2 points in constant functions, or in code that constants switch off, are (...)
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  rtl          7 of 7 items passed, 1185 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], (...)
           note: not a full proof: 5 of 33644 compare points rest on 20000 random cycles (u (...)
   PASS  ir           2 of 2 items passed, 1322 s
           note: static, with ideal supplies: VDD at the 175 points of power.sources; VSS a (...)
   PASS  clocks       16 of 16 items passed, 1540 s
   PASS  exceptions   3 of 3 items passed, 1540 s
   PASS  constrained  19 of 19 items passed, 1540 s
   PASS  sdc          21 of 21 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 2130 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
           note: 59636 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2220 s
           note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a (...)
           note: survivor 91 (control): ../..build/mdc_eco3/src/rtl/mdc_alloc_rows.sv:39: ' (...)
           note: survivor 110 (control): ../..build/mdc_eco3/src/rtl/mdc_sync.sv:17: u_allo (...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: (...) power_mw=106.3 period_ns=0.943 setup_slack_ns=0.045224 hold_slack_ns=0.00 (...)
   SIGNOFF PASS mdc_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars cover the sign-off command's own checks, and every one of them passes: the frozen
base layers, ports, pins, pin order, outline, clock tree and M6 to M9 with V5 to V8, the change's
goals (no cell added, removed, resized or moved, 40 nets rerouted against 40) and the record of
run 021. The RC correlation's miss and the M5 and V4 changes are why release 1.5 is not signed
off.

Hand-off views of release 1.5
-----------------------------

``make handoff`` at commit d907d90 (the same flow and layouts as run 022; in the working build
folder, in 23.8 minutes for the six releases) wrote these views of release 1.5 to
build/mdc_eco3/handoff, by the same rules as the other releases, with release 1.5's spare list and
the identifier's tie cells beside them, and read each one back (9 of 9). ``make
mdc_eco3-views-check-cases`` saw all five bad views fail. The GDS and the SPEF now carry no date, so
a rebuild gives the same bytes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``mdc.gds``
     - a356316905da
   * - abstract
     - ``mdc.lef``
     - 81c199dd6a3f, as release 1.4's
   * - timing models, one session a corner
     - ``mdc_SS.lib``, ``mdc_TT.lib``, ``mdc_FF.lib``
     - 6840cb3cea17, 473ee7cb672f, 2e2aaffa2409
   * - netlist
     - ``mdc.v``
     - 1c1172932615
   * - parasitics, one extraction
     - ``mdc_SS.spef``, ``mdc_TT.spef``, ``mdc_FF.spef``
     - 86bd0a06d7d4
   * - constraints by mode
     - ``mdc_func.sdc``, ``mdc_shift.sdc``
     - b69c3ce3a4a7, 36a2f06d3373
   * - routed DEF and database
     - ``mdc.def``, ``mdc.odb``
     - c7c569563ca3, 25d950c89946
   * - spare list and the identifier's tie cells
     - ``mdc_eco3_spares.tsv``, ``mdc_identifier_ties.tsv``
     - 9596b7f00dff, 8e753fc5630d

The same run wrote the views of releases 1.0 to 1.4 again. Their GDS and SPEF hashes are new, since
they now carry no date (releases 1.0 to 1.4: GDS 218e4aadd92f, 9fd56b38daef, 218947202fe0,
e8d494e14ab8 and bb73b5e11132; SPEF 207118fa7cf6, 823fcd5ce357, 0be9e1d78619, 536787838ea5 and
50f973026b86). Every other view of releases 1.2 to 1.4 has the hash that its release note gives;
the notes of releases 1.0 and 1.1 give no hashes for the other views.

Release 1.4
===========

Release 1.4 is ``mdc_spares``, the eight-bank block as it would go to tape-out: release 1.3's
function built again from its RTL by release 1.0's flow, on release 1.0's floorplan, with a fabric
of spare cells and an ``ID`` whose version bits come from tie cells. A later change of a few gates
and flip-flops can then be made in metal only, where releases 1.1 and 1.3 each changed the base
layers. ``ID`` reads 0x4D440408. Ports, clocks, modes, budgets, outline, pins, banks, keep-out,
sensor corridor, power grid and scan ports are release 1.0's; the function, the register map and
the dequeue latency are release 1.3's. Its source is release 1.3's (rtl/ with eco/rtl.patch and
eco2/rtl.patch) with spares/rtl.patch, and its layout holds 73 clusters of spare cells, 887 cells
in all, 84 of them scan flip-flops (the plan's section Spare-cell base). The ten-bank derivative
``mdc10`` keeps release 1.1's function in this release, and with it the hole in the frees that
release 1.3 closed.

Its figures come from run 020, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ca0ba68 with an empty build folder. It rebuilt releases 1.0 (final DEF sha256
e8dc603ad3aa), 1.1 (9a1d3f0f481d), 1.2 (398f1cf816d0), 1.3 (784d02658e91) and 1.4 (2bec8ac1902c)
from their sources, checked the first four hashes, ran the sign-off command with the release bars
on all five levels and every project check on each layout. Release 1.4's final DEF is the one that
run 019 built, byte for byte, and its hash now joins ``make release-layout-check``. The hand-off
views come from ``make handoff`` in the same checkout.

Release 1.4 is not signed off, because the long-net share of the RC correlation misses on its
layout, as on releases 1.0 to 1.3. Everything else that ``make signoff`` runs passes on it.

.. list-table:: Figures of release 1.4 (run 020)
   :header-rows: 1

   * - figure
     - value
   * - sign-off command, release bars
     - SIGNOFF PASS, 29 checks passed (the record of run 019 and the outline's goals included)
   * - setup WNS, ``func`` at SS with 5% OCV and 28 ps uncertainty
     - +57.0 ps, on ``u_unpack.d3_bitmap[3]`` to ``egr_data[682]`` (release 1.3: +40.5 ps, release
       1.0: +39.8 ps, both on the free-row search)
   * - hold WNS, both modes, also at FF
     - +8.6 ps, on ``ring_in_data[20]`` to ``u_ring.in_data[20]``
   * - static IR drop, SRAMs at 6 mW
     - 2.03% on VDD
   * - power at TT on the workload
     - 106.3 mW, estimate (release 1.3: 105.5 mW)
   * - cells
     - 52,637 synthesized plus eight SRAMs, 65,343 placed, of which 887 spare cells
   * - outline and utilization
     - die 264.114 x 222.480 um (58,760 um²), 52.0% at the floorplan, 55.7% routed
   * - spare fabric
     - 73 clusters; every standard cell within 20.6 um of a spare of each kind and of a ``core_clk``
       spare flip-flop, every ring flip-flop within 9.6 um of a ``ring_clk`` spare, 18 ``core_clk``
       spares within 30 um of the register file
   * - throughput and dequeue latency
     - 1 vector per cycle in and out, 5 cycles
   * - coverage and mutants
     - lines 100% (478 of 478), branches 99.4% (153 of 154), mutants 29 of 30 and 18 of 20
   * - project checks
     - own checks 8 of 8 (SLVT 2.90%, scan flush with all 84 spare flip-flops), floorplan and scan
       check, equivalence of the placed and final netlists with exactly the spare flip-flops
       unread and its bad-input case, the fabric check and its case, stage margins (placement
       -7.1, clock tree -25.2, global route -18.4 ps from sign-off), the row bound on the level's
       copy, the free-enable proof
   * - RC correlation
     - median 1.029, 100 worst paths within +3.09%, long-net share 81.5% of 11,358 (missed)

Setup comes out 17 ps better than release 1.0's on the same floorplan. The worst path is no longer
the free-row search but the expansion network's last stage, and the spares change where the placer
puts the rest; run 019's five layouts ranged from +27.6 to +47.6 ps in the flow's own timing, so
this margin is the placement's, not the fabric's.

Open items of release 1.4
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%)
     - 81.5% of 11,358 nets (runs 019 and 020)
     - the flow's global-route estimate, which the level takes from release 1.0, cannot see the
       wires that detailed routing puts beside each net. It stands in signoff/pending.
   * - the cycle of a ``PEAK_OCCUPANCY`` restart
     - checked between bounds at the ports; cycle-exact only in the reference model's tests
     - the bench accepts every cycle in which the write can take effect; a store clear in the
       same write of ``CONTROL`` would fix that cycle by the fall of ``ing_ready`` in *w* + 3, and
       no test uses it (design review, TB-3)
   * - mutants that survive the sign-off draw
     - 29 of 30, and 18 of 20 in control logic
     - the ``ID`` address match stuck at 0, which changes only bits that are 0 either way, and the
       two lost resets that only a reset shorter than the specified minimum would show
   * - the equality of each bank's free-row counter and its bitmap, on which the row bound of 253
       rests
     - checked by ``a_free_rows_counted`` on every bench run, not proved
     - the row-bound proof models each bank by its counter (design review, section Findings
       carried from release 1.2)
   * - the step from each bank's free to the ports in the free-enable proof
     - proved for every bank's free by k-induction
     - that ``free_enable`` has no other reader rests on a check of the RTL text, since a miter of
       the whole allocator did not finish

``mdc10`` (release 1.2) keeps release 1.1's function and its hole: with it the queue manager must
never return a last copy in the cycle before the handle of a vector that takes one of its rows.

Release bars of release 1.4
---------------------------

The command's run on release 1.4 within run 020 is ``signoff run signoff/mdc_spares.toml -j 4
--release`` on its layouts, in the clean checkout:

::

   signoff 1.6d: mdc_spares (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  crossings    8 of 8 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 569 s
   PASS  parasitics   3 of 3 items passed, 570 s
   PASS  slack        36 of 36 items passed, 573 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 573 s
   PASS  macros       7 of 7 items passed, 852 s
   PASS  bench        16 of 16 items passed, 987 s
   PASS  rtl          7 of 7 items passed, 1002 s
           note: not a full proof: 5 of 33642 compare points rest on 20000 random cycles (...)
   PASS  power        4 of 4 items passed, 1468 s
           note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw state, i ...
   PASS  coverage     3 of 3 items passed, 1543 s
   PASS  ir           2 of 2 items passed, 1757 s
           note: static, with ideal supplies: VDD at the 175 points of power.sources; VSS at th ...
   PASS  routing      6 of 6 items passed, 1780 s
   PASS  exceptions   3 of 3 items passed, 2153 s
   PASS  clocks       16 of 16 items passed, 2153 s
   PASS  constrained  19 of 19 items passed, 2153 s
   PASS  sdc          21 of 21 items passed, 2155 s
   PASS  gatesim      24 of 24 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 3059 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3185 s
           note: survivor 8 (all): mdc_spares/src/rtl/mdc_regs.sv:193: the case match for 'ADDR ...
           note: survivor 91 (control): mdc_spares/src/rtl/mdc_alloc_rows.sv:39: '!rst_n' stuck ...
           note: survivor 110 (control): mdc_spares/src/rtl/mdc_sync.sv:17: u_alloc.gen_rows[0] ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: (...) power_mw=106.3 period_ns=0.943 setup_slack_ns=0.057015 hold_slack_ns=0.008561 (...)
   SIGNOFF PASS mdc_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars cover the sign-off command's own checks, and every one of them passes with no
entry for the spares, the record of run 019 and the outline's goals included. The RC correlation's
miss is why release 1.4 is not signed off.

Hand-off views of release 1.4
-----------------------------

``make handoff`` in the same checkout wrote these views of release 1.4 to build/mdc_spares/handoff,
by the same rules as the other releases, with the spare list and the identifier's tie cells beside
them, and read each one back. They keep release 1.0's cell name, ports, pins and outline.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``mdc.gds``
     - 0626f45e16ec (written with its date, so each build gives another hash)
   * - abstract
     - ``mdc.lef``
     - 81c199dd6a3f
   * - timing models, one session a corner
     - ``mdc_SS.lib``, ``mdc_TT.lib``, ``mdc_FF.lib``
     - 020fd844764b, 24e456d1e84c, 983308cb6c66
   * - netlist
     - ``mdc.v``
     - 545e00320584
   * - parasitics, one extraction
     - ``mdc_SS.spef``, ``mdc_TT.spef``, ``mdc_FF.spef``
     - e45f119b8674 (written with its date)
   * - constraints by mode
     - ``mdc_func.sdc``, ``mdc_shift.sdc``
     - fe20042b3e7a, 1252419b0883
   * - routed DEF and database
     - ``mdc.def``, ``mdc.odb``
     - 2bec8ac1902c, 5fd81931bb15
   * - spare list and the identifier's tie cells
     - ``mdc_spares.tsv``, ``mdc_identifier_ties.tsv``
     - fa97e798f5b2, af8a773112b4

::

   views: top cell mdc, bounding box 264.114 x 222.480 um, as the die
   views: netlist linked, 1822 ports, all in the abstract
   views: SS model read, 1822 pins, 0.63 V, late clock-to-output 251.6 to 667.2 ps on 908 outputs
   views: TT model read, 1822 pins, 0.70 V, late clock-to-output 175.3 to 483.7 ps on 908 outputs
   views: FF model read, 1822 pins, 0.77 V, late clock-to-output 131.8 to 383.6 ps on 908 outputs
   views: clock-to-output ordered FF < TT < SS on 1816 comparisons
   views: SS SPEF annotates every net with a load, 67778 nets, 739 unloaded outputs without wire
   views: database holds 65351 instances as the netlist, and 117499 tap and filler cells
   views-check: 9 passed, 0 failed

Of the 739 unloaded outputs, 730 are the open outputs of the spare gates and 8 those of the
identifier's idle tie cells. ``make mdc_spares-views-check-cases`` in the same checkout saw each
of the five bad views fail on release 1.4 with its expected line. The same ``make handoff`` wrote
and read back the views of releases 1.0 to 1.3, 9 of 9 each, in 20.1 minutes for all five, beside
the last parts of ``make signoff``.


Release 1.3
===========

Release 1.3 is ``mdc_eco2``: release 1.1 with the free guard. A last copy's free now changes only
the rows that its lookup found in use, so a corrupted or stale handle from the queue manager can
no longer make the block's count of rows in use wrong or give one row to two vectors (the
interface specification, section Handles that the block did not give out). ``ID`` reads
0x4D440308. Ports, clocks, modes, budgets, outline, pins and the dequeue latency are release
1.1's. Its source is release 1.1's (rtl/ with eco/rtl.patch) with eco2/rtl.patch, and its layout
is a functional ECO on release 1.1's routed database (run 017): 11 cells added, 12 removed, 68
nets rerouted, no other cell moved or resized (final DEF sha256 784d02658e91). The ten-bank
derivative ``mdc10`` keeps release 1.1's function in this release.

Its figures come from run 018, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 3750911 with an empty build folder. It rebuilt releases 1.0 (final DEF sha256
e8dc603ad3aa), 1.1 (9a1d3f0f481d), 1.2 (398f1cf816d0) and 1.3 (784d02658e91) from their sources
and checked all four hashes, ran the sign-off command with the release bars on all four levels and
every project check on each layout. The hand-off views come from ``make handoff`` in the same
checkout. Later commits change documents, run records and the picture of the ECO's cells, and no
input of the layout builds.

Release 1.3 is not signed off, because the long-net share of the RC correlation misses on its
layout, as on releases 1.0 to 1.2. Everything else that ``make signoff`` runs passes on it.

.. list-table:: Figures of release 1.3 (run 018)
   :header-rows: 1

   * - figure
     - value
   * - sign-off command, release bars
     - SIGNOFF PASS, 30 checks passed ([frozen] against release 1.1 and the ECO's goals included)
   * - setup WNS, ``func`` at SS with 5% OCV and 28 ps uncertainty
     - +40.5 ps, on ``u_alloc.gen_rows[2].u_rows.pending_high_q[14]`` to ``next_row[3]``
       (release 1.1: +40.7 ps, the same path)
   * - hold WNS, both modes, also at FF
     - +6.0 ps
   * - static IR drop, SRAMs at 6 mW
     - 2.05% on VDD
   * - power at TT on the workload
     - 105.5 mW, estimate
   * - cells
     - 53,488 synthesized plus eight SRAMs, 64,091 placed
   * - the ECO's change against its goals
     - 11 cells added (at most 13), 12 removed (at most 14), 68 nets rerouted (at most 72)
   * - throughput and dequeue latency
     - 1 vector per cycle in and out, 5 cycles
   * - coverage and mutants
     - lines 100% (477 of 477), branches 99.3% (151 of 152), mutants 30 of 30 and 18 of 20
   * - project checks
     - own checks 8 of 8 (SLVT 2.59%), floorplan and scan check, equivalence of the final netlist
       with the patched RTL, the stage's name-collision stop and the edit's refusal of a wrong
       move, the row-bound proof at 8 banks
   * - RC correlation
     - median 1.027, 100 worst paths within -3.78%, long-net share 81.2% of 11,362 (missed)

Open items of release 1.3
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%)
     - 81.2% of 11,362 nets (run 018)
     - the flow's global-route estimate, which the ECO keeps from release 1.1, cannot see the
       wires that detailed routing puts beside each net. It stands in signoff/pending.
   * - the cycle of a ``PEAK_OCCUPANCY`` restart
     - checked between bounds at the ports; cycle-exact only in the reference model's tests
     - the bench accepts every cycle in which the write can take effect; a store clear in the
       same write of ``CONTROL`` would fix that cycle by the fall of ``ing_ready`` in *w* + 3, and
       no test uses it (design review, TB-3)
   * - mutants that survive the sign-off draw
     - 30 of 30, and 18 of 20 in control logic
     - two lost resets that only a reset shorter than the specified minimum would show
       (``pending_q`` of bank 4's free rows, the first stage of the ring bridge's request
       synchronizer), as on every level
   * - the equality of each bank's free-row counter and its bitmap, on which the row bound of 253
       rests
     - checked by ``a_free_rows_counted`` on every bench run, not proved
     - the row-bound proof models each bank by its counter (design review, section Findings
       carried from release 1.2)

Releases 1.0, 1.1 and 1.2 keep the hole that release 1.3 closes: with them the queue manager must
never return a last copy in the cycle before the handle of a vector that takes one of its rows.

Release bars of release 1.3
---------------------------

The command's run on release 1.3 within run 018 is ``signoff run signoff/mdc_eco2.toml -j 4
--release`` on its layouts, in the clean checkout:

::

   signoff 1.6d: mdc_eco2 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  frozen       6 of 6 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  macros       7 of 7 items passed, 375 s
   PASS  crossings    8 of 8 items passed, 475 s
   PASS  bench        16 of 16 items passed, 679 s
   PASS  parasitics   3 of 3 items passed, 750 s
   PASS  electrical   13 of 13 items passed, 750 s
   PASS  slack        36 of 36 items passed, 752 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 752 s
   PASS  routing      6 of 6 items passed, 1184 s
   PASS  power        4 of 4 items passed, 1216 s
   PASS  rtl          7 of 7 items passed, 1342 s
           note: not a full proof: 5 of 33583 compare points rest on 20000 random cycles (...)
   PASS  coverage     3 of 3 items passed, 1444 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  exceptions   3 of 3 items passed, 2016 s
   PASS  clocks       16 of 16 items passed, 2016 s
   PASS  constrained  19 of 19 items passed, 2016 s
   PASS  sdc          21 of 21 items passed, 2018 s
   PASS  gatesim      24 of 24 items passed, 2200 s
   PASS  drc          3 of 3 items passed, 2762 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2877 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars cover the sign-off command's own checks, and every one of them passes, the
[frozen] check against release 1.1's final DEF, the ECO's goals and the record of run 017 included.
The RC correlation's miss is why release 1.3 is not signed off.

Hand-off views of release 1.3
-----------------------------

``make handoff`` in the same checkout wrote these views of release 1.3 to build/mdc_eco2/handoff,
by the same rules as the other releases, and read each one back. They keep release 1.1's cell
name, ports, pins and outline.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``mdc.gds``
     - 6f7215590283 (written with its date, so each build gives another hash)
   * - abstract
     - ``mdc.lef``
     - 81c199dd6a3f
   * - timing models, one session a corner
     - ``mdc_SS.lib``, ``mdc_TT.lib``, ``mdc_FF.lib``
     - 06c307c2871b, 3438655ac402, 81b841afc337
   * - netlist
     - ``mdc.v``
     - a04070d97fa0
   * - parasitics, one extraction
     - ``mdc_SS.spef``, ``mdc_TT.spef``, ``mdc_FF.spef``
     - 890045655768 (written with its date)
   * - constraints by mode
     - ``mdc_func.sdc``, ``mdc_shift.sdc``
     - 7fe589c23319, f0c255ee46d8
   * - routed DEF and database
     - ``mdc.def``, ``mdc.odb``
     - 784d02658e91, 23514e170291

::

   views: top cell mdc, bounding box 264.114 x 222.480 um, as the die
   views: netlist linked, 1822 ports, all in the abstract
   views: SS model read, 1822 pins, 0.63 V, late clock-to-output 237.9 to 698.5 ps on 908 outputs
   views: TT model read, 1822 pins, 0.70 V, late clock-to-output 164.6 to 491.6 ps on 908 outputs
   views: FF model read, 1822 pins, 0.77 V, late clock-to-output 123.6 to 381.2 ps on 908 outputs
   views: clock-to-output ordered FF < TT < SS on 1816 comparisons
   views: SS SPEF annotates every net with a load, 67263 nets, 3 unloaded outputs without wire
   views: database holds 64099 instances as the netlist, and 117057 tap and filler cells
   views-check: 9 passed, 0 failed

``make eco2-views-check-cases`` saw each of the five bad views fail on release 1.3 with its
expected line. The same ``make handoff`` wrote and read back the views of releases 1.0, 1.1 and
1.2, 9 of 9 each, in 14.6 minutes for all four.


Release 1.2
===========

Release 1.2 is ``mdc10``, the ten-bank derivative: release 1.1's function, ``PEAK_OCCUPANCY``
included, with ten SRAM banks instead of eight, 1,255 usable chunks (``Bcap``, the reset value of
``THRESHOLD``) and ``ID`` 0x4D44020A. It is a cell of its own, ``mdc10``, with release 1.0's
ports, clocks, modes and budgets, a die of 292.788 x 246.240 um (72,096 um²) and its own pin
positions, keep-out and corridor (*Integration notes*, section Ten-bank derivative). Its source
is release 1.1's (rtl/ with eco/rtl.patch) with mdc10/rtl.patch, which renames the top and sets
``BANKS`` to 10; no RTL of its own changes the function. The layout is run 014's (final DEF
sha256 398f1cf816d0).

Its figures come from run 016, a ``make signoff`` from a clean checkout of commit f0fc068 with an
empty build folder. It rebuilt release 1.0 (final DEF sha256 e8dc603ad3aa), release 1.1
(9a1d3f0f481d) and ``mdc10`` (398f1cf816d0) from their sources, ran the sign-off command on all
three and every project check on each layout. The release bars come from ``signoff run
signoff/mdc10.toml --release`` on the same layouts in the same checkout, and the hand-off views
from ``make handoff`` there, at commit c79426d, whose changes since f0fc068 touch no file that
the layout builds read. Later commits change documents and run records only.

``mdc10`` is not signed off, because the long-net share of the RC correlation misses on its
layout, as on releases 1.0 and 1.1. Everything else that ``make signoff`` runs passes on it.

.. list-table:: Figures of release 1.2 (run 016)
   :header-rows: 1

   * - figure
     - value
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable)
   * - setup WNS, ``func`` at SS with 5% OCV and 28 ps uncertainty
     - +39.8 ps, on ``u_unpack.d3_bitmap[16]`` to ``u_unpack.egr_data[738]``
   * - hold WNS, both modes, also at FF
     - +7.1 ps
   * - static IR drop, SRAMs at 6 mW
     - 1.95% on VDD, 0.97% on VSS; 1.52% to 2.09% on VDD with the bump array moved in four ways
       (``make LEVEL=mdc10 ir-bump-shift`` on the same layout, *Integration notes*)
   * - power at TT on the workload
     - 127.2 mW, estimate
   * - cells
     - 62,881 synthesized plus ten SRAMs, 76,717 placed
   * - outline
     - die 72,096 um², within the limits' goal of 72,095 to 72,097 um²
   * - throughput and dequeue latency
     - 1 vector per cycle in and out, 5 cycles
   * - coverage and mutants
     - lines 100% (473 of 473), branches 98.7% (150 of 152), mutants 30 of 30 and 18 of 20
   * - project checks
     - own checks 8 of 8, floorplan and scan check, equivalence of the placed and the final
       netlist with the RTL, stage margins (+12.5, -7.7 and -12.6 ps from sign-off)
   * - RC correlation
     - median 1.015, 100 worst paths within +2.17%, long-net share 81.0% of 13,684 (missed)

Open items of release 1.2
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%)
     - 81.0% of 13,684 nets (runs 014 to 016)
     - the flow's global-route estimate, which ``mdc10`` takes from release 1.0, cannot see the
       wires that detailed routing puts beside each net; lone wires read high and crowded ones
       low. It stands in signoff/pending, as the derivative's review foresaw (DR-11).
   * - a last copy of a handle that the block never gave out, returned in the cycle before
       another vector's handle that takes one of its rows is given, leaves ``OCC`` one too high
       and can give one row to two vectors
     - no bench run makes that return, which the interface specification now forbids; the RTL
       keeps the hole
     - the RTL frees a last copy's rows by the handle's fields alone. Release 1.2 carries release
       1.1's function unchanged, so it keeps the hole (design review, TB-2).
   * - the cycle of a ``PEAK_OCCUPANCY`` restart
     - checked between bounds at the ports; cycle-exact only in the reference model's tests
     - the bench accepts every cycle in which the write can take effect; a store clear in the
       same write of ``CONTROL`` would fix that cycle by the fall of ``ing_ready`` in *w* + 3, and
       no test uses it (design review, TB-3)
   * - mutants that survive the draws
     - sign-off draw: 30 of 30, and 18 of 20 in control logic; seed 3: 30 of 30 and 19 of 20;
       seed 5: 28 of 30 and 20 of 20
     - the sign-off draw's two survivors are lost resets that only a reset shorter than the
       specified minimum would show (``pending_q`` of bank 4's free rows, and the first stage of
       the ring bridge's request synchronizer). Seed 3's is the core reset synchronizer's bypass,
       which shows only in test mode. Seed 5's two lie in the free-row search of banks 2 and 9
       and take a row in use only with 254 rows in use in one bank, which no bench run reaches
       (the deepest climb reaches 253); whether a legal input can is not settled, so no test
       kills them (design review, section Ten-bank derivative).

Release bars of release 1.2
---------------------------

``signoff run signoff/mdc10.toml --release -j 4 --out build/signoff/release12`` on the layouts of
run 016, in the same clean checkout:

::

   signoff 1.6d: mdc10 (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  macros       7 of 7 items passed, 133 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 708 s
           note: not a full proof: 5 of 37762 compare points rest on 20000 random cycles (...)
   PASS  electrical   13 of 13 items passed, 836 s
   PASS  parasitics   3 of 3 items passed, 839 s
   PASS  slack        36 of 36 items passed, 841 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 841 s
   PASS  bench        16 of 16 items passed, 851 s
   PASS  coverage     3 of 3 items passed, 987 s
   PASS  power        4 of 4 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  routing      6 of 6 items passed, 1646 s
   PASS  gatesim      24 of 24 items passed, 1906 s
   PASS  exceptions   3 of 3 items passed, 2375 s
   PASS  constrained  19 of 19 items passed, 2375 s
   PASS  clocks       16 of 16 items passed, 2376 s
   PASS  sdc          21 of 21 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 3054 s
           note: the deck ran on 150 of the die's 750 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3132 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars cover the sign-off command's own checks, and every one of them passes. The RC
correlation's miss is why ``mdc10`` is not signed off.

Hand-off views of release 1.2
-----------------------------

``make handoff`` wrote these views of release 1.2 to build/mdc10/handoff, by the same rules as
releases 1.0 and 1.1, and read each one back:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``mdc10.gds``
     - 454f0f59dfdd (written with its date, so each build gives another hash)
   * - abstract
     - ``mdc10.lef``
     - 4f81d59f4d97
   * - timing models, one session a corner
     - ``mdc10_SS.lib``, ``mdc10_TT.lib``, ``mdc10_FF.lib``
     - 4439cd496246, 142b9bb55dfd, bd9457bd7888
   * - netlist
     - ``mdc10.v``
     - 6ce4b454f9fc
   * - parasitics, one extraction
     - ``mdc10_SS.spef``, ``mdc10_TT.spef``, ``mdc10_FF.spef``
     - 0fa3d30bb617 (written with its date)
   * - constraints by mode
     - ``mdc10_func.sdc``, ``mdc10_shift.sdc``
     - a9e1c724c6bd, c5a89866acb1
   * - routed DEF and database
     - ``mdc10.def``, ``mdc10.odb``
     - 398f1cf816d0, 29193d08162e

::

   views: top cell mdc10, bounding box 292.788 x 246.240 um, as the die
   views: netlist linked, 1822 ports, all in the abstract
   views: SS model read, 1822 pins, 0.63 V, late clock-to-output 226.0 to 693.7 ps on 908 outputs
   views: TT model read, 1822 pins, 0.70 V, late clock-to-output 155.9 to 498.5 ps on 908 outputs
   views: FF model read, 1822 pins, 0.77 V, late clock-to-output 116.6 to 388.9 ps on 908 outputs
   views: clock-to-output ordered FF < TT < SS on 1816 comparisons
   views: SS SPEF annotates every net with a load, 80446 nets, 3 unloaded outputs without wire
   views: database holds 76727 instances as the netlist, and 147573 tap and filler cells
   views-check: 9 passed, 0 failed

The same views, written again from the layout of run 014 in another build folder, have the same
hashes except the GDS and the SPEF, which carry the time they were written. ``make
mdc10-views-check-cases`` sees each of the five bad views fail on ``mdc10`` with its expected
line. The same ``make handoff`` wrote and read back releases 1.0's and 1.1's views, 9 of 9 each.

The cell is ``mdc10``. A top that took release 1.0 or 1.1 must place it anew, since the outline,
the pins' positions, the keep-out and the corridor differ.


Release 1.1
===========

Release 1.1 adds the ``PEAK_OCCUPANCY`` register (address 0x0A) and moves the ``ID`` version to
0x02, as the interface specification gives in its sections Registers and Peak occupancy. It is a
functional ECO on the routed database of release 1.0: the RTL change stands in eco/rtl.patch, the
test changes in eco/tb.patch and eco/model.patch, and the ECO stage (flow/function_eco.tcl) adds
188 cells and removes 59 of release 1.0's layout, with no released cell moved. Release 1.0 has no
spare cells, so the ECO changes the base layers as well as the metal, and its GDS replaces release
1.0's whole.

Its figures come from run 011, a ``make signoff`` from a clean checkout of commit 6effaea, which
rebuilt release 1.0 with the same final DEF as run 010 (sha256 e8dc603ad3aa) and built the ECO on
it (final DEF sha256 9a1d3f0f481d). The hand-off views come from ``make handoff`` in the same
checkout, which writes release 1.0's views to build/mdc/handoff and release 1.1's to
build/mdc_eco/handoff and reads each one back. Later commits change documents, run records, one
make variable of the stage margins (commit d2e05eb, after which ``make stage-margins`` passed in
the same checkout) and the ECO picture's script, none of which the layout builds read. Run 012, a
``make signoff`` from a clean checkout of commit e67985b, built the same two layouts and passed
every part but the long-net share.

The design is not signed off, because the long-net share of the RC correlation misses on both
layouts. Everything else that ``make signoff`` runs passes on both.

Open items of release 1.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%), release
       1.1's layout
     - 81.2% of 11,361 nets (run 011)
     - as for release 1.0 below; the ECO keeps the layout and the flow's estimate

Release bars of release 1.1
---------------------------

``signoff run signoff/mdc_eco.toml --release -j 8 --out build/signoff/release11`` on the layouts of
run 011, in the same clean checkout, after ``make signoff`` had written release 1.1's rows into
runs/signoff.csv:

::

   signoff 1.6d: mdc_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 172 s
           note: placement: frozen.except allows 59 changes
   PASS  slack        36 of 36 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  bench        16 of 16 items passed, 344 s
   PASS  rtl          7 of 7 items passed, 696 s
   PASS  drc          3 of 3 items passed, 954 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

As for release 1.0, the release bars cover the sign-off command's own checks, and every one of
them passes. The RC correlation's miss on both layouts is why the design is not signed off.

Hand-off views of release 1.1
-----------------------------

``make handoff`` wrote these views of release 1.1 to build/mdc_eco/handoff, by the same rules as
release 1.0's, and read each one back:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS (sha256 5a8e01b64f3b)
     - ``mdc.gds``
   * - abstract
     - ``mdc.lef``
   * - timing models, one session a corner
     - ``mdc_SS.lib``, ``mdc_TT.lib``, ``mdc_FF.lib``
   * - netlist
     - ``mdc.v``
   * - parasitics
     - ``mdc_SS.spef``, ``mdc_TT.spef``, ``mdc_FF.spef``
   * - constraints by mode
     - ``mdc_func.sdc``, ``mdc_shift.sdc``
   * - routed DEF (sha256 9a1d3f0f481d) and database
     - ``mdc.def``, ``mdc.odb``

::

   views-check: 9 passed, 0 failed

The cell keeps the name ``mdc`` and its ports, pins and outline, so a top that took release 1.0
takes release 1.1 by swapping the files. Software tells the two apart by the version in ``ID``.

Release 1.0
===========

Release 1.0 of the metadata vector compressor is the block as built by commit ed7e66e. Its figures
come from run 010, a ``make signoff`` from a clean checkout of that commit, and the hand-off views
from ``make handoff`` on the same layout. Later commits up to the release change documents, run
records, the floorplan check and one of its test cases, none of which the layout build or ``make
signoff`` reads.

The design is not signed off, because one target of the specification is missed. Everything else
that ``make signoff`` runs passes on this layout.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%)
     - 81.3% of 11,355 nets (run 010)
     - The flow's estimate prices a net from its global route and the GCells around it, and
       cannot see the wires that detailed routing puts beside it. Lone wires read about 1.12 and
       crowded ones 0.88 of the extraction. Two layout attempts (crowding factors in the estimate,
       egress pins in the band) took the share from 69.6% to 81.3%. A third set-up, the
       estimate foretold from the extraction rules, tied on the same layout and was not built.

Release bars
------------

``signoff run signoff/mdc.toml --release --out build/signoff/release`` on the layout of run 010,
in the same clean checkout, after ``make signoff`` had renewed runs/signoff.csv:

::

   signoff 1.6d: mdc (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  drc          3 of 3 items passed, 1081 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, because they cover the sign-off command's own checks and every one of them
passes. The RC correlation is one of the project's own scripts, which ``make signoff`` runs beside
the command, and its miss above is why the design is not signed off.

Limitations
-----------

* Figures that rest on the SRAM (its paths, power and IR drop) are estimates, because its view is
  typical only and it has no power model.
* IR drop holds for one placement of the assumed bump array.
* The sign-off command's DRC covers 125 of 621 windows.
* Five compare points of the final netlist against the RTL rest on random simulation, not a proof
  (README, Status).
* The RC correlation compares setup paths in functional mode at the slow corner only.
* The sensor corridor provides for 16 signals on M3 and M4 (*Integration notes*, section Sensor
  wiring). More need a wider corridor and a new layout.
* Found after release: a last copy of a handle that the block never gave out, returned in the cycle
  before another vector's handle that takes one of its rows is given, leaves ``OCC`` one too high
  until a store clear and can give one row to two vectors. Releases 1.0 and 1.1 keep this, and the
  interface specification now forbids that return (*Design review*, TB-2).
