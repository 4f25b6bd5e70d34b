Flatworm-SFA floorplan
======================

The block is a 2:1 rectangle with its long edges north and south. The six
macros stand in one band against the north edge, and the standard cells fill
the rest, so that data flows west to east as the specification's floorplan
table describes: ingress and row pass in the west, the corner-turn pair west
of centre, the column pass in the middle, the four history banks east of
centre with the correlator south of them, and the report FIFO and ring node at
the east edge.

Outline
-------

The core is sized so that the standard cells after the scan swap, the tap
cells and the macros fill 54% of it at the floorplan. The floorplan stage
computes each term from the synthesized netlist, so the figures below change
with the RTL and are those of the current netlist.

.. list-table::
   :header-rows: 1

   * - term
     - count
     - area (um2)
   * - standard cells from synthesis
     - 48,019
     - 6,474.9
   * - scan swap, DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2)
     - 8,176 flops
     - +596.0
   * - tap and end cells, TAPCELL_ASAP7_75t_R (0.0292 um2)
     - 4,156
     - 121.2
   * - fakeram_256x64, 16.72 x 42 um
     - 2
     - 1,404.5
   * - fakeram7_256x256, 33.25 x 84 um
     - 4
     - 11,172.0
   * - total
     -
     - 19,768.6

Dividing by 0.54 gives 36,608 um2. With the height half the width, the height
is the square root of half of that, 135.29 um, which rounds to 501 rows of
0.27 um (135.27 um). The width is then 270.54 um (5,010 sites of 0.054 um),
and the core is 36,596 um2, filled to 54.02%. The rounding to whole rows
moves the figure by at most 0.1 point. The die adds a margin of four rows
(1.08 um) on every side, so it measures 272.70 x 137.43 um.

The tap count depends on the outline, because the rows are cut around the
macros and every row segment gets its own end cells. The floorplan stage
therefore places the macros and inserts taps on trial, sizes the core again
and repeats until the outline stops moving (three rounds for this netlist),
before it removes the trial taps. The tap stage inserts them for good after
the scan swap.

Macros
------

The macros are found by master, not by name lists: the two fakeram_256x64
instances are the corner turn and the four fakeram7_256x256 instances are the
history banks, each group in name order. All of them have their pins on the
west edge in R0, so MY turns the pins east.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - orientation
     - pins face
     - lower left (um)
   * - CT0
     - ``u_corner_turn.u_ct0.u_macro``
     - MY
     - east, the column pass
     - 42.884, 94.320
   * - CT1
     - ``u_corner_turn.u_ct1.u_macro``
     - MY
     - east, the column pass
     - 42.884, 52.080
   * - H0
     - ``u_history.u_bank0.u_macro``
     - MY
     - east, channel A
     - 98.620, 52.320
   * - H1
     - ``u_history.u_bank1.u_macro``
     - R0
     - west, channel A
     - 151.870, 52.320
   * - H2
     - ``u_history.u_bank2.u_macro``
     - MY
     - east, channel B
     - 185.120, 52.320
   * - H3
     - ``u_history.u_bank3.u_macro``
     - R0
     - west, channel B
     - 238.370, 52.320

The banks are laid out from the east edge westwards: H3 flush with the east
edge, channel B (20 um), H2 and H1 back to back, channel A (20 um) and H0.
Each channel takes the 522 pins of the two banks that face it, and it is meant
to hold their read and write registers, which is why it is 20 um wide rather
than just a routing gap. CT0 sits one row (0.27 um) above CT1, less the track
step below, because CT0's lowest pin lies on its bottom edge and, with the
two macros abutting, its wire broke the M4 spacing to CT1 (runs R05 and R06).
The pair stands at 60% of the
way from the west edge to H0, measured to its pin edge, which leaves the row
pass about 42 um in the west and the column pass about 39 um between the
corner turn and H0.

``place_macro`` puts the macros' M4 pins on track, which moves a macro by up
to 0.048 um. Where that would lift it past the north edge we step it down,
so the macros end up to 0.048 um below the edge. No row fits in that gap.

Keep-outs and blockages
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - macro halo
     - 2 um
     - rows are cut this far from every macro, and a hard placement blockage
       covers each macro with its halo, because global placement ignores the
       row cuts
   * - channel blockages
     - channels A and B, 60% density, global placement only
     - the placer would otherwise pack the channels full and leave no room to
       escape the banks' pins
   * - M1 to M4 over the macros
     - whole macro
     - the macros' own obstructions, so M5 and up cross them

The halo blockages stop one site short of the halo, because the legalizer
rounds a blockage out to whole sites and would otherwise claim the end cells
of the cut rows. For the same reason the channel blockages are removed once
global placement is done: the legalizer treats a partial blockage as a full
one and rejects every end cell in the channels. Global placement still leaves
a few dozen cells over the banks next to a crowded channel, so the legalizer
may move a cell up to 200 um, well beyond its default limit. The average move
is below 1 um.

In the current placement the channels hold few cells: the banks' registers
sit south of the banks, and the pins' wiring has to leave each channel at its
south end. Whether that mouth routes is not known until global routing, and
the channel density (``SFA_CHANNEL_DENSITY``) or width is the setting to
change if it does not.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - range
   * - ``snap_*``
     - west
     - 15 um either side of mid-height
   * - ``rpt_*``
     - east
     - upper half of the edge below the history banks
   * - ``ring_in_*``, ``ring_out_*``
     - east
     - lower half of the edge below the history banks
   * - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - whole edge

Signal pins are on M4 (west and east) and M5 (south). Pins are placed again
after global placement and after scan stitching, so that each lands next to
the cells it serves. The supply pins are the M9 straps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5
     - straps, north-south, over the macros too
     - 0.12
     - 5.4
   * - M6
     - straps, east-west
     - 0.288
     - 5.4
   * - M7
     - straps joining M6 to M8, north-south
     - 0.544
     - 21.6
   * - M8
     - mesh, east-west
     - 1.6
     - 21.6
   * - M9
     - mesh and block supply pins, north-south
     - 1.6
     - 21.6

The macros' supply pins are horizontal M4 stripes, and the M5 straps that
cross them are tied to them by vias. M6 and M8 both run east-west, so they
cannot be joined by vias alone. pdngen drops the stacked vias from M5 to M8
where they would pass an M6 strap of the other net, and refuses to repair the
M6 channels when M6 is tied straight to M9, so we added sparse M7 straps. This
puts supply metal on M7, which the specification reserves for signals, and
it takes about 5% of M7's tracks. The vias between M6 and M7 are spread to a
cut pitch of 0.078 um and those between M8 and M9 to 0.114 um, because
pdngen's default arrays break the V6 and V8 spacing rules of the kit's deck.
Signals route on M2 to M7.

Scan
----

Every plain flop is swapped for the scan flop of the same drive (DFFHQNx1 to
SDFHx1) after the floorplan, by rebuilding the instance in the database,
because ``scan_replace`` crashes on ASAP7. SDFHx1 has only an inverted
output, so the chains invert at every stage.

The chains are stitched by location after global placement. The 15 core_clk
chains each take a vertical stripe of the core with the same number of flops
(within one synchronizer), and chain 15 takes every ring_clk flop. Within its
stripe a chain runs north up the west half and back south down the east half,
so both of its ends are near the south edge, where its ``scan_in`` and
``scan_out`` pins are placed. A synchronizer is found from the netlist: its
first stage samples a reset pin or a flop of the other clock, and each stage
that feeds only the next flop belongs to it, up to three. The stages stay
together in stage order, so no first stage feeds anything but its second and
no chain ends on a first stage. The scan-out buffer left by synthesis, which
drove the tied-off port, is reused to drive the port from the last flop.

Placement
---------

Global placement runs at a target density of 0.62 and is routability driven
but not timing driven. Its timing-driven mode repairs the netlist inside the
placer, and on a 94,000-cell netlist the first of its two passes had not
finished after 13 minutes, while the whole stage takes about three minutes
on that netlist without it. The
repair stage after scan stitching reads the functional SDC with ``scan_en``
left free, so that the scan enable tree is buffered and timed with the rest,
and sets a fanout limit of 24 that the SDC does not carry, without which the
scan enable and the resets would stay on one driver each. It then repairs
slew, capacitance and setup at the slow and fast corners with placement
parasitics, and the last stage legalizes the result.

Clock tree
----------

Both clocks enter at the south edge. Before the tree is built, every clock
gate is cloned once for each cluster of at most 28 of its registers within
30 um, and each clone is placed among its registers. The registers on a
clock port directly get a BUFx8 for each such cluster in the same way. The
tree builder then sees only gates and buffers as sinks, and we build the
tree on the two port nets alone, so that the clones drive their registers
without a further level. The trunk (the port nets and the two levels below
them) is routed at double spacing.

The builder balances the arrival at the gates' and buffers' inputs, not at
the registers, and a gate with a heavy load or a long wire lands its
registers late. Branches more than 10 ps before the mean arrival at the slow
corner get a BUFx2 ahead of their input, in up to three rounds. Such a buffer
adds 30 to 45 ps, though, and the sign-off limit on the registers at port
paths is 5% of the period (44.45 ps) from the mean, at every corner. In run
R07 a padded branch of the report FIFO's output registers ended 48 ps late.
The branches that drive port registers are therefore never padded. Each of
them whose port registers are more than 8 ps from the mean is moved instead
to the tap of the tree within 60 um, taken directly or through one delay
buffer beside the input, that puts its registers nearest the mean. The
candidates are ranked by their arrival and tried in turn, and each trial is
timed. This runs once after the macros are hung, because their buffers load
the upper levels of the tree and delay whole subtrees, and up to three times
more after the timing repairs, which move the mean and load the tree again
(by up to 20 ps at the port registers in trial runs). The macros are hung on
the tree in the same way before that, each through a buffer beside its clock
pin, at the tap that clocks it 25 ps before its
feeding registers at the fast corner.

Routing and repair
------------------

Global routing derates M2 by half, M3 by 40% and M4 to M7 by a quarter,
because M2 and M3 also carry most of the pin access, and keeps clocks on M4
and above. Setup and hold are repaired again on its parasitics before
detailed routing. On the routed database the repair stage extracts the
wiring and repairs only what misses there (slew, capacitance, hold). If it
changes a cell, every signal wire is removed and the nets are routed again
from their guides, because the router would otherwise lay every net again
over its old wires.

The same stage then takes out the hold buffers that the routed wires do not
need. Hold repair before routing works on estimated wires with a 10 ps
margin, and on the ingress capture paths it left six buffers, about 170 ps
of the 311 ps that the ingress leaves inside the block at SS, where the
extracted hold slack at FF was 26 to 38 ps. The stage reads every hold
buffer's worst hold path at FF and at SS, with ``scan_en`` free so that the
shift paths count, and removes the buffer when that path keeps 10 ps without
the buffer's delay. The buffers are taken in order of setup slack, most
critical first, and each removal is timed at once as a zero delay, so the
next buffer on the same path sees it. The 10 ps floor covers the difference
between this extraction and sign-off's at FF, at most 4.3 ps over the 12,197
hold endpoints under 50 ps in run R09, and leaves room for the top level,
where flat timing can read hold inside a block a few ps worse than the block
alone. The two nets of each removed buffer are merged by hand, because the
resizer's ``remove_buffers`` stops on this database (GRT-0703).

Two stages of threshold-voltage swaps follow on the routed database. A swap
keeps the footprint and pins, so the wiring stands, and each stage chooses
its swaps in one session and applies them to a fresh copy of the database,
because the extraction changes the wiring in memory.

The first makes cells faster where setup still misses. For each endpoint
with less than 5 ps of setup slack at SS on the extracted parasitics, the
cells of its worst path are made SLVT, longest delay first, until the
endpoint reaches 5 ps, as long as the hold slack at FF stays above 5 ps. In
R08 these were five hold buffers on the ingress paths. Once the surplus hold
buffers are gone, it normally has nothing to do. The same stage mends two
misses that the repair's last route can leave. A pin over its slew or
capacitance limit at SS gets a faster driver, and a clock gate or buffer
whose register clock pins pass 58 ps at TT, 2 ps under sign-off's limit,
goes one flavor faster (``VT_CLOCK_SLEW_TARGET``). Registers keep their
flavor, and hold at FF must stay above the floor. In R20 these were one
NAND2x1 in the grade (323.3 ps against 320 ps) and the ICGx5 clone that
clocks 27 registers of the column FFT's first twiddle stage in ``sfa``
(62.9 ps, then 56.9 ps).

The second recovers leakage. Every LVT and SLVT cell outside the registers
and the clock tree is a candidate, and the cells move one flavour step at a
time, first SLVT to LVT, then LVT to RVT. Each step swaps every candidate at
once and then mends the setup misses. For each endpoint under the floor, the
swapped cell of its worst path that gives back the most ps per pW of
typical-corner leakage is put back, until the endpoint reaches the floor
again. Where no swapped cell lies on the path, a swapped neighbour is put
back instead (a load of one of its nets, or the driver of another input of
one of its cells, whose slower slew can set the slew at that cell's output).
The swaps that stand are thus chosen greedily, path by path, by leakage
saved per ps of setup spent. Setup is read in the functional mode at SS and
hold at FF. The 5 ps setup floor covers the difference between this
extraction and sign-off's, at most 1.0 ps over the setup endpoints under
50 ps in R09 (the ingress capture paths). Hold may fall by 0.5 ps in total,
because a swapped cell's input pins load their drivers a little differently.
A swapped cell that then misses a slew or capacitance limit goes back, and
the shift mode is checked at the end with ``scan_en`` at 1 and the
functional clocks, which is pessimistic for setup and exact for hold. The
stage writes what it swapped by flavour and unit, and the endpoints whose
paths refused a swap, to ``build/sfa/5_5_leakage.report.txt``. Synthesis is
flat, so a cell is counted in the unit of the first register that it
reaches.

Checks
------

``make ci-flow`` runs synthesis through scan stitching, then the early
sign-off run on ``build/sfa/3_2_scan_stitch.odb`` and then
``flow/scripts/check_floorplan.tcl``. The stages stop on a constraint that
matches nothing (the SDC is read with its warnings captured), on an
unconstrained endpoint or a port without a delay after stitching, on an
illegal macro and on a supply pin or supply net that is not connected.
``check_floorplan.tcl`` holds the placed design to these targets:

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - utilization
     - cells after the swap, taps and macros fill 54% of the core at the
       floorplan, within one point, and the core is 2:1
   * - macros
     - inside the core, on grid, fixed, apart, against the north edge or
       stacked, orientations and pin sides as planned, CT west and the banks
       east of centre, H1 and H2 back to back
   * - keep-outs
     - no cell within 2 um of a macro, both channel blockages present
   * - pins
     - sides and ranges as planned, signal pins on M2 to M7, supply pins on M9
   * - routing layers
     - the flow's settings route signals on M2 to M7, and the design is not
       yet routed (signal pins are covered by the pin check)
   * - scan chains
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, chain 15 all
       ring_clk and the rest all core_clk, every scan flop in exactly one
       chain with its enable on ``scan_en``, synchronizer stages in order, no
       chain ending on a first stage, core chains within three flops of each
       other

``make check-faults`` shows that each of these checks, and each of the
stages' own checks, fails on one deliberate fault in a copy of the placed
design: a history bank removed from the floorplan, H1 turned to MY, a cell
moved into a halo, ``snap_data[0]`` moved to the south edge, the head of
chain 0 moved to chain 1, the routing layers raised to M9, a constraint on a
missing port, an output without its delay, H1 moved onto H2, and a cell's VDD
pin left open.

Sign-off's ``faults`` check plants one of these faults for each check that
``make signoff`` runs after the sign-off tool (``[[fault]]`` in
``signoff/sfa.toml``): ``snap_data[0]`` on the south edge for the floorplan
check, a database swapped to SLVT for the Vt report, a broken scan chain, a
flop without its reset for the four-state simulation, and, for the views, a
fast model that is the slow one and a delivered SDC that sources the
sign-off tool. Each is planted in sign-off's copy of the build, and the
check must fail on it and pass without it. The scan fault is planted only
with ``--release``, because the clean scan run takes about three minutes.

The 1.25 GHz grade
------------------

The grade ``sfa_1g25`` is built by the same flow with ``GRADE=sfa_1g25``,
into ``build/sfa_1g25`` and ``build/flow_1g25``. It must drop into sfa's
place in the chip, so it takes sfa's outline, macro places and pins as they
are. ``make pin-file`` writes ``flow/sfa.pins`` from sfa's final database:
the die and core boxes, every pin shape with its layer (the M9 supply straps
included) and each macro's lower-left corner and orientation. The grade's
floorplan reads the outline and the macros from it instead of sizing the
core, and its pins are placed from the file, fixed, at every step where sfa
places pins again. The grid script then draws the same straps in the same
outline. ``make check-pins GRADE=sfa_1g25`` compares a database of the grade
with the file and fails on any difference, and sign-off's ``faults`` check
plants one pin moved by one M4 track to show that it does.

Synthesis keeps sfa's settings, so both grades start from the same netlist.
The grade differs from sfa in these settings, in ``flow/config.mk`` unless named:

.. list-table::
   :header-rows: 1

   * - setting
     - grade
     - reason
   * - constraints
     - ``sfa_1g25_func.sdc`` and ``sfa_1g25_shift.sdc``
     - 800 ps, with the budgets and crossing bound scaled
   * - ``SFA_SCAN_EN_CYCLES``
     - 6
     - with ``scan_en`` free, its tree missed 800 ps by up to 494 ps and held
       the placement repair at -24.5 ps (run R12)
   * - placement don't-use list
     - LVT and SLVT flops added
     - the repair took 34 launch registers to SLVT, which the clock tree
       stage returns to RVT
   * - ``SFA_MACRO_TAP_LOAD_WEIGHT``
     - 2
     - a macro hung on a deep tap delayed that tap's subtree by about 60 ps
   * - ``GATE_FANOUT`` (``flow/backend.mk``)
     - 20 registers a clone
     - a 24-register clone left ring registers at 64.5 ps of clock slew at
       TT, over sign-off's 60 ps (run R14)

The scan enable switches only in the shift mode, which sign-off times at
5 ns with no exception. With the enable left free, the flow therefore gives
its paths six core_clk cycles for setup and keeps their hold check at the
same edge. The functional mode holds the enable at 0 as before.

When a macro is hung on the tree, the wire from its tap to the buffer beside
its clock pin is 65 to 150 um long. On a tap in the upper levels that costs
little, but in the grade's first tree history bank H1 took a level-three
tap, whose subtree of about 600 column FFT registers then arrived 60 ps
after the rest. With the load weight, each trial also times one sink of the
tap before and after the connection, and the delay added there counts twice
against the macro's own miss.

ECO 1
-----

ECO 1 runs on the base design's final database, one for each grade.
``make backend`` builds the base design from the current RTL, and
``make backend ECO=eco1`` then runs the ECO on it into ``build/sfa_eco1``
or ``build/sfa_1g25_eco1``. Its constraints and scripts are in ``eco/``.
Release 1.2 was ECO 1 on the final databases of release 1.1. Releases 1.3
and 1.4 run the same stages on new layouts of their RTL, so
``make check-frozen ECO=eco1``, which compares the base database with
1.1's checksum in ``eco/frozen.md5``, passes only at ``72cc502`` and
earlier.

The ECO's constraints differ from the frozen ones in two places. Every
output's ``-max`` delay gains the reference register's late-minus-mean clock
arrival, and its ``-min`` delay loses the mean-minus-early arrival, both
measured when the file is read (``eco/output_offsets.tcl``). Sign-off reads
one corner a session, so its output checks then count from the mean
register arrival, as the budgets do. In the shift mode ``scan_en`` is free,
with a 40% input delay on each clock, and the crossing bound runs from one
clock's registers to the other's, so that the enable's port paths are timed
as ordinary paths at 5 ns.

The first stage reads the frozen database with its extracted parasitics and
makes the changes. The BUFx2 that drives ``snap_ready`` becomes a BUFx4f
in SLVT, which takes about 40 ps off the port path at SS. Hold is repaired
to 10 ps at both corners with a setup margin of 5 ps, first in the
functional mode and then with ``scan_en`` free, because sign-off's
extraction has read hold up to 4.3 ps below the flow's at FF. Only new and
resized cells may then move in legalization, and the filler is taken out
and placed again in the last stage. The nets whose pins changed lose their
wires, together with any net that the repair left without wires.

The router then works on the database itself. It routes the new nets and
may move other wires that its new wires meet, clock trunks among them, and
neither wire status nor ``dont_touch`` stops it. Holding every other net
as special wiring of the same shapes, in a session of its own on the DEF,
kept the clock nets but left corner-to-corner spacing on M2 and M3 unchecked
between new and held wires, which sign-off's routing and DRC checks then
failed. The run records give both results. When a new cell leaves a
neighbour's pin without an access point, the router stops (DRT-1231). The
stage then writes the pin to ``eco1_routed.access`` and stops, and make
runs it once more, with that pin's net among those that lose their wires.
Routed again in the same session instead, ``sfa``'s database kept 98
markers after 40 iterations. A net that a hold buffer split
can lie on a path near the setup floor, so setup is then read again on the
extracted wiring, and any endpoint under the 5 ps floor is mended by
threshold-voltage swaps alone, which keep every pin and wire, as the frozen
design's Vt stage does. The finish stage of the frozen design then adds the
filler and writes the final database, DEF, netlist and GDS.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ORFS synthesis at the slow corner, copied to ``build/sfa/synth.v``
   * - ``make floorplan``, ``scan-swap``, ``taps``, ``pdn``
     - ``build/sfa/2_1_floorplan.odb`` to ``2_4_pdn.odb``
   * - ``make place``, ``scan-stitch``, ``repair``, ``detail-place``
     - ``build/sfa/3_1_global_place.odb`` to ``3_4_detail_place.odb``
   * - ``make cts``, ``global-route``, ``detail-route``, ``eco``, ``vt``,
       ``leakage``
     - ``build/sfa/4_1_cts.odb`` to ``5_5_leakage.odb``
   * - ``make backend``
     - ``build/sfa/final.odb``, ``final.v``, ``final.def`` and ``final.gds``
   * - ``make report``
     - slow-corner functional timing of a stage (``REPORT_STAGE``), with the
       worst path into each unit
   * - ``make image``
     - a picture of a stage's layout in ``build/sfa/``
   * - ``make ci-flow``, ``check-floorplan``, ``check-faults``
     - the checks above
   * - ``make backend ECO=eco1``
     - ECO 1 on the final database, ``build/sfa_eco1/final.odb`` and the
       rest (``GRADE=sfa_1g25``: ``build/sfa_1g25_eco1``)
   * - ``make enable-report``, ``rerouted-report``, ``eco-image``, each
       with ``ECO=eco1``
     - the scan enable's worst paths, the rerouted nets with their setup
       slack, and a picture with the ECO's cells marked

Synthesis runs ORFS at the slow corner with the RVT, LVT and SLVT libraries.
RVT comes first, so the flops and tie cells are RVT, and the logic is free to
take the faster flavours. The adder map is left empty, Yosys's own ABC pass is
skipped (``SYNTH_ARGS = -noabc``) so that only the liberty-aware one maps the
logic, and DFFHQx4 is barred on make's command line, because it has no scan
twin and the platform's own list would overwrite a setting in the
configuration. Flops keep their RTL register names with a suffix that Yosys
adds (``u_history.bank_ce[3]$_SDFF_PN0_``, for example), which the
equivalence checks rely on.

Each stage is redone only when the content of its inputs changes: a stamp
beside its database holds a hash of the scripts, the settings, the SDCs and
the previous database. Every tool runs on ``NUM_CORES`` threads (8 by
default), so runs repeat exactly.
