# Vanth-STB

Vanth-STB is the capability-tagged coalescing store buffer of a server core,
built as one flat ASAP7 block at 900 MHz and placed once per core. It takes
one committed store per cycle from the load-store unit, coalesces stores into
44 line entries of 64 bytes whose data lives in eight 64x64 SRAM macros,
forwards buffered bytes and capability tag status to two load pipes within
five cycles, and drains lines in age order to the L1D and their tags to the
tag cache. A separate eight-entry queue coalesces tag-only stores. An
AXI4-Lite slave on the half-rate clock holds the drain settings and a bit
that turns forwarding off (`CTRL.NO_FORWARD`).

![Routed layout of release 2.0, spare clusters boxed](runs/vanth_stb_route.png)

Release 2.0. It is the next base layout of the block and replaces release
1.1 at integration without moving a wire: the outline, core, rows, macro
places and every pin are 1.1's. Its function is exactly 1.1's, with
`CTRL.NO_FORWARD` now in the RTL instead of an ECO. It adds 80 clusters of
spare cells for a change after tape-out in metal alone, and a 60 ps
transition limit on every clock path. See doc/integration.rst for placing,
clocking, powering and timing the block, and `make handoff` for its views.
The picture shows the routed layout with the spare clusters boxed.

## Targets and results

Release 2.0 is run 24 (runs/r24_release.rst): `make release
SIGNOFF_FLAGS=--record` on a clean clone of commit a5cbdca rebuilt the
layout, wrote the hand-off views, signed it off with `--record`, ran every
project check on it and passed the sign-off with the release bars. Its final
DEF is byte for byte that of run 23 (runs/r23_release_2_0.rst), whose
figures are below; later commits add documents and records only. Release
1.1's figures are from run 21 (commit 9acabe2).

| target | specification | release 1.1 (run 21) | release 2.0 (runs 23 and 24) |
|---|---|---|---|
| stores per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| load lookups without retry per 1,000 cycles | at least 2,000 | 2,000 | 2,000 |
| lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| tag lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| forwarding latency | at most 5 cycles | 5 | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +26.9 ps (shift +4.71 ns) | +94.1 ps (shift +4.69 ns) |
| hold slack, SS, TT and FF | at least 0 | +11.6 ps | +6.7 ps |
| clock transition on every clock pin, SS | at most 60 ps (from 2.0) | 90 ps (no limit) | 54.4 ps |
| SLVT share of instances | at most 35% | 1.4% | 1.5% |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% | 1.2998, 46.0% (46.6% with the spares) |
| scan chains | 8, within 10% | 8 of 1,362 to 1,364 flops | 8 of 1,362 or 1,363 flops |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% (1% the block's share) | 0.63% | 0.63% |
| cells | about 50,000 (ceiling 100,000) | 52,000 synthesized, 58,377 placed | 52,008 synthesized, 59,402 placed and 960 spares |
| spare cells, each kind within 20.0 um of every logic cell | 80 clusters of 12 | none | 960, at most 18.6 um |
| pins, pin order and outline against release 1.1 | unchanged | | unchanged (sign-off's frozen check) |

## What is closed and what is open

Closed:

- Release 2.0: `make release` on a clean clone of a5cbdca, with the locked
  files beside it, passed (run 24). The sign-off with `--record` gave
  SIGNOFF PASS (30 checks, `lock` and 17 of 17 planted faults passing, its
  rows equal to runs/signoff.csv), every project check passed on the 2.0
  layout, and the sign-off with the release bars gave SIGNOFF PASS with
  nothing open (31 checks). Run 23 had built the same layout in the working
  checkout and recorded its figures.
- `CTRL.NO_FORWARD` is in the RTL, which equals the locked RTL of release
  1.1. The bench of release 1.1, with every phase and the directed case of
  design review NF-1, runs on rtl/ with full line and branch coverage, and
  the mutation check catches 29 of 30 and 20 of 20 in control logic with
  the same survivor as 1.1.
- The setup margin that the 1.1 ECO gave away is back: +94.1 ps at SS, on
  the read address of bank 1's low macro from a byte mask of entry 9, above
  1.0's +81.0 ps.
- Drop-in for 1.1: a start layout generated from the 1.1 final layout holds
  its die, rows, macros and pins. The floorplan places the pins from it with
  fixed status and stops if a macro lands elsewhere, sign-off's frozen check
  holds pins, pin order and outline to it, and the design figures hold the
  VDD and VSS pins of the layout and of the hand-off abstract to it.
- Spare cells: 80 clusters of an SDFH scan flop, a clock gate, two
  inverters, a buffer, NAND2, NOR2, OR2, AO21, AO22 and OA21 gates and a tie
  cell, placed fixed before global placement on an 8 by 10 grid, with every
  input on the cluster's tie and every output open, outside the scan chains
  and kept out of every repair. The design figures count them by kind,
  measure the largest distance from any logic cell to each kind (16.4 to
  18.6 um against the specification's 20.0 um) and check their ties, with
  planted faults for a removed spare and a spare on a logic net. The spare
  map (instance, master, place, tie) is part of the hand-off.
- The clock transition limit of 60 ps stands in both modes' constraints and
  the hand-off constraints. The tree is built to 50 ps at SS, and the clock
  report judges every clock pin at SS, TT and FF in both modes: largest
  54.4 ps at SS, at a leaf buffer's input.
- No sign-off check counted the spares as extra registers, floating outputs
  or constant inputs, so the sign-off configuration needs no entry for them.
- The design review of the 2.0 plan (spares, the limit, the drop-in) is
  answered in doc/design_review.rst.
- The hand-off views of the 2.0 layout pass `make check-views` (14 views,
  the spare map and the supply pins included), and their constraints stand
  alone and carry the clock transition limit. `make compare-models` finds
  the timing models within 1.0 ps of flat timing on every port group but
  the reset arcs (+226.3 ps, the synchronizer's latency credited by the
  model), with no port arc resting on the typical-only SRAM view, and
  `make compare-releases` gives 2.0's models against 1.1's (run 23).
- The block's own static drop is 0.63%, within the plan's 1% for the block.
- CI runs the function checks, the bench with the RTL invariant checker,
  synthesis, placement with the spares, the floorplan check, equivalence of
  the placed netlist and the early sign-off.

Open:

- Hold at sign-off is +6.7 ps, from the scan input `scan_in[4]` into the
  configuration block at TT, less than 1.1's +11.6 ps.
- The ECO scripts (cone patch, proof, placement, clock and scan hookup,
  incremental routing) now start from the 2.0 database but have not been
  run on it, since no change is pending. They place new cells in fill and do
  not yet use the spares.
- The spare map and the design figures take a change's use list
  (`SPARE_USE`) and hold each used spare to its listed nets. They have been
  run on a hand-made layout with one spare in use (run 25), not yet on a
  routed change.
- A change after tape-out in metal alone suits a few gates and registers
  near one another. A change of release 1.1's size does not fit the spares
  and needs base layers (Vanth-STB plan, section Spare cells). No trial
  change has been routed on the spares.
- The DRC deck of the sign-off runs on a sample of 51 of the die's 252
  windows; a full-die run has not been made.
- Timing and power through the SRAM macros rest on their typical-only view
  with a 10% derate, so those figures are estimates.
- The mutation check leaves survivors within its bars that its proofs do not
  settle: one in the default draw (the valid term of the younger staging slot
  in the youngest-line select) and four and two in the draws of seeds 2 and
  3 (runs/r05_mutants.rst, runs/r08_mutant_draws.rst). Each is argued to
  change no output, and the invariants that the arguments rest on are
  asserted by the RTL invariant checker, but they are not proved.
- The line rate of one every four cycles needs the L1D and tag cache to raise
  ready in the cycle valid rises; with ready one cycle late a tagged line
  takes six cycles (Vanth-STB interface, section Tag drain).
- The power report has no planted fault in sign-off's faults check, because
  it reads the activity that the same sign-off run writes, which a planted
  copy does not have. It was seen to fail by hand on a sign-off figure
  changed by 20%.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the tools that tools/README.rst names for synthesis, placement
and routing, simulation and equivalence. Python 3 with pytest runs the
reference model's tests.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, the sign-off function checks (lock, design, bench, coverage, mutants), the bench with the RTL invariant checker, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make test` | reference model tests and every run of the bench in Verilator with the RTL invariant checker |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, with the spare cells placed before global placement |
| `make eco-layout ECO_NAME=NAME` | a layout ECO on the routed final database: the patch set in eco/NAME/ applied to a copy of the sources, its synthesis, the cone patch and its proof, placement in fill, clock and scan hookup and incremental routing (it stops when no patch set is named) |
| `make signoff` | rebuilds the layout from a clean checkout to GDS, writes the hand-off views, signs it off and runs every project check on it (`SIGNOFF_FLAGS=--record` renews the rows of runs/signoff.csv) |
| `make release` | `make signoff`, then the sign-off with the release bars |
| `make handoff`, `make check-views` | GDS, LEF, Liberty of each mode and corner, netlist, SPEF, SDC, the spare map and the rules report for integration, and their check |
| `make compare-models`, `make compare-releases OTHER_VIEWS=DIR` | the timing models against flat timing, port group by port group, and against another release's views |
| `make clock-report`, `make power-report`, `make design-figures` | clock insertion delay, skew and slew against the limit, workload power, and the outline, spare, chain and pin figures; `make checks-all` runs every project check |

## Earlier releases

Releases 1.0 and 1.1 are rebuilt from commit 05d31a1 with `make release` on
a clean clone. It rebuilds the 1.0 layout and stops unless its final DEF has
the SHA-256 of release 1.0 (bc58bf6e...639110cb), applies the 1.1 ECO to
that layout, which gives the ECO DEF of release 1.1 (SHA-256
ae8204a1...8a65f739), and signs off both. The locked files now hold the 1.1
RTL, so beside them that commit's `lock` check fails on the 1.0 RTL, and in
a folder with no locked files beside it the check is not applicable.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and cycle behaviour
- doc/integration.rst: the integration notes, for placing the block 128 times
- doc/design_review.rst: the review findings and the tests that cover them
- doc/ordering_models.rst: the Murphi models and what they found
- runs/: the table of runs and a record of each run that decided something
