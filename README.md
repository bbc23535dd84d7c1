# gbb: GNSS L1 C/A snapshot correlator

`gbb` is the GNSS L1 C/A snapshot correlator of an L-band satellite IoT modem, in IHP SG13G2. It captures each GNSS window between NTN slots (4.092 MS/s) into an 8 ms snapshot ring, replays it through four correlator lanes, writes a dump record per channel and millisecond for firmware to read over an asynchronous register port, and advances all 256 channels across each NTN gap. The block is flat: 48,064 cells and 13 SRAM macros. The block is delivered in seven revisions: the base `gbb` at 130.94 MHz (7.637 ns, 32 cycles a sample), the ECO revision `gbb_eco` at 135.04 MHz (7.41 ns, 33) and the speed grade `gbb_fast` at 143.27 MHz (6.98 ns, 35), both reached by timing ECO rounds on the frozen routed base, `gbb_fix`, the ECO revision with a timeout on the wait for a gap record, added to the register block by a functional ECO on the same base, with 960 spare cells, `gbb_metal`, a metal-only stepping of `gbb_fix` whose ID reads stepping 0x02, `gbb_compact`, a cost-down derivative at 135.04 MHz that holds the snapshot ring in two 1P 1024x64 macros on a die 10.9% smaller, and `gbb_lp`, a low-power stepping with `gbb_metal`'s function on new base layers that drop into `gbb_fix`'s place, with 31 more clock gates (ID stepping 0x10, 16.6 mW against 32.3 mW). *Specification*, *Interface* and *Integration* are in `doc/`, the run records in `runs/`.

![routed layout](doc/images/gbb_routed.png)

## Targets and results

Release 1.6. Sign-off figures are from runs base-2, eco-1, fast-2, fix-3, metal-2, compact-3 and lp-3 (`runs/signoff.csv`, which run release-1.6 matched on every level); "with fill" and density from the own checks of run release-1.6; the replay window's power from runs replay-1 of each level (`signoff/replay/`, `gbb_metal_replay.toml`, `gbb_lp_replay.toml`; *Low-power stepping*); slow corner unless named.

| target | limit | `gbb` | `gbb_eco` | `gbb_fast` | `gbb_fix` | `gbb_metal` | `gbb_compact` | `gbb_lp` |
|---|---|---|---|---|---|---|---|---|
| core clock setup | 7.637 / 7.41 / 6.98 / 7.41 / 7.41 / 7.41 ns | +0.507 ns | +0.280 ns | +0.064 ns | +0.220 ns | +0.220 ns | +0.531 ns | +0.384 ns |
| with fill (own check) | no miss | +0.406 ns | +0.179 ns | +0.035 ns | +0.122 ns | +0.122 ns | +0.465 ns | +0.247 ns |
| hold, all modes and corners | 0 ns, 50 ps uncertainty | +0.028 ns | +0.028 ns | +0.059 ns | +0.033 ns | +0.033 ns | +0.076 ns | +0.086 ns |
| scan shift at 40 ns | no miss | +0.995 ns | +0.995 ns | +0.562 ns | +0.464 ns | +0.461 ns | +1.311 ns | +1.473 ns |
| port budgets, crossings | *Specification*, Clocks and resets | met | met | met, bound 6.98 ns | met | met | met | met |
| outline | at most 3,543,000 um2; `gbb_compact` at most 3,157,000 um2 | 3,542,957 um2, 62.0% used | same | same | same | same | 3,156,720 um2, 62.6% used | 3,542,957 um2, `gbb_fix`'s outline and pins (frozen) |
| pins, channels, layers | edges; 75% of tracks; no TopMetal2 | met (worst channel 160 of 178) | same | met (159 of 178) | met | met | met (channel 101 of 178) | met (channel 131 of 178) |
| IR drop | 1.5% per rail | 0.056% | 0.058% | 0.061% | 0.058% | 0.058% | 0.057% | 0.059% |
| ECO rounds | at most 3% of instances a round | - | 0 changed | 34 resized (0.06%) | 82 changed (0.13%) | metal only, 3 spares, 4 masks | - (new layout) | - (new layout, 31 clock gates) |
| `bench_ms_cycles` | at most 1,054 | 1,033 | 1,033 | 1,032 | 1,033 | 1,033 | 1,032 | 1,033 |
| bench, coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% / 98.9%; 30, 18 | same | same | same, with `gap_timeout` | same | 99.6% / 98.9%; 30, 18; directed testbench | 99.6% / 98.8%; 30, 18 (19 with `single_sample`, run lp-mut-1); directed testbench |
| DRC, LVS, density with fill | no marker; kit's density | clean; Metal2 38.60% | same GDS | clean; Metal2 38.08% | clean; Metal2 38.52% | clean; Metal2 38.51% | clean; Metal2 38.69% | clean; Metal2 38.62% |
| power (typical, workload), whole run; replay window | none; `gbb_lp` at most 25.8 mW | 31.2; 66.9 mW | 32.1; 68.9 mW | 33.9; 73.1 mW | 32.3; 69.1 mW | 32.3; 69.1 mW | 32.4; 70.5 mW | 16.6; 55.1 mW |
| size | about 32,000 cells planned | 48,064 cells | same | same | 48,193 cells, 960 spares | same cells | 48,333 cells | 45,993 cells, 960 spares |

## Status

- Release 1.6: SIGNOFF PASS on all seven levels in run release-1.6, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 0e96718 with an empty build folder and HOME (119 min): `gbb` 29 passed, `gbb_eco`, `gbb_fast`, `gbb_fix`, `gbb_metal` and `gbb_compact` 30 each, `gbb_lp` 31, the record check passing on each; own checks pass on all seven (*Release 1.6*). Commits after 0e96718 add the mutant-95 trace, the directed run `single_sample` in the extra bench of `gbb_lp` and `gbb_compact` (runs lp-mut-1 and compact-mut-1: bench, coverage, mutants and faults pass) and records.
- `gbb_lp` (run lp-3, `signoff run signoff/gbb_lp.toml --record` on the project's build): SIGNOFF PASS, 31 passed, with `gbb_fix`'s outline, pins, pin order and ports held by `frozen`. Power 16.58 mW on the whole workload (goal at most 25.8 mW; `gbb_metal` 32.25 mW), 55.13 mW in the replay window (69.13 mW); the registers' clock pins gave 13.0 mW and the clock tree 2.8 mW (*Low-power stepping*). 31 clock gates on 2,290 register bits of the extrapolator, result buffer, descriptor queue, capture unit and sequencer datapath, written into the RTL by the power patch with `scan_en` as test enable; `core_regs`, the sequencer's control and the port side stay ungated. The patched modules are proven port-equivalent to `gbb_metal`'s (`make lp-port-equivalence`), and the locked bench, the directed bench, the ring tests and the model checks pass on the patched RTL. Insertion delay of `core_clk` 3.53 to 3.77 ns at the slow corner against 2.82 to 2.95 ns in `gbb_fix` (*Integration*).
- Mutants 93 and 103 (*First mutant run*) are proven equivalent to the design by `make mutant-proofs`: 103 with no assumption, 93 under the register port's hold rule with `xfer_wdata` compared while `xfer_req` is high (*Mutant proofs*).
- `gbb`, `gbb_eco`, `gbb_fast`, `gbb_fix`, `gbb_metal`, `gbb_compact`: layouts as in release 1.5, byte for byte; their figures stand.
- `gbb_metal`: its changed nets keep `gbb_fix`'s wires and only the new connections are routed, as branches, so four masks change (Via1, Metal2, Via2, Metal3) where nine did in release 1.4; the router keeps the clock rule's spacing, and an own check measures every changed wire's distance to each clock wire (least 0.635 um on Metal3 against a rule of 0.44 um; 0.215 um in release 1.4). Run metal-2: SIGNOFF PASS (30 passed), `frozen` with no exception (*Metal-only revision*, Branch route and clock spacing).
- `gbb_compact`: signed off at its locked outline. Its worst path in runs compact-1 and compact-2, a read of `state_ram0` into `u_seq.state_read[53]` (+0.095 ns), went round the state pair for 2.2 mm, because the pair stood against the east edge; the pair now stands 40 um off it and the path has +0.775 ns by the router's extraction. Run compact-3: SIGNOFF PASS (30 passed), die goal met, setup +0.531 ns (+0.465 ns with fill), hold +0.076 ns (+0.048 ns with fill) (*Derivative with two snapshot macros*, Closure at the locked outline). Hand-off views as for the other revisions, with the snapshot read's multicycle exception and its reason in the SDC.
- Capture unit, all revisions: a CAPTURE_STOP that meets a window sample is an erratum (*Interface*, Known deviations), and a flush keeps the ring's head word (*Specification*, Ring addressing); `make capture-tests` checks both on both capture units in CI, and `make compact-sweep` runs the derivative's write-buffer sweep (16,376 runs, all passing in run capture-sweep-1).
- Hand-off (`make -j 3 handoff` on the release clone, 19 min): views of all seven with the fill's load, and one SDC per mode and corner, each read back at its own corner to 0.00 ps on every endpoint (84 rows); `gbb_lp`'s LEF has `gbb_fix`'s outline and 145 pins; `make check-checksums` 24 OK on `runs/views.sha256`, so the release rebuilt the project's views byte for byte.

Open:

- Sign-off's extraction ignores fill, so timing with fill is an own check, which models floating fill as ground capacitance.
- Sign-off's `[decks] density` is not set (its TopMetal2 rule would fail a block that leaves TopMetal2 to the chip); the kit's deck runs as an own check.
- 48,064 cells against the planned 32,000 (*Trial synthesis and the lane count*); two control mutants survive sign-off's draw in every revision, 93 and 103 proven equivalent by `make mutant-proofs` (93 only under the port protocol, with the write data compared while a request is up), and in `gbb_lp` the draw's second survivor in run lp-3 was mutant 95 of the power patch (the queue's entry 1 start word), which the directed run `single_sample` now kills; the TopMetal2 feed pitch of 100 um is assumed (*Integration*); the flow's cell views read up to 32 ps more pessimistic than sign-off's.
- The two capture-unit deviations (*Design review*, rows 32 and 36) are documented and tested, not fixed, in every revision. The ring tests run the capture units alone, so the stop's path from the CTRL write, the dump records and the error bound are read from the RTL, not simulated.
- `gbb_fix`: three clock leaf buffers were added, where the change asked for no new tree cell, because every leaf near the register block is full and far leaves broke the clock slew limit; the 60 spare flops are named under its `[frozen]` exceptions, since sign-off's clock tree item counts every added flop though theirs are tied; sign-off's mutant draw put no mutant in the new logic, so ten planted faults stand in.
- `gbb_compact`: the 2:1 bank select is no stage of its own under the pins, so up to 128 outputs leave the snapshot channel where the plan counted 64 (it routes with no overflow, at most 101 of 178 tracks); a step after global placement moves read registers that the placer leaves away from the channel (8 of 128); sign-off runs the directed testbench only under coverage and mutants, so its planted fault is judged by `make compact-directed`; the write-buffer sweep uses a model of the sequencer.
- `gbb_lp`: synthesis inferred clock gates on only 55 of 2,359 enable bits of the whole design, so the gates are written into the RTL by the power patch; the clock tree grew to 2,048 buffers and takes 62% of the stepping's power, with its upper levels running in every cycle; the power estimate before routing was made on a routed trial, since sign-off's power check needs routed nets; the port equivalence proofs start unreset registers at zero in both copies, and the random-start bench stands in for other start values; the own checks' clock-pin slew item is skipped, as in every revision, since the constraints set no clock-path transition.
- `gbb_metal`: the clock tree's leaf nets carry no spacing rule, so the changed wires are held to the rule from every clock wire, which is stricter than `gbb_fix`'s own routing; clock wires are widened for the router only within 100 um of a changed pin; the search for spare mappings rests on random vectors, so the mapping is chosen by hand.

## Building and checking

| command | what it does |
|---|---|
| `.ci/run` | the landing check: installs what it uses and runs `make ci` |
| `make ci` | lock, bench, coverage and mutants; model checks; the ring tests of both capture units; synthesis to placement with the floorplan and scan checks; equivalence; early sign-off; the same placement, checks and early sign-off for `gbb_compact`, and for `gbb_lp` with its placed netlist proved against its patched RTL |
| `make signoff` | from a clean checkout: all seven revisions to filled GDS, with sign-off and own checks (`SIGNOFF_FLAGS=--release` or `--record`); the derivative's chain runs beside the others, and `gbb_lp` beside `gbb_metal` once `gbb_fix` is built |
| `make eco`, `make eco-fast`, `make eco-fix`, `make eco-metal` | the ECO rounds of `gbb_eco` and `gbb_fast`, the patch with spares, round, proofs and change report of `gbb_fix`, and the spare mapping, held-wire routing with branches, connectivity check, fill, proof and layer comparison of `gbb_metal` (`make metal-planted` shows its checks failing on planted faults); `signoff-eco`, `signoff-fast`, `signoff-fix`, `signoff-metal` sign them off |
| `make compact`, `make compact-signoff` | the derivative `gbb_compact` from synthesis to filled GDS in `build/compact`, then its sign-off and own checks; `make compact-check-floorplan`, `make compact-directed`, `make compact-sweep` and `make own-checks-compact` run its floorplan check, directed testbench, write-buffer sweep and own checks; `make capture-tests` runs the ring tests of both capture units |
| `make lp`, `make lp-signoff` | the low-power stepping `gbb_lp` from its patched sources (`make lp-sources`) to filled GDS in `build/lp`, then its sign-off and own checks; `make lp-check-floorplan`, `make lp-gate-check`, `make lp-equiv-place`, `make lp-directed`, `make lp-capture-tests`, `make lp-model`, `make lp-port-equivalence`, `make power-breakdown-lp`, `make insertion-lp` run its floorplan and scan checks, clock gate check, placed-netlist proof, directed bench, ring tests, model checks, port equivalence against `gbb_metal`, power breakdown and insertion measurement |
| `make mutant-proofs`, `make mutant-proofs-planted`, `make mutant-traces` | the formal proofs of mutants 93 and 103, the same proofs failing on planted inputs, and the trace that tells mutant 95 of `gbb_lp` from the design (`runs/mutant_proofs.rst`) |
| `make power-breakdown-metal` | sign-off's power check on `gbb_metal` over the whole workload and the replay window, summed by unit and kind |
| `make handoff` | views of each revision in `build/handoff/`, read back and checksummed |
| `make checksums`, `make check-checksums` | record and compare the SHA-256 of each revision's DEF, netlist and GDS (`runs/views.sha256`) |
| `make own-checks`, `make density`, `make antenna-strict` | own checks of a layout, outside sign-off |
| `make insertion-fix`, `make insertion` | clock insertion delay at the slow and fast corners and the skew at the port registers, of `gbb_fix` or of the layout that `INSERTION_DEF`, `INSERTION_NETLIST`, `INSERTION_PARASITICS` and `INSERTION_PERIOD` name (`runs/clock_insertion.rst`) |
| `make synth` ... `make gds` | single stages into `build/pnr`, each rerun when its inputs' content changes |
| `make model`, `make setup` | the Murphi protocol models, and the packages they need |

The `signoff` command is a required tool: it is the project's sign-off (`signoff/*.toml`, open items in `signoff/pending`). The synthesis, layout, simulation and equivalence tools, their versions, which tool runs each step and what a new machine needs are in `tools/README.rst`; the repository's folders are described in *Integration*, Repository.
