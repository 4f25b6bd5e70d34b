R19: release 1.2 built from a clean checkout
============================================

R19 builds release 1.2 as a new user would, in fresh clones of the release
commit ``72cc502`` with no build folder, at 8 threads, one grade after the
other::

    make signoff ECO=eco1 NUM_CORES=8
    make signoff GRADE=sfa_1g25 ECO=eco1 NUM_CORES=8

Each rebuilds the frozen design, release 1.1's grade, from the RTL
(``59b3c13``) to its final database, then the ECO on it, writes the ECO's
views, runs ``signoff run signoff/<grade>_eco1.toml --release`` and then
the project's own checks with ``check-frozen``. ``sfa`` ran first, because
its route is the one that stops on a pin without an access point. The
grade's build ran in the next session, from its own fresh clone of
``72cc502``, with the machine otherwise idle. Both gave ``SIGNOFF PASS``
with ``--release``.

The frozen configurations, ``signoff/sfa.toml`` and
``signoff/sfa_1g25.toml``, were not run again. Their final databases,
rebuilt here and in R18, equal those that R15 signed off byte for byte
(``check-frozen``, with the checksums of ``eco/frozen.md5``).

``sfa``
-------

The build rebuilt the frozen design byte for byte, and both runs of the
ECO's route stage ran in sequence, as make runs them::

    [ERROR DRT-1231] Pin u_history.g_pair\[1\].sample_r\[7\]$_DFF_P_/D does not have access point
    ERROR: pins without an access point, written to .../build/sfa_eco1/eco1_routed.access for the next run
    ERROR: eco1_routed failed after 1025 s, see .../build/sfa_eco1/logs/eco1_routed.log
    eco1_routed: 1104 s

The second run took the pin's net among those to route, as R17's did from
a hand-written file, and gave the same database::

    build/sfa/final.odb            7ab3ad3b23c617f5d83939073b806755 (R10, R13, R15, R19)
    build/sfa_eco1/eco1_routed.odb  3d735f02f19e547feb3305ce2e5c0472 (R17, R19)
    build/sfa_eco1/final.odb       79de635fcaac490843faeb53864a1adc (R17, R19)

So every figure of R17's record holds for this build, and the picture
``doc/layout_eco1_sfa.png`` shows it.

Sign-off with ``--release``::

    PASS  frozen       6 of 6 items passed, 165 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       7 of 7 items passed, 170 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=58.669 period_ns=0.889 setup_slack_ns=0.005013 hold_slack_ns=0.008697 ...
    SIGNOFF PASS sfa_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ``frozen`` check found 0 changes to logic, pins, pin order, outline,
clock tree and placement. The mutant check caught 30 of 30 (20 of 20 on
control; one more proved equivalent by the check). Sign-off's slack at
each mode and corner, in ps (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - ``snap_ready`` setup SS, TT, FF
   * - func
     - +5.0
     - +161.9
     - +29.3
     - +8.7
     - +40.5, +119.8, +163.6 (from the mean)
   * - shift
     - +364.9
     - +604.9
     - +29.3
     - +8.7
     - over 2.6 ns

The worst setup path at SS is in the column FFT's second twiddle stage
(``operand_im[4]`` to ``carry_low_im[9]``); the worst hold path at FF is
the ring's scan connection from ``pattern[23]`` to ``threshold[23]``.

The own checks passed, 7 of 7 (the closing ``9 passed, 0 failed`` also
counts writing the views and the sign-off run)::

    All floorplan and scan checks passed
    PASS Vt mix                       (SLVT 201 cells, 0.4%; 0.7825 mW at TT)
    SCAN PASS 16 chains, 1560 shifts, 16640 bits checked
    XPROP PASS reset 4 cycles / 7 cycles
    PASS views: 8 files, 164 ports, both timing models read, fast clock-to-output below slow, sfa.sdc read alone
    FORMAL PASS sfa_ingress outputs equal ... unbounded, in 15 s
    PASS frozen: build/sfa/final.odb equals release 1.1's

The build took 2 h 42 min 57 s of wall time on 8 threads, with a peak of
25.3 GB in one process (``Maximum resident set size`` 25,270,348 kB). For
16 minutes, during the Vt and leakage stages and the frozen final stage,
a CI run (``.ci/run`` on a clean clone of ``72cc502``, which passed) shared
the machine; the rest ran alone. The stages took, in seconds: clock tree
823, global route 301, detailed route 1,461, repair on the routed database
1,636, Vt and leakage 512, the frozen final stage 297, the ECO's route
1,025 and 1,104 (the two runs), its setup stage 118, its Vt swaps 121, its
final stage 340, then the views, sign-off and the own checks.

``sfa_1g25``
------------

The build rebuilt the grade's frozen design byte for byte, and its ECO
route ran once (1,200 s), as in R16 and R18. Every database equals R16's
and R18's::

    build/sfa_1g25/final.odb            acdc447ac7f08b0783e63b09a69dd713 (R14, R15, R18, R19)
    build/sfa_1g25_eco1/eco1_routed.odb  41e988e1c0f486c1a736f61ee10316a7 (R16, R18, R19)
    build/sfa_1g25_eco1/final.odb       5bf5f0d6ce668884f197a7aba1f79c16 (R16, R18, R19)

So every figure of R16's record holds for this build, and the picture
``doc/layout_eco1_1g25.png`` shows it.

Sign-off with ``--release``::

    PASS  frozen       6 of 6 items passed, 176 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       8 of 8 items passed, 172 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=66.031 period_ns=0.8 setup_slack_ns=0.005007 hold_slack_ns=0.010025 ...
    SIGNOFF PASS sfa_1g25_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The faults check planted all eight faults, including the two of the
frozen build that R18 had planted in the ECO's build and the scan chain
fault that only ``--release`` plants, and caught each. The ``frozen``
check found 0 changes to logic, pins, pin order, outline, clock tree and
placement, with 120 cells added, 2 resized, 0 moved and 282 nets
rerouted. The mutant check caught 30 of 30 (20 of 20 on control; one more
proved equivalent by the check). Sign-off's slack at each mode and
corner, in ps (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - ``snap_ready`` setup SS, TT, FF
   * - func
     - +5.0
     - +136.2
     - +32.5
     - +10.0
     - +24.5, +99.3, +140.4 (from the mean)
   * - shift
     - +291.8
     - +524.1
     - +32.5
     - +10.0
     - over 2.6 ns

The worst setup path at SS is in the correlator (``window_q[160]`` to
``half_im_q[40]``); the worst hold path at FF is a scan connection in the
row FFT, from ``x_re[11]`` to the first stage's delay line.

The own checks passed, 8 of 8 (the closing ``10 passed, 0 failed`` also
counts writing the views and the sign-off run)::

    All floorplan and scan checks passed
    PASS Vt mix                       (SLVT 1,027 cells, 2.0%; 0.7905 mW at TT)
    SCAN PASS 16 chains, 1560 shifts, 16640 bits checked
    XPROP PASS reset 4 cycles / 7 cycles
    PASS views: 8 files, 164 ports, both timing models read, fast clock-to-output below slow, sfa.sdc read alone
    FORMAL PASS sfa_ingress outputs equal ... unbounded, in 5 s
    PASS pins and macros: outline, 190 pin shapes and 6 macros equal sfa's (sfa.pins)
    PASS frozen: build/sfa_1g25/final.odb equals release 1.1's

The build took 2 h 31 min 27 s of wall time on 8 threads, with a peak of
25.4 GB in one process (``Maximum resident set size`` 25,365,636 kB); it
ran alone. The stages took, in seconds: clock tree 990, global route 448,
detailed route 1,386, repair on the routed database 1,506, Vt and
leakage 571, the frozen final stage 304, the ECO's route 1,200, its setup
stage 116, its Vt swaps 117, its final stage 345, then the views,
sign-off (959 s of checks and 172 s of faults) and the own checks.

Sign-off was run once more with ``--release`` on the grade's build, after
``signoff/pending`` gained the row ``rerouted-report`` (ECO 1's route also
moves the wires of nets whose pins did not change, R16's record). Sign-off
judges only rows keyed by its own checks, and the verdict was the same::

    PASS  faults       8 of 8 items passed, 181 s
    SIGNOFF PASS sfa_1g25_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Not run
-------

``make output-report``, ``enable-report`` and ``rerouted-report`` were
not run on these builds; they were run on R17's and R18's databases,
which these builds equal byte for byte.
