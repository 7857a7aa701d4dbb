Vanth-STB plan
==============

Vanth-STB is the capability-tagged coalescing store buffer of the server core,
one per core and 128 per die. It sits between the load-store unit and DTLB to
the west and the L1D and tag cache to the east, and is built as one flat
ASAP7 block at 1.0 GHz (900 MHz up to release 3.0). This page is the
specification behind the ports and registers of the Vanth-STB interface:
the structure, the pipelines in cycles, the memories, the clocks and resets,
the floorplan, and the sizes and margins they are derived from.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - store input
     - ``stb_store_pipe``
     - input flop and skid slot, line and region compare, merge or allocate,
       SRAM write stage
   * - line entries
     - ``stb_line_entries``
     - ``LINE_ENTRIES`` entries: line address (42 bits), byte-valid mask (64),
       granule tags and tag-held bits (4 and 4), write-pending bits (4),
       valid, draining, and a drain-request bit
   * - tag queue
     - ``stb_tag_queue``
     - eight entries: region address (38 bits), tags and tag-held bits (64 and
       64), valid, draining, drain-request
   * - load pipe
     - ``stb_load_pipe`` (two)
     - address flops, line and region compare, hit encode, bank request,
       merge, status, output flops
   * - bank arbiter
     - ``stb_bank_arbiter``
     - read address and enable of each bank, loads against the drain
   * - drain
     - ``stb_drain``
     - drain order, sequencer, two staging slots, beat builder, port flops
   * - configuration
     - ``stb_cfg``
     - AXI4-Lite slave and registers on ``clk_cfg``
   * - wrappers
     - ``stb_sram_bank``, ``stb_clock_gate``, ``stb_reset_sync``
     - the two macros of a bank, the ICG cell, the reset synchronizer

``LINE_ENTRIES`` is the one sizing parameter, allowed from 40 to 64. It is
44, the size whose first synthesis came nearest the planned 50,000 cells
(49,797 cells, against 53,041 at 48).

Entries and age
---------------

Entries leave in the order of allocation, so each kind of entry is a circular
buffer: a line entry is allocated at the tail and freed at the head, and the
same holds for the tag queue. A one-bit *order queue* of
``LINE_ENTRIES`` + 8 places records the kind of each allocation, and the drain
sequencer reads it to take line entries and tag entries together in age
order.

An entry is *open* from allocation until the sequencer takes it, then
*draining* until its last beat is accepted. The sequencer takes an entry only
into a free staging slot, and there are two, so at most two entries are
draining, and every draining entry is older than every open one. The block
keeps these invariants, which the ordering models check:

1. A line has at most one open entry, and a region at most one open tag entry.
2. At most one open entry holds the tag of a granule.
3. Every granule with a valid byte in a line entry has its tag held there.
4. The youngest line match of a load is the open one if there is one, else
   the one in staging slot 1, else the one in slot 0. The youngest tag holder
   follows the same order, so no age stamp is kept.

Store pipeline
--------------

A store is taken at edge ``a`` into the input flop. If the input flop is
occupied and cannot move on, the store goes into the skid slot instead, and
``st_ready`` falls at the next edge. ``st_ready`` is the flop of "the skid
slot will be empty".

In cycle ``a+1`` the store in the input flop compares its line with every open
line entry and its region with every open tag entry, then:

- a data store merges into the matching open line entry, or allocates one at
  the tail; its granule's mask bits are set, the tag-held bit is set, the tag
  becomes ``st_tag`` for a full write and 0 otherwise, and the write-pending
  bit is set; the open tag entry of the region, if any, loses its held bit for
  that granule at the store's first compare, even when the store then waits
  for a free line entry;
- a tag-only store sets the tag and held bit in the matching open line entry;
  without one, it updates the open tag entry of the region, or allocates one;
  an open tag entry loses its held bit when a line entry takes the tag.

The loop closes in one cycle: the compare in ``a+1`` reads the entry flops
that the previous store wrote at edge ``a``. A store that needs a new entry
while every entry of its kind is in use waits in the input flop, and makes
the oldest entry eligible to drain.

The SRAM write stage holds the bank, row, data and bit mask at edge ``a+1``,
and the macro writes at edge ``a+2``, which also clears the write-pending bit
unless another store to that granule set it again.

Load pipeline
-------------

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - ``t``
     - address, cap and replay taken into the input flops at edge ``t``
   * - ``t+1``
     - line compare with every line entry and both staging slots, region
       compare with every tag entry, compare with the input flop and skid
       slot of the store pipe; for each class of match (open, slot 1, slot 0)
       the row, the granule's 16 mask bits, its tag and held bit are selected
       and flopped at edge ``t+1``, together with the region matches' held and
       tag bits; retry reason 6 (``CTRL.NO_FORWARD``, or from release 2.1
       ``CTRL.NO_CAP_FORWARD`` for a capability load, with any line match or
       tag holder) is flopped at edge ``t+1`` into the retry bit and a refused
       bit of its own
   * - ``t+2``
     - youngest line match, retry reasons 1, 2, 3, 5 and 6, bank request (none
       for a load already bound for retry), arbitration with the drain, macro
       read at edge ``t+2``
   * - ``t+3``
     - bank select of the read data, flopped with the answer's mask and status
   * - ``t+4``
     - byte masking; output flops loaded at edge ``t+4``
   * - ``t+5``
     - ``fwN_valid``, data, mask and status at the east pins

Every entry field that the answer uses is taken in ``t+1`` from the state of
edge ``t``, the same state that the compare reads, so an entry freed or
reallocated later cannot change the answer. The macro row that the load reads
at edge ``t+2`` holds every store merged by edge ``t``. A store merged at edge
``t+1`` was in the input pipeline in ``t+1`` and makes the answer a retry. A
row freed at edge ``t+1`` is written again at edge ``t+3`` at the earliest.

A load bound for retry sends no bank request. This keeps replayed loads that
are retried for another reason off the bank that the drain needs, which would
otherwise deadlock the drain behind them.

Forwarding off
~~~~~~~~~~~~~~

``CTRL.NO_FORWARD`` lets the core turn forwarding off, for example while it
debugs a forwarding fault or runs a memory-ordering test. Release 1.1 added it
as a functional ECO on the routed 1.0 layout. From release 2.0 it is part of
the RTL and is synthesized and placed with the rest of the design, and the
function is exactly that of 1.1.

The bit is a flop of the settings register on ``clk_cfg``, next to ``FLUSH``
and written by the same byte strobe. Each load pipe reads it in the lookup
stage (``t+1``) and ANDs it with the OR of the load's 44 line-hit signals
(open and draining entries alike) and its three tag-holder bits (open,
slot 1 and slot 0). The result is ORed into the retry bit flopped at edge
``t+1`` (the one that carries reason 1, and reason 5 on pipe 1), so the load
sends no bank request in ``t+2`` and is answered with retry in ``t+5``. A
second new flop, loaded at edge ``t+1`` beside the retry bit, is ORed in
``t+2`` into the drain-wanted bit that reasons 2 and 3 already use. That bit
is flopped at edge ``t+2``, so the load's open line entry and open tag entry
are requested to drain in ``t+3`` by the path that 1.0 has, and are
eligible from ``t+4``. Both new pipe flops sit behind the same clock gates
as the stage registers beside them, so they always belong to the load in
their stage.

The path from the ``NO_FORWARD`` flop to the retry flops is timed as one
``clk_core`` cycle, as every path from the configuration registers is. A
write performed at ``clk_cfg`` edge ``E`` therefore applies to loads
presented in cycle ``E`` or later, and a reset of ``clk_cfg`` alone clears
the bit at the third ``clk_cfg`` edge after the fall of ``rst_cfg_n``, with
the other settings.

The change adds three flops (``u_cfg.no_forward_q`` and
``u_loadN.match_refused`` on each pipe), the two OR trees, a few gates and the
``CTRL`` read-data bit.

Drain
-----

The sequencer takes the oldest open entry into a free staging slot when one
of the conditions of the Vanth-STB interface, section When entries drain,
holds. Slot 0 always holds the older
entry and feeds the ports; when it empties, slot 1 moves down.

A slot of a line entry reads every granule that has a valid byte and no
pending write, on banks that no load uses in that cycle, slot 0 first. Bank
``g`` returns granule ``g``, so the staging registers need no steering. When
slot 0 has been refused bank ``g`` by loads in each of the two previous
cycles, it takes the bank from a load that is not a replay. The entry's mask,
tags and held bits are read only once every granule has been read and none is
pending, which is at least two cycles after the seal, so a store that lands in
the seal cycle is in the beats. A tag entry's beat is likewise built from its
fields no earlier than the edge after its seal, so a tag-only store that lands
in the seal cycle is in the beat.

Slot 0's beats go out in the order of the Vanth-STB interface, section Line drain: clear,
data, set.
Tag entries give one beat and read no bank. The entry is freed at the edge at
which its last beat is accepted.

The port flops of each drain load only when their port is ready or not valid,
so ``dr_ready`` and ``tg_ready`` drive a few clock gates rather than six
hundred flops. The valid flops run on the free clock.

Memories
--------

The eight ``fakeregfile_64x64`` macros (64 words of 64 bits, one read port
and one write port, bit write mask, separate read and write clocks, synchronous
read) form four granule banks. Bank ``g`` holds granule ``g`` of every line,
bits 63:0 in macro ``2g`` and bits 127:64 in macro ``2g+1``, at the row of the
entry's index. Rows ``LINE_ENTRIES`` and above are unused.

The kit's model of the macro has the wrong ports, so the project has its own
(``tb/fakeregfile_64x64.v``). A write takes ``wdata`` where ``wmask`` is 1 at
the rising edge of ``wclk`` when ``wen`` is 1. A read samples ``raddr`` at the
rising edge of ``rclk`` when ``ren`` is 1 and holds ``rdata`` until the next
read. A read and a write of one word on one edge return the old word. The
block never relies on that case: the drain skips a granule with a pending
write, and a load that could meet a write is retried.

The macro has only a typical Liberty view, so its timing carries a 10% derate
and every figure that rests on it is an estimate.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 3.0 each bank's read clock and write clock pass through a clock
gate of their own in ``stb_sram_bank``, so a macro's clock pins toggle only in
cycles that may use them. The macro's view charges 1.345 pJ on every edge,
rising and falling, of ``rclk`` and of ``wclk`` whatever ``ren`` and ``wen``
are, which at 900 MHz is 2.42 mW a pin, and the sixteen pins on the free core clock took
38.7 mW of release 2.1's 71.41 mW in the workload. The two macros of a bank
always read and write together, one above the other in the same column, so
one gate a bank and port serves both, eight gates in all. A gate a macro
would double the gates and save nothing more.

.. list-table::
   :header-rows: 1

   * - gate
     - opens in cycle ``c`` when
   * - ``g_bank[g].u_bank.u_write_clock_gate``
     - ``write_valid[g]``, the store's SRAM write stage holds a write of bank
       ``g``. The flop is on the free core clock with a synchronous reset, is
       loaded at edge ``a+1`` for every store that merges into granule ``g``
       and clears at the next edge without one, so the macro writes at edge
       ``a+2``
   * - ``g_bank[g].u_bank.u_read_clock_gate``
     - a load pipe's match stage holds youngest bytes of granule ``g``
       (``match_valid`` and a nonzero ``match_mask`` with ``match_granule``
       equal to ``g``), or a staging slot needs granule ``g`` (the slot holds
       a line entry with bytes in granule ``g``, whose granule ``g`` is
       neither done nor arriving, and no write of granule ``g`` to the slot's
       row is pending), which is the drain's own read condition

A cycle in which a gate stays shut is *idle* for that bank and port, and the
macros' clock pins do not rise at the edge that ends it. Both gates are ``ICGx1``
cells behind ``stb_clock_gate``, forced open through their enable while the
core domain's synchronized reset is asserted, and opened by ``scan_en``
through the cell's test enable, as every other gate of the block.

The write enable is a register, so the write gate is exact. The read enable
leaves out the arbiter's grant and the load's retry terms, which come late in
the cycle, and so is a superset of the bank's reads. It differs from the reads
only for a load in the match stage that is bound for retry, and in the
workload run of the testbench the read clocks ran in 37.3% to 41.5% of cycles,
exactly as often as the banks were read. The enables are timed as one core
cycle to the gates' clock pins, which sit at the roots of the macro branches
and so see the clock earlier than the macros do.

A macro's read data changes only at a read, and a shut read clock holds
``rdata`` exactly as an edge with ``ren`` low does, so the gates change no
value that the block uses.

Clocks and resets
-----------------

``clk_core`` has one tree from its south pin. Every line entry, tag entry,
pipeline group, staging slot and port group is clocked through an
``stb_clock_gate``, whose enable is the group's load condition, whose test
enable is ``scan_en``, and which the domain's synchronized reset forces open.
``clk_cfg`` is divided from ``clk_core`` outside the block and delivered with
aligned rising edges, so paths between the two are timed as one core period.
Its small tree is balanced to ``clk_core`` at the registers that cross.

The tree builder takes the registers and clock gates, with a skew target of
30 ps, and the built tree is evened out once more before anything else is
hung on it. The macros are clocked apart from the tree builder. From release
3.0 each macro branch starts at its bank's clock gate, so the whole branch
stops when the gate shuts. The tree step takes the eight gates off the
register clock together with the macros' clock pins, so that the tree builder
neither balances them nor builds under them. Once the tree stands, each gate
drives a ``BUFx16f`` beside it, which drives a ``BUFx16f`` beside each of
its bank's two clock pins, with a repeater on any wire longer than 45 um. A
port's four gates hang on one trunk net of the register tree, driven within
50 um of the macros' clock pins and never a net that drives registers or
feeds a capture gate of the short-path pairs below. The flow builds each candidate net in three ways (the
gates beside the net's driver, or in the middle of the pins straight on the
net or behind a root buffer) and keeps the one whose pins come nearest the
port's target at FF with no branch pin over 50 ps at SS:

- The read ports are aimed at the registers' mean arrival, because the read
  address paths bind setup.
- The write ports are aimed 75 ps ahead of the registers at the fast corner,
  and come as early as a tree net within that reach allows. Their data, mask and
  address come straight from registers that switch about 31 ps after their
  clock, and the macro's typical view asks for 50 ps of hold at every corner,
  so a write pin clocked with the registers needs 40 ps or more of delay cells
  with the hold uncertainty and margin, about five buffers on each of 1,080
  write pins. The write paths keep over 500 ps of setup at the slow corner.
  The read address and enable pins, 56 in all, keep the registers' clock and
  take what hold repair gives them.

Hanging each macro pin's buffer straight on the tree loaded the tree's nets
with their wires and delayed the clock gates beside the taps by up to 40 ps.
The gates and the read root keep that load off the tree.

Release 2.0's tree left the write lead at 42 ps (the registers' mean
arrival less the write pins' at FF, 70 ps in release 1.1), and left the
capture gates of three short-path pairs 6 to 12 ps later than their launch
gates, which cost about 950 more hold buffers than release 1.1. From release
3.0 the write gates sit beside the driver of the trunk's first branch, about
45 to 50 ps after the clock pin at FF, and drive their repeated wires to the
banks on M5 and M6. The gate, its buffer, a repeater and the pin buffer take
60 to 90 ps, so the write lead is about 48 ps at FF, short of the 50 ps
aimed at (run 28). After the tree is built, the clock pin of the capture gate
of each pair below is moved onto its launch gate's clock net or a tree net
above it that drives no register (never onto a gate's output), whichever
brings the capture
registers' mean arrival at FF nearest the launch registers', and the tree
builder chooses its own root buffer:

.. list-table::
   :header-rows: 1

   * - launch gates
     - capture gate
   * - the drain's slot data gates
     - ``u_drain.u_dr_gate``
   * - ``u_store.u_in_gate``
     - the store's write gates ``u_store.g_bank[g].u_write_gate``
   * - ``u_loadN.u_answer_gate``
     - ``u_loadN.u_out_gate``

The clock steps run in this order: the register tree, the sizing of tree
cells over the slew target, the capture gate moves, the macro branches, the
trunk spacing, the ``clk_cfg`` root delay, the trunk spacing again, a second
sizing, the scan reorder by leaf cluster, and setup repair.
Hold is repaired once, after global routing, because the routed clock moved
registers by a few ps and endpoints repaired at the tree step took a second
round of buffers. The flow reports the hold paths by class after the tree
step and again after global routing, so a tree that costs hold buffers is
seen before sign-off.

Every pin of the clock paths is held to a transition of at most 60 ps at
SS, and so at every corner. This covers the clock ports, the inputs of the
tree's buffers and inverters, the clock gates, the registers' clock pins and
the macros' clock pins, and the inputs of the macro branches' gates and buffers.
The constraints of both modes set it with ``set_max_transition 60 -clock_path``
on all clocks. Three bounds set the figure:

- The kit characterises its cells for input transitions from 5 to 320 ps,
  with table points at 40 and 80 ps, and the macro's clock pins from 9 to
  227 ps. A 60 ps edge is timed well inside every table.
- Between 20 and 90 ps of input transition, a clock buffer's delay at SS
  grows by about 1.5 ps for every 10 ps (``BUFx12f`` driving 25 fF, from 30.4
  to 40.8 ps), and a scan flop's clock-to-output by about 1.7 ps. At 60 ps a
  stage costs at most about 7 ps more than at the tree's sharpest edges of
  about 20 ps, which keeps the spread of slew between branches a small part of
  the 30 ps skew target. A 90 ps edge cost 10 ps a stage.
- Sign-off holds the registers' clock pins to 60 ps at TT. On this tree the
  slews at SS are about 20% above those at TT, so the same figure at SS keeps
  the registers well under sign-off's bar.

The tree is built to the limit at SS with 10 ps to spare for routing. The
tree builder aims the registers' clock pins at 33 ps, the library's own pace,
since the limit alone let it aim at 46 ps. From release 3.0 the builder
chooses its root buffer, since no macro root hangs on the trunk's first net
any more; in release 2.0 the ``BUFx8`` that it chose drove that net, with the
write root on it, at 85 ps, and a ``BUFx16f`` was set. The gate's own buffer,
the repeaters and the 50 um reach keep every net of a macro branch short.
Before them, one root drove all eight pin buffers over 140 um of wire and saw
90 ps. Once the macros and the ``clk_cfg`` delay stand,
each tree buffer or inverter whose loads see more than 50 ps is sized up one
step at a time. The clock gates are ``ICGx1`` cells, which keep their size, so
a gate's output net is left as the tree builder made it.

Up to release 3.0, hold repair aims at a margin of 12 ps over the sign-off's
hold check (release 4.0 aims at 10 ps, section Release 4.0 at 1.0 GHz). The
margin comes from the gap between the flow's final hold target and the
sign-off's result, which was 9.1 ps at most on this block (a margin of 10 ps
left 0.9 ps at sign-off), rounded up to 12 ps. The gap is measured again on
every layout that changes the clock structure. Hold repair may use the kit's hold buffers
HB1xp67 to HB4xp67 from the clock tree on. The flow's bar on the weak ``xp``
cells keeps them out of the tree and the port buffers.

``stb_reset_sync`` holds two flops with asynchronous clear, whose output is
the *immediate* reset, and two plain flops behind them, whose output is the
*synchronized* reset. The domain's ready and valid outputs are forced to 0 while
either reset is active, so the forcing starts at the fall of the pin and ends
only when the synchronized reset is released. The synchronized reset drives
every synchronous reset and every
clock-gate override. ``scan_mode`` holds both inactive. The minimum reset
length of 8 cycles of the domain's clock covers the four flops and one edge of
synchronous reset, with margin.

Scan
----

Full scan with eight chains whose lengths are within 10% of each other,
stitched by location after the first global placement. Once the clock tree
stands, each stretch of a chain between its ends and lockup latches is ordered
again by leaf cluster, in the tree's own order, so that neighbours in a chain
share their clock path and only the shift paths between clusters need hold
buffers. The flops keep
their chain, so the lengths and the lockup latches do not change. The synchronizer flops
with asynchronous clear and the spare flops are the only flops left out of the chains. A lockup
latch separates flops of the two clocks in a chain. The scan ports are in the
RTL, with ``scan_out`` tied to 0 until insertion. In shift mode both clock pins
run at 100 MHz.

Floorplan
---------

Data flows from west to east. The store and load inputs are flopped beside the
west pins, and the line entries with their comparators fill the west part of
the core, which holds most of the flops. The macro band sits east of centre,
as two columns of four macros: banks 0
and 1 in the west column, banks 2 and 3 in the east column, each facing its
pins into a shared channel of about 15 um that holds the bank muxes and write
steering. The band is two macro widths (2 x 8.36 um) and the channel, about
32 um (34 um with the 1 um halos), and its west edge is placed so that the
array to its west and the merge and drain logic to its east come out at about
equal density.
Macro obstructions end at M4, and M5 and M7 are vertical, so write
data crosses the west column and read data crosses the east column on M6. The
forward merge, the drain staging and both drain port groups fill the east part
beside their pins. The tag queue sits south of the entry array, and the
configuration block and test logic sit beside the south pins.

Pins: stores and load addresses on the west edge, drains and forwarded data on
the east edge, the AXI4-Lite port, clocks, resets and test ports on the south
edge.

Release 2.0 replaces 1.1 at integration without moving a wire, so it keeps
1.1's die, core, rows, macro places and every pin's shape, layer and place. A
start layout generated from the 1.1 final layout holds them (die, rows, tracks,
the eight macros and the pins). The floorplan places the pins from it, stops if
a macro is placed anywhere else, and sign-off's frozen check holds the final
layout's pins, pin order and outline to it.

The manufacturability rules are applied by script at build time from the kit.
Clock trunk nets, from the root to the last buffer above each leaf cluster,
are routed on M5 and M6, and leaf nets on M2 to M4. A clock net that feeds a
buffer, an inverter or a clock gate is trunk, and a net that feeds only
register, latch and macro clock pins is a leaf. A clock gate counts as a cell
above its leaf cluster, so the net that feeds a gate is trunk, and so is a
gated net that feeds a buffer. No trunk drives a clock pin of a register,
latch or macro, and the flow stops at the tree step and before each routing
step if one does. Every cell with four or more signal inputs gets one site
of padding on each side, at every legalization. A quarter of the M7 tracks, in stripes of 16 tracks in every 64
measured from the block origin, are routing blockages, and the power grid
keeps out of them.

A clock net reaches its cells' M1 pins through short wires below its own
layers, on M1 to M4 for a trunk and on M1 for a leaf. Each connected piece of
that wiring, vias included, must reach exactly one pin of the net, rise to the
net's own layers and hold or span at most 0.5 um. The length is about ten M5
tracks (0.048 um) or two rows (0.27 um), enough to step from a free track to
a pin in a crowded row. The limit is per pin, so two pins less than about
1 um apart may be joined by their two pieces and a short hop on M5. A piece
that joins two pins, reaches none or stays below is a violation, and so is
any clock shape above its class's layers, a via's landing included. The
rules report lists every pin-access wire with its net, layer and length, and
the clock layer check that ends ``make final`` holds the same limits and
stops the flow on a violation.

The router joins two pins of a net that stand in one gcell (0.57 um) or in
neighbouring ones on M2 to M4, whatever the net's layer range, as between a
clock gate and the root buffer of its subtree placed beside it. After the
macro branches and again after the ``clk_cfg`` delay, each tree cell or gate
whose pin centre stands within 1.5 um in x and y of another pin centre of its
input trunk is moved 1.5, 3 or 4.5 um, toward its own loads, and the
``clk_cfg`` delay buffers are placed 1.5 um apart. The sizing, repairs and
legalization that follow move pins again, and the spacing is not checked
after them: in run 41, 44 trunks had two pin centres within 1.5 um after the
tree step, and the routed layout has 46 such pairs, the closest 0.45 um
apart. The router rose to M5 between all of them, and the clock layer check
is what holds the rule.

The power grid has M1 and M2 rails, M5 and M6 straps that also cross the
macros' M4 supply pins, M7 straps outside the reserved stripes, M8 straps of
2 um at 6 um a net laid straight over the macros' M6 straps, and M9 straps of
2 um at 10 um a net. The macro rows stand 30 um apart, a multiple of the M8
pitch, and the grid script stops if a row is off it. The macros' own grid cuts
the core straps only within half the rows' 1 um halo, so that no core strap
beside a macro column is lost. The block's supply pins are its M9 straps.
Signals route on M1 to M7. The block's own static drop is designed to 1% of
the supply, half of the specification's 2%, to leave the other half to the
core's grid above the M9 pins. The drop is solved at the typical corner
(7.0 mV at 0.7 V), with each macro at its Liberty power of 5 mW plus the
specification's 2.5 mW, 60 mW or about 86 mA for the eight macros.

Spare cells
-----------

The block carries spare cells so that the next functional change can be made
in metal alone, with every base-layer shape kept. A change takes the inputs it
needs off a spare's tie net and wires the spare's output, on the routing
layers only. The spares are grouped in clusters, each of which holds the
cells that the block's changes are made of. Release 1.1's change used OR,
AO and OA gates, inverters, buffers and scan flops, and NAND2 and NOR2 are
added because any function can be built from them. A clock gate stands
beside the flop, so that a change that adds a register clocks it from a gate
of its own instead of loading a gated leaf of the tree. Every spare is LVT, the
block's main flavour, to keep leakage low. A metal-only change cannot resize a
cell, so the inverters, buffer, OR2 and OA21 are the x2 drives, which drive a
net of the grid's distance without a further buffer.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per cluster
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``icg``
     - ``ICGx1_ASAP7_75t_L``
     - 1
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 1
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - 1
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1

A cluster is named by its grid column and row, each of two digits and counted
from 0 at the south-west corner of the core, and its cells are
``spare_<col>_<row>_<kind>``. Every input of every cell of the
cluster, the flop's ``D``, ``SE``, ``SI`` and ``CLK`` and the clock gate's
``CLK``, ``ENA`` and ``SE`` included, is on the cluster's tie net
``spare_<col>_<row>_tielo``, and every output is left without a net. The
spare flops are in no scan chain and on no clock net. A register that a
change adds beside a register of the block, behind the same clock gate, is
clocked from that register's leaf net of the tree and stitched into its chain
just ahead of it. A register with an enable of its own would need the
cluster's clock gate on a trunk net, which a change on M2 and M3 cannot reach
without trunk wire below M5, so the spare patch stops on such a change. No
other
instance or net name of the block begins with ``spare_``.

The cells of a cluster stand side by side in one row, west to east in the
order of the table with the tie between the buffer and the NAND2, 5.454 um
(101 sites) long. ``AO22x1`` has four signal inputs, so it has a free site on
each side, as the padding rule gives every such cell. The clock pins of the
flop and the clock gate are clock inputs, so the flop has three signal inputs
and no padding, as for the block's other scan flops.

Grid
~~~~

The clusters stand on a grid of 8 columns by 10 rows over the core, one at
the centre of each grid cell, so 16.05 um apart east to west and 16.82 um
apart south to north. Each is centred on its point, in the row nearest it, on
the row's sites and in the row's orientation. A point whose cluster would
overlap a macro or its 1 um halo moves, in its own row, to the nearer side of
the macro column. These are columns 4 and 6 in rows 1 to 8, moved 4.03 um west
and 3.06 um east. A cluster that meets a tap, an end cap or another placed
cell moves to the nearest free span within 1.0 um of its point (the east-west
and north-south offsets added). A point with no such span would break the
bound below, so the flow stops on it.

Any point of the core lies within half a column pitch and half a row pitch of
a grid point, which is 8.03 + 8.41 = 16.44 um in Manhattan distance. The moved
points keep that bound, because the macro between a moved point and its
place holds no logic. A scan of the core at 0.2 um steps finds the largest
distance to a grid point at a corner of the core, 16.44 um. Within a cluster,
the centre of each cell lies at most 2.54 um from the cluster's centre (the
``OA21x2`` at the east end). The largest Manhattan distance, between cell
centres, from any logic cell to the nearest spare of each kind is therefore
16.44 + 2.54 + 1.0 = 20.0 um.

A logic cell here is every placed standard cell that is not a spare, a spare's
tie, a tap, fill, a decap cell, or a clock-tree buffer or inverter. The
distance is Manhattan because a metal-only reroute runs along the routing
grid. At the bound, the wire to a spare and the wire back each add about 3.7 fF
(the kit's M2 figures). By the kit's SS tables, an ``OR2x2`` that drives
4.3 fF instead of 0.6 fF is about 10 ps slower and an ``INVx2`` about 14 ps,
while the x1 gates pay 17 to 21 ps. The weakest driver that the flow allows
pays over 50 ps to reach a spare at the bound, so a change on a path with
less slack than that needs the spare's input from a stronger driver.

Cost
~~~~

The 80 clusters hold 960 instances: 160 inverters, 80 of each of the seven
other gates, 80 clock gates, 80 flops and 80 ties. That is 1.6% of release
1.1's 58,377 placed instances, within the usual 1 to 2%. The grid is sized
for changes of a few gates and registers near one another, such as a bit
added to a register or a condition added to a control path, which find the
clusters within the bound. A change of release 1.1's size does not fit. Its
two 47-input OR trees would take 92 two-input gates, more than the 16
clusters around them hold of the OR-capable kinds, and would add about six
gate levels to the lookup stage at 35 to 50 ps each, far past its slack.
Such a change needs new cells in the base layers. A denser grid would cost
area in an outline that is frozen, and a sparser one would lengthen the
reroutes past the bound above.

.. list-table::
   :header-rows: 1

   * - item
     - one cluster
     - 80 clusters
   * - instances
     - 12
     - 960
   * - cell area
     - 1.443 um2
     - 115.5 um2 (1.3% of release 1.1's 8,697 um2)
   * - leakage at TT
     - 13.8 nW
     - 1.10 uW

The leakage is the Liberty's mean over the input states of each LVT cell. It
is 0.1% of the block's 1.13 mW at TT in release 1.1's sign-off, most of which
is the macros' 1.03 mW, and about 1.2% of the standard cells' 95 uW. Over the
128 copies on the die, the spares leak about 140 uW.

The spares are placed by the flow after the macros, taps and power grid and
before global placement, fixed, and connected to the supplies. The gates, the
ties and the tie nets are dont_touch from the start. The flops are made
dont_touch only once the clock tree is built, because the tree builder stops
on a dont_touch register. The scan stitching and its checks leave every
``spare_`` flop out, so no repair, resize, buffer removal, scan step or
legalization of the flow moves, sizes, buffers, stitches or removes a spare.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is made on the routed layout of the release before it, rebuilt by
make and held to that release's DEF checksum. The change's RTL is synthesized
on a copy, and each register whose next state differs is mended at the input
pin of the layout's logic nearest to it that can take the new function of at
most four signals that the layout already carries, such as the old net at that
pin and a new register's output. Synthesis maps each such function onto the
spare masters alone, and each gate takes the nearest free spare of its master
to the cell whose pin it drives, within the bound above. The patched layout
is proved equal to the changed RTL's netlist before any wire is drawn, and a
change that finds no spare within the bound stops.

A used spare's inputs leave the tie net. Each pin that leaves a net has the
net's via and contact on that pin removed, and the rest of the net's wiring
stays, as a stub where it led only to that pin. The new nets are routed whole,
and a net that gains a load is joined by a branch from the nearest point of
its wiring on M2 or M3. Every other net is held as fixed wiring while the
router runs, so no neighbour moves. The routes run on M2 and M3 with vias V1
and V2, and each new or cut pin contact changes a V1 via and its M1 landing.
A change therefore alters five layers, M1, V1, M2, V2 and M3, and costs five
masks, counted as one per layer. Every base layer, V0, M4 to M9, the vias V3
to V9 and Pad stay as drawn. The router is held to M2 and M3, and a change
that does not route there stops, because M4 would add V3 and M4 to the masks
and needs a sign-off configuration of its own. A new clock connection is a branch of a leaf net, on M2 and M3, and
no wire enters the reserved M7 stripes.

A metal-only change adds no cell, so hold is met without new cells. Where a
new path is short, a spare buffer or inverter pair is put in it as delay, or
the route is lengthened, and the change's record says which.

Sizes
-----

Each line entry costs about 810 cells in synthesis (49,797 cells at 44
entries against 53,041 at 48 in the first synthesis). The release 2.0 RTL at
44 entries synthesizes to 52,008 cells with 10,907 flops (run 23). The cell area
is about 8,070 um2 with each flop counted at the size of its scan flop,
larger than the first estimate of 7,000 um2 because each flop with only an
inverted output keeps an inverter to hold the RTL's polarity. The eight
macros take 1,873 um2.

The outline is a rectangle 1.3 times as tall as wide, sized for 46% starting
utilization of cells and macros, with a margin of 2.16 um between die and
core, and frozen at RTL freeze. Release 2.0 keeps release 1.1's die and core,
so the spare cells come on top of the 46%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 132.732 x 172.530 um (22,900 um2)
   * - core
     - 128.412 x 168.210 um (21,600 um2)
   * - macro band
     - two columns of 8.36 um with a 15 um channel, at 56% to 81% of the
       core width
   * - starting utilization, without the spare cells
     - 46.0% (8,069 um2 of cells and 1,873 um2 of macros)
   * - starting utilization, with the spare cells
     - 46.6% (115.5 um2 more)

The macro band is 2 x 8.36 um of macros and the 15 um channel, from 72 um to
104 um of the core's width, and leaves about 72 um of core width to its west
for the entry array and about 25 um to its east for the merge and the drain
staging. Placement,
clock tree and hold repair raise the utilization to 49.7% in the final layout
of release 2.0, or 50.2% with the spare cells (run 23).

Power
~~~~~

Release 3.0's budget in the workload at TT is 50.0 mW, counted as sign-off
counts it (the macros' typical view plus the specification's 2.5 mW a macro),
with at most 1,321 hold buffers and at most 8,864.9 um2 of cells, spares
included. Release 2.1 burned 71.41 mW there. With the macro clock gates, the
sixteen clock pins take about 8 x 2.42 mW x (0.247 + 0.394) = 12.4 mW in
place of 38.7 mW, where 0.247 is the write clocks' duty and 0.394 the read
clocks' mean duty in the workload run, for an estimate of about 45 mW. The
budget holds with the write clocks as they are and the read clocks running in
up to about 64% of cycles.

Release 4.0 at 1.0 GHz
----------------------

Release 4.0 is the block's faster grade. It keeps release 3.0's function,
pins, pin order, outline and port behaviour and closes with ``clk_core`` at
1.0 GHz (1,000 ps) and ``clk_cfg`` at 500 MHz, so a core at 900 MHz can take
it in place of 3.0. The outside delays of every port stay as they are in ns,
so each neighbour keeps its share, and the block's own share of each port
path is 111 ps shorter (222 ps on the AXI4-Lite port):

.. list-table::
   :header-rows: 1

   * - port group
     - outside delay
     - block's share at 900 MHz
     - block's share at 1.0 GHz
   * - store port in and out
     - 450 ps
     - 661 ps
     - 550 ps
   * - load addresses
     - 555 ps
     - 556 ps
     - 445 ps
   * - L1D and tag-cache ready
     - 500 ps
     - 611 ps
     - 500 ps
   * - forwarded data
     - 500 ps
     - 611 ps
     - 500 ps
   * - line drain out
     - 445 ps
     - 666 ps
     - 555 ps
   * - tag drain out
     - 390 ps
     - 721 ps
     - 610 ps
   * - AXI4-Lite in and out
     - 1.0 ns
     - 1,222 ps
     - 1,000 ps

The shares are counted from the registers' mean clock arrival, before the
30 ps setup uncertainty. The functional constraints take the core period
from one variable (``VANTH_CORE_PERIOD_PS``), which the Makefile and the
sign-off configuration set to 1000, and derive every other figure that
depends on it (``clk_cfg``, the test and reset budgets, the reset bounds).
With 1111 the same layout is timed for the 900 MHz grade, by sign-off's
timing, clock and power checks. Sign-off's window for the registers on port
paths is 5% of the period, 50 ps at 1.0 GHz.

Slack budget
~~~~~~~~~~~~

Release 3.0's final layout, timed at 1,000 ps and 2,000 ps at SS with
sign-off's parasitics (run 31), has no path under zero. Paths of
``clk_core``, between the clocks and at the core ports lose 111 ps against
900 MHz, paths inside ``clk_cfg`` and at the AXI4-Lite ports 222 ps. The
worst groups:

.. list-table::
   :header-rows: 1

   * - path group
     - worst at 1,000 ps
     - cause
   * - load address to the line match masks (``u_load1.look_address`` to
       ``u_load1.match_older_mask``, and pipe 0)
     - +9.4 ps (pipe 0 +16.9)
     - fan-out wire: one address register drives the comparators of all 44
       line entries, 8 tag entries and the store pipe across the entry array
   * - ``dr_ready`` to the line entries' valid and count, and the tag
       drain gate
     - +19.7 ps
     - logic depth behind a port with 500 ps outside, the drain accept that
       frees the entry in the same cycle
   * - line byte masks to the drain's beat gate and to the macro read
       address
     - +32.2 and +35.0 ps (the second an estimate)
     - logic depth and macro access: the next-entry select and the row
       select to the SRAM read address
   * - store input address to the store's empty flag and the drain order
     - +36.2 ps
     - logic depth of the store compare and allocate
   * - drain slot rows to the line drain data flops
     - +50.1 ps
     - placement distance: merged data to the east edge
   * - output ports (line drain, forwarded data, tag drain, store)
     - +112.0, +112.1, +150.5, +274.5 ps
     - none binding
   * - input ports (store, load, AXI4-Lite)
     - +162.0, +164.0, +658.5 ps
     - none binding
   * - ``clk_cfg``
     - +401.0 ps
     - none binding

95 endpoints lie within 50 ps of zero. A path that ends at a macro pin or
starts at its read data is an estimate, because the macro has a typical view
only and is timed with a 10% derate. Hold does not depend on the period, but
release 4.0 is synthesized, placed and repaired again, so its hold is
measured on its own layout and not carried over from 3.0.

Timing plan
~~~~~~~~~~~

No group is under zero, so no path report calls for an RTL change, and
release 3.0's RTL is release 4.0's RTL. It is frozen from the start. The
forwarding latency stays at 5 cycles, because no stage may be added on the
load path. Should a 4.0 layout leave a group under zero that the steps
below cannot close, the RTL changes are taken in this order, each named by
its path report and timed at placement before the next:

1. Duplicate each load pipe's look address register, one copy for each half
   of the line entries, the tag entries and the store compare on the first
   copy's half. Both copies sit behind the pipe's one look gate with the same
   enable, carry a keep attribute so that synthesis does not merge them, and
   go into the scan chains as any other register. A bench assertion checks in
   every cycle that the copies are equal, and the load pipe is proved equal
   to release 3.0's on its outputs.
2. Free a line entry in the cycle after its last beat is accepted in place
   of the same cycle, which takes ``dr_ready`` off the entries' valid and
   count flops. The interface samples ``dr_ready`` in the cycle of the beat,
   so it cannot be flopped first. The bench's full-buffer and sustained
   workloads must keep a line every four cycles.

Synthesis, placement and setup repair all see the 1,000 ps period. The
floorplan is release 1.1's, which the drop-in keeps. The clock tree is built
as in release 3.0, with three changes:

- The tree step sizes its buffers to 42 ps at SS in place of 50 ps.
  Release 3.0's routed tree came out 8.7 ps above the tree step's largest
  estimate (58.9 ps against 50.2 ps), at ``clkbuf_leaf_4__011447_/A``. That
  pin is the input of a leaf buffer below a gated subtree's root buffer
  (``BUFx6f``), whose loads are spread over 82 um, so the sizing reaches
  its driver. The routed tree is held to 55 ps at SS, 5 ps inside the
  60 ps limit, and the clock report lists the ten largest pins.
- The tree cells are sized once right after the tree is built, before the
  capture gates are moved, the macro branches are hung and ``clk_cfg`` is
  delayed, so that those steps align to the drive strengths that the routed
  tree keeps. A second sizing after them takes the loads that they add.
- A tap whose pins would see more than the slew target with the macro gates
  on it has its driver sized up before the tap is judged. In the first 4.0
  layout the target alone turned the write gates away from the trunk's first
  branch and left the write lead at 22.7 ps at FF.

The capture gate moves of release 3.0 stay. They keep a capture gate's
registers within a few ps of their launch registers' mean arrival at FF; in
runs 34 and 35 every gate already stood 0.7 to 9.1 ps from its launch
registers on the net the tree builder gave it, and none moved. Every
register on a port path must stay within sign-off's window, which sign-off's
clock check reads at every corner, and no useful skew is planned.

The repairs run in this order: setup repair with sizing and threshold
voltage swaps at the tree step, then one repair after global routing that
closes setup first and hold second. Hold repair may not take any path below
zero setup slack, and nothing sizes or swaps a cell after it, so no step
undoes it. SLVT cells may make up at most 35% of the instances (3.0 used
2.4%). Hold repair aims at a margin over sign-off's hold check that is
measured again on the 4.0 layout: with 12 ps the sign-off found +8.8 ps at
SS and +7.5 ps at FF, 3.2 and 4.5 ps less than the flow (run 34), so 4.0
aims at 10 ps, which left at least +10.4 ps at sign-off (FF) and 1,687 hold
buffers (run 41). The run record gives
the setup slack of each input port group after hold repair.

The power at 1.0 GHz is estimated from 3.0's groups at TT. The macros'
fixed 20.0 mW stays, and the rest of the macros' 33.83 mW and the clock,
sequential and combinational groups grow with the clock rate:

.. code-block:: text

   20.0 + (13.83 + 2.12 + 3.76 + 5.25) x 1.111 + 1.14 leakage = 48.9 mW

This is within the 50.0 mW goal with 1.1 mW to spare. The margin does not
cover the whole of the allowances below: 5% more cell area in the clock,
sequential and combinational groups would cost about 0.6 mW, and a clock
group 20% larger about 0.5 mW. Extra sizing and hold buffers must therefore
stay small, and every layout run's power is read from its sign-off run. The
static drop is solved again by sign-off at that power. The cell area goal is
9,274.2 um2 (3.0's 8,832.6 um2 and 5%), spares included. Release 3.0
missed its own target of 1,321 hold buffers with 1,699, and that count is
4.0's ceiling.
