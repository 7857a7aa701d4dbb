Run 2: first placement
======================

The synthesized netlist of run 1 (48 entries, 53,041 cells) was placed on the
designed floorplan (commit 9fe7b8d): outline from the netlist at 46% with each
flop counted at its scan flop's size, the macro band east of centre with both
columns facing a 15 um channel, pins by edge, padding on the 162 masters with
four or more signal inputs, the reserved M7 stripes, and the grid to M9. Scan
flops were swapped in after the floorplan, and eight chains were stitched by
location after global placement.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - die
     - 133.326 x 173.340 um (23,111 um2), aspect 1.300
   * - starting and placed utilization
     - 46.0%, 48.2%
   * - setup at SS after placement (ideal clocks)
     - WNS +130.5 ps, TNS 0
   * - setup at SS, trial global route
     - WNS +76.6 ps
   * - hold at FF before the clock tree
     - -0.19 ps
   * - SLVT share
     - 0.8% of 57,526 cells
   * - scan
     - 8 chains of 1,322 or 1,323 flops, 2 lockup latches
   * - density by region
     - west 52%, channel 13%, east 48%

The worst paths are the load pipes' hit encode in ``t+2`` (+130 ps),
``tg_ready`` into ``st_empty`` (+136 ps) and the entry mask to the macro read
address across the array (+158 ps). The trial global route found 13 M6 gcell
edges over the macro columns above their adjusted capacity, the east-west
pinch that the plan expected over the band. The channel holds little logic,
because the bank muxes are small. The floorplan check passed all 16 items and
failed, as it should, on DEFs with a turned macro, a moved pin, a cut chain, a
strap in a reserved stripe and a padded cell pushed against its neighbour.
