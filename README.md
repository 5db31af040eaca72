# Raisin-DEC

Raisin-DEC is the digital back end of a noise-coupled, two-step SAR-assisted
sigma-delta ADC. It takes four modulator samples per clock (a 5-bit coarse and
a 6-bit fine code each), corrects them for residue gain, inter-sample coupling
and dither while two correlators and an LMS loop learn those corrections in
the background, and decimates by 16 (sinc4, then two half-bands) into a 16-bit
stream on a valid/ready link. Registers are on APB3. One flat SystemVerilog RTL
is hardened twice: on ASAP7 at 1.2 GHz and on IHP SG13G2 at 180 MHz.

![ASAP7 layout of release 1.3, 181.2 x 36.2 um](runs/asap7_eco1.png)

Release 1.4 is signed off at commit 9534c56. It adds a faster bin of the
ASAP7 block, the 1.4 GHz grade (level `dec_asap7_1400mhz`): release 1.3's
function, hardened again from synthesis at a `clk_adc` period of 714.2 ps in
the 1.2 GHz block's die, pins and power pins. Its release run (run 18 in
`runs/`) ran `make signoff` in a fresh clone beside the working checkout:
every level was rebuilt from the committed files, and the sign-off command
gave SIGNOFF PASS on all five levels (`dec_asap7`, `dec_ihp`,
`dec_asap7_eco1`, `dec_ihp_eco1`, `dec_asap7_1400mhz`) with the locked limits,
the locked testbench and the recorded figures compared. The project's own
checks passed on all five layouts, and the grade passed the release bars
(`--release`).

Release 1.3 (commit 98537ef) is release 1.2 with one functional change made
by an ECO on the frozen layouts (ECO 1): STATUS bit 1 (SATURATED) reports
that the output saturator clipped a sample, and ID reads 0x5244_0101.
Release 1.2 (commit ec212e7) is still built from its own commit, and `make`
in this checkout still rebuilds its layouts, since the ECO's RTL, model and
testbench changes are patches in `eco/eco1` that `make` applies to a copy.
The release notes are in `doc/releases.rst`, the ECO and the grade in
`doc/implementation.rst` (ECO 1, 1.4 GHz speed grade), and the tools that
each step needs in `tools/README.rst`, with the `signoff` command, which the
project does not contain.

## 1.4 GHz grade targets

Figures of the grade's final layout from run 18 at commit 9534c56: the
sign-off command's checks, and the project's own reports ("own"). Release
1.3's figures, from the same run, are given for comparison.

| target | limit | 1.4 GHz grade (release 1.4) | 1.2 GHz grade (release 1.3) |
|---|---|---|---|
| sign-off, `lock` and `record` passing | SIGNOFF PASS | SIGNOFF PASS; release bars passed | SIGNOFF PASS |
| `clk_adc` setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 714.2 ps | +8.1 ps | +14.2 ps at 833.3 ps |
| hold at SS, TT, FF | met | +22.4, +15.4, +6.7 ps | +22.4, +14.6, +8.4 ps |
| `pclk` at 200 MHz, scan shift at 100 MHz | met | met, +4.25 ns shift setup | met, +4.21 ns |
| port budgets (`mod_` 40%, `ddc_` 45%, `apb_` 50%) | met | met, port registers within 5.8 ps of the mean arrival (limit 35.7 ps) | met |
| LEF outline and pins against release 1.3's (own) | the same | the same: 181.17 x 36.18 um, 170 pins on M4, M5 and M9 | |
| layers | signal M1 to M7, power M8 and M9 | no signal wire above M7 | same |
| utilization at the floorplan | reported against 58.0% | 58.6% | 58.0% |
| regions at the final stage (own) | at most 75% | 61.4% to 65.5% | 60.6% to 64.5% |
| `clk_adc` skew at SS (own) | at most 21 ps | 11.7 ps (14.9 at TT, 17.5 at FF) | 17.8 ps |
| `clk_adc` largest insertion at SS, TT, FF (own) | reported | 191.7, 143.7, 118.1 ps | 186.1, 135.7, 110.9 ps |
| clock power at SS, TT, FF (own) | reported | 2.719, 3.496, 4.601 mW | 2.300, 2.945, 3.872 mW |
| Vt mix after recovery (own) | SLVT at most 32%, RVT at least 30% | SLVT 1.3%, LVT 4.4%, RVT 94.3% | 1.1%, 3.2%, 95.7% |
| workload leakage before and after recovery (own) | reported at TT and SS | TT 11.12 and 6.313 uW, SS 95.37 and 62.77 uW | TT 10.53 and 5.647 uW, SS 90.66 and 56.75 uW |
| workload power at SS, TT, FF (own) | reported | 11.54, 14.59, 19.03 mW | 9.73, 12.30, 16.04 mW |
| static IR drop per rail | at most 2% | 0.85% VDD, 0.95% VSS | 0.66%, 0.73% |
| throughput, clocks per output sample | at most 4.0 | 4.0 (350 MS/s) | 4.0 (300 MS/s) |
| bench bit-exact on RTL, synthesized and final netlists | every run | 12 runs on each, netlists from three random starts and all ones | same |
| coverage, mutants | 90%; 85% and 70% | 99.6% lines, 98.4% branches; 30 of 30 and 19 of 20 | same RTL |
| scan shift through nine chains, four-state reset check (own) | pass | 9 chains, 1,330 shifts; no unknown control output | pass |
| DRC, LVS | stock block's classes only; as the 1.2 GHz level | 0 judged markers, all 76 windows judged over 15 draws; metal traced to cell pins | same |
| hand-off views read back, Liberty against flat timing (own) | within -25 to +8 ps | pass, largest -18.1 ps at SS | pass |
| cells after synthesis, detailed placement (taps left out) | reported | 19,446 and 20,199 | 19,156 and 19,872 |

## ECO 1 targets

Figures of the ECO layouts, from run 16 at commit 98537ef: the sign-off
command's `frozen` and slack checks, and the project's clock and layout
reports ("own"). Run 18 rebuilt them at commit 9534c56 and the
sign-off command's `record` check found the same figures.

| target | ASAP7 | result | IHP SG13G2 | result |
|---|---|---|---|---|
| sign-off of the ECO level, `lock`, `record`, `frozen`, `equiv`, `rtl` passing | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup at the slow corner | at least +10 ps | +14.2 ps | at least +300 ps | +415 ps |
| hold at every corner | met | +8.4 ps (FF) | met | +29.1 ps (fast) |
| cells added, repair buffers included | at most 100 | 48 | at most 100 | 61 |
| release cells moved, removed, resized | none moved | 0 moved, 11 swept gates removed, 0 resized | none moved | 0 moved, 12 removed, 0 resized |
| nets rerouted | at most 2% | 143 of 23,949 (0.60%) | at most 2% | 196 of 33,887 (0.58%) |
| `clk_adc` skew at the slow corner (own) | at most 19.8 ps | 17.8 ps | at most 131.7 ps | 130.1 ps |
| `clk_adc` insertion at the slow corner (own) | at most 179.3 ps | 177.3 ps | at most 1.232 ns | 1.214 ns |
| Vt mix (own) | SLVT at most 32%, RVT at least 30% | 1.1% and 95.7% | | |
| workload leakage at TT after recovery (own) | at most 5.75 uW | 5.65 uW | | |
| scan: new flops on chains, shift simulation (own) | every new flop | 10 of 14 on chains (the 4 synchronizer stages stay off, as all of the release's do); 9 chains shift | every new flop | same |
| bench on the patched RTL and the ECO netlists | bit-exact | 12 of 12 runs | bit-exact | 12 of 12 runs |
| coverage and mutants on the patched RTL | locked limits | 99.6% lines, 98.4% branches; 30 of 30 and 19 of 20 | locked limits | same |
| LEF pins against release 1.2 | the same | the same | the same | same names, layers and shapes; antenna figures of two pins differ |

## Targets and results

The table gives release 1.2's layouts, on which release 1.3 is built. Every
figure comes from run 14 at commit ec212e7, the release run of release 1.2,
unless the row names another run; runs 16 and 18 rebuilt those layouts and found the
same recorded figures. Rows marked "own" are measured
by the project's scripts, because the sign-off command does not measure them.

| target | ASAP7 | result | IHP SG13G2 | result |
|---|---|---|---|---|
| sign-off verdict, locked limits compared | SIGNOFF PASS | SIGNOFF PASS, `lock` and `record` passing; release bars passed too | SIGNOFF PASS | SIGNOFF PASS, `lock` and `record` passing; release bars passed too |
| `clk_adc`, setup at the slow corner, 5% OCV, uncertainty | 1.2 GHz | +14.3 ps (SS 0.63 V 100 C) | 180 MHz | +416 ps (1.08 V 125 C) |
| hold at slow, typical and fast corners | met | +8.4 ps (FF) | met | +28.7 ps (fast) |
| `pclk` | 200 MHz | met | 50 MHz | met |
| scan shift, both clocks | 100 MHz | +4.23 ns setup | 25 MHz | +16.9 ns setup |
| port budgets (`mod_` 40%, `ddc_` 45%, `apb_` 50%) | met | met, port registers within 6.3 ps of the mean arrival (limit 41.7 ps) | met | met, within 62.4 ps (limit 300 ps) |
| `clk_adc` insertion at the slow corner (own) | at most 170 ps | 177.3 ps, missed (pending) | at most 1.20 ns | 1.212 ns, missed (pending) |
| `clk_adc` skew at the slow corner (own) | at most 25 ps | 17.8 ps | at most 110 ps | 129.7 ps, missed (pending) |
| `clk_adc` clock power at the slow corner (own) | at most 2.0 mW | 2.297 mW, missed (pending) | at most 7.8 mW | 8.086 mW, missed (pending) |
| skew and clock power at typical and fast, against release 1.1 (own) | lower | 13.9 and 15.1 ps, 2.941 and 3.867 mW, all lower | lower | 85.8 and 62.4 ps, 10.37 and 13.16 mW, all lower |
| throughput, clocks per output sample | at most 4.0 | 4.0 (300 MS/s) | at most 4.0 | 4.0 (45 MS/s) |
| bit-exact to the model | every run | 10 of 10 runs on RTL, synthesized and final netlists, from random starts and all ones | every run | same |
| die, locked goals | 5:1 within 2%, at most 7,100 um2 | 181.17 x 36.18 um, 5.007:1, 6,555 um2 | 5:1 within 2%, at most 1,040,000 um2 | 2,248.68 x 449.82 um, 4.999:1, 1,011,500 um2 |
| utilization of the core | 58% at start | 58.0% at the floorplan, 61.0% final | 58% at start | 58.0% at the floorplan, 61.9% final |
| regions at the final stage (own) | at most 75% | 60.6% to 64.5% | at most 75% | 62.2% to 64.1% |
| signal layers | M1 to M7 | no wire above M7 | Metal1 to Metal5 | no wire above Metal5 |
| static IR drop per rail | at most 2% | 0.73% | at most 3% | 0.09% |
| DRC and LVS | stock block's classes only / clean | 0 judged markers; each of the 76 windows judged at least once over 14 draws (run 14); metal traced to cell pins (no ASAP7 LVS deck) | clean, no waiver | 0 markers, LVS clean; the kit's antenna deck and a copy that judges each layer on its own net both clean |
| Vt mix, logic and clock-tree cells (own) | SLVT at most 32%, RVT at least 30% | SLVT 1.1%, LVT 3.2%, RVT 95.7% after recovery | one flavour | |
| leakage, sustained workload (own) | reported before and after recovery; at most 7.63 uW at TT after | 10.53 uW before, 5.64 uW after at TT; 56.7 uW after at SS | | 7.69 uW at typical, 25.6 uW at slow |
| power, sustained workload (own) | | 12.3 mW at TT | | 52.0 mW at typical |
| cells | about 19,000 planned | 19,156 after synthesis, 20,817 placed besides 700 taps | about 30,000 | 29,507 after synthesis, 33,748 placed |
| coverage, lines and branches | 90% | 99.6% and 98.3% | 90% | same RTL |
| mutants caught, all and control | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor is proved to show at no output (own) | | same RTL |
| hand-off views against flat timing (own) | | largest difference -18.3 ps at SS | | -32.8 ps at slow |

### Release 1.2 against release 1.1

The project's clock report and workload power report, and the sign-off
command's slack, on the release layouts of runs 12 and 14 (release 1.1 /
release 1.2). Release 1.1's workload power was computed at typical and slow
only; release 1.2's at the fast corner is from run 18, on the same layouts.

| kit, corner | `clk_adc` insertion | skew | clock wire | clock power | workload power, leakage | Vt mix SLVT/LVT/RVT | setup, hold slack |
|---|---|---|---|---|---|---|---|
| ASAP7 SS | 202.9 / 177.3 ps | 35.5 / 17.8 ps | 6.57 / 6.56 mm | 2.768 / 2.297 mW | 9.95 / 9.72 mW, 73.6 / 56.7 uW | 1.1/4.8/94.1 / 1.1/3.2/95.7% | +7.4 / +14.3 ps, +29.8 / +22.4 ps |
| ASAP7 TT | 146.3 / 129.9 ps | 29.4 / 13.9 ps | same | 3.464 / 2.941 mW | 12.52 / 12.29 mW, 7.63 / 5.64 uW | same | +151.6 / +155.8 ps, +18.2 / +14.6 ps |
| ASAP7 FF | 114.7 / 104.2 ps | 26.2 / 15.1 ps | same | 4.604 / 3.867 mW | not computed / 16.02 mW, 4.05 uW | same | +219.4 / +224.8 ps, +9.6 / +8.4 ps |
| IHP slow | 1.347 / 1.212 ns | 216.9 / 129.7 ps | 99.6 / 100.2 mm | 9.812 / 8.086 mW | 44.8 / 42.8 mW, 26.4 / 25.6 uW | one flavour | +254 / +416 ps, +214 / +157 ps |
| IHP typical | 0.865 / 0.778 ns | 135.3 / 85.8 ps | same | 12.574 / 10.369 mW | 54.5 / 52.0 mW, 7.89 / 7.69 uW | one flavour | +1.782 / +1.759 ns, +127 / +81 ps |
| IHP fast | 0.585 / 0.522 ns | 93.7 / 62.4 ps | same | 15.950 / 13.160 mW | not computed / 64.33 mW, 13.44 uW | one flavour | +2.197 / +2.167 ns, +63 / +29 ps |

## Status

Closed: the specification and review tables (`doc/`), the model and its
tests, the RTL at full size, the testbench with ten runs, constraints for both
modes, the flow from synthesis to GDS and hand-off views on both kits, scan
with nine chains, leakage recovery on ASAP7, the 5:1 die, regions sized from
their routed content, the designed `clk_adc` structure of release 1.2 and its
review, the read-back of the hand-off views, the workload's power and Vt mix,
the clock gates' share and enable duty, IHP's antennas judged layer by layer,
DRC of every ASAP7 window, a proof for the one surviving mutant, the
release sign-off, and ECO 1 (release 1.3) with its specification, review
(findings E1 to E10), patched model, two new bench runs, gate-level patch,
layout script, sign-off levels and release run, and the ASAP7 1.4 GHz grade
(release 1.4) with its plan, review (findings G1 to G6), model copy and cases
at its clock ratio, layout, sign-off level, release bars and DRC of every
window. The RTL has been frozen since
commit 3b3fc97, and the testbench and test cases are the locked ones. Release
1.3's changes to them are the patches in `eco/eco1`, applied to a copy under
`build/`.

The block is flat on both kits, with no partitions, so the sign-off timing
of each level is already the flat timing and no separate flat run is needed.

Open and noticed:

- Three `clk_adc` targets of release 1.2 are missed and listed in
  `signoff/pending`: insertion (177.3 ps against 170 ps on ASAP7, 1.212 ns
  against 1.20 ns on IHP), clock power (2.297 against 2.0 mW, 8.086 against
  7.8 mW) and the IHP skew (129.7 against 110 ps). Each is better than
  release 1.1's, and three structures were tried for each (run 13). The
  registers' clock pins alone draw 1.12 and 3.1 mW, and an IHP gate root can
  be balanced only in whole delay cells of at least 90 ps.
- The clock report counts every clock net at the full clock rate, so the
  clock gates, which hold 71.7% of the `clk_adc` registers at an enable duty
  of 0.358 on the workload, do not lower its power figures.
- The ASAP7 spine keeps only a double-spacing rule, because the kit's width
  tables hold no double width (run 11).
- The coupling correlator is biased by a slow in-band tone (design review,
  finding V1). The integration notes tell software to freeze the update on
  such inputs.
- One mutant survives the sign-off command's mutation check (`dec_lms.sv`,
  the `pending` flag set on every cycle without a strobe), because the
  command's own proof of it did not finish. `make -f mk/formal.mk
  mutant-proof` proves that it shows at no output, under what the crossing
  and the register bank are proved to guarantee; the sign-off count still
  lists it as a survivor.
- The Liberty views give the reset ports' setup arcs from the clock pin, so a
  chip that keeps the block's latency-free reset bound must time the resets
  on the flat netlist; `test_mode` and the unread `apb_penable` have no arcs
  (`doc/integration.rst`, Hand-off).
- The block carries no metal fill, and the sign-off command notes that IHP's
  density rules were not checked (`[decks] density` is off). Fill and its
  density check are left to the chip.
- ECO 1 on IHP: every leaf of the output region's clock tree held eight sinks,
  the Liberty fanout limit, so all five new `clk_adc` registers of the
  output stage hang on halfband leaves and stand among their sinks, and
  two new `pclk` registers hang on leaves 881 um from them. Those are the
  one-sink leaves of the `presetn` synchronizer's two flops, which belong to
  no region, are not fixed as the `rst_adc_n` ones are, and were placed at
  the middle of the strip, 800 um east of the register bus (release 1.4
  notes). `pclk` skew at the slow corner rose from 20.0 to 141.7 ps, on
  which no target is set (run 15). Moving those flops would change release
  1.2's layout, so they are left as they are.
- The 1.4 GHz grade's bench and model copy run `pclk` at 4.95 ns instead of
  5 ns, so that the cases' register accesses and resets can be placed away
  from the `clk_adc` edges. The SDC keeps `pclk` at 5 ns.
- ECO 1: the four new synchronizer stages stay off the scan chains, as every
  synchronizer of the release does, so 10 of the 14 new registers are on a
  chain rather than all of them.

## Using the repository

The tools it needs are the sign-off command `signoff` (the project's sign-off,
configured in `signoff/`), Verilator, OpenROAD with its static timer, KLayout,
Python 3 with numpy and pytest, GNU make, and the team's synthesis, layout,
simulation and equivalence tools, which only `tools/` names (see
`tools/README.rst` for their versions and which runs each step). The ASAP7 and
IHP SG13G2 kits are read where the machine installs them (`$FLOW_HOME`,
`$PDK_ROOT`); no kit file is copied here.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): the model's tests, both kits through detailed placement with the floorplan check (and its failing 4.5:1 case), equivalence of the placed netlist, the four-state reset check, the early sign-off, the function checks (bench, coverage, mutants), the proof for the surviving mutant with its bad variants, the antenna test layout, and the 1.4 GHz grade through detailed placement with the floorplan and reference-pin checks, equivalence, the early sign-off and its model, lock, design and bench checks |
| `make sim` | the ten testbench runs on the RTL for both kits |
| `make place` | both kits through detailed placement |
| `make final` | both kits to GDS with the hand-off views |
| `make signoff` | rebuilds every level from a clean checkout (both kits, ECO 1 on each, the 1.4 GHz grade), then runs `signoff` and the project's own checks on each |
| `make grade`, `make grade-checks` | the ASAP7 1.4 GHz grade to GDS with its views in `build/asap7_1400mhz/final/`, and its own checks with its LEF against release 1.3's |
| `make checks` | the own checks on the final layouts: scan shift, four-state reset check, clock and layout reports, region table, hand-off read-back, workload power |
| `make -f mk/drc.mk drc-draws SEEDS="1 2"` | further draws of the ASAP7 DRC windows, with the windows each one judged |
| `make -f mk/drc.mk antenna-kit antenna-strict antenna-strict-bad` | IHP's antenna deck as shipped, a copy that judges each layer on the net as built up to it, and the test layout that the copy must fail |
| `make -f mk/formal.mk mutant-proof mutant-proof-bad` | the proof for the surviving mutant, and the bad variants it must fail on |
| `make cases`, `make coefs` | regenerate the test cases and the half-band coefficient package from the model |

`build/` holds everything that is generated. It can be a link to a cache
folder, and `make` rebuilds each stage when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation, integration notes (with the hand-off views), verification plan, design review, release notes; `doc/generated/` holds tables written by scripts |
| `rtl/` | the RTL, one module per file; `rtl/kit/<kit>/` holds the clock-gate wrapper of each kit |
| `model/` | the cycle-accurate Python model, the half-band design and the case generator |
| `tests/cases/` | stimulus and expected data written by the model |
| `tb/` | the self-checking testbench |
| `constraints/` | timing constraints by clock and interface, both modes |
| `flow/` | the layout scripts, one per stage, the clock structure, and each kit's settings |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | everything that names the team's tools |
