Run 007: make signoff from a clean checkout
===========================================

A fresh clone of commit e224367, with an empty ``HOME`` and no build folder, ran ``make signoff
SIGNOFF_JOBS=8 THREADS=8``. It rebuilt the tech setup, synthesis, every layout stage and the GDS,
then ran the whole sign-off in both modes at the slow, typical and fast corners and the project's
own checks. The whole target took 22 minutes.

The final DEF equals the one of run 006 byte for byte (sha256 7dbaa27a3464...). The GDS differs
only in the date that the merge writes into its header. The figures match runs/signoff.csv, so
the check ``record`` passes here, where run 006 wrote the file.

::

   PASS  slack        36 of 36 items passed, 235 s
   PASS  ir           2 of 2 items passed, 781 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1131 s
   SIGNOFF PASS mdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.03362 hold_slack_ns=0.008895 power_mw=106.05 ...
   own-checks: 7 passed, 0 failed

Not part of ``make signoff``: the RC correlation (``make rc-correlation``), whose long-net share
still misses its limit (signoff/pending), the stage margins and the hand-off views. Those were run
on run 006's layout, which this run reproduces.
