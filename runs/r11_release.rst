R11 Release sign-off from a clean checkout
==========================================

R11 is ``make signoff`` in a fresh clone of main with an empty build
folder, 8 threads, started at commit ``cd3f0d2``. The make ran once from
synthesis to the last check. Commit ``9692515`` (the leakage stage as R10
ran it) was pulled into the clone during the clock tree stage, and
``0bc7683`` (the Vt report's tolerance and ``runs/signoff.csv`` from R10)
as the repair on the routed database began. Both change files that only
later steps read, and every database
that R11 built is byte-identical to R10's, from the floorplan to
``final.odb`` (the GDS differs only in its time stamp). The sign-off step
runs ``signoff run signoff/sfa.toml --release``, which also plants the
project's own faults, the scan one included.

The run took 2 h 8 min of wall time (``/usr/bin/time -v``), with a peak
resident set of 24.2 GB in one process (detailed routing) and 37.6 GB in use
on the machine at most, other work included. It ended with exit status 0.

Sign-off::

    PASS  slack        36 of 36 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 513 s
    PASS  routing      6 of 6 items passed, 672 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 843 s
    PASS  faults       6 of 6 items passed, 192 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks::

    PASS utilization
    PASS macros
    PASS keep-outs
    PASS pins
    PASS routing-layers
    PASS scan-chains
    PASS Vt mix
    SCAN PASS 16 chains, 1560 shifts, 16640 bits checked
    XPROP PASS reset 4 cycles: 10155 core and 899 ring edges checked
    XPROP PASS reset 7 cycles: 10182 core and 899 ring edges checked
    7 passed, 0 failed

The delivered SDC read alone in a fresh OpenSTA session (``make
check-views``)::

    clock-to-output slow worst 952.9 ps at rpt_valid
    clock-to-output fast worst 465.6 ps at rpt_valid
    PASS sfa.sdc: read alone without a warning, 162 ports with both delays, every endpoint constrained
    PASS views: 8 files, 164 ports, both timing models read, fast clock-to-output below slow, sfa.sdc read alone

Stage times (s): synthesis 122, floorplan to detailed placement 449, clock tree
886, global route 324, detailed route 1,671, repair on the routed database
with the hold-buffer trim and its reroute 1,822, Vt stage 219, leakage
stage 367, final 319.

The sign-off figures are R10's, as the record check confirms: setup
+5.0 ps and hold +2.8 ps in func mode, +364.6 ps setup in shift mode,
58.7 mW, 0 DRC violations. The Vt report gives 96.4% RVT, 3.2% LVT and
0.4% SLVT of 52,102 cells, and 0.7825 mW of leakage at TT. The own faults
that sign-off planted were the floorplan's pin fault, the Vt report's SLVT
database, a broken scan chain, a flop without its reset, a fast model that
is the slow one, and a delivered SDC that sources the sign-off tool. Each
check failed on its fault and passed without it.

The slow model's worst clock-to-output grew from 875.9 ps (R09) to
952.9 ps at ``rpt_valid``. That path was not traced here. Every output
meets its budget at sign-off, the worst being ``snap_ready`` at +24.1 ps.
