Stage setup margins
===================

Each layout stage times setup on its own view of the wires, and the specification asks that on
the final run each stage's WNS lands within 30 ps of sign-off's. The stages repair and log their
timing under the flow's constraints, in which ``scan_en`` is left free so that the shift paths get
hold repair. Sign-off times ``func`` mode, with ``scan_en`` held at 0. ``make stage-margins``
therefore times the saved database of each stage again under the ``func`` constraints, with the
clocks and the wire estimate of the stage's closing report, and compares its WNS with sign-off's
``setup_slack_func_SS_ns`` from the report that ``SIGNOFF_REPORT`` names (by default
build/signoff/mdc/report.json). Each stage is timed with OCV and the specification's uncertainty,
at the corners that the stage itself timed (slow at placement, slow and fast after it):

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - clocks
     - wires
   * - placement, after repair and legalization
     - detail_place.odb
     - ideal
     - estimated from placement
   * - clock tree, after repair
     - cts.odb
     - propagated
     - estimated from placement, clock wires priced on M5
   * - global route, after repair and the incremental route
     - global_route.odb
     - propagated
     - estimated from the global routes of the replayed stage
   * - routed ECO (for information)
     - eco.odb
     - propagated
     - the router's own extraction, as the stage saved it

The target also times every stage under the flow's constraints, and each WNS, TNS and hold WNS
must then come within 1 ps of what the stage logged. That shows that the session rebuilt the
stage's view of clocks and wires. The global route stage routes every net before its repair and
only the changed ones after it, and neither the guides saved in its database nor a new full route
give its estimate back. The target therefore runs that stage again from cts.odb in
build/mdc/margins/replay, checks that the replay writes the saved global_route.def byte for byte,
and times global_route.odb on the replay's estimate.

The target fails when a stage is more than 30 ps from sign-off, when a figure is missing or is no
number, when a figure under the flow's constraints is more than 1 ps from the log, when the replay
differs from the saved stage, when sign-off timed another final DEF, or when the stage logs are
older than the stage before them, which means they come from different runs. It takes about a
minute on 4 threads, and the figures, paths reports and table land in build/mdc/margins. The
sections on runs 004 to 010 below hold tables that were taken from the stage logs, under the
flow's constraints, before the target timed ``func``.

Stage margins under the func constraints
----------------------------------------

In run 011, a clean checkout of commit 6effaea that rebuilt the same layout, ``make signoff``
stopped this target on a make variable that was read before the build folder was set. After the
fix (commit d2e05eb), ``make stage-margins`` in that checkout gave the table below again, digit for
digit: placement +21.4, clock tree -8.7, global route +4.6 ps against sign-off's +39.8 ps. The
functional ECO of release 1.1 has no placement, clock tree or global route stage of its own.

The data is the layout of run 010 (final DEF sha256 e8dc603ad3aa), timed by ``make stage-margins``
against the sign-off report of that run, which passed with 39.8 ps of setup slack in ``func`` at SS.
The flow column is the WNS that the stage logged under the flow's constraints. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS, ``func``
     - flow
     - to sign-off
     - verdict
     - worst path in ``func``
   * - placement
     - +61.2
     - +61.2
     - +21.4
     - PASS
     - ``u_alloc.gen_rows[4].u_rows.pending_high_q[11]`` to ``u_alloc.gen_rows[4].u_rows.next_row[4]``
   * - clock tree
     - +31.1
     - +27.3
     - -8.7
     - PASS
     - ``u_alloc.gen_rows[2].u_rows.pending_low_q[6]`` to ``u_alloc.gen_rows[2].u_rows.next_row[4]``
   * - global route
     - +44.4
     - +44.4
     - +4.6
     - PASS
     - ``u_unpack.d3_bitmap[10]`` to ``u_unpack.egr_data[685]``
   * - routed ECO
     - +32.3
     - +32.3
     - -7.6
     -
     - ``u_alloc.gen_rows[2].u_rows.pending_high_q[14]`` to ``u_alloc.gen_rows[2].u_rows.next_row[3]``
   * - sign-off, ``func`` SS
     - +39.8
     -
     -
     -
     -

Only the clock tree stage changes. Under the flow's constraints its worst path ran from
``scan_en`` to the scan enable pin of ``u_ring.u_core_active_sync.stage2``, a shift path that
``func`` does not time. Under ``func`` its worst path is the next-row search of bank row 2, and the
stage lands 8.7 ps under sign-off instead of 12.5 ps. The other stages already had a functional
worst path, so their figures stay as logged. Every stage ends with no negative TNS in ``func``,
and the hold WNS reads +20.6 ps at placement (ideal clocks), +7.2 ps at the clock tree, +5.8 ps
at global route and +6.1 ps after the ECO.

The method check under the flow's constraints read as follows, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS logged
     - WNS timed again
     - hold WNS logged
     - hold WNS timed again
   * - placement
     - +61.19
     - +61.19
     -
     - +19.53
   * - clock tree
     - +27.3
     - +26.74
     - +7.2
     - +7.21
   * - global route
     - +44.4
     - +44.44
     - +5.8
     - +5.81
   * - routed ECO
     - +32.3
     - +32.25
     - +6.1
     - +6.09

The clock tree stage reads 0.56 ps low on its worst path, which starts at a port. The stage reads
its constraints again behind the new tree but before its repair, and the port budgets take their
reference register from the tree at that point. Timed again, the reference register comes from
the repaired tree and arrives 0.55 ps later (the input delay of ``scan_en`` ends at 695.25 ps
against 694.70 ps in the stage's report). Before the replay, the global route stage was timed on
the guides saved in its database, which read +43.13 ps, and on a new full global route of the
saved database, which read +41.16 ps, against the +44.4 ps logged. The replay reads +44.44 ps.

Run 010
-------

The final run, built by the flow of commit ed7e66e from a clean checkout, final DEF sha256
e8dc603ad3aa. Sign-off passed with 39.8 ps of setup slack in ``func`` at SS. Every stage lands
within 30 ps of it. Slack is in ps, TNS in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
     - to sign-off
     - verdict
     - worst path
   * - placement
     - +61.2
     - 0
     -
     - +21.4
     - PASS
     - ``u_alloc.gen_rows[4].u_rows.pending_high_q[11]`` to ``u_alloc.gen_rows[4].u_rows.next_row[4]``
   * - clock tree
     - +27.3
     - 0
     - +7.2
     - -12.5
     - PASS
     - ``scan_en`` to ``u_ring.u_core_active_sync.stage2``
   * - global route
     - +44.4
     - 0
     - +5.8
     - +4.6
     - PASS
     - ``u_unpack.d3_bitmap[10]`` to ``u_unpack.egr_data[685]``
   * - routed ECO
     - +32.3
     - 0
     - +6.1
     - -7.5
     -
     - ``u_alloc.gen_rows[2].u_rows.pending_high_q[14]`` to ``u_alloc.gen_rows[2].u_rows.next_row[3]``
   * - sign-off, ``func`` SS
     - +39.8
     -
     -
     -
     -
     -

The clock tree stage times the flow's constraints, in which ``scan_en`` is left free so that the
shift paths get hold repair, so its worst path starts at ``scan_en``. Sign-off holds ``scan_en``
at 0 in ``func`` mode. Run 009, with the crowding factors and the egress pins still on the whole
east edge, had the clock tree stage 29.3 ps under sign-off's +57.6 ps.

Run 006
-------

The final run, built by the flow of commit e5b0e7e with the OpenRCX-fitted wire capacitance, final
DEF sha256 7dbaa27a3464. Sign-off (``make signoff SIGNOFF_FLAGS=--record``) passed with 33.6 ps
of setup slack in ``func`` at SS. Slack is in ps, TNS in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
     - to sign-off
     - verdict
     - worst path
   * - placement
     - +48.0
     - 0
     -
     - +14.4
     - PASS
     - ``u_alloc.gen_rows[2].u_rows.pending_high_q[10]`` to ``u_alloc.gen_rows[2].u_rows.next_row[4]``
   * - clock tree
     - +29.5
     - 0
     - +6.3
     - -4.1
     - PASS
     - ``u_regs.gen_counter[0].count[1]`` to ``u_regs.gen_counter[0].count[31]``
   * - global route
     - +30.6
     - 0
     - +9.6
     - -3.0
     - PASS
     - ``u_unpack.d1_handle[38]`` to ``u_alloc.gen_rows[5].u_rows.next_row[4]``
   * - routed ECO
     - +26.9
     - 0
     - +8.8
     - -6.7
     -
     - ``u_regs.gen_counter[0].count[1]`` to ``u_regs.gen_counter[0].count[31]``
   * - sign-off, ``func`` SS
     - +33.6
     -
     -
     -
     -
     -

Run 005
-------

The run before it, built by the flow of commit 537474a, final DEF sha256 738429cf246e. Sign-off
(``make signoff SIGNOFF_FLAGS=--record``) passed with 53.5 ps of setup slack in ``func`` at SS.
Slack is in ps, TNS in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
     - to sign-off
     - verdict
     - worst path
   * - placement
     - +29.8
     - 0
     -
     - -23.8
     - PASS
     - ``u_alloc.gen_rows[0].u_rows.bitmap_free_rows[0]`` to ``u_alloc.rank_q[22]``
   * - clock tree
     - +34.6
     - 0
     - +8.2
     - -18.9
     - PASS
     - ``gen_bank[6].u_bank.write_q`` to ``u_alloc.gen_rows[6].u_rows.bitmap_free_rows[7]``
   * - global route
     - +32.9
     - 0
     - +6.1
     - -20.6
     - PASS
     - ``u_unpack.d3_bitmap[7]`` to ``u_unpack.egr_data[745]``
   * - routed ECO
     - +42.4
     - 0
     - +5.7
     - -11.1
     -
     - ``u_alloc.gen_rows[0].u_rows.pending_high_q[11]`` to ``u_alloc.gen_rows[0].u_rows.next_row[2]``
   * - sign-off, ``func`` SS
     - +53.5
     -
     -
     -
     -
     -

Run 004
-------

The layout before it, built by the flow of commit f13ab10, without port buffers and with the
north bank row unflipped. Sign-off timing (``--only`` the timing checks) read 65.1 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
     - to sign-off
     - verdict
   * - placement
     - +47.3
     - 0
     -
     - -17.9
     - PASS
   * - clock tree
     - +29.1
     - 0
     - +5.1
     - -36.0
     - FAIL
   * - global route
     - +36.8
     - 0
     - +5.8
     - -28.3
     - PASS
   * - routed ECO
     - +47.7
     - 0
     - +7.3
     - -17.4
     -

Diagnosis
---------

With the fitted wire values the clock tree and global route stages land within 4 ps of sign-off,
against 19 to 21 ps in run 005. The estimate no longer reads wires high, so the stages' repair
stops nearer its 10 ps margin in real slack, and sign-off's slack fell from 53.5 to 33.6 ps. The
worst path of the clock tree stage is also sign-off's worst path, the ring counter's carry chain.
Placement now reads 14 ps above sign-off, because it runs with ideal clocks and without the
global routes' detours.

The first build of run 006 read -99.8 ps at placement, where the repair had ended at +40.0 ps.
Legalization after the repair moved cells of the worst paths by up to 15 um (a full adder of the
occupancy compare, from x = 109.6 to 124.8 um). The placement stage now legalizes before the
repair, so the repair times legal positions, and the stage reads +48.0 ps.

In run 005 every stage read setup pessimistically. In run 004 the clock tree stage read 36 ps below
sign-off and missed the limit by 6 ps. In run 005 sign-off's slack fell by 12 ps with the port
buffers and a longer tree (see the run 005 record), while the clock tree stage read 5 ps more, so
all three stages land within 24 ps.

Most of run 005's gap was the wire estimate. On that layout the global-route estimate gave the
100 worst paths 23 ps less slack than OpenRCX at the median (2 to 37 ps), and its path delays ran
2.4% long. The router's own extraction, which the ECO stage times, found 6.7% more wire
capacitance than OpenRCX and read 11 ps below sign-off.

With the tech setup's M2 to M7 capacitance at OpenRCX's fit, the correlation trial cut the median
path delay error from +2.4% to +0.8%, about 13 ps on the worst paths. Run 006 took that fit into
the flow.

Not checked
-----------

Only setup in ``func`` at the slow corner is compared, as the specification asks. Hold WNS is
recorded for each stage but has no limit, and every stage ended with no negative TNS. A layout
that changes needs a new sign-off report before the check can pass. Run 006's figures came from
``make stage-margins`` against the sign-off report of the same final DEF.

The replay relies on the global route stage giving the same layout again from the same clock tree
database. On run 010 it did at 4 threads, and a replay that differs fails the target rather than
time another layout. The routed ECO row is timed on the SPEF that the ECO stage saved and is not
judged. The ``shift`` mode has no stage margin.
