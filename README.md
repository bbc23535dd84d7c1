# gbb: GNSS L1 C/A snapshot correlator

`gbb` is the GNSS L1 C/A snapshot correlator of an L-band satellite IoT modem, in IHP SG13G2. It captures each GNSS window between NTN slots (4.092 MS/s) into an 8 ms snapshot ring, replays it through four correlator lanes, writes a dump record per channel and millisecond for firmware to read over an asynchronous register port, and advances all 256 channels across each NTN gap. The block is flat: 48,064 cells and 13 SRAM macros. The block is delivered in four revisions: the base `gbb` at 130.94 MHz (7.637 ns, 32 cycles a sample), the ECO revision `gbb_eco` at 135.04 MHz (7.41 ns, 33) and the speed grade `gbb_fast` at 143.27 MHz (6.98 ns, 35), both reached by timing ECO rounds on the frozen routed base, and `gbb_fix`, the ECO revision with a timeout on the wait for a gap record, added to the register block by a functional ECO on the same base. *Specification*, *Interface* and *Integration* are in `doc/`, the run records in `runs/`.

![routed layout](doc/images/gbb_routed.png)

## Targets and results

Release 1.3. Sign-off figures are from runs base-2, eco-1, fast-2 and fix-1 (`runs/signoff.csv`, unchanged by fill, by the renewed bench in runs renew-base, renew-eco and renew-fast, and by runs release-1.2.1 and release-1.3); "with fill" and density from the own checks of run release-1.3; slow corner unless named.

| target | limit | `gbb` | `gbb_eco` | `gbb_fast` | `gbb_fix` |
|---|---|---|---|---|---|
| core clock setup | 7.637 / 7.41 / 6.98 / 7.41 ns | +0.507 ns | +0.280 ns | +0.064 ns | +0.263 ns |
| with fill (own check) | no miss | +0.406 ns | +0.179 ns | +0.035 ns | +0.113 ns |
| hold, all modes and corners | 0 ns, 50 ps uncertainty | +0.028 ns | +0.028 ns | +0.059 ns | +0.037 ns |
| scan shift at 40 ns | no miss | +0.995 ns | +0.995 ns | +0.562 ns | +0.349 ns |
| port budgets, crossings | *Specification*, Clocks and resets | met | met | met, bound 6.98 ns | met |
| outline | at most 3,543,000 um2 | 3,542,957 um2, 62.0% used | same | same | same |
| pins, channels, layers | edges; 75% of tracks; no TopMetal2 | met (worst channel 160 of 178) | same | met (159 of 178) | met |
| IR drop | 1.5% per rail | 0.056% | 0.058% | 0.061% | 0.058% |
| ECO rounds | at most 3% of instances a round | - | 0 changed | 34 resized (0.06%) | 60 changed (0.10%) |
| `bench_ms_cycles` | at most 1,054 | 1,033 | 1,033 | 1,032 | 1,033 |
| bench, coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% / 98.9%; 30, 18 | same | same | same, with `gap_timeout` |
| DRC, LVS, density with fill | no marker; kit's density | clean; Metal2 38.60% | same GDS | clean; Metal2 38.08% | clean; Metal2 38.60% |
| power (typical, workload) | none | 31.2 mW | 32.1 mW | 33.9 mW | 32.3 mW |
| size | about 32,000 cells planned | 48,064 cells | same | same | 48,193 cells |

## Status

- `gbb`: SIGNOFF PASS (29 passed) in run release-1.3, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 71b7f44; own checks pass. Its routed DEF has been rebuilt byte for byte since release 1.0.
- `gbb_eco`: SIGNOFF PASS (30 passed) in the same run. Its two ECO rounds changed no cell, so its layout is the base's.
- `gbb_fast`: SIGNOFF PASS (30 passed) in the same run, on the renewed testbench. Round 1 resized 34 cells; its fill keeps clear of the nets within 0.15 ns of setup.
- `gbb_fix`: SIGNOFF PASS (30 passed) in the same run, and in run fix-1, which wrote its figures; own checks pass. Its patch added 19 registers, 447 logic cells and 3 clock leaf buffers and removed 147 cells; one timing round changed 60 (*Functional ECO of the register block*).
- Hand-off (`make handoff` on the same clone): views of all four with the fill's load, and one SDC per mode and corner, each read back at its own corner to 0.00 ps on every endpoint (*Release 1.3*).

Open:

- Sign-off's extraction ignores fill, so timing with fill is an own check, which models floating fill as ground capacitance.
- Sign-off's `[decks] density` is not set (its TopMetal2 rule would fail a block that leaves TopMetal2 to the chip); the kit's deck runs as an own check.
- 48,064 cells against the planned 32,000 (*Trial synthesis and the lane count*); two control mutants survive (*First mutant run*); the TopMetal2 feed pitch of 100 um is assumed (*Integration*); the flow's cell views read up to 32 ps more pessimistic than sign-off's.
- `gbb_fix`: three clock leaf buffers were added, where the change asked for no new tree cell, because every leaf near the register block is full and far leaves broke the clock slew limit (named under its `[frozen]` exceptions); the bench does not test both resets together during a wait, nor a core reset in the middle of a GAP_TIMEOUT write; sign-off's mutant draw put no mutant in the new logic, so nine planted faults stand in.

## Building and checking

| command | what it does |
|---|---|
| `.ci/run` | the landing check: installs what it uses and runs `make ci` |
| `make ci` | lock, bench, coverage and mutants; model checks; synthesis to placement with the floorplan and scan checks; equivalence; early sign-off |
| `make signoff` | from a clean checkout: all four revisions to filled GDS, with sign-off and own checks (`SIGNOFF_FLAGS=--release` or `--record`) |
| `make eco`, `make eco-fast`, `make eco-fix` | the ECO rounds of `gbb_eco` and `gbb_fast`, and the patch, round, proofs and change report of `gbb_fix`; `signoff-eco`, `signoff-fast`, `signoff-fix` sign them off |
| `make handoff` | views of each revision in `build/handoff/`, read back and checksummed |
| `make checksums`, `make check-checksums` | record and compare the SHA-256 of each revision's DEF, netlist and GDS (`runs/views.sha256`) |
| `make own-checks`, `make density`, `make antenna-strict` | own checks of a layout, outside sign-off |
| `make synth` ... `make gds` | single stages into `build/pnr`, each rerun when its inputs' content changes |
| `make model`, `make setup` | the Murphi protocol models, and the packages they need |

The `signoff` command is a required tool: it is the project's sign-off (`signoff/*.toml`, open items in `signoff/pending`). The synthesis, layout, simulation and equivalence tools, their versions, which tool runs each step and what a new machine needs are in `tools/README.rst`; the repository's folders are described in *Integration*, Repository.
