Trial synthesis and the lane count
==================================

The RTL at commit 1c5c52e was synthesized at 7.41 ns at the slow corner for
every allowed lane count, with registers kept and the kit's technology LEF read
so that wire load comes from the layout estimate. Logic cells are the netlist
without buffers, ties and macros.

.. list-table::
   :header-rows: 1

   * - N_LANES
     - logic cells
     - buffers
     - registers
     - all cells
   * - 4
     - 46,282
     - 1,767
     - 6,551
     - 48,072
   * - 5
     - 53,698
     - 2,127
     - 7,446
     - 55,848
   * - 6
     - 59,907
     - 3,600
     - 8,319
     - 63,530
   * - 7
     - 67,765
     - 3,397
     - 9,214
     - 71,185
   * - 8
     - 75,716
     - 2,680
     - 10,087
     - 78,419

Each lane adds about 7,400 logic cells and the rest of the block is about
16,700, so no allowed count comes near the planned 32,000. The plan's estimate
assumed a lane of about 4,000 cells. Most of the difference is in the lane's
code generator (the jump unit that sets up the G1 and G2 states for any chip
index in six cycles) and the six taps of 17-bit I and Q sums with their dump
registers. Four lanes is the nearest count and was set as the RTL default at
commit 436c1fb. The size check of the sign-off command allows 1.5 times the
locked 64,000 cells, so the block passes it at every count.

Before the lane's pipeline was reworked (commit a76c167) one lane took 10,151
cells. Summing the taps before accumulation, computing the sample phases beside
the oscillator update and moving the dump registers behind a clock gate of
their own brought it to 7,030.

Not done: a netlist below 32,000 cells would need a different lane
architecture (a shared code generator, or fewer taps), which the plan does not
allow.
