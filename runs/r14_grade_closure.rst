R14 The 1.25 GHz grade closed and leakage recovered
===================================================

R14 continues R12's placement of the grade ``sfa_1g25`` through the clock
tree, routing, the repair on the routed database, the Vt stage, the leakage
stage and the final stage (``make backend GRADE=sfa_1g25``, 8 threads, RTL
``59b3c13``, flow of commit ``d1fc3c1``). Two earlier trees of the same
placement were read at the tree and at global route and then dropped, and a
third was routed and signed off, which found the clock slew miss below.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - tree (flow's estimate, SS)
     - setup after the tree (ps)
     - skew after the tree (ps)
     - hold buffers after global route
     - setup after global route (ps)
   * - first, as for sfa
     - -37.1
     - 105.3
     - 2,084 (30 at macro pins)
     - -5.0
   * - macro taps weigh their load
     - -31.2
     - 72.7
     - 1,596 (0)
     - -8.2
   * - gate clones of at most 20 registers
     - -21.3
     - 57.8
     - 1,144 (8)
     - +0.1

In the first tree, history bank H1's clock buffer hung on a level-three tap
(``clknet_3_4_0_core_clk``, 108 um from the buffer), and that tap's subtree
of about 600 column FFT registers arrived 60 ps after the rest. With the load
weight the macro took a level-two tap, and skew fell by a third. The first
tree was timed with SLVT launch registers at placement, which the tree stage
returned to RVT (R12), so its setup figure is not comparable.

The second tree was routed and signed off as it stood. Every check passed
except the clock slew at TT, 64.5 ps at ``u_ring.threshold[6]`` against
sign-off's 60 ps (14 of 8,176 pins), and the views and the record, which had
not been built::

    FAIL  clocks       14 of 16 items passed, 596 s
            fail slew/func/TT: 64.482 ps (at most 60), u_ring.threshold[6]$_SDFF_PN1_/CLK; 14 of 8176 pins over

Those registers sit behind the ring's threshold gate, one ICGx5 that drives
24 registers spread over 14 x 12 um, so its output edge was slow. sfa's
worst clock pin is at 55.1 ps. The grade's gates are now cloned for every 20
registers instead of 28, which also made the tree more even: after global
route setup was +0.1 ps with 1,144 hold buffers.

Routing and repair
------------------

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction)
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - detailed route
     - +0.7
     - +1.9
     - 0 router markers
   * - repair on the routed database
     - +8.2
     - +2.1
     - 150 of 1,144 hold buffers removed, 0 markers
   * - Vt stage (first closed database)
     - +8.2
     - +2.1
     - no endpoint under the 5 ps target, no swap
   * - leakage stage and final
     - +5.0
     - +2.1
     - 6,228 of 7,483 candidates swapped

Sign-off of the final database is in the next section.

Leakage recovery
----------------

The stage swapped SLVT to LVT and LVT to RVT as for sfa (floorplan notes,
Routing and repair), with the same 5 ps setup floor::

    functional setup at SS 8.2 -> 5.0 ps, hold at FF 2.1 -> 2.1 ps
    candidates 7483, swapped 6228, slew or capacitance misses 0

Every refused step was refused for setup, at the 5 ps floor, none for hold,
slew or capacitance. Most of them are the correlator's (1,580), then the row
and column FFTs (767 and 773), as in sfa. The report line for the shift mode
reads "scan_en 1 at 889 ps", a label that the script prints for both grades;
for the grade that timing is at 800 ps.

.. list-table::
   :header-rows: 1

   * - database
     - RVT
     - LVT
     - SLVT
     - cells
     - TT leakage (mW)
     - macros
     - RVT cells
     - LVT cells
     - SLVT cells
   * - first closed (``5_4_vt``)
     - 85.4%
     - 4.0%
     - 10.6%
     - 52,026
     - 0.8302
     - 0.7734
     - 0.0056
     - 0.0025
     - 0.0488
   * - final
     - 93.6%
     - 4.4%
     - 2.0%
     - 52,026
     - 0.7905
     - 0.7734
     - 0.0060
     - 0.0021
     - 0.0089

The standard cells' leakage fell from 56.8 to 17.1 uW. sfa's final
database kept 0.4% SLVT; the grade keeps 2.0%, because at 800 ps more of the
multiplier paths sit at the floor.

Port paths
----------

The ingress leaves 280 ps inside the block at 800 ps. On sfa's final cells
(R10) timed at 800 ps, and on the grade's final database (flow's extraction,
SS, ps):

.. list-table::
   :header-rows: 1

   * - ingress capture path
     - R10 cells, ``snap_data[3]``
     - R14, ``snap_data[13]``
   * - port and wire
     - 2.6
     - 1.9
   * - hold buffers
     - 125.7 (four)
     - 122.0 (four)
   * - input buffer
     - 30.4
     - 32.6
   * - setup time
     - 18.5
     - 23.3
   * - uncertainty
     - 27.0
     - 27.0
   * - clock offset (reference register less capture register)
     - 72.6
     - 54.4
   * - slack
     - 2.7
     - 18.3

The capture registers' branch still arrives before the reference register,
by 54.4 ps including the early derate, and was not moved earlier. The port
registers are within 23.9 ps of the mean arrival at SS (limit 40 ps).
Hold at FF on the ingress is +11.0 ps (``snap_data[7]``).

.. list-table::
   :header-rows: 1

   * - ``snap_ready`` path
     - R10 cells
     - R14
   * - launch register before the reference
     - 12.0
     - 18.8
   * - clock to output
     - 108.0
     - 116.6
   * - inverter
     - 71.0 (INVx1, LVT)
     - 59.8 (INVx2, RVT)
   * - output buffer
     - 91.7 (BUFx2, RVT)
     - 83.5 (BUFx2, RVT)
   * - wire
     - 0.8
     - 0.8
   * - uncertainty
     - 27.0
     - 27.0
   * - slack
     - -6.5
     - +11.1

The repairs at 800 ps sized the inverter up, which fixed ``snap_ready``
without a faster flavor. As the integration notes explain, the timer counts
the output delay from the reference register's late arrival (444.4 ps at SS
with the derate) rather than the mean (415.0 ps), so counted from the mean
itself ``snap_ready`` would be 18.3 ps short. The egress inside its 440 ps:
``rpt_ready`` into the report FIFO's ``stored`` count +18.6 ps, ``rpt_valid``
out +153.7 ps.

Sign-off
--------

Sign-off ran on the final database with ``--record``, after ``make
views-write GRADE=sfa_1g25``, and wrote the grade's rows of
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 587 s
    PASS  faults       6 of 6 items passed, 97 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7658.3 ... power_mw=66.008 period_ns=0.8 setup_slack_ns=0.005007 hold_slack_ns=0.002107 ...
    SIGNOFF PASS sfa_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - sign-off (ps)
     - SS
     - TT
     - FF
   * - setup, func mode
     - +5.0
     - +96.5
     - +136.3
   * - hold, func mode
     - +26.9
     - +12.0
     - +2.1
   * - setup, shift mode
     - +292.2
     - +441.4
     - +524.5
   * - hold, shift mode
     - +26.9
     - +12.0
     - +2.1
   * - ``snap_ready`` setup
     - +11.5
     - +95.2
     - +141.9

The worst setup path at SS runs in the correlator from ``window_q[160]`` to
``half_im_q[40]``, and the worst hold path at FF in the column FFT's third
stage. Other figures: mean ``core_clk`` register arrival 415.0 ps at SS and
227.9 ps at FF, skew 79.9 ps at SS, port registers within 23.9 ps of the
mean (limit 40 ps), clock pin slew at TT 40.9 ps (limit 60 ps), 52,063
placed cells, 66.0 mW on the workload at TT and 1.47% of IR drop (10.3 mV,
an estimate with the macros at 2.8125 and 1.125 mW). The flow's own reading
of the clock pin slew, macro clock pins included, is 80.4 ps at SS,
51.8 ps at TT and 37.3 ps at FF, the worst at history bank H2's clock pin;
the SDC sets no limit on clock slew, and Liberty's 320 ps at SS holds.

The first closed database (the Vt stage's, with its new cells connected to
the supplies by ``make first-closed GRADE=sfa_1g25``) gave 66.4 mW, 1.57% of
IR drop (11.0 mV) and 40.9 ps of clock pin slew at TT.

The project's own checks passed on the final database, 7 of 7: floorplan,
Vt shares, scan shift through 16 chains (1,560 shifts), four-state reset at
4 and 7 cycles, the views with their SDC read alone, the formal proof of the
ingress survivor, and the pins and macros against sfa's (190 pin shapes,
6 macros).

A second run with ``--release`` (``make signoff-run GRADE=sfa_1g25``) on
the same build then passed, with the grade's faults planted and caught,
the scan fault included, and its figures within the record::

    PASS  faults       7 of 7 items passed, 198 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run: ``make signoff GRADE=sfa_1g25`` from a clean checkout with an
empty build folder. R14 was built stage by stage in the development build
while the flow changed, so its wall time and peak memory are not a record
of that target.

