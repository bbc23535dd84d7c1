Sign-off
========

Two full sign-off runs were made on the four-lane layout with the RTL of
commit e3f9d43, both with ``make signoff``'s steps (synthesis to GDS, the power
sources at the assumed TopMetal2 crossings, ``signoff run signoff/gbb.toml -j
8``, then ``make own-checks``). Both modes (``func`` and ``shift``) were timed
at the slow, typical and fast corners.

First run (pnr-1)
-----------------

The first run, on the layout of commit f64cc52, failed three checks::

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.16529 ns, u_capture.c_select[0] to u_capture.bus_data[5]
   FAIL  gatesim      18 of 20 items passed
         fail synth/test=reset_sweep and final/test=reset_sweep: ID reads 00000000 after a core reset in test mode
   FAIL  drc          3 of 4 items passed
         fail rule/NW.b1: 1 marker at (402.64, 278.55)

Slack. The router read +0.372 ns on the same layout. The path runs from the
bank select through the bank and quarter mux into the sample bus register,
over three long nets, each driven by a ``buf_1`` that timing repair had
inserted (223 fF, 217 fF and 137 fF). Sign-off extracts the slow corner with
about 12% more wire resistance and capacitance than the router's estimate, and
behind such small drivers that costs half a nanosecond. A closing stage now
resizes cells on the routed database against sign-off's own extraction of it
(``make close``). On this layout it upsized one cell and rerouted two nets, and
the path went from -0.223 ns to +0.062 ns by the timer's own reading of the
sign-off parasitics. Scaling the router's wire estimates by 1.12 throughout
the flow was tried first and abandoned: the placement and repair came out
differently and the routed slack fell to -0.41 ns.

Gate-level simulation. The held read was never acknowledged, because the
bench's class tasks wrote ``rst_n``, ``reg_rst_n`` and ``test_mode`` straight
to the design's inputs, and the simulator did not re-evaluate the netlist's
term ``rst_n & test_mode`` after its start value. The bench now drives these
pins through edge processes (commit b16c87c). No RTL changed. Before that,
test mode was also held at 0 for netlist comparisons, which was wrong for an
input that the RTL has; only ``scan_en`` is held now (commit aff5857).

DRC. A flipped standard-cell row 2 um above ``snap_ram0`` brought a cell's
n-well within 1.8 um of the macro's. Rows now start 4 um from a macro's pin
edges (commit 8d3f8f3), which costs one row on each side of every channel.

Second run (pnr-2)
------------------

The second run, on the layout of commit b16c87c, passed. The flow of later
commits (up to ba0578b, which adds the hand-off stage) rebuilds the same routed
DEF byte for byte::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed, 1475 s
   SIGNOFF PASS gbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.69163 hold_slack_ns=0.081179 power_mw=32.608 die_area_um2=3.543e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr-1
     - pnr-2
   * - setup slack at 7.637 ns (ns)
     - -0.165
     - +0.692
   * - hold slack (ns)
     - +0.070
     - +0.081
   * - DRC markers
     - 1
     - 0
   * - cell area (um2)
     - 931,740
     - 928,855
   * - power, typical corner (mW)
     - 32.19
     - 32.61
   * - static IR drop (% of 1.2 V)
     -
     - 0.058
   * - clock skew / latency (ns)
     -
     - 0.127 / 2.94

Coverage reached 99.6% of lines and 98.7% of branches, and the mutants were
caught at 30 of 30 over all modules and 18 of 20 in control logic (see *First
mutant run* for the two survivors). The power figure comes from the workload
run, and its macro share (0.79 mW) rests on the SRAMs' Liberty power tables,
so it is an estimate.

The same layout timed at 7.41 ns (``-D core_period=7.41 --only slack``) passes
with +0.465 ns of setup slack and +0.081 ns of hold slack. Its worst paths are
the state RAM's reads into the sequencer's read register
(``state_ram1.u_macro`` to ``u_seq.state_read[115]``, +0.465 ns, and four more
bits of that register below +0.64 ns).

The own checks passed the scan shift through all eight chains (923 flops in
each ``core_clk`` chain, 101 in the ``port_clk`` chain) and the four-state
reset simulation, and failed the channel use at three channel mouths::

   FAIL  snapshot channel 1 60.0 um wide: Metal3 peak 110 at x 634 um, average 59, of 106
   FAIL  snapshot channel 2 60.0 um wide: Metal3 peak 120 at x 776 um, average 72, of 106
   FAIL  state channel 90.0 um wide: Metal3 peak 162 at x 1517 um, average 86, of 160

The router finished these channels without a violation, so the miss is of the
plan's 75% margin, not of routability. It stands in the pending list.

Placed timing at 7.41 ns is -0.378 ns, just past the bar of -0.37 ns, on
``u_result.slot_write[1]`` to ``u_result.dump_addr[21]``. Timing repair had
reached +0.833 ns before legalization, which moved repair buffers out of the
halos and channels by up to 148 um. A second repair after legalization met the
bar (+0.647 ns), but the routed layout then read +0.192 ns at 7.637 ns and
-0.035 ns at 7.41 ns in the router's reports, against +0.749 ns and +0.522 ns
without it, so it was not kept and the miss stands in the pending list.

Unchecked: IR drop with the chip's own grid (the sources are ideal at the
assumed crossings), the metal density rules (no fill beyond the filler cells is
drawn), and the antenna deck's stricter reading of diodes that the sign-off
notes describe.

Later runs
----------

The base was closed again at its own period with wider pin channels (runs
base-1 and base-2, record *Closure of the base*), and the ECO revision was
signed off on base-2's database (run eco-1, record *ECO rounds of the faster
revision*). ``signoff.csv`` now holds the figures of base-2 (``gbb``) and
eco-1 (``gbb_eco``).
