Vanth-STB interface
===================

Vanth-STB is the store buffer of one core. It accepts one committed store per
cycle from the load-store unit, coalesces stores into 64-byte line entries,
forwards buffered bytes to two load pipes, and drains lines in age order to
the L1D and their capability tags to the tag cache. This page states what you
see at the ports and registers, cycle by cycle, so that you can build a model
of the block from it. The Vanth-STB plan gives the structure behind it.

Terms
-----

A *granule* is 16 bytes (address bits 3:0 zero). A *line* is 64 bytes, four
granules, named by address bits 47:6. A *region* is 1 KB, 64 granules, named
by address bits 47:10. Granule ``g`` of a line is address bits 5:4, and
granule index ``i`` within a region is address bits 9:4.

Cycle ``t`` is the ``clk_core`` period that ends with rising edge ``t``. A
transfer on a valid/ready pair happens in cycle ``t`` when both are 1 during
that cycle, and is taken at edge ``t``. Every output changes only after a
rising edge of its clock, except the forcing to 0 during reset described under
Resets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.111 ns
   * - ``clk_cfg``
     - in
     - configuration clock, ``clk_core`` divided by two outside the block,
       rising edges aligned with every second ``clk_core`` edge
   * - ``rst_core_n``
     - in
     - reset of the ``clk_core`` domain, active low, asynchronous assertion
   * - ``rst_cfg_n``
     - in
     - reset of the ``clk_cfg`` domain, active low, asynchronous assertion

Both clocks are synchronous. Paths between them are timed, and no signal
between them passes a synchronizer.

Store port
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``st_valid``
     - in
     - a store is offered
   * - ``st_ready``
     - out
     - the block takes the store; driven from a flop
   * - ``st_addr[47:4]``
     - in
     - granule address of the store
   * - ``st_be[15:0]``
     - in
     - byte enables within the granule; bit ``b`` is byte ``st_data[8b+7:8b]``
   * - ``st_data[127:0]``
     - in
     - store data
   * - ``st_tag``
     - in
     - capability tag written with a full-granule store or a tag-only store
   * - ``st_tag_only``
     - in
     - the store sets or clears the tag of granule ``st_addr`` and writes no
       data; ``st_be`` and ``st_data`` are ignored
   * - ``st_flush``
     - in
     - level: while 1, every entry is eligible to drain
   * - ``st_empty``
     - out
     - 1 when the block holds no store at all; driven from a flop

A data store writes the bytes of granule ``st_addr`` whose enable is 1. When
``st_be`` is ``16'hFFFF`` the store is a *full* write and the granule's tag
becomes ``st_tag``. Any other non-zero ``st_be`` is a *partial* write and the
granule's tag becomes 0. A data store with ``st_be`` zero is accepted and has
no effect. A tag-only store makes the granule's tag ``st_tag`` and leaves its
data.

``st_ready`` is 1 while the block can take a store. It can fall only when
stores are waiting for a free entry, and the block then still holds every
store that it took. ``st_ready`` is independent of ``st_valid`` in the same
cycle, so you can present a store in any cycle and hold it until it is taken.

``st_empty`` is 1 in cycle ``t`` when, at edge ``t-1``, no line entry, no tag
entry and no accepted store waiting in the input pipeline was held. It is 0
from the cycle after a store is taken until the last beat of the last entry
has been accepted. A data store with ``st_be`` zero counts as held while it
passes the input pipeline.

Load pipes
----------

Pipe 0 and pipe 1 are alike; ``N`` is 0 or 1.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ldN_valid``
     - in
     - a load looks up granule ``ldN_addr`` in this cycle
   * - ``ldN_addr[47:4]``
     - in
     - granule address of the load
   * - ``ldN_cap``
     - in
     - the load reads a capability: it needs the whole granule and its tag
   * - ``ldN_replay``
     - in
     - the load is a replay of one that was answered with retry
   * - ``fwN_valid``
     - out
     - the answer to the load presented five cycles earlier
   * - ``fwN_data[127:0]``
     - out
     - forwarded bytes; a byte whose mask bit is 0 reads 0
   * - ``fwN_mask[15:0]``
     - out
     - bytes of the granule that the block forwards
   * - ``fwN_status[1:0]``
     - out
     - 0 no tag information, 1 tag held and clear, 2 tag held and set, 3 retry

Every load is taken; there is no ready. A load presented in cycle ``t`` is
answered with ``fwN_valid`` = 1 in cycle ``t+5``, exactly, in every case
outside reset (see Resets). When
``fwN_valid`` is 0, ``fwN_data``, ``fwN_mask`` and ``fwN_status`` are 0. A
retry answer has data and mask 0.

The two pipes never present the same granule offset (address bits 5:4) in one
cycle, because the L1D has the same bank rule. If they do, pipe 1 is answered
with retry.

What a load sees
~~~~~~~~~~~~~~~~

A load presented in cycle ``t`` is answered as if every store taken in cycle
``t-1`` or earlier had been performed, in the order taken. A store taken in
cycle ``t`` is not seen. An entry is seen by every load presented up to and
including the cycle before its last drain beat is accepted: if the last beat
is accepted in cycle ``d``, loads presented in cycle ``d-1`` see the entry and
loads presented in cycle ``d`` do not. The L1D and tag cache must therefore
apply a beat accepted in cycle ``d`` to every load presented in cycle ``d`` or
later.

The answer is built from the entries that hold the load's line (*line
matches*) and the tag entries that hold its region. At most one line match is
open; the others are draining, and the open one is the youngest. Call the
youngest line match ``Y``.

The tag of the load's granule is taken from its youngest *holder*: a line
match whose tag-held bit for the granule is 1, or a tag entry of the region
whose held bit for the granule index is 1. Open holders are younger than
draining ones. At most one open entry holds a granule's tag.

The load is answered with retry (status 3) when any of these hold:

1. A store to the load's line, taken in cycle ``t-1`` or earlier, is still in
   the input pipeline in cycle ``t+1``: it has not merged into an entry by the
   end of cycle ``t``. A store taken in cycle ``t`` to the load's line counts
   too. Tag-only stores count alike.
2. A line match older than ``Y`` holds a byte of the granule that ``Y`` does
   not hold.
3. ``ldN_cap`` is 1, the block holds a byte or the tag of the granule, and it
   does not hold both all 16 bytes (in ``Y``) and the tag.
4. The drain takes the load's bank in cycle ``t+2`` (see Bank sharing).
5. Pipe 1 presents the same granule offset as pipe 0 in cycle ``t``.
6. ``CTRL.NO_FORWARD`` is 1 for the load, or ``CTRL.NO_CAP_FORWARD`` is 1
   for the load and ``ldN_cap`` is 1 (see Refusing to forward), and the block
   has a line match or a holder of the granule's tag.

The reasons are not exclusive. A load that meets several gets the same retry
answer and is counted once in ``RETRIES``.

Otherwise the answer is: ``fwN_mask`` the bytes of the granule that ``Y``
holds (0 when there is no line match), ``fwN_data`` those bytes, and
``fwN_status`` 1 or 2 from the youngest holder's tag, or 0 when no entry holds
the tag. A capability load that is not retried has either mask ``16'hFFFF``
and status 1 or 2, or mask 0 and status 0.

After a retry for reason 2, 3 or 6, the open entries that the load matched
(its line's open entry and its region's open tag entry) become eligible to
drain from cycle ``t+4``, whatever other reason also applies (see When
entries drain). The draining matches are already leaving, so a replay will in
time find the granule in the L1D. Reason 1 has no such bound, and a load is
retried for as long as stores to its line keep arriving.

Refusing to forward
~~~~~~~~~~~~~~~~~~~

While ``CTRL.NO_FORWARD`` is 1, the block forwards nothing from its entries.
A load with a line match (an open or draining entry that holds its line) or a
holder of its granule's tag is answered with retry for reason 6, and its
matched open entries become eligible to drain. A load with neither is
answered as with the bit at 0, so reasons 1 and 5 still apply to it and
otherwise it gets mask 0 and status 0. With the bit held at 1, a replayed
load is therefore answered without retry once its matching entries have
drained and no other reason applies. With the bit at 0 the block behaves as
release 1.0.

While ``CTRL.NO_CAP_FORWARD`` is 1, the block forwards nothing to capability
loads. A load with ``ldN_cap`` = 1 and a line match or a holder of its
granule's tag is answered with retry for reason 6, and its matched open
entries become eligible to drain, exactly as under ``NO_FORWARD``. This
includes a capability load that would otherwise be answered with all 16 bytes
and the tag, and one on a granule of a matched line that holds neither bytes
nor tag. A load with ``ldN_cap`` = 0 is answered as with the bit at 0, and
makes no entry eligible unless another reason does. While ``NO_FORWARD`` is
1 it governs, so ``NO_CAP_FORWARD`` then changes no answer. With
``NO_CAP_FORWARD`` at 0 the block behaves as release 2.0.

``NO_FORWARD`` and ``NO_CAP_FORWARD`` are in byte 0 of ``CTRL`` beside
``FLUSH``, so a write with ``axi_wstrb[0]`` at 1 sets all three, and a write
with ``axi_wstrb[0]`` at 0 leaves them. The block reads both bits in the
lookup cycle ``t+1`` of a load presented in cycle ``t``. A write performed
at ``clk_cfg`` edge ``E``, which is also ``clk_core`` edge ``E``, applies to
every load presented in cycle ``E`` or later. Loads presented in cycle
``E-1`` or earlier are still in the pipes at that edge and are answered
under the old values. Both bits take effect at the same load, so a write
that sets one and clears the other leaves no load between them.

Bank sharing
~~~~~~~~~~~~

A load reads a bank in cycle ``t+2`` only when ``Y`` holds a byte of its
granule and the load is not already bound for retry for reason 1, 2, 3, 5 or
6. A load retried for reason 6 therefore never meets reason 4 and never
refuses a bank to the drain.
Granule ``g`` lives in bank ``g``. The drain reads the granules of
the lines that it is staging on banks that no load reads, oldest line first.
It takes bank ``g`` from a load only when the oldest staged line still needs
granule ``g`` and has been refused that bank by loads in each of the two
previous cycles, and never from a load with ``ldN_replay`` = 1. Such a load is
answered with retry. A replayed load is therefore never retried twice for a
bank.

The throughput figures are measured under this *rotating* load pattern: in
cycle ``c`` pipe 0 looks up granule offset ``c mod 4`` and pipe 1 offset
``(c+2) mod 4`` of lines that the buffer holds, and never a line with a store
in the input pipeline. Each bank is then free in two cycles of four, and the
drain never takes a bank from a load.

Under the *adversarial* pattern, in which both pipes read banks 0 and 1 in
every cycle, one bank would need five reads in four cycles for the drain to
keep one line every four cycles. The block then retries a non-replayed load
when a staged line has waited two cycles for its bank, and waits for a free
bank when the load is a replay. The line rate then follows the share of
replayed loads. The bench reports both figures under this pattern and holds
them to no bound.

Line drain (to the L1D)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dr_valid``
     - out
     - a line is offered
   * - ``dr_ready``
     - in
     - the L1D takes it
   * - ``dr_addr[47:6]``
     - out
     - line address
   * - ``dr_data[511:0]``
     - out
     - line data, granule ``g`` in bits ``128g+127:128g``; a byte whose enable
       is 0 reads 0
   * - ``dr_be[63:0]``
     - out
     - byte enables of the line

Tag drain (to the tag cache)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tg_valid``
     - out
     - a tag beat is offered
   * - ``tg_ready``
     - in
     - the tag cache takes it
   * - ``tg_addr[47:10]``
     - out
     - region address
   * - ``tg_tags[63:0]``
     - out
     - tag of granule index ``i`` in bit ``i``; 0 where the mask bit is 0
   * - ``tg_mask[63:0]``
     - out
     - granule indices that the beat writes

Both drains follow the valid/ready rule: once valid is 1, it and every other
output of the port stay unchanged until ready is 1. Valid never waits for
ready. When valid is 0, the port's other outputs are 0.

Entries leave in the order in which they were allocated, line entries and tag
entries together. For a line entry, the ports see, strictly in this order:

1. a *clear* beat on the tag port: the line's region, mask set for each
   granule of the line whose tag the entry holds, tags 0;
2. the data beat on the line port: the line's address, data and byte enables;
3. a *set* beat on the tag port, only when some held tag is 1: mask set for
   each granule whose held tag is 1, tags 1 there.

A tag entry gives one beat on the tag port: its region, the mask of its held
tags, and their values. The next entry's first beat is offered only after the
last beat of the one before it has been accepted. The L1D and the tag cache
therefore never show a set tag on data that the tagged store did not write:
when a data beat is accepted, the tag of each granule that it writes is 0 in
the tag cache.

With ``dr_ready`` and ``tg_ready`` held at 1, a line entry takes three cycles
of the ports (two without a set beat) and a tag entry one, and the drain keeps
at least one line every four cycles alongside loads under the rotating
pattern. The ports make no assumption about ready: the L1D and tag cache may
raise ready only after they see valid. Each beat then takes two cycles, and a
line with a set beat six, so the line rate of one every four cycles holds only
while ready is 1 in the cycle in which valid rises.

When entries drain
~~~~~~~~~~~~~~~~~~

The oldest entry that is not yet draining begins to drain, at most one per
cycle and while at most one other is draining, when any of these holds at the
start of the cycle:

- it is a line entry with all 64 bytes valid, or a tag entry with all 64 tags
  held;
- the line entries in use reach ``WATERMARK``, or all eight tag entries are in
  use;
- no store has been taken for ``TIMEOUT`` cycles, or open entries have been
  held for ``TIMEOUT`` cycles without any entry beginning to drain
  (``TIMEOUT`` not 0);
- ``st_flush`` was 1 in the cycle before, or ``CTRL.FLUSH`` is 1;
- a store is waiting for a free entry of its kind, from its first compare;
- an entry has been made eligible by a retry (reason 2, 3 or 6).

A retry of a load presented in cycle ``t`` for reason 2, 3 or 6 requests the
drain in cycle ``t+3``, so the last condition holds from the start of cycle
``t+4``. It stays true until each entry that the retry made eligible has
begun to drain, and an entry that was already draining by then is not
affected. The entry that begins to drain is still the oldest one that is not
draining, so an eligible entry waits for every older entry first. When the
eligible entry is itself the oldest entry that is not draining and at most
one other entry is draining, it begins to drain in ``t+4``.

An entry that begins to drain in cycle ``c`` offers its first beat in cycle
``c+2`` when the last beat of the entry before it has been accepted by then.

A store taken in cycle ``s`` compares with the entries in cycle ``s+1``,
unless stores are waiting for a free entry. A draining entry takes no further
store. A store to its line allocates a new open entry, so a line can have one
open entry beside draining ones. A store that compares in the cycle in which
the entry begins to drain still lands in it. A store to the line of a load retried in ``t`` for reason 2, 3 or 6, whose
open entry begins to drain in ``t+4``, therefore lands in that entry when it
is taken in cycle ``t+3`` or earlier, and allocates a new open entry when it
is taken in ``t+4`` or later. The new entry is not eligible, and it drains
for a reason of its own.

Configuration port
------------------

An AXI4-Lite slave on ``clk_cfg`` with 32-bit data and byte strobes. All
``axi_`` ports are timed against ``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - write address handshake
   * - ``axi_awaddr[7:0]``
     - in
     - write byte address; bits 1:0 are ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - write data handshake
   * - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - write response handshake
   * - ``axi_bresp[1:0]``
     - out
     - 0 OKAY, 2 SLVERR; 0 while ``axi_bvalid`` is 0
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - read address handshake
   * - ``axi_araddr[7:0]``
     - in
     - read byte address; bits 1:0 are ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - read data handshake
   * - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - read data and response; 0 while ``axi_rvalid`` is 0

The slave holds one write and one read at a time. ``axi_awready`` is 1 while
no write address is held, and ``axi_wready`` while no write data is held.
Address and data can come in either order or together. In the ``clk_cfg``
cycle after both are held, the write is performed and ``axi_bvalid`` rises;
after the B handshake both readies rise again. ``axi_arready`` is 1 while no
read is held; in the cycle after the AR handshake ``axi_rvalid`` rises with
the register's value at that edge. A write performed on the same edge is not
seen by that read.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``FLUSH``: every entry is eligible to drain while 1;
       bit 1 ``NO_FORWARD``: loads that the entries could answer are retried
       while 1 (see Refusing to forward);
       bit 2 ``NO_CAP_FORWARD``, present from release 2.1 (from 3.0 in the
       RTL and the base cells): capability loads
       that the entries could answer are retried while 1, other loads are
       answered as at 0 (see Refusing to forward)
   * - 0x04
     - ``WATERMARK``
     - RW
     - ``LINE_ENTRIES`` - 8
     - bits 6:0: line entries in use at which the oldest entry drains
   * - 0x08
     - ``TIMEOUT``
     - RW
     - 64
     - bits 15:0: ``clk_core`` cycles without a store, or without an entry
       beginning to drain, after which the oldest entry drains; 0 never
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x10000
     - bits 6:0 line entries in use, bits 11:8 tag entries in use, bit 16
       ``EMPTY`` (as ``st_empty``)
   * - 0x10
     - ``RETRIES``
     - RO
     - 0
     - loads answered with retry on both pipes since ``rst_core_n``, counted
       at the edge that ends the cycle of the retry answer, wrapping
   * - 0x14
     - ``PARAMS``
     - RO
     - see fields
     - bits 6:0 ``LINE_ENTRIES``, bits 11:8 tag entries (8)

Bits not listed read 0 and ignore writes. A read or write of any other offset,
and a write to a read-only register, is answered with SLVERR and changes
nothing; such a read returns 0. A write honours ``axi_wstrb`` byte by byte.
The core sees a written value from the ``clk_core`` cycle after the
``clk_cfg`` edge that performs the write. ``STATUS`` and ``RETRIES`` are
sampled at the ``clk_cfg`` edge that raises ``axi_rvalid``, and may be one
``clk_core`` cycle old.

Test port
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable of every chain and clock gate; 0 in functional mode
   * - ``scan_mode``
     - in
     - holds both synchronized resets inactive; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs; 0 in the RTL, driven by the chains after scan insertion

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Within the block each domain uses two versions of its reset:
an asynchronously asserted one, and one whose assertion is also synchronized
through two flops, which drives every synchronous reset and forces every clock
gate open. The domain's ready and valid outputs are 0 while either version is
active, from the fall of the pin until the synchronized reset is released. No
flop outside the synchronizers sees an
asynchronous edge, so a reset of one domain alone cannot upset the other.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Every entry, every store in the pipelines and every answer in flight is
       dropped. ``st_ready``, ``fw0_valid``, ``fw1_valid``, ``dr_valid`` and
       ``tg_valid`` are 0 from the fall of the pin. ``RETRIES`` clears. The
       configuration registers keep their values.
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - The configuration registers return to their reset values at the third
       ``clk_cfg`` rising edge after the fall of the pin, and the core uses
       them from then on. A read, a write response, and a write whose
       address or data has not been taken are dropped, so the master must
       share ``rst_cfg_n``. A write whose address and data have both been
       taken is still performed (see below). ``axi_awready``,
       ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are
       0 from the fall of the pin. Buffered stores are kept and drain as
       before.

The minimum length covers the two synchronizer flops, the two flops that
synchronize assertion, and one edge for the synchronous resets, with margin.
When ``rst_cfg_n`` clears ``NO_FORWARD`` and ``NO_CAP_FORWARD``, loads
presented in the ``clk_core`` cycle that ends with the third ``clk_cfg`` edge
after the fall, or later, are answered as with both bits at 0. Entries that earlier retries made eligible
stay eligible and drain.

The fall of ``rst_cfg_n`` stops the handshakes at once but not a write that
is already held. A write whose address and data have both been taken, the
later of them at the last ``clk_cfg`` edge before the fall, is performed at
the first ``clk_cfg`` edge after the fall (edge ``E``) and gets no response.
This holds for every register write. The core uses the written value from the
``clk_core`` cycle after ``E`` until the reset values return at the third
``clk_cfg`` edge after the fall, which is ``clk_core`` edge ``E+4``. A
``NO_FORWARD`` of 1 written this way therefore refuses loads presented in
the four cycles ``E`` to ``E+3``, a ``NO_CAP_FORWARD`` of 1 the capability
loads among them, and their matched open entries become eligible as for any
retry for reason 6. A ``FLUSH`` of 1 makes entries begin
to drain from cycle ``E+1``. Entries that begin to drain, or become eligible,
in that time stay so after the reset values return.

While a reset is active only its domain's ready and valid outputs are defined.
The other outputs of the domain are 0 from the third edge after the fall of
the pin, except ``st_empty``, which is 1. A load presented while
``rst_core_n`` or its synchronized version is active is not answered.
After ``rst_core_n`` rises, ``st_ready`` rises within 6 ``clk_core`` cycles,
and loads presented from the cycle before the first cycle in which
``st_ready`` is 1 are answered. After ``rst_cfg_n`` rises, ``axi_awready``,
``axi_wready`` and ``axi_arready`` rise within 6 ``clk_cfg`` cycles. In
either case a transfer in the first cycle in which the ready is 1 completes
normally.

The edge counts in this section hold when the pin falls outside the setup
window of the synchronizer flops before a clock edge, widened by the delay
from their asynchronous clear to their output. In silicon a fall inside that
window can be taken one edge later, so the synchronized reset and every event
that it times can come one edge later. The configuration registers then
return to their reset values at the fourth ``clk_cfg`` edge after the fall,
and ``NO_FORWARD`` and ``NO_CAP_FORWARD`` clear for loads from the cycle that
ends with that edge.
A handshake at the edge right after such a fall can also still be taken. The
testbench has no delays, and it lets each reset pin fall at least 0.2 ns after
a rising clock edge and at least 0.5 ns before the next one, so it checks the
counts of the first case only.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is below, or
the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - store taken in cycle ``s``, load to its granule presented in ``t``
     - ``t <= s``: the load does not see the store; if ``t = s``, or the store
       is still in the input pipeline in ``t+1``, the answer is retry.
       ``t > s`` and merged by the end of ``t``: the load sees it.
   * - store to a line whose entry is draining
     - the store allocates a new open entry; loads take data from it and
       retry when an older entry holds a byte of the granule that it lacks
   * - store comparing in the cycle its entry begins to drain
     - the store lands in that entry and drains with it
   * - load retried in ``t`` for reason 2, 3 or 6, store to its line taken
       in ``s`` (``s > t``), the load's open entry the oldest that is not
       draining and at most one other draining
     - ``s <= t+3``: the store lands in the entry, which begins to drain in
       ``t+4``. ``s >= t+4``: the store allocates a new open entry, which is
       not eligible. When older entries drain first, the store lands in the
       eligible entry until the cycle in which that entry begins to drain.
   * - tag-only store and data store to one granule
     - they apply in the order taken; the later one decides the tag
   * - tag-only store to a line that has an open entry
     - the open line entry takes the tag; an open tag entry of the region
       loses its held bit for that granule
   * - tag-only store with no open line entry for its line
     - the open tag entry of its region takes it, allocated if needed
   * - data store to a granule whose tag an open tag entry holds
     - the line entry takes the tag; the tag entry loses its held bit at the
       store's first compare, even when the store then waits for a free line
       entry
   * - two holders of one granule's tag
     - loads take the youngest holder's tag; drains apply them in age order
   * - capability load on a partial or untagged granule
     - retry; the matched open entries become eligible to drain
   * - load with ``NO_FORWARD`` 1 and a line match or a holder of its tag
     - retry (reason 6), counted once in ``RETRIES``; the matched open
       entries become eligible to drain; the load reads no bank
   * - load with ``NO_FORWARD`` 1 and neither a line match nor a holder
     - answered as with the bit at 0
   * - capability load with ``NO_CAP_FORWARD`` 1 and a line match or a
       holder of its tag
     - retry (reason 6), counted once in ``RETRIES``; the matched open
       entries become eligible to drain; the load reads no bank
   * - load with ``ldN_cap`` 0 and ``NO_CAP_FORWARD`` 1
     - answered as with the bit at 0
   * - ``NO_FORWARD`` and ``NO_CAP_FORWARD`` both 1
     - as ``NO_FORWARD`` alone
   * - reason 6 together with reasons 1, 2, 3 or 5
     - one retry; the matched open entries become eligible as for reason 6;
       reason 4 does not arise, because the load reads no bank
   * - replay of a load retried for reason 6, bit still 1
     - retried while a line match or holder remains; answered without retry
       once they have drained, unless another reason applies
   * - ``NO_FORWARD`` or ``NO_CAP_FORWARD`` written at ``clk_cfg`` edge ``E``,
       load presented in cycle ``t``
     - ``t >= E``: the new values apply; ``t <= E-1``: the old values apply
   * - write of a register held in the slave when ``rst_cfg_n`` falls
     - performed at the first ``clk_cfg`` edge ``E`` after the fall, with no
       response; its value applies until the reset values return at
       ``clk_core`` edge ``E+4``, so a ``NO_FORWARD`` of 1 refuses loads of
       cycles ``E`` to ``E+3``, and a ``NO_CAP_FORWARD`` of 1 the capability
       loads among them
   * - ``rst_cfg_n`` while ``NO_FORWARD`` or ``NO_CAP_FORWARD`` is 1, loads
       in flight
     - loads presented from the ``clk_core`` cycle that ends with the third
       ``clk_cfg`` edge after the fall see 0; eligible entries still drain and
       buffered stores are kept
   * - drain and load on one bank
     - the load reads; the drain takes the bank only after two refused cycles,
       and never from a replayed load
   * - both pipes on one granule offset
     - pipe 1 is retried
   * - ``st_flush`` with stores arriving
     - stores are still taken; every entry keeps draining while the pin is 1
   * - back-pressure on one drain port
     - the other port waits at the next beat of the order; stores are taken
       until the entries run out
   * - AXI write and read of one register on one edge
     - the read returns the value before the write
   * - each reset alone or both
     - as in the table under Resets; the order of the two pins is free

Changes from release 1.0
------------------------

Release 1.1 adds ``CTRL.NO_FORWARD`` (bit 1), which makes the block retry
every load that it could answer from its entries, for reason 6. The bit
resets to 0 with the other configuration registers, and with it at 0 the
block behaves as release 1.0. ``CTRL`` reads back both bits. Reason 6 joins
reasons 2 and 3 as a retry that makes entries eligible to drain, and reasons
1, 2, 3 and 5 as one that keeps a load from reading a bank. Nothing else at
the ports changes.

In release 1.0 bit 1 of ``CTRL`` read 0 and ignored writes. Software that
wrote 1 there, for example by writing ``CTRL`` with all bits set, now turns
forwarding off. Software written for release 1.0 must therefore write 0 to
bit 1 when it writes byte 0 of ``CTRL``.

Release 2.0 behaves exactly as release 1.1 at every port and register,
cycle for cycle, ``NO_FORWARD`` included.

Changes from release 2.0
------------------------

Release 2.1 adds ``CTRL.NO_CAP_FORWARD`` (bit 2), which makes the block
retry, for reason 6, every capability load that it could answer from its
entries, while other loads are forwarded as before. The bit resets to 0 with
the other configuration registers, and with it at 0 the block behaves as
release 2.0. ``CTRL`` reads back all three bits. Nothing else at the ports
changes.

In release 2.0 bit 2 of ``CTRL`` read 0 and ignored writes. Software that
wrote 1 there, for example by writing ``CTRL`` with all bits set, now turns
forwarding to capability loads off. Software written for release 2.0 must
therefore write 0 to bit 2 when it writes byte 0 of ``CTRL``.

Release 3.0 behaves exactly as release 2.1 at every port and register,
cycle for cycle, ``NO_CAP_FORWARD`` included. Release 2.1 made the bit in
metal on release 2.0's spare cells; release 3.0 carries it in its RTL and
builds it from the library's cells with the rest of the design. Its clock
gates on the macros change no value at the ports.
