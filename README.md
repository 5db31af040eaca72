# Raisin-DEC

Raisin-DEC is the digital back end of a noise-coupled, two-step SAR-assisted
sigma-delta ADC. It takes four modulator samples per clock (a 5-bit coarse and
a 6-bit fine code each), corrects them for residue gain, inter-sample coupling
and dither while two correlators and an LMS loop learn those corrections in
the background, and decimates by 16 (sinc4, then two half-bands) into a 16-bit
stream on a valid/ready link. Registers are on APB3. One flat SystemVerilog RTL
is hardened twice: on ASAP7 at 1.2 GHz and on IHP SG13G2 at 180 MHz.

![ASAP7 layout, 177.8 x 39.4 um](runs/asap7_final.png)

## Targets and results

Figures come from commit 8e9f5e6, run 07 in `runs/` (`make signoff` in a
clean clone: both kits rebuilt from the committed files, then the sign-off
command and the project's own checks). Rows marked "own" are measured by the
project's scripts, because the sign-off command does not measure them.

| target | ASAP7 | result | IHP SG13G2 | result |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `clk_adc`, setup at the slow corner, 5% OCV, uncertainty | 1.2 GHz | +12.9 ps (SS 0.63 V 100 C) | 180 MHz | +391 ps (1.08 V 125 C) |
| hold at slow, typical and fast corners | met | +8.7 ps (FF) | met | +35 ps (fast) |
| `pclk` | 200 MHz | met | 50 MHz | met |
| scan shift, both clocks | 100 MHz | +4.31 ns setup | 25 MHz | +16.2 ns setup |
| port budgets (`mod_` 40%, `ddc_` 45%, `apb_` 50%) | met | met, port registers within 10.8 ps of the mean arrival | met | met, within 83 ps |
| throughput, clocks per output sample | at most 4.0 | 4.0 (300 MS/s) | at most 4.0 | 4.0 (45 MS/s) |
| bit-exact to the model | every run | 10 of 10 runs on RTL, synthesized and final netlists from 3 random starts and all ones | every run | same |
| outline | 5:1 strip, 58% at start | 177.8 x 39.4 um die, 173.5 x 35.1 um core (4.9:1), 58.3% at the floorplan, 60.7% final | 5:1 strip, 58% at start | 2237 x 461 um die, 2221 x 446 um core (5.0:1), 58.0% at the floorplan, 61.8% final |
| signal layers | M1 to M7 | no wire above M7 | Metal1 to Metal5 | no wire above Metal5 |
| static IR drop per rail | at most 2% | 0.60% | at most 3% | 0.09% |
| DRC and LVS | stock block's classes only / clean | 0 judged markers; metal traced to cell pins (no ASAP7 LVS deck) | clean, no waiver | 0 markers, LVS clean |
| Vt mix (own) | SLVT at most 32%, RVT at least 30% | SLVT 2.1%, LVT 3.2%, RVT 94.7% | | |
| leakage, sustained workload (own) | reported before and after recovery | 11.1 uW before, 8.58 uW after at TT; 91.7 and 74.0 uW at SS | | 7.5 uW typical, 33.8 uW slow |
| cells | about 46,000 planned | 19,156 after synthesis, 20,662 placed (plan corrected, see below) | about 30,000 | 29,507 after synthesis, 34,066 placed |
| coverage, lines and branches | 90% | 99.6% and 98.3% | 90% | same RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | | same RTL |
| clock insertion and skew (own) | | `clk_adc` 137 ps mean, 34 ps skew at SS; `pclk` 64 ps, 5 ps | | `clk_adc` 1.35 ns mean, 237 ps skew at slow; `pclk` 410 ps, 18 ps |


## Status

Closed: the specification and review tables (`doc/`), the model and its
tests, the RTL at full size, the testbench with ten runs, constraints for both
modes, the flow from synthesis to GDS and hand-off views on both kits, scan
with nine chains, leakage recovery on ASAP7, and sign-off. The RTL has been
frozen since commit 3b3fc97; no sign-off finding has asked for an RTL change
since then, and any later change needs a reason from a report, a review or a
failing test.

The block is flat on both kits, with no partitions, so the sign-off timing
of each level is already the flat timing and no separate flat run is needed.

Open and noticed:

- The planned ASAP7 size of about 46,000 cells was not reached and was not
  padded toward. Synthesis maps the adders onto full-adder cells, so the same
  RTL gives 19,156 cells on ASAP7 against 29,507 on IHP. The locked limits
  state 92,000 and 60,000 cells as the planned sizes, twice the requirements'
  figures, which makes the size check looser than intended. The project keeps
  the locked file unchanged and lists the point in `signoff/pending` under
  its own key `planned_size`.
- The coupling correlator is biased by a slow in-band tone (design review,
  finding V1). The integration notes tell software to freeze the update on
  such inputs.
- One mutant survives in every draw (`dec_lms.sv`, the `pending` flag set on
  every cycle without a strobe). The loaded bank changes only with a strobe,
  so the flag is always set when it matters, and no input that the
  specification allows can show the mutant. The sign-off tool's own proof did
  not finish, so it stays listed as a survivor.
- On ASAP7 the DRC deck judges 36 of 72 windows per run; two draws covered
  about 65 of them. On IHP the stricter antenna deck from the machine notes
  was not run. On ASAP7 the `front` region ends at 81% local utilization after
  the clock tree and hold repair, above the 65% planned for it.
- The clean-clone run has no locked files beside it, so its `lock` check is
  not applicable; `signoff lock` passes in the working tree.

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
| `make test` | the test command that CI runs (`.ci/run`): the model's tests, both kits through detailed placement, equivalence of the placed netlist, the four-state reset check, the early sign-off and the function checks (bench, coverage, mutants) |
| `make sim` | the ten testbench runs on the RTL for both kits |
| `make place` | both kits through detailed placement |
| `make final` | both kits to GDS with the hand-off views |
| `make signoff` | rebuilds both kits from a clean checkout, then runs `signoff` and the project's own checks on each |
| `make cases`, `make coefs` | regenerate the test cases and the half-band coefficient package from the model |

`build/` holds everything that is generated. It can be a link to a cache
folder, and `make` rebuilds each stage when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation, integration notes, verification plan, design review |
| `rtl/` | the RTL, one module per file; `rtl/kit/<kit>/` holds the clock-gate wrapper of each kit |
| `model/` | the cycle-accurate Python model, the half-band design and the case generator |
| `tests/cases/` | stimulus and expected data written by the model |
| `tb/` | the self-checking testbench |
| `constraints/` | timing constraints by clock and interface, both modes |
| `flow/` | the layout scripts, one per stage, and each kit's settings |
| `scripts/` | the project's own checks (scan shift, four-state reset check, clock and layout reports) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | everything that names the team's tools |
