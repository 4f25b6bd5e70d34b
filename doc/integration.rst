Integration notes
=================

Flatworm-SFA is delivered as a hard block, ``sfa``, for the terminal ASIC's top
level. These notes cover what the top-level owner needs to place it, clock it,
program it and time it.

Views
-----

``make views`` builds the routed database if needed and writes the hand-off
views into ``build/sfa/views``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sfa.gds``
     - layout, standard cells as instances, the macros as their kit views
   * - ``sfa.v``
     - routed netlist without filler and tap cells
   * - ``sfa.lef``
     - abstract with signal pins on M4 and M5, supply pins on M9, and
       obstructions on M1 to M8
   * - ``sfa_slow.lib``, ``sfa_fast.lib``
     - timing models at SS and FF
   * - ``sfa.spef``
     - parasitics of the routed wires (the kit has one set of extraction
       rules, so one file serves both corners)
   * - ``sfa.sdc``
     - the functional-mode constraints
   * - ``sfa_model.sdc``
     - the copy that the timing models were written from

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because with both loaded the fast model takes the slow
clock-to-output and hides hold misses at the top level. The models are also
written without the SDC's driving cell, so that their arcs do not contain the
clock port's driver (about 27 ps at SS), which the top level adds with its
own. ``make check-views`` reads every view back and checks that the fast
model's clock-to-output is below the slow one's. The SDC sources the sign-off
tool's ``sdc.tcl`` for the port budgets, so the top level needs that tool
installed or must replace the two ``at_mean_arrival`` lines with its own clock
arrival. Paths that touch the SRAM macros rest on their typical-only Liberty
and are estimates.

Placement and supply
--------------------

The block is a 2:1 rectangle with its long edges north and south. The ingress
pins are at mid-height on the west edge, where the channelizer's wires arrive,
and the report and ring pins are on the east edge, where the acquisition
controller abuts. Clock, reset and scan pins are on the south edge. Signals
use M1 to M7 only, so the top level may route over the block on M8 and M9
only where it joins the block's supply straps there. The block's supply pins
are its M9 straps.

Static IR drop inside the block is held to 3% of the supply per rail, with the
macros at their assumed power (2.5 mW for each 256x256 macro and 1.0 mW for
each 256x64 macro). The top level must hold its own grid's drop to its share,
because the two drops add.

Clocks and resets
-----------------

``core_clk`` (889 ps) and ``ring_clk`` (10 ns) are asynchronous. Both must run
while their reset is asserted. Each reset is synchronized inside the block, so
the resets may be driven from any source. At power-up the core reset must be
released at least 5 ``ring_clk`` cycles after the ring reset. After that
either reset may be asserted alone at any time. The minimum lengths are in the
interface specification.

Programming
-----------

After reset the engine is disabled and its threshold is at full scale. A
typical start-up over the register ring is:

1. Write ``PATTERN``, ``THRESHOLD``, ``BEAM_SHIFT``, ``METRIC_SHIFT``,
   ``ROW_SCHEDULE`` and ``COL_SCHEDULE``.
2. Write ``ENABLE`` = 1.
3. Send snapshots. The first report can appear about 2,000 cycles after a
   snapshot's first element.

Settings written while the engine runs apply from the next snapshot that
starts after they reach the core (within 100 ns of the write). Disabling the
engine restarts the beam history at the next enabled snapshot, so the first
31 snapshots after an enable use a partly masked window.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - note
   * - ``snap_*``
     - 578 ps each way
     - the channelizer drives from its FIFO read mux and takes ``snap_ready``
       into its read enable
   * - ``rpt_*``
     - 400 ps each way
     - ``rpt_ready`` reaches the FIFO pop inside the block without a register
   * - ``ring_*``
     - 4.5 ns each way on ``ring_clk``
     -
   * - ``scan_*``
     - 40% of 5 ns
     - shift mode only

Budgets count from the mean clock arrival at the block's registers. The top
level's clock tree must present the block's clock pins with that arrival.
