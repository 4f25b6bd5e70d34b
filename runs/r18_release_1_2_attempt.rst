R18: the first release build of 1.2, the grade
===============================================

R18 is the first release build of release 1.2: the grade's ECO built as a
new user would, in a fresh clone of commit ``33c0dfe`` with no build
folder, at 8 threads::

    make signoff GRADE=sfa_1g25 ECO=eco1 NUM_CORES=8

The build was right; sign-off's ``faults`` check failed on two of the
own checks' deliberate faults, because of how ``make`` passes ``ECO`` on.
Commit ``72cc502`` fixes the two faults' commands, and the release run R19
starts again from clean clones of that commit.

Databases
---------

The frozen design was rebuilt byte for byte, and the ECO came out equal to
R16's development build::

    build/sfa_1g25/final.odb          acdc447ac7f08b0783e63b09a69dd713 (R14, R15, R18)
    build/sfa_1g25_eco1/eco1_routed.odb  41e988e1c0f486c1a736f61ee10316a7 (R16, R18)
    build/sfa_1g25_eco1/final.odb     5bf5f0d6ce668884f197a7aba1f79c16 (R16, R18)

``final.gds`` has the same size as R16's (100,628,642 bytes) and differs
in 1,488 bytes; the first 30 of them, the only ones read, lie in the date
fields of the library and structure records. The grade's route did not
stop on a pin without an access point, so the route stage ran once
(1,148 s).

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 189 s
    PASS  goals        16 of 16 items passed, 0 s
    FAIL  faults       6 of 8 items passed, 206 s
            error floorplan-pins: the fault's build failed, which is no catch ...
                [ERROR ORD-0007] .../build/sfa_1g25_eco1/3_2_scan_stitch.odb does not exist.
            fail frozen-database: the command exited with 0 and did not print 'FAIL frozen'
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=66.031 period_ns=0.8 setup_slack_ns=0.005007 hold_slack_ns=0.010025 ...
    SIGNOFF FAIL sfa_1g25_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every other check passed, and the figures equal R16's recorded row. Of
the own checks, 8 of 8 passed (floorplan and scan chains, Vt shares,
scan shift, four-state reset, views, the formal proof, pins and macros,
and ``check-frozen``); the closing ``9 passed, 1 failed`` also counts
writing the views and the failed sign-off run.

Cause: two faults plant their damage in the frozen design's build, with
``make plant-fault`` and no ``ECO`` on its command line. Under ``make
signoff ECO=eco1``, make hands ``ECO=eco1`` to every command of the
sign-off run, through the environment and ``MAKEFLAGS``, so these two
faults were planted in ``build/sfa_1g25_eco1``: the first found no
``3_2_scan_stitch.odb`` there, and the second left the frozen database
intact, so ``check-frozen`` passed on it. R16 ran ``signoff run`` from a
shell, where both faults were caught. Commit ``72cc502`` writes ``ECO=``
on both faults' build commands in both ECO configurations. Run from a
make with ``GRADE=sfa_1g25 ECO=eco1`` on this build,
``signoff run signoff/sfa_1g25_eco1.toml --only faults`` then gave
``PASS faults 7 of 7 items passed`` (the release-only scan fault is not
planted without ``--release``).

Reports on the ECO database
---------------------------

``make output-report enable-report rerouted-report GRADE=sfa_1g25
ECO=eco1`` on this build, from the mean clock arrival, one corner a
session (ps)::

    func slow snap_ready: setup 24.5, hold 125.0     func fast snap_ready: setup 140.4, hold 56.5
    func slow rpt: setup 124.2, hold 102.7           func fast rpt: setup 280.0, hold 45.5
    func slow ring_out: setup 5139.2, hold 193.0     func fast ring_out: setup 5314.8, hold 90.2
    func slow scan_out: setup 190.3, hold 93.2       func fast scan_out: setup 327.0, hold 35.0
    scan_en core_clk: setup SS 1821.1 (u_correlator.limit_q[8]/SE), hold FF 50.5
    scan_en ring_clk: setup SS 2013.1 (u_ring.u_settings_gate.u_icg_clone3/SE), hold FF 125.1
    rerouted nets: 120 new, 162 changed, 23 clock; worst setup slack at SS through them 5.0 ps

The integration notes' table of the grade's output margins is taken from
these; the one given before for ``rpt_*``, ``ring_out_*`` and
``scan_out`` was read on an earlier route of the ECO.

Time and memory
---------------

The build took 2 h 23 min 55 s of wall time, with a peak of 25.3 GB in
one process (``Maximum resident set size`` 25,260,436 kB). For its first
18 minutes a test of ``sfa``'s route stage shared the machine (below);
the rest ran alone. The stages took, in seconds: clock tree 871, global
route 386, detailed route 1,337, repair on the routed database 1,426, Vt
and leakage 510, the frozen final stage 279, the ECO's route 1,148, its
setup stage 109, its Vt swaps 112, its final stage 339, then the views,
sign-off (about 950 s of checks and 206 s of faults) and the own checks.

The route stage's retry
-----------------------

Before R18 started, the stage that R17 had completed with a hand-written
pin file was run again on R17's development build, with the file absent.
Its first run stopped after 1,022 s, as in R17::

    [ERROR DRT-1231] Pin u_history.g_pair\[1\].sample_r\[7\]$_DFF_P_/D does not have access point
    ERROR: pins without an access point, written to .../build/sfa_eco1/eco1_routed.access for the next run

and the file held that one pin, in the escaped form that the database's
instance names take. Make then started the second run, which was stopped
after 5 s so that R18's detailed route would not share the machine's
memory with it; R19 runs the pair end to end.
