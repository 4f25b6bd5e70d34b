R16: ECO 1 on the 1.25 GHz grade
================================

Run R16 is ECO 1 on release 1.1's final database of ``sfa_1g25`` (R14,
``final.odb`` md5 ``acdc447a...``), built with ``make backend GRADE=sfa_1g25
ECO=eco1`` at 8 threads in the development build and signed off with
``signoff/sfa_1g25_eco1.toml``. It settles three things that 1.1 handed to
the top level: ``snap_ready`` missed its budget when counted from the mean
clock arrival, hold at FF was 2.1 ps, and the scan enable's switching was
timed nowhere.

Sign-off on the development build gave::

    SIGNOFF PASS sfa_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

without ``--release`` and with ``--record``, which wrote the configuration's
rows of ``runs/signoff.csv``. Sign-off's faults check planted 7 of 7 faults
of the own checks. The own checks run by hand on this build passed: the
frozen database against 1.1's checksum, the views written and read back,
floorplan and chains, and the Vt mix. Scan shift, four-state reset and the
formal proof ran only inside the faults check, so ``make signoff
GRADE=sfa_1g25 ECO=eco1`` has not yet been run as a whole.

Cause and fix
-------------

The timer reads an output delay from its reference pin's late clock arrival
for setup. The ECO's functional and shift SDCs add the reference pin's
late-minus-mean arrival to each ``-max`` output delay and take its
mean-minus-early arrival off each ``-min`` delay, measured as the file is
read. Sign-off's constraints as read show it for ``snap_ready`` at SS::

    set_output_delay 0.549868 -clock core_clk -max -reference_pin ...line_im[1][1]$_DFF_P_/CLK snap_ready
    set_output_delay -0.029864 -clock core_clk -min -reference_pin ...line_im[1][1]$_DFF_P_/CLK snap_ready

Sign-off's slack on ``snap_ready`` at SS is +24.5 ps (0.024456 ns). With
sign-off's SS parasitics in a session of the SS corner alone, the path
reads::

    426.17   u_ingress.snap_ready$_SDFF_PP0_/CLK
    542.81 v .../QN (SDFHx1_ASAP7_75t_R)           116.65
    604.22 ^ _44147_/Y (INVx2_ASAP7_75t_R)           61.41
    643.22 ^ output196/Y (BUFx4f_ASAP7_75t_SL)        39.00
    644.06 ^ snap_ready (out)
    1245.26  reference u_correlator.window_q[219]$_DFF_P_/CLK, next edge

and the mean ``core_clk`` register arrival is 415.52 ps. Counted from the
mean, the output must be valid 800 - 27 - 520 = 253 ps after it, at
668.52 ps, which leaves 668.52 - 644.06 = 24.46 ps, sign-off's figure. The
reference pin arrives 445.26 - 415.52 = 29.74 ps after the mean, which is
the 29.745 ps that the constraints added. Read from the reference as in
1.1, the slack would be 54.2 ps.

Counted from the mean, ``snap_ready`` missed by 18.3 ps in 1.1. The path is
the ingress register, an inverter and the BUFx2 that drives the west pin's
10 fF, 260 ps of cells at SS. The ECO makes that buffer a BUFx4f in SLVT at
the same place. Sized up in RVT it would have reached -1.4 ps, in LVT
+15.0 ps, and the SLVT cell gives the most margin for one cell's leakage.
No cell had to move.

Hold was repaired to 10 ps at both corners in the flow, first in the
functional mode and then with ``scan_en`` free: 120 hold buffers on 125
endpoints under 10 ps at FF, most of them scan inputs of the column FFT's
stage 3 and the report FIFO.

The shift mode now leaves ``scan_en`` free with 2 ns of input delay on each
clock. The crossing bound runs from one clock's registers to the other's,
so the enable's paths into the ring registers and the ring's clock gates
are timed as ordinary paths at 5 ns (design review ER-1). The one exception
that this adds drops the hold check from ``ring_clk``'s delay on the enable
into ``core_clk``'s registers, which ``core_clk``'s own delay times.

Routing
-------

The ECO removes the wires of the 244 nets whose pins changed (the nets of
the 120 buffers and of the resized cell, and two nets that the repair left
without wires after splitting and joining them) and routes on the database
itself: 189 markers after the first iteration, 0 after the fifth, 14 minutes
and 24.6 GB at 8 threads. The router moved 38 more nets that its new wires
met, 23 of them clock nets: the ``core_clk`` root (``core_clk``,
``clknet_0_core_clk``, ``net1453``) and 20 nets of the ``ring_clk`` tree,
most with the ``clock_trunk`` rule. Sign-off counts 282 nets rerouted and
keeps the clock tree's cells, places and sinks (``frozen``: 0 changes). The
mean ``core_clk`` arrival at SS moved from 415.0 to 415.5 ps. Two nets at
the setup floor were rerouted, ``_01352_`` (a hold buffer split it) and
``_07935_``. One endpoint then read just under 5 ps of setup in the flow,
and the setup stage swapped one OR3x1 on its path to SLVT.

Keeping every other wire was tried and did not sign off. Every held net
became special wiring of the same rectangles and vias in a DEF of its own,
and the router routed the 244 nets around them. New cells sat under six
held M2 wires (6 shorts), whose nets went back to the router in a second
round, and 250 nets were rerouted with no clock net among them. Sign-off
then failed routing and DRC on corner-to-corner spacing on M2 and M3
between new and held wires (``sfa``: 15 of the router's rules and 5 of the
deck's M3.S.6), which the router does not check against special wiring.
Letting the nets near the ECO's cells stay plain left 1,470 markers after
two iterations, and a route of the whole database after the held route
left 76 that did not fall in three iterations. Both were stopped. That the
clock nets keep their wires stays open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - 1.1 (R14, R15)
     - 1.2 (R16)
   * - ``snap_ready`` setup at SS, from the reference register
     - +11.5 ps
     - +54.2 ps
   * - ``snap_ready`` setup at SS, from the mean (sign-off's reading in 1.2)
     - -18.3 ps
     - +24.5 ps
   * - ``snap_ready`` at TT and FF, from the mean
     - not read
     - setup +99.3 and +140.4 ps, hold +81.9 and +56.5 ps
   * - setup WNS at SS, func and shift
     - +5.0 and +292.2 ps
     - +5.0 and +291.8 ps
   * - hold WNS at FF, func and shift
     - +2.1 and +2.1 ps
     - +10.0 and +10.0 ps
   * - hold WNS at SS and TT
     - +26.9 and +12.0 ps
     - +32.5 and +19.3 ps
   * - ``scan_en`` into ``core_clk``, worst setup at SS and hold at FF
     - not timed (held at 0 and 1)
     - +1,821.1 ps (``u_correlator.limit_q[8]``), +50.5 ps
       (``u_row_fft.u_stage1.g_line.line_re[1][2]``)
   * - ``scan_en`` into ``ring_clk``, worst setup at SS and hold at FF
     - not timed
     - +2,013.1 ps (``u_ring.u_settings_gate.u_icg_clone3``, launched on
       ``core_clk``), +125.1 ps (``u_ring.u_refresh_sync.stage1``)
   * - ``frozen``: cells added, removed, resized, moved
     - none
     - 120, 0, 2, 0
   * - ``frozen``: nets rerouted, clock tree
     - none
     - 282 (23 clock nets), cells, places and sinks unchanged
   * - Vt shares (``make vt-share``)
     - 93.6% RVT, 4.4% LVT, 2.0% SLVT of 52,026
     - 93.6% RVT, 4.4% LVT, 2.0% SLVT of 52,146
   * - leakage at TT
     - 0.7905 mW (macros 0.7734, RVT 0.0060, LVT 0.0021, SLVT 0.0089)
     - 0.7905 mW (macros 0.7734, RVT 0.0060, LVT 0.0021, SLVT 0.0090)
   * - power on the workload, TT
     - 66.0 mW
     - 66.0 mW
   * - static IR drop, VDD (estimate)
     - 1.47% (10.3 mV)
     - 1.47% (10.3 mV)
   * - clock pin slew at TT
     - 40.9 ps
     - 40.9 ps
   * - ``core_clk`` mean register arrival at SS, skew
     - 415.0 ps, 79.9 ps
     - 415.5 ps, 80.0 ps
   * - cell area
     - 7,658.3 um2
     - 7,667.1 um2

The enable's figures are those of ``make enable-report``, which reads the
ECO's constraints one corner a session on the flow's parasitics. On 1.1's
database with the same constraints it reads +51.1 ps of hold at FF into
``core_clk`` and +1,815.0 ps of setup. Sign-off's port-skew figure rose
from 23.9 to 43.3 ps because the shift mode now counts every register that
``scan_en`` reaches as a port register, against 250 ps there. The
functional mode's port registers stay 23.9 ps from the mean at SS (flow).

``doc/layout_eco1_1g25.png`` (``make eco-image GRADE=sfa_1g25 ECO=eco1``)
marks the 120 new cells and the resized ones on the final database.

Not checked
-----------

The enable's paths were timed by sign-off in the shift mode and listed by
``make enable-report``, which reads one corner a session as sign-off does.
The release run from a clean checkout has not been made yet. R16's route
stage ran before the stage learned to give a net whose pin lost its access
point back to the router (DRT-1231, met first on ``sfa``). The grade's
route never stopped there, so the committed script takes the same path on
it, but R16 did not run the committed script as it stands.
