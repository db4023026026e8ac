Run 019: the spare-cell base, from RTL to a fabric that meets its bounds
========================================================================

Release 1.4 builds release 1.3's function from its RTL on release 1.0's floorplan, with a spare
stage between the first global placement and the stitching (the plan's section Spare-cell base).
This record covers the five layouts that led to the stage as committed at 81d6f34. Each was built
with ``make mdc_spares-gds`` and checked with ``make spare-fabric`` on its final DEF. Only the
first and the last were built in the working build folder; the other three were built in scratch
copies of the working tree with their own build folders, so that the sign-off run on the first one
could go on.

Outline
-------

The floorplan log of every trial gives release 1.0's outline, which the level's settings fix:

::

   floorplan: core fixed by the settings, utilization 52.0%
   floorplan: cells 7116 um2, macros 22344 um2, core 259.794 x 218.160 um, die 264.114 x 222.480 um
   floorplan: keep-out 90.646 85.116 120.646 115.116

``make mdc_spares-check-floorplan`` finds the keep-out and the sensor corridor at release 1.0's
boxes, the banks, pins, grid and chains as planned, and the core chains balanced (674 to 676
flip-flops with the spares).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - trial
     - set-up
     - clusters
     - fabric check
     - setup WNS after routing (flow)
   * - A
     - 27 um grid, cells of a cluster in one row from its point, spares fixed after the last
       legalization, reach bound 20 um
     - 73, 887 cells
     - every kind misses at the die's edges: 20.9 to 23.5 um
     - +47.6 ps
   * - B
     - cells stacked in rows of 1.8 um, bound 22 um
     - 73
     - ``nor2`` 22.13, ``oai22`` 22.03 and ``core_clk`` flip-flops 24.38 um miss
     - +28.2 ps
   * - C
     - 25 um grid
     - 95, 1,151 cells
     - gates within 20.2 um, but the flip-flop at (261.16, 89.16) lay partly outside the core and
       was legalized 24 um west: 27.88 um
     - +28.8 ps
   * - D
     - clusters only where a whole cluster fits, centred on the point; 27 and 26 um grids
     - 73 and 75
     - gates within 21.0 um, flip-flops 28.63 and 32.31 um: up to 18.6 um from their points
     - +27.6 and +38.4 ps
   * - E
     - spares fixed right after the first legalization, 27 um grid
     - 73, 887 cells
     - PASS: gates within 20.57 um, ``core_clk`` flip-flops 20.47 um, ``ring_clk`` 9.63 um
     - +46.0 ps

Trial A's stage measured 20.0 um from every sample point of the standard-cell area to a cluster's
point, but a cluster's dozen cells then lay in one row 5 um long, and the cells at the die's
corners are up to 1 um farther out than the samples. The check named the farthest cells at
(214.89, 2.83) and (2.40, 110.03), and the bound of 20 um could not hold with any spread of the
cluster. Trials B to E stack the cells in rows of 1.8 um, and the bound is 22 um.

In trial D the spare gates kept within 1 um of their points, but the flip-flops had moved up to
18.6 um:

::

   18.6 spare_c57_core_flop_0 point (259.16, 205.16) at (258.012, 186.57)
   18.4 spare_c44_core_flop_0 point (259.16, 151.16) at (257.904, 132.84)
   17.2 spare_c56_core_flop_0 point (231.16, 205.16) at (215.352, 198.45)

The stage file and the stitched file hold them at their points, and the placed file does not. The
placement's improvement step, which ran after the last legalization and before the spares were
fixed, shortens the wires of every cell that it may move, and a spare flip-flop's only wires are its
scan input and output, so it pulled each spare towards its scan neighbours. The gates' only net is
their own cluster's tie net, so they stayed. Trial E fixes the spares right after the first
legalization, before the repair, and no spare moves afterwards.

Trial C shows what a denser grid costs: 22 more clusters and 264 more cells, for a reach under 20 um
that the 27 um grid reaches within 22 um. The plan keeps the 27 um grid.

Fabric of trial E
-----------------

::

   spare_fabric: count: 887 of 887 listed spares placed with their listed masters in 73 clusters, 0 missing or wrong, 0 unlisted, PASS
   spare_fabric: reach of core_flop (core_clk): 20.47 um (bound 22) over 64456 standard cells to 82 spares, 0 beyond the bound, ... PASS
   spare_fabric: reach of buf: 20.57 um (bound 22) over 64456 standard cells to 73 spares, 0 beyond the bound, ... PASS
   spare_fabric: reach of ring_flop (ring_clk): 9.63 um (bound 22) over 138 ring-domain flip-flops to 2 spares, ... PASS
   spare_fabric: register file: 18 core_clk spare flip-flops within 30 um of (97.10, 51.08), the centroid of 173 u_regs.* flip-flops (needed 8), PASS
   spare_fabric: identifier ties: version byte 0x04 from 8 of 8 bits, pairs up to 0.29 um apart, ... PASS
   spare_fabric: PASS

``make spare-fabric-case`` leaves cluster 21 out, in the logic band at (69.16, 97.16), and the
check fails on the count and on the reach around it:

::

   spare_fabric: count: 875 of 887 ... 12 missing or wrong, 0 unlisted, FAIL
   spare_fabric: reach of inv: 31.63 um (bound 22) ... farthest _095155_ at (74.92, 91.67) by cluster 21, FAIL

Setup after routing varied between +27.6 and +47.6 ps over the five layouts, against +39.8 ps for
release 1.0 on the same floorplan. The spares change where the placer puts the rest, and the
worst path moves with it. The sign-off figures of the layout as committed are in run 020.

Sign-off on trial A
-------------------

``signoff run signoff/mdc_spares.toml -j 4`` ran on trial A's layout while the later trials were
built, and passed every check that it reached (placement, size, structure, grid, design, equiv,
lvs, crossings, macros, electrical, parasitics, corners, slack, coverage, rtl, routing, power,
bench and ir) with no entry for the spares. It was stopped before drc, gatesim and mutants once
trial E replaced the layout.
