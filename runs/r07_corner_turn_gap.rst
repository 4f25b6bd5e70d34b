R07 corner-turn gap, rebuilt from a clean checkout
==================================================

R07 tests the fix for the one router marker of R05 and R06, and is also the
first ``make signoff`` from a clean checkout. The tree was main after R06
with one change in the floorplan: CT1 placed one row (0.27 um, 0.24 um after
the track step) below CT0 instead of abutting it, a flow setting
``SFA_CT_GAP`` and a matching tolerance in the floorplan's stacking check.
RTL of commit ``59b3c13``, 8 threads, 77 minutes from synthesis to the end
of the sign-off run.

The gap removes the marker: the router finished with none, and sign-off's
routing check found nothing under the pending row::

    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row sfa:routing:rules/Metal_Spacing/M4: remove the row

The clock tree came out worse, though. The small move of CT1 changed the
placement around the corner turn, and the tree builder made 625 clock cells
instead of 501, with 99.3 ps of skew at SS against 61.2. The report FIFO's
output registers ended up 48 ps after the mean arrival::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.048115 ns (at most 0.04445), u_report.rpt_data[14]$_DFF_P_/CLK at 0.4773, mean 0.4291; 15 of 131 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
   * - setup WNS at SS, flow (ps)
     - +14.7
     - +13.4
   * - hold WNS at FF, flow (ps)
     - +3.8
     - +4.1
   * - core_clk insertion at SS, mean (ps)
     - 406.7
     - 429.1
   * - core_clk skew at SS (ps)
     - 61.2
     - 99.3
   * - port register offset at SS (ps)
     - 30.8
     - 48.1
   * - clock tree cells
     - 501
     - 625
   * - hold buffers, at macro pins
     - 971, 0
     - 1,377, 14
   * - router markers
     - 1
     - 0
   * - detailed route time (s)
     - 1,521
     - 1,597

The run ended ``SIGNOFF FAIL sfa (not signed off): 27 passed; failed:
routing, clocks``, where routing failed only on the stale pending row. Every
other check passed, DRC, LVS, slack (setup +13.4 ps at SS, hold +4.1 ps at
FF), IR drop, the gate-level bench, equivalence, mutants and the record
against R06's figures among them, and so did the floorplan check, the Vt
shares (85.9% RVT, 10.7% SLVT, 0.83 mW at TT) and the scan shift
simulation. The gap was therefore not taken into main:
it trades one failing check for another. Not run yet: the gap together with
a tree that keeps the report FIFO's output registers near the mean arrival.
The whole run, from an empty build folder to the sign-off, shows that
``make signoff`` rebuilds from a clean checkout, but on this tree rather than
on main's.
