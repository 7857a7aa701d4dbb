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
   * - 8 (run 8 record)
     - 0906f6d, 581b170 and 059d55a (bench)
     - mutants only, seeds 2 and 3; function and gate-level checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 9 (run 9 record)
     - 352042f
     - faults only: 10 of 10 own-check faults caught, no check changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 10 (run 10 record)
     - a9d0c86, layout of run 4
     - hand-off views and timing models against flat timing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 11 (run 11 record)
     - f2f316e
     - layout rebuilt; sign-off checks but function checks and goals
     - +71.8
     - 0
     - +8.3
     - 0
     - 0
     - 9,471
   * - 12 (run 12 record)
     - trial checkout, flow of 7641c9a
     - clock tree and hold trials to the final layout, timing checks
     - +81.0
     - 0
     - +11.7
     - 0
     - 0
     - 8,691
   * - 13 (run 13 record)
     - 7641c9a, clean clone
     - make signoff with --record, every own check and fault
     - +81.0
     - 0
     - +11.7
     - 0
     - 0
     - 8,691
   * - 14 (run 14 record)
     - 2238c86, clean clone
     - make release: make signoff and the release bars, release 1.0
     - +81.0
     - 0
     - +11.7
     - 0
     - 0
     - 8,691
   * - 15 (run 15 record)
     - 6a9159d
     - release 1.1 NO_FORWARD layout ECO, sign-off by groups
     - +26.9
     - 0
     - +11.6
     - not run (incremental)
     - 0
     - 8,697
   * - 16 (run 16 record)
     - 37435e9
     - release 1.1 ECO layout, whole sign-off (all but the record) and every
       project check
     - +26.9
     - 0
     - +11.6
     - not run (incremental)
     - 0
     - 8,697
   * - 17 (run 17 record)
     - 37435e9, clean clone
     - make release with --record: 1.0 rebuilt and signed off, the ECO, its
       sign-off (SIGNOFF PASS) and checks; cut off by a machine shutdown
       during the release bars
     - +26.9
     - 0
     - +11.6
     - not run (incremental)
     - 0
     - 8,697
   * - 18 (run 18 record)
     - 07fe192, clean clone
     - make release with --record: 1.0 rebuilt and signed off, the ECO, its
       sign-off and checks, and the release bars (SIGNOFF PASS), release 1.1
     - +26.9
     - 0
     - +11.6
     - not run (incremental)
     - 0
     - 8,697
   * - 19 (run 19 record)
     - 07fe192
     - probe: the view check's port comparison on hand-off constraints with
       a line that matches no port; it failed as it should
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 20 (run 20 record)
     - 9acabe2
     - patched bench only: a directed case for a refused load beside an
       unmatched load (NF-1), on the patched copy and on two mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 21 (run 21 record)
     - 9acabe2, clean clone
     - make release with --record: 1.0 rebuilt and signed off, the ECO, its
       sign-off and checks, and the release bars (SIGNOFF PASS), release 1.1
     - +26.9
     - 0
     - +11.6
     - not run (incremental)
     - 0
     - 8,697
   * - 22 (run 22 record)
     - 599842e to 35284ba
     - first layouts of release 2.0: pins moved by the stock pin placement
       (frozen failed), then pins fixed, spares and the clock limit
     - +62.7 (first layout)
     - 0
     - +11.6 (first layout)
     - not read
     - 0
     - 8,636
   * - 23 (run 23 record)
     - 9dfa3a4
     - release 2.0 layout, whole sign-off with --record (all but the
       hand-off faults passed), hand-off views and project checks
     - +94.1
     - 0
     - +6.7
     - 16 gcell edges at global route, cleared in detailed routing
     - 0
     - 8,865
   * - 24 (run 24 record)
     - a5cbdca, clean clone
     - make release with --record: the layout of run 23 rebuilt byte for
       byte, hand-off, sign-off, project checks and the release bars
       (SIGNOFF PASS), release 2.0
     - +94.1
     - 0
     - +6.7
     - 16 gcell edges at global route, cleared in detailed routing
     - 0
     - 8,865
   * - 25 (spare routing, run 25 record)
     - 62099bf, on the layout of run 24
     - spare cells connected and routed on M2 and M3 from two test lists
       and the cone patch's list,
       checked against 2.0, extracted and streamed; no timing run
     - not run
     - not run
     - not run
     - 0
     - 0
     - 8,865 (no cell changed)
   * - 25 (spares in use, run 25 record)
     - 012eab0
     - checks only: spare map and design figures with a use list, on
       release 2.0's DEF and on hand-edited copies with one spare in use
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 25 (function of NO_CAP_FORWARD, run 25 record)
     - bf940f1
     - NO_CAP_FORWARD patch set, function only: model tests, patched bench
       on the patched copy and on release 2.0's RTL, coverage and five
       mutant draws on the patched copy, four hand-made faults
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 25 (hold and skew trace, run 25 record)
     - a4c50d7
     - trace of the hold buffers and clock skew of runs 21 and 23, with ten
       trial layouts from the tree step on (own folder, not signed off)
     - not run
     - not run
     - not run
     - not read
     - not run
     - 8,865 (run 23)
   * - 26 (run 26 record)
     - 13f77a6 to 01405ad
     - release 2.1 in metal on run 24's layout: spare patch, route on M2
       and M3, hand-off, sign-off with ``--record`` (faults 17 of 18, then
       18 of 18 after the clock layer check's fix), project checks
     - +94.1
     - 0
     - +6.6
     - none (the change is routed with every other net held)
     - 0
     - 8,865 (no cell changed)
   * - 27 (run 27 record)
     - 9ceaf82, clean clone
     - ``make release``: release 2.0 rebuilt and checked, release 2.1 made
       in metal, hand-off, sign-off with ``--record`` and ``--release``
       (SIGNOFF PASS, nothing open), every project check
     - +94.1
     - 0
     - +6.6
     - none (the change is routed with every other net held)
     - 0
     - 8,865 (no cell changed)
   * - 28 (runs/r28_release_machinery.rst)
     - 6b07709 to b277d8c
     - checks only: hold buffer figure, power report with macro clock pins
       and gates, and port table comparison, on run 27's release 2.1
       layout and views and on run 21's 1.1 layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,865 (run 27)
   * - 28 (runs/r28_clock_gate_checks.rst)
     - bd51a0a
     - function only: bank clock gate checker in the bench, 36 enable
       mutants with and without it, sign-off lock, design, bench, coverage
       and mutants (all passed, SIGNOFF PARTIAL)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 28 (runs/r28_gated_tree.rst)
     - 32142d9, working checkout
     - release 3.0's RTL from synthesis to the final layout with the gated
       macro branches, hold repaired once after global routing; sign-off's
       timing group only
     - +120.4
     - 0
     - +6.9
     - 2 gcell edges at global route, cleared in detailed routing
     - 0
     - 8,833
   * - 29 (runs/r29_release.rst)
     - 889ea56, clean clone
     - ``make release``: release 3.0 rebuilt (run 28's DEF), hand-off, sign-off
       with ``--record`` (SIGNOFF FAIL on faults, through the hand-off port
       check), every project check passed; release bars not run
     - +120.4
     - 0
     - +6.9
     - none after detailed routing
     - 0
     - 8,833
   * - 30 (runs/r30_release.rst)
     - 56e911e, clean clone
     - ``make release``: release 3.0 rebuilt (run 28's DEF), hand-off with
       constraints a corner (check-views passed), sign-off with ``--record``
       (SIGNOFF PASS, 30 checks), every project check passed, release bars
       (SIGNOFF PASS, 31 checks)
     - +120.4
     - 0
     - +6.9
     - none after detailed routing
     - 0
     - 8,833
   * - 31 (runs/r31_r35_one_ghz_layouts.rst)
     - 950ebfc
     - release 3.0's sign-off layout timed at 1,000 ps (slack budget of
       release 4.0); timing only
     - +9.4
     - 0
     - +6.9
     - not run
     - not run
     - 8,833
   * - 32 (runs/r31_r35_one_ghz_layouts.rst)
     - working checkout
     - release 4.0 layout at 1,000 ps, tree sized to 42 ps; sign-off timing
       and clocks only (PARTIAL, every part passed)
     - +73.0
     - 0
     - +8.8
     - 3 gcell edges at global route
     - not run
     - not read
   * - 33 (runs/r31_r35_one_ghz_layouts.rst)
     - working checkout
     - as run 32, with the tap driver sized for the macro gates; flow and
       clock report only
     - not run
     - not run
     - not run
     - 8 gcell edges at global route
     - not run
     - not read
   * - 34 (runs/r31_r35_one_ghz_layouts.rst)
     - working checkout
     - as run 33, with the tree sized once more before the capture gates;
       sign-off timing and clocks only (PARTIAL, every part passed)
     - +74.0
     - 0
     - +7.5
     - 2 gcell edges at global route
     - not run
     - not read
   * - 35 (runs/r31_r35_one_ghz_layouts.rst)
     - working checkout
     - as run 34, with hold repair aimed at 10 ps; sign-off timing and
       clocks only (PARTIAL, every part passed)
     - +72.4
     - 0
     - +6.8
     - 2 gcell edges at global route
     - not run
     - not read
   * - 36 (runs/r38_release_4_0.rst)
     - 9f0c6e8, clean clone
     - ``make release``, stopped at the hand-off: the constraints' period
       variable would have been copied into the hand-off constraints; the
       final DEF equalled run 35's
     - not run
     - not run
     - not run
     - 2 gcell edges at global route
     - not run
     - not read
   * - 37 (runs/r38_release_4_0.rst)
     - dc7884a, clean clone
     - ``make release``, stopped in the hand-off when the 900 MHz power
       check was seen to need the bench's period from the configuration
     - not run
     - not run
     - not run
     - 2 gcell edges at global route
     - not run
     - not read
   * - 38 (runs/r38_release_4_0.rst)
     - 4e9d3de, clean clone
     - ``make release``: release 4.0 at 1.0 GHz (run 35's DEF), hand-off
       (check-views passed), sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), every project check passed, release bars (SIGNOFF PASS, 31
       checks); the 900 MHz step failed on the SDC target item
     - +72.4
     - 0
     - +6.8
     - 2 gcell edges at global route, cleared in detailed routing
     - 0
     - 8,865
   * - 39 (runs/r38_release_4_0.rst)
     - 86ca340, run 38's build
     - ``make grade-900``: the layout at 1,111 ps, sign-off's timing, clock
       and power checks and the timing record
     - +183.4
     - 0
     - +6.8
     - as run 38
     - as run 38
     - 8,865
   * - 40 (runs/r40_clock_classes.rst)
     - 6817b2f to f162b6c, working checkout
     - flow rebuilt with the new clock classes (DEF equal to run 35's), then
       with the trunk spacing (DEF ad98f72a...); sign-off's parasitics,
       electrical, slack and clocks checks (PARTIAL, every part passed);
       release 3.0 rebuilt from 950ebfc for the clock layer check
     - +47.3
     - 0
     - +10.4
     - 3 gcell edges at global route
     - 0
     - 8,782.6
   * - 41 (runs/r40_clock_classes.rst)
     - a59045d, clean clone
     - ``make release``, whole: release 4.0 laid out again with the trunk
       spacing, hand-off, sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), every project check passed, release bars (SIGNOFF PASS, 31
       checks), the 900 MHz timing (SIGNOFF PARTIAL, 8 of 8 checks passed, +158.3 ps at
       1,111 ps)
     - +47.3
     - 0
     - +10.4
     - 3 gcell edges at global route, cleared in detailed routing
     - 0
     - 8,782.6
   * - 42 (runs/r40_clock_classes.rst)
     - working checkout after 50bf3ec
     - the clock layer check with pieces measured by wire or span and via
       landings above a class's layers judged, on run 41's layout (pass),
       two hand-edited copies and run 38's layout
     - as run 41
     - as run 41
     - as run 41
     - as run 41
     - as run 41
     - 8,782.6
   * - 43 (runs/r40_clock_classes.rst)
     - 53a9500, clean clone
     - ``make release``, whole, with the clock layer check of run 42: the
       same DEF as run 41 (ad98f72a...), SIGNOFF PASS with ``--record`` and
       with the release bars, every project check passed, the 900 MHz
       timing PARTIAL with 8 of 8 checks passed
     - +47.3
     - 0
     - +10.4
     - as run 41
     - 0
     - 8,782.6
