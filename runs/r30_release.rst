Run 30: release 3.0 signed off from a clean checkout
====================================================

``make release SIGNOFF_CORES=11`` ran on a clean clone of commit 56e911e,
with the locked files beside it, from 19:11 to 21:08 (1 h 57 min). It
rebuilt release 3.0's layout from synthesis, wrote and checked the hand-off
views, signed the layout off with ``--record``, ran every project check on
it and then the sign-off with the release bars, and ended with ``release:
passed``.

Commit 56e911e differs from run 29's 889ea56 only in how the hand-off
constraints are written and read: one file a mode and corner, each written in
a timer session with that corner alone loaded, in place of one file a mode
written with all three corners loaded. The RTL, constraints, flow and
sign-off limits are those of run 29.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout
     - final DEF SHA-256 62aae592...66bbd9b65, equal to runs 28 and 29;
       51,761 cells from synthesis, 1,699 hold buffers (8 at the tree step,
       1,691 after global routing)
   * - ``make handoff``
     - 18 views written (GDS, LEF, netlist, SPEF, rules report, spare map,
       six timing models and six constraint files) and passed by the view
       check
   * - ``make check-views``
     - PASS: 18 views; the six port items of the hand-off's own sign-off
       slack run within 0.05 ps (below)
   * - ``make compare-models``
     - every port group within 0.8 ps of flat timing, except the reset
       arcs (+237.8 ps, the synchronizer's clock latency that the models
       credit, as documented for 2.0)
   * - ``make compare-releases``
     - 432 figures of six models a release against release 2.1's committed
       port table; 33,696 port values moved by more than 1 ps, the largest
       -159.0 ps (``tg_tags[26]`` clock to output at SS); judged nothing, as
       designed
   * - ``signoff run ... --record``
     - SIGNOFF PASS: 30 checks, goals 8 of 8 (power and cell area), faults
       18 of 18; the rows written equal the committed runs/signoff.csv
   * - project checks
     - all pass: scan shift (8 chains of 1,363), four-state on netlist and
       layout, rules report, design figures (0 of 41 missed, hold buffers
       OPEN as listed), clock report, power report, clock layers
   * - ``signoff run ... --release``
     - SIGNOFF PASS: 31 checks, record 23 of 23, faults 18 of 18

.. code-block:: text

   PASS  faults       18 of 18 items passed, 554 s
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: antenna, rebuilt, levels, record
   OPEN  hold buffers: 1,699 (109.8 um2; 1278 HB1xp67, 179 HB2xp67, 171 HB3xp67, 69 HB4xp67, 1 BUFx2, 1 BUFx4) (target at most 1,321)
   figures: 0 of 41 targets missed, 1 more missed and listed as pending
   power report: TT 44.88 mW against sign-off's 44.96 mW (-0.18%)
   release: sign-off run with the release bars on 11 cores
   PASS  faults       18 of 18 items passed, 488 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... cell_area_um2=8832.6 wire_length_um=5.181e+05 power_mw=44.963 period_ns=1.111 setup_slack_ns=0.12039 hold_slack_ns=0.006854 ...
   SIGNOFF PASS vanth_stb: 31 passed; not applicable: antenna, rebuilt, levels
   release: passed

Every figure of the sign-off equals run 29's (the same DEF): power 44.96 mW,
cell area 8,832.6 um2, setup +120.4 ps at SS (shift +4.68 ns), hold +6.9 ps
at SS (TT +12.4, FF +7.7), drop 0.45%, wire 518,097 um. Run 29's record
(runs/r29_release.rst) gives the release 2.1 against 3.0 table and the power
report's macro rows; they stand for this run too.

The hand-off constraints by corner
----------------------------------

Run 29 found the hand-off port items 1.14 to 1.20 ps away from sign-off at
SS, because its constraints named one reference register for all corners
while sign-off counts each corner from the register nearest that corner's
mean latency. Each constraint file is now written with its corner alone
loaded, so that the same helper finds the register that sign-off finds:

.. code-block:: text

   handoff: clk_core at SS: mean register latency 258.982 ps, reference u_store.g_bank[3].bank_mask[2]$_DFF_P_/CLK
   handoff: clk_core at TT: mean register latency 195.745 ps, reference u_store.g_bank[2].bank_data[112]$_DFF_P_/CLK
   handoff: clk_core at FF: mean register latency 160.628 ps, reference u_drain.g_slot[0].g_granule[1].data[1]$_DFF_P_/CLK
   handoff: clk_cfg at SS: mean register latency 273.488 ps, reference u_cfg.w_data[5]$_DFF_P_/CLK
   handoff: clk_cfg at TT: mean register latency 202.309 ps, reference u_cfg.w_data[5]$_DFF_P_/CLK
   handoff: clk_cfg at FF: mean register latency 160.582 ps, reference u_cfg.w_data[14]$_DFF_P_/CLK

The port check times SS with the SS files and FF with the FF files:

.. code-block:: text

   ports:   recovery/func/SS         rst_core_n       sign-off    328.23  hand-off    328.23  difference -0.00
   ports:   output_setup/func/SS     dr_data[91]      sign-off    222.96  hand-off    222.96  difference -0.00
   ports:   output_hold/func/FF      scan_out[4]      sign-off     35.24  hand-off     35.24  difference +0.00
   ports:   recovery/shift/SS        rst_core_n       sign-off   5661.60  hand-off   5661.63  difference +0.03
   ports:   output_setup/shift/SS    tg_tags[62]      sign-off   5540.50  hand-off   5540.45  difference -0.05
   ports:   output_hold/shift/FF     scan_out[4]      sign-off     35.24  hand-off     35.24  difference +0.00
   ports: PASS, 6 port items within 1.0 ps of sign-off run build/signoff/handoff

The same comparison against the ``--record`` run of run 29 on run 29's build
gave the same six figures. The check's 1.0 ps bar is unchanged.

Seen failing
------------

- On run 29's views with the new files, the SS and FF functional files
  swapped: the view check failed on both (``is given for corner SS, but its
  reference registers stand for FF``) and the port check failed on three
  items (+8.89, -8.89 and -1.15 ps).
- Sign-off's planted fault ``handoff_sdc_reference_dropped`` now drops the
  ``clk_core`` reference from the SS functional file; with the other three
  hand-off faults it failed ``make check-views`` as it should, in the faults
  check of this run's two sign-off runs and in a faults-only run on run 29's
  build before this run (18 of 18).
- The writer, given two corners for one session (``ss ff``) on run 29's
  build, stopped with ``constraints are written one corner a session, and
  HANDOFF_CORNERS names 2`` and exit 1, and wrote no file.

Not run
-------

The full-die DRC (the deck samples 51 of 252 windows). The metal-only
machinery beyond ``make eco-start``. CI (``.ci/run``, empty HOME,
``CI_CORES=3``) passed on a clean clone of 56e911e in 22 minutes, 8 passed.
