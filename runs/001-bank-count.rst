Run 001: synthesis cell counts by bank count
============================================

The specification accepts 8 to 10 banks and plans 8, with about 50,000 instances. The whole RTL
was synthesized at the slow corner for each legal bank count, with the flow's synthesis settings
(registers kept under their names, LVT and RVT with SLVT allowed, the SRAM view last), from the
RTL at commit 8bc17bf.

.. list-table::
   :header-rows: 1

   * - BANKS
     - cells
     - registers
     - area with SRAMs (um2)
   * - 8
     - 53,116
     - 10,161
     - 29,140
   * - 9
     - 57,160
     - 10,768
     - 32,525
   * - 10
     - 62,533
     - 11,376
     - 35,846

Eight banks is the legal value nearest 50,000 cells, so ``BANKS`` stays at 8. Each further bank
adds about 4,000 cells (its bank register, free-row bitmap and next-row search, and a wider chunk
select) and 3,400 um2, most of it the macro. The usable capacity with 8 banks is 753 chunks
(doc/interface.rst, admission).

The floorplan script also builds legal outlines for 9 and 10 banks, but the fifth bank column
leaves only 10 to 20 um for the east strip that holds the egress register and its 792 pins. That
would have been the next problem had more banks been needed.
