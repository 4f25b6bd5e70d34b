# Flatworm-SFA

Flatworm-SFA is the beamspace acquisition engine of a LEO flat-panel terminal
ASIC. It takes one snapshot of a 16 x 16 element panel per beacon symbol, forms
the 1,024 beams of a 32 x 32 grid with a row FFT and a column FFT, keeps the
last 31 samples of every beam in four SRAM banks, and correlates each beam's
32-symbol window against the start-of-frame pattern. Beams whose metric reaches
the threshold are reported on a 64-bit stream. The block is written in
SystemVerilog and hardened flat on ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and our own Tcl stages.

![Routed layout](doc/layout_routed.png)

## Targets

The physical figures come from run R10 in `runs/`: the RTL of commit
`59b3c13` (frozen) through the flow of commit `9692515`, the routed
database with the surplus hold buffers removed and leakage recovered, and
its sign-off run (`runs/signoff.csv` holds the recorded figures). Run R11,
`make signoff` from a clean checkout and an empty build folder, rebuilt the
same database byte for byte and signed it off for release.
Timing figures are sign-off's, on extracted parasitics with 5% OCV, and
paths that touch the SRAM macros are estimates because the macros have a
typical view only.

| target | specification | measured (R10) | status |
|---|---|---|---|
| throughput | one snapshot per 1,024 cycles | 1,024 cycles (`FIGURE snapshot_cycles`, workload run) | met |
| bit-exact with the model | every beam, every report | 12 bench runs pass on the RTL and on the routed netlist | met |
| setup at SS, 889 ps | met with 5% OCV, 27 ps uncertainty | +5.0 ps in func mode (R09: +4.2), +364.6 ps in shift mode, TNS 0 | met |
| hold at SS and FF | met with 8 ps uncertainty | +2.8 ps at FF, +20.4 ps at SS, both modes | met |
| port registers | within 5% of the period of the mean clock arrival | 22.5 ps from the mean at SS (limit 44.45 ps) | met |
| placed cells | about 50,000 | 52,139 without taps and fill, `N_HYP` = 1 | met |
| utilization at start | 54% | 54.02% at floorplan | met |
| outline | 2:1, from 54% at RTL freeze | core 270.54 x 135.27 um, die 272.70 x 137.43 um (37,477 um2) | fixed |
| SLVT share | at most 28% of cells | 0.4% (first closed database, R09: 10.7%) | met |
| RVT share | at least 35% of cells | 96.4% (R09: 86.0%) | met |
| Vt shares, first closed database | recorded | R09 (flow `73148b6`): 86.0% RVT, 3.4% LVT, 10.7% SLVT of 52,345 cells | recorded |
| leakage at TT, first closed database | recorded | R09: 0.8305 mW, of which macros 0.7734, RVT cells 0.0055, LVT 0.0022, SLVT 0.0494 | recorded |
| Vt shares, final database | recorded | R10 (flow `9692515`): 96.4% RVT, 3.2% LVT, 0.4% SLVT of 52,102 cells | recorded |
| leakage at TT, final database | recorded | R10: 0.7825 mW, of which macros 0.7734, RVT cells 0.0061, LVT 0.0015, SLVT 0.0016 | recorded |
| static IR drop | within 3% per rail | 1.32% (9.2 mV), fed at the M9 supply pins, 58.7 mW on the workload; an estimate, with the macros at their assumed power | met |
| routing | no overflow, no marker | overflow 0, 0 router markers, 0 DRC violations | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | every mutant caught | no survivor in the recorded draw | met |
| sign-off | `SIGNOFF PASS` | R11: `SIGNOFF PASS sfa: 30 passed` with `--release`, and 7 of 7 own checks | met |

## Status

The block is **signed off for release** with leakage recovered. Run R11
ran `make signoff` in a fresh clone with an empty build folder (2 h 8 min,
24.2 GB peak in one process): `signoff run signoff/sfa.toml --release`
gave `SIGNOFF PASS sfa: 30 passed`, in both modes at SS, TT and FF, with the
project's own faults planted and caught and the record check against
`runs/signoff.csv` passed, and the project's own checks passed (floorplan,
Vt shares, scan shift through all 16 chains, four-state reset simulation,
hand-off views with the delivered SDC read alone). `signoff/pending` is
empty. R11 started at commit `cd3f0d2` and took in `9692515` and `0bc7683`
on the way, each before the first step that reads what it changes
(`runs/r11_release.rst`).

The repair on the routed database now removes the hold buffers that the
routed wires do not need (244 of 1,488), which took the worst ingress
capture path from +5.2 to +33.7 ps of setup at SS on the flow's extraction,
with 12.1 ps of hold left at FF. The leakage stage then swapped 6,946 of
7,261 LVT and SLVT cells toward RVT and cut the standard cells' leakage at
TT from 57.1 to 9.1 uW. The total hardly moves, because the six macros' own
leakage (0.773 mW) is most of it. What refused a swap were setup paths at
the 5 ps floor, most of them in the correlator's metric and the FFTs'
twiddle and butterfly stages (`runs/r10_leakage_recovery.rst`).

The RTL is frozen at commit `59b3c13`; a later RTL change needs a reason
from a report, a review or a failing test. The outline that 54% utilization
gives at RTL freeze is a core of 270.54 x 135.27 um (36,596 um2) inside a
die of 272.70 x 137.43 um (37,477 um2). The cells after the scan swap, the
tap cells and the macros take 19,768.6 um2, which divided by 0.54 and laid
out at 2:1 on whole rows gives that core (specification, Floorplan).

Open:

* At `N_HYP` = 3 and 5 the correlator is correct but not pipelined for
  889 ps; the block is built with `N_HYP` = 1, so only the zero-frequency
  hypothesis is searched (integration notes, Known limits).

Deviations: at power-up the core reset must be released at least 5 ring
cycles after the ring reset (design review SR-3), and the power grid has
sparse M7 straps, which the floorplan notes explain, although the
specification keeps M7 for signals.

## Hand-off views

`make views` builds every view from the final database into
`build/sfa/views`, and `make check-views` reads them back. None of them is
committed, because the project keeps no netlists, GDS or SPEF in the
repository. The integration notes give their corners, sizes and use.

| view | file | built by |
|---|---|---|
| layout | `sfa.gds` | `make views` (from `make backend`) |
| abstract | `sfa.lef` | `make views` |
| timing model, SS | `sfa_slow.lib` | `make views`, in a session of its own |
| timing model, FF | `sfa_fast.lib` | `make views`, in a session of its own |
| netlist | `sfa.v` | `make views` |
| parasitics | `sfa.spef` | `make views` |
| constraints | `sfa.sdc` (self-contained) and `sfa_model.sdc` | `make views` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed test cases against the reference model, runs
`signoff run signoff/sfa.toml --only lock,design,bench,coverage,mutants`, and takes the
design through synthesis and global placement with the early sign-off check
and the floorplan check. `make flow` runs the physical flow through detailed
placement, `make backend` continues through the clock tree, routing, the
repair, the Vt stage and the leakage recovery on the routed database to the GDS, `make views` writes the hand-off
views, and `make signoff` rebuilds everything and runs the sign-off tool
and the project's own checks. `make report` and `make image` give a stage's
timing and picture. Sign-off's `faults` check plants one deliberate fault of
each of the project's own checks in a copy of the build and expects the check
to fail (`[[fault]]` in `signoff/sfa.toml`). The scan fault is planted only
with `--release`, because the clean scan run takes about three minutes.

The project needs these tools, all installed on the build machine:

| tool | use |
|---|---|
| `signoff` | the project's sign-off (only `SIGNOFF PASS` is signed off) |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis driver, floorplan, placement |
| OpenSTA (`sta`) | reading the delivered SDC back as the top level would |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | testbench |
| Icarus Verilog | four-state simulation |
| KLayout | layout pictures |
| Python 3.11 | reference model and case generator |

`build/` is a scratch folder and is never committed.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | function, arithmetic, units, floorplan and clocking |
| `doc/interface.rst` | ports, timing, ring protocol, registers, resets |
| `doc/floorplan.rst` | outline, bands, macros, pins and grid, with their derivation |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings and their fixes |
| `doc/integration.rst` | notes for the top-level owner |
| `runs/` | run table and records |
