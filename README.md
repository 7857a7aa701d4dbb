# Vanth-STB

Vanth-STB is the capability-tagged coalescing store buffer of a server core,
built as one flat ASAP7 block at 900 MHz and placed once per core. It takes
one committed store per cycle from the load-store unit, coalesces stores into
44 line entries of 64 bytes whose data lives in eight 64x64 SRAM macros,
forwards buffered bytes and capability tag status to two load pipes within
five cycles, and drains lines in age order to the L1D and their tags to the
tag cache. A separate eight-entry queue coalesces tag-only stores. An
AXI4-Lite slave on the half-rate clock holds the drain settings.

![Routed layout](runs/vanth_stb_route.png)

Release 1.0. The design is signed off and handed to chip integration: see
doc/integration.rst for placing, clocking, powering and timing the block, and
`make handoff` for its views.

## Targets and results

Figures are from the release run (run 14, runs/r14_release.rst): `make
release` on a clean checkout of commit 2238c86 rebuilt the layout, passed
`make signoff` and then the sign-off with the release bars, SIGNOFF PASS both
times. Its layout and figures equal those of run 13 on commit 7641c9a, which
recorded them in runs/signoff.csv. Later commits change documents and records
only.

| target | specification | measured |
|---|---|---|
| stores per 1,000 cycles | at least 1,000 | 1,000 |
| load lookups without retry per 1,000 cycles | at least 2,000 | 2,000 |
| lines drained per 1,000 cycles | at least 250 | 250 |
| tag lines drained per 1,000 cycles | at least 250 | 250 |
| forwarding latency | at most 5 cycles | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +81.0 ps (shift +4.71 ns) |
| hold slack, SS, TT and FF | at least 0 | +11.7 ps |
| SLVT share of instances | at most 35% | 1.4% |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% |
| scan chains | 8, within 10% | 8 of 1,362 or 1,363 flops |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% (1% the block's share) | 0.63% |
| cells | about 50,000 (ceiling 100,000) | 51,973 synthesized, 58,315 placed, 1,321 of them hold buffers |

## What is closed and what is open

Closed:

- Release 1.0: `make release` on a clean checkout of 2238c86 passed `make
  signoff` (SIGNOFF PASS, 30 checks, with every project check and every
  planted fault) and the sign-off with the release bars, with nothing open
  (run 14). Run 13 recorded the same layout's figures with `--record`.
- The project's own checks pass on that layout: the scan shift run through
  all eight chains, the four-state reset run, the design figures, the
  manufacturability rules report, the clock report, the power report at SS,
  TT and FF, and the hand-off view check. Sign-off's faults check plants
  twelve faults under all of them but the power report, and each is caught
  (runs/r09_own_check_faults.rst, runs/r13_signoff.rst).
- Hold is closed at its causes (runs/r12_hold_closure.rst): hold buffers fell
  from 11,637 to 1,321 (2.3% of placed cells) by ordering the scan chains
  by clock leaf after the tree, clocking the macros' write ports early through
  their own root buffer, repairing setup before hold with the kit's hold
  buffers, and a hold margin of 12 ps derived from the flow-to-sign-off gap.
  The registers' clock skew is 30.2, 19.3 and 15.0 ps at SS, TT and FF (51.8,
  33.8 and 25.0 before).
- The block's own static drop is 0.63%, within the plan's 1% for the block
  (runs/r11_block_drop.rst).
- The timing models agree with flat timing of the final netlist and
  parasitics within 0.8 ps on every port group, with the two caveats that the
  integration notes give (runs/r10_timing_models.rst).
- The four design reviews are recorded in doc/design_review.rst, each case
  with a bench run or a layout run that covers it.
- The outline is frozen at a die of 132.732 x 172.530 um (22,900 um2), and
  the locked limits hold it as a goal, which passes.
- CI runs the function checks (bench, coverage, mutants), the bench with the
  RTL invariant checker, the flow through placement, equivalence of the placed
  netlist, the early sign-off and the floorplan check, in about 10 minutes on
  this machine.

Open:

- The DRC deck of the sign-off runs on a sample of 51 of the die's 252
  windows; a full-die run has not been made.
- Timing and power through the SRAM macros rest on their typical-only view
  with a 10% derate, so those figures are estimates.
- The mutation check leaves survivors within its bars that its proofs do not
  settle: one in the default draw (the valid term of the younger staging slot
  in the youngest-line select) and four and two in the draws of seeds 2 and 3
  (runs/r05_mutants.rst, runs/r08_mutant_draws.rst). Each is argued to change
  no output, and the invariants that the arguments rest on are asserted by the
  RTL invariant checker in every run of tests/run_bench.sh, but they are not
  proved.
- The line rate of one every four cycles needs the L1D and tag cache to raise
  ready in the cycle valid rises; with ready one cycle late a tagged line
  takes six cycles (Vanth-STB interface, section Tag drain).
- The hand-off's mode constraints source the sign-off tool's helper for the
  port budgets, so a core flow without it must replace the helper's reference
  pin (doc/integration.rst, section Hand-off views).
- The power report has no planted fault in sign-off's faults check, because
  it reads the activity that the same sign-off run writes, which a planted
  copy does not have. It was seen to fail by hand on a sign-off figure
  changed by 20%.
- The largest clock slew on the tree is 90 ps at SS, at the input of the
  macros' write root; no limit applies to it, and the registers' clock pins
  see 30.2 ps at TT.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the tools that tools/README.rst names for synthesis, placement
and routing, simulation and equivalence. Python 3 with pytest runs the
reference model's tests.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, the sign-off function checks (bench, coverage, mutants), the bench with the RTL invariant checker, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make test` | reference model tests and the bench on the RTL in Verilator, with the RTL invariant checker |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage |
| `make signoff` | rebuilds from a clean checkout to GDS and runs the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make release` | `make signoff`, then the sign-off with the release bars on the same layout |
| `make handoff`, `make check-views` | GDS, LEF, Liberty of each mode and corner, netlist, SPEF, SDC and the rules report for integration, and their check |
| `make compare-models` | the timing models against flat timing, port group by port group |
| `make clock-report`, `make power-report` | clock insertion delay, skew and slew, and workload power, at SS, TT and FF |

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and cycle behaviour
- doc/integration.rst: the integration notes, for placing the block 128 times
- doc/design_review.rst: the review findings and the tests that cover them
- doc/ordering_models.rst: the Murphi models and what they found
- runs/: the table of runs and a record of each run that decided something
