# gbb: GNSS L1 C/A snapshot correlator

`gbb` is the GNSS L1 C/A tracking and snapshot correlator of an L-band satellite IoT modem, in IHP SG13G2. The front end serves GNSS only in windows between NTN slots, so the block captures each window of 4.092 MS/s samples into an 8 ms snapshot ring and replays it through four correlator lanes at four samples a cycle. Each lane carries a channel's carrier and code NCOs, its C/A code generator, carrier wipe-off and six code-phase taps, and writes a dump record for every millisecond into a result buffer that firmware reads over an asynchronous register port. When the NTN scheduler reports a gap, the gap extrapolator advances the phases of all 256 channels by rate times length, bit for bit as if the NCOs had been stepped through the gap. The block is flat: about 48,000 cells and 13 SRAM macros (8 snapshot, 2 channel state, 3 dual-port dump), with the core clock at 130.94 MHz (7.637 ns) in the base revision and the RTL designed for the 135.04 MHz (7.41 ns) revision.

![routed layout](doc/images/gbb_routed.png)

## Targets and results

Figures come from the sign-off run recorded in `runs/signoff.csv` (run pnr-2 in *Runs*), on the layout built by `make signoff` from commit b16c87c (RTL frozen at e3f9d43). The flow of later commits, up to ba0578b, rebuilds the same routed DEF byte for byte. Timing is at the slow corner (1.08 V, 125 C) with extracted parasitics, 5% OCV and 3% setup uncertainty, and hold at the fast corner as well. The block is flat, so its sign-off timing is already flat timing.

| target | limit | result |
|---|---|---|
| core clock, base revision | 7.637 ns (130.94 MHz) | setup slack +0.692 ns, TNS 0, every mode and corner |
| core clock, faster revision | 7.41 ns (135.04 MHz) after ECO | the base layout already gives +0.465 ns at 7.41 ns (sign-off slack check only); the ECO revision is not built |
| register port clock | 20 ns (50 MHz), asynchronous | met; crossings by synchronizers, handshake and bounded paths (7.41 ns) |
| scan shift | 40 ns (25 MHz) | met in mode `shift` |
| hold, slow and fast corners | 0 ns with 50 ps uncertainty | +0.081 ns |
| setup uncertainty | 3% of the period | 0.23, 0.6 and 1.2 ns in the SDC |
| port budgets | samples 40.49%, gap link 48.59%, events 48.59%, register port 45% | met; port registers within 49 ps of the mean clock arrival |
| outline | 3:2 rectangle at 56% utilization | core 2,276.64 x 1,519.56 um at 56.0% (floorplan), die 3.543 mm2; 62.1% after routing |
| pin edges | samples west, gap link north, register port and events east | all 143 signal pins on their edges |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met |
| static IR drop | 3% per rail (1.5% kept for the block) | 0.058% at the assumed TopMetal2 crossings |
| replay throughput `bench_ms_cycles` | at most 1,054 | 1,033 |
| size | about 32,000 cells planned | 48,374 cells (46,459 logic) at four lanes, the lane count nearest the plan |
| DRC, LVS | no marker, no waiver | 0 markers (main and extra rules; metal density not checked), LVS clean |
| bench, coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 99.6% and 98.7%; 30 of 30 and 18 of 20 |
| scan | full scan, eight chains | seven `core_clk` chains of 923 flops and one `port_clk` chain of 101, each shifted end to end on the final netlist |
| power (estimate, typical corner, workload run) | none | 32.6 mW |

## Status

The base revision is signed off by the command: `SIGNOFF PASS gbb` on run pnr-2, whose record is *Sign-off* in `runs/`. The project's own checks pass for the scan shift through all eight chains and the four-state reset simulation, and one of them misses, so the design as a whole is not signed off yet. Open items, each in `signoff/pending` where it has a figure:

- `channel_use`: the busiest point of three pin channels exceeds the plan's 75% of the horizontal tracks at the channel mouths (snapshot channel 2: 120 of 106 Metal3 tracks; state channel: 162 of 160). Routing itself is clean.
- `placed_wns_741`: placed timing at 7.41 ns is -0.378 ns against the bar of -0.37 ns. After the clock tree the layout meets 7.41 ns.
- The ECO revision (its own sign-off configuration with the frozen database, the ECO scripts, their equivalence proofs and WNS and TNS per round) is not built yet, so its database, GDS and hand-off views do not exist. `make handoff` writes the base revision's views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC) to `build/handoff/gbb`.
- The size exceeds the planned 32,000 cells by 45%, because a lane takes about 7,400 cells (*Trial synthesis and the lane count*).
- The equivalence check of the placed netlist in CI lets an X of the RTL match any value, and two control mutants survive (*First mutant run*).
- The TopMetal2 feed pitch of 100 um is an assumption for the chip (*Integration*).

The RTL is frozen at commit e3f9d43 (*Specification*, RTL freeze).

## Building and checking

| command | what it does |
|---|---|
| `.ci/run` | the landing check: installs what it uses and runs `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks; the reference model's checks; synthesis, floorplan, power grid and placement with the floorplan and scan check; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF |
| `make signoff` | synthesis to GDS from a clean checkout (floorplan, power grid, placement with scan, clock tree, global and detailed routing, closing repair, GDS merge), the pictures, the full sign-off run and the own checks (`make own-checks`) |
| `make handoff` | the hand-off views of the base revision: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist and SDC |
| `make model` | the two Murphi protocol models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `close`, `gds` | single stages; each saves a database and a DEF in `build/pnr` and reruns only when its inputs' content changes |

The sign-off command `signoff` is a required tool: it is the project's sign-off, configured in `signoff/gbb.toml` (with the locked limits in `signoff/gbb.limits.toml`). Open items stand in `signoff/pending`. Synthesis, the router, the simulator and the equivalence checker are installed tools whose commands are kept in `tools/` (see `tools/README.rst` for their versions and which tool runs each step). The flow also uses OpenROAD and KLayout (pictures, GDS merge), Verilator, Python 3, pngquant and rumur.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact reference model in Python and its checks, and the Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and closing stages |
| `scripts/` | floorplan and target checks, scan shift and reset simulations, GDS merge, power sources |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | *Specification*, *Interface*, *Integration*, *Design review* and *Protocol models* |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
