Run 018: release 1.3
====================

Release 1.3 is ``mdc_eco2`` as built in run 017. This run rebuilt all four levels from a clean
checkout, ran the sign-off command on each with the release bars and every project check on each
layout, and wrote the hand-off views of all four releases.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit 3750911, with build/ a link
to an empty folder, took 121 minutes: 11 for the four flows from synthesis to GDS, 100 for the
sign-off command on two levels at a time (4 jobs each, ``mdc10`` first) and 11 for the project's
checks. The four final DEFs came out with their released hashes:

::

   === signoff: summary
   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   release-layout-check: build/mdc_eco/final.def is release 1.1's (sha256 9a1d3f0f481d)
   release-layout-check: build/mdc10/final.def is release 1.2's (sha256 398f1cf816d0)
   release-layout-check: build/mdc_eco2/final.def is release 1.3's (sha256 784d02658e91)
   own-checks: 8 passed, 0 failed    (each of the four layouts)
   all floorplan and scan targets held   (mdc_eco, mdc10, mdc_eco2)
   Verdict: EQUIVALENT               (mdc_eco and mdc_eco2 final; mdc10 placed and final)
   stage_margins: PASS               (mdc: +21.4, -8.7, +4.6 ps; mdc10: +12.5, -7.7, -12.6 ps)
   eco2-rewire-case: refused as expected
   eco2-collision-case: stopped as expected
   rows_bound: PASS after 53 s
   nets over 20.0 um within 15%   81.3% of 11355   FAIL (mdc)
   nets over 20.0 um within 15%   81.2% of 11361   FAIL (mdc_eco)
   nets over 20.0 um within 15%   81.0% of 13684   FAIL (mdc10)
   nets over 20.0 um within 15%   81.2% of 11362   FAIL (mdc_eco2)
   signoff: not signed off, failed: rc-correlation eco-rc-correlation mdc10-rc-correlation
      eco2-rc-correlation

With ``--release`` the command also compares each level's figures with runs/signoff.csv, and the
record check passed on all four (19 of 19 items each). Releases 1.0, 1.1 and 1.2 give run 016's
figures. Release 1.3 gives run 017's, except branch coverage, which rose from 98.7% to 99.3% (151
of 152) with ``+test=reset_bypass``: setup +40.5 ps, hold +6.0 ps, IR drop 2.05%, power 105.5 mW,
53,488 synthesized and 64,091 placed cells, SLVT 2.59%, and the ECO's 11 cells added, 12 removed
and 68 nets rerouted. The RC correlation of release 1.3 reads a median of 1.027 and a worst path
error of -3.78%. The miss on the long-net share is the only failure on each layout, and it stands
in signoff/pending for each.

Release bars
------------

The command's run on ``mdc_eco2`` within ``make signoff`` is ``signoff run signoff/mdc_eco2.toml -j
4 --release`` on release 1.3's layouts. It took 48 minutes and gave SIGNOFF PASS with 30 checks
passed. Its output is in doc/release.rst.

Hand-off views
--------------

``make handoff`` in the same checkout, started once every level's layout was built, wrote and read
back the views of all four releases in 14.6 minutes, ``views-check: 9 passed, 0 failed`` for each.
``make eco2-views-check-cases`` then saw the five bad views fail on release 1.3 as expected.

CI
--

``.ci/run`` from a fresh clone of commit 3750911, with an empty HOME, passed 21 of 21 steps in 16.8
minutes, beside the two sign-off runs of this run. From a fresh clone of commit bf6dc34, whose
changes since touch documents, the ECO picture and the tools' README, it passed 21 of 21 in 16.9
minutes alone.

Mutant draws at other seeds
---------------------------

``signoff run signoff/mdc_eco2.toml --only lock,design,bench,coverage,mutants --seed N`` on the
working build, with the source of commit 3750911:

.. list-table::
   :header-rows: 1

   * - seed
     - all
     - control
     - survivors
   * - 3
     - 30 of 30
     - 20 of 20
     - none; ``scan_mode`` stuck at 0 in the core reset synchronizer's bypass, which survived at
       seed 3 on releases 1.1 and 1.2, is caught by the run with ``+test=reset_bypass``
   * - 5
     - 28 of 30
     - 19 of 20
     - two terms of the free-row search's two-free flags (bank 2, rows 224 to 239, as on release
       1.1; bank 7, rows 206 and 207), which act only with 254 rows in a bank, and ``d2_valid``
       stuck at 1 in the free enable, which no free depends on (design review, TB-4)

Not checked
-----------

The RC correlation's long-net share misses on every layout (signoff/pending). The figures that
rest on the SRAM's typical-only view are estimates. The DRC deck ran on 125 of release 1.3's 621
windows.
