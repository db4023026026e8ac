Run 022: release 1.5 from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit 0b85465 with an empty
build folder. It built the six levels from their sources, ran the sign-off command with the release
bars on each, two at a time, and ran every project check on each layout. Release 1.5's sign-off
record (runs/signoff.csv, from run 021) was committed as d907d90 while the layouts were being
built, and the checkout was moved on to it before the command ran on release 1.5; that commit
changes nothing else. ``make signoff`` took 184 minutes (11,030 s): 20.8
minutes for the six layouts, 141.8 minutes for the command on two levels at a time and
21.1 minutes for the project's scripts.

Layouts
-------

The six final DEFs and GDS came out as released, release 1.5's as built in run 021:

::

   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   release-layout-check: build/mdc_eco/final.def is release 1.1's (sha256 9a1d3f0f481d)
   release-layout-check: build/mdc10/final.def is release 1.2's (sha256 398f1cf816d0)
   release-layout-check: build/mdc_eco2/final.def is release 1.3's (sha256 784d02658e91)
   release-layout-check: build/mdc_spares/final.def is release 1.4's (sha256 2bec8ac1902c)
   release-layout-check: build/mdc_eco3/final.def is release 1.5's (sha256 c7c569563ca3)
   release-layout-check: build/mdc/mdc.gds is release 1.0's (sha256 218e4aadd92f)
   release-layout-check: build/mdc_eco/mdc.gds is release 1.1's (sha256 9fd56b38daef)
   release-layout-check: build/mdc10/mdc10.gds is release 1.2's (sha256 218947202fe0)
   release-layout-check: build/mdc_eco2/mdc.gds is release 1.3's (sha256 e8d494e14ab8)
   release-layout-check: build/mdc_spares/mdc.gds is release 1.4's (sha256 bb73b5e11132)
   release-layout-check: build/mdc_eco3/mdc.gds is release 1.5's (sha256 a356316905da)

Release 1.5's stage in the clean build:

::

   metal_eco_def: masks M5 V4 change on 5 nets: _010174_, _010176_, _021072_, _030415_, net3367
   metal_eco_def: 40 nets rerouted, 40 predicted by the edit
   metal_eco_def: PASS, cells, pins and supplies as in the start, every net outside the edit held

Verdicts
--------

::

   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: not signed off, failed: rc-correlation eco-rc-correlation mdc10-rc-correlation (...)

The target lists the six failed parts as the six levels' RC correlations, and the six rows of
signoff/pending as open. Release 1.5's sign-off figures equal run 021's: setup +45.2 ps on the core
reset synchronizer to counter 2's gate enable, hold +8.6 ps, 106.3 mW, 2.03% IR drop, 0 cells
changed and 40 nets rerouted against 40, mutants 30 of 30 and 18 of 20 (the two lost resets of
release 1.3), and the record's 19 figures within 2%. The other five levels give the figures of
run 020.

Project checks
--------------

Every other part passed. On release 1.5: equivalence of the final netlist, ``equivalence:
EQUIVALENT, 83 unread registers, exactly the fabric's spare flip-flops``; the edit without counter
2's enable, which ends without a verdict and fails as expected; the comparison on a moved held net,
which fails as expected; the own checks, 8 of 8, with ``spare_c69_core_flop_3 traced and flushed at
position 97 of chain 7``; the fabric report and its four cases; the hand-off spare list and its
case; and the ``ID`` proof on releases 1.4 (79 s) and 1.5 (43 s). Release 1.5's RC correlation
gives a median of 1.0285, the 100 worst paths within +3.09%, and 81.5% of 11,361 nets over 20 um
within 15%, which misses as on every level. The parts of the other levels passed as in run 020,
the row bound on rtl/ and release 1.4's copy (46 and 42 s) and the free-enable proof included.

Time
----

The plan estimated about 210 minutes for six levels. It took 184: the layouts took 20.8 minutes,
the command 141.8 on two levels at a time, and the scripts 21.1. Release 1.5's sign-off run (about
40 minutes) ran beside release 1.3's in the last pair, so six levels took less than run 020's five
(193 minutes), whose runs were slowed by other work on the machine. ``make handoff`` was not run
in this checkout; it ran at d907d90 in the working build folder, 23.8 minutes for the six releases,
with 9 of 9 read-backs each.

What was not run
----------------

The sign-off command's DRC ran on 125 of the die's 621 windows on each eight-bank layout. The
timing models of the hand-off were not compared with flat timing. The IR drop was run for the
assumed bump array only.
