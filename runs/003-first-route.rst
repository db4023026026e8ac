Run 003: first pass to GDS and the first whole sign-off
=======================================================

The first run of the whole flow, at commit d011b55: the placed block of run 002 through the clock
tree, global route, detailed route, the routed ECO, the final checks and the GDS merge, then
``make signoff``. Flow figures are the flow's own, at the slow and fast corners with 5% OCV and
the specification's uncertainty, on estimated wires up to global route and on extracted wires
after it.

.. list-table:: Slack by stage (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
   * - detailed placement (ideal clocks)
     - +47.3
     - 0
     - not judged
   * - clock tree, after repair
     - +29.1
     - 0
     - +5.1
   * - global route, before repair
     - -5.4
     - -0.014 ns
     - +0.7
   * - global route, after repair
     - +36.8
     - 0
     - +5.8
   * - detailed route, extracted
     - +47.7
     - 0
     - +5.0
   * - routed ECO, extracted
     - +47.7
     - 0
     - +7.3

The trees were built with the SRAM clock pins taken off, and each SRAM was then hung through a
BUFx12 from the tree buffer whose arrival came closest to 60 ps ahead of its bank registers. The
south-west banks reached 57 and 63 ps, the others only 36 to 49 ps, because the clock pin of a
north-row bank sits at its top edge, up to 90 um from any tree buffer with the right arrival:

::

   cts: gen_bank\[1\].u_bank.u_sram clocked at 300.4 ps, 62.6 ps ahead of its 266 bank registers
   cts: gen_bank\[4\].u_bank.u_sram clocked at 316.0 ps, 36.8 ps ahead of its 266 bank registers
   cts: gen_bank\[7\].u_bank.u_sram clocked at 317.8 ps, 38.0 ps ahead of its 266 bank registers

Hold repair after the tree added 3,607 buffers. Nearly all are on the input ports: a port's
minimum delay is 0 at the mean clock arrival, and the capture clock comes 20 ps later by the
derates alone at the fast corner, so each input needs about 31 ps of delay there.

Global route left 329 gcell edges 344 tracks over the capacity less the 25% adjustment, and none
over the real capacity. Detailed routing finished with no marker in 10 s.

Sign-off
--------

The whole run ended SIGNOFF FAIL. Placement, macros, grid, routing, DRC, LVS, equivalence, the
RTL match, structure, crossings, the bench, coverage, mutants and gate simulation passed. Every
timing check, power and IR drop could not run:

::

   ERROR parasitics   [ERROR STA-1670] .../parasitics/SS.spef line 56490, syntax error

The flow had named the SRAM clock buffers and nets after the macro's escaped instance name
(``gen_bank\[0\].u_bank.u_sram_clock2410``), and the extracted SPEF wrote that name in a form that
the timer can't read. The record check failed too, since ``runs/signoff.csv`` did not exist yet.

Fix
---

The SRAM clock buffers and nets now take the instance name with every run of other characters
turned into one underscore (``gen_bank_0_u_bank_u_sram_clock``). Run 004 times this layout with
that one change.
