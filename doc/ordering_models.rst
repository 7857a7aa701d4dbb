Vanth-STB ordering models
=========================

Two Murphi models check the ordering rules of the Vanth-STB interface before
and beside the RTL. The message model follows the drain's beats to the L1D and
the tag cache. The pipeline model runs the store, load and drain pipelines
cycle by cycle with all their tables. Both are in ``model/murphi`` and are
checked with rumur (Debian package ``rumur``), whose generated C is compiled
with ``-O2 -mcx16``.

Running the models
------------------

You run both with ``make model`` from the top, or directly::

    make -C model/murphi all

Each target generates the verifier, compiles it and runs it with two threads
under a limit of 300 s. A target fails on an error, on a deadlock and when the
limit is reached. ``make model`` runs three targets: the message model, the
pipeline model with ``NO_FORWARD`` free and two stores, and the pipeline model
with ``NO_FORWARD`` held at 0 and three stores (``stb_pipeline_bit_at_0``), as
it was checked for release 1.0. The verifiers and their logs are written to
``build/model``. The target ``as_written`` runs the pipeline model with the
bank rule as the specification first stated it and passes only when the model
finds the case described under Findings, so it shows that the model can fail.

Message model
-------------

``stb_drain_messages.m`` takes stores in one atomic step into line entries
and tag entries by the rules of the Vanth-STB plan, section Store pipeline,
and
drains them through two staging slots. Every beat waits in its port until the
port's own ready takes it, and the L1D and the tag cache take beats
independently. An observer at the east side expects, for each entry in
allocation order, a clear beat, a data beat and an optional set beat for a
line entry, or one beat for a tag entry. Any other beat is an error.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lines
     - two lines in one region, one granule each
   * - entries
     - three line entries, two tag entries, two staging slots
   * - stores
     - five per run: full store with tag 0 or 1, partial store, tag-only
       store with tag 0 or 1, each with its own identity as data
   * - drain triggers
     - the sequencer may take the oldest open entry in any step in which a
       slot is free, which covers every trigger in the Vanth-STB interface,
       section When entries drain

It checks that the tag cache never shows a set tag over data that did not
carry that tag in the order of stores, that the final L1D and tag-cache
images equal the order of stores, that beats come in allocation order, that a
data beat is taken only while the tags of its granules are 0, that at most
one open entry holds a granule's tag, and that every store is taken and every
entry leaves from every reachable state (a rumur liveness property, with stuck
states reported as deadlocks).

Pipeline model
--------------

``stb_pipeline.m`` has one rule per clock cycle. It holds the input flop and
skid slot, the SRAM write stage, the bank rows, the line entries with mask,
tag, tag-held and write-pending bits, the tag entry, the order queue, the two
staging slots with their refusal counts, both drain port flops, load pipe 0
in its compare and read cycles, ``CTRL.NO_FORWARD`` and the eligibility bit of
each open entry. The inputs of each cycle are one store, one load on pipe 0,
the bank that pipe 1 reads, both readies, whether the sequencer takes an
entry, and the value of ``NO_FORWARD`` after the edge. Stalls and bypasses
are only those of the specification.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lines
     - two lines in one region, one granule each at offsets 0 and 1, so each
       line has its own bank
   * - granule
     - two bytes; the image starts at 1 in byte 0 and 0 in byte 1
   * - stores
     - two per run with ``NO_FORWARD`` free, three with it held at 0: full
       store with tag 1 (data 1), partial store to byte 0 (data 0), tag-only
       store with tag 0 or 1
   * - entries
     - three line entries (two draining beside one open), one tag entry,
       two staging slots
   * - loads
     - pipe 0: plain, capability, and replayed capability loads, one in
       flight; pipe 1: the bank that it reads in a cycle
   * - readies
     - free in every cycle while a beat is offered
   * - ``NO_FORWARD``
     - free at every edge; the compare cycle reads the value after the edge
       before it, so a write at edge ``E`` reaches loads presented in cycle
       ``E`` and later

A load is checked in its read cycle (``t+2``), because the two later stages
read no state. Its expected answer is taken when it is presented: the
reference image after every store taken before cycle ``t``, and the L1D and
tag-cache images after the beats taken in cycle ``t``. A non-retry answer
must give the newest data in every byte of its mask, the L1D must hold the
newest data in every other byte, status 1 or 2 must equal the newest tag,
status 0 needs the tag cache to hold it, and a capability answer must be
whole or empty. The model also checks one open entry per line, one open
holder per granule, a held tag beside every valid byte, draining entries
older than open ones, and the final images. For deadlock, the environment
can at any cycle stop offering stores and loads and hold both readies at 1.
From then on everything held must leave within 40 cycles.

A load whose compare cycle finds a line match or a tag holder while
``NO_FORWARD`` is 1 is refused. The model checks that it is answered with
retry and reads no bank, and marks its line's open entry and the open tag
entry eligible. An open entry that is eligible makes the sequencer take the
oldest open entry as soon as a slot is free. For the drain of eligible
entries, the environment can instead at any cycle stop offering stores, hold
both readies and ``NO_FORWARD`` at 1 and go on offering any loads, replays
among them. Entries then leave only when a refused load made them eligible,
and within 40 cycles no load may still be refused and no eligible or
draining entry may remain.

Results
-------

The runs were made with ``make model`` and ``make -C model/murphi
as_written`` on two threads, the NO_FORWARD faults on one.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``stb_drain_messages``
     - 3,184,217
     - 8,513,013
     - 56 s
     - no error
   * - ``stb_pipeline``, ``NO_FORWARD`` free, two stores
     - 272,069
     - 1,886,031
     - 91 s
     - no error
   * - ``stb_pipeline_bit_at_0``, three stores
     - 859,264
     - 5,690,802
     - 252 s
     - no error
   * - ``stb_pipeline``, bank rule as first written, two stores
     - 7,934
     - 30,604
     - 1 s
     - error: replayed load holds the drain's bank
   * - ``stb_pipeline``, refused loads read their bank
     - 16,197
     - 98,094
     - 4 s
     - error: replayed load holds the drain's bank
   * - ``stb_pipeline``, refused loads mark no entry
     - 286,314
     - 1,874,584
     - 180 s
     - error: loads still refused after the drain bound

Each model was also run once with a fault put in: the message model without
its clear beat stops at a data beat taken over a set tag, and the pipeline
model without write-pending bits stops at a drain read of a byte that the
bank has not yet written. The last two rows are such faults in the handling
of ``NO_FORWARD``, made by editing a copy of the model. The release 1.0
pipeline model reached the same 859,264 states in 150 s. The checks that
``NO_FORWARD`` adds to every rule take the rest, so
``stb_pipeline_bit_at_0`` is the model closest to the 300 s limit.

Findings
--------

A load that is answered with retry still read its bank under the first
wording of the Vanth-STB interface, section Bank sharing. There a load reads
whenever its youngest line match holds a byte of the granule, and the drain
never takes a bank from a replayed load. A replay that is retried for a
partial capability granule (reason 3), for a byte held only by an older
entry (reason 2), or for a store that waits for a free entry (reason 1) then
holds the bank that the oldest staged line needs, and gains nothing from it.
When such replays reach the bank in every cycle, the line never stages its
granule, no entry leaves and the replays are retried for ever. The traces
are in ``tests/cases/ordering/replay_holds_drain_bank.txt`` (the full case)
and ``replay_refuses_drain_seed.txt`` (the model's shortest trace).

The specification must change. The Vanth-STB interface, section Bank
sharing, should say that a load which is answered with retry for reason 1,
2, 3 or 5 reads no bank, and the Vanth-STB plan, section Load pipeline,
should move the decision for reasons 2 and 3 ahead of the bank request in
``t+2``. It can use the fields compared in ``t+1``, because they differ from
those of edge ``t+1`` only by a store that makes the answer a retry or by a
freed entry whose fields stay intact. The models check that rule and pass
with it.

A load refused by ``NO_FORWARD`` raised no new case. The pipeline model
passes with the rule of the Vanth-STB interface, section Bank sharing, that
such a load reads no bank, and it fails when that rule is dropped (see
Results).

Rules the models had to fix
---------------------------

The specification left these open. The models use the rule given, and the
RTL must do the same.

.. list-table::
   :header-rows: 1

   * - question
     - rule in the models
   * - age order of a load's matches when slot 1 moves down at edge ``t+1``
     - the order is taken in ``t+1`` with the match vectors and flopped
   * - whose refusals count for taking a bank from a load
     - only those of the oldest staged line while it is in slot 0; the count
       clears when it reads
   * - does pipe 1, retried for the same offset as pipe 0, read a bank
     - no
   * - when a tag entry's beat is built
     - no earlier than the cycle after the seal, so a tag-only store that
       compares in the seal cycle is in the beat
   * - a line entry that holds only tags
     - it still gives its data beat, with ``dr_be`` 0
   * - can the sequencer or a store use a slot or entry freed at the same
       edge
     - no; both use what is free at the start of the cycle
   * - fields of an entry freed at edge ``t+1``
     - kept, with its row, while a load that matched it is in ``t+2``
   * - which entries a load refused by ``NO_FORWARD`` makes eligible
     - those open in its compare cycle ``t+1``, marked from its read cycle
   * - does a refused load see entries through the tag held bits of ``t+1``
       or of ``t+2``
     - ``t+1``, the compare cycle, as for the rest of its lookup

What the models leave out
-------------------------

Neither model has more than one granule per line, so the clear and set
masks of a line never mix held tags of 0 and 1, and a line's staging reads
one bank. The drain triggers are free choices rather than the watermark,
timeout and flush counters. The pipeline model has one load in flight on
pipe 0, checks pipe 1 only through its bank use (not its answers or reason
5), has no full store with tag 0 and no plain replay, and stops at three
stores per run, because four stores passed the five-minute limit. With
``NO_FORWARD`` free it stops at two stores, because three ran past the limit
(more than eight million states after four and a half minutes on four
threads), so a refused load never meets three stores in one run. Only loads
refused by ``NO_FORWARD`` mark entries eligible; the marks of reasons 2 and 3
stay within the free choice of the sequencer. Pipe 1 reads banks freely
whatever ``NO_FORWARD`` is, which only adds contention, and ``rst_cfg_n`` is
not modelled, so the clearing of the bit by that reset is covered by the
bench alone. Its
deadlock check holds the readies at 1 and stops new requests, so a livelock
that needs requests to continue is found only by the assertion on replayed
loads. Resets, ``st_empty``, data stores with ``st_be`` zero and the
configuration port are not modelled.
