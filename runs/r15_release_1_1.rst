R15 Release 1.1 built from a clean checkout
===========================================

R15 builds release 1.1 as a new user would. Both builds ran in fresh clones
of commit ``3a9863f`` with no build folder, one after the other, because the
machine holds one detailed route at a time::

    make signoff GRADE=sfa_1g25 NUM_CORES=8
    make signoff NUM_CORES=8

Each rebuilds every stage from the RTL (``59b3c13``) to the GDS, writes the
views, runs ``signoff run signoff/<grade>.toml --release`` and then the
project's own checks.

The grade ``sfa_1g25``
----------------------

Every database equals that of R14, the grade's development build, byte for
byte::

    synth.v 2_1_floorplan ... 3_4_detail_place   same as R14
    4_1_cts 5_1_global_route 5_2_detail_route    same as R14
    5_3_eco 5_4_vt 5_5_leakage                   same as R14
    final.odb md5 acdc447ac7f08b0783e63b09a69dd713 (R14 and R15)

Sign-off passed with the faults planted and caught and the grade's recorded
figures matched::

    PASS  faults       7 of 7 items passed, 175 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=66.008 period_ns=0.8 setup_slack_ns=0.005007 hold_slack_ns=0.002107 ...
    SIGNOFF PASS sfa_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed, 7 of 7 (the closing ``9 passed, 0 failed`` also
counts writing the views and the sign-off run)::

    All floorplan and scan checks passed
    PASS Vt mix                       (SLVT 2.0%, 0.7905 mW at TT)
    SCAN PASS 16 chains, 1560 shifts, 16640 bits checked
    XPROP PASS reset 4 cycles / 7 cycles
    PASS views: 8 files, 164 ports, both timing models read, fast clock-to-output below slow, sfa.sdc read alone
    FORMAL PASS sfa_ingress outputs equal ... unbounded, in 10 s
    PASS pins and macros: outline, 190 pin shapes and 6 macros equal sfa's (sfa.pins)

Sign-off's slack, in ps, at each mode and corner (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +5.0
     - +136.3
     - +26.9
     - +2.1
   * - shift
     - +292.2
     - +524.5
     - +26.9
     - +2.1

The worst setup path is the correlator's ``window_q[160]`` to
``half_im_q[40]``, and the worst hold path at FF is in the column FFT's last
stage (``line_re[0][16]`` to ``result_im``). ``snap_ready`` keeps 11.5 ps
at SS.

The build took 1 h 56 min 28 s of wall time on 8 threads, with a peak of
24.1 GB in one process (``Maximum resident set size`` 24,063,532 kB, during
the repair on the routed database, which routes again). The machine ran
nothing else. The stages took:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - about 150
   * - floorplan to detailed placement
     - 350
   * - clock tree
     - 937
   * - global route
     - 396
   * - detailed route
     - 1,344
   * - repair on the routed database
     - 1,472
   * - Vt and leakage stages
     - 536
   * - final (fill, GDS, netlist, SPEF)
     - 307
   * - views
     - about 290
   * - sign-off with ``--release``
     - about 1,080
   * - own checks
     - about 310

Release 1.0, ``sfa``
--------------------

The second build started when the first had ended. Every database equals
R13's byte for byte, and so R11's, and the final one equals R10's, which
release 1.0 signed off::

    synth.v 2_1_floorplan ... 3_4_detail_place   same as R13
    4_1_cts 5_1_global_route 5_2_detail_route    same as R13
    5_3_eco 5_4_vt 5_5_leakage                   same as R13
    final.odb md5 7ab3ad3b23c617f5d83939073b806755 (R10, R13 and R15)

::

    PASS  faults       6 of 6 items passed, 148 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=58.655 period_ns=0.889 setup_slack_ns=0.005019 hold_slack_ns=0.00279 ...
    SIGNOFF PASS sfa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed, 6 of 6: floorplan and scan chains, Vt shares (0.4%
SLVT, 0.7825 mW at TT), scan shift through 16 chains, four-state reset at 4
and 7 cycles, the views, and the formal proof (16 s). The closing line reads
``8 passed, 0 failed`` because it also counts writing the views and the
sign-off run. The build took 1 h 59 min 03 s with a peak of 24.4 GB in one
process (24,384,636 kB), again in the repair on the routed database. R13's
2 h 21 min shared the machine with the grade's development build.

Not run
-------

``make views`` was not timed on its own, and neither build was repeated at
another thread count; both ran at 8 threads, at which the flow repeats
exactly.
