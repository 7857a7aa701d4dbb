Run 1: first synthesis and the entry count
==========================================

The first synthesis of the full RTL at ``LINE_ENTRIES`` = 48 (commit
f1951d8, slow-corner LVT and SLVT libraries, registers kept, clock gates kept)
gave 53,041 cells, of which 52,792 are logic cells without buffers and ties,
10,581 flops and 144 clock gates, in 9,219 um2. The specification asks for the
count nearest 50,000 within 40 to 64 entries, so the same script was run at
four other sizes.

.. list-table::
   :header-rows: 1

   * - ``LINE_ENTRIES``
     - cells
     - flops
     - cell area (um2)
   * - 40
     - 46,297
     - 9,605
     - 8,396
   * - 44
     - 49,797
     - 10,093
     - 8,798
   * - 48
     - 53,101
     - 10,581
     - 9,204
   * - 56
     - 60,009
     - 11,557
     - 10,051
   * - 64
     - 65,780
     - 12,536
     - 10,874

Each entry costs about 780 cells. 44 entries come nearest 50,000, so the RTL
default moved from 48 to 44. The cell area is about 30% above the plan's
estimate of 7,000 um2, mostly because each QN-only flop keeps an inverter to
hold the RTL's polarity, which the equivalence and register checks need. The
outline follows the synthesized area, so the core grows with it.

The synthesized netlist was proved equal to the RTL (exit 0, 12 to 22 s), and
a copy with one AND2 turned into an OR2 was found unequal at ``axi_bresp[0]``.
