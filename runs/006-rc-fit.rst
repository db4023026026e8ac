Run 006: wire capacitance fitted to OpenRCX
===========================================

Run 005 signed off, but the flow's wire estimate missed two of the three RC correlation limits on
its final layout. The median estimated to extracted net capacitance was 1.176 against a limit of
5%, and 66.4% of the nets over 20 um were within 15% against 90%. The tech setup took the kit's
layer values, which read M2 33% and M3 15% high on this block, and most short nets run on those
two layers.

Fix
---

The tech setup now replaces the kit's capacitance of M2 to M7 with OpenRCX's per-um figures from
the layer table of run 005, and the clock wire's with OpenRCX's figure over run 005's clock nets
(0.1440 fF/um). The kit's resistance stays, because the measured resistance includes each net's
vias. The flow was rebuilt from synthesis at commit 119ec5e.

That first build read -99.8 ps at placement, although the placement repair had ended at
+40.0 ps:

::

   final |    1355 |    7087 |      910 |      0 |     3 |    -0.1% |   40.004 |        0.0 |      0 | ...
   worst slack max -99.76
   _069530_/CON (FAx1_ASAP7_75t_R)   7.99 fF  163.63 ps
   _078609_/SN (FAx1_ASAP7_75t_R)    6.74 fF  324.10 ps

Legalization after the repair had moved the full adders of the worst path (``u_alloc.occupancy``
to ``u_alloc.ready_q``) by up to 15 um, from x = 109.6 to 124.8 um, which the repair never saw.
The placement stage now legalizes before the repair, so the repair times legal positions. A trial
on the same placement gave +48.0 ps, against +45.0 ps for a second repair after legalization. The
flow of commit e5b0e7e was then rebuilt to GDS in 2.5 minutes and signed off.

Results
-------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` passed in 20 minutes (``006-signoff.txt``):

::

   PASS  slack        36 of 36 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1203 s
   SIGNOFF PASS mdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed

.. list-table:: Before and after the fit
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - median estimated/extracted wire capacitance (limit 5%)
     - 1.176
     - 1.043
   * - nets over 20 um within 15% (limit 90%)
     - 66.4%
     - 69.5%
   * - worst and median error of the 100 worst path delays (limit 5%)
     - +4.16%, +2.39%
     - +2.15%, +0.25%
   * - median ratio of the clock nets
     - 1.300
     - 1.082
   * - placement, clock tree and global route WNS, from sign-off
     - -23.8, -18.9, -20.6 ps
     - +14.4, -4.1, -3.0 ps
   * - setup WNS, ``func`` SS
     - +53.5 ps
     - +33.6 ps
   * - hold WNS, all modes
     - +5.6 ps (FF)
     - +8.9 ps (FF)
   * - setup buffers at the clock tree and global route
     - 390 and 98
     - 134 and 0
   * - hold buffers at the clock tree and global route
     - 3,389 and 1,825
     - 2,805 and 1,579
   * - clock latency, skew and pin slew
     - 374, 36 and 29.1 ps
     - 322, 27 and 27.3 ps
   * - power at TT
     - 106.4 mW
     - 106.1 mW
   * - static IR drop
     - 2.02% (14.1 mV)
     - 2.05% (14.3 mV)
   * - design area, cell area
     - 31,451 um2, 8,900 um2
     - 31,348 um2, 8,797 um2
   * - wire length
     - 992,766 um
     - 992,523 um

Setup slack fell by 20 ps because the estimate no longer reads wires high. The clock tree and
global route repairs stop at their 10 ps margin on that estimate, so they buffer fewer paths and
leave less slack at sign-off. Each stage now lands within 15 ps of sign-off. The worst path is the
ring counter's carry chain (``u_regs.gen_counter[0].count[1]`` to ``count[31]``), at 32.5 ps on
OpenRCX.

Global route left 558 gcell edges 571 tracks over the capacity less the 25% adjustment, against
186 edges in run 005, and none over the real capacity. Detailed routing and the ECO ended with no
marker and no antenna violation.

Open and not checked
--------------------

- The long-net share misses by the spread of per-net capacitance with the neighbouring wires, not
  by a layer value (see the correlation record). It is listed in signoff/pending.
- The fit was derived on run 005's layout and checked on run 006's. M2 measures 8% above its
  fitted value on run 006, from only 21 nets.
- Layer resistance was not fitted. The estimate's resistance on M5 to M7 stays 17 to 57% above
  OpenRCX's, counting vias.
- The limits of run 005's record on the SRAM views, DRC windows and LVS black boxes still hold.
