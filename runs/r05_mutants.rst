Run 5: mutation survivors
=========================

Run 4 passed the mutation bars with five survivors. Each was applied to a
copy of the RTL, its effect at the ports worked out, and a directed check
added to the bench (commit after e702320):

.. list-table::
   :header-rows: 1

   * - survivor
     - effect at the ports
     - check that now catches it
   * - 2, ``young_tag`` of tag row 4
     - a tag entry in the younger staging slot is taken as older, so a load
       answers status 2 instead of 1
     - ``ordering``: "tag entry in the younger slot over a line in the older
       slot, every tag row"
   * - 8, macro write enable stuck at 1
     - a store waiting for a full array loads the write stage with the
       oldest entry's row, and the stuck enable writes its bytes there
     - ``requests``: "store waiting for a line entry beside loads of the
       oldest line"
   * - 93 and 98, completion of rows 20 and 43
     - a complete line in that row never starts to drain on its own
     - ``requests``: "complete line alone drains the entry, every row"
   * - 28, ``young_line`` of row 35
     - none found
     - none

The mutation run (``signoff run ... --only mutants``) then caught 29 of 30
mutants over all modules, with 2 proved equivalent, and 20 of 20 in control
logic. Survivor 28 holds the younger slot's valid bit at 1 in the youngest-line
select. It could matter only when the younger slot is empty but still holds
a draining row. Seals fill the older slot first and go round the rows in
order, so an empty younger slot holds the row sealed just before the older
slot's, which is no longer draining. The proof in the mutation check did not
settle this within its time, so the survivor stays listed, within the bar.
