Run 011: release 1.1, the peak occupancy register as a functional ECO
=====================================================================

Release 1.1 adds ``PEAK_OCCUPANCY`` to the block as a functional ECO on the routed database of
release 1.0. The run is ``make signoff SIGNOFF_JOBS=8 THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 6effaea. It rebuilt release 1.0, whose final DEF came out the same as
run 010's (sha256 e8dc603ad3aa), then the ECO (final DEF sha256 9a1d3f0f481d), and signed off
both.

How the ECO is built
--------------------

``make`` applies eco/rtl.patch to a copy of the RTL and synthesizes it with the release's script
and settings. The equivalence checker compares that netlist with the release's synthesis,
register by register, and lists the registers whose next state differs: bits 0 to 11 of the
bridge's read data register and its result bit (13), and the 24 new flip-flops and one clock gate.
flow/function_eco.py takes the fan-in cones of those points from the patched netlist, back to
registers and ports. A gate of the cone is read from the layout instead of copied where the layout
still holds a released gate with the same inputs, wired as synthesized down to its registers; 26
gates qualify. The ECO stage, flow/function_eco.tcl, then works on release 1.0's final database:

* creates the 154 cone gates, the 24 flip-flops as scan flip-flops and the clock gate, and moves
  the 13 changed registers onto their new cones,
* removes the 59 released gates that now drive nothing, the old read multiplexer,
* places the new cells beside what they connect to and legalizes them with every released cell
  locked,
* splices six new flip-flops into each of core chains 7 to 10 and gives their clock pins to the
  nearest tree leaves, at most four to a leaf,
* puts a clock buffer behind the new clock gate and hangs the gate on the tree leaf whose
  arrival, plus the gate and buffer delay, comes within 0.4 ps of the flip-flops around it,
* repairs the new logic only, with every released cell and untouched net held, and routes the
  changed nets in one incremental global and detailed route.

::

   function_eco: predicted cells added 179 (154 gates, 25 registers and clock gates)
   function_eco: predicted cells removed 54 (of 120 gates in the changed registers' released cones)
   function_eco: predicted nets rerouted 373 (294 nets of the patch, 79 released nets that lose loads)
   eco: u_regs.u_peak_gate.u_icg drives 12 flip-flops through eco_clkbuf_eco__012256_
   eco: u_regs.u_peak_gate.u_icg clock from clknet_leaf_14_core_clk, neighbours at 368.7 ps, gate and its net 71.3 ps, tap missed by 0.4 ps
   function_eco: 0 router markers, 0 antenna violations
   function_eco: 188 cells added, 59 removed

.. image:: eco.png
   :width: 300
   :alt: the ECO's added cells in red and removed cells in blue, south of the keep-out

The picture (``make runs/eco.png``) frames the change: added cells in red, the removed read
multiplexer in blue, beside ``mdc_regs`` and the bridge's core half south of the keep-out. A few
cone gates lie further north, beside registers that they read.

Goals of the change
-------------------

The ECO's own targets bound what sign-off counts against what the patch's synthesis predicts. The
layout of release 1.0 holds 1.204 placed cells for every synthesized cell (63,963 from 53,116 in
run 010), since repair adds buffers, so each bound is the prediction times 1.204:

.. list-table::
   :header-rows: 1

   * - figure
     - predicted by synthesis
     - bound
     - run 011
   * - cells added
     - 179
     - 215
     - 188
   * - cells removed
     - 54
     - 65
     - 59
   * - nets rerouted
     - 373
     - 449
     - 425
   * - cells moved, resized
     - 0
     - (placement kept)
     - 0 and 0

The [frozen] check keeps ports, pins, pin order, outline and placement against release 1.0's
final DEF, with the 59 removed gates listed under ``except``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 010)
     - release 1.1 (run 011)
   * - setup WNS, func SS (sign-off)
     - +39.8 ps
     - +40.7 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS, worst corner (sign-off)
     - +6.0 ps (FF)
     - +6.0 ps (FF)
   * - worst setup path (sign-off)
     - ``u_alloc.gen_rows[2].u_rows.pending_high_q[14]`` to ``next_row[3]``
     - the same path, +40.7 ps
   * - ``u_alloc.occupancy`` to ``u_alloc.ready_q``, SS, own extraction
     - +231.1 ps (from ``occupancy[2]``)
     - +224.2 ps (from ``occupancy[2]``)
   * - placed cells
     - 63,963
     - 64,092
   * - power at TT on the workload, estimate
     - 105.8 mW
     - 105.5 mW

The occupancy register starts the admission path to ``ing_ready``. The copy that the peak compare
reads takes each occupancy bit from the inverter that already follows the register, and the path
loses 6.9 ps of its 231 ps margin: 4.8 ps in its clock leaf, which took four new flip-flops, 2.6
ps in that inverter, which drives one more pin, and the rest in the adder after it. It is not the
block's worst path in either release.

What failed on the way
----------------------

Trial layouts of the ECO, each judged by the sign-off command before this run, failed in turn:

* the first kept the new flip-flops' outputs off their nets when it spliced them into the chains
  (24 undriven nets, 24 registers different in ``equiv``); the chain link is now the flip-flop's
  own output net;
* two bits of the read data differed in ``equiv``, because a released gate read by the cones had
  been remapped by repair around its surviving name; a released gate is now read only where the
  layout wires it as synthesized;
* new instance names lacked the escaped brackets of the netlist reader, so 61 nets read as
  partly unextracted and power and IR could not map the parasitics;
* the new clock gate drove its twelve flip-flops directly and their clock slew read 73.8 ps at TT
  against 60; a clock buffer now stands behind it.

Results
-------

::

   SIGNOFF PASS mdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  rtl          7 of 7 items passed, 354 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  clocks       16 of 16 items passed, 1117 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mdc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   own-checks: 8 passed, 0 failed            (release 1.0 and release 1.1 each)
   all floorplan and scan targets held       (release 1.1's layout and chains)
   Verdict: EQUIVALENT (exit 0)              (release 1.1's final netlist and the patched RTL)
   rc_correlation: nets over 20.0 um within 15%   81.3% of 11355 (1.0)   81.2% of 11361 (1.1)   FAIL
   signoff: not signed off, failed: rc-correlation stage-margins eco-rc-correlation

The command passed on both levels, and every own check passed on both layouts. The long-net share
of the RC correlation misses on both, as listed in signoff/pending. The stage margins failed
within make: the target read its replay folder before the Makefile had set the build folder, and
replayed into /margins. After the fix (commit d2e05eb), ``make stage-margins`` in the same
checkout passed: placement +21.4, clock tree -8.7 and global route +4.6 ps against sign-off. The
ECO has no placement, clock tree or global route stage of its own, so it has no stage margins.

The release bars and the hand-off views of release 1.1 are in doc/release.rst.

Run 012
-------

Run 012 repeated ``make signoff SIGNOFF_JOBS=8 THREADS=8`` from a clean checkout of commit
e67985b, which holds the fix, without ``--record``. Both final DEFs came out the same as in run 011
and every figure with them, and every part passed but the long-net share:

::

   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   own-checks: 8 passed, 0 failed            (each layout)
   stage_margins: PASS                       (+21.4, -8.7, +4.6 ps against sign-off)
   Verdict: EQUIVALENT (exit 0)
   all floorplan and scan targets held
   signoff: not signed off, failed: rc-correlation eco-rc-correlation

It took 28 minutes, with both levels signed off side by side.

Not checked
-----------

The RC correlation's long-net share misses on both layouts (signoff/pending). The figures that
rest on the SRAM's typical-only view are estimates, as in release 1.0.
