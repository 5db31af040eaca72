# Raisin-DEC

Raisin-DEC is the digital back end of a noise-coupled, two-step SAR-assisted
sigma-delta ADC. It takes four modulator samples per clock (a 5-bit coarse and
a 6-bit fine code each), corrects them for residue gain, inter-sample coupling
and dither while two correlators and an LMS loop learn those corrections in
the background, and decimates by 16 (sinc4, then two half-bands) into a 16-bit
stream on a valid/ready link. Registers are on APB3. One flat SystemVerilog RTL
is hardened on ASAP7 at 1.2 GHz and at 1.4 GHz and on IHP SG13G2 at 180 MHz.

![ASAP7 1.2 GHz compact derivative, 164.2 x 32.9 um](runs/asap7_compact_final.png)

Release 1.7 gives the IHP product a second base with 736 spare cells and
metal fill, in release 1.2's outline and pins, and makes ECO 2 on it in
metal alone (ID 0x5244_0102, read-only writes answer with an error), so
that both products carry ECO 2's function. Release 1.6 added a compact
derivative of the 1.2 GHz ASAP7 block, on a die 17.5% smaller. The 1.2 GHz
ASAP7 block carries release 1.3's function (ECO 1) and the 1.4 GHz grade
release 1.5's (spares in its base, ECO 2 in metal). Per-release figures and
every known limitation are in `doc/releases.rst`; `tools/` names the tools
that the flow runs.

## Targets and results

Each product's latest layout, from release 1.7's release run (run 26 at
commit e707078), which rebuilt every level. The three ASAP7 products'
layouts are unchanged since release 1.6, so their own-check figures are run
24's; the IHP column is ECO 2 on the second base. "Own" marks the project's
scripts, where the sign-off command does not measure the target.

| target (specification) | ASAP7 1.2 GHz, ECO 1 | IHP 180 MHz, ECO 2 on the second base | ASAP7 1.4 GHz grade, ECO 2 | ASAP7 1.2 GHz compact |
|---|---|---|---|---|
| sign-off with the locked limits | SIGNOFF PASS (`dec_asap7_eco1`) | SIGNOFF PASS (`dec_ihp_spares_eco2`), density rules after fill, release bars passed | SIGNOFF PASS (`dec_asap7_1400mhz_eco2`), release bars passed | SIGNOFF PASS (`dec_asap7_compact`), release bars passed |
| `clk_adc` setup at the slow corner, 5% OCV | +14.2 ps at 833.3 ps | +543 ps at 5.556 ns | +10.8 ps at 714.2 ps | +11.8 ps at 833.3 ps |
| hold at the slow and fast corners | +22.4, +8.4 ps | +266, +50.0 ps | +26.2, +9.5 ps | +30.8, +7.9 ps |
| `pclk` 200 / 50 MHz, scan shift 100 / 25 MHz | met | met | met, +4.26 ns shift setup | met, +4.14 ns shift setup |
| port budgets (`mod_` 40%, `ddc_` 45%, `apb_` 50%) | met | met | met | met |
| outline 5:1 | 181.17 x 36.18 um, 58.0% start | release 1.3's outline and pins, 59.0% start | release 1.3's outline and pins | 164.16 x 32.94 um (at most 5,600 um2), 72.8% start, release 1.3's pin order |
| signal layers | no wire above M7 | no wire above Metal5; ECO 2 changed Metal2, Metal3, Via1 and Via2 only (own) | no wire above M7; ECO 2 changed M2 to M4 and V1 to V3 only (own) | no wire above M7 |
| static IR drop per rail (2% / 3%) | 0.73% | 0.09% | 0.89% | 0.95% |
| Vt mix: SLVT at most 32%, RVT at least 30% (own) | 1.1% and 95.7% | one flavour | 1.3% and 94.1% | 1.5% and 94.8% |
| leakage before and after recovery, workload, TT (own) | 10.53 and 5.65 uW | 7.79 uW (base) | 12.24 and 6.84 uW | 10.46 and 6.88 uW |
| throughput, clocks per sample (at most 4.0) | 4.0 (300 MS/s) | 4.0 (45 MS/s) | 4.0 (350 MS/s) | 4.0 (300 MS/s) |
| bench bit-exact on RTL, synthesized and final netlists | 12 runs | 12 runs | 12 runs | 12 runs |
| coverage (90%), mutants (85% and 70%) | 99.6% lines; 30 of 30, 19 of 20 | same RTL | 99.6% lines; 30 of 30, 19 of 20 | 99.6% lines; 30 of 30, 19 of 20 |
| DRC, LVS | 0 judged markers, every window judged; pins and wires traced | clean, no waiver, density rules included | 0 judged markers, every window judged; pins and wires traced | 0 judged markers, every window judged; pins and wires traced |
| `clk_adc` insertion, skew, clock power at the slow corner (own) | 177.3 ps, 17.8 ps, 2.300 mW: insertion and power missed (pending) | 1.201 ns mean (1.214 release 1.3), 118.9 ps (at most 130.1), 8.296 mW: power missed (pending) | 195.9 ps, 19.3 ps (at most 21), 2.806 mW | 171.4 ps (at most 186.1), 16.3 / 17.6 / 19.2 ps at SS / TT / FF (at most 21), 2.278 mW (at most 2.300) |
| workload power at SS / TT / FF, against release 1.3's (own) | 9.73 / 12.30 / 16.04 mW (run 18, the same layout) | 43.06 / 52.28 / 64.70 mW (base) against 42.94 / 52.12 / 64.49 mW | | 9.827 / 12.38 / 16.15 mW: missed by 0.6 to 1.0% (pending) |
| ECO: cells added, moved, removed, resized | 48 added, 11 removed | 0, 0, 0, 0; 13 spares used, 26 nets touched | 0, 0, 0, 0; 13 spares used, 25 nets rerouted | no ECO; 688 spares in the base |

## Status

Closed: everything the specification asks of the four products, except the
rows of `signoff/pending`. Five stand since release 1.3 (the missed
`clk_adc` insertion and clock power on both release 1.2 kits and the IHP
skew, and two ECO 1 rows on scan and IHP clock leaves), and the second IHP
base meets the IHP skew and clock leaves but not the clock power of release
1.3 (`ihp_spares_clock_power`, 2.3% over). The compact derivative's two rows
stand: its workload power is 0.6 to 1.0% over release 1.3's, and its global
route ends with two edges over the router's reserve (none short of tracks).
Further limitations that the
sign-off does not fail, such as the surviving mutant that our own proof
covers, the missing ASAP7 LVS deck, and timing without the fill extracted,
are listed in `doc/releases.rst`.

## Building and testing

The project needs the sign-off command `signoff` (configured in `signoff/`),
Verilator, OpenROAD with its static timer, KLayout and its Python module,
Python 3 with numpy and pytest, GNU make, and the team's synthesis, layout,
simulation and equivalence tools, which only `tools/` names
(`tools/README.rst` gives their versions and which runs each step). The ASAP7
and IHP SG13G2 kits are read where the machine installs them.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): the model tests of each copy, both kits, the 1.4 GHz grade and the compact derivative through placement with the floorplan checks, equivalence and the early sign-off, and the function checks (bench, coverage, mutants) of the release RTL, ECO 1 and ECO 2, and the bench of the derivative; the second IHP base through placement with its checks, and the bench of both of its levels |
| `make signoff` | every level rebuilt from a clean checkout to GDS, then the sign-off command and the own checks on each |
| `make final`, `make eco`, `make grade`, `make eco2`, `make compact`, `make ihp-spares`, `make ihp-eco2` | the release 1.2 layouts, ECO 1 on them, the 1.4 GHz grade's base, ECO 2 on it, the compact derivative, the second IHP base, ECO 2 on it |
| `make checks`, `make eco-checks`, `make grade-checks`, `make eco2-checks`, `make compact-checks`, `make ihp-spares-checks`, `make ihp-eco2-checks` | the own checks of each: scan shift, four-state run, clock, clock leaves, layout and spare reports, hand-off views read back, masks, fill and density, pin order, workload power |

`build/` holds everything that is generated, and `make` rebuilds a stage when
the content of its inputs changes. `doc/` holds the specification, interface,
implementation, integration notes, verification plan, design review and
release notes; `runs/` the run table, run records and pictures.
