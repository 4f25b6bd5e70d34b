R17: ECO 1 on sfa
=================

Run R17 is ECO 1 on release 1.1's final database of ``sfa`` (R10,
``final.odb`` md5 ``7ab3ad3b...``), built with ``make backend ECO=eco1`` at
8 threads in the development build and signed off with
``signoff/sfa_eco1.toml``. The method is R16's, and this record gives what
differed.

Sign-off on the development build gave::

    SIGNOFF PASS sfa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

without ``--release`` and with ``--record``. The faults check planted 6 of
6 faults of the own checks, and the mutant check caught 30 of 30 (20 of 20
on control, one proved equivalent by the check). The frozen database
equals 1.1's checksum, the views were written and read back, and the Vt
mix passed.

Route
-----

The first route of the 215 nets whose pins changed stopped in its second
iteration::

    [ERROR DRT-1231] Pin u_history.g_pair\[1\].sample_r\[7\]$_DFF_P_/D does not have access point

The pin's net ``u_history.data_sample[7]`` kept its wires, and a hold
buffer placed beside the flop left the pin no access point. A second
``detailed_route`` in the same session, with that net's wires removed,
kept 98 markers (M1 and M2 spacing, 7 shorts) through 40 iterations. The
stage now writes such pins to ``eco1_routed.access`` and stops, and make
runs it once more with their nets among those to route. For R17 the file
was written by hand from the first run's log, so the two runs in sequence
have not been run end to end. The second run routed 216 nets with 0
markers after the fifth iteration. The router moved 35 more nets, 20 of
them clock nets (the ``core_clk`` root and the ``ring_clk`` tree, as in
R16), and sign-off counts 252 nets rerouted with the clock tree's cells,
places and sinks unchanged. One endpoint read 4.7 ps of setup in the flow
after the route, and the setup stage swapped one cell on its path to SLVT.

Hold at FF came out at 8.7 ps in sign-off, under the 10 ps that the repair
aimed for in the flow and over the 6 ps goal. The path is the one that
the repair left at 10.0 ps before routing, and the new wires changed it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - 1.1 (R10, R15)
     - 1.2 (R17)
   * - ``snap_ready`` setup at SS, from the reference register
     - +24.1 ps
     - +71.1 ps
   * - ``snap_ready`` setup at SS, from the mean (sign-off's reading in 1.2)
     - -6.5 ps
     - +40.5 ps
   * - ``snap_ready`` at TT and FF, from the mean
     - not read
     - setup +119.8 and +163.6 ps, hold +90.6 and +63.9 ps
   * - setup WNS at SS, func and shift
     - +5.0 and +364.6 ps
     - +5.0 and +364.9 ps
   * - hold WNS at FF, func and shift
     - +2.8 and +2.8 ps
     - +8.7 and +8.7 ps
   * - hold WNS at SS and TT
     - +20.4 and +11.6 ps
     - +29.3 and +19.0 ps
   * - ``scan_en`` into ``core_clk``, worst setup at SS and hold at FF
     - not timed
     - +2,044.5 ps (``u_corner_turn.wdata[25]``), +20.3 ps
       (``u_row_fft.u_stage1.g_line.line_im[0][90]``)
   * - ``scan_en`` into ``ring_clk``, worst setup at SS and hold at FF
     - not timed
     - +1,895.2 ps (``u_ring.u_copies_gate.u_icg_clone6``, launched on
       ``core_clk``), +125.9 ps (``u_ring.threshold[13]``)
   * - ``frozen``: cells added, removed, resized, moved
     - none
     - 106, 0, 2, 0
   * - ``frozen``: nets rerouted, clock tree
     - none
     - 252 (20 clock nets), cells, places and sinks unchanged
   * - Vt shares (``make vt-share``)
     - 96.4% RVT, 3.2% LVT, 0.4% SLVT of 52,102
     - 96.4% RVT, 3.2% LVT, 0.4% SLVT of 52,208
   * - leakage at TT
     - 0.7825 mW (macros 0.7734, RVT 0.0061, LVT 0.0015, SLVT 0.0016)
     - 0.7825 mW (macros 0.7734, RVT 0.0061, LVT 0.0015, SLVT 0.0016)
   * - power on the workload, TT
     - 58.7 mW
     - 58.7 mW
   * - static IR drop, VDD (estimate)
     - 1.32% (9.2 mV)
     - 1.32% (9.2 mV)
   * - clock pin slew at TT
     - 55.1 ps
     - 55.3 ps
   * - ``core_clk`` mean register arrival at SS, skew
     - 430.6 ps, 62.7 ps
     - 430.4 ps, 62.7 ps (flow's extraction)

On 1.1's database the ECO's constraints read +9.7 ps of hold at FF on the
enable into ``core_clk``. Sign-off's constraints added 30.6 ps to the
``-max`` delays on ``core_clk`` at SS, the reference pin's late arrival
over the mean. ``doc/layout_eco1_sfa.png`` is this database with the
ECO's cells marked (``make eco-image ECO=eco1``).

Not checked
-----------

``make signoff ECO=eco1`` has not run as a whole, and the ECO has not been
built from a clean checkout (R19 did both). The output margins of ``make
output-report`` were first read on an earlier route of this ECO; read
again on this database, they are in the integration notes (Release 1.2).
