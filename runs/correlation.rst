RC correlation of the final layout
==================================

This record compares the flow's wire estimate with OpenRCX on the final routed layout of run 006,
built by the flow of commit e5b0e7e (final DEF sha256 7dbaa27a3464). The tech setup of that flow
takes the wire capacitance of M2 to M7 and of the clock wire from OpenRCX, fitted on the layout of
run 005. You repeat it with ``make rc-correlation``, which writes its tables to
build/correlation/rc/rc_correlation.rpt and fails while a limit is missed.

Method
------

The estimate is the one that the global route stage times with. ``estimate_parasitics
-global_routing`` runs on the global routes kept in the final database, with the layer values of
the tech setup and the stage's clock wire value. The extraction is OpenRCX, run in OpenROAD on
the final DEF with the platform's rules file and the kit's via resistance. On run 006 it gives
173.71 pF of wire, the figure of sign-off, and 32.5 ps of setup slack against sign-off's 33.6 ps.

The place-and-route tool's extraction, which writes build/mdc/final.spef, is not OpenRCX. On this
layout it reads 185.4 pF of wire where OpenRCX reads 173.7 pF. It is kept as a second column for
information only.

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
     - run 006, fitted values
     - verdict
     - run 005, the kit's values
     - run 006 against the own extraction
   * - median estimated to extracted wire capacitance
     - within 5%
     - 1.043 over 66,570 nets
     - PASS
     - 1.176
     - 0.907
   * - nets over 20 um within 15%
     - at least 90%
     - 69.5% of 12,299
     - FAIL
     - 66.4%
     - 72.1%
   * - delays of the 100 worst paths
     - each within 5%
     - all, worst +2.15%, median +0.25%
     - PASS
     - all, worst +4.16%, median +2.39%
     - all, worst -2.17%
   * - median ratio of the clock nets
     -
     - 1.082 over 678 nets
     -
     - 1.300
     - 0.889
   * - median ratio and long nets within 15%, pin loads included
     -
     - 1.008, 80.5%
     -
     - 1.038, 80.9%
     - 0.978, 85.4%

The layer table counts nets over 20 um with 80% of their routed length on one layer. Capacitance
is in fF and resistance in ohm per routed um, resistance over the two-pin nets among them. The
tech setup's capacitance is the fit from run 005, and the OpenRCX column is measured again on run
006.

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
     - 21
     - 1.066
     - 0.1391
     - 0.1505
     - 0.1855
     - 1.233
     - 46.2
     - 33.6
     - 30.0
   * - M3
     - 221
     - 1.054
     - 0.1336
     - 0.1357
     - 0.1657
     - 1.221
     - 36.3
     - 33.5
     - 30.8
   * - M4
     - 228
     - 1.107
     - 0.1872
     - 0.1864
     - 0.2008
     - 1.077
     - 20.3
     - 25.1
     - 27.0
   * - M5
     - 644
     - 1.057
     - 0.1700
     - 0.1702
     - 0.1747
     - 1.026
     - 19.3
     - 23.1
     - 29.0
   * - M6
     - 460
     - 1.057
     - 0.1837
     - 0.1862
     - 0.2069
     - 1.111
     - 11.9
     - 16.2
     - 19.0
   * - M7
     - 184
     - 1.047
     - 0.1723
     - 0.1717
     - 0.1773
     - 1.033
     - 12.5
     - 16.6
     - 23.4

The worst two paths:

::

        extract estimate   error slack ex slack es  path
     1    852.5    851.7  -0.10%     32.5     33.7  u_regs.gen_counter[0].count[1]$_DFF_P_/QN -> u_regs.gen_counter[0].count[31]$_DFF_P_/D
     2    829.5    833.0  +0.43%     36.5     29.9  u_unpack.d2_valid$_SDFF_PP0_/QN -> u_alloc.gen_rows[1].u_rows.bitmap_free_rows[8]$_DFF_P_/D

Fitted values
-------------

The kit's layer values come from a correlation on other designs and read M2 33% and M3 15% high
on this block. On run 005 the 55,663 nets of 20 um or less, which run mostly on M2 and M3,
had a median ratio of 1.20. The tech setup now replaces the kit's capacitance of M2 to M7 with
OpenRCX's per-um figure of the layer table of run 005 (0.1391, 0.1336, 0.1872, 0.1700, 0.1837
and 0.1723 fF/um), and the clock wire's with OpenRCX's 0.1440 fF per routed um over the clock nets
of run 005. The kit's resistance is kept, because the resistance compared here includes the vias
of each net and no layer figure can be separated from it.

The fit holds on the new layout. OpenRCX measures M3 to M7 within 1.5% of the fitted values, and
M2, with only 21 nets on it, 8% above. The median ratio fell from 1.176 to 1.043, the median path
error from +2.39% to +0.25%, and the clock nets from 1.300 to 1.082.

Diagnosis of the long nets
--------------------------

The share of long nets within 15% misses by spread, not by a layer mean. Of the 12,299 nets over
20 um, 3,057 are estimated more than 15% high and 695 more than 15% low. Their extracted
capacitance ranges from 0.115 to 0.229 fF per routed um (5th to 95th percentile), because it
depends on the neighbouring wires, which the estimate cannot see. The global routes also differ
from the detailed ones, at 1.08 times the routed length at the median and 1.56 times at the 95th
percentile, and often on other layers. The ratios of the long nets span 0.84 to 1.34 between the
same percentiles. A trial on run 005 that read the extraction rules file for the estimate reached
74.4%, which is still far from 90%. The miss is listed in signoff/pending.

Not checked
-----------

The correlation covers setup paths at the slow corner in func mode only. Hold paths, the fast
corner and shift mode were not compared. Resistance is compared on two-pin nets, where the summed
resistors form one path, and it counts via resistance into the layer's figure. The estimate's
resistance on M5 to M7 is 17 to 57% above OpenRCX's for that reason, and no layer value was
derived from it.
