# gbb: GNSS L1 C/A snapshot correlator

`gbb` is the GNSS L1 C/A snapshot correlator of an L-band satellite IoT modem, in IHP SG13G2. It captures each GNSS window between NTN slots (4.092 MS/s) into an 8 ms snapshot ring, replays it through four correlator lanes, writes a dump record per channel and millisecond for firmware to read over an asynchronous register port, and advances all 256 channels across each NTN gap. The block is flat: 48,064 cells and 13 SRAM macros. The block is delivered in five revisions: the base `gbb` at 130.94 MHz (7.637 ns, 32 cycles a sample), the ECO revision `gbb_eco` at 135.04 MHz (7.41 ns, 33) and the speed grade `gbb_fast` at 143.27 MHz (6.98 ns, 35), both reached by timing ECO rounds on the frozen routed base, `gbb_fix`, the ECO revision with a timeout on the wait for a gap record, added to the register block by a functional ECO on the same base, with 960 spare cells, and `gbb_metal`, a metal-only stepping of `gbb_fix` whose ID reads stepping 0x02. A cost-down derivative, `gbb_compact`, holds the snapshot ring in two 1P 1024x64 macros on a die 10.9% smaller; its RTL is frozen and its first full pass passed sign-off (run compact-2), but it is not signed off for a release yet, since its outline has not joined its locked limits and it has no hand-off views. *Specification*, *Interface* and *Integration* are in `doc/`, the run records in `runs/`.

![routed layout](doc/images/gbb_routed.png)

## Targets and results

Release 1.4. Sign-off figures are from runs base-2, eco-1, fast-2, fix-3 and metal-1 (`runs/signoff.csv`, unchanged by fill, by the renewed bench and by runs release-1.2.1 to release-1.4); "with fill" and density from the own checks of run release-1.4; slow corner unless named. The derivative's column is run compact-2 (sign-off and own checks on the project's build of commit ba9671e); it is not in a release.

| target | limit | `gbb` | `gbb_eco` | `gbb_fast` | `gbb_fix` | `gbb_metal` | `gbb_compact` |
|---|---|---|---|---|---|---|---|
| core clock setup | 7.637 / 7.41 / 6.98 / 7.41 / 7.41 / 7.41 ns | +0.507 ns | +0.280 ns | +0.064 ns | +0.220 ns | +0.220 ns | +0.095 ns |
| with fill (own check) | no miss | +0.406 ns | +0.179 ns | +0.035 ns | +0.122 ns | +0.122 ns | +0.077 ns |
| hold, all modes and corners | 0 ns, 50 ps uncertainty | +0.028 ns | +0.028 ns | +0.059 ns | +0.033 ns | +0.033 ns | +0.106 ns |
| scan shift at 40 ns | no miss | +0.995 ns | +0.995 ns | +0.562 ns | +0.464 ns | +0.470 ns | +1.225 ns |
| port budgets, crossings | *Specification*, Clocks and resets | met | met | met, bound 6.98 ns | met | met | met |
| outline | at most 3,543,000 um2 | 3,542,957 um2, 62.0% used | same | same | same | same | 3,156,720 um2 (no goal yet), 62.7% used |
| pins, channels, layers | edges; 75% of tracks; no TopMetal2 | met (worst channel 160 of 178) | same | met (159 of 178) | met | met | met (channel 111 of 178) |
| IR drop | 1.5% per rail | 0.056% | 0.058% | 0.061% | 0.058% | 0.058% | 0.071% |
| ECO rounds | at most 3% of instances a round | - | 0 changed | 34 resized (0.06%) | 82 changed (0.13%) | metal only, 3 spares | - (new layout) |
| `bench_ms_cycles` | at most 1,054 | 1,033 | 1,033 | 1,032 | 1,033 | 1,033 | 1,032 |
| bench, coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% / 98.9%; 30, 18 | same | same | same, with `gap_timeout` | same | 99.6% / 98.9%; 30, 18; directed testbench |
| DRC, LVS, density with fill | no marker; kit's density | clean; Metal2 38.60% | same GDS | clean; Metal2 38.08% | clean; Metal2 38.52% | clean; Metal2 38.50% | clean; Metal2 38.87% |
| power (typical, workload) | none | 31.2 mW | 32.1 mW | 33.9 mW | 32.3 mW | 32.3 mW | 32.3 mW |
| size | about 32,000 cells planned | 48,064 cells | same | same | 48,193 cells, 960 spares | same cells | 48,333 cells |

## Status

- `gbb`, `gbb_eco`, `gbb_fast`: SIGNOFF PASS (29, 30 and 30 passed) in run release-1.4, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 88ecce5; own checks pass; layouts as in release 1.2.1, byte for byte.
- `gbb_fix`: SIGNOFF PASS (30 passed) in run release-1.4, again after a pull of the release commit cdacc37, which adds the rows of run fix-3, and in run fix-3, which wrote its figures. Since release 1.4 its patch stage also places 960 spare cells in 60 clusters (13,390 um2, 1.57% of the instances), so its views changed (*Functional ECO of the register block*, Spare cells). The bench now tests both resets together during a wait and a core reset in each cycle of a GAP_TIMEOUT write.
- `gbb_metal`: SIGNOFF PASS (30 passed) after the pull of cdacc37 in the release clone, and in run metal-1, which wrote its figures; at 88ecce5 it failed only the record check, for want of its rows (*Release 1.4*). Own checks pass, with the GDS comparison: every layer below Metal1 equals `gbb_fix`'s, and Metal1 fill, Via1 to Metal5 differ (*Metal-only revision*).
- `gbb_compact`: SIGNOFF PASS (30 passed) in run compact-2, its first full pass (`make compact`, then `signoff run signoff/gbb_compact.toml --record` on the project's build of ba9671e); own checks pass (*Derivative with two snapshot macros*). RTL frozen at 6e9195d (48,340 cells, 720,818 um2 of cells); core 2,148.96 x 1,432.62 um, die 2,169.12 x 1,455.30 um, 3,156,720 um2, 10.9% below the base's. Closure at its locked outline, hand-off views and a release are still to come. With the flow changes it brought, all five released revisions were rebuilt in the project's build folder, and `make check-checksums` reports 16 OK.
- Hand-off (`make handoff` on a second clean clone of 88ecce5): views of all five with the fill's load, and one SDC per mode and corner, each read back at its own corner to 0.00 ps on every endpoint; `make check-checksums` 16 OK on `runs/views.sha256` (*Release 1.4*).

Open:

- Sign-off's extraction ignores fill, so timing with fill is an own check, which models floating fill as ground capacitance.
- Sign-off's `[decks] density` is not set (its TopMetal2 rule would fail a block that leaves TopMetal2 to the chip); the kit's deck runs as an own check.
- 48,064 cells against the planned 32,000 (*Trial synthesis and the lane count*); two control mutants survive (*First mutant run*); the TopMetal2 feed pitch of 100 um is assumed (*Integration*); the flow's cell views read up to 32 ps more pessimistic than sign-off's.
- `gbb_fix`: three clock leaf buffers were added, where the change asked for no new tree cell, because every leaf near the register block is full and far leaves broke the clock slew limit; the 60 spare flops are named under its `[frozen]` exceptions, since sign-off's clock tree item counts every added flop though theirs are tied; sign-off's mutant draw put no mutant in the new logic, so ten planted faults stand in.
- `gbb_compact`: not released and without hand-off views; its die-area goal is not yet in its locked limits. A CAPTURE_STOP in a cycle with a window sample counts the sample but does not store it, and a flush does not restart the ring at word 0 as *Specification* says (*Design review*, rows 32 and 36); both are in the base's capture unit and so in every revision. The 2:1 bank select is no stage of its own under the pins, so up to 128 outputs leave the snapshot channel where the plan counted 64 (it routes with no overflow); a step after global placement moves read registers that the placer leaves away from the channel (4 of 128); sign-off runs the directed testbench only under coverage and mutants, so its planted fault is judged by `make compact-directed`; the write-buffer sweep behind review row 31 ran on a harness outside the project.
- `gbb_metal`: one changed net, `_002217_`, is routed again whole, so Via3 to Metal5 change where a branch would have served; held clock nets keep their wires but not their wider spacing rule while the change is routed; the search for spare mappings rests on random vectors, and its cheapest candidate was not proven, so the mapping is chosen by hand.

## Building and checking

| command | what it does |
|---|---|
| `.ci/run` | the landing check: installs what it uses and runs `make ci` |
| `make ci` | lock, bench, coverage and mutants; model checks; synthesis to placement with the floorplan and scan checks; equivalence; early sign-off; the same placement, checks and early sign-off for `gbb_compact` |
| `make signoff` | from a clean checkout: all five revisions to filled GDS, with sign-off and own checks (`SIGNOFF_FLAGS=--release` or `--record`) |
| `make eco`, `make eco-fast`, `make eco-fix`, `make eco-metal` | the ECO rounds of `gbb_eco` and `gbb_fast`, the patch with spares, round, proofs and change report of `gbb_fix`, and the spare mapping, held-wire routing, fill, proof and layer comparison of `gbb_metal`; `signoff-eco`, `signoff-fast`, `signoff-fix`, `signoff-metal` sign them off |
| `make compact`, `make compact-signoff` | the derivative `gbb_compact` from synthesis to filled GDS in `build/compact`, then its sign-off and own checks; `make compact-check-floorplan`, `make compact-directed` and `make own-checks-compact` run its floorplan check, directed testbench and own checks |
| `make handoff` | views of each revision in `build/handoff/`, read back and checksummed |
| `make checksums`, `make check-checksums` | record and compare the SHA-256 of each revision's DEF, netlist and GDS (`runs/views.sha256`) |
| `make own-checks`, `make density`, `make antenna-strict` | own checks of a layout, outside sign-off |
| `make synth` ... `make gds` | single stages into `build/pnr`, each rerun when its inputs' content changes |
| `make model`, `make setup` | the Murphi protocol models, and the packages they need |

The `signoff` command is a required tool: it is the project's sign-off (`signoff/*.toml`, open items in `signoff/pending`). The synthesis, layout, simulation and equivalence tools, their versions, which tool runs each step and what a new machine needs are in `tools/README.rst`; the repository's folders are described in *Integration*, Repository.
