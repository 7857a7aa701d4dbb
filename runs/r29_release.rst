Run 29: release 3.0 from a clean checkout
=========================================

``make release SIGNOFF_CORES=10`` ran on a clean clone of commit 889ea56,
with the locked files beside it. It rebuilt release 3.0's layout from
synthesis, wrote and checked the hand-off views, signed the layout off with
``--record`` and ran every project check on it. It ended with ``release:
FAIL`` after 98 minutes, before the release bars, because the hand-off port
check failed and, through it, sign-off's faults check. Everything else
passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout
     - final DEF SHA-256 62aae592...66bbd9b65, equal to run 28's; 51,761
       cells from synthesis, 1,699 hold buffers (8 at the tree step, 1,691
       after global routing)
   * - ``make handoff``
     - 14 views written and passed by the view check
   * - ``make check-views``
     - FAIL: four port items differ from sign-off by 1.14 to 1.20 ps, over
       the check's 1.0 ps (below)
   * - ``make compare-models``
     - every port group within 0.8 ps of flat timing, except the reset
       arcs (+237.8 ps, the synchronizer's clock latency that the models
       credit, as documented for 2.0)
   * - ``make compare-releases``
     - 44,112 port values against release 2.1's committed table, 33,696
       moved by more than 1 ps, the largest -159.0 ps (``tg_tags[26]``
       clock to output at SS); judged nothing, as designed
   * - ``signoff run ... --record``
     - SIGNOFF FAIL: 29 of 30 checks pass, goals 8 of 8 (power and cell
       area); faults 14 of 18 pass and 4 error, because their command
       ``make check-views`` fails on the clean copy
   * - project checks
     - all pass: scan shift (8 chains of 1,363), four-state on netlist and
       layout, rules report, design figures (0 of 41 missed, hold buffers
       OPEN as listed), clock report, power report, clock layers
   * - ``signoff run ... --release``
     - not run

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL vanth_stb (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
   OPEN  hold buffers: 1,699 (109.8 um2; 1278 HB1xp67, 179 HB2xp67, 171 HB3xp67, 69 HB4xp67, 1 BUFx2, 1 BUFx4) (target at most 1,321)
   power report: TT 44.88 mW against sign-off's 44.96 mW (-0.18%)
   power report: 16 macro clock pins take 12.51 mW at TT, 8 gates among their sources; the macros' internal power is 12.61 mW
   release: FAIL, see build/signoff/vanth_stb and the check logs above

Release 2.1 against 3.0
-----------------------

Release 2.1's figures come from run 27's sign-off, 3.0's from this run's
unless the row names run 28.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - workload power at TT
     - 71.41 mW
     - 44.96 mW (goal at most 50.0)
   * - macros, clock, sequential, combinational, leakage
     - 60.06, 2.31, 3.76, 5.28, 1.13 mW
     - 33.83, 2.12, 3.76, 5.25, 1.14 mW
   * - sixteen macro clock pins at TT
     - 38.74 mW (run 28's report on run 27)
     - 12.51 mW
   * - read clock duty, banks 0 to 3; write clock duty
     - 1.0; 1.0
     - 0.378, 0.417, 0.375, 0.414; 0.249 to 0.250
   * - eight macro clock gates' own power at TT
     - none
     - 0.011 mW
   * - hold buffers: tree step, after global routing, final
     - 1,009, 2,277, 2,277
     - 8, 1,699, 1,699 (target at most 1,321)
   * - hold buffers by class: ports, scan, macro, ``clk_core``, between
     - 702, 114, 214, 1,247, 0 (run 25)
     - 757, 94, 235, 605, 8
   * - register skew of ``clk_core``, TT and FF
     - 26.7, 26.0 ps
     - 25.9, 23.2 ps (run 28)
   * - setup slack at SS, func and shift
     - +94.1 ps, +4.69 ns
     - +120.4 ps, +4.68 ns
   * - hold slack at SS, TT and FF
     - +10.2, +6.6, +8.0 ps
     - +6.9, +12.4, +7.7 ps
   * - worst setup to a macro gate's enable at SS, global route
     - none
     - +249.6 ps (read), +461.6 ps (write)
   * - clock slew at SS: largest pin, macro gates, macro clock pins
     - 50.7 ps, none, not recorded
     - 58.9 ps, 29.5 ps, 23.0 ps (run 28); 31.4 and 24.2 ps at global route
   * - write lead at FF
     - 41.6 ps
     - 48.4 ps (run 28)
   * - scan chains; SLVT share
     - 1,362 to 1,364; 1.5%
     - 1,363; 2.4%
   * - static drop
     - 0.63%
     - 0.45% (3.15 mV)
   * - cell area, spares included
     - 8,864.9 um2
     - 8,832.6 um2 (goal at most 8,864.9)
   * - free spares, farthest from logic
     - 948, 30.5 um
     - 960, 18.7 um
   * - wire length
     - 517,825 um
     - 518,097 um

The power report gives each macro's clock pins with their gate and enable
duty, in the workload run of sign-off's activity:

.. code-block:: text

   macro                    pin   clocked by                                  enable duty  clock MHz  activity  power mW
   g_bank[0].u_bank.u_high  wclk  g_bank[0].u_bank.u_write_clock_gate.u_cell  0.250        224.8      user      0.605*
   g_bank[0].u_bank.u_high  rclk  g_bank[0].u_bank.u_read_clock_gate.u_cell   0.378        340.4      user      0.916*
   g_bank[1].u_bank.u_high  rclk  g_bank[1].u_bank.u_read_clock_gate.u_cell   0.417        375.8      user      1.011*
   g_bank[3].u_bank.u_low   rclk  g_bank[3].u_bank.u_read_clock_gate.u_cell   0.414        372.8      user      1.003*
   (12 more rows; build/reports/power_report.txt)

.. image:: r29_macro_branches.png
   :alt: Release 3.0 with the eight macro clock gates and their branches

``make branch-image`` drew the picture from this run's final DEF: the read
gates in dark blue behind the read root on ``clknet_leaf_0_clk_core``, the
write gates in dark red beside the driver of ``clknet_1_0__f_clk_core``, and
each branch's buffers and routed wire to its bank's two clock pins.

The hand-off port check
-----------------------

``make check-views`` times the hand-off views with the hand-off constraints
in fresh timer sessions and holds every port item of sign-off to 1.0 ps:

.. code-block:: text

   ports:   recovery/func/SS         rst_core_n       sign-off    328.23  hand-off    329.37  difference +1.14
   ports:   output_setup/func/SS     dr_data[91]      sign-off    222.96  hand-off    221.81  difference -1.15
   ports:   recovery/shift/SS        rst_core_n       sign-off   5661.60  hand-off   5662.78  difference +1.18
   ports:   output_setup/shift/SS    tg_tags[62]      sign-off   5540.50  hand-off   5539.30  difference -1.20
   ports:   output_hold/func/FF      scan_out[4]      sign-off     35.24  hand-off     35.00  difference -0.24

Release 2.1 differed by 0.36 ps at SS. Sign-off counts each corner's port
budgets from the register nearest that corner's mean latency
(``u_store.g_bank[3].bank_mask[2]`` at SS, ``u_store.g_bank[2].bank_data[112]``
at TT, ``u_drain.g_slot[0].g_granule[1].data[1]`` at FF), while the hand-off
constraints name one register for every corner, the one nearest the mean at
all three (``u_lines.g_entry[27].byte_mask[3]``, within 0.11 ps of the mean
at each). Two probes on this run's layout, with the script changes not kept:

- Writing the register's offsets into the header showed them at -0.11,
  +0.09 and -0.05 ps, so the difference is not the register's latency but
  its derated clock path, which leaves the trunk at another point than the
  paths it is compared with.
- Naming sign-off's SS register in the hand-off constraints made every SS
  item equal to sign-off's (0.00 to 0.05 ps), and moved the FF output hold
  item to -1.15 ps, since that register lies 1.40 ps from the FF mean.

One register serving all corners therefore cannot meet the 1.0 ps bar on
this tree. The fix, either constraints written for each corner or a bar
derived from the reference registers' derated paths, was not made, and the
check stays failing. The four planted faults that use ``make check-views`` as
their command (``lef_pin_dropped``, ``model_clock_limit_dropped``,
``handoff_sdc_reference_dropped``, ``lef_supply_strap_moved``) error on the
clean copy, so sign-off's faults check fails with them.

Not run
-------

The sign-off with the release bars, since ``make release`` stops on a failed
check. The full-die DRC (the deck samples 51 of 252 windows). The metal-only
machinery was not run on the new layout beyond ``make eco-start``, which
passes on this run's DEF and fails on release 2.1's. CI (``.ci/run``, empty
HOME, ``CI_CORES=3``) passed on a clean clone of 889ea56 in 19 minutes.
