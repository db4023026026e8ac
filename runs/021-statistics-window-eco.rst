Run 021: the statistics window in metal only, on release 1.4's layout
======================================================================

Release 1.5 adds the statistics clear and hold to ``CONTROL`` as a change in metal only on release
1.4's routed database (the plan's section Release 1.5). This record covers the stage's trials up to
the stage as committed at 948f9bd, and the sign-off run with ``--record`` on its layout. Every trial
started from release 1.4's final database (DEF sha256 2bec8ac1902c) and changed only the stage's
scripts or the edit; the final DEF of each trial was compared with the start's by the stage's own
comparison.

Roots
-----

The stage's first step writes the root table from release 1.4's DEF and parasitics
(``reports/metal_eco.roots.tsv``). Every root is on the west side; an excerpt:

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 8 6 10

   * - root
     - pin
     - net
     - pins
     - fF
     - layers
   * - counter 0 clock gate
     - ``u_regs.gen_counter[0].u_counter_gate.u_icg/ENA``
     - ``_030418_``
     - 2
     - 1.88
     - M1-M5
   * - counter 2 enable
     - ``u_regs.gen_counter[2].u_counter_gate.u_icg/ENA``
     - ``_036961_``
     - 2
     - 2.93
     - M1-M5
   * - counter 0 clear
     - ``_072909_/B``
     - ``net3367``
     - 32
     - 8.22
     - M1-M5
   * - counter 1 clear
     - ``_073084_/B``
     - ``net4391``
     - 22
     - 7.36
     - M1-M5
   * - peak compare
     - ``_072912_/B``
     - ``_020688_``
     - 2
     - 0.19
     - M1-M3
   * - ``CONTROL`` address
     - ``_079413_/A``
     - ``_021072_``
     - 3
     - 2.82
     - M1-M5
   * - ``ID`` version bit 0
     - ``_062980_/A``
     - the bit's low net
     - 2
     - 0.08
     - M1-M2

All 21 roots lie west of the corridor, between x 92.3 and 101.5 um, so the walls shaped no route.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - trial
     - set-up
     - result
     - setup WNS (flow)
   * - A
     - the edit in the working database, incremental global route and detailed route
     - clean in 13 s, but net ``_007216_``, outside the edit, lost three pieces of M2 and V2 to make
       room; dont-touch on every other net changed nothing
     - +19.1 ps
   * - B
     - a scratch DEF with every other net as special wiring, the changed nets regular, routing
       layers cut to M2 to M4
     - "10 nets have wire above the top routing layer and are routed anew": the core reset net
       lost 134 of its 174 pieces
     - not timed
   * - C
     - the design's layer range, the changed nets asked onto M2 to M4 by net; the early core reset
       net for the clear
     - M5 moved on five nets, and M6, M7, V5 and V6 changed on the early reset net: the frozen
       layers failed
     - -10.4 ps, then +21.7 and +14.8
   * - D
     - each new branch a net of its own from the nearest pin of the net it joins
     - "No access point" on those pins, shut in by the net's own held wiring; the router stopped
     - not reached
   * - E
     - the changed nets regular with their trimmed wiring and no range, the new nets on M2 to M4
     - clean, but the changed nets' new branches took M5: M5 and V4 changed on 10 to 12 nets
     - +26.1 ps
   * - F
     - as E, the changed nets' wiring on M5 and up marked fixed
     - 10 router markers and 119 open or dead-end faults after the splice
     - not timed
   * - G
     - as E, blockages against new V4 cuts with holes round the changed nets' own cuts
     - with 150 nm holes M5 and V4 changed on four nets, with 63,297 markers in the scratch
       session; with 12 nm holes on ten
     - +25.8 ps
   * - H
     - as E with every changed net asked onto M2 to M4 by net, the core reset net after its buffer
       for the clear (committed)
     - clean; 40 nets changed, every other net held; M5 and V4 changed on five nets
     - +26.1 ps

Trial C's -10.4 ps was at counter 2's gate: the clear took held data bit 1 after its reset gate, so
the core reset reached the gate through three more cells. The committed edit takes the clear from
the data bit before its reset, and the reset term for the counters from the reset net after its
buffer (``net3367``), which arrives at the new ``NOR2`` ahead of the clear.

The stage as committed
----------------------

The stage's log (``make mdc_eco3-layout``, about two minutes):

::

   metal_eco: 20 gates and 1 flip-flops on spares of clusters 07, 14, 69, 70, about 428 um (...)
   metal_eco: prediction: 40 nets change, 20 new and 20 existing
   equivalence: EQUIVALENT, 83 unread registers, exactly the fabric's spare flip-flops
   metal_eco_def: 67751 nets held as special wiring, 47 left to the router
   metal_eco_def: 67758 nets as in the start, 20 changed, 20 new
   metal_eco: 0 router markers, 0 antenna violations
   timing: metal_eco worst slack max 26.1, tns max 0.0, worst slack min 9.3
   metal_eco_def: mask M1: 40 nets change
   metal_eco_def: mask M2: 40 nets change
   metal_eco_def: mask M3: 37 nets change
   metal_eco_def: mask M4: 23 nets change
   metal_eco_def: mask M5: 4 nets change
   metal_eco_def: mask V1: 40 nets change
   metal_eco_def: mask V2: 38 nets change
   metal_eco_def: mask V3: 23 nets change
   metal_eco_def: mask V4: 5 nets change
   metal_eco_def: masks M5 V4 change on 5 nets: _010174_, _010176_, _021072_, _030415_, net3367
   metal_eco_def: 40 nets rerouted, 40 predicted by the edit

The final DEF has sha256 c7c569563ca3, the same on every build of the committed stage. The
comparison takes the masks by geometry, so a wire that the router only splits at a new cut counts
as unchanged. M5 changes on ``_010174_`` and ``_010176_`` because the router trims the M5 run of the
branch to each event's old ``NAND2``, and on ``_030415_`` and ``net3367`` because it shifts an
existing M5 cut by 48 to 96 nm where a new branch joins; ``_021072_`` gains one V4 cut on its M5
run. That misses the plan's rule that M5 and V4 change only to cross the corridor.

Before and after, in the flow's own timing of the extracted layout (``make mdc_eco3-enables``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.5
   * - setup WNS, slow corner
     - +46.0 ps
     - +26.1 ps (counter 2's gate enable)
   * - hold WNS, fast corner
     - +9.3 ps
     - +9.3 ps
   * - worst gating setup at the five enables
     - +135.4 ps (peak)
     - +26.1 ps (counter 2)
   * - worst gating hold at the five enables
     - +105.1 ps (counter 3)
     - +122.0 ps (counter 0)
   * - worst slew on a new net
     - (no new nets)
     - 113.0 ps (limit 320 ps)

The proof before routing
------------------------

With the patched RTL's synthesis stages as hints, the equivalence checker ended INCONCLUSIVE after
85 s ("no relation between the registers was found"). Renaming the hold flip-flop in the checker's
copy did not change that, and naming the reset needed ``reset_cycles`` and then used up its 875 s.
The edited netlist comes from release 1.4's synthesis, not the patched RTL's, so those hints
mislead the search; without hints the proof is EQUIVALENT in about 80 s. ``make
mdc_eco3-edit-case`` runs the same proof on the edit without its move of counter 2's gate enable,
which fails: no verdict, with "runs made paired registers differ, but no port showed it".
