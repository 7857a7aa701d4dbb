Run 8: two more mutant draws
============================

The mutation check draws 30 mutants over all modules and 20 more in control
logic, and ``--seed N`` gives another draw. Run 5 answered the survivors of
the default draw. This run took the draws of seeds 2 and 3 with the bench of
commit 0906f6d, answered each survivor with a test or with an argument and an
assertion, and then ran the draws again
(``signoff run signoff/vanth_stb.toml --only mutants --seed N -j 3``). Every
run was made on 2026-12-24.

.. list-table::
   :header-rows: 1

   * - draw
     - bench commit
     - all modules caught
     - control logic caught
     - survivors
   * - seed 2
     - 0906f6d
     - 26 of 30
     - 18 of 20
     - 2, 7, 12, 20, 93, 108
   * - seed 2
     - 059d55a
     - 28 of 30
     - 18 of 20
     - 7, 20, 93, 108
   * - seed 3
     - 0906f6d
     - 26 of 30
     - 20 of 20
     - 7, 12, 28, 29
   * - seed 3
     - 581b170
     - 28 of 30
     - 20 of 20
     - 7, 29
   * - default
     - 581b170
     - 29 of 30, 2 proved equivalent
     - 20 of 20
     - 28

The bars are 26 of 30 and 14 of 20, so both draws passed before and after.
Commit 059d55a changes only the Makefile, so its bench is that of 581b170.

Survivors
---------

The four survivors that a test can tell apart each needed a row, a pipe or a
byte pattern that the bench had not reached. The new phases go through every
row, every tag row, both pipes and every byte lane alone. Because a pass of the draining
phases allocates two entries, each shifts its row by one halfway through, so
that the first store reaches rows of both parities. Hand-made copies of the
draining mutant in /tmp, on line rows 7 and 8 and on tag rows 6 and 7, each
failed the ``visibility`` run.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - survivor
     - mutated line
     - effect
     - answer
   * - seed 2, 2
     - ``stb_tag_queue.sv`` line 97, bit 2 of ``ROW`` inverted in
       ``request0_row == ROW`` of tag entry 6
     - a retry on pipe 0 marks tag row 2 instead of 6, so tag entry 6 does
       not drain on a retry alone
     - caught by ``requests``, "retry mark alone drains the tag entry, every
       tag row and pipe"
   * - seed 2, 12
     - ``stb_line_entries.sv`` line 105, ``request0_valid`` inverted in row
       36
     - the mark is set from the held row field in the cycle after the
       request instead of by the request
     - caught by ``requests``, "retry mark alone drains the entry, every row
       and pipe", where a load that misses follows each marking load
   * - seed 3, 12
     - ``stb_tag_queue.sv`` line 101, ``draining`` of tag entry 7 stuck at 0
     - a sealed tag entry 7 stays open, and a tag-only store merges into it
       after its beat has left, so the tag is lost
     - caught by ``visibility``, "tag-only store to a region whose tag entry
       is draining, every tag row"
   * - seed 3, 28
     - ``stb_line_entries.sv`` line 158, ``byte_mask[19]`` of row 7 stuck at
       0 in the granule's OR
     - granule 1 of row 7 is not read when byte 3 is its only byte, and the
       beat carries stale bank data
     - caught by ``flush``, "each byte alone in its granule, every row"
   * - seed 2, 20
     - ``stb_drain.sv`` line 339, the select of ``slot_valid[young]``
       inverted in ``young_line``
     - the younger-slot mark takes the older slot's valid bit
     - equivalent, see below (``slot_order``, ``stale_line``)
   * - default, 28
     - ``stb_drain.sv`` line 339, ``slot_valid[young]`` stuck at 1 in
       ``slot_valid[young] & slot_line[young]``, which every row of
       ``young_line`` shares
     - the younger-slot mark ignores whether the slot is valid
     - equivalent, see below (``stale_line``)
   * - seed 2, 108 and seed 3, 29
     - ``stb_line_entries.sv`` line 110, reset value of ``draining`` inverted
       in rows 36 and 26
     - a free entry leaves reset marked draining
     - equivalent: ``draining`` is read only together with ``valid``, and
       the cycle that allocates an entry also clears it (``line_fresh``)
   * - seed 2, 7
     - ``stb_clock_gate.sv`` line 13, ``force_open`` stuck at 0 in the region
       gate of tag entry 4
     - the region register does not load during reset
     - equivalent: the region is read only while the entry is valid, and the
       cycle that allocates the entry also loads it (``tag_fresh``)
   * - seed 3, 7
     - ``stb_clock_gate.sv`` line 13, ``force_open`` inverted in the write
       register gate of bank 2
     - the write row, data and mask of bank 2 load in every cycle outside
       reset
     - equivalent: they are used only while ``write_valid[2]`` is 1, which
       follows an edge that loaded them in both designs (``bank_write``), and
       the macros ignore their write pins while write enable is low
   * - seed 2, 93
     - ``stb_store_pipe.sv`` line 121, ``skid_valid | store_taken`` stuck at
       1 in ``in_load``
     - the compare stage loads the port's fields in cycles that take no
       store
     - equivalent: such a load always leaves ``in_valid`` at 0, nothing acts
       on the compare stage while ``in_valid`` is 0 (``store_idle``), and the
       load pipes qualify their store compare with ``compare_valid``

The mutation check's proof did not settle any of the equivalent survivors
within its time, so they stay listed as survivors.

Survivor 28 and the staging slots
---------------------------------

The line bit and row of a staging slot load only when an entry is sealed
into it, and in every cycle of reset. After the slot retires they keep naming
the last entry. The younger-slot mark of line entry ``e`` is
``slot_valid[young] & slot_line[young] & (slot_row[young] == e)``, and the
load pipes use it only for line entries that are valid and draining. Survivor
28 holds the valid term at 1, so it can change an output only while the
younger slot is empty and names a line entry that is valid and draining.

The invariant that rules this out is: while a staging slot is empty and its
line bit is set, the line entry that its row names is not both valid and
draining. The entry was freed when the slot retired. Seals alternate between
the slots, because a seal goes to the slot that did not take the previous
one, and the line seal pointer moves on by one row at each line seal. The
next seal therefore goes to the other slot and names another row, and the
seal after it refills this slot, so the entry cannot be sealed again while
the slot is empty.

Survivor 20 changes the mark only while exactly one slot is valid. The
younger slot is never valid while the older one is empty (``slot_order``),
and while only the older slot is valid the younger one names no valid,
draining line entry (``stale_line``), so the mark changes for no entry that
a load reads.

The same statement for tag entries is false. During reset both slots load
line bit 0 and row 0, so until the second seal the younger slot names tag
entry 0, which the first seal can place in the older slot. An assertion of
that form failed in the ``random`` and ``resets`` runs on the unchanged RTL
("empty staging slot 1 still names tag entry 0, which is valid and
draining") and was dropped. The younger-slot mark of tag entries would still
be harmless there, because of a second invariant: every entry that is valid
and draining is held by a valid staging slot (``line_staged``,
``tag_staged``). With one valid slot only one entry drains, and a load pipe
takes the younger-slot hits before the other draining hits, and the tag of
the younger holder before the older one, so a lone draining holder gives the
same answer whether it is marked younger or older.

Invariant checker
-----------------

``tb/stb_invariants.sv`` binds a checker into the drain sequencer that
asserts these invariants in every clock cycle after the first synchronous
reset:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - assertion
     - property
     - edit of the broken copy
   * - ``stale_line``
     - an empty slot with its line bit set names no line entry that is valid
       and draining
     - both slots' entry gates open at every seal (``seal`` for
       ``seal_here``)
   * - ``line_staged``, ``tag_staged``
     - every valid, draining entry is held by a valid slot
     - a seal also marks the row after the seal pointer
   * - ``slot_order``
     - the younger slot is valid only while the older one is
     - ``seal_slot`` always the younger slot
   * - ``line_fresh``, ``tag_fresh``
     - an entry is allocated only in a cycle that loads its fields
     - ``fresh_here`` cleared in the allocating cycle
   * - ``store_idle``
     - an empty compare stage commands neither the entries nor the banks
     - ``line_data`` without ``in_valid``
   * - ``bank_write``
     - a bank is written only from registers loaded at the edge before
     - ``write_valid`` held once set

Each assertion was seen to fail once. The bench was built against a copy of
the RTL in /tmp with the edit above, not committed, and run in Verilator
(``workload``, or ``random`` for the staging and tag edits). For
``stale_line`` it printed::

    [43000] %Error: stb_invariants.sv:67: Assertion failed in vanth_stb_tb.dut.u_drain.u_invariants.g_slot[1].g_line[0].stale_line: empty staging slot 1 still names line entry 0, which is valid and draining

and the simulator, on the same copy, exited with 1 after::

    ERROR: tb/stb_invariants.sv:67: empty staging slot 1 still names line entry 0, which is valid and draining
           Time: 43885  Scope: vanth_stb_tb.dut.u_drain.u_invariants.g_slot[1].g_line[0].stale_line

The checker reaches inside the design, which the sign-off bench must not do.
With the bind in ``tb/vanth_stb_tb.sv`` the design check failed::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/vanth_stb_tb.sv:129 bind stb_drain

so the checker has a file of its own, which ``tests/run_bench.sh`` adds to
its build. You get it with ``make test``, and from commit 059d55a ``make ci``
runs the script too. A netlist has no ``stb_drain`` instance, so the
checker would be left out of the gate-level and mutant runs in any case.

Results with the bench of 581b170
---------------------------------

- ``tests/run_bench.sh``: 11 passed, 0 failed, with the checker built in.
- The simulator, with the checker: all 11 runs ended in BENCH PASS with exit
  0.
- ``signoff run ... --only lock,design,bench,coverage,mutants -j 3``: all
  five passed, with 327 of 327 lines and 149 of 149 branches covered.
- ``signoff run ... --only gatesim -j 3`` on the synthesized and final
  netlists of the signed-off layout: 22 of 22 items passed.

The new phases add about 6,400 cycles to the bench (``flush`` 1,754 to
5,751, ``visibility`` 1,779 to 3,400, ``requests`` 2,513 to 3,337). The
eleven runs still take about 2 s in Verilator.

Not checked
-----------

- The checker does not run in the sign-off's bench, gate-level or mutant
  runs. Its assertions check the states that the bench reaches and prove
  nothing. The equivalent survivors rest on the arguments above.
- No sign-off check beyond those listed above was run.
- No draw beyond seeds 2 and 3 was taken.
