# Vanth-STB

Vanth-STB is the capability-tagged coalescing store buffer of a server core,
built as one flat ASAP7 block at 1.0 GHz and placed once per core. It takes
one committed store per cycle from the load-store unit, coalesces stores into
44 line entries of 64 bytes whose data lives in eight 64x64 SRAM macros,
forwards buffered bytes and capability tag status to two load pipes within
five cycles, and drains lines in age order to the L1D and their tags to the
tag cache. A separate eight-entry queue coalesces tag-only stores. An
AXI4-Lite slave on the half-rate clock holds the drain settings and two bits
that turn forwarding off, for every load (`CTRL.NO_FORWARD`) or for
capability loads only (`CTRL.NO_CAP_FORWARD`).

| routed layout of release 4.0 | ten worst setup paths at 1.0 GHz | placement density |
|---|---|---|
| ![Routed layout of release 4.0](runs/r41_route.png) | ![The ten worst setup paths of release 4.0 on its layout](runs/r41_worst_paths.png) | ![Placement density of release 4.0](runs/r41_density.png) |

Release 4.0 is the block's 1.0 GHz grade. It has release 3.0's RTL, pins,
pin order, outline and port behaviour, and is laid out again from synthesis
with `clk_core` at 1,000 ps. Sign-off's timing, clock and power checks also
pass on the same layout at 1,111 ps, so a core at 900 MHz can take 4.0 in
place of 3.0. The ports' outside delays stay as they were in ns, so the
block's own share of each port path is 111 ps shorter. The left picture is
the routed layout (run 41), the middle one draws the ten worst setup paths
(+47.3 to +70.1 ps, from a line byte mask, `dr_ready` and the drain slot
rows) over its cells and macros, and the right one gives the standard-cell area in 2 um
bins, fillers, decaps and tap cells left out. See doc/integration.rst for
placing, clocking, powering and timing the block at either grade, and the
Vanth-STB plan, section Release 4.0 at 1.0 GHz, for the slack budget and the
timing plan.

The 4.0 RTL is frozen: it is release 3.0's RTL, unchanged, because release
3.0's layout timed at 1,000 ps left no path group under zero (run 31), so no
path report called for an RTL change. A later change needs a reason from a
path report, a review or a failing test.

## Targets and results

Release 4.0 is run 41 (runs/r40_clock_classes.rst): `make release
SIGNOFF_CORES=11` on a clean clone of commit a59045d, with the locked files
beside it. It built the layout from synthesis (final DEF SHA-256
ad98f72a...7d1d, as run 40 on the checkout), wrote and checked the hand-off
views, signed it off at 1.0 GHz with `--record` (SIGNOFF PASS), ran every
project check (all passed), signed it off with the release bars (SIGNOFF
PASS) and timed it at 1,111 ps for the 900 MHz grade (SIGNOFF PARTIAL with
all eight checks that it runs passing, and the timing record at 1,111 ps
passed). This layout replaces run 38's, whose clock trunks were joined below
M5 between 25 pairs of pins. Run 43 repeated the whole `make release` on
53a9500, which adds the clock layer check as changed in run 42: the same
DEF, every step passed, and the sign-off record rows and the 900 MHz figures
came out the same. Commits after 53a9500 add records, documents and this
README only. Release 3.0's figures are those of runs 29 and 30.

| target | specification | release 3.0 (runs 29 and 30) | release 4.0 at 1.0 GHz (run 41) | release 4.0 at 900 MHz (run 41, the same layout) |
|---|---|---|---|---|
| `clk_core` period | 1,000 ps (goal); 1,111 ps for 3.0 | 1,111 ps | 1,000 ps | 1,111 ps |
| stores, load lookups, lines and tag lines per 1,000 cycles | at least 1,000, 2,000, 250, 250 | 1,000, 2,000, 250, 250 | 1,000, 2,000, 250, 250 | the same |
| forwarding latency | at most 5 cycles | 5 | 5 | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +120.4 ps (shift +4.68 ns) | +47.3 ps (shift +4.67 ns) | +158.3 ps (shift +4.67 ns) |
| hold slack, SS, TT and FF | at least 0 | +6.9, +12.4, +7.7 ps | +16.5, +12.2, +10.4 ps | the same |
| clock transition on every clock pin, every corner | at most 60 ps | 58.9 ps | 53.1 ps | 53.1 ps |
| largest clock-pin slew at SS (design figure) | at most 55 ps | 58.9 ps | 53.1 ps | 53.1 ps |
| clock trunk wiring below M5 that is not pin access (rules report) | none | 19 trunks, 3.03 um (run 40's check of 3.0's layout) | none | the same layout |
| workload power at TT (goal) | at most 50.0 mW | 44.96 mW | 47.70 mW | 45.05 mW |
| hold buffers (design figure) | at most 1,699 (3.0: 1,321) | 1,699, missed | 1,687 | the same layout |
| cell area, spares included (goal) | at most 9,274.2 um2 (3.0: 8,864.9) | 8,832.6 um2 | 8,782.6 um2 | the same layout |
| SLVT share of cells | at most 35% | 2.4% | 4.6% | the same layout |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% | 1.2998, 46.1% | the same layout |
| scan chains | 8, within 10% | 8 of 1,363 flops | 8 of 1,363 flops | the same layout |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% (1% the block's share) | 0.45% | 0.54% (3.79 mV) | not solved |
| free spares within 20.0 um of logic, off the chains | 960 | 960 (up to 18.7 um) | 960 (up to 18.6 um) | the same layout |
| cells | about 50,000 (ceiling 100,000) | 51,753 synthesized, 59,555 placed, and 960 spares | 51,291 synthesized, 59,136 placed with the 960 spares | the same layout |
| pins, pin order and outline against release 1.1 | unchanged | unchanged | unchanged | unchanged |

## What is closed and what is open

Closed:

- Release 4.0 is signed off at 1.0 GHz: run 41 (`make release`, whole, on a
  clean clone of a59045d) built it, and sign-off gave SIGNOFF PASS with
  `--record` (30 checks, faults 18 of 18) and then SIGNOFF PASS with
  `--release` (31 checks, record 23 of 23). Every project check passed on
  it: scan shift, four-state on the netlist and the layout, the rules report,
  the design figures (hold buffers 1,687 within 1,699), the clock report
  (largest slew 53.1 ps within the 55 ps target), the power report, the
  clock layers, the timing record and the layout pictures.
- The 900 MHz grade: sign-off's timing, clock and power checks pass on the
  same layout at 1,111 ps (run 41's `make grade-900`; SIGNOFF PARTIAL,
  every part passed): setup +158.3 ps, hold +10.4 ps, 45.05 mW, and the
  timing record at 1,111 ps passed.
- Clock trunk layers: a clock net that feeds a buffer, inverter or clock
  gate is a trunk, in the flow's layer assignment, the rules report and the
  clock layer check alike, and no trunk drives a clock pin (the flow stops
  at the tree step and before routing if one does; the layout has none). A
  trunk leaves M5 and M6 only for pin access: each connected piece of its
  wiring below M5 reaches one pin, rises to M5 and holds at most 0.5 um of
  wire, counting its long side where that is more (the Vanth-STB plan,
  section Floorplan). The tree step moves tree cells and gates so that each
  trunk's pins stand 1.5 um apart and the router rises to M5 between them.
  Run 41's layout has 409 trunks and 750 leaves, no trunk with clock pins
  and no trunk wiring below M5 but 3,986 pin-access wires (up to 0.279 um),
  which the rules report lists. `make clock-layers-probe` plants a trunk
  with 13 register clock pins: the flow's classes, the clock layer check and
  the rules report each fail on it, and the checks before the change passed
  it. The piece rule fails the earlier 4.0 layout (run 38) with 25 trunks
  joined below M5. Two reviews of the change (R41-1 to R41-6 and R42-1 to
  R42-4 in doc/design_review.rst) are answered there; the check as changed
  after the second (run 42) passes run 41's layout.
- Timing plan: the slack budget of release 3.0 at 1,000 ps (run 31), the
  plan in the Vanth-STB plan, section Release 4.0 at 1.0 GHz, and its design
  review (R40-1 to R40-15 in doc/design_review.rst), each finding answered
  with the run or check that covers it.
- Clock tree (R7-1, R7-3): the tree cells are sized to 42 ps at SS, right
  after the tree and again after the macro branches, and a tap's driver is
  sized before the macro gates are judged on it. The routed tree's largest
  clock-pin slew at SS is 53.1 ps (3.0: 58.9 ps), the clock report lists the
  ten largest at every corner, and `make timing-record` gives the launch and
  capture latency of the ten worst paths. Release 3.0's worst path launched
  49.6 ps after its capture register at 1,000 ps (292.1 against 242.5 ps);
  in 4.0 the load address group keeps +73.3 ps.
- Hold (R7-4): hold repair aims at 10 ps, from the gap measured on run 34,
  and 1,687 hold buffers remain (ports 803, macro 559, `clk_core` 233,
  scan 92). Every input port group keeps its setup after hold repair: store
  +107.6, load +114.4 and +115.7, `dr_ready` +62.6, `tg_ready` +83.3,
  AXI4-Lite +655.8 ps, with no hold buffer on any group's worst path.
- Macro clock gates at 1.0 GHz (run 41, final layout, the flow's
  extraction): their enables keep at least +145.0 ps of setup at SS (read
  gates) and +259.6 ps (write gates), and at least +141.7 ps of hold at FF.
- Pictures (R7-2): the routed layout, the ten worst setup paths and the
  placement density of release 4.0 are in runs/ and above.
- Hand-off: the 4.0 views with constraints at 1,000 ps, one file a mode and
  corner, the period written as a number; `make check-views`, `make
  compare-models` and `make compare-releases` against release 3.0's
  committed port table (runs/release_3_0_ports.csv, written by
  scripts/port_table.py from run 30's views) ran in run 41.
- The metal-only machinery starts from release 4.0's final DEF and checks
  its SHA-256 (ad98f72a...7d1d); it stops on run 38's earlier 4.0 layout.
  No ECO or metal-only change was made on that layout.
- CI passed with an empty HOME on a clean clone of 5dd3309, 10 passed and
  0 failed, the bench at 64 line entries and its planted fault included.
- Line entry sizes: the bench runs at 44 line entries and at 64, the
  largest allowed, where the line count needs a seventh bit (`make test` and
  CI). Each sized run must read 64 from `PARAMS`, or it fails. A line count
  one bit short at the top level reads 0 in `STATUS` with all 64 entries
  held: `make bench-64-probe` plants it and the bench at 64 fails on it (run
  `requests`), while the bench at 44 passes it, since 6 bits hold every
  count from 40 to 63 entries.
- The Vanth-STB interface gives `st_empty` during a core reset, when a
  data store that waits for a line entry takes its tag from the open tag
  entry, which cycle's `st_flush` counts, when a waiting store starts a
  drain, when `RETRIES` counts, which loads after a core reset are
  answered, and that a load retried for reason 1 has no bound. The
  reference model's tests pass with the locked model (33 passed).

Open:

- Release 3.0's layout, which rebuilds from 950ebfc, has 19 clock trunks
  joined below M5 between abutting cells (3.03 um of wire in all, up to
  0.378 um a piece), judged by the corrected checks on a rebuild of it in
  run 40. It is not laid out again; release 4.0 replaces it at both grades.
- The flow stops on a trunk that drives clock pins but has no step that
  splits one (R41-2). No tree of the block has had one.
- Laid out again with the trunk spacing, 4.0's setup slack at 1.0 GHz is
  +47.3 ps against run 38's +72.4 ps (a line byte mask into the drain beat
  gate's enable, whose data path came out about 20 ps slower); the cause
  was not traced further.
- The trunk spacing of the tree step does not last through the sizing,
  repairs and legalization after it (46 trunk pin pairs closer than 1.5 um
  in run 41's layout, R42-2); the clock layer check at the end of `make
  final` holds the rule. The fixes made after the second review of the
  change (R42-1 to R42-4) were not reviewed again.
- The bench runs at 44 and 64 line entries only; sizes 40 to 43 and 45 to
  63 are not run. Sign-off's bench, coverage and mutants checks build the
  block at its default of 44 only.
- The macro gates' enable logic reaches only the macros' clock pins, so scan
  test does not observe all of it; the project has no ATPG run (R30-7).
- The sign-off bench cannot hold the clock gate checker, because sign-off
  refuses a bench that reaches inside the design, so sign-off's mutants
  check runs without it (its survivor 8, a write enable stuck at 1, is killed
  by the checker in `make test`).
- The DRC deck of the sign-off runs on a sample of 51 of the die's 252
  windows; a full-die run has not been made.
- Timing and power through the SRAM macros rest on their typical-only view
  with a 10% derate, so those figures are estimates.
- The mutation check leaves survivors within its bars that its proofs do not
  settle (runs/r05_mutants.rst, runs/r08_mutant_draws.rst), and the draw of
  seed 5 fails the overall bar with 25 of 30 on unchanged lines (run 25); no
  test has been added for them.
- The line rate of one every four cycles needs the L1D and tag cache to raise
  ready in the cycle valid rises; with ready one cycle late a tagged line
  takes six cycles (Vanth-STB interface, section Tag drain).
- The power report has no planted fault in sign-off's faults check, because
  it reads the activity that the same sign-off run writes. It was seen to
  fail by hand (run 28).
- The spare patch mends a register at one pin with a function of at most
  four signals, and stops otherwise; the spare clock gates are unused.
- The hold buffers are within 4.0's ceiling of 1,699 but over release 1.1's
  1,321, which release 3.0 missed after three attempts; 4.0 did not aim
  below 1,699.
- Release 3.0 rebuilds from commit 950ebfc with its own `make release`.
  Run 30 made that build on 56e911e, whose files 950ebfc keeps but for
  records and this README, and it was not made again on 950ebfc. `signoff
  lock` passes on a clean clone of 950ebfc with the locked files beside it.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the tools that tools/README.rst names for synthesis, placement
and routing, simulation and equivalence. Python 3 with pytest runs the
reference model's tests.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, the sign-off function checks (lock, design, bench, coverage, mutants), the bench with the RTL invariant and clock gate checkers, the bench at 64 line entries and its planted fault, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make test` | reference model tests and every run of the bench in Verilator with the RTL invariant and clock gate checkers, at 44 line entries and at 64 (`make bench-64`) |
| `make bench-64`, `make bench-64-probe` | every run of the bench at `LINE_ENTRIES` = 64, the largest allowed, built from a copy of the top-level RTL file with that default; and a top-level line count one bit short planted in a copy, on which the bench at 64 must fail |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, with the spare cells placed before global placement |
| `make eco-layout ECO_NAME=NAME` | a metal-only change on the routed 4.0 layout (it stops unless the layout has 4.0's SHA-256, or when no patch set is named): the patch set in eco/NAME/ applied to a copy of the sources, its synthesis, the spare patch and its proof, the change routed on M2 and M3, extraction, GDS and the picture of the change |
| `make eco-test ECO_NAME=NAME`, `make eco-bench-on-base ECO_NAME=NAME` | the patched model tests and bench, and the patched bench on the released RTL, where it must fail |
| `make signoff` | release 4.0: rebuilds the layout from a clean checkout to GDS, writes the hand-off views, signs it off and runs every project check on it (`SIGNOFF_FLAGS=--record` renews its rows of runs/signoff.csv) |
| `make release` | release 4.0: rebuilds the layout from a clean checkout, writes and checks the hand-off views (check-views, compare-models, compare-releases), signs it off with `--record`, runs every project check on it, then the sign-off with the release bars, and `make grade-900` |
| `make grade-900` | sign-off's timing, clock and power checks on the built layout at 1,111 ps, the 900 MHz grade, and its timing record |
| `make timing-record` | setup by path group, the ten worst paths with their clock latencies, endpoints near zero, each input group's setup, hold at every corner and register skew, on sign-off's layout at the period of `VANTH_CORE_PERIOD_PS` (1000 by default) |
| `make layout-images` | the ten worst setup paths drawn on the final layout, and its placement density |
| `make branch-image` | the picture of the macro clock gates and their branches on the final layout |
| `make handoff`, `make check-views` | GDS, LEF, Liberty and SDC of each mode and corner, netlist, SPEF, the spare map and the rules report for integration, and their check |
| `make compare-models`, `make compare-releases` | the timing models against flat timing, port group by port group, and port by port against release 3.0's port table (runs/release_3_0_ports.csv), or against another release's table or views with `OTHER_VIEWS=FILE_OR_DIR` |
| `make port-table` | the port table of the hand-off views, each port's timing arcs by mode and corner at the comparison's slew and load |
| `make check-clock-layers`, `make rules-report`, `make clock-layers-probe` | the clock layer check of the final layout (also the last step of `make final`), the rules report (clock-trunk layers with every pin-access wire listed, reserved M7 stripes, padding), and the planted trunk with clock pins on which the flow's classes and both checks must fail |
| `make clock-report`, `make power-report`, `make design-figures` | clock insertion delay, skew and slew against the limit and the 55 ps target, the ten largest clock-pin slews, workload power with each macro clock pin and clock gate, and the outline, hold buffer, spare, chain and pin figures; `make checks-all` runs every project check |

## Earlier releases

Release 3.0 is rebuilt from commit 950ebfc with `make release` on a clean
clone, with `clk_core` at 900 MHz (run 30 made it on 56e911e; the open
list says what was not run again).

Release 2.1 is rebuilt from commit a000906 with `make release` on a clean
clone: it rebuilds release 2.0, checks its DEF against 2.0's SHA-256, makes
the change in metal and signs 2.1 off. Release 2.0 is rebuilt from commit
a5cbdca with `make release`. The locked files now hold release 2.1's bench
and reference model, so beside them the `lock` check of both commits fails
(on the 2.0 bench and model), and in a folder with no locked files beside it
the check is not applicable.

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
