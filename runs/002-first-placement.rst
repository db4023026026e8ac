Run 002: first placement at the real clock
==========================================

The first run of the flow through detailed placement, at commit 8bc17bf with ``BANKS`` = 8:
floorplan from the synthesized area at 52% utilization, taps, power grid, scan swap, global
placement, stitching into 16 chains and detailed placement with repair. Timing is at the slow
corner with 5% OCV and the specification's uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core outline
     - 259.794 x 218.160 um (die 264.114 x 222.480 um), aspect 1.19
   * - instances
     - 63,984, of which 7,104 taps and end caps
   * - utilization after repair
     - 54.3% (design area 30,772 um2)
   * - global placement overflow
     - 0.0985 at the end
   * - setup WNS, TNS
     - +47.25 ps, 0
   * - scan chains
     - 15 on ``core_clk`` with 667 to 669 flip-flops, one on ``ring_clk`` with 138

The two worst paths both lie in the bank choice, as the review of the plan expected:

::

   Startpoint: u_alloc.gen_rows[6].u_rows.pending_low_q[4]
   Endpoint:   u_alloc.gen_rows[6].u_rows.next_row[2]
       59.35 ^ pending_low_q[4]/QN (SDFHx1_ASAP7_75t_L)
      120.04 ^ rebuffer349/Y (BUFx2_ASAP7_75t_SL)
      ...
      816.46 v _094787_/Y (OA21x2_ASAP7_75t_L)
   slack +47.25 ps

   u_unpack.d1_handle[51] -> u_alloc.gen_rows[0].u_rows.row_in_use_q   slack +49 ps

The next-row search is about 17 cell stages. Before this run the RTL of the bank choice was
reworked on synthesis estimates that missed by 100 to 170 ps: the open banks are ranked a cycle
ahead, the reads of ``D1`` are taken out by lookup, an allocation is held an edge before it
enters the bitmap, and the row that a free opens is looked up a cycle early. The placed slack
meets the target of the trial netlist (no worse than -47 ps) with the same figure to spare.

The placed picture of this run showed the pack logic in the west band between the bank rows, the
bank choice around the keep-out and the dequeue logic toward the east strip. runs/placed.png now
shows the placed block of run 010. The bank registers sit in the band and not in the 14 um channels
between paired banks, so the wires to the SRAM pins run up to about 84 um. That is left as it is
while the paths meet. Hold was not judged, because there is no clock tree yet.
