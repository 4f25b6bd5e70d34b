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

The picture is `sfa`'s final database (R10) by unit, with the macros
outlined and named (`make unit-image`). `doc/layout_units_1g25.png` is the
grade's (R14), `doc/layout_routed.png` the routed GDS of R10, and
`doc/layout_eco1_sfa.png` and `doc/layout_eco1_1g25.png` ECO 1 of each
grade (R17 and R16, whose databases R19 rebuilt byte for byte) with
its new and resized cells marked (`make eco-image ECO=eco1`, with
`GRADE=sfa_1g25` for the grade).

## Releases

| release | content | state |
|---|---|---|
| 1.0 | `sfa`, 889 ps | signed off for release (R11, commit `cd3f0d2` and two later ones); rebuilt byte for byte and signed off again at `5723d2d` (R13) and at `3a9863f` (R15) |
| 1.1 | 1.0 and the grade `sfa_1g25`, 800 ps, in 1.0's outline and pins | **signed off for release at commit `3a9863f`** (R15: both grades from clean checkouts, `SIGNOFF PASS` with `--release`) |
| 1.2 | ECO 1 on 1.1's layouts of both grades: `snap_ready` met from the mean clock arrival, at least 6 ps of hold at FF, the scan enable timed at 200 MHz | **signed off for release at commit `72cc502`** (R19: both grades from clean checkouts, `SIGNOFF PASS sfa_eco1` and `SIGNOFF PASS sfa_1g25_eco1` with `--release`) |

Release 1.2 is commit `72cc502`. Run R19 built both grades' ECOs there
from fresh clones with no build folder, one after the other, and each gave
`SIGNOFF PASS` with `--release` and passed its own checks. Both frozen
final databases equal release 1.1's byte for byte, and both ECO databases
equal those of the development builds (R17 and R16). Later commits change
only records and documents.

Release 1.1 is commit `3a9863f`. Run R15 built both grades there from
fresh clones with no build folder, one after the other, and each gave
`SIGNOFF PASS` with `--release` and passed its own checks. Every database
of the grade equals R14's byte for byte, and `sfa`'s final database equals
R10's. Later commits change only records and documents. The RTL is frozen
at commit `59b3c13` for both grades; a later RTL change needs a reason from
a report, a review or a failing test.

## Targets

Timing figures are sign-off's, on extracted parasitics with 5% OCV, and
paths that touch the SRAM macros are estimates because the macros have a
typical view only. `sfa`'s figures come from run R10 (flow `9692515`),
which R11, R13 and R15 rebuilt byte for byte; the grade's come from run R14
(flow `d1fc3c1`), which R15 rebuilt byte for byte at the release commit.
`runs/signoff.csv` holds both grades' recorded figures.

| target | specification | `sfa` (R10) | `sfa_1g25` (R14) | status |
|---|---|---|---|---|
| throughput | one snapshot per 1,024 cycles | 1,024 cycles (`FIGURE snapshot_cycles`) | the same RTL and bench | met |
| bit-exact with the model | every beam, every report | 12 bench runs pass on the RTL and the routed netlist | the same, on the grade's netlist | met |
| setup at SS | met with 5% OCV, 27 ps uncertainty | +5.0 ps at 889 ps, shift mode +364.6 ps, TNS 0 | +5.0 ps at 800 ps, shift mode +292.2 ps, TNS 0 | met |
| setup at FF | met | +161.6 ps | +136.3 ps | met |
| hold at SS and FF | met with 8 ps uncertainty | +20.4 ps at SS, +2.8 ps at FF, both modes | +26.9 ps at SS, +2.1 ps at FF, both modes | met |
| port registers | within 5% of the period of the mean arrival | 22.5 ps at SS (limit 44.45) | 23.9 ps at SS (limit 40.0) | met |
| `snap_ready` | 578 / 520 ps outside | +24.1 ps | +11.5 ps | met |
| clock pin slew at TT | at most 60 ps (sign-off) | 55.1 ps | 40.9 ps | met |
| placed cells | about 50,000 | 52,139 without taps and fill, `N_HYP` = 1 | 52,063 | met |
| utilization at start | 54% | 54.02% at floorplan | 54.02% (same netlist and outline) | met |
| outline | 2:1, from 54% at RTL freeze | core 270.54 x 135.27 um, die 272.70 x 137.43 um | equal to `sfa`'s, with every pin and macro (`make check-pins`) | fixed |
| SLVT share, final | at most 28% of cells | 0.4% | 2.0% | met |
| RVT share, final | at least 35% of cells | 96.4% | 93.6% | met |
| Vt shares, first closed database | recorded | R09: 86.0% RVT, 3.4% LVT, 10.7% SLVT of 52,345 | R14 (`5_4_vt`): 85.4% RVT, 4.0% LVT, 10.6% SLVT of 52,026 | recorded |
| leakage at TT, first closed database | recorded | R09: 0.8305 mW (macros 0.7734, RVT 0.0055, LVT 0.0022, SLVT 0.0494) | 0.8302 mW (macros 0.7734, RVT 0.0056, LVT 0.0025, SLVT 0.0488) | recorded |
| Vt shares, final database | recorded | 96.4% RVT, 3.2% LVT, 0.4% SLVT of 52,102 | 93.6% RVT, 4.4% LVT, 2.0% SLVT of 52,026 | recorded |
| leakage at TT, final database | recorded | 0.7825 mW (macros 0.7734, RVT 0.0061, LVT 0.0015, SLVT 0.0016) | 0.7905 mW (macros 0.7734, RVT 0.0060, LVT 0.0021, SLVT 0.0089) | recorded |
| power on the workload, TT | recorded | 58.7 mW | 66.0 mW (first closed 66.4 mW) | recorded |
| static IR drop | within 3% per rail | 1.32% (9.2 mV); an estimate, macros at 2.5 and 1.0 mW | 1.47% (10.3 mV); an estimate, macros at 2.8125 and 1.125 mW | met |
| routing | no overflow, no marker | overflow 0, 0 markers, 0 DRC violations | the same | met |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| mutants | every mutant caught | R10, R11, R13, R15: 30 of 30, one proved equivalent by the check; a clean rebuild of `00c6537` drew survivor 102, which `make check-formal` proves invisible | R14, R15: 30 of 30, one proved equivalent by the check | met |
| sign-off | `SIGNOFF PASS` | R15 (`3a9863f`, clean checkout): `SIGNOFF PASS sfa: 30 passed` with `--release` (faults 6 of 6, record 16 of 16), 6 of 6 own checks | R15 (`3a9863f`, clean checkout): `SIGNOFF PASS sfa_1g25: 30 passed` with `--release` (faults 7 of 7, record 16 of 16), 7 of 7 own checks | met |
| clean build | `make signoff` from a clean checkout | R15: 1 h 59 min, 24.4 GB peak in one process | R15: 1 h 56 min, 24.1 GB peak in one process | recorded |

## Release 1.2 (ECO 1)

Release 1.1 handed three things to the top level. Its timer read each
output delay from the reference register's late clock arrival, about 30 ps
after the mean register arrival from which the budgets count, so counted
from the mean `snap_ready` missed by 6.5 ps in `sfa` (R10) and by 18.3 ps in
the grade (R14). Hold at FF was 2.8 and 2.1 ps, and the scan enable's
switching was timed nowhere. ECO 1 settles them on 1.1's final databases
(`eco/`, floorplan notes, ECO 1). Its constraints count every output from
the mean, its shift mode leaves `scan_en` free at 200 MHz with a crossing
bound between registers, `snap_ready`'s port buffer becomes a BUFx4f in
SLVT, and hold is repaired to 10 ps in the flow. The figures are
sign-off's, except the enable's paths (`make enable-report`, one corner a
session) and the Vt shares (`make vt-share`). The ECO databases of the release builds equal those of the
development builds byte for byte (`sfa`: R17 and R19; grade: R16, R18 and R19),
so each figure holds for both; the run records give them
(`runs/r16_eco1_1g25.rst`, `runs/r17_eco1_sfa.rst`,
`runs/r18_release_1_2_attempt.rst`, `runs/r19_release_1_2.rst`).

| figure | `sfa` 1.1 (R10) | `sfa` 1.2 (R17, R19) | `sfa_1g25` 1.1 (R14) | `sfa_1g25` 1.2 (R16, R18, R19) |
|---|---|---|---|---|
| `snap_ready` setup at SS, from the mean | -6.5 ps | +40.5 ps (sign-off's reading) | -18.3 ps | +24.5 ps (sign-off's reading) |
| `snap_ready` setup at SS, from the reference register | +24.1 ps (sign-off's reading) | +71.1 ps | +11.5 ps (sign-off's reading) | +54.2 ps |
| setup WNS at SS, func and shift | +5.0 and +364.6 ps | +5.0 and +364.9 ps | +5.0 and +292.2 ps | +5.0 and +291.8 ps |
| hold WNS at FF, func and shift | +2.8 and +2.8 ps | +8.7 and +8.7 ps | +2.1 and +2.1 ps | +10.0 and +10.0 ps |
| `scan_en` into `core_clk`, worst setup at SS and hold at FF | not timed | +2,044.5 and +20.3 ps | not timed | +1,821.1 and +50.5 ps |
| `scan_en` into `ring_clk`, worst setup at SS and hold at FF | not timed | +1,895.2 and +125.9 ps | not timed | +2,013.1 and +125.1 ps |
| cells added, resized, moved; nets rerouted | | 106, 2, 0; 252, of which 20 clock nets | | 120, 2, 0; 282, of which 23 clock nets |
| Vt shares | 96.4% RVT, 3.2% LVT, 0.4% SLVT of 52,102 | 96.4% RVT, 3.2% LVT, 0.4% SLVT of 52,208 | 93.6% RVT, 4.4% LVT, 2.0% SLVT of 52,026 | 93.6% RVT, 4.4% LVT, 2.0% SLVT of 52,146 |
| leakage at TT | 0.7825 mW (macros 0.7734) | 0.7825 mW (macros 0.7734) | 0.7905 mW (macros 0.7734) | 0.7905 mW (macros 0.7734) |
| power on the workload, TT | 58.7 mW | 58.7 mW | 66.0 mW | 66.0 mW |
| static IR drop, VDD (estimate) | 1.32% | 1.32% | 1.47% | 1.47% |
| clock pin slew at TT | 55.1 ps | 55.3 ps | 40.9 ps | 40.9 ps |
| sign-off | `SIGNOFF PASS sfa: 30 passed` with `--release` (R15) | `SIGNOFF PASS sfa_eco1: 31 passed` with `--release` at `72cc502` (R19), faults 7 of 7, record 16 of 16 | `SIGNOFF PASS sfa_1g25: 30 passed` with `--release` (R15) | `SIGNOFF PASS sfa_1g25_eco1: 31 passed` with `--release` at `72cc502` (R19), faults 8 of 8, record 16 of 16 |

`sfa`'s first route stopped with DRT-1231, a pin without an access point
on a net that kept its wires. The route stage writes such pins to a file
and stops, and make runs it once more with their nets among those that
lose their wires; R19 ran that pair end to end. The grade's route never
stopped so.

## Status

Both grades of release 1.2 are **signed off for release** at commit
`72cc502` (`runs/r19_release_1_2.rst`). There, `make signoff ECO=eco1` in
a fresh clone with no build folder rebuilt 1.1's final database byte for
byte, ran the ECO's route twice as designed (the first run stopped on
DRT-1231 and wrote the pin, the second routed its net too), came out equal
to R17's database byte for byte, and gave `SIGNOFF PASS sfa_eco1: 31
passed` with `--release` (faults 7 of 7, record 16 of 16) and 7 of 7 own
checks with `check-frozen`, in 2 h 43 min with a peak of 25.3 GB in one
process. Then `make signoff GRADE=sfa_1g25 ECO=eco1`, in a second fresh
clone of the same commit, rebuilt the grade's frozen database byte for
byte and its ECO equal to R16's, and gave `SIGNOFF PASS sfa_1g25_eco1: 31
passed` with `--release` (faults 8 of 8, record 16 of 16) and 8 of 8 own
checks, in 2 h 31 min with a peak of 25.4 GB. The grade's first release
build, at `33c0dfe` (R18, `runs/r18_release_1_2_attempt.rst`), had failed
sign-off's faults check alone, because make passed `ECO=eco1` on to two
faults of the frozen build; `72cc502` fixes their commands. The frozen
configurations were not run again, because both frozen final databases
equal those that R15 signed off, byte for byte.

Both grades of release 1.1 are **signed off for release** at commit `3a9863f`
(`runs/r15_release_1_1.rst`). There, `make signoff GRADE=sfa_1g25` from a
fresh clone with no build folder rebuilt every database of R14 byte for
byte and gave `SIGNOFF PASS sfa_1g25: 30 passed` with `--release` and 7 of
7 own checks, in 1 h 56 min with a peak of 24.1 GB in one process. Then
`make signoff` for `sfa`, in a second fresh clone of the same commit,
rebuilt every database of R13 byte for byte, with the final one equal to
R10's, and gave `SIGNOFF PASS sfa: 30 passed` with `--release` and 6 of 6
own checks, in 1 h 59 min with a peak of 24.4 GB. The two builds ran one
after the other.

The grade `sfa_1g25` takes `sfa`'s netlist, outline, macros and pins (from
`flow/sfa.pins`, generated from `sfa`'s final database) and differs only in
settings: its constraints, the scan enable's paths over six cycles in the
flow, flops kept RVT at placement, macro taps that weigh their load on the
tree, and clock gate clones of at most 20 registers (floorplan notes, The
1.25 GHz grade; `runs/r12_grade_placement.rst`,
`runs/r14_grade_closure.rst`). The leakage stage swapped 6,228 of 7,483
LVT and SLVT cells and cut the standard cells' leakage from 56.8 to
17.1 uW; only setup at the 5 ps floor refused a swap, most of them on the
correlator and the FFTs' multipliers.

Open:

* At `N_HYP` = 3 and 5 the correlator is correct but not pipelined for
  889 ps; both grades are built with `N_HYP` = 1 (integration notes, Known
  limits).
* ECO 1's route moves wires of nets whose pins did not change: 38 in R16
  and 35 in R17, 23 and 20 of them clock nets (the `core_clk` root and the
  `ring_clk` tree), and nets at the setup floor. Three attempts did not
  close it (R16's record): every other net held as special wiring kept the
  clock nets but failed sign-off on corner spacing; nets near the ECO left
  plain kept 1,470 markers; a route of the whole database after the held
  route kept 76. It stands in `signoff/pending` under the project's own
  key `rerouted-report`, with its best figure and cause. The row came
  after the release commit. Sign-off judges only rows keyed by its own
  checks, and `signoff run signoff/sfa_1g25_eco1.toml --release` on R19's
  grade build with the row in place gave the same `SIGNOFF PASS`.
* `sfa`'s hold at FF is 8.7 ps, under the 10 ps that the flow aims for and
  over the 6 ps goal; the route's new wires moved the path that the repair
  had left at 10.0 ps.
* The 520 ps ingress budget of the grade rests on the channelizer's path
  also taking 65% of the faster period, which the top level must confirm.
* The leakage stage's report prints "scan_en 1 at 889 ps" for the shift
  line in both grades; for the grade that timing is at 800 ps.

Deviations: at power-up the core reset must be released at least 5 ring
cycles after the ring reset (design review SR-3), and the power grid has
sparse M7 straps, which the floorplan notes explain, although the
specification keeps M7 for signals.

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
