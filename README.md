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

## Targets and results

Figures are from the whole sign-off run on the layout built from commit
8331ba0, recorded in runs/signoff.csv and runs/r04_signoff.rst. That run
gave SIGNOFF PASS.

| target | specification | measured |
|---|---|---|
| stores per 1,000 cycles | at least 1,000 | 1,000 |
| load lookups without retry per 1,000 cycles | at least 2,000 | 2,000 |
| lines drained per 1,000 cycles | at least 250 | 250 |
| tag lines drained per 1,000 cycles | at least 250 | 250 |
| forwarding latency | at most 5 cycles | 5 |
| setup slack, SS 0.63 V 100 C, OCV, func and shift | at least 0 | +84.8 ps (shift +4.72 ns) |
| hold slack, SS, TT and FF | at least 0 | +10.0 ps |
| SLVT share of instances | at most 35% | 0.8% |
| outline aspect, starting utilization | 1.3, 46% | 1.2998, 46.0% |
| scan chains | 8, within 10% | 8 of 1,362 or 1,363 flops |
| static IR drop per rail, 2.5 mW per SRAM | at most 2% | 1.12% |
| cells | about 50,000 (ceiling 100,000) | 51,973 synthesized, 68,506 placed |

## What is closed and what is open

Closed:

- The whole sign-off passes (`signoff run signoff/vanth_stb.toml`, SIGNOFF
  PASS), with the figures above.
- The project's own checks pass on the signed-off layout: the scan shift run
  through all eight chains, the four-state reset run, the design figures and
  the manufacturability rules report.
- The three design reviews are recorded in doc/design_review.rst, and each
  case has a bench run or a layout run that covers it.
- RTL freeze is declared: the outline is frozen at a die of 132.732 x
  172.530 um (22,900 um2), core 128.412 x 168.210 um, 46% starting
  utilization. Later RTL changes need a reason from a report, a review or a
  failing test.
- `make signoff` from a clean checkout (commit e702320) rebuilt the layout,
  passed the whole sign-off including the record, and passed the project's
  own checks, in about 22 minutes (runs/r06_clean_signoff.rst).
- CI runs the function checks (bench, coverage, mutants), the flow through
  placement, equivalence of the placed netlist, the early sign-off and the
  floorplan check, in about 6 minutes on this machine.

Open:

- The DRC deck of the sign-off runs on a sample of 51 of the die's 252
  windows. Three draws (the default and seeds 2 and 3) passed on the layout of
  run 4; a full-die run has not been made.
- Timing and power through the SRAM macros rest on their typical-only view
  with a 10% derate, so those figures are estimates.
- About 11,600 of the 68,506 placed cells are hold buffers, mostly on scan
  inputs and macro pins, from a flow hold margin of 15 ps. A margin of 10 ps
  saved a fifth of them but left under 1 ps of hold slack, so the margin was
  kept (runs/r07_hold_margin.rst).
- The block's own static drop of 1.12% meets the specification's 2% but not
  the plan's budget of 1% for the block.
- One mutant survives within the bars (runs/r05_mutants.rst): the valid term
  of the younger staging slot in the youngest-line select. It is thought to
  change no output, but that is not proved.
- The line rate of one every four cycles needs the L1D and tag cache to raise
  ready in the cycle valid rises; with ready one cycle late a tagged line
  takes six cycles (Vanth-STB interface, section Tag drain).

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the tools that tools/README.rst names for synthesis, placement
and routing, simulation and equivalence. Python 3 with pytest runs the
reference model's tests.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, the sign-off function checks (bench, coverage, mutants), synthesis, placement, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make test` | reference model tests and the bench on the RTL in Verilator |
| `make model` | the Murphi ordering models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage |
| `make signoff` | rebuilds from a clean checkout to GDS and runs the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for integration |

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and sizes
- doc/interface.rst: ports, registers and cycle behaviour
- doc/integration.rst: what the surrounding logic must provide
- doc/design_review.rst: the review findings and the tests that cover them
- doc/ordering_models.rst: the Murphi models and what they found
- runs/: the table of runs and a record of each run that decided something
