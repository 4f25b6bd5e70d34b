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

The picture is `sfa`'s final database of release 1.3 (R20) by unit, with the
macros outlined and named (`make unit-image ECO=eco1`).
`doc/layout_units_1g25.png` is the grade's, and `doc/layout_eco1_sfa.png`
and `doc/layout_eco1_1g25.png` mark the cells that ECO 1's stages added or
resized in each grade (`make eco-image ECO=eco1`, with `GRADE=sfa_1g25` for
the grade). `doc/layout_routed.png` is the routed GDS of release 1.0 (R10).

## Releases

| release | content | state |
|---|---|---|
| 1.0 | `sfa`, 889 ps | signed off for release (R11, commit `cd3f0d2`); rebuilt byte for byte and signed off again at `5723d2d` (R13) and `3a9863f` (R15) |
| 1.1 | 1.0 and the grade `sfa_1g25`, 800 ps, in 1.0's outline and pins | signed off for release at commit `3a9863f` (R15) |
| 1.2 | ECO 1 on 1.1's layouts of both grades: `snap_ready` met from the mean clock arrival, at least 6 ps of hold at FF, the scan enable timed at 200 MHz | signed off for release at commit `72cc502` (R19) |
| 1.3 | the power-up fix (design review SR-3): each clock domain takes no copy from the other while the other's reset pin is low, so the reset pins may be released in either order; both grades laid out anew in 1.0's outline and pins, with ECO 1's stages | **signed off for release at commit `2944ea3`** (R20: both grades, `SIGNOFF PASS sfa_eco1` and `SIGNOFF PASS sfa_1g25_eco1` with `--release`) |

Release 1.3 is commit `2944ea3`. Its RTL changed at `68e2771`, so run R20
laid out both grades anew in fresh clones with no build folder, at 8
threads each, side by side on one machine: the flow through the leakage
stage, then ECO 1's stages on that database, the views, sign-off and the
own checks (`make signoff ECO=eco1`, with `GRADE=sfa_1g25` for the grade).
Two faults of the flow stopped the first builds, and the Vt stage now
mends both (`2f6f469`, `d0484a3`). The grade's leakage stage stopped on
one slew miss that the routed repair had left, and `sfa` failed sign-off's
clock pin slew at TT (62.9 ps against 60) behind one clock gate clone.
Each build then went on from the stage whose inputs had changed, and a
`--record` run wrote its figures to `runs/signoff.csv`.
`signoff run signoff/sfa_1g25_eco1.toml --release` at `1f6aeea` and
`signoff run signoff/sfa_eco1.toml --release` at `2944ea3` then gave
`SIGNOFF PASS` on the two builds, and the own checks passed. Commits
after `d0484a3` change no input of a stage, and the grade's Vt stage, run
again at `d0484a3`, gave the same swap list and left every database as it
was. Later commits change only records and documents. Release 1.3 has not
yet been rebuilt in one run from a clean checkout of `2944ea3`, as
releases 1.1 and 1.2 were.

Releases 1.0 to 1.2 carry the RTL before the power-up fix, which needs the
core reset released at least 5 ring cycles after the ring reset at
power-up. Their run records give their figures (R11 to R19), and
`make check-frozen ECO=eco1` at `72cc502` compares a rebuild with release
1.1's databases.

## Targets

Timing figures are sign-off's, on extracted parasitics with 5% OCV, and
paths that touch the SRAM macros are estimates because the macros have a
typical view only. They come from the ECO databases of run R20, the
product of release 1.3 (`runs/r20_release_1_3.rst`). `runs/signoff.csv`
holds the recorded figures.

| target | specification | `sfa` (R20) | `sfa_1g25` (R20) | status |
|---|---|---|---|---|
| throughput | one snapshot per 1,024 cycles | 1,024 cycles (`FIGURE snapshot_cycles`) | the same RTL and bench | met |
| bit-exact with the model | every beam, every report | the bench's 16 runs pass on the RTL, and on the synthesized and final netlists from random starts (sign-off's `gatesim`) | the same, on the grade's netlists | met |
| setup at SS | met with 5% OCV, 27 ps uncertainty | +5.0 ps at 889 ps, shift mode +347.4 ps, TNS 0 | +5.0 ps at 800 ps, shift mode +263.3 ps, TNS 0 | met |
| setup at FF | met | +154.8 ps | +135.6 ps | met |
| hold at SS and FF | met with 8 ps uncertainty | +29.7 ps at SS, +9.2 ps at FF, both modes | +10.5 ps at SS, +9.3 ps at FF, both modes | met |
| port registers | within 5% of the period of the mean arrival | 14.3 ps at SS (limit 44.45) | 30.7 ps at SS (limit 40.0) | met |
| `snap_ready` | 578 / 520 ps outside, from the mean arrival | +25.7 ps at SS | +25.5 ps at SS (`make output-report`) | met |
| clock pin slew at TT | at most 60 ps (sign-off) | 56.9 ps | 42.6 ps | met |
| placed cells | about 50,000 | 51,989 (51,907 synthesized), `N_HYP` = 1 | 52,307 (52,217 synthesized), `N_HYP` = 1 | met |
| utilization at start | 54% | 53.99% at floorplan, in release 1.0's outline | 53.99% at floorplan (same netlist and outline) | met |
| outline | 2:1, from 54% at RTL freeze | core 270.54 x 135.27 um, die 272.70 x 137.43 um, with release 1.0's pins and macros (`make check-pins`) | equal to `sfa`'s | fixed |
| SLVT share, final | at most 28% of cells | 0.5% | 1.9% | met |
| RVT share, final | at least 35% of cells | 96.5% | 93.7% | met |
| Vt shares, first closed database (`5_4_vt`) | recorded | 85.7% RVT, 3.4% LVT, 10.9% SLVT of 51,870 | 85.5% RVT, 3.8% LVT, 10.7% SLVT of 52,180 | recorded |
| leakage at TT, first closed database | recorded | 0.8310 mW (macros 0.7734) | 0.8307 mW (macros 0.7734) | recorded |
| Vt shares, final database | recorded | 96.5% RVT, 3.0% LVT, 0.5% SLVT of 51,952 | 93.7% RVT, 4.4% LVT, 1.9% SLVT of 52,270 | recorded |
| leakage at TT, final database | recorded | 0.7832 mW (macros 0.7734, RVT 0.0060, LVT 0.0014, SLVT 0.0023) | 0.7904 mW (macros 0.7734, RVT 0.0060, LVT 0.0021, SLVT 0.0089) | recorded |
| power on the workload, TT | recorded | 58.4 mW | 65.9 mW | recorded |
| static IR drop | within 3% per rail | 1.27% (8.9 mV); an estimate, macros at 2.5 and 1.0 mW | 1.42% (9.9 mV); an estimate, macros at 2.8125 and 1.125 mW | met |
| routing | no overflow, no marker | overflow 0, 0 markers, 0 DRC violations | the same | met |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| mutants | every mutant caught | 30 of 30 and 20 of 20 on control, one more proved equivalent by the check | the same | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS sfa_eco1: 31 passed` with `--release` (faults 7 of 7, record 16 of 16), 9 of 9 own checks | `SIGNOFF PASS sfa_1g25_eco1: 31 passed` with `--release` (faults 7 of 7, record 16 of 16), 9 of 9 own checks | met |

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

| figure (R20) | `sfa` base | `sfa` with ECO 1 | `sfa_1g25` base | `sfa_1g25` with ECO 1 |
|---|---|---|---|---|
| `snap_ready` setup at SS from the mean, flow's reading, before and after | -8.5 and +16.4 ps | | -8.3 and +15.5 ps | |
| `snap_ready` setup at SS from the mean, sign-off | | +25.7 ps | | +25.5 ps |
| hold at FF, flow's reading | +4.8 ps | +9.2 ps | +4.2 ps | +9.3 ps |
| hold at SS and FF, sign-off | | +29.7 and +9.2 ps | | +10.5 and +9.3 ps |
| `scan_en` into `core_clk`, worst setup at SS and hold at FF | | +2,128.5 and +42.2 ps | | +1,851.8 and +59.0 ps |
| `scan_en` into `ring_clk`, worst setup at SS and hold at FF | | +1,927.1 and +113.8 ps | | +1,962.2 and +108.6 ps |
| cells added, resized, moved; nets rerouted (sign-off's `frozen`) | | 82, 2, 0; 211 | | 90, 2, 0; 213 |
| nets rerouted whose pins did not change (rerouted less those the ECO routes) | | 43, of which 20 clock nets | | 29, of which 16 clock nets |
| Vt shares (`make vt-share`) | | 96.5% RVT, 3.0% LVT, 0.5% SLVT of 51,952 | | 93.7% RVT, 4.4% LVT, 1.9% SLVT of 52,270 |

The ECO stages' figures of release 1.2 are in the records of R16, R17 and
R19.

## Status

Both grades of release 1.3 are **signed off for release**
(`runs/r20_release_1_3.rst`). The power-up fix is in the RTL: each clock
domain samples the other domain's reset pin and takes no settings or
counter copy from it while that pin reads low, and the first counter copy
after a reset always carries a freshly loaded bus. The resets may
therefore be applied in any order at power-up, and the interface
specification, the integration notes and design review SR-3 say so. The
four-state reset simulation now releases the pins in both orders at their
minimum lengths and reads the four counters across power-up. It fails on
a synthesis of the RTL before the fix and passed on both grades' final
netlists in R20.

Open:

* At `N_HYP` = 3 and 5 the correlator is correct but not pipelined for
  889 ps; both grades are built with `N_HYP` = 1 (integration notes, Known
  limits).
* ECO 1's route moves wires of nets whose pins did not change: 43 in
  `sfa` and 29 in the grade in R20, 20 and 16 of them clock nets (the
  `core_clk` root and parts of the `ring_clk` tree). Three attempts did
  not close it (R16's record). It stands in `signoff/pending` under the
  project's own key `rerouted-report`, with its figure and cause. Sign-off
  judges only rows keyed by its own checks. In the grade, `make
  rerouted-report` reads -45.5 ps of setup at SS through one of those
  nets (`_12175_`), which sign-off's slack check (+5.0 ps at SS, on its
  own extraction and with the constraints read after the parasitics) does
  not show; the report reads the constraints before the parasitics, and
  the difference was not traced further.
* Hold at FF is 9.2 ps in `sfa` and 9.3 ps in the grade, over the 6 ps
  goal and under the 10 ps that the flow aims for, because the ECO's new
  wires move the paths that the repair left at 10.0 ps.
* The 520 ps ingress budget of the grade rests on the channelizer's path
  also taking 65% of the faster period, which the top level must confirm.
* The leakage stage's report prints "scan_en 1 at 889 ps" for the shift
  line in both grades; for the grade that timing is at 800 ps.
* The formal proof of the ingress starts its registers at the reset state,
  so states before the first reset are covered only by the four-state
  simulation.
* A flat top-level run may read hold inside the block a few ps worse than
  the block alone (integration notes).
* A rebuild of release 1.3 in one run from a clean checkout of `2944ea3`
  (about 2 h 45 min a grade, one grade at a time) is still to be run; R20
  continued each build from the stage that its flow fix changed.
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
