Run 023: the reset synchronizer's stages as registers
=====================================================

The RTL's reset synchronizer instantiated two ``DFFASRHQNx1_ASAP7_75t_R`` flip-flops a domain. The
kit's model of that cell is a zero-delay primitive, so in RTL simulation its output changed in the
same time step as the clock edge and raced the ``always_ff`` registers that read the synchronized
reset. Simulated in Verilator 5.046 with the kit's cell models, every one of the bench's 12 entries
failed: at time 0 on an RTL assertion from random start values, and from zero start values at core
cycle 85, the end of the power-up reset (``ing_ready high, expected low (core in reset)``). With
the failing checks let run on, the new reset checks of this run read:

::

   [core 194] THRESHOLD reads 00000000 after power-up, expected 000002f1
   [core 1106] THRESHOLD reads 00000108 after a core reset, expected 000002f1
   [core 1565] ing_ready is 1 in the first cycle after a core reset, expected low
   [core 1568] egr_valid is 1, 4 cycles after the last cycle of a core reset, for a handle
               returned during the reset
   [ring 141] ring_out_valid is 0 in ring cycle 1 after ring_rst_n falls (...), expected 1
   [ring 158] ring_out_valid is 1 in ring cycle 18 after ring_rst_n falls (...), expected 0

``BANK_DISABLE`` read 0x08 and each counter 1 after the core reset; ``mdc10`` gave the same with
0x20A for ``THRESHOLD``. Registers behind a clock gate whose enable holds the reset took their
non-reset branch on the last edge of the reset, and the others saw both edges of each reset one
edge early. The four-state simulator passes all of these on the old description, so the bench
never saw the race there, and the sign-off command's own bench runs, which model kit cells from
Liberty, passed too.

Fix
---

rtl/mdc_reset_sync.sv now holds the two stages as ``always_ff`` registers, the second storing the
complement as its cell does (commit c86bc44). Synthesis reads the former cell description,
rtl/cells/mdc_reset_sync.v, in its place on every level, so every netlist is unchanged and the
flip-flops stay outside the scan chains. The only other kit cells in the RTL are the clock gate,
whose output is a clock, and the tie cells, which are constant.

Equivalence
-----------

The checker proved the synthesized netlist of release 1.0 equal to the new RTL (14 s). On the final
netlist it ended without a verdict after about ten minutes (``no relation between the registers
was found``), where the old description proved equal in under a minute. The project's netlist
proofs therefore compare with the RTL as synthesis read it, and ``make reset-sync-equivalence``
proves the cells equal to rtl/mdc_reset_sync.sv; its case, the bypass arms swapped in a copy,
fails with a counterexample at ``rst_out_n``. All six levels' netlist proofs pass that way. The
sign-off command's ``rtl`` check compares each final netlist with the new RTL directly.

Testbench
---------

The reset entries gained checks to the cycle (tb/mdc_tb_resets.svh): the six registers after
power-up and after a core reset (or both resets) that follows other values and a read of ``ID``,
a handle in every cycle of a core reset with ``ing_ready`` low after it, and ring words across the
fall and the rise of ``ring_rst_n``. Each fails on the old description as above and passes on the
new one in both simulators at eight and ten banks and on release 1.5. ``make bench-verilator``
runs all 12 entries in Verilator with the kit's cell models on each level (2.5 to 7.1 s of runs
after a build of about a minute and a half); ``make bench-verilator-case`` runs the reset entries
on the cells and sees each fail.

With the stages now registers, they start from the random start state like the rest, and at
eight and ten banks the RTL's free-row assertions could fire on the first edge. The assertion
hold-off of release 1.3's bench moved into the base bench.

Release 1.0's default mutant draw then left a new survivor, the ring synchronizer's bypass input
inverted (``rtl/mdc_reset_sync.sv:24: u_ring_reset_sync.rst_in_n inverted``), which shows only
in test mode. ``+test=ring_bypass`` drives ``ring_rst_n`` with ``scan_mode`` high and kills it,
and release 1.3's core bypass test moved into the base bench; the draw catches 30 of 30 and 18 of
20, the two survivors being the lost resets of earlier runs.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit 9cefaec with an empty
build folder. It rebuilt the six layouts in 23 minutes, all with their released hashes:

::

   release-layout-check: build/mdc/final.def is release 1.0's (sha256 e8dc603ad3aa)
   release-layout-check: build/mdc_eco/final.def is release 1.1's (sha256 9a1d3f0f481d)
   release-layout-check: build/mdc10/final.def is release 1.2's (sha256 398f1cf816d0)
   release-layout-check: build/mdc_eco2/final.def is release 1.3's (sha256 784d02658e91)
   release-layout-check: build/mdc_spares/final.def is release 1.4's (sha256 2bec8ac1902c)
   release-layout-check: build/mdc_eco3/final.def is release 1.5's (sha256 c7c569563ca3)

and the GDS 218e4aadd92f, 9fd56b38daef, 218947202fe0, e8d494e14ab8, bb73b5e11132 and a356316905da.
The bypass survivor then turned up, so that run was stopped while the command ran, the checkout was
moved to 2084761 (the bypass tests) and ``make signoff`` started again in the same build folder,
where no layout stage reran. It was moved on to 2358792, which mends only the Verilator case's
target, before the project's scripts ran.

::

   SIGNOFF PASS mdc10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdc_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each level's figures equal run 022's and its record passes (setup +39.8 ps on release 1.0, +40.7
on 1.1, +39.8 on ``mdc10``, +40.5 on 1.3, +57.0 on 1.4 and +45.2 on 1.5; hold +6.0 ps on 1.0 to
1.3 but ``mdc10``'s +7.1, and +8.6 on 1.4 and 1.5). The ECO levels' [frozen] checks and goals
pass as before. The survivors of each
draw are the two lost resets, and on release 1.4 the ``ID`` address match, which
``make id-match-proof`` settles. The ``rtl`` check leaves the same five compare points to random
cycles (of 33,282 on release 1.4 and 37,312 on ``mdc10``).

The project's 52 scripts ran at commit 2358792 in the working build folder, which holds the same
layouts, while the command ran (64 minutes, beside it). All passed but the long-net shares of the
RC correlation on the six levels, which stand in signoff/pending, and the three stage margins,
which read the command's report of the release build and have none in the working one. In the
release build the scripts ran from release-layout-check to ``mdc10-bench-verilator`` with the same
result, the stage margins passing there; the Verilator runs of releases 1.1, 1.3, 1.4 and 1.5
were still running when this record was written, so ``make signoff`` has not ended and gave no
verdict of its own. Those four passed in the working build and in CI.

CI passed 40 of 40 steps from a fresh clone with an empty HOME at 2358792 in 39.1 minutes, beside
the command.

What was not run
----------------

Icarus Verilog, named as the other second simulator, was not set up for the bench. The sign-off
command's DRC samples windows as in run 022, and the hand-off views were not written again, since
every layout is unchanged.
