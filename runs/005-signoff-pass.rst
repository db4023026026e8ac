Run 005: whole sign-off passes
==============================

The flow rebuilt from synthesis to GDS at commit 537474a, with the three fixes of run 004, and
``make signoff SIGNOFF_FLAGS=--record`` judged it: both modes at the slow, typical and fast corners,
then the project's own checks. The run took 37 minutes on 4 jobs, most of it in DRC, mutants and
the clock checks. The whole output is in ``005-signoff.txt``.

::

   PASS  slack        36 of 36 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 2127 s
   SIGNOFF PASS mdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed

.. list-table:: Stage slack against sign-off, ``func`` (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - off sign-off
     - hold WNS
   * - detailed placement (ideal clocks)
     - +29.8
     - -23.8
     -
   * - clock tree
     - +34.6
     - -18.9
     - +8.2
   * - global route
     - +32.9
     - -20.6
     - +6.1
   * - detailed route and ECO, extracted
     - +42.4
     - -11.1
     - +5.7
   * - sign-off (setup at SS, hold at FF)
     - +53.5
     -
     - +5.6

Every stage lands within the 30 ps of sign-off that the specification asks. The flow reads setup
pessimistically at each stage, and fast-corner hold within 0.1 ps.

.. list-table:: Before and after the fixes of run 004
   :header-rows: 1

   * - figure
     - run 003 and 004
     - run 005
   * - setup WNS, SS
     - +65.1 ps
     - +53.5 ps
   * - hold WNS, all modes
     - -40.4 ps (``shift``, SS)
     - +5.6 ps (``func`` and ``shift``, FF)
   * - ports without a buffer
     - 5
     - 0
   * - SRAM clock ahead of the bank registers, SS (own check)
     - 36 to 63 ps by bank
     - 63.2 ps mean (42.2 at TT, 30.4 at FF)
   * - port registers from the mean
     - 22.4 ps
     - 19.5 ps
   * - clock latency, skew and pin slew
     - 357, 33 and 29.6 ps
     - 374, 36 and 29.1 ps
   * - power at TT
     - 106.1 mW
     - 106.4 mW
   * - static IR drop
     - 2.07% (14.5 mV)
     - 2.02% (14.1 mV)
   * - design area, utilization
     - 31,338 um2
     - 31,451 um2, 55.5%
   * - wire length, vias
     - 985,790 um
     - 992,766 um, 779,564

The setup slack fell by 12 ps because the port buffers lengthen the paths at the ports, and the
tree is 17 ps longer. Hold repair added 3,389 buffers after the tree and 1,825 at global route,
mostly on input ports and scan inputs. The second lot pads endpoints that global-route wires took
below the 5 ps hold margin, while only two missed hold outright.

Global route left 186 gcell edges 189 tracks over the capacity less the 25% adjustment and none
over the real capacity. The crowded edges lie mostly in the east pair's channel and at its mouths,
and in the band east of the keep-out. The congestion map of this run is not kept, and
runs/congestion.png now shows that of run 010. Detailed routing and the ECO ended with no marker,
no open and no antenna violation.

Not checked or estimated
------------------------

- The SRAM has only a typical view. Its delays carry a 10% derate at every corner, and its power
  is Liberty's plus the 6 mW set for each bank, so the SRAM paths, power and IR drop are estimates.
- DRC ran on 125 of the die's 621 windows of 10 um, and 62,160 markers fell in the 15 rules that
  stock blocks also break, which are not judged.
- LVS took the SRAMs as black boxes at their LEF pins.
- The IR drop holds for one placement of the bump array, centred on the die (``flow/bumps.py``).
