Run 25: the spare checks take a change's use list
==================================================

Until this run the spare map and the design figures failed on any spare pin
that was not on its cluster's tie net or that drove a net, so a metal-only
change that uses spares could not pass them. Both now take a use list
(``SPARE_USE=FILE``, header ``instance,pin,net``), which names the net of
every pin of each spare that the change uses. A listed pin must be on its
listed net. An unlisted pin of a used spare stays as in release 2.0 (input on
the tie net, output open), and every free spare is checked as before. A row
that names no spare, a tie cell, a pin that the cell lacks or a net other
than the layout's fails, and so does a duplicate or short row. With a list,
the spare map adds the columns ``state`` (``free``, ``used`` or ``tie``) and
``nets``, and the design figures count the free spares of each kind, list
the used ones, report the distance to the nearest free spare of each kind,
and hold only the free flops off the scan chains. Without a list both
scripts behave as before.

The distance to the free spares is reported but not judged. The 20.0 um
bound is a property of the grid as placed (Vanth-STB plan, section Grid),
and the grid figure ``spare distance`` still holds every spare to it. Using
one spare at the edge of the core already takes the nearest free spare of
that kind beyond the bound (24.5 um below).

Test
----

The checks were run by hand on 2026-12-25 on copies of release 2.0's final
DEF (SHA-256 ``181b71df...``), code of commit 012eab0, with release 2.0's
synthesized netlist and parasitics. ``tests/faults/spare_in_use.py`` made
the changed layouts: it moves each input of a spare from its tie net to a
logic net driven by a gate (``_011559_`` and ``_011560_``), puts the output
on a fresh net and writes the use list, less one pin if asked.

.. list-table::
   :header-rows: 1

   * - layout
     - use list
     - check
     - result
   * - release 2.0
     - none
     - design figures
     - PASS, 0 of 40 missed, table equal to that of the code before
   * - release 2.0
     - none
     - spare map
     - PASS, byte for byte the map of the 2.0 hand-off
   * - ``spare_03_04_nand2`` in use
     - A, B and Y
     - design figures
     - PASS, 0 of 40 missed, nand2 79 free
   * - ``spare_03_04_nand2`` in use
     - A, B and Y
     - spare map
     - PASS, ``used`` with ``A=_011559_ B=_011560_ Y=eco_spare_output``
   * - ``spare_03_04_nand2`` in use
     - A and Y (B left out)
     - design figures
     - FAIL ``spare connections``
   * - ``spare_03_04_nand2`` in use
     - A and B (Y left out)
     - spare map
     - FAIL, no map written
   * - ``spare_03_04_nand2`` in use
     - none
     - design figures
     - FAIL ``spare connections``, 3 wrong
   * - ``spare_03_04_nand2`` in use, ``spare_on_logic.py`` on
       ``spare_00_00_nand2``
     - A, B and Y
     - design figures, spare map
     - FAIL ``spare connections``, no map written
   * - release 2.0
     - A, B and Y
     - design figures
     - FAIL ``spare connections``, 3 wrong
   * - ``spare_03_04_nand2`` in use
     - bad rows (see below)
     - spare map
     - FAIL, 6 found
   * - ``spare_00_06_nand2`` in use
     - A, B and Y
     - design figures
     - PASS, free nand2 distance 24.5 um against 16.7 um for the grid

Lines from the reports:

.. code-block:: text

   -     spares used: 1, 1 nand2 (spare_03_04_nand2) (target those of build/spare_test/use_full.csv)
   PASS  spare connections: free spares as tied, 1 used as listed (target free spares' inputs on the cluster's tie net and outputs open, used spares on the listed nets)
   FAIL  spare connections: 1 wrong, first: spare_03_04_nand2 B is on net _011560_, not on its tie net spare_03_04_tielo (target ...)
   FAIL  spare connections: 1 wrong, first: spare_00_00_nand2 B is on net _011559_, not on its tie net spare_00_00_tielo (target ...)
   FAIL  spare connections: 3 wrong, first: spare_03_04_nand2 A is on net spare_03_04_tielo, not on net _011559_ of the use list (target ...)
   -     free spare distance nand2: 24.5 um Manhattan to 79 free, from input182 at (2.6, 111.9) (target none (20.0 um with every spare))

The list with bad rows gave:

.. code-block:: text

   FAIL  use list line 7 names spare_03_04_nand2 B a second time
   FAIL  use list line 8 is no instance, pin and net: spare_03_04_nand2,Y
   FAIL  use list names spare_03_04_nand2 C, which is no signal pin of NAND2x1_ASAP7_75t_L
   FAIL  use list names spare_03_04_tie, a tie cell, which stays on its own tie net
   FAIL  use list names u_ctrl_not_a_spare, which is no spare cell of the layout
   FAIL  spare_03_04_nand2 A is on net _011559_, not on net no_such_net of the use list

A missing list and a list with the wrong header stop both scripts before the
layout is read. The hand-off's spare-map rule with ``SPARE_USE`` wrote the
same map as ``make spare-map``.

Sign-off's faults check (``--only faults``, own output folder) ran on this
code with no use list. All 14 faults of the layout checks passed, among
them ``figures_spare_on_logic`` and ``figures_spare_removed``. The three
hand-off faults erred in the first attempt because the build folder lacked
the hand-off's own sign-off run. With release 2.0's run copied in, ``make
check-views`` passed and the faults check passed all 17:

.. code-block:: text

   PASS  faults       17 of 17 items passed, 1148 s

Not run
-------

- No routed change. The changed layouts are DEF edits with unrouted pins,
  timed against release 2.0's parasitics (the timer warns that the used
  spare is off its tie net), so they test the connection checks only.
- A used flop stitched into a scan chain and clocked from a used clock gate
  was not built. The chain figure then leaves the used flop out of its
  target, and the chain lengths and the scan shift judge the stitching.
- No sign-off configuration plants ``spare_in_use.py`` yet. A later
  configuration can, with ``--omit`` and ``SPARE_USE`` on the same list.
- The view check reads the map's place columns only and does not compare
  ``state`` and ``nets`` with the DEF.
