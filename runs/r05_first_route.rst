R05 first route to GDS
======================

The R04 database went through the back end stages for the first time: the
clock tree with the macros hung on an earlier point of the register tree,
setup and hold repair at both corners with the SDC read again after the tree,
global route, detailed route on 8 threads, fill, and the final database, DEF,
netlist and GDS. RTL of commit ``59b3c13``, flow as committed with this
record. The flow's own summary of the final database (parasitics from the
flow's estimate, both corners loaded)::

    setup slow wns 15.3 tns 0.0 ps
    hold fast wns -1.6 tns -2.5 ps
    clock core_clk slow registers 7790 mean 408.1 min 376.0 max 438.6 skew 62.5 port_registers 131 port_offset 29.3 ps
    clock ring_clk slow registers 386 mean 152.5 min 140.1 max 171.8 skew 31.6 port_registers 38 port_offset 12.3 ps
    hold buffers 493, at macro pins 0
    clock pin slew typical worst 53.8 ps

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - routed
   * - setup WNS at SS (ps)
     - +4.2
     - +15.3
   * - hold WNS at FF (ps)
     - +5.0
     - -1.6 (TNS -2.5)
   * - core_clk insertion delay at SS, mean (ps)
     - 455.8
     - 408.1
   * - core_clk skew at SS (ps)
     - 66.9
     - 62.5
   * - port register offset from the mean at SS (ps)
     - 34.6
     - 29.3
   * - hold buffers, at macro pins
     - 455, 0
     - 493, 0
   * - global route overflow
     -
     - 0 (M2 33.6%, M3 31.1%, M4 18.8% used)
   * - router markers after detailed route
     -
     - 1
   * - placed cells without taps and fill
     - 50,974
     - 51,099

Detailed routing took 1,374 s and ended with one marker. The Vt shares of the
final database are 85.8% RVT, 3.4% LVT and 10.9% SLVT of 51,056 cells with a
logic function, and its leakage at the typical corner is 0.83 mW
(``make vt-share VT_STAGE=final``).

Sign-off of this database
-------------------------

``signoff run signoff/sfa.toml`` (signoff 1.6d) ran in full on this database.
It ended ``SIGNOFF FAIL``, with 17 checks passed::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001591 ns (at least 0), u_history.win_index[3]$_DFF_P_/QN to u_history.g_pair[0].word_r[195]$_DFF_P_/SI; 2 of 17999 endpoints miss, by 0.002547 ns in all
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 100 pins over; worst _55682_/A 0.3775 ns (at most 0.32), _55684_/B 0.3708 ns (at most 0.32)
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: inst:u_corner_turn.u_ct1.u_macro and u_corner_turn.rdata0[0] at 59.592 94.344 um
    FAIL  parasitics   0 of 3 items passed
            fail SS: 57 of 52150 loaded nets have no or partial parasitics (unrouted or open?): core_clk_cluster0, ...
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim: yosys exited with 1: ERROR: Cannot add cell `\core_clk_cluster0' because a signal with the same name was already created

Placement, grid, LVS, DRC (79 of 392 windows, no marker outside the rules
that stock blocks break), macros, corners, clocks, SDC, exceptions and
constrained passed. Setup at SS was +14.9 ps in both modes.

The 57 nets without parasitics and every netlist check failed for one cause:
the clock cluster buffers carry the names of their output nets. In a scratch
copy of the database with those 57 nets renamed, the netlist checks were run
again (``--only rtl,structure,crossings,equiv,power,ir,gatesim``). Equivalence
with the synthesized netlist and with the RTL, the 12 gate-level bench runs,
power (58.65 mW on the workload) and IR drop (1.30%, 9.1 mV, fed at the M9
pins) passed. Structure failed on three constant outputs (``rpt_data[46:44]``,
the hypothesis field, which is 0 with ``N_HYP`` = 1), and crossings on 211
crossings that the configuration did not list yet. With the five crossing
entries and the constant-output entry now in ``signoff/sfa.toml`` both
checks pass on that copy.

The slew misses are on routed wires that the estimates before routing
underrated: flops of the history channels (``u_history.g_pair[0].word_r``)
drive their scan neighbour and the correlator's read mux through long wires.
The hold miss is on a scan path that lost 6.6 ps between global route and
extraction. The marker is the router's, at the corner-turn macro's pin.
Next run (R06): the cluster buffers are named apart from their nets, the
electrical repairs after the tree and at global route keep a 20% slew and
capacitance margin, the hold margin goes from 5 to 10 ps, and a new stage
repairs slew and hold on extracted parasitics and reroutes the nets of the
router's markers.

What failed or was not run:

* The netlist written from the final database names each clock cluster buffer
  after its own output net (``core_clk_cluster0``), which Icarus rejects, so
  ``make check-scan`` and ``make check-xprop`` stop at compilation on
  ``final.v``. On the placed netlist both pass (16 chains, 16,640 bits; no
  unknown control output after either reset).
* Hold at the fast corner misses by 1.6 ps on the flow's own estimate.
* The sign-off run above, as listed.
