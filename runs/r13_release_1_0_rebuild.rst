R13 Release 1.0 rebuilt with the grade's flow
=============================================

The flow gained the 1.25 GHz grade as a setting, and release 1.0 must still
build to its released database. R13 is ``make signoff NUM_CORES=8`` in a
fresh clone of commit ``5723d2d`` with an empty build folder, ``GRADE``
left at ``sfa``. Every later commit of this release changes only files that
sfa's stages do not read (the grade's settings in ``flow/config.mk`` and
``flow/backend.mk``, its constraints and sign-off configuration, new scripts
and make targets, and documents), so the stamps of every sfa stage, which
hash the content of all their inputs, are the same at the release commit.

Every database equals run R11's byte for byte, and the final one equals
R10's, which release 1.0 signed off::

    2_1_floorplan ... 3_4_detail_place   same as R11
    4_1_cts 5_1_global_route             same as R11
    5_2_detail_route 5_3_eco             same as R11
    5_4_vt 5_5_leakage final             same as R11
    final.odb md5 7ab3ad3b23c617f5d83939073b806755 (R10 and R13)

Sign-off ran with ``--release`` and passed, with the faults planted and
caught and the record check against ``runs/signoff.csv`` passed::

    PASS  faults       6 of 6 items passed, 321 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... power_mw=58.655 period_ns=0.889 setup_slack_ns=0.005019 hold_slack_ns=0.00279 ...

The project's own checks passed, 6 of 6 (floorplan, Vt shares with 0.4%
SLVT and 0.7825 mW, scan shift through 16 chains, four-state reset at 4 and
7 cycles, the views and their SDC read alone, and the formal proof of the
ingress survivor, which took 30 s on the loaded machine). The run took
2 h 21 min of wall time with a peak of 24.4 GB in one process (44.8 GB in
use on the machine at most, the grade's build included).

The run shared the machine with the grade's development build. Its repair on
the routed database and the grade's detailed route did not both fit in
memory, so the repair was stopped (SIGSTOP) for about three minutes while
the route ran, and then the route was stopped for two minutes until the
repair had ended. The databases above show that the stop changed nothing.
