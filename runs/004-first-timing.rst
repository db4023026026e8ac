Run 004: first sign-off timing, power and IR drop
=================================================

The layout of run 003 with the SRAM clock nets renamed (commit f13ab10), judged by
``signoff run --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``
in both modes at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup WNS, ``func`` at SS
     - +65.1 ps
     - +47.7 ps
   * - hold WNS, ``func`` at FF
     - +6.8 ps
     - +7.3 ps
   * - hold WNS, ``shift`` at SS
     - -40.4 ps
     - not timed
   * - clock latency, ``core_clk`` at SS
     - 357 ps
     - 356 ps
   * - port registers from the mean
     - 22.4 ps
     - 17.4 ps (east, SS)
   * - register clock pin slew
     - 29.6 ps
     - 45.1 ps (SS)
   * - power at TT
     - 106.1 mW (75.9 mW in the SRAMs)
     -
   * - static IR drop
     - 2.07% (14.5 mV)
     -

The flow reads 17 ps worse than sign-off at setup after routing, within the 30 ps that the
specification allows each stage, and agrees at fast-corner hold. Clocks, constraints, exceptions,
corners, power and IR drop passed. Two checks failed:

::

   fail port_buffers: 5 ports meet logic with no buffer or pad between: core_rst_n, ing_valid,
        ring_out_valid, ring_rst_n, scan_out[15]
   fail hold/shift/SS: -0.040407 ns (at least 0), ring_rst_n to u_ring_reset_sync.u_stage1/D;
        2 of 22467 endpoints miss

The five ports drive or are driven by gates other than a flip-flop. The reset pins in ``shift``
are timed on their clocks with a hold check at the synchronizers' first stage, which the
functional constraints, and so the flow, leave out as an asynchronous input.

Fixes
-----

- The placement stage buffers every port (``buffer_ports``), 911 inputs and 908 outputs.
- The flow's constraints take back the hold exception on ``core_rst_n`` and ``ring_rst_n``
  (``unset_path_exceptions -hold``), so hold repair pads them as ``shift`` needs.
- The north bank row is flipped top to bottom (R180 and MX), 0.024 um lower so its M4 pins stay on
  the tracks. Its clock and address pins then face the band between the rows, and every SRAM
  clock taps the tree 51 to 63 ps ahead of its bank registers (36 to 63 ps before).

Not judged in this run: DRC, LVS and the rest, which run 003 passed on the same wires.
