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

The physical figures come from run R09 in `runs/`: the RTL of commit
`59b3c13` (frozen) through the flow of commit `73148b6`, built by
`make signoff` in a clean checkout, and the sign-off run that it made
(`runs/signoff.csv` holds the recorded figures). Timing figures are
sign-off's, on extracted parasitics with 5% OCV, and paths that touch the
SRAM macros are estimates because the macros have a typical view only.

| target | specification | measured (R09) | status |
|---|---|---|---|
| throughput | one snapshot per 1,024 cycles | 1,024 cycles (`FIGURE snapshot_cycles`, workload run) | met |
| bit-exact with the model | every beam, every report | 12 bench runs pass on the RTL and on the routed netlist | met |
| setup at SS, 889 ps | met with 5% OCV, 27 ps uncertainty | +4.2 ps in func mode, +371.1 ps in shift mode, TNS 0 | met |
| hold at SS and FF | met with 8 ps uncertainty | +2.0 ps at FF, +22.1 ps at SS, both modes | met |
| port registers | within 5% of the period of the mean clock arrival | 22.0 ps from the mean at SS (limit 44.45 ps) | met |
| placed cells | about 50,000 | 52,382 without taps and fill, `N_HYP` = 1 | met |
| utilization at start | 54% | 54.02% at floorplan | met |
| outline | 2:1, from 54% at RTL freeze | core 270.54 x 135.27 um, die 272.70 x 137.43 um | fixed |
| SLVT share | at most 28% of cells | 10.7% | met |
| RVT share | at least 35% of cells | 86.0% | met |
| leakage, TT | recorded | 0.83 mW | recorded |
| static IR drop | within 3% per rail | 1.32% (9.2 mV), fed at the M9 supply pins, 59.1 mW on the workload; an estimate, with the macros at their assumed power | met |
| routing | no overflow, no marker | overflow 0, 0 router markers, 0 DRC violations | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | every mutant caught | no survivor in the recorded draw | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS sfa: 29 passed` | met |

## Status

The block is **signed off** in run R09: `signoff run signoff/sfa.toml`
gave `SIGNOFF PASS` on the routed database, in both modes at SS, TT and FF,
and the project's own checks passed (floorplan, Vt shares, scan shift
through all 16 chains of the final netlist, four-state reset simulation,
hand-off views). `signoff/pending` is empty. The stages up to the repair on
the routed database were built for R08 by `make signoff` from a clean
checkout of commit `f8fffc2`; R09 ran `make signoff` again in that checkout
after the Vt stage was added, and the earlier stages were up to date by the
content of their inputs.

The RTL is frozen at commit `59b3c13`; a later RTL change needs a reason
from a report, a review or a failing test. The outline that 54% utilization
gives at RTL freeze is a core of 270.54 x 135.27 um (36,596 um2) inside a
die of 272.70 x 137.43 um (37,477 um2). The cells after the scan swap, the
tap cells and the macros take 19,768.6 um2, which divided by 0.54 and laid
out at 2:1 on whole rows gives that core (specification, Floorplan).

R09's database is the first fully closed one. Its Vt shares are 86.0% RVT,
3.4% LVT and 10.7% SLVT, with 0.83 mW of leakage at TT. These are already
inside the specification's limits.

Open:

* Leakage recovery (swapping cells toward RVT by slack after closure) has
  not been run, so the final database is the first closed one.
* At `N_HYP` = 3 and 5 the correlator is correct but not pipelined for
  889 ps; the block is built with `N_HYP` = 1.
* Setup at SS has 4.2 ps of slack, on the ingress capture paths, whose hold
  buffers take about 170 ps of the 311 ps that the ingress budget leaves
  inside the block.

Deviations: at power-up the core reset must be released at least 5 ring
cycles after the ring reset (design review SR-3), and the power grid has
sparse M7 straps, which the floorplan notes explain, although the
specification keeps M7 for signals.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed test cases against the reference model, runs
`signoff run signoff/sfa.toml --only lock,design,bench,coverage,mutants`, and takes the
design through synthesis and global placement with the early sign-off check
and the floorplan check. `make flow` runs the physical flow through detailed
placement, `make backend` continues through the clock tree, routing, the
repair and the Vt stage on the routed database to the GDS, `make views` writes the hand-off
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
