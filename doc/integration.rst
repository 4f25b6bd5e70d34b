Integration notes
=================

Flatworm-SFA is delivered to the terminal ASIC's top level as a hard block,
``sfa``, a die of 272.70 x 137.43 um with its long edges north and south. It
takes snapshots from the channelizer on its west edge, and its report and
ring pins face the acquisition controller, which abuts its east edge.
Release 1.1 (commit ``3a9863f``) delivers the block in two speed grades,
``sfa`` at 1.125 GHz and ``sfa_1g25`` at 1.25 GHz, with the same pins,
outline and macros. Both were built from clean checkouts of that commit and
signed off in run R15, which rebuilt the databases of runs R10 and R14 byte
for byte. The measured figures here are those of run R10, the final
database of ``sfa`` with leakage recovered. The pins and the clock tree are
the same as in R09, the first closed database. The 1.25 GHz grade has a
section of its own, with the figures of run R14. Release 1.2 (commit
``72cc502``) is ECO 1 on these databases. Both grades' ECOs were built
from clean checkouts of that commit and signed off for release in run
R19, which rebuilt the ECO databases of R17 (``sfa``) and R16 (the grade)
byte for byte. The section Release 1.2 gives what it changes and its
figures.

Views
-----

``make views`` builds the routed database if it is out of date and writes
the hand-off views into ``build/sfa/views``. None of them is committed,
because the requirements leave netlists, GDS and SPEF out of the
repository's scope, so the top level takes them from a build.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
     - size (R10)
   * - ``sfa.gds``
     - layout, standard cells as instances, the macros as their kit views
     -
     - 100.5 MB
   * - ``sfa.v``
     - routed netlist without filler, tap and decap cells
     -
     - 6.3 MB
   * - ``sfa.lef``
     - abstract with the signal pins, the supply pins on M9 and obstructions
       on M1 to M8
     -
     - 27.1 kB
   * - ``sfa_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - 144.3 kB
   * - ``sfa_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - 143.9 kB
   * - ``sfa.spef``
     - parasitics of the routed wires
     - all (the kit has one set of extraction rules)
     - 85.4 MB
   * - ``sfa.sdc``
     - the functional-mode constraints
     -
     - 71.3 kB
   * - ``sfa_model.sdc``
     - the copy that the timing models were written from
     -
     - 62.0 kB
   * - ``README``
     - the folder's contents and how the models were written
     -
     - 1.1 kB

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because with both loaded the fast model takes the slow
clock-to-output and hides hold misses at the top level. The models are also
written without the SDC's driving cell, so that their arcs do not contain the
clock port's driver (about 27 ps at SS), which the top level adds with its
own. ``make check-views`` reads every view back and checks that the fast
model's clock-to-output is below the slow one's. It passed on R10's views.

``sfa.sdc`` is the project's functional SDC as the timer reads it on the
routed database, written out again. Its clocks are propagated, and every port
delay has as its reference pin the clock pin of the register nearest the mean
clock arrival, so the budgets count from that arrival at either corner. The
file sources nothing. ``make check-views`` reads it in a fresh OpenSTA session
that has only ``sfa.v``, ``sfa.spef`` and the kit's Liberty, and fails on any
warning, on a port without both of its delays and on an unconstrained
endpoint. Read in an OpenSTA session with only the FF Liberty, ``sfa.v``,
``sfa.spef`` and ``sfa.sdc`` give sign-off's hold figure at FF (+2.79 ps at
the scan input of ``u_history.win_index[8]`` in R10). With the SS and FF
Liberty loaded as two corners of one session, the same files read 0.88 ps
there, so each corner should be timed in a session of its own.

Hold at FF inside the block has little margin in release 1.1: 2.8 ps in
``sfa`` (R10) and 2.1 ps in ``sfa_1g25`` (R14). ECO 1 raises it to 8.7 ps
in ``sfa`` (R17) and 10.0 ps in the grade (R16). A flat timing run at the top level that reads
these paths a few ps worse than the block's sign-off, for example through a
different clock driver or with both corners in one session, will show hold
misses inside the block. Such a miss should first be timed again with the
block's own SPEF and one corner per session before anything inside the block
is changed. The shift-mode constraints are not among the views. Paths that touch the SRAM
macros rest on their typical-only Liberty and are estimates.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on the die edge. The LEF gives
their exact positions, in um from the block's lower left corner. The flow of
``sfa`` places the pins again after global placement and after scan
stitching, next to the cells they serve, so the positions below are those of
R09 and R10, which share their placement. ``flow/sfa.pins`` records R10's
pins, and the 1.25 GHz grade takes them as they are, so both grades have the
same pins. The LEF of the delivered database is the one to use.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - edge
     - layer
     - position along the edge (R10)
   * - snapshot ingress
     - ``snap_data[23:0]``, ``snap_sos``, ``snap_valid``, ``snap_ready``
     - 27
     - west
     - M4
     - y = 68.3 to 83.3
   * - report egress
     - ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_ready``
     - 66
     - east
     - M4
     - y = 26.2 to 48.3
   * - register ring
     - ``ring_in_data[15:0]``, ``ring_in_valid``, ``ring_out_data[15:0]``,
       ``ring_out_valid``
     - 34
     - east
     - M4
     - y = 22.7 to 26.1
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_clk``
     - 4
     - south
     - M5
     - x = 4.1, 93.1, 117.1 and 119.2, in that order
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - south
     - M5
     - x = 4.0 to 261.7
   * - supply
     - ``VDD``, ``VSS``
     - 13 straps each
     - whole block
     - M9
     - north-south straps 1.6 um wide, from y = 1.07 to 136.36

That makes 164 signal pins, 27 on the west edge, 100 on the east edge and 37
on the south edge. The north edge has none, because the six macros stand
against it. Inside, the block routes its signals on M2 to M7 (R10 has no
signal wire on M1, M8 or M9). The abstract obstructs M1 to M8 over the whole
outline, so the top level can cross the block only on M9, between the supply
straps.

Supply and power
----------------

The supply pins are the block's M9 straps, 21.6 um apart for each net, with
VDD from x = 6.18 um and VSS from x = 2.98 um. Below them the block has its
own grid down to the M1 and M2 rails (floorplan notes, Power grid). The top
level feeds the block through these straps.

Power was analysed at TT on the activity of the testbench's workload run, a
sustained snapshot stream over 72.1 us of simulated time. The activity comes
from a run without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - figure (R10, TT, 0.7 V)
     - value
   * - total on the workload
     - 58.7 mW, about 84 mA per rail
   * - SRAM macros
     - 31.9 mW, of which 12.0 mW is their assumed power
   * - combinational cells
     - 11.4 mW
   * - sequential cells
     - 10.1 mW
   * - clock network
     - 5.3 mW
   * - leakage, without activity
     - 0.7825 mW, of which 0.7734 mW is the macros' Liberty leakage and
       9.1 uW the standard cells' (R09, before leakage recovery: 0.8305 mW)

Sign-off adds the assumed macro power, 2.5 mW for each 256x256 macro and
1.0 mW for each 256x64 macro (12.0 mW for the four and the two), to what the
macros' typical Liberty gives. The standard cells leaked 57.1 uW at TT in
R09 and leak 9.1 uW after leakage recovery, so nearly all of the block's
leakage is now the macros'.

Static IR drop was analysed with ideal supplies on the 13 M9 straps of each
net and the 58.7 mW above. In R10 the worst drop is 1.32% of the supply
(9.21 mV) on VDD, at the clock buffer beside CT0, and 1.07% (7.46 mV) on VSS,
at the one beside CT1. The specification's limit is 3% per rail. Because it
rests on the assumed macro power, this is an estimate. The drop in the top
level's grid up to the block's straps adds to it, so the chip's budget must
leave room for both.

Clocks
------

``core_clk`` (889 ps) and ``ring_clk`` (10 ns) are asynchronous, and both
enter at the south edge. The timing models carry the clock insertion of the
block as the minimum and maximum clock tree path of each clock pin, for the
rising edge. These values exclude the port driver and the 5% OCV derate. The
minimum is set by the SRAM macros, which are clocked early on purpose
(specification, Memories), so the mean register arrival is the figure to
balance the block against. Sign-off measures it as the midpoint of the early
and late arrival at each register, with the SDC's BUFx4 driver on the clock
port. Without the driver it is 27.0 ps less for ``core_clk`` at SS, 8.9 ps
at FF, and 17.1 and 6.8 ps for ``ring_clk`` (measured on R09, whose clock
tree R10 keeps).

.. list-table::
   :header-rows: 1

   * - figure (R10, ps)
     - core_clk, SS
     - core_clk, FF
     - ring_clk, SS
     - ring_clk, FF
   * - minimum clock tree path in the model
     - 311.0
     - 179.6
     - 120.0
     - 66.5
   * - maximum clock tree path in the model
     - 442.1
     - 249.2
     - 162.5
     - 90.2
   * - mean register arrival with a BUFx4 driver (sign-off)
     - 430.6
     - 236.0
     - 156.5
     - 83.0
   * - skew between registers
     - 62.7
     - 35.2
     - 32.1
     - 18.0

The skew covers the 7,790 ``core_clk`` and 386 ``ring_clk`` registers. The
131 ``core_clk`` registers on ports are within 22.5 ps of the mean at SS, and
the 38 on ``ring_clk`` within 14.9 ps.

Resets and power-up
-------------------

Each reset pin is asynchronous and is synchronized inside the block, so it
may be driven from any source. Both clocks must run while their reset is
asserted. At power-up, assert both pins, hold each low for at least 4 cycles
of its own clock, and release them in either order and at any phase. Each
domain takes no copy from the other while the other's pin reads low or its
reset has not yet defined the request and the bus, so only buses loaded
outside a reset cross (design review, SR-3; interface specification,
Resets). The four-state netlist simulation releases the pins
in both orders at their minimum lengths, and the ring pin at eight points
within one core cycle after its last sampling edge. After power-up either
reset may be asserted alone, at any time and in any order.

At power-up the synchronizers start undefined, so ``snap_ready``,
``rpt_valid`` and ``ring_out_valid`` can be high, and complete transfers,
until the third edge of their clock after the edge that first samples the
pin low. The channelizer, the acquisition controller and the next ring node
must ignore them until then.

Programming
-----------

After reset the engine is disabled and its threshold is at full scale
(``THRESHOLD`` = 0xFFFFFF). A typical start-up over the register ring is:

1. Write ``PATTERN`` and ``THRESHOLD``, and ``BEAM_SHIFT``,
   ``METRIC_SHIFT``, ``ROW_SCHEDULE`` and ``COL_SCHEDULE`` where their reset
   values do not suit.
2. Write ``ENABLE`` = 1.
3. Send snapshots.

The node address is 0x01, so a write of 1 to ``ENABLE`` is the three flits
0x8100, 0x0000 and 0x0001, and a read of ``REPORTS`` starts with the header
0x0111. In simulation of the isolated and threshold-zero cases, beam 0 of
the first snapshot was reported 631 ``core_clk`` cycles after the snapshot's
first element, counted from the edge that takes the first element to the
first edge that samples ``rpt_valid`` high with beam 0, at ``N_HYP`` = 1.
With ``rpt_ready`` held high the snapshot's last beam follows 1,023 cycles
later. The correlator's compare adds stages at larger ``N_HYP``, so beam 0
comes 633, 634 and 635 cycles after the first element at ``N_HYP`` = 2, 3
and 5. Throughput is the same at every ``N_HYP``, and the specification's
Throughput section bounds beam 0 of every snapshot.

Settings written while the engine runs apply from the next snapshot that
starts after the core has taken them, within 100 ns of the write. Disabling
the engine restarts the beam history at the next enabled snapshot. The first
31 snapshots after an enable therefore use a partly masked window, and the
first eight of them always give a metric of 0.

Timing budgets
--------------

The budgets below are what the block was closed to. Each delay counts from
the mean clock arrival at the block's registers, and every minimum delay is
0, so an input must hold until the edge has reached those registers. The
top level's clock tree should therefore treat each clock pin as a sink with
the mean register arrival of the clock table as its insertion, so that the
block's registers see the edge together with those of the top level.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - note
   * - ``snap_*``
     - 578 ps each way on ``core_clk``
     - the channelizer drives from its FIFO read mux and takes
       ``snap_ready`` into its read enable. Inside, the ingress capture paths
       have 34.0 ps of setup at SS and 11.9 ps of hold at FF in R10
   * - ``rpt_*``
     - 400 ps each way on ``core_clk``
     - ``rpt_ready`` reaches the FIFO pop inside the block without a register
   * - ``ring_*``
     - 4.5 ns each way on ``ring_clk``
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, functional mode
     - 40% of the chain's clock, 355.6 ps on ``core_clk`` (chains 0 to 14
       and ``scan_en``) and 4 ns on ``ring_clk`` (chain 15)
     - the only mode in the views
   * - every port, shift mode
     - 2 ns, 40% of the 5 ns shift clock
     - both clocks at 5 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - the wire to the first synchronizer stage is held within 889 ps inside
       the block

Inputs are driven by BUFx4_ASAP7_75t_R in the budgets, and outputs see
10 fF on ``snap_ready`` and 4 fF elsewhere.

The timer reads each port delay from the clock pin of the reference
register, and for an output it takes that pin's late arrival with the 5%
derate (461.2 ps at SS in R10) rather than the mean register arrival
(430.6 ps). In release 1.1 output checks, sign-off's included, therefore
counted from about 30 ps after the mean, and ``snap_ready`` missed its
budget by 6.5 ps in ``sfa`` (R10) and by 18.3 ps in ``sfa_1g25`` (R14) when
counted from the mean itself. Release 1.2's constraints add the reference
pin's late-minus-mean arrival to every output's maximum delay and take its
mean-minus-early arrival off the minimum delay, so sign-off counts every
output from the mean. The section Release 1.2 gives the margins.

Egress clock-to-output
~~~~~~~~~~~~~~~~~~~~~~

The slow model's largest clock-to-output, 952.9 ps at ``rpt_valid`` in R10
(875.9 ps in R09), is the last point of its load table, 92.16 fF, which is
23 times the specified load. The clock-to-output tables have the output load
as their only index, because the models were written with an ideal edge on
``core_clk``. At the specified 4 fF the R10 model gives 670.5 ps (R09:
651.9 ps), interpolated between the points at 2.88 and 5.76 fF. The path is
nine RVT clock buffers to the scan flop ``u_report.rpt_valid`` (431.7 ps),
its clock-to-output (101.2 ps), an inverter (70.0 ps) and the output buffer
``output179`` (63.7 ps). The leakage recovery of R10 made that buffer RVT,
which costs 18.7 ps at 4 fF and 77.0 ps at 92.16 fF. Nothing else on the
path moved by more than 1.2 ps, and rewriting each model from its own
database reproduces both tables exactly.

The budget holds on the model. The output must be valid 889 - 400 - 27 =
462 ps after the mean register arrival, and with the clock pin balanced to
430.6 ps that is 892.6 ps from the input of the BUFx4 driver. The driver adds
19.8 ps on the model's 10.2 fF clock pin, so the model reads 690.3 ps. The
routed database with its parasitics reads 697.8 ps for the same driver and
load (732.7 ps with the 5% late derate), which leaves 159.9 ps even derated.

The 1.25 GHz grade
------------------

The grade ``sfa_1g25`` is the same block, RTL, netlist, macros and pins as
``sfa``, closed at 800 ps (1.25 GHz). It drops into sfa's place in the chip
unchanged: outline, macro places, supply straps and every pin's shape,
position and layer equal sfa's. ``make check-pins GRADE=sfa_1g25`` compares
the grade's final database with ``flow/sfa.pins``, which is generated from
sfa's final database, and fails on any difference. It passed on R14
(190 pin shapes and 6 macros), and sign-off's ``faults`` check shows it
failing on a pin moved by one M4 track. ``make views GRADE=sfa_1g25``
writes the grade's views into ``build/sfa_1g25/views``, with the same file
names as sfa's.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block, ``sfa_1g25``
     - ``sfa``
   * - ``core_clk``
     - 800 ps
     - 889 ps
   * - ``snap_*``, each way
     - 520 ps (65%)
     - 578 ps
   * - ``rpt_*``, each way
     - 360 ps (45%)
     - 400 ps
   * - ``ring_*``, each way
     - 4.5 ns on ``ring_clk``
     - the same
   * - scan ports on ``core_clk``, functional mode
     - 320 ps (40%)
     - 355.6 ps
   * - crossings and reset pins, inside
     - within 800 ps
     - within 889 ps

The 520 ps ingress budget assumes that the channelizer's path across the die
also scales to 65% of the faster period. Inside the block the ingress keeps
280 ps, and the capture paths have 18.3 ps of setup there (R14, flow's
extraction). If the channelizer keeps the 578 ps of the 1.125 GHz plan, the
block has 222 ps and the capture paths miss by about 40 ps, so the top level
must confirm the 520 ps before it takes this grade.

The grade's clock tree differs from sfa's, so its insertion does too. The
top level balances the block for the grade that it takes, to the mean
register arrival below, measured by sign-off with the SDC's BUFx4 driver.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``sfa`` (R10)
     - ``sfa_1g25`` (R14)
   * - ``core_clk`` mean register arrival, SS
     - 430.6
     - 415.0
   * - ``core_clk`` mean register arrival, TT
     - not recorded
     - 294.8
   * - ``core_clk`` mean register arrival, FF
     - 236.0
     - 227.9
   * - ``core_clk`` skew between registers, SS
     - 62.7
     - 79.9
   * - ``ring_clk`` mean register arrival, SS and FF
     - 156.5 and 83.0
     - 154.9 and 81.9
   * - port registers from the mean, SS (limit 5% of the period)
     - 22.5 (44.45)
     - 23.9 (40.0)
   * - clock pin slew at TT, registers (sign-off's limit 60)
     - 55.1
     - 40.9

The grade's clock gates are cloned for every 20 registers instead of 28,
so its tree has 621 clock cells against sfa's 635. As for sfa, the
output delays count from the reference register's late arrival, 444.4 ps at
SS in R14, about 30 ps after the mean.

.. list-table::
   :header-rows: 1

   * - figure (R14 unless named)
     - ``sfa_1g25``
   * - power on the workload at 800 ps, TT
     - 66.0 mW (first closed database: 66.4 mW)
   * - leakage at TT, final database
     - 0.7905 mW, of which the macros 0.7734
   * - leakage at TT, first closed database
     - 0.8302 mW
   * - static IR drop, VDD and VSS
     - 1.47% (10.3 mV) and 1.24% (8.7 mV)

The IR drop is an estimate, with each 256x256 macro at 2.8125 mW and each
256x64 macro at 1.125 mW. These are the 1.125 GHz figures raised by 12.5%,
a little above the ratio of the periods (889/800 gives 2.78 and 1.11 mW).
They are fed at the M9 supply pins as for sfa. The top level adds its own
drop.

Release 1.4
-----------

Release 1.4 mends the reset crossings (design review, SR-3), so both grades
were laid out anew from the RTL (R21) in release 1.0's outline, macros and
pins, and ECO 1's stages ran on those layouts. Release 1.4 is commit
``4958000``, from whose clean checkouts run R22 built both grades again,
equal to R21's databases byte for byte, and signed them off for release.
The pins, the outline, the
macros and the port budgets are unchanged. The clock tree is new, and the
top level should balance to these figures, read by sign-off on R21's
final databases (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfa``
     - ``sfa_1g25``
   * - ``core_clk`` mean register arrival, SS and FF
     - 421.8 and 232.8
     - 408.1 and 226.2
   * - ``ring_clk`` mean register arrival, SS and FF
     - 154.2 and 81.2
     - 145.6 and 77.0
   * - ``core_clk`` skew between registers, SS
     - 76.6
     - 88.4
   * - port registers from the mean, SS (limit 5% of the period)
     - 21.0
     - 20.0
   * - clock pin slew at TT, registers
     - 56.1
     - 40.7

The age of a counter read over the ring, and the time the copies take to
read 0 after a core reset, are given in the interface specification,
Registers.
The other figures of this page that name a run come from the layouts of
releases 1.1 and 1.2 (R10, R14, R16, R17). Release 1.4's timing, power and
Vt figures are in the README's Targets table and R21's record, and release
1.3's in R20's record.

Release 1.2
-----------

ECO 1 changes no logic, pin, outline or clock tree cell. It makes the
BUFx2 that drives ``snap_ready`` a BUFx4f in SLVT at the same place, adds
hold buffers until hold at FF is 10 ps in the flow, and times the scan
enable's switching in the shift mode (``eco/``; floorplan notes, ECO 1).
Its constraints count every output from the mean register arrival, so the
top level needs no allowance for the reference register any more. The
views come from the ECO's database with ``make views ECO=eco1``, into
``build/sfa_eco1/views`` or ``build/sfa_1g25_eco1/views``, and their SDC
carries the measured offsets in each output delay.

Each grade's ECO gives these margins from the mean register arrival, read
in a session of one corner on the routed parasitics (``make
output-report``; ``snap_ready`` also by sign-off, which reads the same
figures). The grade's come from R18, whose ECO database equals R16's and
R19's byte for byte, and ``sfa``'s from R17's database, which R19 rebuilt.

.. list-table::
   :header-rows: 1

   * - outputs of ``sfa`` (R17, R19)
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``snap_ready``
     - +40.5 ps
     - +135.2 ps
     - +163.6 ps
     - +63.9 ps
   * - ``rpt_data``, ``rpt_valid``
     - +158.3 ps
     - +99.7 ps
     - +321.5 ps
     - +42.9 ps
   * - ``ring_out_*``
     - +5,129.0 ps
     - +197.3 ps
     - +5,309.6 ps
     - +92.5 ps
   * - ``scan_out``, functional mode
     - +261.8 ps
     - +95.7 ps
     - +389.4 ps
     - +36.5 ps

.. list-table::
   :header-rows: 1

   * - outputs of ``sfa_1g25`` (R16, R18)
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``snap_ready``
     - +24.5 ps
     - +125.0 ps
     - +140.4 ps
     - +56.5 ps
   * - ``rpt_data``, ``rpt_valid``
     - +124.2 ps
     - +102.7 ps
     - +280.0 ps
     - +45.5 ps
   * - ``ring_out_*``
     - +5,139.2 ps
     - +193.0 ps
     - +5,314.8 ps
     - +90.2 ps
   * - ``scan_out``, functional mode
     - +190.3 ps
     - +93.2 ps
     - +327.0 ps
     - +35.0 ps

In the shift mode every output has over 2.6 ns of setup, with the same
hold as in the functional mode.

Hold at FF inside the block is +8.7 ps in ``sfa`` and +10.0 ps in the
grade, in both modes, and at SS +29.3 and +32.5 ps (sign-off). In the
shift mode ``scan_en`` takes 2 ns of input delay on each clock, counted
from that clock's mean arrival. Its worst paths (``make enable-report``),
setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` into
     - ``sfa`` setup at SS
     - ``sfa`` hold at FF
     - ``sfa_1g25`` setup at SS
     - ``sfa_1g25`` hold at FF
   * - ``core_clk`` registers
     - +2,044.5 ps
     - +20.3 ps
     - +1,821.1 ps
     - +50.5 ps
   * - ``ring_clk`` registers and clock gates
     - +1,895.2 ps
     - +125.9 ps
     - +2,013.1 ps
     - +125.1 ps

The top level must therefore switch the enable no earlier than the mean
arrival of the clock it is timed against, and settle it 2 ns before the
next edge.

The ECO's route moved the wires of 23 clock nets in the grade and 20 in
``sfa``, so the clock table changed slightly. Measured again on R16 (sign-off at SS, the flow at FF):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``sfa_1g25`` 1.1 (R14)
     - ``sfa_1g25`` 1.2 (R16)
   * - ``core_clk`` mean register arrival, SS
     - 415.0
     - 415.5
   * - ``core_clk`` mean register arrival, FF
     - 227.9
     - 228.4
   * - ``core_clk`` skew between registers, SS
     - 79.9
     - 80.0
   * - ``ring_clk`` mean register arrival, SS and FF
     - 154.9 and 81.9
     - 155.7 and 82.6
   * - port registers from the mean, SS
     - 23.9
     - 23.9
   * - clock pin slew at TT, registers
     - 40.9
     - 40.9

In ``sfa`` (R17) the ``core_clk`` mean register arrival moved from 430.6
to 430.4 ps at SS in the flow's extraction, the skew stayed 62.7 ps, and
the clock pin slew at TT moved from 55.1 to 55.3 ps.

Known limits
------------

The block is built with ``N_HYP`` = 1 (specification, Size), so only
hypothesis 0, the zero residual frequency, is searched and the report's
hypothesis field (bits 46:44) is always 0. A beacon with a residual of
+/-1/16 cycle per symbol (62.5 kHz at one symbol per 1,000 ns) turns by
2 pi/16 from one symbol to the next, so each 8-symbol segment sum reaches
only 0.641 of its aligned value, a coherent loss of 3.9 dB. The metric ``M``
goes with ``|D|**2``, and ``D`` sums products of two segment sums, so ``M``
falls to 0.169 of its zero-residual value, a loss of 7.7 dB. This is the
figure to set the threshold against. The turn between segments drops out of
the differential product. At +/-2/16 cycle per symbol the eight samples of a
segment cancel, and such a beacon gives a metric near 0. We computed the loss
in Python as ``|sum(exp(j 2 pi m / 16) for m = 0 .. 7)| / 8``, and the
reference model's correlator agrees within 0.1 dB (7.8 dB on ``M`` for a
constant pattern seen through the +1/16 hypothesis, whose 6-bit rotation
constants cost the difference).

The specification keeps M7 for signals, yet the block's grid has sparse M7
straps, 12 for VDD and 13 for VSS, 0.544 um wide and 21.6 um apart for each
net, running north-south. M6 and M8 both run east-west, so they meet only
through M7. pdngen drops the stacked vias from M5 to M8 where they would
pass an M6 strap of the other net, and it refuses to repair the M6 channels
when M6 is tied straight to M9, so we added these straps (floorplan notes,
Power grid). They take about 5% of M7's tracks inside the block. The
abstract obstructs M7 over the whole outline anyway, so they do not change
what the top level can route.
