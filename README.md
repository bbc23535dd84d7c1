# gbb: GNSS L1 C/A snapshot correlator

`gbb` is the GNSS L1 C/A snapshot correlator of an L-band satellite IoT modem, in IHP SG13G2. It captures each GNSS window between NTN slots (4.092 MS/s) into an 8 ms snapshot ring, replays it through four correlator lanes, writes a dump record per channel and millisecond for firmware to read over an asynchronous register port, and advances all 256 channels across each NTN gap. The block is flat: 48,015 cells (sign-off's count) and 13 SRAM macros. It is delivered in eight revisions, from the base `gbb` at 130.94 MHz to the low-power stepping `gbb_lp` (`runs/revisions.rst`, *Integration*, Revisions). *Specification*, *Interface* and *Integration* are in `doc/`, the run records in `runs/`.

![routed layout](doc/images/gbb_routed.png)

## Targets and results

RTL repair (`runs/rtl_repair.rst`): every revision laid out again from the repaired RTL of commit 5fcf93f. The four layouts on `gbb_fix`'s outline were then refilled with Metal2 at the kit's spacing, and `gbb_metal` laid out again with its dump channel kept free of cells (`runs/fill_and_dump_channel.rst`). Sign-off figures are from runs base-3, eco-2, fast-5, fix-6, metal-6, compact-4, lp-7 and capfix-5 (`runs/signoff.csv`); scan shift, IR drop, coverage and mutants from the reports of runs base-4, eco-3, fast-5, fix-8, metal-6, compact-5, lp-8 and capfix-6, every run but metal-6 having passed sign-off's record check against the recorded figures; mutants of `gbb`, `gbb_eco` and `gbb_fast` from runs mutants-1 to mutants-3, with the repair testbench's run `dump_read_wrap`; "with fill", channels and density from the own checks of the project's build (the base, its ECO revisions and `gbb_compact` at commit 3fb468f, the other four at commit 78c0b35), lowest windows from `make density-windows` on it; replay-window power from runs replay-2 (`signoff/replay/`), and replay-3 for `gbb_metal`; slow corner unless named.

| target | limit | `gbb` | `gbb_eco` | `gbb_fast` | `gbb_fix` | `gbb_metal` | `gbb_compact` | `gbb_lp` | `gbb_capture_fix` |
|---|---|---|---|---|---|---|---|---|---|
| core clock setup | 7.637 / 7.41 / 6.98 / 7.41 / 7.41 / 7.41 / 7.41 / 7.41 ns | +0.377 ns | +0.150 ns | +0.054 ns | +0.136 ns | +0.084 ns | +0.300 ns | +0.115 ns | +0.102 ns |
| with fill (own check) | no miss | +0.301 ns | +0.132 ns | +0.027 ns | +0.114 ns | +0.061 ns | +0.227 ns | +0.096 ns | +0.087 ns |
| hold, all modes and corners | 0 ns, 50 ps uncertainty | +0.013 ns | +0.013 ns | +0.079 ns | +0.100 ns | +0.118 ns | +0.104 ns | +0.116 ns | +0.016 ns |
| scan shift at 40 ns | no miss | +1.203 ns | +1.203 ns | +0.861 ns | +1.296 ns | +1.331 ns | +1.226 ns | +1.831 ns | +1.425 ns |
| port budgets, crossings | *Specification*, Clocks and resets | met | met | met, bound 6.98 ns | met | met | met | met | met |
| outline | at most 3,543,000 um2; `gbb_compact` at most 3,157,000 um2 | 3,542,957 um2, 62.1% used | same | same | same outline and pins, 62.8% | same, 62.4% | 3,156,720 um2, 62.4% used | same as `gbb_fix`, 62.7% | same as `gbb_fix`, 62.6% |
| channels (own check) | 75% of tracks | met, dump channel 98 of 106 | same | same | met, dump channel 89 of 106 | met, snapshot channel 149 of 178 (dump channel 53 of 106) | met, snapshot channel 155 of 178 | met, snapshot channel 128 of 178 | met, snapshot channel 161 of 178 |
| IR drop, worse rail | 1.5% per rail, the block's share of 3% (*Integration*, Power) | 0.088% | 0.090% | 0.096% | 0.065% | 0.056% | 0.098% | 0.067% | 0.069% |
| ECO rounds | at most 3% of instances a round | - | 0 changed | 47 resized, 17 moved (0.05% at most a round) | - (new layout) | - (new layout) | - (new layout) | - (new layout, 31 clock gates) | - (new layout) |
| `bench_ms_cycles` | at most 1,054 | 1,033 | 1,033 | 1,032 | 1,033 | 1,033 | 1,032 | 1,033 | 1,033 |
| coverage (lines / branches) | 90% | 99.6% / 99.1% | same | same | 99.6% / 99.1% | 99.6% / 99.1% | 99.6% / 99.1% | 99.6% / 99.1% | 99.6% / 99.1% |
| mutants (all; control) | 26 of 30; 14 of 20 | 30; 18 (run mutants-1) | 30; 18 (run mutants-2) | 30; 18 (run mutants-3) | 30; 18 | 30; 18 (run metal-6) | 30; 18 | 30; 19 | 30; 18 |
| DRC, LVS | no marker | clean | clean | clean | clean | clean | clean | clean | clean |
| density with fill (own check) | kit's density, global and in 800 um windows | met, Metal2 38.57%, lowest window 27.15% | met, 38.55%, 27.13% | met, 38.24%, 26.87% | met, 42.61%, 31.43% | met, 42.32%, 32.46% | met, 38.53%, 26.70% | met, 42.59%, 31.82% | met, 42.66%, 31.93% |
| power (typical, workload), whole run; replay window | none; `gbb_lp` at most 25.8 mW | 31.8; 67.4 mW | 32.7; 69.4 mW | 34.6; 73.7 mW | 32.1; 68.8 mW | 32.0; 68.4 mW | 32.5; 71.3 mW | 15.7; 54.8 mW | 32.5; 69.0 mW |
| size | about 32,000 cells planned | 48,015 cells | same | same | 48,045 cells, 59 spare clusters | 48,127 cells, 59 spare clusters | 47,983 cells | 45,807 cells, 59 spare clusters | 48,272 cells, 59 spare clusters |

## Status

- Every revision carries the RTL repair of eight faults (*Design review*, rows R1 to R8) and is a new layout of it, or timing ECO rounds on the base's new layout (`gbb_eco`, `gbb_fast`), with SIGNOFF PASS in the runs above and its final netlist proven equivalent to its RTL. Its hand-off views come from `make handoff` on the same build, and `runs/views.sha256` holds the SHA-256 of its DEF, netlist and GDS. No release run on a clean clone has been made since the repair.
- `gbb_fix`, `gbb_metal` and `gbb_capture_fix` were a functional ECO and two metal-only changes in releases 1.4 to 1.7. They are new layouts now, and those ECO scripts stay in `eco/` and `eco/make/`, outside the build and CI; they ran last at commit 74da299.
- `gbb_lp`: 15.74 mW on the whole workload against its goal of 25.8 mW (`gbb_metal` 32.03 mW) (*Low-power stepping*).
- Own checks pass on all eight revisions. `make netlist-benches` passes every revision's extra testbenches on its routed netlist.
- CI runs `gbb_compact`'s bench, coverage, mutants and planted faults on its own RTL (`make ci-compact-function`, run ci-compact-function-1 at the commit that added it: 14 of 14 bench runs, 15 of 15 faults; `runs/compact_function_ci.rst`).

Open items (details in `runs/revisions.rst` and `runs/rtl_repair.rst`):

- the layouts on `gbb_fix`'s outline hold their lowest Metal3 window at 25.91 to 26.19%, within a point of the kit's 25%
- no release run on a clean clone since the RTL repair; the layouts of record are the project's build of the runs above
- sign-off's extraction ignores fill and its density deck is off, so timing with fill and density are own checks (*Metal fill*)
- 48,015 cells against the planned 32,000 (*Trial synthesis and the lane count*)
- control mutants 93 and 103 survive sign-off's draw and are proven equivalent (*Mutant proofs*)
- the TopMetal2 feed pitch of 100 um is assumed (*Integration*, Power)
- the low-power stepping's RTL patches (`eco/lp/`) are simulated in no bench in CI, only at its sign-off (`runs/compact_function_ci.rst`)
- limits of `gbb_fix`, `gbb_metal`, `gbb_compact`, `gbb_lp` and `gbb_capture_fix`, listed by revision

## Building and checking

| command | what it does |
|---|---|
| `.ci/run` | the landing check, `make ci` |
| `make signoff` | all eight revisions from a clean checkout to filled GDS, with sign-off and own checks |
| `make handoff`, `make check-checksums` | the views of each revision, and their SHA-256 against `runs/views.sha256` |
| `make model` | the Murphi protocol models |

*Integration*, Make targets, lists every other target. The `signoff` command is a required tool: it is the project's sign-off (`signoff/*.toml`, open items in `signoff/pending`). The synthesis, layout, simulation and equivalence tools, their versions, which tool runs each step and what a new machine needs are in `tools/README.rst`.
