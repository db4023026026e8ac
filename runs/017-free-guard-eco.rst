Run 017: release 1.3, the free guard as a functional ECO
=========================================================

Release 1.3 changes how a last copy frees its rows (the plan's section Release 1.3: the free
guard) and is built as a functional ECO on the routed database of release 1.1. The layout is
``make eco2-gds`` at commit 525fdc8 (final DEF sha256 784d02658e91), and its sign-off figures come
from ``signoff run signoff/mdc_eco2.toml -j 4 --record`` on it, with the bench of commit 56adfa8,
whose changes touch no input of the layout.

How the edit is found
---------------------

Release 1.1's way of finding an edit does not serve here. The patch changes the next state of all
2,048 bitmap registers and of the eight lookup registers, so copying their fan-in cones from the
patch's synthesis would copy the bitmaps' next-state logic beside registers that are locked. The
change itself is smaller: each bank's release decode and lookup bypass must read ``freed`` where
they read ``free``.

flow/function_eco_rewire.py finds that edit on release 1.1's final netlist, which holds release
1.0's names and release 1.1's ECO cells. It simulates that netlist and the patched RTL, flattened
to generic gates (flow/reference_gates.tcl), on the same 4,096 random states of every register,
input and SRAM output, and names each net by its function. eco2/rewire.json gives the move in RTL
terms: in each ``u_alloc.gen_rows[*].u_rows``, the loads of ``free`` whose fan-out reaches only
``used_q`` and ``row_in_use_q`` take ``freed``. The script finds the nets of ``free`` in both
polarities, moves each such load onto the net of ``freed`` of the same polarity, and adds an
inverter where only the other polarity exists. It stops on a load that reaches both the aimed and
other registers. What still differs afterwards is copied from the patch's synthesis, reading every
net that the start already holds. Here that is one register, bit 8 of the bridge's read data,
which carries the new ``ID`` version:

::

   function_eco_rewire: before the edit: 31 next states or outputs differ from the patched RTL
   function_eco_rewire: u_alloc.gen_rows[0].u_rows: 6 loads of free move to freed
   ...
   function_eco_rewire: u_alloc.gen_rows[7].u_rows: 5 loads of free move to freed
   function_eco_rewire: after the moves: 1 next states or outputs differ from the patched RTL
   function_eco_rewire: u_ring.core_read_data[8]: next state copied from the patch's synthesis
   function_eco_rewire: after the edit every next state and output equals the patched RTL's on
      4096 random states
   function_eco_rewire: predicted cells added 11, cells removed 12, nets rerouted 60 (25 start nets
      that lose loads, 12 that gain loads, 11 new, 12 removed), 46 load pins moved

Random states show only 31 of the 2,057 changed next states, because a bitmap register differs
only when a free names its row and the lookup found it free. The simulation therefore only guides
the edit. The proof is the equivalence run of the final netlist against the patched RTL
(``make eco2-equivalence``: EQUIVALENT, functional mode), and the sign-off command's ``equiv`` and
``rtl`` checks.

The stage is release 1.1's, flow/function_eco.tcl, now taking its start, patch data and name prefix
from the level. It stops before any edit if a new cell or net name already exists in the start
database or lacks the prefix ``eco2_``. ``make eco2-collision-case`` renames the first new cell
and net to names of the start, and the stage stops:

::

   eco: FAIL, new cell u_regs.gen_counter[3].count[8]$_DFF_P_ already exists in the start
   eco: FAIL, new net _000001_ already exists in the start

``make eco2-rewire-case`` moves the loads onto the wrong net (``pending_q``), and the script
refuses the edit because 1,626 of the aimed registers still differ.

The change
----------

.. list-table::
   :header-rows: 1

   * - figure
     - predicted by the edit
     - bound (goal)
     - run 017
   * - cells added
     - 11
     - 13
     - 11: six inverters, five gates of the ``ID`` bit's cone
   * - cells removed
     - 12
     - 14
     - 12: eight inverters that copied ``free``, four gates of release 1.1's cone of the
       ``ID`` bit
   * - nets rerouted
     - 60
     - 72
     - 68
   * - cells moved, resized
     - 0
     - (placement kept)
     - 0 and 0

Each bound is the prediction times 1.204, the factor that release 1.1's goals used for the buffers
that repair adds and the neighbours that the router rips up (run 011). Repair added nothing here.
The router rerouted every predicted net and eight neighbours of them.

The [frozen] check keeps ports, pins, pin order, outline and placement against release 1.1's
final DEF and passes 6 of 6, with the 12 removed gates under ``except``.

.. image:: eco2.png
   :width: 300
   :alt: the ECO's added cells in red and removed cells in blue

The picture (``make runs/eco2.png``) frames the changed cells and draws each as a mark at least
3 um wide, since the cells themselves are under a micron. The new inverters lie beside the free-row
logic of their banks, at x 108 to 188 um and y 84 to 156
um, and the ``ID`` bit's cone south of the keep-out near (121, 36) um, where release 1.1 put its
read multiplexer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 016)
     - release 1.3 (run 017)
   * - setup WNS, ``func`` SS (sign-off)
     - +40.7 ps
     - +40.5 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS, worst corner (sign-off)
     - +6.0 ps
     - +6.0 ps
   * - worst setup path (sign-off)
     - ``u_alloc.gen_rows[2].u_rows.pending_high_q[14]`` to ``next_row[3]``
     - the same path
   * - worst path into the bitmaps and lookup registers, SS, own extraction
     - +64.3 ps, ``u_unpack.d1_valid`` to bank 4's ``row_in_use_q``
     - +64.1 ps, the same start to bank 2's ``row_in_use_q``
   * - placed cells
     - 64,092
     - 64,091
   * - power at TT on the workload, estimate
     - 105.5 mW
     - 105.5 mW
   * - static IR drop, VDD
     - 2.05%
     - 2.05%

The release decode now reads ``freed``, which comes from the local ``row_in_use_q`` through one
or two gates, so the paths into the bitmaps start at that register and are short. The lookup's
paths are still the longest into the edited registers and lost 0.2 ps where the router moved
neighbouring wires.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  frozen       6 of 6 items passed, 174 s
   PASS  rtl          7 of 7 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 595 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  bench        16 of 16 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 2267 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mdc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage reads lines 100% and branches 98.7%, and the mutant draw catches 30 of 30 and 18 of 20 in
control logic. The two survivors are the lost resets of release 1.0's draw (``pending_q`` of bank
4, the first stage of the bridge's request synchronizer).

What failed on the way
----------------------

* The start database held release 1.1's dont-touch marks on every net, so the first edit stopped
  on connecting a pin (ODB-0373). The stage now clears the start's marks before it sets its own.
* The first layout named the new inverters after their bank with bus brackets, which the
  extraction reads as bit indices, so the twelve nets of the inverters had partial parasitics at
  sign-off. New names now carry no brackets. Release 1.1 met the same fault with its registers'
  names (run 011).
* The new assertions fired at the first clock edge of four-state runs from random start states,
  where the counts are random until the first core reset. The bench now holds the design's
  assertions off until two core edges with the reset pin low.

Not checked
-----------

The long-net share of the RC correlation misses on this layout as on release 1.1's
(signoff/pending). The figures that rest on the SRAM's typical-only view are estimates.
