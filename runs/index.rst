Runs
====

Each row is one flow run that decided something. Timing is setup at the slow
corner in func mode, with scan flops, clock gates, 5% derates, 10% on the
macros and 27 ps of uncertainty. Before the clock tree it uses ideal clocks,
so hold is not yet meaningful there. Cells are placed standard cells without
the tap cells; area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - R01
     - ``4a55637``
     - synthesis, ``N_HYP`` = 3
     -
     -
     -
     -
     -
     - 94,387 (synthesis)
     - 11,900
   * - R02
     - ``98f58c3``
     - detailed placement
     - -100.4
     - -7,591
     - not run
     - not run
     - not run
     - 53,016
     - 7,528
   * - R03
     - ``59b3c13``
     - detailed placement, ABC area script
     - +7.2
     - 0
     - not run
     - not run
     - not run
     - 51,124
     - 7,295
   * - R04
     - ``59b3c13``
     - detailed placement, flow of ``516538a``
     - +16.3
     - 0
     - not run
     - not run
     - not run
     - 49,460
     - 7,171
   * - R05
     - ``59b3c13``
     - routed, GDS
     - +15.3
     - 0
     - -1.6 ps at FF
     - 0
     - 1 marker
     - 51,099
     - 7,639

   * - R06
     - ``59b3c13``
     - routed, repair stage, GDS, sign-off
     - +14.7
     - 0
     - +3.8 ps at FF
     - 0
     - 1 marker
     - 51,706
     - 7,578

   * - R07
     - ``59b3c13``
     - clean rebuild with one row between CT0 and CT1, sign-off
     - +13.4
     - 0
     - +4.1 ps at FF
     - 0
     - 0
     - 52,266
     - 7,621

   * - R08
     - ``59b3c13``
     - clean rebuild with port branches on measured taps, sign-off
     - -8.1
     - -9.3
     - +2.0 ps at FF
     - 0
     - 0
     - 52,382
     - 7,630

   * - R09
     - ``59b3c13``
     - R08 with the Vt stage, sign-off (``SIGNOFF PASS``)
     - +4.2
     - 0
     - +2.0 ps at FF
     - 0
     - 0
     - 52,382
     - 7,630

   * - R10
     - ``59b3c13``
     - surplus hold buffers removed, leakage recovery, sign-off with
       ``--record``
     - +5.0
     - 0
     - +2.8 ps at FF
     - 0
     - 0
     - 52,139
     - 7,612

   * - R11
     - ``59b3c13``
     - ``make signoff`` from a clean checkout, release sign-off
       (``SIGNOFF PASS``)
     - +5.0
     - 0
     - +2.8 ps at FF
     - 0
     - 0
     - 52,139
     - 7,612

   * - R12
     - ``59b3c13``
     - grade ``sfa_1g25``, detailed placement at 800 ps
     - +0.5
     - 0
     - not run
     - not run
     - not run
     - 49,474
     - 7,251

   * - R13
     - ``59b3c13``
     - ``sfa`` rebuilt from a clean checkout of ``5723d2d``, release
       sign-off (``SIGNOFF PASS``)
     - +5.0
     - 0
     - +2.8 ps at FF
     - 0
     - 0
     - 52,139
     - 7,612

   * - R14
     - ``59b3c13``
     - grade ``sfa_1g25`` routed, repaired, leakage recovered, sign-off
       (``SIGNOFF PASS``)
     - +5.0
     - 0
     - +2.1 ps at FF
     - 0
     - 0
     - 52,063
     - 7,658
   * - R15
     - ``59b3c13``
     - release 1.1 from clean checkouts of ``3a9863f``: grade ``sfa_1g25``
       (``SIGNOFF PASS``, databases equal to R14's)
     - +5.0
     - 0
     - +2.1 ps at FF
     - 0
     - 0
     - 52,063
     - 7,658
   * - R15
     - ``59b3c13``
     - release 1.1 from clean checkouts of ``3a9863f``: ``sfa``
       (``SIGNOFF PASS``, final database equal to R10's)
     - +5.0
     - 0
     - +2.8 ps at FF
     - 0
     - 0
     - 52,139
     - 7,612

   * - R16
     - ``59b3c13``
     - ECO 1 on R14's final database, development build: ``sfa_1g25_eco1``
       (``SIGNOFF PASS`` without ``--release``)
     - +5.0
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 52,146
     - 7,667

   * - R17
     - ``59b3c13``
     - ECO 1 on R10's final database, development build: ``sfa_eco1``
       (``SIGNOFF PASS`` without ``--release``)
     - +5.0
     - 0
     - +8.7 ps at FF
     - 0
     - 0
     - 52,208
     - 7,620

   * - R18
     - ``59b3c13``
     - release build of 1.2 at ``33c0dfe``, grade: ``sfa_1g25_eco1``
       (``SIGNOFF FAIL`` on the faults check alone, databases equal to
       R16's)
     - +5.0
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 52,146
     - 7,667

   * - R19
     - ``59b3c13``
     - release 1.2 from a clean checkout of ``72cc502``: ``sfa_eco1``
       (``SIGNOFF PASS`` with ``--release``, databases equal to R17's)
     - +5.0
     - 0
     - +8.7 ps at FF
     - 0
     - 0
     - 52,208
     - 7,620

   * - R19
     - ``59b3c13``
     - release 1.2 from a clean checkout of ``72cc502``: ``sfa_1g25_eco1``
       (``SIGNOFF PASS`` with ``--release``, databases equal to R16's)
     - +5.0
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 52,146
     - 7,667

   * - R20
     - ``68e2771``
     - release 1.3, laid out anew with the power-up fix, continued at
       ``d0484a3``: ``sfa_eco1`` (``SIGNOFF PASS`` with ``--release`` at
       ``2944ea3``)
     - +5.0
     - 0
     - +9.2 ps at FF
     - 0
     - 0
     - 51,952
     - 7,597

   * - R20
     - ``68e2771``
     - release 1.3, laid out anew with the power-up fix, continued at
       ``2f6f469``: ``sfa_1g25_eco1`` (``SIGNOFF PASS`` with ``--release``
       at ``1f6aeea``)
     - +5.0
     - 0
     - +9.3 ps at FF
     - 0
     - 0
     - 52,270
     - 7,673

   * - R21
     - ``ab1d546``
     - release 1.4, laid out anew with the reset crossings mended, one
       run from a clean checkout of ``f92d3c3``: ``sfa_eco1`` (``SIGNOFF PASS`` with ``--release`` at ``8a3ad59``)
     - +5.0
     - 0
     - +7.5 ps at FF
     - 0
     - 0
     - 51,617
     - 7,558

   * - R21
     - ``ab1d546``
     - release 1.4, the same for ``sfa_1g25_eco1`` (``SIGNOFF PASS`` with ``--release`` at ``912325f``)
     - +5.0
     - 0
     - +7.8 ps at FF
     - 0
     - 0
     - 51,559
     - 7,617

   * - R22
     - ``ab1d546``
     - release 1.4, one ``make signoff`` from a clean checkout of ``4958000``
       in each grade, both databases equal to R21's: ``sfa_eco1`` (``SIGNOFF PASS``)
     - +5.0
     - 0
     - +7.5 ps at FF
     - 0
     - 0
     - 51,617
     - 7,558

   * - R22
     - ``ab1d546``
     - release 1.4, the same for ``sfa_1g25_eco1`` (``SIGNOFF PASS``)
     - +5.0
     - 0
     - +7.8 ps at FF
     - 0
     - 0
     - 51,559
     - 7,617

Records:

* R01: the trial synthesis and the choice of ``N_HYP`` (r01_trial_synthesis).
* R02: the first placement and its worst paths (r02_first_placement).
* R03 and R04: placement with setup met (r03_placement_met).
* R05: the first clock tree, route and GDS, and its sign-off (r05_first_route).
* R06: route with slew and hold margins, the repair stage and the first full
  sign-off (r06_route_signoff).
* R07: the corner-turn gap, rebuilt from a clean checkout (r07_corner_turn_gap).
* R08: port branches on measured taps, the first clean rebuild of main
  (r08_port_branches).
* R09: the Vt stage and the first ``SIGNOFF PASS`` (r09_signoff_pass).
* R10: surplus hold buffers removed on the routed database and leakage
  recovered, with the leakage record of the first closed and the final
  database (r10_leakage_recovery).
* R11: the release sign-off from a clean checkout (r11_release).
* R12: the 1.25 GHz grade at placement, the scan enable's paths and RVT
  flops (r12_grade_placement).
* R13: release 1.0 rebuilt with the grade's flow, byte for byte
  (r13_release_1_0_rebuild).
* R14: the 1.25 GHz grade's clock tree, closure, leakage recovery and
  sign-off (r14_grade_closure).
* R15: release 1.1 built from clean checkouts of its release commit, both
  grades (r15_release_1_1).
* R16: ECO 1 on the 1.25 GHz grade, outputs from the mean clock arrival,
  hold at FF and the scan enable, and the routes that kept other wires
  (r16_eco1_1g25).
* R17: ECO 1 on sfa, and the route that stopped on a pin without an
  access point (r17_eco1_sfa).
* R18: the first release build of 1.2, the grade at ``33c0dfe``, whose
  faults check failed because two faults were planted in the ECO's build
  (r18_release_1_2_attempt).
* R19: release 1.2 built from clean checkouts of its release commit, both
  grades (r19_release_1_2).
* R20: release 1.3, both grades laid out with the power-up fix, the two
  faults of the flow that stopped the first builds, and the release
  sign-off (r20_release_1_3).
* R21: release 1.4, both grades laid out with the reset crossings mended,
  the sign-off entry for the stage-1 delay lines' names, and the release
  sign-off (r21_release_1_4).
* R22: release 1.4 built and signed off by one ``make signoff`` from a clean
  checkout in each grade (r22_release_1_4).
