Run 25: the clock transition limit in the timing models
=======================================================

The hand-off timing models gave the ``clk_core`` and ``clk_cfg`` pins the
library's ``max_transition`` of about 319 ps. The view writer does not turn
``set_max_transition 60 -clock_path [all_clocks]`` of the constraints into a
pin limit, so a top-level timer that reads only the models would pass a clock
edge slower than the block's 60 ps limit.

The view writer now writes each model to ``build/handoff_work/models``, and a
step of its own (``scripts/model_clock_limit.py``, commit da9c1b9) copies it
into ``build/handoff`` with ``max_transition`` on both clock pins set to the
smallest clock-path limit of the mode's constraints, in the model's time
unit. The header of each model gains one comment line::

   /* scripts/model_clock_limit.py set max_transition of clk_core and clk_cfg to 60 (1ps), the clock-path limit of constraints/vanth_stb_func.sdc, in place of 319.28699 and 319.48724 */

``make check-views`` (commit 258a134) reads the limit from each mode's
hand-off constraints and fails on a model whose clock pin carries another
value or none.

The run used a copy of the release 2.0 build (layout of run 23, final DEF
SHA-256 ``181b71df...``) with the sign-off slack run of run 24. The six
models that run 24 wrote were moved to ``build/handoff_work/models`` and the
new step was run on them by make, with the view writer's outputs held as
old (``make -o``). ``make handoff`` was not run, so the view writer did not
write them again.

.. list-table:: Clock pins' max_transition in ps, models of both modes
   :header-rows: 1

   * - pin
     - corner
     - release 2.0 views
     - after the step
   * - ``clk_core``
     - SS, TT, FF
     - 319.287, 319.231, 319.146
     - 60, 60, 60
   * - ``clk_cfg``
     - SS, TT, FF
     - 319.487, 319.471, 319.445
     - 60, 60, 60

The new check on the release 2.0 models failed on all 12 pins, and ``make
check-views`` passed on the models after the step (4 min 5 s, most of it the
port comparison):

.. code-block:: text

   views: FAIL func:ss: clk_core has max_transition 319.287, not the SDC's clock-path limit 60 (1ps)
   ...
   views: FAIL, 12 findings

   views: func:ss: max_transition 60 (1ps) on 2 of 2 clock pins
   views: PASS, 14 views
   ports: PASS, 8 port items within 1.0 ps of sign-off run build/signoff/handoff

The planted fault ``model_clock_limit_dropped`` (the value 319.28699 put back
on ``clk_core`` of the functional SS model by
``tests/faults/library_clock_transition.py``) was planted by hand, and ``make
check-views`` failed with exit status 2 on exactly that pin:

.. code-block:: text

   views: FAIL func:ss: clk_core has max_transition 319.287, not the SDC's clock-path limit 60 (1ps)
   views: FAIL, 1 findings

Two more inputs were given to the check by hand: constraints without the
limit failed (``SDC sets no transition limit on clock paths``), and
constraints with ``set_units -time ns`` and a limit of 0.06 passed against
the models' 60 ps.

To see the limit at a top level, the functional SS model was linked into a
wrapper with one instance in OpenSTA 3.1.0, with 80 ps of input transition on
both clock ports. With propagated clocks, ``report_check_types -max_slew``
gave both pins at -20 ps slack (VIOLATED) on the new model and nothing on the
release 2.0 model. With ideal clocks it flagged neither pin on either model,
even with ``set_clock_transition 80``, and the integration notes say so.

Not run: ``make handoff``, the sign-off faults check (``signoff help`` shows
no way to run one fault alone), ``make compare-models`` and ``make
compare-releases`` on the new models.
