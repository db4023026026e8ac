RC correlation of the final layout
==================================

This record compares the flow's wire estimate with OpenRCX on the final routed layout. Its
figures are those of run 010, built from a clean checkout of commit ed7e66e (final DEF sha256
e8dc603ad3aa). The sections from Results on were written on run 006 (commit e5b0e7e, final DEF
sha256 7dbaa27a3464), where the diagnosis and the fits were made, and each names its layout.
You repeat it with ``make rc-correlation``, which writes its tables to
build/correlation/rc/rc_correlation.rpt and fails while a limit is missed. ``make rc-diagnosis``
then reads that run's tables with the final DEF, the extraction and the global route's congestion
report, and writes the causes of the long-net misses to build/correlation/rc/diagnosis.txt.
``make signoff`` runs the correlation and counts it.

Run 011
-------

Run 011 rebuilt release 1.0's layout, with the same DEF and the same figures as run 010 below,
and correlated the layout of release 1.1, the functional ECO on it, in the same way:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1, run 011
     - verdict
     - diagnostic, routed lengths
   * - median estimated to extracted wire capacitance
     - within 5%
     - 1.027 over 67,262 nets
     - PASS
     - 0.863
   * - nets over 20 um within 15%
     - at least 90%
     - 81.2% of 11,361
     - FAIL
     - 55.6%
   * - delays of the 100 worst paths
     - each within 5%
     - all, worst -3.14%
     - PASS
     -

The ECO adds 188 cells and reroutes 425 nets, so the figures move only in the last digit, and the
long-net miss keeps the cause found on release 1.0.

Run 010
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 010
     - verdict
     - diagnostic, routed lengths
   * - median estimated to extracted wire capacitance
     - within 5%
     - 1.027 over 67,133 nets
     - PASS
     - 0.863
   * - nets over 20 um within 15%
     - at least 90%
     - 81.3% of 11,355
     - FAIL
     - 55.6%
   * - delays of the 100 worst paths
     - each within 5%
     - all, worst +2.01%
     - PASS
     -

The long-net share is the best of the attempts on it, each a cause that the diagnosis showed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - median
     - long nets within 15%
     - worst path
   * - 008
     - none (the layer values fitted on run 005, the sensor corridor)
     - 1.047
     - 69.6% of 11,993
     - +1.68%
   * - 009
     - per-layer crowding factors in the estimate (neighbour occupancy), fitted wire resistance
     - 1.029
     - 80.2% of 12,050
     - +2.91%
   * - 010
     - egress pins within the band (lone wires over the east strip)
     - 1.027
     - 81.3% of 11,355
     - +2.01%
   * - trial on 010
     - estimate foretold from the extraction rules, extraction matched to OpenRCX
     - 1.023
     - 81.3%
     - +2.10%

What is left is the neighbours that detailed routing gives each net. On run 010 a net whose
neighbouring tracks are under 10% occupied is estimated 1.12 times its extraction, and one over 70%
occupied 0.88 times. The estimate knows only the use of the GCells along its global route, which
follows the detailed neighbours loosely. Priced on the routed lengths with a function of the
detailed occupancy, 93% of the long nets would be within 15%, but that occupancy exists only
after detailed routing. With the pin capacitance added to both sides, 90.4% of the long nets are
within 15%. The specification's limit is judged on the wire as before, so the item stays in
signoff/pending.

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

The diagnostic column prices each net's detailed-routed length on each layer, as drawn in the
final DEF, with the same layer capacitance that the estimate takes. The tech setup gives vias no
capacitance, and the report fails if wire values give them one, because the column would not
count it. The column carries no verdict, and no path is timed on it.

Results on run 006
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 006, fitted values
     - verdict
     - diagnostic, routed lengths
     - run 005, the kit's values
     - run 006 against the own extraction
   * - median estimated to extracted wire capacitance
     - within 5%
     - 1.043 over 66,570 nets
     - PASS
     - 0.866
     - 1.176
     - 0.907
   * - nets over 20 um within 15%
     - at least 90%
     - 69.5% of 12,299
     - FAIL
     - 50.9%
     - 66.4%
     - 72.1%
   * - delays of the 100 worst paths
     - each within 5%
     - all, worst +2.15%, median +0.25%
     - PASS
     - not timed
     - all, worst +4.16%, median +2.39%
     - all, worst -2.17%
   * - median ratio of the clock nets
     -
     - 1.082 over 678 nets
     -
     -
     - 1.300
     - 0.889
   * - median ratio and long nets within 15%, pin loads included
     -
     - 1.008, 80.5%
     -
     -
     - 1.038, 80.9%
     - 0.978, 85.4%

The layer table counts nets over 20 um with 80% of their routed length on one layer. Capacitance
is in fF and resistance in ohm per routed um, resistance over the two-pin nets among them. The
global length is the sum of the global route's segments. The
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
     - 1.003
     - 0.1391
     - 0.1505
     - 0.1855
     - 1.233
     - 46.2
     - 33.6
     - 30.0
   * - M3
     - 221
     - 0.995
     - 0.1336
     - 0.1357
     - 0.1657
     - 1.221
     - 36.3
     - 33.5
     - 30.8
   * - M4
     - 228
     - 0.998
     - 0.1872
     - 0.1864
     - 0.2008
     - 1.077
     - 20.3
     - 25.1
     - 27.0
   * - M5
     - 644
     - 0.996
     - 0.1700
     - 0.1702
     - 0.1747
     - 1.026
     - 19.3
     - 23.1
     - 29.0
   * - M6
     - 460
     - 0.995
     - 0.1837
     - 0.1862
     - 0.2069
     - 1.111
     - 11.9
     - 16.2
     - 19.0
   * - M7
     - 184
     - 0.997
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

Fitted resistance
~~~~~~~~~~~~~~~~~

The tech setup's resistance of M2 to M7 is fitted to OpenRCX on the routed block of run 006, with
the via resistance kept apart. You repeat it with ``make rc-fit-resistance``, which writes
build/correlation/rc/resistance_fit.txt and a trial rc file with the fitted values. It takes the
5,387 two-pin signal nets over 10 um whose extracted network is one path from driver to load (301
with side branches are left out) and fits each path's resistance as the routed length on each layer
times that layer's value, plus the vias on each cut layer times the kit's via resistance. The via
values are held at 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5 and 8.2 ohm on V6, which OpenRCX
took from the tech setup. M1 is held at the extraction rules' value. The fit minimizes the relative
error, and each half of the nets is fitted alone and checked on the other.

.. list-table:: Wire resistance in ohm per um
   :header-rows: 1

   * - layer
     - nets with 2 um or more on it
     - fitted
     - fitted on half A
     - fitted on half B
     - extraction rules
     - the kit's
   * - M2
     - 1,406
     - 29.89
     - 29.88
     - 29.90
     - 29.71
     - 46.23
   * - M3
     - 2,046
     - 31.39
     - 31.40
     - 31.39
     - 31.29
     - 36.33
   * - M4
     - 2,924
     - 18.25
     - 18.25
     - 18.25
     - 18.04
     - 20.31
   * - M5
     - 2,282
     - 19.14
     - 19.14
     - 19.14
     - 18.99
     - 19.30
   * - M6
     - 2,101
     - 12.00
     - 12.00
     - 12.01
     - 11.88
     - 11.86
   * - M7
     - 765
     - 12.62
     - 12.63
     - 12.62
     - 12.51
     - 12.53

.. list-table:: Path resistance against OpenRCX
   :header-rows: 1

   * - values
     - nets
     - median error
     - 5th to 95th percentile
     - rms
   * - fitted on half A, on half A
     - 2,728
     - +0.02%
     - -0.61 to +0.41%
     - 0.32%
   * - fitted on half A, on half B (held out)
     - 2,659
     - +0.00%
     - -0.63 to +0.42%
     - 0.32%
   * - fitted on half B, on half A (held out)
     - 2,728
     - +0.02%
     - -0.60 to +0.44%
     - 0.33%
   * - extraction rules
     - 5,387
     - -0.62%
     - -1.15 to -0.24%
     - 0.71%
   * - the kit's
     - 5,387
     - +7.17%
     - +0.30 to +34.38%
     - 14.27%

Every net is within 1.4% with the fitted values, and nets that run mostly on any one layer have a
median error within 0.15%. OpenRCX prices the wire by the extraction rules' per-layer figure and
counts each via at the kit's value. With the via values left free as well, the fit returns the
rules' figures to within 0.2% and vias 0.2 to 0.5 ohm above the kit's, so the fixed-via fit carries
that small excess as 0.3 to 1.2% on the layers. The vias are 20% of a path's resistance at the
median. The earlier reading of M5 and M6 as 16 to 27% low came from counting the vias and the
other layers of each net into the layer's figure. With them apart, the kit's M5 to M7 lie within
1.2% of OpenRCX, and its error is on M2 (55% high), M3 (16%) and M4 (11%).

The clock wire keeps the kit's 51.4 ohm/um. Over the 678 clock nets OpenRCX reads 53.5 ohm per
routed um with the vias and 24.3 without them, and the vias are 55% of it. The clock wire value
prices a wire with no vias, so the figure with vias is the one that applies.

The effect was measured with ``make rc-correlation CORRELATION_RC=FILE`` on the layout of run 006,
with the tech setup's rc.tcl before and the trial rc file after. The capacitance figures do not
change. The layout was not rebuilt, and the global route and its repair would time with the new
values.

.. list-table:: Run 006 with the kit's and the fitted resistance
   :header-rows: 1

   * - figure
     - the kit's
     - fitted
   * - delays of the 100 worst paths
     - all within 5%, worst +2.15%
     - all within 5%, worst +2.14%
   * - median path delay error
     - +0.25%
     - +0.21%
   * - estimated / OpenRCX resistance, M2
     - 0.894
     - 0.724
   * - M3
     - 0.919
     - 0.833
   * - M4
     - 1.072
     - 0.930
   * - M5
     - 1.256
     - 1.151
   * - M6
     - 1.173
     - 1.100
   * - M7
     - 1.566
     - 1.458

The resistance columns are those of the layer table, over two-pin nets with 80% of their length on
the layer (14 on M2, 140 on M3, 101 on M4, 295 on M5, 335 on M6 and 96 on M7). The rest of the
mismatch is the estimate's own. On the 96 nets of M7 the estimate's driver-to-load resistance is
1.37 times OpenRCX's at the median, while their global routes have the routed length (42.2 against
42.1 um) and a like number of vias. No layer value removes it.

Diagnosis of the long nets
--------------------------

The long nets miss by the capacitance that their neighbours add, not by the router leaving the
global routes. Of the 12,299 nets over 20 um, 3,057 are estimated more than 15% high and 696 more
than 15% low. OpenRCX reads 0.115 to 0.229 fF per routed um on them (5th to 95th percentile). The
diagnostic column, with routed lengths and no view of the neighbours, has only 50.9% of them
within 15%. The estimate does better than that, because the place-and-route tool's global-route
estimate applies crowding factors of its own, from the use of the GCells each net crosses. With
the factors set to 1 it falls to 51.9%.

Each net's ratio factors into three steps. The spread of the last step, from the layer values on
routed wire to OpenRCX, is the largest, and the estimate's own crowding removes part of it (the
two correlate at -0.82).

.. list-table:: Factors of the ratio on nets over 20 um
   :header-rows: 1

   * - step
     - 5th
     - median
     - 95th percentile
   * - estimate against the layer values on the global-route segments
     - 0.851
     - 1.133
     - 1.364
   * - layer values on the global route against the routed wire
     - 0.820
     - 0.985
     - 1.095
   * - layer values on the routed wire against OpenRCX
     - 0.737
     - 0.942
     - 1.431
   * - estimate against OpenRCX
     - 0.842
     - 1.050
     - 1.339

The global routes are as long as the routed wire: their segments sum to 0.990 times the routed
length at the median and 1.030 at the 95th percentile. The figures of 1.08 and 1.56 given before
came from the length report, which adds one GCell (0.57 um) to every wire of a global route. That
weighs most on nets of many pins, such as net7113 (33 pins, 37 wires), whose global route is 33.06
um against 34.66 um routed but is reported as 54.15 um. The router detours on few nets. On 360
long nets the global route is more than 10% shorter than the routed wire (net3687: 54.7 um against
76.4 um), and on 42 it is more than 10% longer. Moving wire to other layers changes the price per
um by more than 10% on 2,106 nets.

.. list-table:: Split of the 3,753 misses
   :header-rows: 1

   * - cause
     - nets
   * - (a) within 15% on routed lengths, missed by the estimate
     - 1,536
   * - of these, within 15% if the global route were priced as routed, by its length
     - 57
   * - of these, within 15% if the global route were priced as routed, by its layers
     - 459
   * - of these, still missed, by the estimate's own crowding
     - 1,020
   * - (b) missed on routed lengths too
     - 2,217
   * - of these, high, with under 25% of the neighbouring tracks occupied
     - 1,627
   * - of these, high, with more occupied
     - 127
   * - of these, low, with over 55% of the neighbouring tracks occupied
     - 348
   * - of these, low, with less occupied
     - 115

Occupancy is the share of the two neighbouring tracks on the same layer that wires of other nets
take along the net. It explains the extraction per um (correlation 0.91) better than the coupling
share of the SPEF (0.85). Lone wires are estimated high and crowded ones low:

.. list-table:: Nets over 20 um by occupancy of the neighbouring tracks
   :header-rows: 1

   * - occupied
     - nets
     - missed
     - high
     - low
     - estimate / OpenRCX
     - diagnostic / OpenRCX
     - coupling share
   * - under 10%
     - 1,958
     - 66.1%
     - 1,292
     - 3
     - 1.217
     - 1.308
     - 0.29
   * - 10 to 25%
     - 2,189
     - 47.1%
     - 994
     - 37
     - 1.136
     - 1.110
     - 0.47
   * - 25 to 40%
     - 2,848
     - 22.4%
     - 542
     - 96
     - 1.065
     - 0.980
     - 0.57
   * - 40 to 55%
     - 2,814
     - 14.1%
     - 194
     - 202
     - 1.004
     - 0.866
     - 0.64
   * - 55 to 70%
     - 1,882
     - 13.1%
     - 31
     - 215
     - 0.963
     - 0.791
     - 0.70
   * - over 70%
     - 608
     - 24.2%
     - 4
     - 143
     - 0.920
     - 0.735
     - 0.76

The layer matters little: nets that run mostly on any one of M2 to M7 miss at 28 to 33%. The place
does, through the density of wiring. A net is placed in the region that holds most of its routed
length.

.. list-table:: Nets over 20 um by region
   :header-rows: 1

   * - region
     - nets
     - missed
     - high
     - low
     - median occupancy
     - overflowing GCells
   * - centre gap
     - 2,644
     - 33.8%
     - 809
     - 85
     - 0.25
     - 40
   * - west band
     - 2,452
     - 21.4%
     - 287
     - 237
     - 0.42
     - 78
   * - east band
     - 1,876
     - 19.1%
     - 217
     - 141
     - 0.51
     - 192
   * - east strip
     - 1,605
     - 45.3%
     - 643
     - 84
     - 0.11
     - 35
   * - over the east SRAMs
     - 1,451
     - 34.0%
     - 476
     - 18
     - 0.37
     - 36
   * - east pair's channel
     - 1,077
     - 27.6%
     - 218
     - 79
     - 0.49
     - 44
   * - over the west SRAMs
     - 637
     - 40.7%
     - 253
     - 6
     - 0.31
     - 61
   * - west pair's channel
     - 428
     - 33.9%
     - 100
     - 45
     - 0.35
     - 43
   * - keep-out
     - 125
     - 43.2%
     - 53
     - 1
     - 0.32
     - 0

Congestion works the other way from what a detour would cause. The 3,243 long nets that cross one
of the 529 overflowing GCells of the global route miss at 21.1%, the 9,056 others at 33.9%. By
quartile of GCell use along the route, the miss falls from 45.8% to 19.4%. The sparse east strip
and centre gap hold the most misses, and the 20 um tiles with most misses are x 100 to 120, y 60
to 80 (98 of 245, south of the keep-out) and x 220 to 240, y 120 to 140 (93 of 218, east strip).

Changes that move the figure
----------------------------

The first four rows were measured on the layout of run 006 with ``make rc-correlation
CORRELATION_RC=FILE``, where FILE sources the tech setup's rc.tcl and then sets the layers again.
The rows of extraction rules and GCell centres come from the estimate alone, in a session with the
same wire values, because the correlation script sets the clock wire after FILE, which drops the
rules. The rows marked computed come from ``make rc-diagnosis``. The global route and its repair would time with the new values, so a rebuilt layout will differ
somewhat. The crowding factors were searched on this layout, and for M2 and M3 at the edge of the
search (2.0), so expect part of the gain to be lost on the next.

.. list-table:: Long nets within 15% under each change, run 006
   :header-rows: 1

   * - change
     - median
     - nets over 20 um within 15%
     - worst path
   * - none
     - 1.043
     - 69.5%
     - +2.15%
   * - per-layer crowding factors, lone and crowded: M2 0.7 2.0, M3 0.5 2.0, M4 to M6 0.5 1.6, M7 0.6 1.6
     - 1.025
     - 80.2%
     - +3.05%
   * - crowding factors 0.6 and 1.6 on every layer
     - 0.976
     - 74.9%
     - +1.51%
   * - capacitance of M2 to M7 scaled by 0.95
     - 0.991
     - 73.8%
     - +1.58%
   * - extraction rules read after all wire values
     - 1.138 (FAIL)
     - 74.5%
     - not timed
   * - global routes priced as routed on every net (computed)
     -
     - 70.2%
     -
   * - GCell centres in place of the default global-route estimate
     - 1.243 (FAIL)
     - 51.2%
     - not timed

The tech setup lists the crowding factors, and an option of the place-and-route tool's own sets
them (tools/place_route.tcl). Contrary to the tool's description of that option, the global-route
estimate follows them without extraction rules. A global route that matched the routed wire would
gain under one point, so neither a layout change against detours nor a change of the layer
assignment is worth a run. Even a fitted function of GCell use on the estimate reaches only 76.0%
(computed). Only a view of the detailed neighbours separates the nets: the diagnostic column times
a fitted function of occupancy reaches 91.1%, which no estimate made from global routes can know.
The 90% limit is therefore out of reach of the global-route estimate on this layout by values and
settings alone. The miss is listed in signoff/pending.

The place-and-route tool can also foretell OpenRCX's extraction from the platform's rules file,
rcx_patterns.rules. Rules read with the layer values are dropped again when the stage sets its
clock wire, even where they are read for the whole flow, so the rows below come from a copy of
the correlation script that reads them after the clock wire. That copy is not in the repository.
The median of 1.138 follows the tool's own extraction, which reads 185.4 pF of wire where OpenRCX
reads 173.7 pF. It reads every length high, by a median of 1.22 on nets under 2 um and 1.05 on
nets over 50 um, and the median over all nets follows the many short ones. The excess goes when
the extraction looks only one layer up and down, so it does not come from vias or pins. With the
tool's extraction set, by an option of its own, to follow the engine of OpenROAD commit e6c046fa,
and with ``extract_parasitics -context_depth 1``, the tool's extraction reads 175.0 pF, a median of 1.021 and 99.6% of long nets within 15% of OpenRCX. The
forecast keeps the context depth and coupling reach of the last extraction in the session, and
while the rules are in force it ignores the layer values and the crowding factors. The installed
OpenROAD reports only its release (26Q2), so the engine was matched by these figures and not by
its commit.

.. list-table:: Estimates from the extraction rules, run 006 and a later build
   :header-rows: 1

   * - change
     - median
     - nets over 20 um within 15%
     - worst path
     - median path
     - later build, within 15%
   * - rules read with the layer values
     - 1.043
     - 69.5%
     - +2.15%
     - +0.25%
     -
   * - rules read after the clock wire
     - 1.138 (FAIL)
     - 74.5%
     - +4.66%
     - +3.23%
     - 75.2%
   * - the same with the layer values marked as fitted
     - 1.138 (FAIL)
     - 74.5%
     - +4.66%
     - +3.23%
     -
   * - engine of commit e6c046fa
     - 1.107 (FAIL)
     - 75.5%
     - +4.28%
     - +2.22%
     - 75.9%
   * - engine of commit e6c046fa, context depth 1
     - 1.024
     - 80.3%
     - +2.59%
     - +0.97%
     - 80.1%
   * - current engine, context depth 1
     - 1.044
     - 81.3%
     - +2.68%
     - +1.74%
     - 81.2%
   * - engine of commit e6c046fa, context depth 1, coupling within 3 tracks
     - 1.014
     - 80.1%
     - +2.53%
     - +0.88%
     - 79.9%
   * - per-layer crowding factors without rules, for comparison
     - 1.025
     - 80.2%
     - +3.05%
     - +0.96%
     - 80.6%
   * - layout of commit 8126c33, per-layer crowding factors as built
     - 1.027
     - 81.3%
     - +2.01%
     - +0.92%
     -
   * - layout of commit 8126c33, engine of commit e6c046fa, context depth 1
     - 1.023
     - 81.3%
     - +2.10%
     - +1.08%
     -
   * - layout of commit 8126c33, current engine, context depth 1
     - 1.044
     - 82.1%
     - +2.31%
     - +1.20%
     -

The later build (final DEF sha256 b7baae416f79) was routed with the same wire values as run 006,
so it shows how the figures move between layouts, not how the global route's repair would react
to the new values. On it, the unchanged estimate reaches 69.6%. The forecast matched to OpenRCX
reaches the share of the crowding factors without any value fitted on this block. It needs more of
the flow, though. Every stage must read the rules after its clock wire and run an extraction
before it estimates, and at the global route that extraction finds no routed metal and warns once
for every net. The crowding factors remain the setting to use, and with the fitted resistance of
the tech setup they give 1.025, 80.2%, +2.88% and +0.93% on run 006.

The rows of commit 8126c33 come from its final layout (final DEF sha256 e8dc603ad3aa), built with
the crowding factors and the fitted resistance, against its own OpenRCX extraction. There the
forecast matched to OpenRCX reaches the share of the crowding factors, and the current engine 0.9
points more with a median and path errors further off. While the rules are in force the estimate
is the same with the crowding factors taken out, so the two cannot be combined.

Not checked
-----------

The correlation covers setup paths at the slow corner in func mode only. Hold paths, the fast
corner and shift mode were not compared. Resistance is compared on two-pin nets, where the summed
resistors form one path, and it counts via resistance into the layer's figure. The estimate's
resistance on M5 to M7 is 17 to 57% above OpenRCX's for that reason, and no layer value was
derived from it.
