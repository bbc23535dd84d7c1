Functional ECO of the register block
====================================

Revision ``gbb_fix`` is the 135.04 MHz revision with the gap wait timeout
(*Interface*, Gap wait timeout) added to the register block by a functional
ECO on the base's closed, routed layout. The frozen RTL, model and testbench
stay as they are. ``eco/fix/`` holds three patches (RTL, reference model,
testbench), which ``make fix-sources`` applies to copies in ``build/fix/src``,
and ``make eco-fix`` runs each step below as a stage with its own database in
``build/fix/round_N``. The figures are from the build of commit 6b7c344 in the
project's build folder, whose sign-off is run fix-1, except those of the
section Spare cells, which come from the build of commit 88ecce5 (runs fix-2
and fix-3) and hold for release 1.4.

The patched sources
-------------------

The RTL patch adds GAP_TIMEOUT, the wait count, GAP_LATE and IRQ_ENABLE bit 14
to ``core_regs`` (19 registers). The patched model passes its 39 checks
(``make fix-model``; 22 of them new), and fails 13 with the limit compared above
the count and 6 with GAP_LATE set on the level of the late condition
(``GBB_MODEL_FAULT=timeout_above``, ``timeout_level``). The testbench patch
adds the run ``+test=gap_timeout`` with a cycle-by-cycle reference of the
count, GAP_LATE and ``irq``. It was written from *Interface* alone. All 11
runs of ``design_fix.json`` pass on the patched copies at 33 cycles a sample,
``bench_ms_cycles`` stays 1033, and the new run takes 23 s of the 34.5 s
total. Nine faults planted in a copy of the patched ``core_regs`` (count not
cleared, GAP_LATE on the level, bit 14 ignored for ``irq`` or not read back,
``>`` for ``>=``, a count that wraps past 255, a late condition without
GAP_WAIT, LIMIT 0 not disabling, a clear that wins over a set) each make
``gap_timeout`` fail.

The run ``gap_timeout`` also asserts both resets together for 80 ns at four
points of a counting wait (a random cycle of a late wait, an ``epoch`` pulse,
the cycle in which the wait turns late, and a wait with LIMIT 1 or 2), two of
them with a GAP_TIMEOUT write in flight, and a core reset alone in each core
cycle of a GAP_TIMEOUT write. *Interface* (Gap wait timeout, Interrupt) gives
both outcomes. A fault planted for them alone (``eco/fix/reset_fault.patch``,
``irq`` kept through a core reset) passes all 11 runs of the earlier bench and
fails ``gap_timeout`` with 43 failed checks at seed 1, for example::

   BENCH FAIL gap_timeout: irq is 1 in cycle 4165625 while the core is in reset
   BENCH FAIL gap_timeout: irq is 1 during a core reset 0 cycles into a GAP_TIMEOUT write

No fault of the count or GAP_LATE can be told apart by these cases, because
GAP_WAIT is low in reset and clears both. The both-resets case tries four
points a seed, and the core-reset case one clock phase an offset.

Synthesis of the patched copies with the base's settings gives the base's
netlist plus 19 registers, with no clock gate for them, and the proof of it
against the patched RTL passes.

The patch (round 0)
-------------------

``scripts/fix_cones.py`` compares the two synthesized netlists. Resynthesis
renames and restructures most of the base's logic (5,570 of 6,562 registers
have another input cone), so the changed registers are given by name: the
read data register ``u_regs.xfer_rdata`` bits 0 to 7 and 14, and ``u_regs.irq``.
Their fan-in cones and those of the 19 new registers are copied from the
patched netlist into the base's closed database (``eco/fix_patch.tcl``): 447
cells, whose inputs end on 267 existing registers. The old cones, dead once
the changed registers' inputs are rewired, are swept with their antenna
diodes (147 cells). Every new cell is placed at the mean of the placed cells
it connects to, and the new cells alone are legalized. The region around
``core_regs`` is full, so 18 cells moved more than 12 rows, the farthest 164.5
um (``u_regs.errors[6]``).

Each new register is the scan twin of its synthesized flop, inserted in the
``core_clk`` chain of the nearest existing flop, right behind it, with that
flop's ``scan_en`` net. Chain 5 grows from 923 to 935 flops and chain 6 to 930.

Clock leaves
------------

A new clock pin joins the nearest leaf of ``core_clk`` that clocks only flops
and has fewer than 8 sinks, the Liberty fanout limit. Of the 403 leaves 330
are full, and none within 250 um of ``core_regs`` has room. The first patch
hung the 18 farthest registers on 10 leaves 770 to 1,150 um away, which met
timing after round 1 but failed sign-off's clock slew limit at the typical
corner, 166.45 ps against 150 ps at ``u_regs.gap_timeout[6]`` (2 pins). Those
leaves routed with twice the width and spacing did worse, 219.72 ps at 11
pins, because the wider wire's capacitance slows the leaf buffer more than its
lower resistance helps. A leaf within 300 um is therefore required, and where
there is none the patch adds a leaf buffer of the nearest leaf's type beside
the register, on that leaf's parent net (``clknet_22_46__f_clk``, 3 sinks
before, 6 after). Three buffers (``fix_clkbuf_0`` to ``_2``) clock 18 registers,
with 8, 8 and 2 sinks and wires of at most 229 um, and ``u_regs.errors[6]``
joins ``clknet_leaf_231_clk`` (7 sinks before, 250 um). No other tree cell is
added, moved or resized, and no clock gate is added. The buffers are named
under ``except`` with this reason.

The patch's nets and the clock nets that it touched lose their wires, and the
router reroutes them incrementally: no violation, no antenna.

Sign-off's timing of round 0 at 7.41 ns (``round_0/parasitics_run``):

.. code-block:: text

   setup/func/slow_1p08V_125C  -2.8996 ns, u_port.xfer_addr[5]$_DFFE_PP_/Q to u_regs.xfer_rdata[2]$_DFFE_PP_/D;
                               18 of 14061 endpoints miss, by 31.97 ns in all
   capacitance/func/slow       1 pins over; worst rebuffer8019/Y 308.4 fF (at most 300)
   fanout/func/slow            3 pins over; worst rebuffer7320/X 25 (at most 8), u_port.xfer_addr[1]$_DFFE_PP_/Q 9

The copied cones come with the synthesis netlist's sizes, mostly ``_1``
cells, on wires up to 100 fF, and the 19 new reset pins joined one reset net
(25 loads). The read path from the port's address register to the read data
register is a crossing bounded at 7.41 ns. ``rebuffer8019`` drives a long net
to a state RAM whose route did not change, and its load rose past the limit
from the patch's wires beside it.

Round 1
-------

``eco/fix_round_1.tcl`` is the ECO revision's round (electrical repair, then
setup and hold repair against sign-off's parasitics of round 0, with the clock
tree held) with three changes, each from a failed trial:

- The round may change only the cells in the change's scope
  (``round_0/scope.txt``, 4,414 cells): the cone, the cells on its nets,
  sign-off's electrical misses of round 0, and the buffer chains through
  them. Without it the round also resized a buffer before a state RAM input
  that lies outside the change, which left sign-off's hold 29 ps short there
  while the router's timer read it met, and put a delay cell on the base's
  worst hold path.
- Setup repair runs twice. The first pass sizes the drivers and sets apart
  the read data ends that lie far behind the rest (it stopped at -2.165 ns in
  one trial); the second, timed after those sizes, buffers them.
- Hold repair takes the flow's wider margin into the SRAMs (0.1 ns), given as
  extra uncertainty at their clock pins, as the closing stage does.

It changed 60 instances (0.10% of 59,846; 48 resized, 12 buffers added, 18
moved with their new size) and rerouted 143 nets without a violation.

.. list-table:: Sign-off's WNS and TNS at 7.41 ns, in ns
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Check
     - Round 0
     - Round 1
     - With fill
     - ``gbb_eco``
   * - setup, ``func``, slow
     - -2.900 / -31.97
     - +0.263 / 0
     - +0.113 / 0
     - +0.280 / 0
   * - setup, ``func``, fast
     - +2.674 / 0
     - +2.674 / 0
     -
     - +2.678 / 0
   * - setup, ``shift``, slow
     - -2.900 / -31.97
     - +0.349 / 0
     -
     - +0.995 / 0
   * - setup, ``shift``, fast
     - +3.979 / 0
     - +4.981 / 0
     -
     - +5.175 / 0
   * - hold, both modes, slow
     - +0.302 / 0
     - +0.307 / 0
     -
     - +0.297 / 0
   * - hold, both modes, fast
     - +0.039 / 0
     - +0.037 / 0
     - +0.020 / 0
     - +0.028 / 0
   * - electrical misses
     - 4 items
     - 0
     -
     - 0

Round 1 leaves no item of sign-off's slack and electrical checks failing, so
there is no round 2. The worst setup path is the base's own, a state RAM's
read data into ``u_seq.state_read`` (+0.263 ns, 17 ps less than in
``gbb_eco``, since the leaf buffers load their parent net). In ``shift`` the
crossing into the read data register is the worst (+0.349 ns). The worst hold
path runs into a state RAM's data input (+0.037 ns at the fast corner).

Fill and the GDS are made from round 1 as for the other revisions
(``round_1/gbb_filled.def``, ``gbb.gds``).

Proofs and the change report
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Proof
     - Outcome
   * - round 1 against round 0 (netlists)
     - equivalent, register by register
   * - round 0 with the 19 new registers removed and their outputs held at 0,
       against the base's routed netlist (``scripts/fix_hold.py``)
     - equivalent, register by register: with the reset values of the new
       registers every old register and output behaves as in the base
   * - the same with GAP_TIMEOUT bit 0 held at 1
     - not equivalent (exit 1), since 0x00E then reads 1
   * - round 0 as it is, against the base
     - no answer (exit 2), 19 registers without partner
   * - round 1 against the patched RTL's synthesis
     - equivalent

``scripts/fix_report.py`` lists every cell that the patch and the round added,
removed or changed (``build/fix/change_report.tsv``) with the part of the
change that holds it. Every added and changed cell of the patch lies in the
fan-in of a new or changed register in the final netlist, or is a leaf buffer
that clocks new registers alone, and every removed cell lies in the fan-in of
a changed register in the base. Of the round's 78 entries, all lie in those
cones, on their nets, or are new or changed registers, but one: the resized
``rebuffer8019``, on the chain of the patch stage's capacitance miss. The
report fails on a changes file that adds a resized lane flop.

.. code-block:: text

   cells: patch added 469, patch removed 147, round 1 added 12, round 1 moved 18, round 1 resized 48
   cone: 10 changed and 19 new registers, 570 cells in the final cone, 450 in the base cone
   pass: every cell added, removed or changed lies in the change's cone

Sign-off
--------

``signoff/gbb_fix.toml`` has the locked limits, ``period_ns`` at most 7.41,
33 cycles a sample in every bench run (``design_fix.json``, which names the
patched copies), the patched RTL's synthesis as ``files.synth``, and
``[frozen]`` with the base's unfilled routed DEF as start, keeping ports,
pins, pin order, outline, clock tree and placement. Its ``[frozen]`` part
(``signoff/gbb_fix_frozen.toml``) is written by ``make fix-except`` from the
patch's and the round's records. Its ``except`` list names the 19 new
registers (new sinks of the tree), the 3 leaf buffers, the 147 removed cells
and the 3 base cells that round 1 moved with their new size.

Run fix-1 was ``signoff run signoff/gbb_fix.toml --record`` on the filled
round 1 (41 min at ``-j 8``), which wrote the revision's rows of
``runs/signoff.csv`` (commit 71b7f44)::

   SIGNOFF PASS gbb_fix: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - ``gbb_fix``, run fix-1
   * - bench, gate-level simulation
     - 15 of 15 and 22 of 22 runs, with ``gap_timeout``
   * - coverage
     - lines 99.592%, branches 98.904%
   * - mutants
     - all 30 of 30 caught, control 18 of 20 (survivors 93 and 103, the
       same as in the other revisions, in ``reg_port`` and ``gap_extrap``)
   * - frozen
     - 7 of 7, with 22 changes of the clock tree and 151 of the placement
       allowed by ``except``
   * - equiv, rtl
     - against the patched RTL's synthesis and the patched RTL
   * - setup, hold (sign-off)
     - +0.263 ns, +0.037 ns
   * - IR drop
     - 0.058% (VDD), 0.043% (VSS)
   * - power (typical, workload)
     - 32.25 mW
   * - size
     - 48,193 synthesized cells, 927,690 um2 of cells

Sign-off's draw of 30 and 20 mutants put none in the new logic, so the nine
faults planted in it for the testbench (above) stand for mutants there.

The own checks (``make own-checks-fix``) all pass on round 1: scan shift
through all eight chains with the new lengths (935 and 930 flops on chains 5
and 6, 1,918 bits each, no mismatch), the four-state reset simulation, the
targets, timing with fill (setup +0.113 ns in ``func`` at the slow corner, 127
ps less than without fill against 78 ps in ``gbb_eco``, hold +0.020 ns at the
fast corner), and the kit's density deck on the filled GDS (Metal2 38.60%,
every layer within its rules).

Spare cells
-----------

``gbb_fix`` is the stepping whose base layers come next, so its patch stage
also places spare cells (``eco/fix_spares.tcl``, *Specification*, Spare
cells), after the patch's own cells and leaf buffers and before the round. A
cluster is 16 cells: two inverters, two NAND2, two NOR2, an AND-OR-invert, an
OR-AND-invert, a MUX2, an XOR2, a buffer, a scan flop with reset and four tie
cells for its 27 inputs. Clusters go on a 180 um grid over the standard cell
area and a 90 um grid over the middle half of the ``core_regs`` registers and
of the sequencer's control registers, outside the macro stacks and their pin
channels. Each is placed into free sites with every other cell locked, so no
existing cell moves. ``spares.tsv`` in ``round_0`` lists every spare with its
grid point and place.

A first trial with a 200 um grid, the dense grid over the middle 80% of the
registers and a 50 um limit on a cell's distance from its point left 6 of 43
clusters without room, and came to 0.97% of the instances, under the 1% that
the stepping asks for. The grid was set to 180 and 90 um, the dense window to
the middle half, and the limit to 80 um (the scan flop is 16.8 um wide and
finds a gap that long only some rows away in the busiest areas):

.. list-table:: Spare cells of run fix-3
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - clusters placed
     - 60 (46 on the 180 um grid, 14 on the 90 um grid), 5 points without room
   * - cells
     - 960, 1.57% of the 61,115 instances (spares included)
   * - area
     - 13,390 um2
   * - standard cell area (sign-off)
     - 927,688 um2 before, 941,062 um2 with the spares
   * - core utilization (legalizer, macros included)
     - 63.44% before, 63.83% with the spares
   * - farthest cell from its grid point
     - 78.1 um
   * - pin channels
     - no spare inside a macro stack or its channels (checked in the stage)

.. image:: ../doc/images/gbb_fix_spares.png
   :alt: spare clusters over the cell density, 180 um grid in red, 90 um grid in yellow

The round then ran on a layout with the spares. It changed 82 instances (48
resized, 12 buffers added, 22 moved with their new size) and rerouted 140
nets, and sign-off's timing of round 1 reads setup +0.220 ns and hold
+0.033 ns, against +0.263 and +0.037 ns without spares (run fix-1). The
proofs pass as before: round 1 against round 0, round 0 with the new
registers held at 0 against the base (``scripts/fix_hold.py`` also removes the
spares, whose outputs float), and the final netlist against the patched RTL,
which leaves the spare flops without a partner and passes. The change report
places every spare in the spare set and fails if one connects to a cell that
is not a spare.

With the ``[frozen]`` keep list unchanged, run fix-2 failed ``frozen`` on two
items. ``clock_tree`` counted the 60 spare flops as added flops, though their
clock pins are tied low and they join no clock net, and ``placement`` named
``u_port.xfer_addr[0]``, which round 1 had moved with its new size. The
except list was written by ``make fix-except`` for the earlier round, so it
was renewed: it now names the spare flops, with that reason, and the four
base cells that this round moved. Frozen then passed 7 of 7.

Run fix-3 is ``signoff run signoff/gbb_fix.toml --record`` on the layout with
spares and the extended bench, which wrote the revision's rows of
``runs/signoff.csv`` (37 min at ``-j 8``)::

   SIGNOFF PASS gbb_fix: 30 passed; not applicable: rebuilt, levels, faults, record

Bench 15 of 15 and gate level 22 of 22 with the extended ``gap_timeout``,
coverage 99.592% of lines and 98.904% of branches, mutants 30 of 30 and 18 of
20 (the same two survivors), frozen 7 of 7, equiv and rtl, DRC and LVS clean,
setup +0.220 ns, hold +0.033 ns, 32.25 mW, 941,062 um2 of cells. Sign-off's
mutant draw again put none in the new logic.

The own checks on round 1 pass: scan shift of all eight chains with no
mismatch (the spare flops join none), the reset simulation with the
revision's own sources and bench, the targets, timing with fill (setup
+0.122 ns in ``func`` at the slow corner, hold +0.016 ns at the fast corner)
and the kit's density deck.
