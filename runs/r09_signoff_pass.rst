R09 Vt stage and the first SIGNOFF PASS
=======================================

R09 is R08 with the Vt stage added, run as ``make signoff`` in R08's clean
checkout after pulling commit ``73148b6``. Every stage up to the repair on
the routed database was found up to date by the content of its inputs, so
only the Vt stage, the final stage, the sign-off run and the project's own
checks ran again. RTL of commit ``59b3c13``, 8 threads.

The Vt stage found five endpoints under its 5 ps target, all of them
ingress capture registers, and swapped one hold buffer on each path to
SLVT::

    start: setup -7.0 ps at SS, hold 2.0 ps at FF, hold floor 2.0 ps
    endpoints under the target: 5
    end: 5 cells swapped, setup 5.2 ps at SS, hold 2.0 ps at FF

Sign-off then passed every check::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second run on the same build, ``signoff run signoff/sfa.toml -j 8
--record``, wrote these figures to ``runs/signoff.csv`` and also ended
``SIGNOFF PASS`` (its record check is not applicable when it records).
The project's own checks passed as well: the floorplan check on the stitched
database, the Vt shares, the scan shift through all 16 chains of the final
netlist (1,560 shifts, 16,640 bits), the four-state reset simulation at 4 and
7 cycles of reset, and the hand-off views (``7 passed, 0 failed``).

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R09
   * - setup WNS at SS, func (ps)
     - -8.1
     - +4.2
   * - setup WNS at SS, shift (ps)
     - +371.1
     - +371.1
   * - hold WNS at FF, both modes (ps)
     - +2.0
     - +2.0
   * - hold WNS at SS, both modes (ps)
     - +22.1
     - +22.1
   * - TNS (ps)
     - -9.3
     - 0
   * - port register offset at SS (ps)
     - 22.0
     - 22.0
   * - Vt shares (RVT, LVT, SLVT)
     - 86.0%, 3.4%, 10.7%
     - 86.0%, 3.4%, 10.7%
   * - TT leakage (mW)
     - 0.83
     - 0.83

This is the first fully closed database. Its Vt shares and TT leakage are
those of the table: 44,992 RVT, 1,768 LVT and 5,585 SLVT cells of 52,345
with a logic function, and 0.83 mW at TT. The other sign-off figures are
52,382 placed cells, 7,630 um2 of cell area, 55.5% utilization, 59.1 mW on
the workload, IR drop 1.32% (9.2 mV, an estimate with the macros at their
assumed power), core_clk insertion 429.8 ps and skew 62.8 ps at SS, clock
pin slew 54.3 ps at TT, 0 DRC violations and 0 router markers.

Not checked in this run: the stages before the Vt stage were not rebuilt
here but taken from R08, whose clean checkout built them from the same
inputs. No leakage recovery has been run yet, so the final database and the
first closed one are the same.
