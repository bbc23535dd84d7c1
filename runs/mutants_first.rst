First mutant run
================

The first run of the mutant check stopped before it drew any mutant: with no
mutant on, every bench run but one failed on the design as the checker's
synthesis front end reads it, with tap words about one eighth of the expected
values (``011a005e`` against ``08dc02f4``). The RTL passed the same runs in the
simulator.

Replacing one unit at a time by its netlist from that front end located the
cause in ``capture``. The packing register wrote each sample nibble at a
variable offset (``pack[4 * nibble_index +: 4]``). The front end kept the
meaning, but the Verilog that it writes turns the write into a 64-bit select of
the 4-bit nibble starting below bit 0, which the simulator reads as zero for
every offset but 0. So each snapshot word kept only its first and last
samples. The register is now written through sixteen constant slices, one for
each nibble position (commit 3201f07). The function is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - after the fix (commit 3201f07)
     - 28 of 30
     - 18 of 20
     - 4, 12, 93, 100
   * - after the new tests (commit a072ef4)
     - 30 of 30
     - 18 of 20
     - 93, 103

The new tests: gaps near 2^24 on a range entry, so that the chip sum of the
extrapolator passes 2^23 (mutant 4); requests held through a core reset
released at 40 phases, in the functional and the test mode, whose cycle totals
differ by the reset synchronizer's bypass (mutant 12); and the boundary channels
of the channel count after windows with samples.

Two control mutants survive. Mutant 93 loads the port side's captured write
data in every cycle instead of only at a request. The master must hold
``reg_wdata`` until the acknowledge and the core takes the data before it, so
only a master that breaks the protocol would tell the two apart. Mutant 103
latches the extrapolator's length one slot earlier in the frame, where every
input of that latch already holds the same value, so no input sequence can tell
it apart. Both stay listed as survivors. *Mutant proofs* proves each equal to
the design at the outputs of its module, mutant 93 under the master's hold rule
and with the write data compared while it crosses to the core.
