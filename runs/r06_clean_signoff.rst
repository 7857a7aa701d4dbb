Run 6: make signoff from a clean checkout
=========================================

``make signoff`` was run in a fresh clone of commit e702320, with an empty
build folder. It synthesized the RTL, ran the flow from the frozen floorplan
to GDS, wrote the hand-off views, ran the whole sign-off and then the
project's own checks. It took about 22 minutes on this machine, 16 of them in
the sign-off run::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS vanth_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  scan shift: all 8 chains shift 1619 cycles on build/final/vanth_stb.def, lengths 1362 to 1363
    four state: 2 of 2 designs passed
    rules: CLEAN
    figures: 0 of 13 targets missed
    signoff: sign-off run and project checks passed

The record check found every recorded figure of run 4 within 2%, so the
layout rebuilds from the committed files alone. The bench of run 5, which
catches four more mutants, is newer than this clone, so this run's mutation
figures are those of run 4.
