First placement on the designed floorplan
=========================================

The six-lane netlist (68,155 cells, 1.02 mm2 of logic) was placed on the
floorplan of the plan, with the outline computed from the netlist at 56%
utilization (core 2,450 x 1,633 um). The scan swap replaced 9,651 flops and the
stitch built seven ``core_clk`` chains of 1,364 or 1,365 flops and one
``port_clk`` chain of 101.

Without timing repair the core clock had +0.149 ns of setup slack at 7.41 ns
with ideal clocks. The block-wide WNS read -2.378 ns, from a bound of 7.41 ns on
``scan_in`` paths in the functional mode that met an 8 ns input delay. The
constraints now give the scan ports their budget in shift mode only (commit
0a1974c).

A global route estimate found 81 overflowing gcell edges, 72 of them on Metal4
in and beside the 90 um state channel, which is the case that the plan's review
warned about. Partial blockages over the channels made the legalizer push cells
up to 766 um away, so they were removed. The overflow at the state channel was
cured later by a soft blockage at its mouth (see *Routing closure*).

Unchecked at this step: timing after repair, per-channel overflow by layer.
