Runs
====

One row for each run that decided something. Each record beside this table gives the failing
paths or report lines, the diagnosis, the fix that followed and the figures before and after.
Slack is in ps at the slow corner with OCV and uncertainty, unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - 8bc17bf
     - synthesis, 8 to 10 banks
     - (+3 estimate)
     -
     -
     -
     -
     - 29,140 (8 banks)
     - 001-bank-count.rst
   * - 002
     - 8bc17bf
     - detailed placement
     - +47.25
     - 0
     - not judged
     - 0.0985 (placement)
     -
     - 30,772
     - 002-first-placement.rst
   * - 003
     - d011b55
     - GDS, whole sign-off (timing could not run)
     - +47.7 (flow)
     - 0
     - +7.3 (flow, FF)
     - 0 (344 tracks over the adjusted capacity)
     - 0 router markers, DRC passed
     - 31,338
     - 003-first-route.rst
   * - 004
     - f13ab10
     - sign-off timing, power and IR drop
     - +65.1
     - 0
     - -40.4 (shift, SS)
     - 0
     - not judged
     - 31,338
     - 004-first-timing.rst
   * - 005
     - 537474a
     - whole sign-off, SIGNOFF PASS
     - +53.5
     - 0
     - +5.6 (FF)
     - 0 (189 tracks over the adjusted capacity)
     - 0
     - 31,451
     - 005-signoff-pass.rst
   * - 006
     - e5b0e7e
     - whole sign-off, SIGNOFF PASS, wire capacitance fitted to OpenRCX
     - +33.6
     - 0
     - +8.9 (FF)
     - 0 (571 tracks over the adjusted capacity)
     - 0
     - 31,348
     - 006-rc-fit.rst
   * - 007
     - e224367
     - make signoff from a clean checkout, SIGNOFF PASS
     - +33.6
     - 0
     - +8.9
     - 0
     - 0
     - 31,348
     - 007-clean-signoff.rst
   * - 008
     - 39ec14e
     - whole sign-off, SIGNOFF PASS, sensor corridor
     - +47.7
     - 0
     - +7.1 (FF)
     - 0 (351 tracks over the adjusted capacity)
     - 0
     - 31,358
     - 008-sensor-corridor.rst
   * - 009
     - 62a9921
     - whole sign-off, record missed (slack moved), crowding factors
     - +57.6
     - 0
     - +6.5 (FF)
     - 0 (306 tracks over the adjusted capacity)
     - 0
     - 31,478
     - 009-crowding-factors.rst
   * - 010
     - ed7e66e
     - make signoff from a clean checkout, SIGNOFF PASS, egress pins in the band; release 1.0
     - +39.8
     - 0
     - +6.0 (FF)
     - 0 (318 tracks over the adjusted capacity)
     - 0
     - 31,427
     - 010-egress-pins.rst
   * - 011
     - 6effaea
     - make signoff from a clean checkout of both levels: release 1.0 again (same DEF) and the
       functional ECO of release 1.1, SIGNOFF PASS on both
     - +40.7 (1.1), +39.8 (1.0)
     - 0
     - +6.0 (FF, both)
     - 0 (no marker from the ECO's incremental route)
     - 0
     - 31,445 (1.1)
     - 011-peak-occupancy-eco.rst
   * - 012
     - e67985b
     - make signoff from a clean checkout of both levels, as run 011 with the stage margins'
       fix: SIGNOFF PASS on both, record included, every part but the long-net share passes
     - +40.7 (1.1), +39.8 (1.0)
     - 0
     - +6.0 (FF, both)
     - 0
     - 0
     - 31,445 (1.1)
     - 011-peak-occupancy-eco.rst
   * - 013
     - 4c972e2
     - ``mdc10``: synthesis, three trial floorplans to global route, outline fixed, whole sign-off
       of the chosen one; bench hang at ten banks and IR drop failed
     - +58.9
     - 0
     - +5.8 (FF)
     - 0 (878 tracks over the adjusted capacity)
     - 0
     - 38,679
     - 013-ten-bank-derivative.rst
   * - 014
     - d5627d8
     - ``mdc10``: wider supply mesh and M5 straps, deeper stacks; whole sign-off with record,
       SIGNOFF PASS; the long-net share of the RC correlation misses
     - +39.8
     - 0
     - +7.1 (FF)
     - 0 (1,382 tracks over the adjusted capacity)
     - 0
     - 38,671
     - 013-ten-bank-derivative.rst
   * - 015
     - e1f0da9
     - make signoff from a clean checkout of three levels: releases 1.0 and 1.1 with their DEFs,
       ``mdc10`` as run 014; SIGNOFF PASS on all three, every part but the long-net share passes
     - +39.8 (mdc10), +40.7 (1.1), +39.8 (1.0)
     - 0
     - +7.1 (mdc10), +6.0 (1.0, 1.1)
     - 0
     - 0
     - 38,671 (mdc10)
     - 013-ten-bank-derivative.rst
   * - 016
     - f0fc068
     - release 1.2: make signoff from a clean checkout with an empty build folder, three levels
       with their released DEFs; SIGNOFF PASS on all three and with --release on ``mdc10``;
       hand-off views of all three releases; every part but the long-net share passes
     - +39.8 (mdc10), +40.7 (1.1), +39.8 (1.0)
     - 0
     - +7.1 (mdc10), +6.0 (1.0, 1.1)
     - 0
     - 0
     - 38,671 (mdc10)
     - 016-release-1.2.rst
   * - 017
     - 525fdc8
     - release 1.3: the free guard as a functional ECO on release 1.1's routed database; 11 cells
       added, 12 removed, 68 nets rerouted; SIGNOFF PASS with --record
     - +40.5
     - 0
     - +6.0
     - 0
     - 0
     - as release 1.1
     - 017-free-guard-eco.rst
   * - 018
     - 3750911
     - release 1.3: make signoff with the release bars from a clean checkout with an empty build
       folder, four levels with their released DEFs; SIGNOFF PASS on all four; hand-off views of
       all four releases; every part but the long-net share passes
     - +40.5 (1.3), +39.8 (mdc10), +40.7 (1.1), +39.8 (1.0)
     - 0
     - +6.0 (1.0, 1.1, 1.3), +7.1 (mdc10)
     - 0
     - 0
     - as run 016
     - 018-release-1.3.rst
   * - 019
     - 81d6f34
     - release 1.4: the spare-cell base from RTL on release 1.0's fixed outline, five trials of the
       spare stage to a fabric within 22 um; SIGNOFF PASS with --record on the last (ca0ba68)
     - +57.0 (trial E; flow +27.6 to +47.6 over the trials)
     - 0
     - +8.6
     - 0
     - 0
     - 9,027.5 cells
     - 019-spare-base.rst
   * - 020
     - ca0ba68
     - release 1.4: make signoff with the release bars from a clean checkout with an empty build
       folder, five levels, the four released DEFs rebuilt and release 1.4's the same as run
       019's; SIGNOFF PASS on all five; hand-off views of all five releases; every part but the
       long-net shares passes
     - +57.0 (1.4), +40.5 (1.3), +39.8 (mdc10), +40.7 (1.1), +39.8 (1.0)
     - 0
     - +8.6 (1.4), +6.0 (1.0, 1.1, 1.3), +7.1 (mdc10)
     - 0
     - 0
     - as runs 016 and 019
     - 020-release-1.4.rst
   * - 021
     - 948f9bd
     - release 1.5: the statistics window in metal only on release 1.4's routed database, eight
       trials of the stage to one that holds every other net; SIGNOFF PASS with --record
       (d907d90); 0 cells changed, 40 nets rerouted against 40
     - +45.2 (flow +26.1)
     - 0
     - +8.6
     - 0
     - 0
     - 9,027.5 cells, release 1.4's
     - 021-statistics-window-eco.rst
   * - 022
     - 0b85465, d907d90
     - release 1.5: make signoff with the release bars from a clean checkout with an empty build
       folder, six levels with their released DEFs and GDS; SIGNOFF PASS on all six; every part but
       the long-net shares passes; 184 minutes; hand-off views of all six releases (d907d90)
     - +45.2 (1.5), +57.0 (1.4), +40.5 (1.3), +39.8 (mdc10), +40.7 (1.1), +39.8 (1.0)
     - 0
     - +8.6 (1.4, 1.5), +6.0 (1.0, 1.1, 1.3), +7.1 (mdc10)
     - 0
     - 0
     - as runs 016, 019 and 021
     - 022-release-1.5.rst
   * - 023
     - 9cefaec, 2084761, 2358792
     - the reset synchronizer's stages as registers in the RTL, netlists unchanged; make signoff
       with the release bars, six layouts rebuilt with their released hashes; SIGNOFF PASS on all six; every script but the long-net shares passes
     - as run 022
     - 0
     - as run 022
     - 0
     - 0
     - as run 022
     - 023-reset-synchronizer.rst
