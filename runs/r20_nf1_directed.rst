Run 20: a directed case for a refused load beside an unmatched load
====================================================================

The fifth design review (finding NF-1) left one case to random traffic
only: a load refused by ``CTRL.NO_FORWARD`` with an unmatched load on the
same pipe in the next cycle. The refusal flop belongs to the load in the
match stage and is ORed into the drain-wanted flop of the same load, so the
unmatched load must neither take the request over nor cancel it. This run
adds a directed phase for it to the patched bench (eco/no_forward, the
bench patch) and checks it on the patched copy and on two mutants. Only the
bench changes: the RTL, the layout ECO and the layout are those of run 18.

The phase
---------

``+test=no_forward`` prints it as "refused load beside an unmatched load on
the same pipe". With ``NO_FORWARD`` at 1, ``TIMEOUT`` 0 and ``WATERMARK``
127, and both drain ports stalled, it runs three cases on each pipe:

.. list-table::
   :header-rows: 1

   * - case
     - entries, oldest first
     - loads on one pipe
   * - 0
     - line entry A, younger line entry C
     - refused load of A (line match, no bytes in its granule) in ``t``,
       load of a line and region that no entry holds in ``t+1``
   * - 1
     - line entry A, younger line entry C
     - the unmatched load in ``t``, the refused load of A in ``t+1``
   * - 2
     - tag entry T of region R, younger line entry C
     - refused load of a granule that T alone holds in ``t``, the unmatched
       load in ``t+1``

Each case checks:

- the refused load is answered with status 3 and mask 0, the unmatched one
  with status 0 and mask 0, and ``RETRIES`` rises by exactly 1;
- the two loads were presented in consecutive cycles (the bench now keeps
  each directed load's presentation cycle with its answer);
- the first beat after the loads is offered in ``t_r+6``, where ``t_r`` is
  the refused load's cycle (the Vanth-STB interface, When entries drain:
  request in ``t_r+3``, drain from ``t_r+4``, first beat two cycles later),
  and it is a tag beat of the refused load's own region: A's clear beat in
  cases 0 and 1, T's only beat in case 2;
- with the ports released, A's data beat is the next line beat (cases 0 and
  1), T's beat is taken (case 2), and afterwards ``STATUS`` counts one line
  entry and no tag entry, and nothing begins to drain for 40 cycles: C,
  younger and matched by no load, was not made eligible.

Results
-------

All on 2026-12-24, on the working tree that became commit 9acabe2, which
adds this record, with the bench built by tests/run_bench.sh (Verilator 5.046).

``make eco-test``: the reference model's tests and the patched bench with the
RTL invariant checker passed all 12 runs ("12 passed, 0 failed");
``+test=no_forward`` ran 6,759 cycles (6,027 before the phase was added).
The phase printed:

.. code-block:: text

   pipe 0 variant 0: refused load of cycle 1478, unmatched load of cycle 1479, first beat of the refused load's entry in t+6
   pipe 0 variant 1: refused load of cycle 1599, unmatched load of cycle 1598, first beat of the refused load's entry in t+6
   pipe 0 variant 2: refused load of cycle 1718, unmatched load of cycle 1719, first beat of the refused load's entry in t+6
   pipe 1 variant 0: refused load of cycle 1836, unmatched load of cycle 1837, first beat of the refused load's entry in t+6
   pipe 1 variant 1: refused load of cycle 1957, unmatched load of cycle 1956, first beat of the refused load's entry in t+6
   pipe 1 variant 2: refused load of cycle 2076, unmatched load of cycle 2077, first beat of the refused load's entry in t+6

The first version of the phase expected a line entry's first beat on the
line port and failed on the patched copy in cases 0 and 1 of both pipes
("line port 0, tag port 1"). The interface's Tag drain section puts a line
entry's clear beat on the tag port before its data beat, so the bench was
wrong and now expects the clear beat.

``make eco-bench-on-base``: the patched bench still fails on the 1.0 RTL, as
it must.

Mutants
-------

Each mutant changes one line of the patched copy's rtl/stb_load_pipe.sv and
was run with ``+test=no_forward`` only (the bench stops at 20 errors).

NF1-late, the refusal carried into the next load's read stage, as the plan
described it before finding NF-1 was fixed::

   -    read_drain_wanted <= drain_wanted | match_refused;
   +    read_drain_wanted <= drain_wanted | refused_late;
   +    refused_late <= match_refused;

NF1-drop, the refusal dropped when another load follows in the next cycle::

   -    read_drain_wanted <= drain_wanted | match_refused;
   +    read_drain_wanted <= drain_wanted | (match_refused & !look_valid);

.. list-table::
   :header-rows: 1

   * - mutant
     - earlier phases
     - the new phase
   * - NF1-late
     - fail: "tag entry made eligible by a load of another line in its
       region", "retry reason 1 with and without NO_FORWARD", "retry reason
       5 with and without NO_FORWARD"
     - fails in cases 0 and 1 of both pipes ("no beat offered by t+14");
       case 2 of pipe 0 passed, because the previous case's refusal, left
       in the mutant's extra flop, went to the refused load itself; the run
       stopped at 20 errors before case 2 of pipe 1
   * - NF1-drop
     - fail: "first load that sees a write of NO_FORWARD", "configuration
       reset alone while NO_FORWARD is 1", "replays refused by NO_FORWARD
       leave the drain's bank free"
     - fails in cases 0 and 2 of both pipes ("no beat offered by t+14",
       "the tag entry did not drain"); case 1, where the refused load is
       the later one, passes, as it should

So the phase fails on both bad inputs. Neither mutant is caught by the new
phase alone: the earlier phases, whose back-to-back loads were all on held
lines, already fail on both. The phase adds the directed case that the
review asked for and the check that an unmatched neighbour makes no entry
eligible; it does not raise the mutation count of these two mutants.

Not run in this record: the sign-off mutation check of the ECO's
configuration and the whole sign-off; run 21 ran both on 9acabe2 and passed
(runs/r21_release.rst).
