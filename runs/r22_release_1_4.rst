R22: release 1.4 built and signed off by ``make signoff`` from a clean checkout
==============================================================================

R21 laid out release 1.4, but its ``make signoff`` runs failed sign-off's
``rtl`` check on the names of three stage-1 delay lines, and the passes
came from sign-off run again once those lines were listed under
``[[retimed]]`` (``8a3ad59``). R22 is the run that the requirements count:
one ``make signoff`` in each grade, from a fresh clone of ``4958000`` with
no build folder, at 8 threads, the two side by side on one machine::

    make signoff ECO=eco1 NUM_CORES=8
    make signoff ECO=eco1 GRADE=sfa_1g25 NUM_CORES=8

Each rebuilt the base design from the RTL to its final database, ECO 1's
stages on it, the views, ``signoff run signoff/<grade>_eco1.toml
--release`` (the Makefile's default mode) and the own checks. Both ran
every stage in one go.

Result
------

.. list-table::
   :header-rows: 1

   * - grade
     - sign-off
     - own checks
     - wall time
   * - ``sfa``
     - ``SIGNOFF PASS sfa_eco1: 31 passed; not applicable: antenna, rebuilt, levels``
     - 9 passed, 0 failed (sign-off and eight own checks)
     - 3 h 52 min
   * - ``sfa_1g25``
     - ``SIGNOFF PASS sfa_1g25_eco1: 31 passed; not applicable: antenna, rebuilt, levels``
     - 9 passed, 0 failed
     - 4 h 24 min

In both, ``faults`` passed 7 of 7 and ``record`` 16 of 16, so every figure
equals the one that R21's ``--record`` runs wrote to ``runs/signoff.csv``.

The databases equal R21's byte for byte, as expected at a fixed thread
count with the same stage inputs (``25975c1`` and later change no stage
input)::

    synthesized netlist, both grades   d5b23ea97740f086bf43d41f05515323
    build/sfa/final.odb                44ce4e1ef00fdf661ce08416deaa139c  (R21, R22)
    build/sfa_eco1/final.odb           414595b4ac165455bd7a01ed49012d1f  (R21, R22)
    build/sfa_1g25/final.odb           d3b33481440ad622e95ba48740b79d98  (R21, R22)
    build/sfa_1g25_eco1/final.odb      3df8bcd16e2423b22a1a27d7bb23d845  (R21, R22)

The final GDS files have R21's length, and a walk over their records
finds differences only in the library header and the structure headers
(BGNLIB and BGNSTR), which carry the time of writing. Every figure of R21's record therefore holds for
R22, and the README's figures name both runs. ``make unit-image`` and
``make eco-image`` with ``ECO=eco1`` on R22's builds drew the four
pictures in ``doc/`` byte for byte as committed.

Sign-off's figure line for ``sfa``::

    figures: bench_snapshot_cycles=1024 synth_cells=51563 ... power_mw=58.382 period_ns=0.889 setup_slack_ns=0.005007 hold_slack_ns=0.007476 ...

and for the grade::

    figures: bench_snapshot_cycles=1024 synth_cells=51525 ... power_mw=65.794 period_ns=0.8 setup_slack_ns=0.005044 hold_slack_ns=0.007755 ...

The mutant check caught 30 of 30 in both grades. On control mutants it
proved the ingress mutant (``rtl/sfa_ingress.sv`` line 115, in the logic of
``u_ingress.synced``) equivalent in ``sfa`` and caught 20 of 20, and left
it undecided in the grade, 19 of 20, as in both of R21's runs. ``make
check-formal`` proved it equivalent in both builds.

Time
----

A script outside the tree stopped one build's flow stage while the other
held a large stage and the machine had under 8 GB free, and continued it
once memory was back. It did so seven times, while both builds were in
detailed routing or ECO 1's route.
A CI run on a clean clone of ``7f530d7`` ran beside the grade's last
stages and passed (7 passed, 0 failed, 31 min).

Not run
-------

The base configurations, ``signoff/sfa.toml`` and ``signoff/sfa_1g25.toml``,
were not run; the release is the ECO's database. ``make check-frozen``
was not run, because it compares with release 1.1.
