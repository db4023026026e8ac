Release 1.1
===========

Release 1.1 adds the ``PEAK_OCCUPANCY`` register (address 0x0A) and moves the ``ID`` version to
0x02, as the interface specification gives in its sections Registers and Peak occupancy. It is a
functional ECO on the routed database of release 1.0: the RTL change stands in eco/rtl.patch, the
test changes in eco/tb.patch and eco/model.patch, and the ECO stage (flow/function_eco.tcl) adds
188 cells and removes 59 of release 1.0's layout, with no released cell moved. Release 1.0 has no
spare cells, so the ECO changes the base layers as well as the metal, and its GDS replaces release
1.0's whole.

Its figures come from run 011, a ``make signoff`` from a clean checkout of commit 6effaea, which
rebuilt release 1.0 with the same final DEF as run 010 (sha256 e8dc603ad3aa) and built the ECO on
it (final DEF sha256 9a1d3f0f481d). The hand-off views come from ``make handoff`` in the same
checkout, which writes release 1.0's views to build/mdc/handoff and release 1.1's to
build/mdc_eco/handoff and reads each one back. Later commits change documents, run records, one
make variable of the stage margins (commit d2e05eb, after which ``make stage-margins`` passed in
the same checkout) and the ECO picture's script, none of which the layout builds read. Run 012, a
``make signoff`` from a clean checkout of commit e67985b, built the same two layouts and passed
every part but the long-net share.

The design is not signed off, because the long-net share of the RC correlation misses on both
layouts. Everything else that ``make signoff`` runs passes on both.

Open items of release 1.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%), release
       1.1's layout
     - 81.2% of 11,361 nets (run 011)
     - as for release 1.0 below; the ECO keeps the layout and the flow's estimate

Release bars of release 1.1
---------------------------

``signoff run signoff/mdc_eco.toml --release -j 8 --out build/signoff/release11`` on the layouts of
run 011, in the same clean checkout, after ``make signoff`` had written release 1.1's rows into
runs/signoff.csv:

::

   signoff 1.6d: mdc_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 172 s
           note: placement: frozen.except allows 59 changes
   PASS  slack        36 of 36 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  bench        16 of 16 items passed, 344 s
   PASS  rtl          7 of 7 items passed, 696 s
   PASS  drc          3 of 3 items passed, 954 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

As for release 1.0, the release bars cover the sign-off command's own checks, and every one of
them passes. The RC correlation's miss on both layouts is why the design is not signed off.

Hand-off views of release 1.1
-----------------------------

``make handoff`` wrote these views of release 1.1 to build/mdc_eco/handoff, by the same rules as
release 1.0's, and read each one back:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS (sha256 5a8e01b64f3b)
     - ``mdc.gds``
   * - abstract
     - ``mdc.lef``
   * - timing models, one session a corner
     - ``mdc_SS.lib``, ``mdc_TT.lib``, ``mdc_FF.lib``
   * - netlist
     - ``mdc.v``
   * - parasitics
     - ``mdc_SS.spef``, ``mdc_TT.spef``, ``mdc_FF.spef``
   * - constraints by mode
     - ``mdc_func.sdc``, ``mdc_shift.sdc``
   * - routed DEF (sha256 9a1d3f0f481d) and database
     - ``mdc.def``, ``mdc.odb``

::

   views-check: 9 passed, 0 failed

The cell keeps the name ``mdc`` and its ports, pins and outline, so a top that took release 1.0
takes release 1.1 by swapping the files. Software tells the two apart by the version in ``ID``.

Release 1.0
===========

Release 1.0 of the metadata vector compressor is the block as built by commit ed7e66e. Its figures
come from run 010, a ``make signoff`` from a clean checkout of that commit, and the hand-off views
from ``make handoff`` on the same layout. Later commits up to the release change documents, run
records, the floorplan check and one of its test cases, none of which the layout build or ``make
signoff`` reads.

The design is not signed off, because one target of the specification is missed. Everything else
that ``make signoff`` runs passes on this layout.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - best figure
     - cause
   * - nets over 20 um with estimated wire capacitance within 15% of OpenRCX (limit 90%)
     - 81.3% of 11,355 nets (run 010)
     - The flow's estimate prices a net from its global route and the GCells around it, and
       cannot see the wires that detailed routing puts beside it. Lone wires read about 1.12 and
       crowded ones 0.88 of the extraction. Two layout attempts (crowding factors in the estimate,
       egress pins in the band) took the share from 69.6% to 81.3%. A third set-up, the
       estimate foretold from the extraction rules, tied on the same layout and was not built.

Release bars
------------

``signoff run signoff/mdc.toml --release --out build/signoff/release`` on the layout of run 010,
in the same clean checkout, after ``make signoff`` had renewed runs/signoff.csv:

::

   signoff 1.6d: mdc (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  drc          3 of 3 items passed, 1081 s
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, because they cover the sign-off command's own checks and every one of them
passes. The RC correlation is one of the project's own scripts, which ``make signoff`` runs beside
the command, and its miss above is why the design is not signed off.

Limitations
-----------

* Figures that rest on the SRAM (its paths, power and IR drop) are estimates, because its view is
  typical only and it has no power model.
* IR drop holds for one placement of the assumed bump array.
* The sign-off command's DRC covers 125 of 621 windows.
* Five compare points of the final netlist against the RTL rest on random simulation, not a
  proof (README, Status).
* The RC correlation compares setup paths in functional mode at the slow corner only.
* The sensor corridor provides for 16 signals on M3 and M4 (doc/integration.rst). More need a
  wider corridor and a new layout.
* Found after release: a last copy of a handle that the block never gave out, returned in the
  cycle before another vector's handle that takes one of its rows is given, leaves ``OCC`` one
  too high until a store clear and can give one row to two vectors. Releases 1.0 and 1.1 keep
  this, and the interface specification now forbids that return (doc/design_review.rst, TB-2).
