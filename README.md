# Flatworm-SFA

Flatworm-SFA is the beamspace acquisition engine of a LEO flat-panel terminal
ASIC. It takes one snapshot of a 16 x 16 element panel per beacon symbol, forms
the 1,024 beams of a 32 x 32 grid with a row FFT and a column FFT, keeps the
last 31 samples of every beam in four SRAM banks, and correlates each beam's
32-symbol window against the start-of-frame pattern. Beams whose metric reaches
the threshold are reported on a 64-bit stream. The block is written in
SystemVerilog and hardened flat on ASAP7 with OpenROAD-flow-scripts and our
own Tcl stages, in two speed grades of one RTL, netlist, outline, macro
placement and pin list: `sfa` at 1.125 GHz and `sfa_1g25` at 1.25 GHz.

![Layout by unit](doc/layout_units.png)

The picture is `sfa`'s final database of release 1.4 by unit, with the
macros outlined and named (`make unit-image ECO=eco1`, drawn the same from
R21's and R22's builds).
`doc/layout_units_1g25.png` is the grade's, and `doc/layout_eco1_sfa.png`
and `doc/layout_eco1_1g25.png` mark the cells that ECO 1's stages
added or resized in each grade (`make eco-image ECO=eco1`, with
`GRADE=sfa_1g25` for the grade). `doc/layout_routed.png` is the routed GDS of
release 1.0 (R10).

## Releases

| release | content | state |
|---|---|---|
| 1.0 | `sfa`, 889 ps | signed off for release (R11, commit `cd3f0d2`); rebuilt byte for byte and signed off again at `5723d2d` (R13) and `3a9863f` (R15) |
| 1.1 | 1.0 and the grade `sfa_1g25`, 800 ps, in 1.0's outline and pins | signed off for release at commit `3a9863f` (R15) |
| 1.2 | ECO 1 on 1.1's layouts of both grades: `snap_ready` met from the mean clock arrival, at least 6 ps of hold at FF, the scan enable timed at 200 MHz | signed off for release at commit `72cc502` (R19) |
| 1.3 | the power-up fix (design review SR-3): each clock domain takes no copy from the other while the other's reset pin is low; both grades laid out anew in 1.0's outline and pins, with ECO 1's stages | signed off for release at commit `2944ea3` (R20); a ring pin released within one core cycle after its fourth sampling edge still lets the core take undefined settings, mended in 1.4 |
| 1.4 | the reset crossings mended (design review SR-3): the core also waits for the ring domain's own reset to end, and the ring for the core's counter-open flag, so the pins may be released at any phase; both grades laid out anew (R21) | **signed off for release** at commit `4958000` (R22): one `make signoff` run from a clean checkout in each grade gave `SIGNOFF PASS sfa_eco1: 31 passed` and `SIGNOFF PASS sfa_1g25_eco1: 31 passed` with `--release`, and the own checks passed |

Release 1.4's RTL changed at `ab1d546`, so run R21 laid out both grades
anew from a clean checkout of `f92d3c3` and wrote their figures to
`runs/signoff.csv` with `--record`. Sign-off's `rtl` check failed those
runs on the names of three stage-1 delay lines, which the sign-off
configurations list under `[[retimed]]` from `8a3ad59`. Run R22 then built
both grades again, each in a fresh clone of `4958000` with no build folder,
at 8 threads, side by side on one machine, with one `make signoff ECO=eco1
NUM_CORES=8` each (`GRADE=sfa_1g25` added for the grade). Both gave
`SIGNOFF PASS` with `--release` (faults 7 of 7, record 16 of 16), the own
checks passed 8 of 8 in each, and every final database equals R21's byte
for byte (`runs/r22_release_1_4.rst`).

Later commits change no stage input. They change the grade's pictures, a
comment in the picture target, documents and records, and `.ci/run`
passed on a clean clone of `7f530d7` (7 passed, 0 failed).

Releases 1.0 to 1.2 carry the RTL before the power-up fix, which needs the
core reset released at least 5 ring cycles after the ring reset at
power-up, and release 1.3 needs the ring pin released outside the core
cycle that follows its fourth sampling edge. Their run records give their
figures (R11 to R20), and `make check-frozen ECO=eco1` at `72cc502`
compares a rebuild with release 1.1's databases.

## Targets

Timing figures are sign-off's, on extracted parasitics with 5% OCV, and
paths that touch the SRAM macros are estimates because the macros have a
typical view only. They come from the ECO databases of run R21, the
product of release 1.4 (`runs/r21_release_1_4.rst`), which R22 rebuilt
byte for byte and signed off from a clean checkout. `runs/signoff.csv`
holds the recorded figures.

| target | specification | `sfa` (R21, R22) | `sfa_1g25` (R21, R22) | status |
|---|---|---|---|---|
| throughput | one snapshot per 1,024 cycles | 1,024 cycles (`FIGURE snapshot_cycles`) | the same RTL and bench | met |
| bit-exact with the model | every beam, every report | the bench's 16 runs pass on the RTL, and on the synthesized and final netlists from random starts (sign-off's `gatesim`) | the same, on the grade's netlists | met |
| setup at SS | met with 5% OCV, 27 ps uncertainty | +5.0 ps at 889 ps, shift mode +343.7 ps, TNS 0 | +5.0 ps at 800 ps, shift mode +265.1 ps, TNS 0 | met |
| setup at FF | met | +157.9 ps | +134.8 ps | met |
| hold at SS and FF | met with 8 ps uncertainty | +23.7 ps at SS, +7.5 ps at FF, both modes | +24.3 ps at SS, +7.8 ps at FF, both modes | met |
| port registers | within 5% of the period of the mean arrival | 21.0 ps at SS (limit 44.45) | 20.0 ps at SS (limit 40.0) | met |
| `snap_ready` | 578 / 520 ps outside, from the mean arrival | +26.8 ps at SS | +15.9 ps at SS | met |
| clock pin slew at TT | at most 60 ps (sign-off) | 56.1 ps | 40.7 ps | met |
| placed cells | about 50,000 | 51,654 (51,563 synthesized), `N_HYP` = 1 | 51,596 (51,525 synthesized), `N_HYP` = 1 | met |
| utilization at start | 54% | 53.99% at floorplan, in release 1.0's outline | 53.99% at floorplan (same netlist and outline) | met |
| outline | 2:1, from 54% at RTL freeze | core 270.54 x 135.27 um, die 272.70 x 137.43 um, with release 1.0's pins and macros (`make check-pins`) | equal to `sfa`'s | fixed |
| SLVT share, final | at most 28% of cells | 0.6% | 2.4% | met |
| RVT share, final | at least 35% of cells | 96.1% | 93.7% | met |
| Vt shares, first closed database (`5_4_vt`) | recorded | 86.0% RVT, 3.5% LVT, 10.5% SLVT of 51,526 | 85.4% RVT, 4.1% LVT, 10.5% SLVT of 51,488 | recorded |
| leakage at TT, first closed database | recorded | 0.8287 mW (macros 0.7734) | 0.8291 mW (macros 0.7734) | recorded |
| Vt shares, final database | recorded | 96.1% RVT, 3.4% LVT, 0.6% SLVT of 51,617 | 93.7% RVT, 3.9% LVT, 2.4% SLVT of 51,559 | recorded |
| leakage at TT, final database | recorded | 0.7835 mW (macros 0.7734, RVT 0.0060, LVT 0.0016, SLVT 0.0025) | 0.7928 mW (macros 0.7734, RVT 0.0060, LVT 0.0019, SLVT 0.0115) | recorded |
| power on the workload, TT | recorded | 58.4 mW | 65.8 mW | recorded |
| static IR drop | within 3% per rail | 1.34% (9.4 mV); an estimate, macros at 2.5 and 1.0 mW | 1.50% (10.5 mV); an estimate, macros at 2.8125 and 1.125 mW | met |
| routing | no overflow, no marker | overflow 0, 0 markers, 0 DRC violations | the same | met |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| mutants | 85% of 30 and 70% of 20 on control | 30 of 30 and 20 of 20 on control in R22, where sign-off proved the ingress mutant equivalent (R21 left it undecided, 19 of 20) | 30 of 30 and 19 of 20 on control in R21 and R22; the survivor is the ingress mutant that `make check-formal` proves equivalent | met |
| sign-off | `SIGNOFF PASS` from one `make signoff` run | `SIGNOFF PASS sfa_eco1: 31 passed` with `--release` at `4958000` (R22, faults 7 of 7, record 16 of 16); own checks 8 of 8 besides sign-off | `SIGNOFF PASS sfa_1g25_eco1: 31 passed` with `--release` at `4958000` (R22, faults 7 of 7, record 16 of 16); own checks 8 of 8 besides sign-off | met |

## ECO 1 stages

Release 1.1 handed three things to the top level: its timer read each
output delay from the reference register's late clock arrival, about 30 ps
after the mean register arrival from which the budgets count, hold at FF
was 2.8 and 2.1 ps, and the scan enable's switching was timed nowhere.
ECO 1 (release 1.2) settled them as a script on the routed database
(`eco/`, floorplan notes, ECO 1). Its constraints count every output from
the mean, its shift mode leaves `scan_en` free at 200 MHz with a crossing
bound between registers, `snap_ready`'s port buffer becomes a BUFx4f in
SLVT, and hold is repaired to 10 ps in the flow. From release 1.3 on, the
same stages run on the base layout that the flow builds from the current
RTL: `make backend ECO=eco1` builds the base design in `build/sfa` and
then the ECO in `build/sfa_eco1`, and sign-off's `frozen` check compares
the two. The figures below are sign-off's, except the enable's paths and
`snap_ready`'s reading from the mean (`make enable-report` and `make
output-report`, one corner a session) and the Vt shares (`make vt-share`).

| figure (R21) | `sfa` base | `sfa` with ECO 1 | `sfa_1g25` base | `sfa_1g25` with ECO 1 |
|---|---|---|---|---|
| `snap_ready` setup at SS from the mean, flow's reading, before and after | -23.7 and +26.7 ps | | -7.4 and +15.9 ps | |
| `snap_ready` setup at SS from the mean, sign-off | | +26.8 ps | | +15.9 ps |
| hold at FF, flow's reading | +5.0 ps | +7.5 ps | +7.2 ps | +7.8 ps |
| hold at SS and FF, sign-off | | +23.7 and +7.5 ps | | +24.3 and +7.8 ps |
| `scan_en` into `core_clk`, worst setup at SS and hold at FF | | +2,072.9 and +17.6 ps | | +1,811.1 and +23.1 ps |
| `scan_en` into `ring_clk`, worst setup at SS and hold at FF | | +1,834.5 and +150.2 ps | | +1,935.5 and +153.4 ps |
| cells added, resized, moved; nets rerouted (sign-off's `frozen`) | | 91, 2, 0; 212 | | 71, 2, 0; 177 |
| nets rerouted whose pins did not change (rerouted less those the ECO routes) | | 27, and the report counts 11 clock nets among all rerouted | | 32, and the report counts 15 clock nets |
| Vt shares (`make vt-share`) | | 96.1% RVT, 3.4% LVT, 0.6% SLVT of 51,617 | | 93.7% RVT, 3.9% LVT, 2.4% SLVT of 51,559 |

The ECO stages' figures of release 1.2 are in the records of R16, R17 and
R19, and those of release 1.3 in R20's.

## Status

Both grades of release 1.4 are **signed off for release**: one `make
signoff` run from a clean checkout of `4958000` in each grade gave
`SIGNOFF PASS` with `--release` and passed the own checks
(`runs/r22_release_1_4.rst`). The reset crossings are mended in the RTL: each domain
takes no copy from the other while the other's reset pin reads low, the
core also waits for a copy of the ring's last reset flop, and the ring for
the core's counter-open flag (interface specification, Resets; design
review SR-3). The pins may therefore be released in either order and at
any phase. The four-state reset simulation releases the ring pin at eight
points within one core cycle after its fourth sampling edge as well. Five
of those runs fail on release 1.3's final netlists and all twelve pass on
R21's and R22's. A counter read returns a value that was current at some
time in the 100 ns before its header flit arrived (interface specification,
Registers).

Open:

* At `N_HYP` = 3 and 5 the correlator is correct but not pipelined for
  889 ps; both grades are built with `N_HYP` = 1 (integration notes, Known
  limits).
* Sign-off's `rtl` check could not pair words 8 to 14 of three stage-1
  delay lines, which synthesis names as one flattened register per line,
  and failed R21's `--record` runs on 150 registers. The sign-off
  configurations list those lines under `[[retimed]]` from `8a3ad59`, and
  the check then proves every register of both builds equal to the RTL
  (R21 again, and R22). R20's netlist had the same names and passed
  without the entry.
* ECO 1's route moves wires of nets whose pins did not change: 27 in
  `sfa` and 32 in the grade in R21, the `core_clk` root and parts of
  the `ring_clk` tree among them. Three attempts did not close it (R16's
  record). It stands in `signoff/pending` under the project's own key
  `rerouted-report`, with its figure and cause. Sign-off judges only rows
  keyed by its own checks.
* Hold at FF is 7.5 ps in `sfa` and 7.8 ps in the grade, over the 6 ps
  goal and under the 10 ps that the flow aims for, because the ECO's new
  wires move the paths that the repair left at 10.0 ps.
* One control mutant (the ingress survivor) was left undecided by sign-off
  in R21's runs of both grades and in R22's run of the grade, and proved
  equivalent in R22's run of `sfa`. `make check-formal` proves it
  equivalent, and the bars (70% on control) are met.
* The 520 ps ingress budget of the grade rests on the channelizer's path
  also taking 65% of the faster period, which the top level must confirm.
* The leakage stage's report prints "scan_en 1 at 889 ps" for the shift
  line in both grades; for the grade that timing is at 800 ps.
* The formal proof of the ingress starts its registers at the reset state,
  so states before the first reset are covered only by the four-state
  simulation.
* The four-state simulation does not sweep the core pin's release phase,
  and with no traffic it cannot see a counter copy taken on a core reset's
  toggle. The counter direction rests on R21's scratch two-state runs
  (run record) and the reasoning in the interface specification.
* A flat top-level run may read hold inside the block a few ps worse than
  the block alone (integration notes).
* `make check-frozen ECO=eco1` passes only at `72cc502` and earlier, since
  the fix changed the netlist, and is no longer part of `make signoff`.

Deviations: the power grid has sparse M7 straps, which the floorplan notes
explain, although the specification keeps M7 for signals.

## Hand-off views

`make views` builds every view from the final database into
`build/sfa/views` (`build/sfa_1g25/views` with `GRADE=sfa_1g25`, and the
ECO's with `ECO=eco1` into `build/sfa_1g25_eco1/views`), and
`make check-views` reads them back. None of them is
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
`signoff run signoff/sfa.toml --only lock,design,bench,coverage,mutants`,
runs the formal proof of the ingress survivor, and takes both grades through
synthesis and global placement with the early sign-off check, the
floorplan check and the pin check. Every flow target takes
`GRADE=sfa_1g25` for the 1.25 GHz grade, which builds into `build/sfa_1g25`
and `build/flow_1g25`. `make flow` runs the physical flow through detailed
placement, `make backend` continues through the clock tree, routing, the
repair, the Vt stage and the leakage recovery on the routed database to the GDS, `make views` writes the hand-off
views, and `make signoff` rebuilds everything and runs the sign-off tool
with `--release` and the project's own checks, `make signoff
GRADE=sfa_1g25` those of the grade. After a change that moves the
figures, `SIGNOFF_MODE=--record` makes that sign-off run write them to
`runs/signoff.csv` instead, and a `--release` run follows once the file is
committed. `make report` and `make image` give a stage's timing and
picture. `ECO=eco1` on any of these targets works on ECO 1 instead, in
`build/sfa_eco1` or `build/sfa_1g25_eco1`: `make backend ECO=eco1` builds
the base design first and then the ECO, `make signoff GRADE=sfa_1g25
ECO=eco1` adds `signoff/sfa_1g25_eco1.toml` and the own checks, and `make
enable-report`, `output-report`, `rerouted-report` and `eco-image` report
on the ECO's database. `make check-frozen ECO=eco1` compares the base
database with release 1.1's checksum (`eco/frozen.md5`). It passes only on
the RTL of release 1.2 and earlier, so it is run at `72cc502` and is no
longer part of `make signoff`. Sign-off's `faults` check plants one deliberate fault of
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
| SBY | formal proof of the ingress survivor |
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
