Run 28: bench checks of the bank clock gates
============================================

Release 3.0 gates the clocks of the eight macros. Each granule bank has a
read clock gate, opened by the arbiter's ``bank_read_clock[g]``, and a write
clock gate, opened by ``write_valid[g]``. Both are forced open while the core
domain's synchronized reset is asserted and opened by ``scan_en``. The read
enable is wider than the reads. It holds for any load pipe whose match-stage
registers hold youngest bytes of the bank, before the retry terms and the
grant, and for either drain slot's need of the bank.

The checker
-----------

tb/stb_clock_gate_checks.sv is bound into the bank arbiter. It reads the
``rclk``, ``wclk``, ``ren_in`` and ``wen_in`` pins of every macro and takes
the rule for each bank from the match-stage registers of both load pipes
(``match_valid``, ``match_mask``, ``match_granule``), the drain's
``head_need`` and ``young_need`` and the store pipe's ``write_valid``. Each
rising edge of ``clk_core`` is judged in the middle of its cycle, once every
gated clock that rose with it has done so. Edges while ``scan_en`` is 1 are
not judged, and edges in reset are held to ``forced_open`` alone.

.. list-table::
   :header-rows: 1

   * - assertion
     - fails when, for a macro of bank ``g``
   * - ``read_clocked``
     - ``ren_in`` is 1 at an edge where ``rclk`` did not rise
   * - ``write_clocked``
     - ``wen_in`` is 1 at an edge where ``wclk`` did not rise
   * - ``read_idle_shut``
     - ``rclk`` rose although no load in its match stage holds youngest bytes
       of bank ``g`` and neither drain slot needs it
   * - ``read_busy_open``
     - ``rclk`` did not rise although such a load or need is present
   * - ``write_idle_shut``
     - ``wclk`` rose while ``write_valid[g]`` was 0
   * - ``forced_open``
     - either clock did not rise at an edge in reset

The sign-off bench refuses the checker. With the file in design.json's bench
files, the design check failed with::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/stb_clock_gate_checks.sv:3 bind stb_bank_arbiter

So the file stays out of design.json and tests/run_bench.sh adds it beside
the invariant checker. ``make test`` and CI run it through that script. The
synthesized netlist has no ``stb_bank_arbiter``, so the bind would have no
effect on a netlist anyway.

Duty in the workload run
------------------------

The checker counts the clock edges and accesses of each macro over the
workload window of the bench (4,000 cycles, no reset in it) and prints them
as ``FIGURE`` lines after the window. The figures below are from the
unchanged copy of the mutant run (``tests/run_bench.sh`` with
``BENCH_OPTIMIZE=-O0``, build/mutants/unchanged).

.. list-table::
   :header-rows: 1

   * - macros
     - read clock edges
     - reads
     - write clock edges
     - writes
   * - 0 and 1 (bank 0)
     - 1,516 (37.9%)
     - 1,516
     - 1,000 (25.0%)
     - 1,000
   * - 2 and 3 (bank 1)
     - 1,688 (42.2%)
     - 1,688
     - 1,000 (25.0%)
     - 1,000
   * - 4 and 5 (bank 2)
     - 1,509 (37.7%)
     - 1,509
     - 1,000 (25.0%)
     - 1,000
   * - 6 and 7 (bank 3)
     - 1,684 (42.1%)
     - 1,684
     - 1,000 (25.0%)
     - 1,000

The window has no retried load (``0 retries``), so each read clock runs in
exactly the cycles of the reads. The figures quoted with the gates (37.3 to
41.5% and 24.7%) are lower. They fit a count over the whole run of 5,067
cycles, start and final drain included, in which the run's 5,010 stores
spread over four banks give 24.7%. The other runs print no clock gate figures,
because they have no workload window.

Faults that must fail
---------------------

Each assertion was seen to fail on a mutated copy of the RTL in
build/mutants, with the bench stopping at its first error. All failed in the
workload run but the dropped term, which showed in ``random`` seed 1, the
first run with a retried load:

.. list-table::
   :header-rows: 1

   * - fault
     - first error
   * - read gate stuck open (``bank_read_clock[g]`` = 1)
     - ``read_idle_shut: macro 0: rclk rose at an edge that is idle for
       bank 0``
   * - read gate stuck shut (``bank_read_clock[g]`` = 0)
     - ``read_clocked: macro 0: read (ren_in) at an edge where rclk did not
       rise``
   * - load pipe 0's term without the retry terms dropped
       (``load0_request`` for ``load0_may_request``)
     - ``read_busy_open: macro 0: rclk did not rise at an edge that bank 0
       may read``
   * - write gate stuck shut
     - ``write_clocked: macro 0: write (wen_in) at an edge where wclk did not
       rise``
   * - write gate stuck open
     - ``write_idle_shut: macro 0: wclk rose at an edge where bank 0 has no
       write``
   * - read gate without ``force_open``
     - ``forced_open: macro 0: clock shut in reset (read 0, write 1)``


Enable mutants
--------------

tests/enable_mutants.py applies a fixed list of 36 mutations to the enable
lines, one at a time, to a copy of the RTL in build/mutants, and runs the
bench on each until its first failing run. A killed mutant must fail first
on the assertion listed for it, and a mutant that passes must carry a
written argument. Otherwise the script fails. It runs four mutants at a time,
each with one build thread, and took about 14 minutes.

Its first run failed, as it must when the list is wrong::

    enable mutants: 29 killed, 2 harmless with their argument, 5 failed, 0 errors
      FAIL  read_head_grant: survived all 12 runs unexplained
      FAIL  read_young_grant: survived all 12 runs unexplained
    31 passed, 5 failed

The two survivors are equivalent, and their argument is now in the list. A
need without its grant comes only with a load request on the bank, or, for
the younger slot, with the older slot's need. A request implies its pipe's
may-request term, so the enable is the same in every cycle. The other three
failures were mutants killed first by another assertion than the one
expected, and their expected assertion was corrected. The clean run, from
empty build folders with the script of bd51a0a, then gave::

    enable mutants: 32 killed, 4 harmless with their argument, 0 failed, 0 errors
    36 passed, 0 failed

The same list on a bench without the clock gate checker (``--without-checks``)
shows what the checker adds. Without it 13 mutants were killed, the same 4
passed with their argument and 19 survived. The rest of the bench sees only
mutants that lose data.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - with the checker
     - without it
   * - ``read_stuck_open``
     - arbiter: all of ``bank_read_clock[g]`` to ``1'b1``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``read_stuck_shut``
     - arbiter: all of ``bank_read_clock[g]`` to ``1'b0``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_no_load0``
     - arbiter: ``(load0_may_request & (load0_bank == 2'(g))) |`` dropped
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_no_load1``
     - arbiter: ``(load1_may_request & (load1_bank == 2'(g))) |`` dropped
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_no_head_need``
     - arbiter: ``head_need[g] | young_need[g]`` to ``young_need[g]``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_no_young_need``
     - arbiter: ``head_need[g] | young_need[g]`` to ``head_need[g]``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_load0_retry``
     - arbiter: ``(load0_may_request & (load0_bank`` to ``(load0_request & (load0_bank``
     - ``read_busy_open`` (random seed 1)
     - survives
   * - ``read_load1_retry``
     - arbiter: ``(load1_may_request & (load1_bank`` to ``(load1_request & (load1_bank``
     - ``read_busy_open`` (random seed 1)
     - survives
   * - ``read_head_grant``
     - arbiter: ``head_need[g] | young_need[g]`` to ``head_grant[g] | young_need[g]``
     - passes, equivalent
     - passes
   * - ``read_young_grant``
     - arbiter: ``head_need[g] | young_need[g]`` to ``head_need[g] | young_grant[g]``
     - passes, equivalent
     - passes
   * - ``read_load0_other_bank``
     - arbiter: ``(load0_bank == 2'(g))`` to ``(load0_bank != 2'(g))``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_load1_pipe0_bank``
     - arbiter: ``(load1_may_request & (load1_bank`` to ``(load1_may_request & (load0_bank``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_grants_only``
     - arbiter: all of ``bank_read_clock[g]`` to ``bank_read[g]``
     - ``read_busy_open`` (random seed 1)
     - survives
   * - ``may_request_no_valid``
     - load pipe: ``bank_may_request = match_valid & youngest_bytes`` to ``bank_may_request = youngest_bytes``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``may_request_no_bytes``
     - load pipe: ``bank_may_request = match_valid & youngest_bytes`` to ``bank_may_request = match_valid``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``may_request_retry``
     - load pipe: ``bank_may_request = match_valid & youngest_bytes`` to ``bank_may_request = match_valid & youngest_bytes & !bound_retry``
     - ``read_busy_open`` (random seed 1)
     - survives
   * - ``may_request_older_bytes``
     - load pipe: ``bank_may_request = match_valid & youngest_bytes`` to ``bank_may_request = match_valid & holds_byte``
     - ``read_idle_shut`` (random seed 1)
     - survives
   * - ``may_request_stuck_shut``
     - load pipe: ``bank_may_request = match_valid & youngest_bytes`` to ``bank_may_request = 1'b0``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_gate_read_enable``
     - bank u_read_clock_gate: ``(read_clock_enable)`` to ``(read_enable)``
     - ``read_busy_open`` (random seed 1)
     - survives
   * - ``read_gate_write_enable``
     - bank u_read_clock_gate: ``(read_clock_enable)`` to ``(write_enable)``
     - ``read_idle_shut`` (workload)
     - killed (workload)
   * - ``read_gate_enable_open``
     - bank u_read_clock_gate: ``(read_clock_enable)`` to ``(1'b1)``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``read_gate_enable_shut``
     - bank u_read_clock_gate: ``(read_clock_enable)`` to ``(1'b0)``
     - ``read_clocked`` (workload)
     - killed (workload)
   * - ``read_gate_no_force``
     - bank u_read_clock_gate: ``.force_open (reset_sync)`` to ``.force_open (1'b0)``
     - ``forced_open`` (workload)
     - survives
   * - ``read_gate_force_on``
     - bank u_read_clock_gate: ``.force_open (reset_sync)`` to ``.force_open (1'b1)``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``read_gate_scan_off``
     - bank u_read_clock_gate: ``.scan_en (scan_en)`` to ``.scan_en (1'b0)``
     - passes, harmless
     - passes
   * - ``read_gate_scan_on``
     - bank u_read_clock_gate: ``.scan_en (scan_en)`` to ``.scan_en (1'b1)``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``write_gate_read_enable``
     - bank u_write_clock_gate: ``(write_enable)`` to ``(read_clock_enable)``
     - ``write_clocked`` (workload)
     - killed (workload)
   * - ``write_gate_enable_open``
     - bank u_write_clock_gate: ``(write_enable)`` to ``(1'b1)``
     - ``write_idle_shut`` (workload)
     - survives
   * - ``write_gate_enable_shut``
     - bank u_write_clock_gate: ``(write_enable)`` to ``(1'b0)``
     - ``write_clocked`` (workload)
     - killed (workload)
   * - ``write_gate_no_force``
     - bank u_write_clock_gate: ``.force_open (reset_sync)`` to ``.force_open (1'b0)``
     - ``forced_open`` (workload)
     - survives
   * - ``write_gate_scan_off``
     - bank u_write_clock_gate: ``.scan_en (scan_en)`` to ``.scan_en (1'b0)``
     - passes, harmless
     - passes
   * - ``write_gate_scan_on``
     - bank u_write_clock_gate: ``.scan_en (scan_en)`` to ``.scan_en (1'b1)``
     - ``write_idle_shut`` (workload)
     - survives
   * - ``high_write_enable_on``
     - bank u_high: ``.wen_in (write_enable)`` to ``.wen_in (1'b1)``
     - ``write_clocked`` (workload)
     - survives
   * - ``low_read_enable_on``
     - bank u_low: ``.ren_in (read_enable)`` to ``.ren_in (1'b1)``
     - ``read_clocked`` (workload)
     - survives
   * - ``high_read_clock_ungated``
     - bank u_high: ``.rclk (read_clk)`` to ``.rclk (clk)``
     - ``read_idle_shut`` (workload)
     - survives
   * - ``low_write_on_read_clock``
     - bank u_low: ``.wclk (write_clk)`` to ``.wclk (read_clk)``
     - ``write_clocked`` (workload)
     - killed (workload)

The two ``scan_en`` mutants are harmless rather than equivalent. The gate's
``SE`` opens it only while ``scan_en`` is 1, which is scan shift, and every
bench run holds ``scan_en`` at 0. The macros hold no scan state, so a gate
that stays shut in shift changes no chain. No run of the bench or of the
scan shift simulation exercises them.

Sign-off function checks
------------------------

``signoff run signoff/vanth_stb.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/checks_function`` at 9bd6336, whose RTL and
sign-off bench are those of 41161dc, gave SIGNOFF PARTIAL, as ``--only``
gives, with every check passing::

    PASS  bench        16 of 16 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 8 (all): rtl/stb_sram_bank.sv:50: g_bank[1].u_bank.u_write_clock_gate.enable stuck at 1 at pin wen_in of g_bank[1].u_bank.u_high
            note: survivor 29 (all): rtl/stb_drain.sv:339: 'slot_valid[young]' stuck at 1 in 'slot_valid[young] & slot_line[young]', in the logic of u_drain.young_line

Coverage was 100% of lines (332 of 332) and branches (149 of 149). The
check counts statements in procedures and branches only, and its data have
no entry for the new lines: ``bank_read_clock`` and ``bank_may_request`` are
continuous assignments and the bank's gates are instances. Their coverage is
the checker and the mutants above. The mutant draw caught 28 of 30 (one more
proved equivalent) and 20 of 20 in control logic, within the bars.

Survivor 8 is a write enable stuck at 1 at the ``wen_in`` pin of one macro.
The gated write clock hides it from the sign-off bench. The clock gate
checker kills the same change, made in every bank (``high_write_enable_on``
fails ``write_clocked`` in the workload run), but only in ``make test`` and
CI, since the sign-off bench cannot hold the checker. Survivor 29 is of the
kind known since run 5, in the drain's youngest-line select, and is
unrelated to the gates.

Not run
-------

The checker was not run on a netlist, where it has nothing to bind to. The
sign-off mutants check does not see it, so its survivor 8 stays. The bench
never drives ``scan_en``, so the checker's exclusion of scan shift and the
two ``scan_en`` mutants are untested.
