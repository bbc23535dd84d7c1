# gbb: GNSS L1 C/A snapshot correlator

`gbb` is the GNSS L1 C/A snapshot correlator of an L-band satellite IoT modem, in IHP SG13G2. It captures each GNSS window between NTN slots (4.092 MS/s) into an 8 ms snapshot ring, replays it through four correlator lanes, writes a dump record per channel and millisecond for firmware to read over an asynchronous register port, and advances all 256 channels across each NTN gap. The block is flat: 48,064 cells and 13 SRAM macros. It is delivered in seven revisions, from the base `gbb` at 130.94 MHz to the low-power stepping `gbb_lp` (`runs/revisions.rst`, *Integration*, Revisions). *Specification*, *Interface* and *Integration* are in `doc/`, the run records in `runs/`.

![routed layout](doc/images/gbb_routed.png)

## Targets and results

Release 1.7. Sign-off figures are from runs base-2, eco-1, fast-2, fix-3, metal-2, compact-3, lp-3 and capfix-1 (`runs/signoff.csv`, which run release-1.7 matched on every level); "with fill" and density from the own checks of run release-1.7; replay-window power from runs replay-1 and replay-capfix-1 (`signoff/replay/`; *Low-power stepping*); slow corner unless named.

| target | limit | `gbb` | `gbb_eco` | `gbb_fast` | `gbb_fix` | `gbb_metal` | `gbb_compact` | `gbb_lp` | `gbb_capture_fix` |
|---|---|---|---|---|---|---|---|---|---|
| core clock setup | 7.637 / 7.41 / 6.98 / 7.41 / 7.41 / 7.41 / 7.41 / 7.41 ns | +0.507 ns | +0.280 ns | +0.064 ns | +0.220 ns | +0.220 ns | +0.531 ns | +0.384 ns | +0.220 ns |
| with fill (own check) | no miss | +0.406 ns | +0.179 ns | +0.035 ns | +0.122 ns | +0.122 ns | +0.465 ns | +0.247 ns | +0.122 ns |
| hold, all modes and corners | 0 ns, 50 ps uncertainty | +0.028 ns | +0.028 ns | +0.059 ns | +0.033 ns | +0.033 ns | +0.076 ns | +0.086 ns | +0.033 ns |
| scan shift at 40 ns | no miss | +0.995 ns | +0.995 ns | +0.562 ns | +0.464 ns | +0.461 ns | +1.311 ns | +1.473 ns | +0.461 ns |
| port budgets, crossings | *Specification*, Clocks and resets | met | met | met, bound 6.98 ns | met | met | met | met | met |
| outline | at most 3,543,000 um2; `gbb_compact` at most 3,157,000 um2 | 3,542,957 um2, 62.0% used | same | same | same | same | 3,156,720 um2, 62.6% used | 3,542,957 um2, `gbb_fix`'s outline and pins (frozen) | `gbb_fix`'s (frozen) |
| pins, channels, layers | edges; 75% of tracks; no TopMetal2 | met (worst channel 160 of 178) | same | met (159 of 178) | met | met | met (channel 101 of 178) | met (channel 131 of 178) | met |
| IR drop | 1.5% per rail | 0.056% | 0.058% | 0.061% | 0.058% | 0.058% | 0.057% | 0.059% | 0.058% |
| ECO rounds | at most 3% of instances a round | - | 0 changed | 34 resized (0.06%) | 82 changed (0.13%) | metal only, 3 spares, 4 masks | - (new layout) | - (new layout, 31 clock gates) | metal only, 1 spare used, 1 freed, 4 masks |
| `bench_ms_cycles` | at most 1,054 | 1,033 | 1,033 | 1,032 | 1,033 | 1,033 | 1,032 | 1,033 | 1,033 |
| bench, coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% / 98.9%; 30, 18 | same | same | same, with `gap_timeout` | same | 99.6% / 98.9%; 30, 18; directed testbench | 99.6% / 98.8%; 30, 18 (19 with `single_sample`, run lp-mut-1); directed testbench | 99.6% / 99.1%; 30, 18; stop-on-sample and directed testbenches |
| DRC, LVS, density with fill | no marker; kit's density | clean; Metal2 38.60% | same GDS | clean; Metal2 38.08% | clean; Metal2 38.52% | clean; Metal2 38.51% | clean; Metal2 38.69% | clean; Metal2 38.62% | clean; Metal2 38.51% |
| power (typical, workload), whole run; replay window | none; `gbb_lp` at most 25.8 mW | 31.2; 66.9 mW | 32.1; 68.9 mW | 33.9; 73.1 mW | 32.3; 69.1 mW | 32.3; 69.1 mW | 32.4; 70.5 mW | 16.6; 55.1 mW | 32.3; 69.1 mW |
| size | about 32,000 cells planned | 48,064 cells | same | same | 48,193 cells, 960 spares | same cells | 48,333 cells | 45,993 cells, 960 spares | same cells |

## Status

- Release 1.7: SIGNOFF PASS on all eight levels and own checks passing in run release-1.7, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 311d4fa (153 min), with views matching `runs/views.sha256` (*Release 1.7*).
- `gbb_lp`: 16.58 mW on the whole workload against its goal of 25.8 mW (`gbb_metal` 32.25 mW). Its gates saved 13.0 mW at the registers' clock pins and 2.8 mW in the clock tree against `gbb_metal`; these are savings, not what the registers and the tree take (*Low-power stepping*).
- `gbb_capture_fix` (stepping 0x03): a stop that meets a window sample acts as a stop before it, by one spare mux in four masks on `gbb_metal` (*Metal-only erratum fix*).

Open items (details in `runs/revisions.rst`):

- sign-off's extraction ignores fill and its density deck is off, so timing with fill and density are own checks (*Metal fill*)
- 48,064 cells against the planned 32,000 (*Trial synthesis and the lane count*)
- control mutants 93 and 103 survive sign-off's draw and are proven equivalent (*Mutant proofs*)
- the TopMetal2 feed pitch of 100 um is assumed (*Integration*, Power)
- capture deviations: the stop on a window sample in every revision but `gbb_capture_fix`; no OVERRUN for a window opened on a full ring in all, a listed miss (*Interface*, Known deviations; *Design review*, C7)
- limits of `gbb_fix`, `gbb_metal`, `gbb_compact`, `gbb_lp` and `gbb_capture_fix`, listed by revision

## Building and checking

| command | what it does |
|---|---|
| `.ci/run` | the landing check, `make ci` |
| `make signoff` | all eight revisions from a clean checkout to filled GDS, with sign-off and own checks |
| `make handoff`, `make check-checksums` | the views of each revision, and their SHA-256 against `runs/views.sha256` |
| `make model` | the Murphi protocol models |

*Integration*, Make targets, lists every other target. The `signoff` command is a required tool: it is the project's sign-off (`signoff/*.toml`, open items in `signoff/pending`). The synthesis, layout, simulation and equivalence tools, their versions, which tool runs each step and what a new machine needs are in `tools/README.rst`.
