Runs 31 to 35: the slack budget and the 1.0 GHz layouts
=======================================================

Run 31 timed release 3.0's final layout at 1,000 ps to set release 4.0's
slack budget. Runs 32 to 35 built the 4.0 layout from synthesis at 1,000 ps,
each in the working checkout with the flow's 8 threads, and each changed the
clock step only. Runs 32, 34 and 35 were then timed by sign-off (``signoff
run signoff/vanth_stb.toml --only timing,clocks``, 4 cores, a folder of its
own). The RTL is release 3.0's throughout.

Run 31: release 3.0 at 1,000 ps
-------------------------------

An OpenROAD session read sign-off's database and SS parasitics of run 30
(``build/signoff/vanth_stb/layout/final.odb`` and ``parasitics/SS.spef``)
and the functional constraints with ``VANTH_CORE_PERIOD_PS=1000``, and wrote
every endpoint's worst path. No endpoint was under zero and 95 were within
50 ps. The groups, their causes and the plan built on them are in the
Vanth-STB plan, section Release 4.0 at 1.0 GHz.

.. code-block:: text

   u_load1.match_older_mask[2]$_DFF_P_/D   u_load1.look_address[23]$_DFF_P_/QN  9.4
   u_load1.match_older_mask[15]$_DFF_P_/D  u_load1.look_address[23]$_DFF_P_/QN  11.9
   u_load0.match_older_mask[4]$_DFF_P_/D   u_load0.look_address[25]$_DFF_P_/QN  16.9
   u_lines.g_entry[4].valid$_DFF_P_/D      dr_ready                             19.7

``make timing-record`` on the same layout later gave the same +9.4 ps at
1,000 ps and +120.4 ps at 1,111 ps.

Runs 32 to 35: the clock step at 1,000 ps
-----------------------------------------

Synthesis at 1,000 ps gave 51,299 cells (3.0: 51,761 at 1,111 ps), and
placement left +9.5 ps of setup with ideal clocks. The setup at sign-off
stayed near +73 ps on every run; the changes were made for the clock slew
and the hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - write lead, FF
     - hold buffers: scan, macro, ports, ``clk_core``
     - largest clock slew, SS, routed
     - sign-off setup, hold (SS, TT, FF)
   * - 32
     - tree cells sized to 42 ps at SS in place of 50 ps
     - 22.7 ps
     - 2,436: 109, 1,218, 741, 368
     - not read
     - +73.0 ps; +8.8 ps at worst
   * - 33
     - and a tap's driver sized before the macro gates are judged on it
     - 36.0 ps
     - 1,772: 100, 635, 743, 294
     - 51.3 ps
     - not run
   * - 34
     - and the tree cells sized once more, right after the tree
     - 38.2 ps
     - 1,761: 109, 597, 804, 251
     - not read
     - +74.0 ps; +8.8, +9.7, +7.5 ps
   * - 35
     - and hold repair aimed at 10 ps in place of 12 ps
     - 38.2 ps
     - 1,665: 86, 552, 787, 240
     - 53.6 ps
     - +72.4 ps; +6.8, +9.8, +9.5 ps

In run 32 the write gates' best tap, the trunk's first branch, saw 58.3 ps
at its pins once the gates hung on it, so the 50 ps rule sent them to a root
buffer 13 ps later, and the write lead fell to 22.7 ps; the macro write pins
then took 1,218 hold buffers. Sizing the tap's driver (a ``BUFx16f``) first
kept the gates beside it in run 33. Run 34 answers design review R40-2 and
moved little. Run 34's sign-off hold, 4.5 ps under the flow's 12 ps aim at
FF and 3.2 ps under it at SS, set the 10 ps margin of run 35.

The clock report on run 35's layout (``make clock-report``, the flow's
extraction):

.. code-block:: text

   clock report: func at SS: largest clock slew 53.6 ps, within the 55.0 ps design target
   SS      clk_core  register clock pins  10816  238.9  258.8  278.8  39.9  266.8     30.2
   TT      clk_core  register clock pins  10816  185.4  197.9  208.7  23.3  202.6     19.3
   FF      clk_core  register clock pins  10816  154.3  164.0  172.2  17.9  167.0     15.1

Global routing of run 35 ended with 2 tracks over on 2 gcell edges of M2,
each with free tracks, as in release 3.0. Run 35's final DEF has SHA-256
2a337de8...a5e2302c, which the metal-only machinery now takes as its start.

Not done in these runs: the full sign-off, the hand-off views and the project
checks, which the release run makes.
