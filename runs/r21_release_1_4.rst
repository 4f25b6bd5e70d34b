R21: release 1.4, both grades laid out with the reset crossings mended
======================================================================

Release 1.3 still let the core take the ring's never-written settings bus
when ``ring_rst_n`` rose within about one core cycle after the ring edge at
which the ring's reset toggles its settings request. The toggle and the
pin's rise then left their two-flop synchronizers at the same core edge,
and ``ring_up`` no longer held the take back. The counter direction had the
same race at a core reset of minimum length, and a post-reset load could
change the counter bus while the ring captured a copy sent before the
reset.

The mend (``ab1d546``, design review SR-3, interface specification,
Resets):

* ``ring_up`` also waits for a two-flop copy on ``core_clk`` of the last
  flop of the ring's reset synchronizer (``u_ring_live_sync``). That flop
  falls one ring edge before the ring's reset toggle and rises before the
  ring's first send.
* The core raises ``counters_open`` at its first load after a reset, the
  ring takes it through a two-flop ``u_counters_open_sync`` and the request
  through three flops, and the core's first toggle after its own reset is
  sent empty unless the acknowledge has just changed.

The third flop lengthens the counter loop by one ring cycle, so the
interface specification now gives 100 ns for the age of a counter read
and for the copies to read 0 after a core reset (80 ns before).

Checks of the mend before layout
--------------------------------

``make check-xprop`` gained eight power-up runs at minimum length in
which ``ring_rst_n`` rises 30 to 870 ps after its fourth sampling edge,
with the core released first. The next core edge comes 594 ps after that
ring edge, so the first five runs put the pin's rise and the ring's reset
toggle at the same core edge::

    R20 final netlist (either grade), ring 30 ps late:
    XPROP FAIL snap_ready not 0 before the ring left reset at core edges 46 to 86, ring 30 ps late
    XPROP FAIL snap_ready unknown at core edges 46 to 90, ring 30 ps late
    XPROP FAIL snap_ready unknown at core edges 3426 to 6884, after a core reset
    (the same at 150, 270, 390 and 510 ps; 630 to 870 ps pass)

    synthesis of ab1d546: all twelve runs XPROP PASS

Scratch two-state simulations of the RTL with every register random at
time zero (Verilator, not kept in the tree) repeated the reported case and
swept the counter direction, against ``0bbf581`` (release 1.3) and
``ab1d546``:

.. list-table::
   :header-rows: 1

   * - case
     - 1.3, 889 ps
     - mended, 889 ps
     - 1.3, 800 ps
     - mended, 800 ps
   * - power-up runs, ring released 0 to 0.9 ns after its fourth edge
     - 3,000
     - 3,000
     - 1,000
     - 1,000
   * - ``snap_ready`` high and elements taken before the ring left reset
     - 1,166
     - 0
     - 357
     - 0
   * - ``SNAPSHOTS`` not 0 before ``ENABLE`` was written, first index 1
     - 33
     - 0
     - 10
     - 0
   * - core reset pulses of 4 cycles, at every phase of ``ring_clk``
     - 32,000
     - 32,000
     - 12,800
     - 12,800
   * - ring copy of a bus that the core last loaded before the reset, on
       the reset's toggle
     - 2,890
     - 0
     - 153
     - 0
   * - ring copy of a bus that changed within one core cycle of the capture
     - 578
     - 0
     - 514
     - 0

In 3,978 pulses the mended ring took the level that the reset left on the
request, because a pre-reset acknowledge let the core load right after its
reset and raise the flag again before that level left the ring's three
flops. Each of those copies read the bus loaded after the reset. Copies
sent just before a reset still arrive after it in both versions, at most
80 ns after the core left reset in the mended RTL. Counter reads answered
more than 100 ns after the core entered reset read 0 in all 48,776 power-up
reads of both versions. Bench, coverage and mutants passed on ``ab1d546``
(30 of 30 and 20 of 20 on control), and sign-off's crossing check passed 10
of 10 on a floorplan database of it once the flop's netlist name
(``u_ring_reset_sync.released``) was listed (``f92d3c3``).

Layout
------

Each grade was built in a fresh clone of ``f92d3c3`` with no build folder,
at 8 threads, the two side by side::

    make signoff ECO=eco1 SIGNOFF_MODE=--record NUM_CORES=8
    make signoff GRADE=sfa_1g25 ECO=eco1 SIGNOFF_MODE=--record NUM_CORES=8

A watcher script stopped (SIGSTOP) the smaller flow stage of one build
while both held large processes and memory ran short, and continued it
later, as in R20; stopping a stage changes none of its results. Both
builds ran every stage in one go. The new synthesis has 51,563 cells in
``sfa`` (51,907 in R20), and placement read -25.5 ps before the clock tree
against -7.7 ps in R20, which the later repairs closed:

.. list-table::
   :header-rows: 1

   * - flow's reading, SS setup and FF hold (ps)
     - ``sfa`` R20
     - ``sfa`` R21
     - ``sfa_1g25`` R20
     - ``sfa_1g25`` R21
   * - after the clock tree
     - +2.6, -5.5
     - +0.4, -4.5
     - -6.6, +1.7
     - -15.4, -11.8
   * - after global route
     - +0.3, +10.0
     - +0.5, +10.0
     - -4.9, +2.5
     - -1.6, +8.2
   * - after the routed repair
     - +14.7, +4.8
     - +14.1, +5.0
     - +9.7, +4.5
     - +3.1, +7.2

Sign-off
--------

Each build's ``make signoff`` ran sign-off with ``--record``. Every check
passed in both grades except ``rtl``::

    FAIL  rtl          5 of 6 items passed, 1572 s
            fail registers: 150 of 8053 registers' next states differ from the RTL: u_col_fft.u_stage1.g_line.line_re[1][0], ...
            note: 342 registers of the RTL have no partner: ..., u_row_fft.u_stage1.g_line.line_im[8][14], ...
            note: 336 registers of the final netlist have no partner: u_col_fft.u_stage1.g_line.line_re[0][100], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
    SIGNOFF FAIL sfa_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL sfa_1g25_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, record

Synthesis maps words 8 to 14 of the row FFT's two stage-1 delay lines and
of the column FFT's real one as one flattened register per line, named
``line_re[0][0]`` to ``line_re[0][111]``. R20's netlist has the same
names, and the check paired them there; here it found no partner for
them, and what they feed then differs. The check proved all 83 outputs
equal to the RTL, ``equiv`` proved the final netlists equal to the
synthesized ones, and ``gatesim`` passed the bench on both netlists. The
same check with ``patience`` at 16 failed the same way in 273 s, so it
was no time-out. With the three lines listed under ``[[retimed]]``
(``8a3ad59``), as the check's note gives for registers that synthesis
recoded, it proved every register on ``sfa``'s build::

    PASS  rtl          6 of 6 items passed, 185 s
            pass registers: 8389 of 8389 registers' next states proved equal to the RTL
            pass clocks: 8220 of 8220 registers' clocks and edges proved equal to the RTL

The rest of the ``--record`` runs, in ps (TNS is 0 everywhere):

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
     - +157.9
     - +23.7
     - +7.5
     - +26.8
   * - ``sfa`` shift
     - +343.7
     - +593.2
     - +23.7
     - +7.5
     - over 2.6 ns
   * - ``sfa_1g25`` func
     - +5.0
     - +134.8
     - +24.3
     - +7.8
     - +15.9
   * - ``sfa_1g25`` shift
     - +265.1
     - +510.0
     - +24.3
     - +7.8
     - over 2.6 ns

Crossings passed 10 of 10 in each grade, with the two new synchronizers.
The ``frozen`` check found no change to logic, pins, pin order, outline,
clock tree or placement, with 91 cells added, 2 resized and 212 nets
rerouted in ``sfa`` and 71, 2 and 177 in the grade. Faults passed 6 of 6
(the scan fault is planted only with ``--release``). The mutant check
caught 30 of 30 and 19 of 20 on control in each grade; the survivor is
mutant 102, the ingress ``synced`` mutant that ``make check-formal``
proves invisible and that the check proved equivalent itself in an
earlier sign-off run on ``ab1d546`` (``--only`` with the bench checks).

Release sign-off
~~~~~~~~~~~~~~~~

``runs/signoff.csv`` took each build's ``--record`` figures (``97c7998``
for ``sfa``, ``912325f`` for the grade), and sign-off then ran with
``--release`` on each build, in its clone moved to those commits with the
``[[retimed]]`` entry::

    sfa, at 8a3ad59 (signoff run signoff/sfa_eco1.toml --release -j 8, 38 min):
    PASS  rtl          6 of 6 items passed, 1598 s
    PASS  faults       7 of 7 items passed, 600 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    sfa_1g25, at 912325f (signoff run signoff/sfa_1g25_eco1.toml --release -j 8):
    PASS  rtl          6 of 6 items passed, 1685 s
    PASS  faults       7 of 7 items passed, 473 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa_1g25_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The grade's rtl check had also passed alone with the entry before
(``--only rtl``, 205 s, 8389 of 8389 registers).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfa`` 1.3 (R20)
     - ``sfa`` 1.4 (R21)
     - ``sfa_1g25`` 1.3 (R20)
     - ``sfa_1g25`` 1.4 (R21)
   * - synthesized cells
     - 51,907
     - 51,563
     - 52,217
     - 51,525
   * - hold at FF
     - +9.2
     - +7.5
     - +9.3
     - +7.8
   * - ``snap_ready`` from the mean, SS
     - +25.7
     - +26.8
     - +25.5
     - +15.9
   * - clock pin slew at TT
     - 56.9
     - 56.1
     - 42.6
     - 40.7
   * - Vt shares, final
     - 96.5/3.0/0.5% of 51,952
     - 96.1/3.4/0.6% of 51,617
     - 93.7/4.4/1.9% of 52,270
     - 93.7/3.9/2.4% of 51,559
   * - leakage at TT
     - 0.7832 mW
     - 0.7835 mW
     - 0.7904 mW
     - 0.7928 mW
   * - power on the workload, TT
     - 58.4 mW
     - 58.4 mW
     - 65.9 mW
     - 65.8 mW
   * - static IR drop, VDD
     - 1.27%
     - 1.34%
     - 1.42%
     - 1.50%

Own checks
----------

Both builds ran their own checks after sign-off (floorplan and scan, Vt
mix, scan shift, four-state reset, views, formal proof, pins and macros),
and each passed 8 of 9, the sign-off run being the ninth. The clones were
moved to the ``--record`` figures' commits while the checks ran, so the
four-state check ran in its form with the 100 ns read age; every one of its
twelve runs passed on both final netlists::

    XPROP PASS reset 4 cycles, ring 30 ps late: 10196 core and 894 ring edges, 217 reads checked
    ...
    XPROP PASS reset 4 cycles, ring 870 ps late: 10196 core and 894 ring edges, 217 reads checked

Reports
-------

``make output-report``, ``enable-report``, ``rerouted-report`` and
``vt-share`` (also on ``5_4_vt``) ran on both builds, and the README's
tables quote them. ``rerouted-report`` counts 91 new and 118 changed nets
in ``sfa``, 11 of them clock nets, and 71 new and 105 changed in the grade,
15 of them clock nets, with 5.0 ps of setup at SS through them in each.
The ECO routed 185 nets in ``sfa`` and 145 in the grade, of the 212 and
177 that sign-off counts as rerouted, so 27 and 32 nets moved without a pin
change. 

Time
----

The two builds shared the machine and took turns at their large stages.
``sfa``'s ``make signoff`` took 4 h 24 min
and the grade's 5 h 08 min, including sign-off and the own
checks. The watcher stopped a stage 14 times, most of them for a few seconds
during the grade's ECO route while ``sfa``'s sign-off ran, and a CI run on
the same machine was stopped once to give memory back.

Not run
-------

The base configurations, ``signoff/sfa.toml`` and ``signoff/sfa_1g25.toml``,
were not run on R21's base databases; the release is the ECO's database.
``make check-frozen`` was not run, because it compares with release 1.1.
The grade's pictures were drawn from its build after sign-off (``make
unit-image`` and ``make eco-image`` with ``ECO=eco1 GRADE=sfa_1g25``) and
committed later. A CI run on a clean clone of ``25975c1`` passed (7 passed, 0 failed); the later commits change the sign-off configurations, records, documents, pictures and picture scripts.
