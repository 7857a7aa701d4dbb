Vanth-STB runs
==============

Each row is one run of the flow or of the sign-off command. Slack is the
worst setup slack at SS and the worst hold slack over the corners, in ps.
Overflow is the global router's, DRC the router's markers (the kit's deck
passed wherever it ran). Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 1 (run 1 record)
     - f1951d8
     - synthesis, 48 entries
     - +22.7 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 9,219
   * - 2 (run 2 record)
     - 9fe7b8d
     - placement, 48 entries
     - +130.5
     - 0
     - -0.19 (ideal clocks)
     - 13 M6 edges in a trial route
     - not run
     - 9,204
   * - 3a (run 3 record)
     - bcc5673 and the flow's working copy
     - whole sign-off
     - +62.5
     - 0
     - +11.2
     - 0
     - 0
     - 9,484
   * - 3b (run 3 record)
     - as 3a, denser grid
     - whole sign-off
     - +75.0
     - 0
     - -0.85
     - 0
     - 0
     - 9,548
   * - 3c (run 3 record)
     - b736de0
     - whole sign-off
     - +84.8
     - 0
     - +10.0
     - 0
     - 0
     - 9,541
   * - 4 (run 4 record)
     - 8331ba0
     - whole sign-off, frozen outline, recorded
     - +84.8
     - 0
     - +10.0
     - 0
     - 0
     - 9,541
   * - 5 (run 5 record)
     - the bench after e702320
     - mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 6 (run 6 record)
     - e702320, clean clone
     - make signoff, every level and own check
     - +84.8
     - 0
     - +10.0
     - 0
     - 0
     - 9,541
   * - 7 (run 7 record)
     - trial clone, hold margin 10 ps
     - route and timing checks only
     - +99.7
     - 0
     - +0.9
     - 0
     - not run
     - not run
