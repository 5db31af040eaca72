# Raisin-DEC

Raisin-DEC is the digital back end of a noise-coupled, two-step SAR-assisted
sigma-delta ADC. It takes four modulator samples per clock (a 5-bit coarse and
a 6-bit fine code each), corrects them for residue gain, inter-sample coupling
and dither while two correlators and an LMS loop learn those corrections in
the background, and decimates by 16 (sinc4, then two half-bands) into a 16-bit
stream on a valid/ready link. Registers are on APB3. One flat SystemVerilog RTL
is hardened on ASAP7 at 1.2 GHz and at 1.4 GHz and on IHP SG13G2 at 180 MHz.

![ASAP7 1.2 GHz compact derivative, 164.2 x 32.9 um](runs/asap7_compact_final.png)

Release 1.9 makes ECO 4 on every product: a burst that ends while the
transfer before it is still out now crosses as soon as that transfer
returns, so the configuration window holds after any bus traffic, and the
configuration's `clk_adc` side leaves a `presetn` reset only once it has
seen the `pclk` side's own reset, so no write made around a minimum pulse
stays loaded, whichever synchronizers resolve late. Its 31 registers and
about 180 gates are placed beside the register bus on each product's ECO 3
layout, every earlier cell held. Release 1.8 made ECO 3 on every product (a
write burst applies whole at one dump boundary), release 1.7 gave the IHP product a second base
with spare cells and metal fill and ECO 2 on it, release 1.6 added the
compact derivative, on a die 17.5% smaller. The 1.2 GHz block carries ECO
1's function (ID 0x5244_0101), the others ECO 2's (ID 0x5244_0102,
read-only writes answer with an error). Per-release figures and every known
limitation are in `doc/releases.rst`; `tools/` names the tools that the
flow runs.

## Targets and results

Each product's ECO 4 level, from release 1.9's release run (run 30: the
thirteen earlier levels rebuilt and signed off in a fresh clone at commit
ec7e768, the four ECO 4 levels signed off whole at 3672ffa). The own-check
figures are run 29's, on the same layouts. "Own" marks the project's
scripts, where the sign-off command does not measure the target.

| target (specification) | ASAP7 1.2 GHz | IHP 180 MHz, second base | ASAP7 1.4 GHz grade | ASAP7 1.2 GHz compact |
|---|---|---|---|---|
| sign-off with the locked limits | SIGNOFF PASS (`dec_asap7_eco4`) | SIGNOFF PASS (`dec_ihp_spares_eco4`), density rules after fill | SIGNOFF PASS (`dec_asap7_1400mhz_eco4`) | SIGNOFF PASS (`dec_asap7_compact_eco4`) |
| `clk_adc` setup at the slow corner, 5% OCV | +14.2 ps at 833.3 ps | +543 ps at 5.556 ns | +11.0 ps at 714.2 ps | +11.8 ps at 833.3 ps |
| hold at the slow and fast corners | +19.9, +6.4 ps | +267, +48.9 ps | +26.2, +8.5 ps | +35.6, +8.9 ps |
| `pclk` 200 / 50 MHz, scan shift 100 / 25 MHz | met | met | met, +4.10 ns shift setup | met, +4.11 ns shift setup |
| port budgets (`mod_` 40%, `ddc_` 45%, `apb_` 50%) | met | met | met | met |
| outline 5:1 | 181.17 x 36.18 um, 58.0% start | release 1.3's outline and pins, 59.0% start | release 1.3's outline and pins | 164.16 x 32.94 um (at most 5,600 um2), 72.8% start, release 1.3's pin order |
| signal layers | no wire above M7 | no wire above Metal5 | no wire above M7 | no wire above M7 |
| static IR drop per rail (2% / 3%) | 0.73% | 0.09% | 0.89% | 0.95% |
| Vt mix: SLVT at most 32%, RVT at least 30% (own) | 1.0% and 95.8% | one flavour | 1.3% and 94.1% | 1.5% and 94.8% |
| leakage before and after recovery, workload, TT (own) | 10.53 (base) and 5.66 uW | 7.85 uW | 12.24 (base) and 6.90 uW | 10.46 (base) and 6.90 uW |
| throughput, clocks per sample (at most 4.0) | 4.0 (300 MS/s) | 4.0 (45 MS/s) | 4.0 (350 MS/s) | 4.0 (300 MS/s) |
| bench bit-exact on RTL, synthesized and final netlists | 12 runs, `align` at `pclk` 2.4 times `clk_adc` with ECO 4's burst scenario; late `presetn` bench, 3,940 points in three sweeps (own) | 12 runs, the same | 12 runs, the same | 12 runs, the same |
| coverage (90%), mutants (85% and 70%) | 99.6% lines; 30 of 30, 18 of 20 | 99.6% lines; 30 of 30, 18 of 20 | 99.6% lines; 30 of 30, 18 of 20 | 99.6% lines; 30 of 30, 18 of 20 |
| DRC, LVS | 0 judged markers, every window judged; pins and wires traced | clean, no waiver, density rules included | 0 judged markers, every window judged; pins and wires traced | 0 judged markers, every window judged; pins and wires traced |
| `clk_adc` insertion, skew, clock power at the slow corner (own) | 177.4 ps, 17.8 ps, 2.304 mW: insertion and power missed (pending) | 1.202 ns mean (1.214 release 1.3), 121.6 ps (at most 130.1), 8.328 mW: power missed (pending) | 195.9 ps, 19.3 ps (at most 21), 2.809 mW | 171.4 ps (at most 186.1), 16.3 / 17.6 / 19.2 ps at SS / TT / FF (at most 21), 2.281 mW (at most 2.300) |
| workload power at SS / TT / FF, against release 1.3's (own) | 9.743 / 12.32 / 16.06 mW against 9.73 / 12.30 / 16.04 mW | 43.16 / 52.39 / 64.84 mW against 42.94 / 52.12 / 64.49 mW | 11.65 / 14.72 / 19.20 mW | 9.840 / 12.39 / 16.17 mW: missed by 0.7 to 1.1% (pending) |
| ECO: cells added, moved, removed, resized | ECO 1: 48 added, 11 removed; ECO 3: 3 added; ECO 4: 214, 0, 97, 0 | ECO 2 and 3 from 18 spares; ECO 4: 284 (3 clock leaf buffers), 0, 135, 0 | ECO 2 and 3 from 17 spares; ECO 4: 213, 0, 93, 0 | ECO 3 from 4 spares; ECO 4: 216, 0, 93, 0 |

## Status

Closed: everything the specification asks of the four products, except the
rows of `signoff/pending`. Five stand since release 1.3 (the missed
`clk_adc` insertion and clock power on both release 1.2 kits and the IHP
skew, and two ECO 1 rows on scan and IHP clock leaves), and the second IHP
base meets the IHP skew and clock leaves but not the clock power of release
1.3 (`ihp_spares_clock_power`, 2.3% over, 2.7% on its ECO 4 level). The
compact derivative's two rows stand: its workload power is 0.6 to 1.1% over
release 1.3's, and its global route ends with two edges over the router's
reserve (none short of tracks). Each row holds for the product's ECO 3 and
ECO 4 levels too, with the figures that the rows give. Every earlier ECO's
scripts and patches are still part of the build, since each ECO starts from
the layout of the one before. Further limitations that the sign-off does not
fail, such as the window cases that only the review's runs cover, the
surviving mutants that our own proof covers, the missing ASAP7 LVS deck, and
timing without the fill extracted, are listed in `doc/releases.rst`.

## Building and testing

The project needs the sign-off command `signoff` (configured in `signoff/`),
Verilator, OpenROAD with its static timer, KLayout and its Python module,
Python 3 with numpy and pytest, GNU make, and the team's synthesis, layout,
simulation and equivalence tools, which only `tools/` names
(`tools/README.rst` gives their versions and which runs each step). The ASAP7
and IHP SG13G2 kits are read where the machine installs them.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the model tests of each copy, both kits, the 1.4 GHz grade and the compact derivative through placement with the floorplan checks, equivalence and the early sign-off, and the function checks (bench, coverage, mutants) of the release RTL, ECO 1 and ECO 2, and the bench of the derivative; the second IHP base through placement with its checks, and the bench of both of its levels; the model tests and function checks of the four ECO 3 and the four ECO 4 copies (coverage and mutants on ECO 1's and ECO 2's function), and ECO 4's late `presetn` bench on each ECO 4 copy and, where it must fail, on each ECO 3 copy |
| `make signoff` | every level rebuilt from a clean checkout to GDS, then the sign-off command and the own checks on each |
| `make final`, `make eco`, `make grade`, `make eco2`, `make compact`, `make ihp-spares`, `make ihp-eco2`, `make eco3`, `make eco4` | the release 1.2 layouts, ECO 1 on them, the 1.4 GHz grade's base, ECO 2 on it, the compact derivative, the second IHP base, ECO 2 on it, ECO 3 on each product's layout, ECO 4 on each ECO 3 layout |
| `make checks`, `make eco-checks`, `make grade-checks`, `make eco2-checks`, `make compact-checks`, `make ihp-spares-checks`, `make ihp-eco2-checks`, `make eco3-checks`, `make eco4-checks` | the own checks of each: scan shift, four-state run, clock, clock leaves, layout and spare reports, hand-off views read back, masks, fill and density, pin order, workload power, and ECO 4's late `presetn` bench |

`build/` holds everything that is generated, and `make` rebuilds a stage when
the content of its inputs changes. `doc/` holds the specification, interface,
implementation, integration notes, verification plan, design review and
release notes; `runs/` the run table, run records and pictures.
