Run 11: the block's own static drop
===================================

The plan gives the block 1% of static drop and leaves the other 1% to the
core's grid above the M9 pins. The signed-off layout (commit 0906f6d) measured
1.12%. These runs were made on 2026-12-24 with ``signoff run
signoff/vanth_stb.toml --only power,ir,grid`` on that layout, and with
``--only power,ir,grid,routing,macros,slack,clocks,electrical,parasitics`` on
each rebuilt one (``make final``, 4 threads). Sign-off counts each macro at
7.5 mW, Liberty's 5 mW and the specification's 2.5 mW on top, so the eight
macros draw 60 mW of the block's 72 mW. It solves the drop at the typical
corner, where 1% is 7.0 mV.

Cause
-----

The 1.12% was on VSS at a standard cell, not at a macro::

    drop/VDD  0.75757 %, 5.3 mV at g_bank[1].u_bank.u_low (78.268, 131.184)
    drop/VSS  1.1207 %, 7.84 mV at macro_clock_buffer_0 (84.186, 52.92)

The macro grid's halo was the rows' own 1 um, and the core grid's VSS M5 strap
at x = 83.46 um touched it by 48 nm. The strap was cut along the whole west
macro column, so the rows beside that column's east edge, where the macro
clock buffers and the hold buffers of the macro pins sit, reached the next
VSS strap at 88.86 um over 5.4 um of M1 and M2 rail. Along row y = 52.92 the
drop rose from 2.4 mV at that strap to 7.8 mV at the rows' west end. The
macros themselves dropped 5.3 mV on either rail.

The macros' current takes this path from M9 down: M8 straps to the M7-M8
vias, M7 straps down to 12 M6-M7 vias a macro and net, M6 and M5 straps, and
144 to 152 M4-M5 vias on the macro's M4 pins. Weighting each wire segment's
I\ :sup:`2`\ R by the macro's 10.7 mA, from the reports' segment currents and
the sheet resistances that sign-off uses, shares the wire drop as in the
first table under Fix (g_bank[1].u_bank.u_low, VDD / VSS, in mV). The M7 term follows
from the pitches. The macros' M6 straps repeat every 5.4 um and the M8
straps every 10 um, so only some M6 straps lie under an M8 strap of their net,
and the current of the others ran up to 5 um along the 0.288 um M7 straps.

Fix
---

Three changes of flow/pdn.tcl were built and measured.

1. The macro grid cuts the core straps within half the rows' halo (0.5 um),
   which restores the VSS strap beside the west column. In the same build the
   wide power vias between M5 and M7 were barred, because each of their long
   cuts looked like one cut against 8 and 16 plain cuts in the same overlap.
   That was wrong: the macros' drop rose from 5.30 to 5.84 mV, which shows
   that the analysis counts a long cut for more than a plain one, so the wide
   vias stay.
2. Halo as in 1, with M8 at 6 um a net (2 um straps at the 1 um spacing that
   the kit requires between wide M8 shapes). VDD fell to 5.06 mV, but VSS rose
   to 5.94 mV, because the new M8 straps happened to miss more of the macros'
   VSS M6 straps. The M7 term on VSS tripled.
3. Halo as in 1, with each net's M8 straps laid straight over its M6 straps on
   the macros. The macros' M6 straps go to 6 um a net with VDD and VSS 3 um
   apart, and M8 to the same 6 um pitch, offset from the lowest macro row.
   The macro rows stand 30 um apart, a multiple of the pitch, and the script
   stops if a row is off it (checked with a 7 um pitch, which it refused).
   This is the committed grid (commit f2f316e).

Attempt 3 cut the worst drop to 0.63%::

    drop/VDD  0.632 %, 4.42 mV at g_bank[1].u_bank.u_high (78.268, 101.184)
    drop/VSS  0.59586 %, 4.17 mV at g_bank[1].u_bank.u_high (78.268, 101.184)

.. list-table:: Wire drop on the path of g_bank[1].u_bank.u_low, VDD / VSS (mV)
   :header-rows: 1

   * - layer
     - signed-off layout
     - attempt 3
   * - M8
     - 0.81 / 0.60
     - 0.44 / 0.40
   * - M7
     - 0.52 / 0.42
     - 0.05 / 0.05
   * - M6
     - 0.59 / 0.53
     - 0.55 / 0.50
   * - M5
     - 0.60 / 0.62
     - 0.69 / 0.50
   * - M4 (macro pins)
     - 1.59 / 1.57
     - 1.61 / 1.57
   * - M6-M7 vias a net, most current in one
     - 12, 1.66 mA
     - 10, 1.34 mA

.. list-table:: Results
   :header-rows: 1

   * - figure
     - signed-off layout
     - attempt 1
     - attempt 2
     - attempt 3 (kept)
   * - drop, VDD
     - 0.758%, 5.30 mV
     - 0.834%, 5.84 mV
     - 0.722%, 5.06 mV
     - 0.632%, 4.42 mV
   * - drop, VSS
     - 1.121%, 7.85 mV
     - 0.823%, 5.76 mV
     - 0.848%, 5.94 mV
     - 0.596%, 4.17 mV
   * - worst place
     - macro_clock_buffer_0 (VSS)
     - g_bank[1].u_bank.u_low (VDD)
     - g_bank[1].u_bank.u_low (VSS)
     - g_bank[1].u_bank.u_high (VDD)
   * - worst standard cell
     - 7.85 mV
     - 3.36 mV
     - 3.20 mV
     - 3.76 mV
   * - setup slack, SS
     - +84.8 ps (run 4)
     - +81.4 ps
     - +91.2 ps
     - +71.8 ps
   * - hold slack, worst corner
     - +10.0 ps (run 4)
     - +10.4 ps (TT)
     - +7.8 ps (FF)
     - +8.3 ps (FF)
   * - global route overflow, tightest area
     - 0, 103%
     - 0, 104%
     - 0, 104%
     - 0, 103%
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - wire length
     - 503,707 um (run 4)
     - 503,152 um
     - 504,922 um
     - 501,113 um
   * - power on the workload
     - 71.94 mW
     - 72.01 mW
     - 71.88 mW
     - 72.00 mW

The rules report was clean on every layout (no shape in the 33 reserved M7
stripes, 2,853 power via shapes on M7 in attempt 3). Grid, macros, routing,
slack, clocks, electrical and parasitics passed on all three rebuilt layouts.
On attempt 3, ``--only drc,lvs,antenna,placement,record`` passed as well,
with a cell area of 9,471 um2 (antenna is not applicable on the kit). The DRC
deck ran on its default 51 of the 252 windows, and each window crosses the
1 um gaps between M8 straps.

What limits the drop now
------------------------

The macros are still the worst place, at 4.4 mV. The largest wire term is
the current spreading along the macros' own M4 pins to the M4-M5 vias, about
1.6 mV, which only denser M5 over the macros would shorten, at the cost of
tracks where global routing is already tightest (103% over the east column).
The worst standard cell (3.76 mV, macro_clock_buffer_5) sits at the east end
of the rows between the columns, 2.2 um of rail from a VSS strap.

Other checks and what was not run
---------------------------------

On the layout of attempt 3, ``--only
equiv,rtl,structure,crossings,corners,sdc,constrained,exceptions,goals,size,gatesim``
passed every check but goals, which could not be judged because that run
measured neither the bench's figures nor the die area. The grid changes
neither, and the placement run above gave a die area of 22,900 um2. The
function checks (bench, coverage, mutants) were not run, since the RTL and
the bench are unchanged, and no whole sign-off was run. The project's own
checks (``make checks``) passed on that layout: the scan shift through all
eight chains, the four-state reset run, the rules report and the design
figures (0 of 13 targets missed).

The setup slack fell by 13 ps and the hold slack by 1.7 ps in the rebuilt
layout, from placement and routing that moved with the grid. Both still pass
and lie within the record's 2% of the period (22 ps) of runs/signoff.csv. The
record check itself ran only with the placement figures, which it passed.
