Run 10: timing models against flat timing
=========================================

The hand-off now writes a timing model for each mode (``func`` and
``shift``) at SS, TT and FF, each in a session of its own, from the routed
database of run 4 (flow inputs of commit 8331ba0, unchanged up to 0906f6d).
With the scripts of commit a9d0c86, ``make handoff`` wrote the 13 views in
58 s on three threads, and ``make check-views`` passed::

    views: LEF signal pins by edge: east 1082, south 120, west 288
    views: 335 M7 obstructions, 0 in the 33 reserved stripes of pitch 0.064 um
    views: func:ss: 1462 ports required to be timed, 1464 of 1490 ports with arcs
    views: shift:ss: 16 ports required to be timed, 1464 of 1490 ports with arcs
    views: PASS, 13 views

``make compare-models`` then timed each model in a wrapper that holds the
block as one Liberty cell, and the final netlist flat with the flow's SPEF,
one mode and corner a session. Both sessions read the constraints that the
model was written from (the mode's SDC without ``set_driving_cell``) with the
port budgets taken at the clock edge on the block's pins, because the wrapper
has no register for sign-off's mean-arrival reference. The slacks below are
therefore not sign-off figures. The negative input hold and late output
slacks come from the clock latency inside the block (the models give 352 ps
at SS and 204 ps at FF), which the core's clock tree must balance. Only the difference is the result.

Each row is the worst over the group's ports, in ps. The flat slack is the
``func`` mode at SS, and the shift column gives the largest difference over
the three corners.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - flat slack, SS
     - model - flat, SS
     - model - flat, TT
     - model - flat, FF
     - model - flat, shift
   * - ``st_*``
     - input setup
     - 497.2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``st_*``
     - input hold
     - -232.3
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``st_*``
     - clock to output, late
     - 55.3
     - -0.1
     - 0.0
     - -0.1
     - -0.1
   * - ``st_*``
     - clock to output, early
     - 351.4
     - -0.3
     - -0.2
     - -0.1
     - -0.3
   * - ``ld0_*``, ``ld1_*``
     - input setup
     - 548.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ld0_*``, ``ld1_*``
     - input hold
     - -192.3
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``fw0_*``, ``fw1_*``
     - clock to output, late
     - -60.9
     - -0.7
     - -0.4
     - -0.3
     - -0.7
   * - ``fw0_*``, ``fw1_*``
     - clock to output, early
     - 311.8
     - -0.3
     - 0.0
     - -0.1
     - -0.3
   * - ``dr_*``
     - input setup
     - 382.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``dr_*``
     - input hold
     - -177.3
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``dr_*``
     - clock to output, late
     - -36.3
     - -0.1
     - 0.0
     - -0.3
     - -0.3
   * - ``dr_*``
     - clock to output, early
     - 318.6
     - -0.1
     - 0.0
     - -0.1
     - -0.1
   * - ``tg_*``
     - input setup
     - 382.9
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``tg_*``
     - input hold
     - -171.2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``tg_*``
     - clock to output, late
     - 5.2
     - -0.7
     - -0.3
     - -0.3
     - -0.4
   * - ``tg_*``
     - clock to output, early
     - 323.9
     - -0.3
     - 0.0
     - -0.1
     - -0.3
   * - ``axi_*``
     - input setup
     - 1141.5
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``axi_*``
     - input hold
     - -191.6
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``axi_*``
     - clock to output, late
     - 709.9
     - -0.3
     - -0.4
     - -0.4
     - -0.4
   * - ``axi_*``
     - clock to output, early
     - 319.5
     - -0.4
     - 0.0
     - -0.1
     - -0.4
   * - ``scan_*``
     - input setup
     - 735.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_*``
     - input hold
     - -239.3
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_*``
     - clock to output, late
     - 191.8
     - -0.5
     - 0.0
     - 0.0
     - -0.5
   * - ``scan_*``
     - clock to output, early
     - 321.0
     - -0.1
     - 0.0
     - -0.2
     - -0.2
   * - ``rst_*``
     - input setup
     - 590.0
     - +237.1
     - +171.8
     - +135.1
     - +237.1
   * - ``rst_*``
     - input hold
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed

The largest difference is +237.1 ps, on the reset inputs' setup at SS in both
modes. The model turns the reset's recovery check into a setup arc against
``clk_core`` and so credits the synchronizer's clock latency (237.1 ps at SS),
while the block's SDC bounds the reset with ``set_max_delay
-ignore_clock_latency``. A top that keeps that bound must time the reset into
the block flat, or take the latency off the model's arc. Every other figure
agrees within 0.7 ps, and the model is never the more optimistic of the two
there. Setup and hold at the inputs agree exactly.

The first comparison took the derates off the wrapper, on the view that the
model already held them. Its clock-to-output figures were then optimistic by
about 5% of the delay. The model's delay arcs hold no derate, like a cell's,
while its setup and hold arcs already hold the block's own derated paths. The
wrapper now keeps the mode's derates, as the core's constraints will:

.. list-table::
   :header-rows: 1

   * - model - flat, clock to output at SS
     - wrapper without derates
     - wrapper with the mode's derates
   * - late, ``tg_*``
     - +32.0
     - -0.7
   * - early, ``st_*``
     - +18.6
     - -0.3

No port reaches a ``fakeregfile_64x64`` without a register between them, at
any corner or mode, so no input or output arc rests on its typical-only view.
The view does bound the models' ``minimum_period`` of ``clk_core``, which is
the period less the worst slack inside the block. At SS that is a register
path in the load pipe (69.4 ps, giving 1041.6 ps), with the paths into the
SRAMs 6 ps behind at 75.4 ps, so that minimum period is an estimate.

The same SPEF, the flow's single extraction, serves all three corners in the
models and in the flat sessions, so this comparison does not show an
extraction corner error. The mode SDCs that are handed off source the
sign-off helper for their mean-arrival budgets, which a core's constraints
cannot read without it. The whole sign-off was not run. The faults check
(``signoff run ... --only faults``) passed, with ``make check-views``
failing on an abstract that lacks ``dr_ready`` and passing on the clean copy.

Repeated on the layout of run 13
--------------------------------

``make compare-models`` ran again on the hand-off views of run 13 (commit
7641c9a), the layout of release 1.0, on 2026-12-24:

.. code-block:: text

   compare: input setup: largest difference +239.6 ps, reset, mode func at ss
   compare: input hold: largest difference +0.0 ps, store, mode func at ss
   compare: output max: largest difference -0.8 ps, forward, mode func at tt
   compare: output min: largest difference -0.2 ps, forward, mode func at ss
   compare: no port reaches the typical-only SRAM view without a register between
   compare: func ss: worst slack inside the block 65.6 ps, from the SRAMs 686.9 ps, into them 101.2 ps, so the minimum period rests on register paths
   compare: 156 figures of 2 modes at 3 corners compared

The reset arcs differ by the synchronizer's clock latency as before, and every
other arc agrees within 0.8 ps. The minimum period at SS now rests on a
register path, with the paths into the SRAMs 35.6 ps behind, so it no longer
depends on the SRAM view.
