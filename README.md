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
capability loads only (`CTRL.NO_CAP_FORWARD`, from release 2.1).

![Release 2.1: the used spares in red and the new wiring by layer](runs/r26_eco_change.png)

Release 2.1. It is release 2.0 with `CTRL.NO_CAP_FORWARD` made in metal
alone: 12 of 2.0's 960 spare cells take the new bit and its logic, 29 nets
are rerouted on M2 and M3, and M1, V1, M2, V2 and M3 are the only layers
that change (five masks). No cell was added, removed, moved or resized, so
release 2.1 replaces 2.0 (and 1.1) at integration without moving a pin. The
RTL change is a patch set in eco/no_cap_forward/, applied to a copy of the
sources, and rtl/ stays release 2.0's. See doc/integration.rst for placing,
clocking, powering and timing the block, and the Vanth-STB plan, section
Metal-only changes, for how a change is made on the spares. The picture
shows the used spares and the new wiring.

## Targets and results

Release 2.1 is run 27 (runs/r27_release.rst): `make release` on a clean
clone of commit 9ceaf82 rebuilt release 2.0's layout and checked its
DEF against 2.0's SHA-256, made the change in metal, wrote the hand-off
views, signed release 2.1 off with `--record`, ran every project check on
it and passed the sign-off with the release bars. Run 26
(runs/r26_release_2_1.rst) made the same layout in the working checkout and
recorded its figures. Later commits add run records and this README only.
Release 2.0's figures are from runs 23 and 24 (commit a5cbdca), which `make
signoff` still rebuilds and signs off.

| target | specification | release 2.0 (runs 23 and 24) | release 2.1 (runs 26 and 27) |
|---|---|---|---|
| stores per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| load lookups without retry per 1,000 cycles | at least 2,000 | 2,000 | 2,000 |
| lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| tag lines drained per 1,000 cycles | at least 250 | 250 | 250 |
| forwarding latency | at most 5 cycles | 5 | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +94.1 ps (shift +4.69 ns) | +94.1 ps (shift +4.69 ns); through the change +671.3 ps |
| hold slack, SS, TT and FF | at least 0 | +6.7 ps | +6.6 ps; through the change +20.3 ps |
| clock transition on every clock pin, SS | at most 60 ps | 54.4 ps | 50.7 ps (the change's extraction); the new flop 21.6 ps |
| SLVT share of instances | at most 35% | 1.5% | 1.5% |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% | unchanged |
| scan chains | 8, within 10% | 8 of 1,362 or 1,363 flops | 8 of 1,362 to 1,364 flops |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% (1% the block's share) | 0.63% | 0.63% |
| workload power at TT | estimate | 71.40 mW | 71.41 mW |
| cells | about 50,000 (ceiling 100,000) | 52,008 synthesized, 59,402 placed and 960 spares | the same cells; 12 spares used, 948 free |
| cells added, removed, resized, moved by the change | 0 each (goals) | | 0, 0, 0, 0 |
| layers changed by the change | fewest that route it | | M1, V1, M2, V2, M3 (5 masks); V0, V3 to V9, M4 to M9, Pad unchanged |
| pins, pin order and outline against release 1.1 | unchanged | unchanged | unchanged |

## What is closed and what is open

Closed:

- Release 2.1: `make release` on a clean clone of 9ceaf82, with the
  locked files beside it, passed (run 27). The rebuilt 2.0 DEF had 2.0's
  SHA-256 (181b71df...58441e6b). The sign-off of 2.1 with `--record` gave
  SIGNOFF PASS (lock and 18 of 18 planted faults passing, frozen holding
  the base layers, placement, clock tree, pins, pin order, outline and every
  layer but M1 to M3 to 2.0's), every project check passed on the 2.1
  layout, and the sign-off with the release bars gave SIGNOFF PASS with
  nothing open (31 checks, record 23 of 23). It took 2 h 24 min on 12
  cores. CI passed on a clean clone of the same commit in 19 minutes.
- `CTRL.NO_CAP_FORWARD` (patch set eco/no_cap_forward/: RTL, reference
  model, bench, design description). The bench's run `no_cap_forward`
  covers capability and plain loads under the bit, the bit with and without
  `NO_FORWARD`, writes at the lookup edge, `rst_cfg_n`, read back and
  strobes, and fails on 2.0's RTL. Coverage on the patched RTL is 332 of 332
  lines and 149 of 149 branches, and the mutants on the changed lines are
  caught (run 25).
- The metal-only change: `make eco-layout ECO_NAME=no_cap_forward` finds
  the pins that take the new functions, maps them onto the spare masters,
  takes each spare within the specification's 20.0 um (13.7 um at most),
  proves the patched layout against the patched netlist, and routes the
  change on M2 and M3 with every other wire held. Sign-off's equiv and rtl
  prove the result. The new flop is on the `CTRL` register's gated clock
  leaf and in its scan chain, and hold is met without a delay spare or a
  longer route.
- The spare map and the design figures take the change's use list: the map
  gives each spare as free or used with its nets, the figures count the free
  spares by kind and measure their distance, and a spare on a net that the
  list does not name still fails. The scan shift requires the used spare
  flop on a chain.
- The timing models carry the 60 ps clock transition limit on `clk_core`
  and `clk_cfg`, and `make check-views` judges it, with a planted fault
  (design review R5-2).
- The design review of the change is answered in doc/design_review.rst
  (R21-1 to R21-14).
- The cause of release 2.0's extra hold buffers and wider skew is traced
  (runs/r25_hold_skew_trace.rst, design review R5-1): 206 more buffers sit on
  the macro write pins, whose clock lead fell from 70 to 42 ps with the
  column-buffer branch, and 715 more on `clk_core` paths whose capture gates
  the 2.0 tree left 6 to 12 ps late. The FF register skew widened from 15.1
  to 26.0 ps, half from the clock settings and half from the new placement,
  not from the spares.
- `make handoff`, `make check-views`, `make compare-models` and `make
  compare-releases` against 2.0's views ran on 2.1 (run 26): 14 views pass,
  every port group is within 1.0 ps of flat timing but the reset arcs
  (+226.3 ps), and the port figures move by at most 1.3 ps from 2.0's.
- CI runs the function checks, the bench with the RTL invariant checker,
  synthesis, placement with the spares, the floorplan check, equivalence of
  the placed netlist and the early sign-off.

Open:

- R5-1's fix needs base layers and waits for the next base release: an
  earlier tap for the macro write root within the 60 ps limit (about 200
  hold buffers), and a tree that keeps short-path gate pairs together
  (trial layouts suggest up to about 1,100 fewer).
- The DRC deck of the sign-off runs on a sample of 51 of the die's 252
  windows; a full-die run has not been made.
- Timing and power through the SRAM macros rest on their typical-only view
  with a 10% derate, so those figures are estimates.
- The mutation check leaves survivors within its bars that its proofs do not
  settle: one in the default draw and four and two in the draws of seeds 2
  and 3 (runs/r05_mutants.rst, runs/r08_mutant_draws.rst), argued to change
  no output and asserted by the RTL invariant checker, but not proved. The
  draw of seed 5 fails the overall bar with 25 of 30, on unchanged lines of
  the load pipe, bank arbiter and tag queue, on 2.0's bench as on 2.1's
  (run 25); no test has been added for them.
- The line rate of one every four cycles needs the L1D and tag cache to raise
  ready in the cycle valid rises; with ready one cycle late a tagged line
  takes six cycles (Vanth-STB interface, section Tag drain).
- The power report has no planted fault in sign-off's faults check, because
  it reads the activity that the same sign-off run writes, which a planted
  copy does not have. It was seen to fail by hand on a sign-off figure
  changed by 20%.
- After the change the nearest free spare of some kinds lies up to 30.5 um
  from logic at the south edge, where the change took the inverters, NAND2,
  AO21 and AO22 of clusters 03_00 and 04_00. The design figures report this
  distance but do not hold it to 20.0 um, so a next change there may not
  fit.
- The spare patch mends a register at one pin with a function of at most
  four signals, and stops otherwise. A change that needs a wider function
  or a new enable has not been tried, and the spare clock gates are still
  unused.
- The project checks on 2.1 read the route step's extraction, not the
  flow's, so their clock and power figures differ a little from 2.0's for
  that reason alone (largest clock slew 50.7 against 54.4 ps).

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
| `make eco-layout ECO_NAME=NAME` | a metal-only change on the routed 2.0 layout (it stops unless the layout has 2.0's SHA-256, or when no patch set is named): the patch set in eco/NAME/ applied to a copy of the sources, its synthesis, the spare patch and its proof, the change routed on M2 and M3, extraction, GDS and the picture of the change |
| `make eco-test ECO_NAME=NAME`, `make eco-bench-on-base ECO_NAME=NAME` | the patched model tests and bench, and the patched bench on 2.0's RTL, where it must fail |
| `make eco-handoff`, `make eco-checks`, `make eco-check-views`, `make eco-compare-releases OTHER_VIEWS=DIR` | the hand-off and every project check on the 2.1 layout, with its use list |
| `make signoff` | release 2.0: rebuilds the layout from a clean checkout to GDS, writes the hand-off views, signs it off and runs every project check on it (`SIGNOFF_FLAGS=--record` renews its rows of runs/signoff.csv) |
| `make release` | release 2.1: rebuilds 2.0 from a clean checkout and stops unless its DEF is 2.0's, makes the change, writes the hand-off views, signs 2.1 off with `--record`, runs every project check on it, then the sign-off with the release bars |
| `make handoff`, `make check-views` | GDS, LEF, Liberty of each mode and corner, netlist, SPEF, SDC, the spare map and the rules report for integration, and their check |
| `make compare-models`, `make compare-releases` | the timing models against flat timing, port group by port group, and port by port against release 2.1's port table (runs/release_2_1_ports.csv), or against another release's views with `OTHER_VIEWS=DIR` |
| `make port-table` | the port table of the hand-off views, each port's timing arcs by mode and corner at the comparison's slew and load |
| `make clock-report`, `make power-report`, `make design-figures` | clock insertion delay, skew and slew against the limit, workload power with each macro clock pin and clock gate, and the outline, hold buffer, spare, chain and pin figures; `make checks-all` runs every project check |

## Earlier releases

Release 2.0 is rebuilt and signed off by `make signoff` at this commit, or
with `make release` at commit a5cbdca.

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
