# Vanth-STB

Vanth-STB is the capability-tagged coalescing store buffer of a server core,
built as one flat ASAP7 block at 900 MHz and placed once per core. It takes
one committed store per cycle from the load-store unit, coalesces stores into
44 line entries of 64 bytes whose data lives in eight 64x64 SRAM macros,
forwards buffered bytes and capability tag status to two load pipes within
five cycles, and drains lines in age order to the L1D and their tags to the
tag cache. A separate eight-entry queue coalesces tag-only stores. An
AXI4-Lite slave on the half-rate clock holds the drain settings and, from
release 1.1, a bit that turns forwarding off (`CTRL.NO_FORWARD`).

![Routed layout](runs/vanth_stb_route.png)

Release 1.1. The design is signed off and handed to chip integration: see
doc/integration.rst for placing, clocking, powering and timing the block, and
`make handoff` for its views. Release 1.1 adds `CTRL.NO_FORWARD` as a
functional ECO on the routed release 1.0 layout: the 1.0 RTL, flow and
constraints are unchanged and still rebuild the 1.0 layout exactly, and the
change is a patch set in eco/no_forward/ with a scripted layout ECO
(eco/eco_layout.tcl) and its own sign-off configuration
(signoff/vanth_stb_no_forward.toml). The picture shows the routed 1.0 layout,
which the ECO changes by 127 cells (runs/r16_no_forward_signoff.rst shows
where).

## Targets and results

Figures are from the release run (run 21, runs/r21_release.rst): `make
release SIGNOFF_FLAGS=--record` on a clean checkout of commit 9acabe2
rebuilt the 1.0 layout, checked it against the 1.0 DEF, signed it off,
applied the ECO, signed off the ECO layout with `--record` and ran the
project checks on it, and then passed the sign-off with the release bars on
the ECO layout. 9acabe2 is run 18's commit 07fe192 with a directed bench
case added to the patch set (run 20); runs 16 to 18 gave the same figures
and layouts, and later commits add run records only.

| target | specification | release 1.0 (run 14) | release 1.1 (run 21) |
|---|---|---|---|
| stores per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| load lookups without retry per 1,000 cycles | at least 2,000 | 2,000 | 2,000 |
| lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| tag lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| forwarding latency | at most 5 cycles | 5 | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +81.0 ps (shift +4.71 ns) | +26.9 ps (shift +4.71 ns) |
| hold slack, SS, TT and FF | at least 0 | +11.7 ps | +11.6 ps |
| SLVT share of instances | at most 35% | 1.4% | 1.4% |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% | 1.2998, 46.0% |
| scan chains | 8, within 10% | 8 of 1,362 or 1,363 flops | 8 of 1,362 to 1,364 flops |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% (1% the block's share) | 0.63% | 0.63% |
| cells | about 50,000 (ceiling 100,000) | 51,973 synthesized, 58,315 placed | 52,000 synthesized (patched RTL), 58,377 placed |
| ECO: cells added, fill included | at most 150 | | 127 (70 by sign-off's count, which leaves fill out) |
| ECO: start cells moved | 0 | | 0 |

## What is closed and what is open

Closed:

- Release 1.1: `make release` on a clean checkout of 9acabe2 passed both
  sign-off runs (SIGNOFF PASS for release 1.0's configuration and for the
  ECO's, the latter with `--record`), every project check on the ECO
  layout, and the ECO's sign-off with the release bars (SIGNOFF PASS, its
  record matching runs/signoff.csv), with nothing open (run 21; run 18 did
  the same on 07fe192). The clone of run 21 stood where the locked files
  were not beside it, so its `lock` check compared nothing; `signoff lock`
  in the working checkout passed.
- `make signoff` fails unless the rebuilt 1.0 final DEF has the SHA-256 of
  run 14's (bc58bf6e...639110cb), so 1.0 stays rebuildable.
- The ECO adds 67 gates and 3 scan flops, removes 8 gates that it leaves
  dead, refills the fill it displaces with 57 fill cells, swaps 12 cells of
  1.0 to SLVT in place and moves none. The new flops hang on leaves of their
  own clock gates and are stitched into the nearest chain between flops of
  their own leaf. Sign-off's frozen check holds placement, clock tree, pins,
  pin order, outline and the M8 and M9 supply layers to the 1.0 layout
  (runs/r15_no_forward_eco.rst, runs/r16_no_forward_signoff.rst).
- The function is specified cycle by cycle in the Vanth-STB interface
  (Refusing to forward, When entries drain, Resets). The patched bench fails
  on the 1.0 RTL and passes on the patched copy with full line and branch
  coverage, the pipeline ordering model checks the bit as a free input, and
  a fifth design review of the change is answered in doc/design_review.rst.
- A refused load beside an unmatched load on the same pipe, in either order
  and for a line match or a tag holder, has a directed bench case (design
  review NF-1): the refused load's own entry offers its first beat in
  `t+6` and a younger entry stays. It passes on the patched copy and fails
  on two mutants that carry the refusal a load late or drop it under a
  following load (runs/r20_nf1_directed.rst).
- The hand-off constraints stand alone: they name one register clock pin
  per clock as the reference of every port budget, and read with the
  hand-off netlist, parasitics and libraries in a fresh timer session they
  give every port item of sign-off within 0.42 ps on the ECO layout. The
  view check holds this and has a planted fault, and its failure on a
  constraint that matches nothing was seen once on a bad input (run 19, by
  hand).
- The project's own checks pass on the ECO layout, and sign-off's faults
  check plants twelve faults under them (runs 16 to 18). The 1.0
  configuration's thirteen faults pass on the 1.0 layout.
- Hold was closed at its causes in 1.0 (runs/r12_hold_closure.rst), and the
  ECO keeps it: +11.6 ps, with the registers' clock skew at 30.2 ps at SS.
- The block's own static drop is 0.63%, within the plan's 1% for the block.
- The timing models of the ECO layout agree with flat timing within 0.8 ps on
  every port group, with the reset-arc caveat that the integration notes give.
- CI runs the function checks of 1.0 and of the ECO's patched copy, the
  patched bench on the 1.0 RTL (which must fail), the flow through placement,
  equivalence of the placed netlist and the early sign-off.

Open:

- The block has no spare cells, so a change after tape-out cannot be made in
  metal alone. The 1.1 ECO changes the base layers too.
- The constraints set no clock transition limit, so the clock report judges
  none. The largest clock slew on the tree is 90 ps at SS, at the input of the
  macros' write root; the registers' clock pins see 30.2 ps at TT, within
  sign-off's 60 ps.
- The DRC deck of the sign-off runs on a sample of 51 of the die's 252
  windows; a full-die run has not been made, and the sample need not hold
  the ECO's cells.
- Timing and power through the SRAM macros rest on their typical-only view
  with a 10% derate, so those figures are estimates.
- The mutation check leaves survivors within its bars that its proofs do not
  settle: one in the default draw (the valid term of the younger staging slot
  in the youngest-line select, in 1.0 logic) and four and two in the draws
  of seeds 2 and 3 (runs/r05_mutants.rst, runs/r08_mutant_draws.rst). Each
  is argued to change no output, and the invariants that the arguments rest
  on are asserted by the RTL invariant checker, but they are not proved.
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
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the 1.0 flow stage by stage |
| `make eco-layout ECO_NAME=NAME` | a layout ECO on the routed final database: the patch set in eco/NAME/ applied to a copy of the sources, its synthesis, the cone patch and its proof, placement in fill, clock and scan hookup and incremental routing (it stops when no patch set is named) |
| `make signoff` | rebuilds 1.0 from a clean checkout to GDS and checks it against the 1.0 DEF, signs it off, applies the ECO, signs off the ECO layout and runs the project's own checks on it (`SIGNOFF_FLAGS=--record` renews the ECO's rows of runs/signoff.csv) |
| `make release` | `make signoff`, then the ECO's sign-off with the release bars |
| `make handoff`, `make check-views` | GDS, LEF, Liberty of each mode and corner, netlist, SPEF, SDC and the rules report for integration, and their check; `make eco-handoff` writes them from the ECO layout |
| `make compare-models` | the timing models against flat timing, port group by port group (`make eco-compare-models` on the ECO's views) |
| `make clock-report`, `make power-report` | clock insertion delay, skew and slew, and workload power, at SS, TT and FF (`make eco-checks` runs every project check on the ECO layout) |

## Earlier releases

Releases 1.0 and 1.1 are rebuilt from commit 05d31a1 with `make release` on
a clean clone. It rebuilds the 1.0 layout and stops unless its final DEF has
the SHA-256 of release 1.0 (bc58bf6e...639110cb), applies the 1.1 ECO to
that layout, which gives the ECO DEF of release 1.1 (SHA-256
ae8204a1...8a65f739), and signs off both. Clone it where the locked files
stand beside it, as they stand beside this checkout, because otherwise the
sign-off's `lock` check has nothing to compare.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and cycle behaviour, with the changes of release 1.1
- doc/integration.rst: the integration notes, for placing the block 128 times
- doc/design_review.rst: the review findings and the tests that cover them
- doc/ordering_models.rst: the Murphi models and what they found
- runs/: the table of runs and a record of each run that decided something
