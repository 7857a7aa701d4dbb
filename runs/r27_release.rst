Run 27: release 2.1 from a clean checkout
=========================================

``make release SIGNOFF_CORES=12`` ran on a clean clone of commit 9ceaf82,
with the locked files beside it. It rebuilt release 2.0, made
``CTRL.NO_CAP_FORWARD`` in metal on 2.0's spares, wrote the hand-off views,
signed release 2.1 off with ``--record``, ran every project check on the 2.1
layout, and passed the sign-off with the release bars. It took 2 h 24 min.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout of release 2.0
     - final DEF SHA-256 181b71df...58441e6b, release 2.0's, so
       ``eco-start`` let the change go on
   * - ``eco-layout``
     - the spare patch of run 26 (the same connection list, byte for byte),
       routed on M2 and M3; final DEF SHA-256 9a435df1...84a84687, equal
       to run 26's
   * - ``eco-handoff``
     - 14 views passed, 8 port items within 1.0 ps of sign-off
   * - ``signoff run ... --record``
     - SIGNOFF PASS, 30 checks, ``lock`` and 18 of 18 faults passing; the
       written rows equal the committed runs/signoff.csv
   * - ``eco-checks``
     - scan shift (8 chains, 1,362 to 1,364), four-state, rules report
       (clean), design figures (12 spares used as listed), clock report,
       power report, clock layers and change paths passed
   * - ``signoff run ... --release``
     - SIGNOFF PASS with nothing open: 31 checks, record 23 of 23, faults
       18 of 18

.. code-block:: text

   PASS  frozen       23 of 23 items passed, 498 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       18 of 18 items passed, 603 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vanth_stb_no_cap_forward: 31 passed; not applicable: antenna, rebuilt, levels
   release: passed

The figures are those of run 26 (runs/r26_release_2_1.rst), since the
layout is the same: setup +94.1 ps at SS, hold +6.6 ps at TT, 71.41 mW at
TT, static drop 0.63%, cells added, removed, resized and moved 0, 29 nets
rerouted, and no change outside M1, V1, M2, V2 and M3.

CI (``.ci/run`` with an empty HOME and ``CI_CORES=3``) passed on a clean
clone of the same commit in 19 minutes: 8 passed, 0 failed.

Not run: the full-die DRC (the deck samples 51 of 252 windows), and
``make compare-releases`` inside the release run, which needs 2.0's views;
it ran on run 26's identical layout against run 24's views.
