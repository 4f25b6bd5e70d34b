R20: release 1.3, both grades laid out with the power-up fix
============================================================

The power-up fix (design review, SR-3) changed the RTL at ``68e2771``, so
R20 lays out both grades anew. Each build ran in a fresh clone with no
build folder, at 8 threads, the two side by side on one machine::

    make signoff ECO=eco1 SIGNOFF_MODE=--record NUM_CORES=8
    make signoff GRADE=sfa_1g25 ECO=eco1 SIGNOFF_MODE=--record NUM_CORES=8

Both read release 1.0's outline, macros and pins from ``flow/sfa.pins``.
Two detailed routes do not fit in memory together, so a flow stage of one
build was stopped (SIGSTOP) while a larger stage of the other ran, and
continued when that ended. The first stop was by hand, after the watcher
script had missed the two routes (it looked for the process name
``openroad`` where the kernel shows ``openroad.bin``); the rest were the
script's. Stopping a stage changes none of its results.

Two faults stopped the first builds
-----------------------------------

The grade's leakage stage stopped after the routed repair had left one
slew miss once extracted::

    _55477_/B                             320.00  323.29   -3.29 (VIOLATED)
    swaps reverted for slew or capacitance: 0, misses left: 1
    ERROR: leakage swaps left a floor or an electrical limit broken

The pin is driven by a NAND2x1 in RVT. From ``2f6f469`` the Vt stage
swaps the driver of such a pin to LVT, or SLVT if needed, where hold at FF
stays over the floor. The grade went on from the Vt stage::

    _55477_/B: driver _55476_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
    slew or capacitance misses left: 0

``sfa`` went through every stage, and sign-off failed on one check::

    FAIL  clocks       14 of 16 items passed, 449 s
            fail slew/func/TT: 62.869 ps (at most 60), u_col_fft.u_twiddle1.digits_re_for_re[19]$_DFF_P_/CLK; 10 of 8180 pins over

The ten pins are registers of the column FFT's first twiddle stage behind
the clock gate clone ``u_col_fft.u_twiddle1.u_gate.u_icg_clone8``, an
ICGx5 in RVT with 27 registers (``sfa`` clones a gate for every 28
registers, the grade for every 20). The base database already read
62.9 ps, so the ECO had not caused it. From ``d0484a3`` the Vt stage also
loads the typical corner and moves the driver of each register clock pin
over 58 ps at TT one flavor faster, where hold allows. The leakage stage
keeps clock cells as they are. A first version at ``c2a7cbf`` judged
every pin on a clock net, swapped three trunk buffers to SLVT and missed
the gate, whose output net is not a clock net in the database; its build
was stopped during the Vt stage, and ``d0484a3`` reads the register
clock pins, as the final stage's report does::

    clock slew 62.9 ps at TT: u_col_fft.u_twiddle1.u_gate.u_icg_clone8 ICGx5_ASAP7_75t_R -> ICGx5_ASAP7_75t_L
    clock nets over 58.0 ps at TT: 0

``sfa`` went on from the Vt stage and read 56.9 ps at that pin. The
grade's Vt stage, run again at ``d0484a3`` before its release sign-off,
gave the same swap list (one NAND2x1, no clock cell), so every later stage
of the grade was up to date and its databases stayed as they were::

    build/sfa_1g25/final.odb       41ae5c67b095fb71b92772efd48818ee
    build/sfa_1g25_eco1/final.odb  d495a96eae9647bc222267dd24c53a2e

Sign-off
--------

Each build's ``make signoff`` ran sign-off with ``--record``, which gave
``SIGNOFF PASS`` with ``record`` not applicable, and wrote the figures
that ``1f6aeea`` (grade) and ``2944ea3`` (``sfa``) commit to
``runs/signoff.csv``. Sign-off then ran with ``--release`` on each build,
at those commits, whose stage inputs equal ``d0484a3``'s::

    sfa_1g25, at 1f6aeea (make signoff GRADE=sfa_1g25 ECO=eco1, all stages up to date):
    PASS  frozen       6 of 6 items passed
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       7 of 7 items passed, 330 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa_1g25_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    sfa, at 2944ea3 (signoff run signoff/sfa_eco1.toml --release -j 8 on the build):
    PASS  frozen       6 of 6 items passed
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       7 of 7 items passed, 415 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``sfa``'s own checks ran in its ``--record`` build, whose clone moved from
``d0484a3`` to ``2944ea3`` while they ran; no file that they read differs
between the two.

Sign-off's slack at each mode and corner, in ps (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - grade and mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - ``snap_ready`` setup SS, from the mean
   * - ``sfa`` func
     - +5.0
     - +154.8
     - +29.7
     - +9.2
     - +25.7
   * - ``sfa`` shift
     - +347.4
     - +593.8
     - +29.7
     - +9.2
     - over 2.6 ns
   * - ``sfa_1g25`` func
     - +5.0
     - +135.6
     - +10.5
     - +9.3
     - +25.5
   * - ``sfa_1g25`` shift
     - +263.3
     - +509.0
     - +10.5
     - +9.3
     - over 2.6 ns

The worst shift-mode setup path of both grades is now the new one from
``core_rst_n`` into ``u_core_up_sync``, under the reset pins' 889 ps (800
ps) bound. The ``frozen`` check found 0 changes to logic, pins, pin order,
outline, clock tree and placement in each grade, with 82 cells added, 2
resized and 211 nets rerouted in ``sfa`` and 90, 2 and 213 in the grade.
The mutant check caught 30 of 30 and 20 of 20 on control in each run, one
more proved equivalent by the check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfa`` 1.2 (R19)
     - ``sfa`` 1.3 (R20)
     - ``sfa_1g25`` 1.2 (R19)
     - ``sfa_1g25`` 1.3 (R20)
   * - synthesized cells
     - 52,139
     - 51,907
     - 52,063
     - 52,217
   * - hold at FF
     - +8.7
     - +9.2
     - +10.0
     - +9.3
   * - ``snap_ready`` from the mean, SS
     - +40.5
     - +25.7
     - +24.5
     - +25.5
   * - clock pin slew at TT
     - 55.3
     - 56.9
     - 40.9
     - 42.6
   * - Vt shares, final
     - 96.4/3.2/0.4% of 52,208
     - 96.5/3.0/0.5% of 51,952
     - 93.6/4.4/2.0% of 52,146
     - 93.7/4.4/1.9% of 52,270
   * - leakage at TT
     - 0.7825 mW
     - 0.7832 mW
     - 0.7905 mW
     - 0.7904 mW
   * - power on the workload, TT
     - 58.7 mW
     - 58.4 mW
     - 66.0 mW
     - 65.9 mW
   * - static IR drop, VDD
     - 1.32%
     - 1.27%
     - 1.47%
     - 1.42%

The new synthesis differs in more than the fix's few registers and gates,
so the cell counts move by a few hundred either way.

Own checks
----------

Both builds passed their own checks, 9 of 9 with the views and the
sign-off run counted (floorplan and scan, Vt mix, scan shift, four-state
reset, views, formal proof, pins and macros). The four-state reset
simulation ran in its new form, both release orders with counter reads,
on each final netlist::

    XPROP PASS reset 4 cycles, ring first: 10155 core and 899 ring edges, 220 reads checked
    XPROP PASS reset 4 cycles, core first: 10196 core and 894 ring edges, 219 reads checked
    XPROP PASS reset 7 cycles, ring first: 10182 core and 899 ring edges, 220 reads checked
    XPROP PASS reset 7 cycles, core first: 10257 core and 894 ring edges, 219 reads checked

On a synthesis of ``66d5765``, the RTL before the fix, the same check
fails both core-first runs (``snap_ready`` unknown and high before the
ring left reset, every counter read unknown) and one ``FRAMING_ERRORS``
read of the ring-first run at 4 edges.

Reports
-------

``make output-report``, ``enable-report``, ``rerouted-report`` and
``vt-share`` (also on ``5_4_vt``) were run on both builds; the README's
tables quote them. ``rerouted-report`` counts 82 new and 127 changed nets
in ``sfa`` (20 clock) and 90 new and 123 changed in the grade (16 clock).
The ECO routed 168 and 184 nets whose pins it changed, of the 211 and 213
that sign-off counts as rerouted, so 43 and 29 nets moved without a pin
change, all clock nets among them. In the grade the report reads -45.5 ps of setup at SS through ``_12175_``,
which sign-off's slack check does not show; the report reads the
constraints before the parasitics, so its output offsets differ from the
flow's, and the path was not traced further.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - part
     - ``sfa``
     - ``sfa_1g25``
   * - first build, to its stop
     - 3 h 21 min, 24.8 GB peak in one process
     - 2 h 30 min, 24.6 GB
   * - continued from the Vt stage, with the record run
     - 1 h 27 min, 25.5 GB
     - 1 h 28 min, 24.9 GB
   * - release sign-off
     - 30 min, sign-off alone
     - 39 min with the own checks (all stages up to date)

The two builds shared the machine and took turns at their large stages, so
the stage times (``build/*/times.tsv``) are longer than a lone build's:
detailed route 1,883 s and 3,062 s, the routed repair 2,888 s and 3,206 s,
the ECO's route 1,285 s and 1,430 s.

Not run
-------

The base configurations, ``signoff/sfa.toml`` and ``signoff/sfa_1g25.toml``,
were not run on R20's base databases; the release is the ECO's database.
``make check-frozen`` was not run, because it compares with release 1.1.
A rebuild of release 1.3 in a clone with no build folder at its release
commit, in one run, was not done in this run; each build was continued
from the stage that its fix changed.
