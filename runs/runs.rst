Runs
====

One row for each run that decided something. Each record beside this table gives the failing
paths or report lines, the diagnosis, the fix that followed and the figures before and after.
Slack is in ps at the slow corner with OCV and uncertainty, unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - 8bc17bf
     - synthesis, 8 to 10 banks
     - (+3 estimate)
     -
     -
     -
     -
     - 29,140 (8 banks)
     - 001-bank-count.rst
   * - 002
     - 8bc17bf
     - detailed placement
     - +47.25
     - 0
     - not judged
     - 0.0985 (placement)
     -
     - 30,772
     - 002-first-placement.rst
