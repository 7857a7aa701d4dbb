# Vanth-STB

Vanth-STB is the capability-tagged coalescing store buffer of a server core,
built as one flat ASAP7 block at 900 MHz and placed once per core. It takes
one committed store per cycle from the load-store unit, coalesces stores into
44 line entries of 64 bytes whose data lives in eight 64x64 SRAM macros,
forwards buffered bytes and capability tag status to two load pipes within
five cycles, and drains lines in age order to the L1D and their tags to the
tag cache. A separate eight-entry queue coalesces tag-only stores. An
AXI4-Lite slave on the half-rate clock holds the drain settings and two bits
that turn forwarding off, for every load (`CTRL.NO_FORWARD`) or for
capability loads only (`CTRL.NO_CAP_FORWARD`).

![Release 3.0: the eight macro clock gates and their branches](runs/r29_macro_branches.png)

Release 3.0. It is a new base layout with release 2.1's function, the
`CTRL.NO_CAP_FORWARD` bit included, in its RTL, and it drops in where 1.1,
2.0 and 2.1 stand (same die, pins, pin order and supply pins). Each SRAM
bank's read clock and write clock now pass through a clock gate of their own,
so the macros' clock pins toggle only in cycles that may read or write them,
and the workload power falls from 71.41 to 44.96 mW. The clock tree was built
again with the gated macro branches and with the capture gates of the
short-path pairs moved onto their launch gates' branches, which took the hold
buffers from 2,277 to 1,699. The picture shows the gates (dark blue read,
dark red write) and their branches. See doc/integration.rst for placing,
clocking, powering and timing the block, and the Vanth-STB plan, sections
Macro clock gates and Clocks and resets, for the design.

## Targets and results

Release 3.0 is run 30 (runs/r30_release.rst): `make release
SIGNOFF_CORES=11` on a clean clone of commit 56e911e, with the locked files
beside it. It rebuilt the layout of runs 28 and 29 byte for byte (final DEF
SHA-256 62aae592...66bbd9b65), wrote and checked the hand-off views, signed
it off with `--record` (SIGNOFF PASS, 30 checks, rows equal to the committed
runs/signoff.csv), ran every project check and then the release bars
(SIGNOFF PASS, 31 checks, record 23 of 23), in 1 h 57 min. Later commits
add records, documents and this README only. The layout, and so every figure
below, is that of run 29, which was made from commit 889ea56; 56e911e
changes only how the hand-off constraints are written. Release 2.1's figures are those of runs 26 and 27.

| target | specification | release 2.1 (runs 26 and 27) | release 3.0 (runs 29 and 30) |
|---|---|---|---|
| stores per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| load lookups without retry per 1,000 cycles | at least 2,000 | 2,000 | 2,000 |
| lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| tag lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| forwarding latency | at most 5 cycles | 5 | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +94.1 ps (shift +4.69 ns) | +120.4 ps (shift +4.68 ns) |
| hold slack, SS, TT and FF | at least 0 | +6.6 ps | +6.9 ps (TT +12.4, FF +7.7) |
| clock transition on every clock pin, SS | at most 60 ps | 50.7 ps | 58.9 ps; macro gates 29.5 ps, macro clock pins 23.0 ps (run 28) |
| workload power at TT (goal) | at most 50.0 mW | 71.41 mW | 44.96 mW |
| hold buffers (design figure) | at most 1,321 | 2,277 | 1,699, missed |
| cell area, spares included (goal) | at most 8,864.9 um2 | 8,864.9 um2 | 8,832.6 um2 |
| SLVT share of cells | at most 35% | 1.5% | 2.4% |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% | 1.2998, 46.0% |
| scan chains | 8, within 10% | 8 of 1,362 to 1,364 flops | 8 of 1,363 flops |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% (1% the block's share) | 0.63% | 0.45% |
| free spares within 20.0 um of logic, off the chains | 960 | 948 (up to 30.5 um) | 960 (up to 18.7 um) |
| cells | about 50,000 (ceiling 100,000) | 52,008 synthesized, 59,402 placed | 51,753 synthesized, 59,555 placed, and 960 spares |
| pins, pin order and outline against release 1.1 | unchanged | unchanged | unchanged |

## What is closed and what is open

Closed:

- Release 3.0 is signed off: run 30 rebuilt it from a clean checkout of
  56e911e, and sign-off gave SIGNOFF PASS with `--record` (30 checks: lock,
  design, bench, coverage, mutants, gate simulation, equivalence, RTL,
  structure, crossings, frozen pins, pin order and outline, placement,
  macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
  slack at every corner in both modes, clocks, electrical, SDC, constrained,
  exceptions, the goals of power and cell area, and faults, 18 of 18) and
  then SIGNOFF PASS with `--release` (31 checks, record 23 of 23). Every
  project check passed on it: scan shift (eight chains of 1,363), four-state
  on the netlist and the layout, the rules report, the design figures (the
  hold buffers read OPEN, listed), the clock report, the power report and
  the clock layers.
- Macro clock gates: one gate a bank and port in `stb_sram_bank`, the write
  gate opened by `write_valid`, the read gate by `bank_read_clock` from
  match-stage and drain-slot registers. Their enables keep +249.6 ps of
  setup at SS at global route and at least +147 ps of hold at FF (runs 28
  and 29). In the workload the read clocks run in 37.9 to 42.2% of cycles
  and the write clocks in 25.0% (run 28's checker, workload window).
- The bench checker tb/stb_clock_gate_checks.sv asserts both ways that no
  macro is read or written without its clock edge and that no clock runs in
  a cycle the specification calls idle, in every bench run of `make test`
  and CI. Each assertion was seen to fail on a damaged copy, and 36 enable
  mutants are killed or argued (32 killed, 4 argued) (run 28).
- `CTRL.NO_CAP_FORWARD` is in rtl/, the reference model tests and the bench
  runs; its patch set is retired and `lock` passes.
- Hold-buffer recovery: the capture gates of the short-path pairs hang on
  their launch gates' branches, the tree builder picks its own root buffer,
  hold is repaired once after global routing, and the flow reports the hold
  classes at the tree step and after global routing (run 28).
- Hand-off: the constraints are written one file a mode and corner, each
  with its corner's reference registers, as sign-off picks them, and `make
  check-views` passes: every port item within 0.05 ps of sign-off (run 30;
  the single file a mode of run 29 was 1.20 ps away). `make compare-models`
  (every port group within 0.8 ps of flat timing but the reset arcs, +237.8
  ps as documented) and `make compare-releases` against release 2.1's
  committed port table ran in run 30.
- Power: sign-off gives 44.96 mW at TT (goal at most 50.0 mW), and the power
  report gives the sixteen macro clock pins 12.51 mW (38.74 mW in 2.1), each
  with its gate and enable duty (0.375 to 0.417 read, 0.249 to 0.250 write),
  and the eight macro gates 0.011 mW (run 29). For 128 blocks that is 5.76 W
  in place of 9.14 W.
- The design review of the 3.0 plan is answered in doc/design_review.rst
  (R30-1 to R30-13).
- CI passed on a clean clone of 56e911e with an empty HOME in 22 minutes
  (8 passed, 0 failed).

Open:

- Hold buffers: 1,699 against the target of 1,321, after three attempts
  (1,948, 1,699 and 2,183, run 28). The input ports (757) and the macro
  write pins (235, with a write lead of 48.4 ps at FF against the 50 ps
  aimed at) hold it. The item is on the pending list (tb/pending), and the
  design figures read it as OPEN.
- The sign-off bench cannot hold the clock gate checker, because sign-off
  refuses a bench that reaches inside the design, so sign-off's mutants
  check runs without it (its survivor 8, a write enable stuck at 1, is killed
  by the checker in `make test`).
- The macro gates' enable logic reaches only the macros' clock pins, so scan
  test does not observe all of it; the project has no ATPG run (R30-7).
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

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the tools that tools/README.rst names for synthesis, placement
and routing, simulation and equivalence. Python 3 with pytest runs the
reference model's tests.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, the sign-off function checks (lock, design, bench, coverage, mutants), the bench with the RTL invariant and clock gate checkers, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make test` | reference model tests and every run of the bench in Verilator with the RTL invariant and clock gate checkers |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, with the spare cells placed before global placement |
| `make eco-layout ECO_NAME=NAME` | a metal-only change on the routed 3.0 layout (it stops unless the layout has 3.0's SHA-256, or when no patch set is named): the patch set in eco/NAME/ applied to a copy of the sources, its synthesis, the spare patch and its proof, the change routed on M2 and M3, extraction, GDS and the picture of the change |
| `make eco-test ECO_NAME=NAME`, `make eco-bench-on-base ECO_NAME=NAME` | the patched model tests and bench, and the patched bench on the released RTL, where it must fail |
| `make signoff` | release 3.0: rebuilds the layout from a clean checkout to GDS, writes the hand-off views, signs it off and runs every project check on it (`SIGNOFF_FLAGS=--record` renews its rows of runs/signoff.csv) |
| `make release` | release 3.0: rebuilds the layout from a clean checkout, writes and checks the hand-off views (check-views, compare-models, compare-releases), signs it off with `--record`, runs every project check on it, then the sign-off with the release bars |
| `make branch-image` | the picture of the macro clock gates and their branches on the final layout |
| `make handoff`, `make check-views` | GDS, LEF, Liberty and SDC of each mode and corner, netlist, SPEF, the spare map and the rules report for integration, and their check |
| `make compare-models`, `make compare-releases` | the timing models against flat timing, port group by port group, and port by port against release 2.1's port table (runs/release_2_1_ports.csv), or against another release's views with `OTHER_VIEWS=DIR` |
| `make port-table` | the port table of the hand-off views, each port's timing arcs by mode and corner at the comparison's slew and load |
| `make clock-report`, `make power-report`, `make design-figures` | clock insertion delay, skew and slew against the limit, workload power with each macro clock pin and clock gate, and the outline, hold buffer, spare, chain and pin figures; `make checks-all` runs every project check |

## Earlier releases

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
