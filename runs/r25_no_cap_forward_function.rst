Run 25: function checks of the NO_CAP_FORWARD patch set
========================================================

Release 2.1 adds ``CTRL.NO_CAP_FORWARD`` (bit 2) as a metal-only change on
release 2.0's routed database. The RTL change is the first patch of the set
in eco/no_cap_forward. This run adds the rest of the set (the reference
model with its tests, the bench, and the bench's list of runs) and checks
them on the patched copy that ``make build/eco/src/design.json
ECO_NAME=no_cap_forward`` makes. The layout change is not part of this run.
The RTL patch was read against the Vanth-STB interface and left as it is:
the new flop sits beside ``NO_FORWARD`` under the same byte strobe and
reset, and the load pipes AND it with the lookup stage's ``look_cap``
before the existing line-match and holder OR.

What was run
------------

Every figure below comes from the working tree of the commit that adds
this record, with Verilator 5.046.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco-test ECO_NAME=no_cap_forward``
     - 33 model tests passed; the patched bench passed 12 of 12 runs with
       the RTL invariant checker
   * - ``make eco-bench-on-base ECO_NAME=no_cap_forward``
     - the patched bench failed on release 2.0's RTL, as it must: 10
       passed, 2 failed
   * - ``signoff run func21.toml --only lock,design,bench,coverage,mutants
       -j 4``
     - lock, design, bench, coverage and mutants passed (SIGNOFF PARTIAL,
       as ``--only`` gives)
   * - the same with ``--only mutants --seed 2`` to ``--seed 5``
     - seeds 2 to 4 passed; seed 5 failed (25 of 30), see Coverage and
       mutants
   * - ``signoff run signoff/vanth_stb.toml --only mutants --seed 5``, the
       locked release 2.0
     - failed with the same 25 of 30
   * - four hand-made faults of the new bit, ``+test=no_cap_forward`` alone
     - see Faults of the new bit

The sign-off configuration was a scratch copy of signoff/vanth_stb.toml,
kept outside the repository, that names the patched copy's design
description (build/eco/src/design.json) and its synthesized netlist. Only
function checks ran, so the netlist was not read.

The twelve-run limit
--------------------

The sign-off bench takes twelve runs at most, and the design already had
twelve. The bench now accepts a comma-separated list of runs, which it runs
one after the other in one simulation with the watchdog scaled to their
number. The design's last entry is ``+test=no_forward,no_cap_forward``, so
the ``no_forward`` run keeps its phases and ``no_cap_forward`` follows it.
The only change to ``no_forward`` is its read back of ``CTRL`` with every
bit written, which now expects 7. Each run still starts and ends with an
empty buffer.

The new run
-----------

``+test=no_cap_forward`` sets ``TIMEOUT`` to 0 and ``WATERMARK`` to 127, so
an entry drains only for the cause under test. Its phases are:

- ``CTRL`` read back: reset 0, bit 2 set and kept by writes with
  ``axi_wstrb[0]`` at 0, all bits written (7), and bits 1 and 2 together;
- one line with a partial, a full tagged, an empty and a full untagged
  granule, and a younger tag entry: at 0, capability and plain loads are
  forwarded; at 1, plain loads are forwarded as at 0, ``RETRIES`` does not
  move and no entry drains for 40 cycles, then every capability load with a
  line match or holder is retried (5, and ``RETRIES`` rises by 5) and both
  entries drain with no other cause;
- the capability replay after the drain is answered from the L1D and tag
  cache;
- a tag entry made eligible only by a capability load's line match in its
  region, which is forwarded at 0;
- the four settings of ``NO_FORWARD`` and ``NO_CAP_FORWARD`` with a plain
  and a capability load on one granule;
- six ``CTRL`` writes inside a window of loads in every cycle (capability
  replays on pipe 0, plain loads on pipe 1);
- ``rst_cfg_n`` with the bit alone and beside ``NO_FORWARD``;
- reasons 1 and 5 with and without the bit, where only reason 6 makes the
  entry eligible;
- 150 capability replays refused by the bit beside a line whose staging
  needs their bank;
- 3,000 cycles of random traffic with both bits written at random.

The scoreboard takes the value of both bits for each load from the core edge
of each ``CTRL`` write and of the third ``clk_cfg`` edge of ``rst_cfg_n``,
and requires retry of every capability load whose line or granule tag is
held for certain while either bit refuses it. The combined run took 11,492
cycles and 0.4 s. Its lines for the new run were:

.. code-block:: text

   RETRIES rose by 5 for 5 capability loads retried for NO_CAP_FORWARD
   NO_FORWARD 0 NO_CAP_FORWARD 0: plain load status 2, capability load status 2
   NO_FORWARD 0 NO_CAP_FORWARD 1: plain load status 2, capability load status 3
   NO_FORWARD 1 NO_CAP_FORWARD 0: plain load status 3, capability load status 3
   NO_FORWARD 1 NO_CAP_FORWARD 1: plain load status 3, capability load status 3
   CTRL 00 -> 10 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3716 (clk_core edge 7431): capability loads switch at cycle 7431, plain loads at 0
   CTRL 10 -> 00 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3743 (clk_core edge 7485): capability loads switch at cycle 7485, plain loads at 0
   CTRL 01 -> 10 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3767 (clk_core edge 7533): capability loads switch at cycle 0, plain loads at 7533
   CTRL 10 -> 01 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3792 (clk_core edge 7583): capability loads switch at cycle 0, plain loads at 7583
   CTRL 00 -> 11 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3817 (clk_core edge 7633): capability loads switch at cycle 7633, plain loads at 7633
   CTRL 11 -> 00 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3843 (clk_core edge 7685): capability loads switch at cycle 7685, plain loads at 7685
   rst_cfg_n fell after clk_core edge 7739 with CTRL 00000004: third clk_cfg edge at clk_core edge 7745, capability loads answered from cycle 7745, plain loads switch at 0
   rst_cfg_n fell after clk_core edge 7833 with CTRL 00000006: third clk_cfg edge at clk_core edge 7839, capability loads answered from cycle 7839, plain loads switch at 7839
   4048 retries for NO_FORWARD, 651 for NO_CAP_FORWARD alone

A switch cycle of 0 means that no load of the window was answered the other
way. In the writes 01 to 10 and 10 to 01 one bit rises as the other falls at
the same edge, so the capability loads stay refused only because both bits
apply from the same load, which is the one presented in the cycle of the
write's ``clk_core`` edge. The retry counts are totals of both runs.

The patched bench on release 2.0's RTL
--------------------------------------

``make eco-bench-on-base`` runs the patched bench, with release 2.0's
invariant checker, on the locked RTL:

.. code-block:: text

   FAIL test=config                 0.2 s (exit 0, see build/eco/tb_on_base/test=config.log)
   ERROR cycle 75: register 00 reads 00000003, expected 00000007
   FAIL test=no_forward,no_cap_forward    1.2 s (exit 0, see build/eco/tb_on_base/test=no_forward,no_cap_forward.log)
   ERROR cycle 95: register 00 reads 00000003, expected 00000007
   ERROR cycle 96: CTRL reads 00000003 with every bit written
   10 passed, 2 failed

The other ten runs pass, so the bench with both bits at 0 accepts release
2.0. In the ``no_forward`` part only the read back of all bits fails. The
new run then fails its read back phase (8 errors), the capability loads on
granules 1, 2 and 3 ("must be retried, answered status 2 mask ffff" and
likewise), the ``RETRIES`` count (2 for 5), and the tag entry that only the
refusal makes eligible ("buffer did not empty"). The bench stops at 20
errors in the phase of both bits, so later phases did not run on 2.0.

Coverage and mutants on the patched copy
----------------------------------------

The sign-off run reached 100 % of lines (332 of 332) and 100 % of branches
(149 of 149) of the patched RTL. The bench check passed all 12 runs in
2.9 s of simulation.

The draw of mutants comes from each expression's text, so the changed line
of the load pipes has a new draw, and the default draw put two mutants on
it. Further draws (``--seed``) looked for mutants on the other changed
lines. Every mutant on a changed line was caught:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - mutants on changed lines
   * - default
     - 29 of 30
     - 20 of 20
     - 17: ``|line_hit | holder[0]`` inverted in ``forward_refused``,
       caught by ``no_forward,no_cap_forward``; 106: the line-match and
       holder term stuck at 1, caught by the same run
   * - seed 2
     - 28 of 30
     - 18 of 20
     - 94: ``|line_hit`` stuck at 0 in ``forward_refused``, caught by
       ``no_forward,no_cap_forward``
   * - seed 3
     - 28 of 30
     - 20 of 20
     - 92: ``no_forward | (no_cap_forward & look_cap)`` stuck at 1, caught
       by ``ordering``
   * - seed 4
     - 29 of 30
     - 17 of 20
     - none
   * - seed 5
     - 25 of 30 (FAIL, at least 85 %)
     - 20 of 20
     - none; 109, the retry flop's input that carries ``forward_refused``
       (stb_load_pipe.sv line 252, unchanged), stuck at 0, caught by
       ``ordering``

The survivors of the default draw and of seeds 2 and 3 are those that
release 2.0's draws leave, all on unchanged lines and argued equivalent in
run 8: the younger-slot mark in stb_drain.sv line 339 (default 29, seed 2
20), the reset value of ``draining`` in stb_line_entries.sv line 110 (seed
2 109, seed 3 28), a ``force_open`` of a clock gate (seed 2 7, seed 3 7,
seed 4 25 and 109) and the compare stage's load in stb_store_pipe.sv line
121 (seed 2 93). Seed 4 leaves two more on unchanged lines: 90, the reset
condition of ``idle_cycles`` in stb_drain.sv line 173 inverted, and 94, a
bank's replay flag in stb_bank_arbiter.sv line 47 stuck at 1.

Seed 5 fails the bar of all modules with 25 of 30. Its five survivors are
on unchanged lines: ``look_replay`` of pipe 1 stuck at 0 (stb_load_pipe.sv
line 170), one bit of ``older_mask`` (line 194), a bank's replay flag and
``bank_read`` in stb_bank_arbiter.sv (lines 47 and 59), and ``seal_here`` of
tag entry 6 (stb_tag_queue.sv line 95). The same draw on release 2.0 (the
locked RTL and bench, signoff/vanth_stb.toml) leaves the same five
survivors and the same 25 of 30:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 230 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 3 (all): rtl/stb_load_pipe.sv:169: u_load1.look_replay stuck at 0

So they are gaps of release 2.0's bench, not of this change, and no test
was added for them in this run.

Faults of the new bit

The sign-off configuration was a scratch copy of signoff/vanth_stb.toml,
kept outside the repository, that names the patched copy's design
description (build/eco/src/design.json) and its synthesized netlist. Only
function checks ran, so the netlist was not read.

The twelve-run limit
--------------------

The sign-off bench takes twelve runs at most, and the design already had
twelve. The bench now accepts a comma-separated list of runs, which it runs
one after the other in one simulation with the watchdog scaled to their
number. The design's last entry is ``+test=no_forward,no_cap_forward``, so
the ``no_forward`` run keeps its phases and ``no_cap_forward`` follows it.
The only change to ``no_forward`` is its read back of ``CTRL`` with every
bit written, which now expects 7. Each run still starts and ends with an
empty buffer.

The new run
-----------

``+test=no_cap_forward`` sets ``TIMEOUT`` to 0 and ``WATERMARK`` to 127, so
an entry drains only for the cause under test. Its phases are:

- ``CTRL`` read back: reset 0, bit 2 set and kept by writes with
  ``axi_wstrb[0]`` at 0, all bits written (7), and bits 1 and 2 together;
- one line with a partial, a full tagged, an empty and a full untagged
  granule, and a younger tag entry: at 0, capability and plain loads are
  forwarded; at 1, plain loads are forwarded as at 0, ``RETRIES`` does not
  move and no entry drains for 40 cycles, then every capability load with a
  line match or holder is retried (5, and ``RETRIES`` rises by 5) and both
  entries drain with no other cause;
- the capability replay after the drain is answered from the L1D and tag
  cache;
- a tag entry made eligible only by a capability load's line match in its
  region, which is forwarded at 0;
- the four settings of ``NO_FORWARD`` and ``NO_CAP_FORWARD`` with a plain
  and a capability load on one granule;
- six ``CTRL`` writes inside a window of loads in every cycle (capability
  replays on pipe 0, plain loads on pipe 1);
- ``rst_cfg_n`` with the bit alone and beside ``NO_FORWARD``;
- reasons 1 and 5 with and without the bit, where only reason 6 makes the
  entry eligible;
- 150 capability replays refused by the bit beside a line whose staging
  needs their bank;
- 3,000 cycles of random traffic with both bits written at random.

The scoreboard takes the value of both bits for each load from the core edge
of each ``CTRL`` write and of the third ``clk_cfg`` edge of ``rst_cfg_n``,
and requires retry of every capability load whose line or granule tag is
held for certain while either bit refuses it. The combined run took 11,492
cycles and 0.4 s. Its lines for the new run were:

.. code-block:: text

   RETRIES rose by 5 for 5 capability loads retried for NO_CAP_FORWARD
   NO_FORWARD 0 NO_CAP_FORWARD 0: plain load status 2, capability load status 2
   NO_FORWARD 0 NO_CAP_FORWARD 1: plain load status 2, capability load status 3
   NO_FORWARD 1 NO_CAP_FORWARD 0: plain load status 3, capability load status 3
   NO_FORWARD 1 NO_CAP_FORWARD 1: plain load status 3, capability load status 3
   CTRL 00 -> 10 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3716 (clk_core edge 7431): capability loads switch at cycle 7431, plain loads at 0
   CTRL 10 -> 00 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3743 (clk_core edge 7485): capability loads switch at cycle 7485, plain loads at 0
   CTRL 01 -> 10 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3767 (clk_core edge 7533): capability loads switch at cycle 0, plain loads at 7533
   CTRL 10 -> 01 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3792 (clk_core edge 7583): capability loads switch at cycle 0, plain loads at 7583
   CTRL 00 -> 11 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3817 (clk_core edge 7633): capability loads switch at cycle 7633, plain loads at 7633
   CTRL 11 -> 00 (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge 3843 (clk_core edge 7685): capability loads switch at cycle 7685, plain loads at 7685
   rst_cfg_n fell after clk_core edge 7739 with CTRL 00000004: third clk_cfg edge at clk_core edge 7745, capability loads answered from cycle 7745, plain loads switch at 0
   rst_cfg_n fell after clk_core edge 7833 with CTRL 00000006: third clk_cfg edge at clk_core edge 7839, capability loads answered from cycle 7839, plain loads switch at 7839
   4048 retries for NO_FORWARD, 651 for NO_CAP_FORWARD alone

A switch cycle of 0 means that no load of the window was answered the other
way. In the writes 01 to 10 and 10 to 01 one bit rises as the other falls at
the same edge, so the capability loads stay refused only because both bits
apply from the same load, which is the one presented in the cycle of the
write's ``clk_core`` edge. The retry counts are totals of both runs.

The patched bench on release 2.0's RTL
--------------------------------------

``make eco-bench-on-base`` runs the patched bench, with release 2.0's
invariant checker, on the locked RTL:

.. code-block:: text

   FAIL test=config                 0.2 s (exit 0, see build/eco/tb_on_base/test=config.log)
   ERROR cycle 75: register 00 reads 00000003, expected 00000007
   FAIL test=no_forward,no_cap_forward    1.2 s (exit 0, see build/eco/tb_on_base/test=no_forward,no_cap_forward.log)
   ERROR cycle 95: register 00 reads 00000003, expected 00000007
   ERROR cycle 96: CTRL reads 00000003 with every bit written
   10 passed, 2 failed

The other ten runs pass, so the bench with both bits at 0 accepts release
2.0. In the ``no_forward`` part only the read back of all bits fails. The
new run then fails its read back phase (8 errors), the capability loads on
granules 1, 2 and 3 ("must be retried, answered status 2 mask ffff" and
likewise), the ``RETRIES`` count (2 for 5), and the tag entry that only the
refusal makes eligible ("buffer did not empty"). The bench stops at 20
errors in the phase of both bits, so later phases did not run on 2.0.

Coverage and mutants on the patched copy
----------------------------------------

The sign-off run reached 100 % of lines (332 of 332) and 100 % of branches
(149 of 149) of the patched RTL. The bench check passed all 12 runs in
2.9 s of simulation.

The draw of mutants comes from each expression's text, so the changed line
of the load pipes has a new draw, and the default draw put two mutants on
it. Further draws (``--seed``) looked for mutants on the other changed
lines. Every mutant on a changed line was caught:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - mutants on changed lines
   * - default
     - 29 of 30
     - 20 of 20
     - 17: ``|line_hit | holder[0]`` inverted in ``forward_refused``,
       caught by ``no_forward,no_cap_forward``; 106: the line-match and
       holder term stuck at 1, caught by the same run
   * - seed 2
     - 28 of 30
     - 18 of 20
     - 94: ``|line_hit`` stuck at 0 in ``forward_refused``, caught by
       ``no_forward,no_cap_forward``
   * - seed 3
     - 28 of 30
     - 20 of 20
     - 92: ``no_forward | (no_cap_forward & look_cap)`` stuck at 1, caught
       by ``ordering``
   * - seed 4
     - 29 of 30
     - 17 of 20
     - none
   * - seed 5
     - 25 of 30 (FAIL, at least 85 %)
     - 20 of 20
     - none; 109, the retry flop's input that carries ``forward_refused``
       (stb_load_pipe.sv line 252, unchanged), stuck at 0, caught by
       ``ordering``

The survivors are those that release 2.0's draws leave, all on unchanged
lines and argued equivalent in run 8: the younger-slot mark in
stb_drain.sv line 339 (default 29, seed 2 20), the reset value of
``draining`` in stb_line_entries.sv line 110 (seed 2 109, seed 3 28), a
``force_open`` of a clock gate (seed 2 7, seed 3 7) and the compare stage's
load in stb_store_pipe.sv line 121 (seed 2 93).

Faults of the new bit
---------------------

No draw put a mutant on the new flop in stb_cfg.sv (its reset, its load or
its read-back bit). The run on release 2.0's RTL above stands for a bit
that is never loaded or read back. Four more faults were made by hand in
copies of the patched RTL and run with ``+test=no_cap_forward`` alone, each
with the RTL invariant checker, and each fails:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - result
   * - all loads
     - ``no_cap_forward`` refuses every load, without ``look_cap``
     - fails from the first plain load at 1: "retried with no reason that
       allows it", "plain load on granule 0 of a line match: answer status 3
       mask 0000, expected status 1 mask 00ff"
   * - no drain
     - the refusal flop that makes entries eligible takes ``NO_FORWARD``
       alone
     - fails with 5 errors: "tag entry made eligible by a capability load
       of another line in its region: buffer did not empty", "entry behind
       a refused capability load: no entry began to drain within 20
       cycles", twice "entries of the write window: buffer did not empty",
       "open entry behind reasons 1 and 6"
   * - one cycle late
     - the load pipes read the bit through one more flop
     - fails in the first write window, where the invariant checker stops
       the run: "pipe 0 load refused by NO_FORWARD or NO_CAP_FORWARD
       requests bank 1"
   * - no reset
     - ``rst_cfg_n`` does not clear the bit
     - fails in the first ``rst_cfg_n`` phase: capability loads after the
       third ``clk_cfg`` edge are "retried with no reason that allows it"

Not run
-------

No test was added for the survivors of seeds 4 and 5, which release 2.0's
bench leaves as well. Gate-level simulation of the patched netlist, equivalence, and every layout
and timing check belong to the layout change and were not run here. The
whole bench was not run with the RTL invariant checker on release 2.0's
RTL beyond ``eco-bench-on-base``.
