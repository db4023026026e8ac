RC correlation of the final layout
==================================

This record compares the flow's wire estimate with OpenRCX on the final routed layout of run 005,
built by the flow of commit 537474a (final DEF sha256 738429cf246e). The scripts are those of
commit c4c51c1. You repeat it with ``make rc-correlation``, which writes its tables to
build/correlation/rc/rc_correlation.rpt and fails while a limit is missed.

Method
------

The estimate is the one that the global route stage times with. ``estimate_parasitics
-global_routing`` runs on the global routes kept in the final database, with the layer values of
the tech setup and the stage's clock wire value. The extraction is OpenRCX, run in OpenROAD on
the final DEF with the platform's rules file and the kit's via resistance. It gives 173.15 pF of
wire, the figure of sign-off's run 005, and 52.7 ps of setup slack against sign-off's 53.5 ps. On
run 004 it gave 177.72 pF and 65.2 ps, where sign-off gave 177.72 pF and 65.1 ps.

The place-and-route tool's extraction, which writes build/mdc/final.spef, is not OpenRCX. On this
layout it reads 184.8 pF of wire where OpenRCX reads 173.1 pF, and 42.4 ps of slack where OpenRCX
gives 52.7 ps. It is kept as a second column for information only.

Nets are compared by wire capacitance without pin loads, because the layer values set only the
wire. A net counts as over 20 um when its detailed-routed length exceeds 20 um. The worst paths
are the 100 setup endpoints with the least slack on extracted wires, in func mode at the slow
corner. The delay of a path runs from the clock pin of its launching register (or its input port)
to its endpoint, and the same pins are timed again on the estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - estimate against OpenRCX
     - verdict
     - against the own extraction
   * - median estimated to extracted wire capacitance
     - within 5%
     - 1.176 over 67,709 nets
     - FAIL
     - 1.020
   * - nets over 20 um within 15%
     - at least 90%
     - 66.4% of 12,046
     - FAIL
     - 78.2%
   * - delays of the 100 worst paths
     - each within 5%
     - all, worst +4.16%, median +2.39%
     - PASS
     - all, worst +2.46%
   * - median ratio of the 733 clock nets
     -
     - 1.300
     -
     - 1.082
   * - median ratio and long nets within 15%, pin loads included
     -
     - 1.038, 80.9%
     -
     - 1.005, 87.2%

The layer table counts nets over 20 um with 80% of their routed length on one layer. Capacitance
is in fF and resistance in ohm per routed um, resistance over the two-pin nets among them.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - global / routed length
     - tech setup C
     - OpenRCX C
     - estimated C
     - estimate / OpenRCX
     - tech setup R
     - OpenRCX R
     - estimated R
   * - M2
     - 19
     - 1.097
     - 0.1845
     - 0.1391
     - 0.2088
     - 1.502
     - 46.2
     - 31.8
     - 32.4
   * - M3
     - 180
     - 1.060
     - 0.1540
     - 0.1336
     - 0.1688
     - 1.263
     - 36.3
     - 33.3
     - 29.3
   * - M4
     - 242
     - 1.092
     - 0.1894
     - 0.1872
     - 0.2095
     - 1.119
     - 20.3
     - 25.1
     - 25.6
   * - M5
     - 571
     - 1.053
     - 0.1716
     - 0.1700
     - 0.1729
     - 1.017
     - 19.3
     - 23.0
     - 26.5
   * - M6
     - 488
     - 1.058
     - 0.1761
     - 0.1837
     - 0.2048
     - 1.115
     - 11.9
     - 16.2
     - 19.1
   * - M7
     - 162
     - 1.046
     - 0.1470
     - 0.1723
     - 0.1759
     - 1.020
     - 12.5
     - 16.4
     - 23.4

Of the 100 worst paths, 78 end in the egress register after the expansion network, 19 in the bank
choice and 3 in the ring counters. The two kinds at the top:

::

        extract estimate   error slack ex slack es  path
     1    838.1    855.1  +2.03%     52.7     38.7  u_alloc.gen_rows[0].u_rows.pending_high_q[11]$_DFF_P_/QN -> u_alloc.gen_rows[0].u_rows.next_row[2]$_DFF_P_/D
     4    803.9    821.5  +2.19%     54.8     33.1  u_unpack.d3_bitmap[9]$_SDFF_PP0_/QN -> u_unpack.egr_data[710]$_DFF_P_/D

Diagnosis
---------

The median misses because the estimate is high on short nets. The 55,663 nets of 20 um or less
have a median ratio of 1.20, against 1.08 for the longer ones. They run mostly on M2 and M3, for
which the tech setup takes the kit's 0.1845 and 0.1540 fF/um while OpenRCX measures about 0.139
and 0.134 on nets that stay on those layers. The clock nets are estimated 30% high. The estimate
also makes the worst paths 2.4% slow at the median, which is about 19 ps on an 800 ps path and
much of the gap between the stage slacks and sign-off's (see the margin record).

The share of long nets within 15% misses by spread, not by a layer mean. The extracted
capacitance of the long nets ranges from 0.112 to 0.227 fF per routed um (5th to 95th
percentile), because it depends on the neighbouring wires, which the estimate cannot see. The
global routes also differ from the detailed ones, at 1.07 times the routed length at the median
and 1.56 times at the 95th percentile, and often on other layers. The ratios of the long nets span
0.89 to 1.39 between the same percentiles.

Trials
------

Each trial reran only the correlation, on this layout, with other wire values. Nothing in the flow
was changed.

.. list-table::
   :header-rows: 1

   * - wire values of the estimate
     - median
     - long nets within 15%
     - worst path
     - median path error
   * - the tech setup as built (the kit's values)
     - 1.176
     - 66.4%
     - +4.16%
     - +2.39%
   * - M2 to M7 capacitance at the OpenRCX column above
     - 1.045
     - 66.1%
     - +2.07%
     - +0.80%
   * - the extraction rules file read for estimates, the tool's own forecast
     - 1.139
     - 74.4%
     - +4.37%
     - +2.52%

Setting the tech setup's M2 to M7 capacitance to 0.1391, 0.1336, 0.1872, 0.1700, 0.1837 and
0.1723 fF/um, with the resistance unchanged, meets the median with 0.5 points to spare and brings
the worst paths within 2.1%. The flow would then have to be rerun, and the values checked again
on the new layout, since the fit depends on the routing. No trial came near 90% of long nets
within 15%, so that limit stays open at 66.4% with the tech setup as built.

Not checked
-----------

The correlation covers setup paths at the slow corner in func mode only. Hold paths, the fast
corner and shift mode were not compared. Resistance is compared on two-pin nets, where the
summed resistors form one path, and it counts via resistance into the layer's figure. The
estimate's resistance on M5 to M7 is 15 to 43% above OpenRCX's for that reason, and no layer
value was derived from it.
