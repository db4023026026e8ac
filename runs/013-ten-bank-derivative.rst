Run 013: ten-bank derivative
============================

``mdc10`` is release 1.1's source at ten banks with its top renamed, built by the same flow as
release 1.0 with what differs by level in flow/config.mk and flow/settings_mdc10.tcl. This run
synthesized it, compared three arrangements of the five bank columns at placement and global
route, fixed the outline, took the chosen arrangement to GDS and ran the whole sign-off command
and the project's own checks on it.

Synthesis and outline
---------------------

The first synthesis (commit e64b8c0) has 62,881 cells besides the ten SRAMs (62,891 instances),
11,400 of them registers, against the plan's estimate of about 62,500. Release 1.0's RTL at ten
banks synthesizes to 62,533 instances and 11,376 registers with the same script, as in run 001.
Release 1.1's patch thus adds 24 registers and 358 instances at ten banks, while at eight banks it
gives 6 instances fewer (53,110 against 53,116), so most of the difference lies in how synthesis
maps the two sources. doc/plan.rst now gives the measured figure. The synthesis estimate meets
the 943 ps clock with 1 ps to spare.

The floorplan stage measures 8,358 um² of cells and 27,930 um² of SRAM. At 52% and 1.2 to 1
this gives a core of 288.468 x 241.920 um and a die of 292.788 x 246.240 um (72,096 um²), with
the keep-out at x 102.115 to 132.115 um and y 95.808 to 125.808 um. The outline was fixed once
the chosen arrangement had met the placed timing bar, and it is the same in every later run.

Bank columns
------------

The three arrangements share the netlist, the outline, the rows flush with the north and south
edges and every other setting. Each was run to global route with the trial's column list given to
the flow in place of flow/settings_mdc10.tcl (``make LEVEL=mdc10 BUILD=... LEVEL_SETTINGS=...``):

.. code-block:: tcl

   # A, built: pair, corridor from the keep-out's centre, pair and a fifth column
   set sensor_corridor_position centre
   set bank_columns {
       {core_west 0 {MY R180}}
       {core_west {$macro_width + $macro_channel} {R0 MX}}
       {keepout_east {$keepout_clearance} {MY R180}}
       {keepout_east {$keepout_clearance + $macro_width + $macro_channel} {R0 MX}}
       {keepout_east {$keepout_clearance + 2 * ($macro_width + $macro_channel)} {R0 MX}}
   }

   # B: the fifth column east of the keep-out, back to back with the east pair
   #   {keepout_east {$keepout_clearance} {R0 MX}}
   #   {keepout_east {$keepout_clearance + $macro_width + 2 * $macro_row_halo} {MY R180}}
   #   {keepout_east {$keepout_clearance + 2 * $macro_width + 2 * $macro_row_halo + $macro_channel} {R0 MX}}

   # E: the corridor flush with the keep-out's west end, three columns packed east of it
   #   set sensor_corridor_position west
   #   {corridor_east {$sensor_corridor_halo + $keepout_halo} {MY R180}}
   #   {corridor_east {$sensor_corridor_halo + $keepout_halo + $macro_width + $macro_channel} {R0 MX}}
   #   {corridor_east {$sensor_corridor_halo + $keepout_halo + 2 * ($macro_width + $macro_channel)} {R0 MX}}

.. list-table:: Trial floorplans (slow corner, OCV and uncertainty in, scan and clock gates in)
   :header-rows: 1

   * - figure
     - A
     - B
     - E
   * - placed WNS
     - +51.7 ps
     - +52.1 ps
     - +43.8 ps
   * - placed bank rank / returned banks
     - +51.7 / +124.1 ps
     - +81.1 / +69.1 ps
     - +64.8 / +124.7 ps
   * - placed bank read to ``D3`` (slowest bank)
     - +213.8 ps (bank 5)
     - +148.5 ps (bank 5)
     - +239.1 ps (bank 5)
   * - global route WNS and its path
     - +48.0 ps, bank rank
     - +24.6 ps, bank rank
     - +29.0 ps, free-row search of bank 5
   * - GCell edges over the adjusted capacity
     - 860, by 878 tracks
     - 159, by 167 tracks
     - 392, by 408 tracks
   * - edges over the real capacity
     - 0
     - 0
     - 0
   * - M4 tracks at the tightest west-to-east cut
     - 1,539
     - 1,539
     - 914
   * - east strip, widest gap for north and south pins
     - 19.8 um, 60.5 um
     - 29.8 um, 60.5 um
     - 50.3 um, 29.9 um

E's figures at placement and global route for the two paths are from a replay of its databases
with the reporting procedure that the flow gained during the comparison; A's and B's are the
flow's own lines. The congestion of every trial lies in the band east of the keep-out, at the
mouths of the east pair's channel, where the chunk bus and the read data meet the egress logic
(runs/mdc10-congestion.png shows the same on the built layout of run 014). E's west-to-east cut
under the keep-out leaves 43.9 um of M4 between column 2's banks. A was chosen for its setup margin at global route, 19 ps more than E's
and 23 ps more than B's, with no real overflow.

Placed timing against the bar
-----------------------------

Placement read 21.4 ps above sign-off in run 010, so the bar is +22 ps at placement. On A the
bank rank has +51.7 ps and the returned banks +124.1 ps, so no RTL patch was needed and the
outline was fixed (commit 50fd2f7).

First whole sign-off
--------------------

A (commit 4c972e2, final DEF sha256 9e99afae5a52) routed with no marker in 5.6 minutes on 8
threads. ``signoff run signoff/mdc10.toml -j 8`` took 28 minutes:

::

   PASS  slack        36 of 36 items passed, 475 s
   FAIL  bench        15 of 16 items passed, 556 s
           fail run/test=alignment,upper_rows,seed=11: ... watchdog: test upper_rows still running at 100000000
   ERROR mutants      0 of 1 items passed, 702 s
   FAIL  gatesim      22 of 24 items passed, 1032 s
   FAIL  ir           1 of 2 items passed, 1106 s
           fail drop/VDD: 3.1256 % (at most 2.5), 21.9 mV at clkbuf_leaf_21__013976_ (5.994, 119.61)
   PASS  drc          3 of 3 items passed, 1670 s

Every other check passed: setup +58.9 ps at SS in ``func``, hold +5.8 ps at FF, equivalence, LVS,
crossings, the electrical rules and the goals. Two causes lie behind the failures:

- The testbench's upper-row test waited for its group of banks to climb, and at ten banks the
  group of three banks stopped taking rows, so the run hung until the watchdog. The coverage,
  mutant and netlist simulations failed with it. The test now takes banks 8 and 9 into the group
  and fails, instead of waiting, when the group stops taking rows.
- IR drop on VDD: the drop grows steadily from 2.7 mV near x = 90 um to 21 mV at the west edge,
  and is 11 mV even under the nearest VDD bump column (x = 49.4 um). The dense ingress logic at
  the west edge is fed sideways over the M8 and M9 mesh and down thin M5 straps through stacks
  of two cuts. Run 014 changes the grid.

The project's own checks on this layout: the floorplan and scan check passed (10 banks, 15 core
chains of 750 or 751 flip-flops and the ring chain of 138), the eight own checks passed once the
scan flush and the four-state reset check took the level's top by a define (commit 476bef9),
and the placed and the final netlist were each proved equal to the RTL in functional mode. The
RC correlation read a median of 1.021, 80.9% of 13,657 nets over 20 um within 15% (the long-net
share misses, as expected, and stands in signoff/pending) and the 100 worst paths within +2.79%.
The stage margins passed: placement -7.2 ps, clock tree -25.0 ps and global route -10.9 ps from
sign-off.

Run 014: the derivative's power grid
------------------------------------

Three grid changes were each taken to GDS on the same netlist and judged with ``signoff run
--only ir`` on a scratch configuration that named the trial's files and feed points:

.. list-table::
   :header-rows: 1

   * - grid of mdc10
     - VDD drop
     - flow's routed WNS
     - over the adjusted capacity
   * - release 1.0's (run 013)
     - 3.13%, 21.9 mV
     - +42.4 ps
     - 878 tracks
   * - M8 and M9 straps at 5.4 um instead of 10.8 um
     - not judged
     - +18.6 ps
     - 1,258 tracks
   * - M8 and M9 straps 2.0 um wide instead of 1.6 um
     - 2.43%, 17.0 mV
     - +21.6 ps
     - 892 tracks
   * - four rows of cuts in each stack from M5 to M8
     - 2.72%, 19.1 mV
     - +34.5 ps
     - 1,163 tracks
   * - the wider mesh, M5 straps of 0.216 um and four rows of cuts (built)
     - 1.95%, 13.7 mV
     - +23.1 ps
     - 1,382 tracks

The mesh at half the pitch doubles the stacks and their landing pads on M6 and M7. It cost 24 ps of
routed WNS and 30 ps on the bank rank, so it was not judged further. 2.0 um is the widest strap that the grid
generator allows on M8 and M9. The built grid (commit d5627d8) keeps the drop 0.55 points under
the limit. The layout's placed WNS is +52.4 ps (bank rank +68.8 ps, returned banks +99.5 ps).

``signoff run signoff/mdc10.toml -j 8 --record`` on this layout (final DEF sha256 398f1cf816d0)
gave the verdict, and recorded mdc10's figures in runs/signoff.csv:

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1532 s
   SIGNOFF PASS mdc10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after the grid change
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - setup WNS, ``func`` SS
     - +58.9 ps
     - +39.8 ps
   * - bank rank, returned banks, slowest bank read, on sign-off's parasitics
     - +57.2, +113.6, +261.0 ps
     - +60.3, +113.8, +187.7 ps
   * - hold WNS, FF
     - +5.8 ps
     - +7.1 ps
   * - IR drop, VDD
     - 3.13%
     - 1.95%
   * - power at TT on the workload
     - 127.2 mW, estimate
     - 127.2 mW, estimate
   * - placed cells
     - 75,925
     - 76,717
   * - placement, clock tree and global route WNS, from sign-off
     - -7.2, -25.0, -10.9 ps
     - +12.5, -7.7, -12.6 ps
   * - median estimated/extracted wire capacitance
     - 1.021
     - 1.015
   * - nets over 20 um within 15%
     - 80.9% of 13,657
     - 81.0% of 13,684
   * - worst error of the 100 worst path delays
     - +2.79%
     - +2.17%

Setup lost 19 ps to the crowding of the grid's larger pads. The worst path is now the expansion
network in the narrow east strip (``u_unpack.d3_bitmap[16]`` to ``u_unpack.egr_data[738]``),
and both growing paths keep more than 60 ps. The eight own checks and the floorplan and scan check
passed on this layout, with an SLVT share of 3.35%. The long-net share of the RC correlation is
the one miss left for mdc10. It stands in signoff/pending, as DR-11 foresaw, so mdc10 is not
signed off.

What was not checked in these runs: the hand-off views of mdc10 (LEF, Liberty, SPEF, SDC) were
not written, and the DRC of the sign-off command sampled 150 of the die's 750 windows.

Run 015: make signoff on three levels from a clean checkout
-----------------------------------------------------------

``make signoff SIGNOFF_JOBS=4`` in a clean checkout of commit 4cb3301 rebuilt release 1.0, release
1.1's ECO and ``mdc10`` from their sources. The three levels then ran the sign-off command side by
side and took all 47 GB of memory within four minutes, so the run was stopped. From commit
e1f0da9 the command runs on two levels at a time, the derivative first. The same checkout was
brought to e1f0da9, which changed only the sign-off recipe, and ``make signoff`` was run again.
The flows were current, so it went straight to the command.

The three final DEFs are release 1.0's (sha256 e8dc603ad3aa), release 1.1's (9a1d3f0f481d) and
run 014's ``mdc10`` (398f1cf816d0):

::

   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   release-layout-check: build/mdc_eco/final.def is release 1.1's (sha256 9a1d3f0f481d)
   own-checks: 8 passed, 0 failed                      (each of mdc, mdc_eco, mdc10)
   all floorplan and scan targets held                 (mdc_eco, mdc10)
   stage_margins: PASS                                 (mdc: +21.4, -8.7, +4.6 ps; mdc10: +12.5, -7.7, -12.6 ps)
   nets over 20.0 um within 15%   81.3% of 11355   FAIL (mdc)
   nets over 20.0 um within 15%   81.2% of 11361   FAIL (mdc_eco)
   nets over 20.0 um within 15%   81.0% of 13684   FAIL (mdc10)
   signoff: not signed off, failed: rc-correlation eco-rc-correlation mdc10-rc-correlation

The command's part took 86 minutes with two levels at a time on 4 jobs each. The equivalence
parts (release 1.1's final netlist, ``mdc10``'s placed and final netlists) had been run to
EQUIVALENT in the same checkout while the command ran, so ``make signoff`` found them current.

``mdc10``'s figures are those of run 014, its record included: setup +39.8 ps, hold +7.1 ps,
IR drop 1.95%, coverage 100% of lines and 98.7% of branches, mutants 30 of 30 and 18 of 20. The
only miss of ``make signoff`` is the long-net share of the RC correlation on each layout, which
stands in signoff/pending. CI from a fresh clone with an empty HOME passed its 18 steps in 16
minutes at commit c95d420, beside this run.
