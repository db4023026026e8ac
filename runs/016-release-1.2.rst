Run 016: release 1.2
====================

Release 1.2 is ``mdc10`` as built in run 014. This run rebuilt all three levels from a clean
checkout and took their figures, ran the release bars on ``mdc10`` and wrote the hand-off views of
all three releases.

make signoff from a clean checkout
----------------------------------

``make signoff`` in a clean checkout of commit f0fc068, with build/ a link to an empty folder,
took 98.6 minutes: 8 for the three flows from synthesis to GDS, 83 for the sign-off command on
two levels at a time (4 jobs each, ``mdc10`` first) and 8 for the project's checks. The
three final DEFs came out with their released hashes, which the target now checks for release
1.2 too:

::

   === signoff: summary
   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   release-layout-check: build/mdc_eco/final.def is release 1.1's (sha256 9a1d3f0f481d)
   release-layout-check: build/mdc10/final.def is release 1.2's (sha256 398f1cf816d0)
   own-checks: 8 passed, 0 failed                      (each of mdc, mdc_eco, mdc10)
   all floorplan and scan targets held                 (mdc_eco, mdc10)
   Verdict: EQUIVALENT                                 (mdc_eco final; mdc10 placed and final)
   stage_margins: PASS                                 (mdc: +21.4, -8.7, +4.6 ps; mdc10: +12.5, -7.7, -12.6 ps)
   nets over 20.0 um within 15%   81.3% of 11355   FAIL (mdc)
   nets over 20.0 um within 15%   81.2% of 11361   FAIL (mdc_eco)
   nets over 20.0 um within 15%   81.0% of 13684   FAIL (mdc10)
   signoff: not signed off, failed: rc-correlation eco-rc-correlation mdc10-rc-correlation

``mdc10``'s command run now includes the outline's goal (``die_area_um2`` 72,096.1 within 72,095
to 72,097), and its figures equal run 014's: setup +39.8 ps, hold +7.1 ps, IR drop 1.95%, power
127.2 mW, 62,881 synthesized and 76,717 placed cells. Releases 1.0 and 1.1 give run 015's
figures. The RC correlation gave the same medians (1.027, 1.027, 1.015) and worst path errors
(+2.01%, -3.14%, +2.17%). The miss on the long-net share is the only failure, and it stands in
signoff/pending for each layout.

``make -n signoff`` used to run the sign-off command, since make runs any recipe line that names
``$(MAKE)`` even under -n, and the recipe loops over its parts with make. From commit cd51114 the
recipe calls make by a name that holds no reference to MAKE, and ``make -n signoff`` lists the
steps and returns in under a second.

Release bars
------------

``signoff run signoff/mdc10.toml --release -j 4 --out build/signoff/release12`` in the same
checkout, started once ``mdc10``'s run had ended, took 52 minutes and gave SIGNOFF PASS with 29
checks passed (its output is in doc/release.rst).

Hand-off views
--------------

``make handoff`` in the same checkout, brought to commit c79426d (hand-off recipe and documents
only; no file that the layout builds read changed), wrote and read back the views of all three
releases in 10.7 minutes: ``views-check: 9 passed, 0 failed`` for each. ``make
mdc10-views-check-cases`` then saw the five bad views fail on ``mdc10`` as expected. The first
read-back of ``mdc10``'s views, started from release 1.0's make, had checked release 1.0's files
(it inherited their paths from the environment), and failed on them, since they were not written
yet; from commit b730eb2 each level's view paths follow its own build.

The layout picture made from this run's ``mdc10`` DEF (``make LEVEL=mdc10
runs/mdc10-layout.png``) is byte for byte the committed runs/mdc10-layout.png.

IR drop against the bump array's position
-----------------------------------------

``make LEVEL=mdc10 ir-bump-shift BUMP_SHIFT="X Y"`` ran the sign-off command's IR check on the
same layout (final DEF sha256 398f1cf816d0, in the working build) with the whole array moved:

.. list-table::
   :header-rows: 1

   * - array moved (um)
     - VDD feed points
     - VDD drop
     - VSS drop
   * - 0, 0 (signed off)
     - 175
     - 1.953%
     - 0.973%
   * - 3.6 east
     - 150
     - 1.965%
     - 1.038%
   * - 25 north
     - 140
     - 2.089%
     - 0.954%
   * - 3.6 east, 20 north
     - 138
     - 2.072%
     - 0.966%
   * - 3.6 west, 25 north
     - 120
     - 1.519%
     - 0.852%

The first four rows were run from scratch set-ups and the 25 um north row again by the make
target, which gave the same 2.0893%. Every VDD maximum lies at the clock buffer
``clkbuf_leaf_30__013976_`` at the west edge (5.13, 117.99). A pad feeds only the straps wholly
under it, so moving the array east or west changes which straps the west column covers, not the
distance in steps: from 45.6 to 50 um, as centred, that column feeds only the strap at x 49.4 um,
and 3.6 um further west it also feeds the one at x 38.6 um (1.52%). The worst measured, 2.09%,
leaves 0.41 points. Positions between these were not run.

Mutant draws at other seeds
---------------------------

``signoff run signoff/mdc10.toml --only lock,design,bench,coverage,mutants --seed N`` in the
working build (same source): seed 3 caught 30 of 30 and 19 of 20 (survivor: ``scan_mode`` stuck
at 0 in the core reset synchronizer's bypass), seed 5 caught 28 of 30 and 20 of 20 (survivors:
the two-free flag of rows 224 to 239 of bank 2 and of rows 152 to 159 of bank 9, each without its
term for one free row in each half). doc/design_review.rst, section Ten-bank derivative, gives why
no test kills them.

CI
--

``.ci/run`` in a fresh clone of commit c79426d with an empty HOME, beside the release bars' run
and the hand-off: ``18 passed, 0 failed`` in 13.9 minutes. Again at commit 48c6af0, with the
release's documents in, alone on the machine: ``18 passed, 0 failed`` in 13.4 minutes.
