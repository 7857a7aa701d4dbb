Vanth-STB design review
=======================

The plan was reviewed eleven times against the requirements, each time by
readers who had no part in it and worked concrete cases through it. The first
review was of the architecture, the second of the architecture's ordering and
bank rules, the third of the changed plan (the Vanth-STB plan and the Vanth-STB
interface) after the second review's fixes, the fourth of the plan's
changed clocking, scan order, hold margin and power grid, the fifth of
the release 1.1 change (``CTRL.NO_FORWARD``), the sixth of the release 2.0
plan (spare cells, the clock transition limit and the drop-in for 1.1),
the seventh of the release 2.1 change (``CTRL.NO_CAP_FORWARD`` in metal on the
spare cells), the eighth of the release 3.0 plan, the ninth of the release
4.0 plan, the tenth of the clock net classes and the eleventh of their
pin-access pieces and trunk spacing. Each row gives the failing
case, its severity, the fix or the reason for none, and the bench run (by its
``+test`` name and the phase label it prints) or the layout run that covers
it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A partial store waits behind a draining entry of its line, and a
       capability load to its granule forwards the old data with the tag set.
     - high
     - Loads compare against stores not yet in an entry and are retried on a
       match (retry reason 1).
     - ``visibility``: "store waiting behind a sealed line"; ordering
       pipeline model
   * - DR-2
     - The drain reads a granule before a store that merged in the seal cycle
       has written it.
     - high
     - The drain skips a granule with a pending write and builds beats only
       after the pending writes; a store in the seal cycle still lands.
     - ``visibility``: "merge in the seal cycle of a complete line" and "merge
       in the seal cycle of st_flush", at every bank phase
   * - DR-3
     - Two holders of one granule's tag (a draining line entry and a tag
       entry) and no rule for the load, which forges a capability.
     - high
     - The youngest holder gives the tag; draining holders are older than
       open ones.
     - ``capability``: "two holders, sealed line then tag entry" and "two
       holders, sealed tag entry then line"
   * - DR-4
     - A fixed drain bank slot retries loads that free banks could have
       spared.
     - medium
     - Free banks first, a bank taken only after two refused cycles and never
       from a replay; the rotating pattern and the adversarial limit are
       stated.
     - ``workload`` figures; ``contention``: "adversarial banks 0 and 1 with
       replays" and "consecutive banks"
   * - DR-5
     - Output clock gates enabled by ready deadlock the drain when ready
       follows valid, and keep reset from gated flops.
     - high
     - Gates enabled by ready or not valid, valid flops on the free clock,
       every gate forced open by the synchronized reset.
     - ``random``: "ready after valid"; gate-level runs from all ones
   * - DR-6
     - A port accepts a transfer at the edge where its reset begins.
     - high
     - Ready and valid outputs are forced to 0 from the fall of the pin.
     - ``resets``: a reset in each cycle of a write, a read, a store
       handshake and a drain handshake
   * - DR-7
     - The west part of the floorplan cannot hold the entry array with the
       macro band centred.
     - high
     - The macro band moves east of centre.
     - first placement run (runs/)
   * - DR-8
     - Only M6 crosses the macro columns from west to east.
     - medium
     - The plan names M6 and keeps its straps sparse over the band.
     - global-route congestion over the band (runs/)
   * - DR-9
     - The locked cell setting allows three times the estimate.
     - medium
     - No change: the setting is a ceiling; ``LINE_ENTRIES`` was set from the
       first synthesis and the outline is frozen at RTL freeze.
     - cell count of every synthesis (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - ``rst_cfg_n`` alone asserts the configuration flops' synchronous
       resets asynchronously, so core logic can read a metastable watermark.
     - high
     - Synchronous resets and clock-gate overrides come from a reset whose
       assertion is also synchronized through two flops; the asynchronous
       version only forces ready and valid outputs.
     - ``resets``: "configuration reset alone in mid-traffic" and "configuration reset alone with stores buffered"
   * - SR-2
     - Repeated stores to granules 0, 1, 2, 3, 0, 1 of one line wait for the
       draining entry and run at about 560 per 1,000 cycles.
     - high
     - A line can have one open entry beside draining ones; loads take the
       youngest and retry when an older one holds a byte that it lacks.
     - ``visibility``: "one line, granules in turn, one store per cycle"
   * - SR-3
     - The block cannot recognise a replayed load, so a load can be retried
       for the same bank again and again.
     - medium
     - ``ld0_replay`` and ``ld1_replay`` inputs; the drain never takes a bank
       from a replay.
     - ``contention``: "adversarial banks 0 and 1 with replays"

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - Replayed loads retried for an older entry's bytes keep reading the
       bank that the draining entry needs, and the drain deadlocks.
     - high
     - A load bound for retry sends no bank request.
     - ``requests``: "replayed loads retried for an older entry leave its
       bank free"; ``ordering``: the replay trace of the pipeline model
   * - CR-2
     - An entry freed at edge ``t+1`` drops out of the youngest-match rule, so
       a load that saw it in the compare gets old L1D bytes.
     - high
     - Every field of the answer is flopped in ``t+1`` from the compared
       state.
     - ``ordering``: "loads around the cycle of an entry's last beat"
   * - CR-3
     - Readies rise two edges before the synchronized reset is released, so
       an AXI write at that edge is lost.
     - high
     - Ready and valid outputs stay forced until the synchronized reset is
       released.
     - ``resets``: first access after each reset
   * - CR-4
     - One store to line A waits forever behind a stream of partial stores to
       line B below the watermark.
     - high
     - The timeout also counts cycles in which open entries wait without any
       entry beginning to drain.
     - ``requests``: "one-store line behind a stream of stores to another
       line"
   * - CR-5
     - The merge stages read live entry fields, so a store merged after the
       macro read adds bytes with old data.
     - medium
     - As CR-2.
     - ``ordering``: "store in the cycle after a load to its youngest
       entry"
   * - CR-6
     - With ready raised a cycle after valid, a tagged line takes six cycles
       of the ports against the required four.
     - medium
     - No change: the order clear, data, set is kept strictly, and the
       interface states that the line rate needs ready in the cycle valid
       rises.
     - ``random``: "ready after valid" (function only)
   * - CR-7
     - Both pipes on one granule offset both read one bank.
     - low
     - Pipe 1 is retried and sends no bank request.
     - ``ordering``: "both pipes on one granule offset"
   * - CR-8
     - A tag-only store in the seal cycle of a tag entry is lost if the beat
       is built at the seal.
     - low
     - The beat is built from the fields after the seal edge.
     - ``ordering``: "tag-only store in the seal cycle of a tag entry"
   * - CR-9
     - Data outputs are not 0 while the valid is forced to 0 in reset.
     - low
     - Data outputs are gated by the forced valid, so they are 0 as well.
     - ``resets``
   * - CR-10
     - Asynchronous forcing of a valid can change inside a neighbour's setup
       window.
     - low
     - The integration notes require the load-store unit, the L1D and the tag
       cache to share ``rst_core_n``.
     - none (integration rule)
   * - CR-11
     - Loads presented in reset are not answered although the interface
       promised an answer in every case.
     - low
     - The interface states the reset window in which loads are dropped.
     - ``resets``
   * - CR-12
     - The block's share of the static drop is not stated.
     - low
     - The plan designs the block to 1% of the supply.
     - static drop of the sign-off run (runs/)
   * - CR-13
     - The macro band as a share of an unknown width may not fit the macros.
     - low
     - The band is derived from the macro widths, channel and halos.
     - floorplan check (scripts/check_floorplan.py)

Review of the clocking and power grid changes
---------------------------------------------

The fourth review read the requirements and the changed plan only. It found no
fault in the order of a write and a read of one macro row with the write clock
ahead, in the lockup latches and chain lengths after the reorder, or in the
outline's sizes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - Write pins at FF: a 45 ps lead, a 31 ps clock to output, 55 ps of
       derated macro hold, 8 ps of uncertainty and the 12 ps margin leave
       1 ps before OCV on the unshared clock path, so the write pins would
       still be padded.
     - medium
     - None needed on the layout. The lead at the registers' latest leaves is
       larger than at their mean, and the write pins came out with 36 ps of
       hold at FF in the flow's extraction and none under the margin after
       the clock tree.
     - run 12, hold classes after the clock tree (macro class: five read
       address pins)
   * - CK-2
     - Read address and enable pins at FF keep the registers' clock, so the
       shortest read address path needs hold cells that cost setup at SS on
       the path that binds.
     - medium
     - The plan names the 56 read pins as left to hold repair. Five endpoints
       needed it, and the read address paths keep about 100 ps of setup at SS
       in the flow's extraction.
     - run 12, hold classes; sign-off setup at SS (run 13)
   * - CK-3
     - The 12 ps margin rests on a gap measured on the old clock structure,
       and 9.1 + 3 ps is more than 12 ps.
     - medium
     - The margin is stated as the 9.1 ps gap rounded up, and the gap is
       measured again on every layout that changes the clock structure.
     - run 12: the flow's 12 ps target gave +11.7 ps at sign-off on the new
       layout
   * - CK-4
     - Shift paths between leaf clusters still see up to the tree's skew, so
       "shift paths need no hold buffers" is too strong.
     - low
     - The plan says that only the shift paths between clusters need hold
       buffers. A nearest-neighbour order that priced each step to a later
       cluster was tried first, and left 747 scan endpoints under the 15 ps
       margin against 256 for the tree's order.
     - run 12, scan class before and after
   * - CK-5
     - The write pins number 1,080 (135 a macro), not 1,152.
     - low
     - Corrected in the plan.
     - none (text)
   * - CK-6
     - The macro band of about 38 um with 72 um and 25 um beside it exceeds
       the 128.4 um core.
     - low
     - The band is 32 um of macros and channel (34 um with halos), from 72 um
       to 104 um of the core width.
     - floorplan check (scripts/check_floorplan.py)
   * - CK-7
     - The plan's grid paragraph lacks the M8 pitch, the macro grid's cut
       rule and the macros' current.
     - low
     - Added: M8 at 6 um a net over the macros' M6 straps, cuts within half
       the halo, 60 mW or 86 mA for the macros at 0.7 V.
     - static drop of the sign-off run (run 13)

Review of the forwarding-off change
-----------------------------------

The fifth review read the requirements, the changed plan (section Forwarding
off) and the interface text of ``CTRL.NO_FORWARD`` only. It found seven
faults, two of them high. Neither high fault was in the RTL: the plan's text
described the refused bit a stage late (NF-1), and the new OR tree sits on the
lookup stage's compare path (NF-2), whose slack the ECO's run record now
gives. The bench phases named below belong to ``+test=no_forward`` of the
patched bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - NF-1
     - The plan said a second flop carries the refused bit into ``t+3``. A
       bit flopped at edge ``t+1`` is valid only in ``t+2``, so the next load
       would decide which entries become eligible, and a refused load could
       be retried for ever with ``TIMEOUT`` 0.
     - high
     - The plan now says what the RTL does: the refused bit is loaded at edge
       ``t+1`` behind the match-stage clock gate and ORed into the
       drain-wanted flop at edge ``t+2``, so both belong to the load in
       their stage.
     - "refused load beside an unmatched load on the same pipe": on each
       pipe, a load refused on a line match in ``t`` with an unmatched load
       in ``t+1``, the two in the other order, and a load refused on a tag
       holder alone in ``t`` with an unmatched load in ``t+1``. Each case
       checks that the refused load's own entry offers its first beat in
       ``t+6`` and that a younger line entry stays. The phase fails on two
       mutants of the refusal flop's timing (run 20). "store to the line in
       t+1 to t+6 of a load retried for reason 2, 3 or 6" also checks the
       first beat in ``t+6``
   * - NF-2
     - The OR of 44 line hits and the AND with the bit lengthen the lookup
       stage's compare path, and the plan gave no slack for it.
     - medium
     - The plan names the path, and the ECO's run record gives its slack at
       SS on the ECO layout.
     - run 16 (ECO), worst new path
   * - NF-3
     - The interface did not say in which cycle a retried load's open
       entries become eligible, and a store to the line in ``t+3`` or
       ``t+4`` lands in the entry or allocates a new one depending on it.
     - medium
     - Stated under When entries drain: the request is made in ``t+3``, the
       entry is eligible from ``t+4``, a store taken up to ``t+3`` lands in
       it and one taken from ``t+4`` allocates a new open entry.
     - "store to the line in t+1 to t+6 of a load retried for reason 2, 3 or
       6"
   * - NF-4
     - A fall of ``rst_cfg_n`` inside the synchronizer's setup window can be
       taken one edge later in silicon, so the bit clears at the fourth
       ``clk_cfg`` edge.
     - medium
     - Stated under Resets. The bench has no delays and times its falls at
       least 0.2 ns after an edge and 0.5 ns before the next.
     - none (text)
   * - NF-5
     - A write held in the slave when ``rst_cfg_n`` falls is still performed,
       while 1.0's text said a transfer in progress is dropped.
     - medium
     - The Resets table now says what the RTL does: a write whose address
       and data were both taken before the fall is performed at the first
       edge after it, without a response, and its value holds until the
       reset values return at the third edge.
     - "register write held in the slave when rst_cfg_n falls"
   * - NF-6
     - Whether the 44 line hits include draining entries was not stated, so
       a load whose only match is draining could be read either way.
     - medium
     - The plan states that open and draining entries alike are ORed.
     - "replays retried until the entry drains" (replays of a line whose
       only entry is draining are retried until it has left, but not
       checked cycle by cycle) and the random runs with the bit toggled
   * - NF-7
     - Software written for 1.0 that wrote 1 to the ignored bit 1 of
       ``CTRL`` now turns forwarding off.
     - low
     - Stated under Changes from release 1.0; the patched register test
       expects ``CTRL`` to read back both bits.
     - ``config`` (fails on the 1.0 RTL, as the ECO's record shows)

Review of the release 2.0 plan
------------------------------

The sixth review read the requirements and the Vanth-STB plan as changed for
release 2.0, and checked cell figures against the kit's SS Liberty and LEF.
It ran no tool. Serious findings are rated high here, the others medium or
low. Runs 23 and 24 are the layout runs of release 2.0 (runs/r23_release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - The spare mix cannot rebuild a change of release 1.1's size near its
       area: its two 47-input OR trees need 92 two-input gates, more than the
       clusters around them hold, and six more gate levels on the lookup
       stage. Kinds such as a clock gate are missing.
     - high
     - The plan states what the grid is sized for (changes of a few gates and
       registers) and that a change of 1.1's size needs base layers. Each
       cluster gains a clock gate. A MUX2, XOR and delay cell were not
       added, because a MUX2 and XOR are built from the NAND2, NOR2 and AO
       spares of one or two clusters and a buffer serves as a hold delay.
     - design figures, spare counts by kind (run 23). No trial mapping of a
       change onto the spares was run.
   * - SP-2
     - A spare flop can only join an existing gated leaf, whose slew it
       raises by about 45 ps at the bound and whose flops it delays against
       a 12 ps hold margin.
     - high
     - A clock gate in each cluster (``spare_<col>_<row>_icg``); the plan
       says a change clocks the flop from it and connects the gate to the
       nearest clock net with room under the limit.
     - design figures, ``spare icg`` 80 of 80 (run 23), and the clock report's
       slew per pin, largest 54.4 ps at SS against 60 (run 23). No trial
       hookup was routed.
   * - SP-3
     - Scan stitching runs before the spare flops are dont_touch, so it may
       take them into chains, and an unclocked spare flop may fail the
       early sign-off as an unconstrained endpoint.
     - high
     - The stitching and the floorplan check leave every ``spare_`` flop
       out; stitching a spare fails the figures and the scan shift.
     - design figures ``spare flops off the chains`` 80 of 80, scan shift and
       the early sign-off in CI, and sign-off's ``constrained`` and ``equiv``
       (run 24)
   * - SP-4
     - The reroute cost of about 10 ps holds only for the x2 kinds; the x1
       gates pay 17 to 21 ps and the weakest allowed driver over 50 ps.
     - low
     - The plan gives the cost by kind.
     - none (text)
   * - SP-5
     - A dropped grid point breaks the distance bound, and the flow only
       reports it.
     - medium
     - The flow stops on a dropped point, and the figures measure the
       distance on the final layout, not on the grid.
     - design figures, spare distance by kind, 16.4 to 18.6 um against
       20.0 (run 23)
   * - SP-6
     - Whether the spare flop counts four signal inputs (and is padded) is
       not stated.
     - low
     - The plan states that its clock pin is a clock input, so it has three
       signal inputs and no padding, as the block's other scan flops.
     - rules report, padding (run 23)
   * - CT-1
     - Clock gates are not sized, so a gate net that routing lengthens by
       5 um goes over 60 ps and nothing repairs it.
     - high
     - None in the flow. The clock report judges every clock pin of the
       routed layout, each register clock pin on a gate's net included, and
       ``make signoff`` fails on any pin over the limit.
     - clock report, largest 54.4 ps at SS, 54.0 ps at a clock gate's
       input (run 23)
   * - CT-2
     - The limit is said to hold at SS and so at every corner, and only
       sign-off's register check at TT would catch a miss elsewhere.
     - high
     - The clock report judges every clock pin at SS, TT and FF in both
       modes, and ``make signoff`` fails on any over.
     - clock report (run 23) and its planted fault
       ``clock_report_slew_over_limit``
   * - DI-1
     - 2.0 rebuilds the tree, so its insertion delay and port arcs differ
       from 1.1's and a core path timed against 1.1's model can fail.
     - high
     - A new base tape-out cannot keep 1.1's tree. The integration notes give
       2.0's insertion delay and timing-model arcs beside 1.1's, and say that
       the core is timed again with 2.0's models.
     - ``make compare-releases`` on the views of run 23
   * - DI-2
     - The supply pins are outside the drop-in check.
     - high
     - An own check holds the final layout's VDD and VSS pin shapes, and the
       hand-off LEF's, to the start layout's, with a planted fault.
     - design figures, supply pins (run 24)
   * - DI-3
     - The limit covers the clock ports, whose driver the integrator sets,
       and the stronger root raises the clock pins' capacitance.
     - medium
     - The integration notes state the limit at the clock pins and the
       pins' capacitance from the models.
     - ``make compare-releases`` on the views of run 23
   * - GEN-1
     - The plan gives two cell counts and a cost per entry that do not agree.
     - low
     - The plan quotes the first synthesis and run 23 apart.
     - none (text)
   * - GEN-2
     - The plan's final utilization of about 53% disagrees with 1.1's final
       cell area.
     - low
     - The plan gives run 23's final utilization, 49.7% or 50.2% with the
       spares.
     - design figures (run 23)
   * - GEN-3
     - The spares serve no function in 2.0, against the rule that every cell
       serves the function.
     - low
     - Accepted. The spares serve the next functional change, are counted
       apart from the logic in every figure, and the floorplan check and
       design figures give utilization with and without them.
     - design figures (run 23)

Review of the release 2.1 change
--------------------------------

The seventh review read the requirements, the change (``CTRL`` bit 2,
``NO_CAP_FORWARD``, made in metal on release 2.0's spares), the RTL patch,
the plan's sections on forwarding off and spare cells with the new
subsection on metal-only changes, the spare patch's report and a trial
routing of it. It ran no tool. Its findings were answered before the layout
of run 26, the development sign-off of release 2.1
(runs/r26_release_2_1.rst); run 25 holds the function checks of the patch set
and the routing trials.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21-1
     - The specification, interface and reference model still describe
       2.0: a bench written from them expects ``CTRL`` bit 2 to read 0 and
       do nothing. Software that wrote 1 to the reserved bit now turns off
       capability forwarding.
     - high
     - The interface gives bit 2 from release 2.1 with its reset, effect
       and timing, the plan's reason 6 names it, and the model patch adds
       it. The integration notes say that software must write 0 to bit 2
       unless it wants the bit.
     - ``make eco-test`` and ``eco-bench-on-base`` (run 25)
   * - R21-2
     - The new flop's x1 output runs about 130 um to both load pipes with
       six loads, so its edge is slow and the path to the pipes' retry flops
       may miss a ``clk_core`` cycle at SS.
     - high
     - The flop's output stays in its cluster. An ``INVx2`` spare beside it
       drives the register's value to the two load-pipe functions, which are
       mapped on that polarity.
     - change paths: worst setup through the change +671.3 ps at SS
       (run 26)
   * - R21-3
     - The mended pins sit on the lookup stage's hit logic, which has
       little slack, and an ``AO21x1`` now stands in series.
     - high
     - The mended pins are the ``NO_FORWARD`` inputs of the retry and
       refusal gates, not the 44-input hit tree, so the spare gate is on the
       configuration side. The hit paths keep their 2.0 drivers and lose
       load.
     - change paths and sign-off slack (run 26)
   * - R21-4
     - The new clock pin on the configuration leaf net is not measured,
       and the clock report sets spare pins apart.
     - high
     - The clock report judges the slew at every clock pin, the spare flop's
       included, at SS, TT and FF in both modes, and lists the used spare's
       latency apart from the registers.
     - clock report (run 26)
   * - R21-5
     - Hold on the new flop's data and scan inputs, and on the mended
       paths, has no figure, and the cluster has no inverter left for a
       delay pair.
     - high
     - Hold is met without delay: the worst path through the change is the
       new scan link at +20.3 ps at FF. Neither a spare delay nor a longer
       route was needed.
     - change paths and sign-off hold (run 26)
   * - R21-6
     - The new flop adds one bit and an inversion to a chain, and the chain
       checks leave every spare flop out.
     - high
     - The scan shift traces the chains through the netlist and counts each
       link's inversion, and it now requires every spare flop that the use
       list puts on a chain to be on one, and every free one to be on none.
       The DEF has no scan chain section to go stale.
     - scan shift, chains 1,362 to 1,364 (run 26)
   * - R21-7
     - The spare patch's own proof ignores clocks, and the spare flop shares
       no name with ``u_cfg.no_cap_forward_q``.
     - high
     - The patch's proof is only the gate on drawing wires. Sign-off's equiv
       and rtl checks compare clocks and found the register by function.
     - sign-off equiv and rtl (run 26)
   * - R21-8
     - The frozen table leaves M1 to M3 open, so a neighbour rerouted there
       passes, and ``ports`` is not kept.
     - high
     - ``ports`` is kept. The route step holds every other net as fixed
       wiring and compares every net's wiring with 2.0's, and the change's
       report lists the rerouted nets. Tests of the sign-off command's own
       frozen check are not written, because the project does not test the
       command's checks.
     - route report, nets with 2.0's exact wiring (run 26)
   * - R21-9
     - The plan lets the router widen to M4, against its five layers and
       masks.
     - low
     - The router is held to M2 and M3, and a change that does not route
       there stops.
     - none (text)
   * - R21-10
     - The trial route reported violations between held nets and then
       failed on a wiring overlap.
     - high
     - The route step trims the dead end behind each pin that leaves a net
       and checks wiring and rules around every change. Sign-off's routing,
       antenna, DRC and LVS checks judge the result.
     - sign-off layout checks (run 26)
   * - R21-11
     - Vias removed and added do not match the pins moved.
     - low
     - The route step's report lists shapes removed and added by layer, and
       the router's wiring check and LVS judge connectivity.
     - route report, sign-off LVS (run 26)
   * - R21-12
     - A drifting 2.0 rebuild would move the names that the change uses.
     - low
     - Make stops unless the rebuilt start DEF has 2.0's SHA-256.
     - ``make release`` (run 27)
   * - R21-13
     - An SDC exception or crossing entry that names the ``CTRL`` registers
       would miss the spare flop.
     - low
     - None names them. The constraints and crossings name ports only.
     - none (text)
   * - R21-14
     - The bench must test the bit against every load outcome, both write
       directions at the lookup edge, strobes, read back, resets and
       replays.
     - high
     - The run ``no_cap_forward`` covers these cases and random traffic with
       both bits, and fails on 2.0's RTL. Mutants on the changed lines are
       caught.
     - ``+test=no_forward,no_cap_forward`` (run 25)

Review of the release 3.0 plan
------------------------------

The eighth review read the requirements and the plan as changed for release
3.0 (sections Macro clock gates, Clocks and resets, and Power). It ran no
tool. Its findings were answered in the plan before run 28's layout was
merged, and run 29 is the release run of 3.0 (runs/r29_release.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30-1
     - The plan moved each capture gate onto its launch gate's leaf net. Read
       as the launch gate's output, the capture registers would clock only in
       cycles where the launch gate is open, one cycle too early: an isolated
       store would never reach its write stage, a single load's answer would
       not be taken, and the drain would stall.
     - serious
     - The plan now moves the capture gate's clock pin onto the tree net that
       clocks its launch gate, or a tree net above it, never onto a gate's
       output. The flow does so (``u_dr_gate`` on ``clknet_2_1__f``, the first
       store write gate on ``u_in_gate``'s net).
     - run 28's tree step log; sign-off equiv and gatesim on the 3.0 layout
       (run 29)
   * - R30-2
     - The read enable's drain term said "no write to its row is pending", per
       row, while the drain reads per granule. With a store merging into
       granule 1 at the seal, a per-row term would shut the clock of granules
       0, 2 and 3 while the drain reads them, and the drain would send stale
       data.
     - serious
     - The plan gives the term per granule, as the drain's own read condition.
       The RTL takes the drain term from ``head_need`` and ``young_need``, the
       signals the arbiter grants from, so every drain read has its clock by
       construction. The bench checker asserts at every edge that no macro is
       read or written without its clock edge, and that the clock runs in
       every cycle the rule opens it.
     - ``read_clocked``, ``read_busy_open`` in all 12 bench runs; 36 enable
       mutants, 32 killed, 4 argued (run 28)
   * - R30-3
     - A 50 ps write lead leaves about 11 ps over the macro's 50 ps hold, the
       registers' clock-to-output, the uncertainty and the margin, before on-
       chip variation and the launch registers' skew, so hold repair may
       buffer many of the 1,080 write pins.
     - serious
     - Accepted as a risk. The write gates hang beside the driver of the
       trunk's first branch; the lead is 48.4 ps at FF, and 235 hold buffers
       sit on the macro paths against 214 in release 2.0 and 8 in 1.1. Hold is
       met at every corner. The hold-buffer target is missed and listed on the
       pending list.
     - run 28; sign-off hold at SS, TT and FF (run 29)
   * - R30-4
     - Leaving the tree's root buffer to the builder repeats release 2.0's
       failure, where the builder's ``BUFx8`` drove the trunk with the write
       root on it at 85 ps.
     - serious
     - No macro root hangs on the trunk's first net in 3.0. With the builder's
       own root the largest clock slew is 58.9 ps at SS, within the 60 ps
       limit, at a gated leaf.
     - sign-off clocks check and ``make clock-report`` (runs 28 and 29)
   * - R30-5
     - The macro branch nets (write root to four gates over two columns, ICGx1
       drive to two pin buffers) are unspecified and may break the 60 ps
       limit.
     - serious
     - The plan lists the branch as built: each gate drives a ``BUFx16f``
       beside it, repeaters on wires over 45 um, a ``BUFx16f`` at each pin;
       the flow keeps only a branch with no pin over 50 ps at SS. Slew is at
       most 29.5 ps at a gate's clock pin and 23.0 ps at a macro clock pin.
     - run 28; sign-off clocks (run 29)
   * - R30-6
     - 1.345 pJ at 900 MHz is 1.21 mW, not 2.42 mW a pin, unless both edges
       are charged; a run that keeps the full clock rate behind the gates
       would report about 71 mW.
     - minor
     - The macro view charges both edges; the plan says so. The power report
       lists each macro clock pin with its source, enable duty, rate and power
       from the workload's activity.
     - ``make power-report`` and sign-off power (run 29)
   * - R30-7
     - The macro gates' enable logic reaches only the macros' clock pins, so
       with the macros as black boxes a stuck-at fault in it is not observed
       by scan test.
     - minor
     - Not fixed. Much of the cone is shared with the bank requests and the
       drain, which are observed; the OR of the terms and the gates' enable
       pins are not. The project has no ATPG run.
     - open (README)
   * - R30-8
     - The plan leaves open which clock ``write_valid`` uses, how reset
       reaches the gates and the gates' cell.
     - minor
     - The plan now says: ``write_valid`` is on the free core clock with a
       synchronous reset and clears without a new write; reset opens the gates
       through their enable; the gates are ``ICGx1``.
     - ``write_idle_shut`` in all bench runs (run 28)
   * - R30-9
     - The new branch nets have no class in the rules report.
     - minor
     - The rules report classes every clock net by its driver and position; it
       is clean on the 3.0 layout (389 trunk nets on M5 and M6, 737 leaf nets
       on M2 to M4).
     - ``make rules-report`` (runs 28 and 29)
   * - R30-10
     - The area and hold-buffer budgets are not derived and the flow does not
       enforce them.
     - minor
     - Both are the specification's targets (release 2.0's cell area, release
       1.1's hold buffers). Sign-off holds the area and power as goals, and
       the design figures hold the hold buffers.
     - sign-off goals and ``make design-figures`` (run 29)
   * - R30-11
     - No figures are given for the read gates' enable setup at SS, for the
       read address paths or for hold on the 56 read pins at FF.
     - minor
     - The read gates' enables keep +262 to +286 ps of setup at SS on the
       final layout and +147 ps of hold at FF; the worst setup moved off the
       macros (+120.4 ps, a load pipe path).
     - run 28 gate table; sign-off slack (run 29)
   * - R30-12
     - The workload never holds a retry-bound load in the match stage, the
       only case where enable and reads differ.
     - minor
     - The checker runs in every bench run, including ``no_forward``,
       ``random`` and ``contention``; the enable mutants that drop or add the
       retry terms are killed.
     - enable mutants (run 28)
   * - R30-13
     - The order of the clock steps is unstated, and the capture gate moves
       change the ``clk_cfg`` balance and the scan order.
     - minor
     - The plan gives the order: register tree, macro branches, capture gate
       moves, ``clk_cfg`` delay, sizing, scan reorder, setup repair, and hold
       repair once after global routing.
     - sign-off shift-mode hold and ``make scan-shift`` (run 29)

Review of the release 4.0 plan
------------------------------

The ninth review read the requirements and the plan's new section Release
4.0 at 1.0 GHz, with the sections of release 3.0 above it for context. It
read no code and ran no tool. It found fifteen faults, seven of them
serious. Its findings were answered in the plan before the layout of run 35
was taken as 4.0's. Run 31 timed 3.0's layout at 1,000 ps, runs 32 to 35 are
the 4.0 layouts and their sign-off timing runs, and run 38 is the release
run (runs/r38_release_4_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R40-1
     - The 42 ps sizing target cannot reach the 58.9 ps pin of 3.0 if that
       pin sits on a net that a clock gate drives, since gates are not
       sized; the pin would stay over the 55 ps figure.
     - serious
     - The pin is the input of a leaf buffer below the gated subtree's root
       buffer (a ``BUFx6f``), which the sizing reaches. The plan now says so
       and gives the estimate (50.2 ps largest, 58.9 ps routed). The clock
       report holds the routed tree to 55 ps at SS and lists the ten
       largest pins; on 3.0's layout it fails at 58.9 ps.
     - ``make clock-report``: 51.3 ps (run 33), 53.6 ps (run 35)
   * - R40-2
     - The tighter sizing ran after the capture gate moves and the
       ``clk_cfg`` delay, so it could undo their alignment and cost hold
       buffers with no headroom under 1,699.
     - serious
     - The tree cells are now sized right after the tree is built, before
       the capture gates, the macro branches and ``clk_cfg`` are aligned,
       and once more after them for the loads they add. The tree step
       reports each pair's gap (0.7 to 9.1 ps at FF) and the hold buffers
       by class after global routing.
     - flow log, runs 34 and 35 (1,761 and 1,665 hold buffers)
   * - R40-3
     - 3.0's hold slack does not carry over to a rebuilt layout, the 12 ps
       margin was not measured again, and hold repair may stop at zero
       setup on the short-path pairs and leave hold misses.
     - serious
     - The plan no longer carries 3.0's hold over. The gap between the
       flow's hold target and sign-off was measured on run 34: 12 ps aimed
       at, +8.8 ps at SS and +7.5 ps at FF at sign-off, a gap of 3.2 and
       4.5 ps. The margin is now 10 ps, which left +6.8 ps (run 35). The flow's hold classes after global routing list every endpoint
       still under the margin (none on runs 32 to 35), and sign-off's hold
       check reads every corner in both modes.
     - sign-off timing of runs 34 and 35, and of the release run
   * - R40-4
     - Sizing or threshold voltage swaps after the only hold repair would
       undo it.
     - serious
     - The plan now states the order: setup repair with sizing and swaps at
       the tree step, then one repair after global routing, setup first and
       hold second, and nothing sizes a cell after it.
     - sign-off hold at SS, TT and FF (release run)
   * - R40-5
     - The 50 ps window for port registers at 1,000 ps is never checked, and
       the capture gate moves could put port registers off the mean.
     - serious
     - Sign-off's clock check reads the window at every corner. The moves
       align a capture gate's registers with their launch registers and add
       no skew of their own; the plan says so.
     - sign-off clocks check, runs 32, 34 and 35, and the release run
   * - R40-6
     - A capture gate moved earlier by the arrival rule could take setup
       from the paths into it, the ``dr_ready`` enable path among them, at
       the tighter period.
     - serious
     - In runs 34 and 35 no capture gate moved: each stayed on the net that
       the tree builder gave it, 0.7 to 9.1 ps from its launch registers at
       FF, and setup repair runs after the moves. Sign-off's setup at SS
       covers the paths into the gates; the timing record lists the worst
       group slacks, ``dr_ready`` among them (+72.4 ps).
     - sign-off slack and ``make timing-record`` (release run)
   * - R40-7
     - The look address duplication could be merged by synthesis, could
       diverge if the copies had different gates, and was proved by
       nothing.
     - serious
     - No RTL change was needed, so the fallback was not used. The plan now
       gives it a keep attribute, one gate and enable for both copies, a
       bench assertion that they are equal and a proof against 3.0's load
       pipe, should it ever be taken.
     - not exercised; 4.0's RTL is 3.0's
   * - R40-8
     - The duplication would add scan flops, port registers and pin load.
     - minor
     - Not exercised; the plan puts the copies in the chains, and the port
       window and the model comparison would read them.
     - not exercised
   * - R40-9
     - The ``dr_ready`` fallback named no action.
     - minor
     - The plan now names one: free the entry a cycle after its last beat,
       with the bench's line rate as its check.
     - not exercised
   * - R40-10
     - The power estimate leaves out the area, tree and SLVT allowances.
     - minor
     - The plan now bounds them (about 0.6 and 0.5 mW) and reads each
       layout's power from its sign-off run.
     - sign-off power (release run)
   * - R40-11
     - "Every path group loses 111 ps" is wrong for ``clk_cfg`` and the
       AXI4-Lite ports, which lose 222 ps.
     - minor
     - Corrected.
     - plan text
   * - R40-12
     - The plan's two hold-buffer figures (1,321 and 1,699) contradict each
       other.
     - minor
     - The plan now says that 3.0 missed its target of 1,321 with 1,699,
       which is 4.0's ceiling.
     - plan text
   * - R40-13
     - Slack at the macro pins is an estimate but is read as margin.
     - minor
     - The slack table marks the macro group as an estimate; the macro's
       typical-only view stays on the open list.
     - plan text; open (README)
   * - R40-14
     - The static drop is not solved again at 1.0 GHz.
     - minor
     - Sign-off solves it at the 1.0 GHz workload power.
     - sign-off IR drop (release run)
   * - R40-15
     - The 900 MHz timing names no checks, and a period literal in the
       constraints would time one grade wrongly.
     - minor
     - The release run times the layout at 1,111 ps with sign-off's timing,
       clock and power checks (``make grade-900``). The functional
       constraints derive every period figure from one variable; the shift
       mode has its own 10 ns.
     - ``make grade-900`` (release run)

Review of the clock net classes
-------------------------------

The tenth review read the requirements and the plan, and the flow and check
scripts that the changed sections name, for the change that classes every
clock net that feeds a buffer, inverter or clock gate as trunk, holds trunks
free of clock pins and states the pin-access allowance. It ran no tool. It
found six faults, two of them serious. The fixes for R41-1, R41-4 and R41-5
were made before the release run and were not reviewed again. Run 40 is the
flow and check runs of the change and run 41 the release run
(runs/r40_clock_classes.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R41-1
     - The allowance judged each wire alone against the nearest pin, so a
       trunk could join two pins that stand within about 1.5 um of each
       other on M2 to M4 in pieces of up to 0.5 um, and a gate with the
       root buffer of its subtree beside it would pass with no wire on M5.
     - serious
     - The checks judge each connected piece of wiring below the net's
       layers, vias included: it must reach exactly one pin, rise to the
       net's layers and hold at most 0.5 um of wire. Judged so, the earlier
       4.0 layout has 25 such trunks. The tree step moves tree cells and
       gates to keep the pins of each trunk 1.5 um apart (two gcells and
       room for legalization), so that the router rises to M5 between
       them; the clock layer check holds the rule (R42-2).
     - ``make check-clock-layers``: 25 faults on the earlier 4.0 layout,
       none on run 41's
   * - R41-2
     - The tree builder can hang a clock gate and a free register on one
       leaf buffer, and then the flow stops with no step that splits the
       net.
     - serious
     - No fix. No tree of this block has had such a net (none in the
       layouts of runs 35, 40 and 41), and the stop names the net. A split
       step would be a new flow feature; it is added if a tree ever needs
       it.
     - the stop at the tree step and before routing (run 41 log)
   * - R41-3
     - The spare clock gates can never serve, since a gate needs a trunk
       that a change on M2 and M3 cannot reach.
     - minor
     - No change. The spare patch already stops on a register with an
       enable of its own, and the plan and the integration notes now say
       so. The gates stay in the clusters, because removing them changes
       the spare layout, which is outside this change.
     - the plan, section Spare cells
   * - R41-4
     - The rules report counted trunks with clock pins but did not fail on
       them.
     - minor
     - Each such trunk is a violation of the report.
     - ``make clock-layers-probe``: 2 violations on the planted net
   * - R41-5
     - The plan called every gated net a leaf, but a gate that feeds the
       root buffer of its subtree drives a trunk.
     - minor
     - The plan says a gated net that feeds a buffer is trunk.
     - the plan, section Floorplan
   * - R41-6
     - The report lists trunk wires on M1 to M4, which a reader of the
       manufacturability rule may take as trunk segments below M5.
     - minor
     - The plan states the allowance and its limits, and the report's
       trunk line gives them beside the count.
     - ``make rules-report`` (run 41)

Review of the pin-access pieces and the trunk spacing
-----------------------------------------------------

The eleventh review read the requirements, the plan and the same scripts
after the fixes of R41-1, and ran the clock layer check on run 41's layout
and on two copies of it that it edited by hand. It found four faults, two
of them serious. The text fixes and the check change below were made after
run 41 and were not reviewed again; the changed check was run on run 41's
layout and on the two edited copies (run 42, runs/r40_clock_classes.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R42-1
     - Two trunk pins about 1 um apart joined by two M4 pieces of 0.288 and
       0.360 um and a 0.072 um hop on M5 pass, since each piece reaches
       one pin.
     - serious
     - No change. The allowance is per pin: each pin may take up to 0.5 um
       below M5, and the join between the two pieces is on M5, so such a
       route keeps to the stated allowance. The plan now says so. The
       router made no such route in run 41.
     - the plan, section Floorplan
   * - R42-2
     - The 1.5 um spacing does not last: sizing, repair and legalization
       follow it, 46 trunk pin pairs end closer in run 41 (the closest
       0.45 um), the ``clk_cfg`` delay buffers end 1.3 um apart, and the
       flow only reports the pairs.
     - serious
     - The plan no longer credits the spacing with the rule. It states that
       the spacing is not checked after the later steps, gives run 41's
       figures, and names the clock layer check at the end of ``make
       final`` as what holds the rule and stops the flow. The flow is not
       changed, because run 41's layout passes the check.
     - ``make check-clock-layers`` (runs 41 and 42)
   * - R42-3
     - The spacing is measured between pin centres, and a ``BUFx24``
       output pin is 1.29 um wide, so pin shapes can stand 0.83 um apart
       with centres 1.5 um apart.
     - minor
     - The plan says pin centres. The check, not the spacing, decides.
     - the plan, section Floorplan
   * - R42-4
     - A chain of overlapping vias counts no length, so a piece of
       touching ``VIA34`` landings joining two pins 1.73 um apart passed,
       and a via's landing above a class's layers was not judged.
     - minor
     - A piece counts its wire or its long side, whichever is more, and
       every shape above a class's layers is a fault, via landings
       included.
     - ``make check-clock-layers`` on the edited copy: 2 faults (0.978 and
       1.226 um); on run 41's layout: pass
