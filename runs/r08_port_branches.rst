R08 port branches on measured taps, rebuilt from a clean checkout
=================================================================

R08 takes the corner-turn gap of R07 into main together with a new way of
bringing the port registers to the mean clock arrival, and is the first
``make signoff`` from a clean checkout of main. RTL of commit ``59b3c13``,
flow of commit ``f8fffc2``, 8 threads, 1 hour 34 minutes from an empty
build folder to the last check, 22.5 GB at most.

Cause
-----

In R07 the report FIFO's output registers ended 48.1 ps after the mean
arrival at SS. Tracing their clock back showed a BUFx2 ahead of each of the
four clones of the egress gate::

    u_report.u_egress_gate.u_icg_clone1  ICGx5_ASAP7_75t_R  arr 499.4
    core_clk_pad1761                     BUFx2_ASAP7_75t_R  arr 466.9
    clkbuf_leaf_106_core_clk             BUFx8_ASAP7_75t_R  arr 416.8

The padding step had found these branches a little more than 10 ps early
and put a delay buffer ahead of each. A BUFx2 adds 30 to 45 ps, so the
branches went from about 11 ps early to 25 to 36 ps late at the estimate,
and routing added the rest.

Fix
---

Branches that drive port registers are no longer padded. Each one whose
port registers are more than 8 ps from the mean at SS is moved to the tap
of the tree within 60 um, direct or through one delay buffer beside its
input, that brings them nearest the mean, each candidate timed on trial.
Two trial runs on R07's placement showed what else moves them: the macros'
clock buffers load the upper tree levels (about 20 ps on the east subtree),
and the repairs after the tree move the mean and load the tree again. The
moves therefore run after the macros are hung, and again up to three times
after the repairs. A trial re-estimates only the two nets that it changes,
which gives the same arrival as a full estimate in 0.35 s instead of 10 s.

The clock tree stage now takes 17 minutes (R06: about 10), of which the
moves take a few. The log shows 30 branches moved before the repairs and
11, 6 and 3 in the passes after them.

Result
------

The port registers stayed well inside the limit, and the router finished
with no marker, so the gap between CT0 and CT1 holds::

    PASS  clocks       16 of 16 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row sfa:routing:rules/Metal_Spacing/M4: remove the row

Setup missed, though, on three ingress capture paths::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.008059 ns (at least 0), snap_data[0] to u_ingress.capture_data[0]$_DFF_P_/D; 3 of 18011 endpoints miss, by 0.009326 ns in all

Each of these paths carries six hold buffers (R06 had five), about 170 ps
of the 311 ps that the ingress leaves inside the block at SS, while their
hold slack at FF is +34 to +38 ps. The hold repairs at the tree and at
global routing work on estimated parasitics with a 10 ps margin, and on
these paths they put in one buffer more than the extracted wiring needs. The run ended ``SIGNOFF FAIL sfa (not
signed off): 26 passed; failed: routing, slack, record``, where routing
failed only on the stale pending row and record on the setup figure
(-8.1 ps against +14.7 recorded). The project's own checks all passed:
floorplan, Vt shares (86.0% RVT, 3.4% LVT, 10.7% SLVT, 0.83 mW at TT),
scan shift through all 16 chains, four-state reset simulation and the
hand-off views.

Fix
---

A swap of threshold voltage keeps a cell's footprint and pins, so it needs
no new routing. The Vt stage (``make vt``) swaps the cells of each path
under 5 ps of setup slack to SLVT, longest delay first, while hold at FF
stays at its floor. On this database it swapped five hold buffers, and the
flow's extraction went from -7.0 to +5.2 ps of setup at SS, with hold
unchanged at +2.0 ps at FF. R09 is that stage and the sign-off on top of
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
     - R08
   * - setup WNS at SS, sign-off (ps)
     - +14.7
     - +13.4
     - -8.1
   * - hold WNS at FF, sign-off (ps)
     - +3.8
     - +4.1
     - +2.0
   * - core_clk insertion at SS, mean (ps)
     - 406.7
     - 429.1
     - 429.8
   * - core_clk skew at SS (ps)
     - 61.2
     - 99.3
     - 62.8
   * - port register offset at SS (ps)
     - 30.8
     - 48.1
     - 22.0
   * - clock tree cells
     - 501
     - 625
     - 635
   * - hold buffers, at macro pins
     - 971, 0
     - 1,377, 14
     - 1,488, 0
   * - router markers
     - 1
     - 0
     - 0
   * - detailed route time (s)
     - 1,521
     - 1,597
     - 1,716
