Run 4: RTL freeze and the signed-off layout
===========================================

The outline of run 3c was frozen in the flow settings at RTL freeze (commit
8331ba0), and the layout was built again from a clean flow folder with
``make final``. It came out the same as run 3c. The whole sign-off was then
run with ``--record``, which wrote runs/signoff.csv::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vanth_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, func (shift)
     - +84.8 ps (+4.72 ns)
   * - hold slack, worst of SS, TT and FF
     - +10.0 ps
   * - clock latency, skew, clock-pin slew at TT
     - 251 ps, 51 ps, 28 ps
   * - port-register skew
     - 39 ps (sign-off), 55.7 ps spread of clk_core port registers at SS
       (design figures script)
   * - static IR drop, worst rail
     - 1.12% (7.8 mV)
   * - power on the workload, at TT
     - 71.9 mW, of which 60.1 mW in the macros and 1.1 mW leakage
   * - cells synthesized, placed
     - 51,973, 68,506
   * - cell area, utilization
     - 9,541 um2, 53.4%
   * - wire length
     - 503,707 um

The project's own checks ran on the same layout: the scan shift run moved
patterns through all eight chains (1,362 and 1,363 flops), the four-state run
left none of the 19 control outputs unknown after both resets, the design
figures met every target (aspect 1.2998, starting utilization 46.0%, SLVT
0.8%, chains within 0.1%, every interface on its edge), and the rules report
was clean (413 trunk nets on M5 and M6, 723 leaf nets on M2 to M4, no shape in
the 33 reserved M7 stripes, padding beside all 21,484 cells with four or more
signal inputs).

Five mutants survived, within the bars (26 of 30 and 14 of 20 are needed)::

    survivor 2 (all): rtl/stb_drain.sv:343: 'slot_valid[young]' stuck at 0 (young_tag)
    survivor 8 (all): rtl/stb_sram_bank.sv:27: write_enable stuck at 1 at wen_in of g_bank[1]
    survivor 28 (all): rtl/stb_drain.sv:339: 'slot_valid[young]' stuck at 1 (young_line)
    survivor 93 (control): rtl/stb_line_entries.sv:155: entry_complete[20] stuck at 0
    survivor 98 (control): rtl/stb_line_entries.sv:200: 'seal_pointer == 6'(e)' stuck at 0

Survivor 28 is thought to change no output, because a freed row cannot be
draining again before its staging slot has been filled again, but that is not
proved. The others are weaknesses of the bench that remain to be answered with
directed tests.

Not run or left open: the DRC deck ran on a sample of 51 windows, as the
command does for a die of this size. Two more draws on the same layout
(``--only drc --seed 2`` and ``--seed 3``) passed too, each with the stock
rules' markers only; a full-die run has not been made. Timing and power that involve the macros
rest on their typical-only view with a 10% derate, so those figures are
estimates. About 11,600 of the placed cells are hold buffers, mostly on scan
inputs and macro pins. The block's own static drop is within the
specification's 2% but above the plan's budget of 1%.
