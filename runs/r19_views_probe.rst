Run 19: the port comparison fails on a constraint that matches nothing
======================================================================

The view check's port comparison (``scripts/check_handoff_timing.py
compare``, run by ``make check-views``) reads the hand-off constraints in a
fresh timer session and fails on any warning or error that the timer gives
while it reads them, so that a constraint which matches nothing cannot pass
unseen. Until this run that failure had not been seen on a bad input.

On 2026-12-24 the release 1.0 hand-off views that run 18 had just written
(build/handoff, from the rebuilt 1.0 layout with SHA-256
``bc58bf6e...639110cb``) were copied to a scratch folder with the sign-off
slack run that they are compared with. One line was appended to the copy of
the function mode's constraints::

   set_input_delay -clock clk_core 100 [get_ports no_such_port]

and the comparison was run by hand on that copy alone (function mode, SS
for setup and FF for hold, the same libraries and options as ``make
check-views``; code of commit 07fe192). It failed with exit status 1:

.. code-block:: text

   ports: FAIL func at SS: the hand-off constraints gave: Warning 366: vanth_stb_func.sdc line 89, port 'no_such_port' not found.
   ports: FAIL func at FF: the hand-off constraints gave: Warning 366: vanth_stb_func.sdc line 89, port 'no_such_port' not found.
   ports: FAIL, 2 findings

Every port item still agreed with sign-off within 0.05 ps in that session, so
only the constraint check failed. The same views without the line passed in
run 18's ``make handoff``. This probe is not part of any make target or of
sign-off's faults check; it was run once, by hand.
