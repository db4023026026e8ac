Run 020: release 1.4 from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit ca0ba68 with an empty
build folder. It built the five levels from their sources, ran the sign-off command with the
release bars on each, two at a time, and ran every project check on each layout. ``make handoff``
then wrote and read back the views of all five releases in the same checkout. ``make signoff`` took 193
minutes (11,584 s) and ``make handoff`` 20.1 minutes, the latter beside the last project checks.

Layouts
-------

The five final DEFs came out as released, release 1.4's as built in run 019:

::

   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   release-layout-check: build/mdc_eco/final.def is release 1.1's (sha256 9a1d3f0f481d)
   release-layout-check: build/mdc10/final.def is release 1.2's (sha256 398f1cf816d0)
   release-layout-check: build/mdc_eco2/final.def is release 1.3's (sha256 784d02658e91)
   build/mdc_spares/final.def: sha256 2bec8ac1902c

Commit ca0ba68 did not yet check release 1.4's hash; commit 2a8c9ad adds it, and ``make
release-layout-check`` in the same build folder, moved on to commit 9751c50, reports all five.

Release 1.4 against releases 1.0 and 1.3
----------------------------------------

The three layouts share the die, the banks, the keep-out, the pins and the grid. Release 1.0 and
release 1.4 are built by the same flow from RTL; release 1.3 is release 1.0's layout with the ECOs
of releases 1.1 and 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
     - release 1.0
   * - setup WNS, ``func`` at SS
     - +57.0 ps
     - +40.5 ps
     - +39.8 ps
   * - worst setup path
     - ``u_unpack.d3_bitmap[3]`` to ``egr_data[682]``, the expansion network
     - ``u_alloc.gen_rows[2].u_rows.pending_high_q[14]`` to ``next_row[3]``, the free-row search
     - the same path
   * - hold WNS, both modes, FF
     - +8.6 ps, ``ring_in_data[20]`` to ``u_ring.in_data[20]``
     - +6.0 ps
     - +6.0 ps
   * - static IR drop, SRAMs at 6 mW
     - 2.03%
     - 2.05%
     - 2.07%
   * - power at TT on the workload, estimate
     - 106.3 mW
     - 105.5 mW
     - 105.8 mW
   * - cells synthesized, placed
     - 52,637, 65,343
     - 53,488 (the patch's synthesis), 64,091
     - 53,108, 63,963
   * - cell area at sign-off
     - 9,027.5 um²
     - 8,881.0 um²
     - 8,863.6 um²
   * - utilization routed
     - 55.7%
     - 55.5%
     - 55.5%
   * - port registers from the mean arrival
     - 15.3 ps
     - 21.5 ps
     - 21.4 ps
   * - stage WNS to sign-off (placement, clock tree, global route)
     - -7.1, -25.2, -18.4 ps
     - no stages of its own
     - +21.4, -8.7, +4.6 ps

The next five setup paths of release 1.4 are four more ``d3_bitmap[3]`` to ``egr_data`` paths
(+58.5 to +61.8 ps) and ``u_alloc.gen_rows[1].u_rows.bitmap_free_rows[0]`` to ``u_alloc.rank_q[5]``
(+58.7 ps). The free-row search, release 1.0's worst path, has more room here because the spares
moved the placement of the allocator; run 019's five layouts ranged from +27.6 to +47.6 ps in the
flow's own timing, which shows how much of this margin is the placement's. The clock tree stage
lands 25.2 ps under sign-off, inside the 30 ps bar but closer to it than release 1.0's.

Fabric
------

::

   spare_fabric: count: 887 of 887 listed spares placed with their listed masters in 73 clusters, 0 missing or wrong, 0 unlisted, PASS
   spare_fabric: ties: each cluster's spare inputs on its own tie cell, combinational outputs open, 0 faults, PASS
   spare_fabric: chains: 84 of 84 spare flip-flops on a chain of their own domain, PASS
   spare_fabric: reach of core_flop (core_clk): 20.47 um (bound 22) over 64456 standard cells to 82 spares, ... PASS
   spare_fabric: reach of buf: 20.57 um (bound 22) over 64456 standard cells to 73 spares, ... PASS
   spare_fabric: reach of ring_flop (ring_clk): 9.63 um (bound 22) over 138 ring-domain flip-flops to 2 spares, ... PASS
   spare_fabric: register file: 18 core_clk spare flip-flops within 30 um of (97.10, 51.08), ... PASS
   spare_fabric: identifier ties: version byte 0x04 from 8 of 8 bits, pairs up to 0.29 um apart, ... PASS
   spare_fabric: PASS
   spare_fabric: count: 875 of 887 listed spares placed ... 12 missing or wrong, 0 unlisted, FAIL
   spare_fabric: reach of inv: 31.10 um (bound 22) ... farthest _095014_ at (75.03, 91.40) by cluster 21, FAIL
   spare-fabric-case: failed as expected

The other gate kinds lie within 20.14 to 20.48 um. The farthest cells sit just west of the
keep-out near its south edge, where the keep-out and its halo hold the nearest clusters off.

The picture (runs/spares.png) marks each of the 73 clusters. The clusters on the grid cover the
standard-cell area evenly, including the empty strip east of the banks, and the 15 beside the
logic most likely to change stand in the logic band, around the register file and at the ring
node south of the keep-out.

Sign-off
--------

::

   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: not signed off, failed: rc-correlation eco-rc-correlation mdc10-rc-correlation eco2-rc-correlation mdc_spares-rc-correlation

Every other part passed: the own checks (8 of 8 on each layout), the floorplan and scan checks, the
equivalence runs, of which release 1.4's placed and final netlists read
``equivalence: EQUIVALENT, 84 unread registers, exactly the fabric's spare flip-flops``, the
equivalence case (a netlist with ``egr_valid`` unloaded fails at ``egr_valid``, a list one spare
short fails on ``spare_c00_core_flop_0``), the stage margins of releases 1.0 and 1.4 and of
``mdc10``, release 1.3's two ECO cases, the row bound on rtl/ and on release 1.4's copy (54 s),
and the free-enable proof. Release 1.4's RC correlation gives a median of 1.029, the 100 worst
paths within +3.09%, and 81.5% of 11,358 nets over 20 um within 15%, which misses as on every
level. The clean checkout at ca0ba68 did not yet hold release 1.4's row in signoff/pending, so
the target listed four open rows; the row is in signoff/pending since commit 9fe6f22.

What was not run
----------------

The sign-off command's DRC ran on 125 of the die's 621 windows on each eight-bank layout. The
timing models of the hand-off were not compared with flat timing. The IR drop was run for the
assumed bump array only.
