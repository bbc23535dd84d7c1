Derivative with two snapshot macros
===================================

``gbb_compact`` holds the snapshot ring in two 1P 1024x64 macros and has its
own outline (*Specification*, Derivative ``gbb_compact``). It is built by
``make compact`` in ``build/compact`` and judged by
``signoff/gbb_compact.toml``. The figures below come from the project's build
folder at the commits named.

Trial synthesis and outline
---------------------------

Synthesis with the base's settings at 7.41 ns (``make compact-synth``) gave
these counts. The first RTL is that of commit 74b084b, the frozen one that of
6e9195d, after the review (*Design review*, rows 30 to 38).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Logic
     - Buffers
     - Registers
     - Clock gates
     - Standard cells
   * - first (74b084b)
     - 47,668
     - 45,725
     - 1,926
     - 6,520
     - 8
     - 708,166 um²
   * - frozen (6e9195d)
     - 48,340
     - 46,516
     - 1,807
     - 6,670
     - 8
     - 720,818 um²
   * - ``gbb`` at its freeze
     - 48,374
     - 46,459
     - 1,892
     - 6,562
     - 8
     - 714,775 um²

The four-word write buffer adds 150 registers. With the macros' 1,003,053 um²
at 56%, the first netlist gave a core of 2,141.28 × 1,428.84 um and the frozen
one 2,148.96 × 1,432.62 um, which the flow uses. The die is 2,169.12 ×
1,455.30 um, 3,156,720 um², 10.9% less than the base's 3,542,966 um².

Placement and the read exception
--------------------------------

The first placement (run compact-0, first RTL) missed 7.41 ns by 0.586 ns. The
scan swap replaces every flop, and the multicycle exception names the read
registers' pins, so the timer dropped it (STA-3294) and repair worked on the
128 macro-to-register paths as if they had one cycle. The worst paths left
behind were a reset recovery to ``u_capture.read_1[0]`` through a chain of
repair buffers and the extrapolator's offset sum::

    worst slack max -0.586
    u_capture.read_1[0]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    6.96    7.55   -0.59 (VIOLATED)
    u_extrap.e1_offset_low[29]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.82    7.31   -0.49 (VIOLATED)

The placement stage now reads the constraints again after the swap. The same
placement then had +0.422 ns with no negative path, and compact-0 went on to a
routed layout with no overflow, no routing violation and +0.229 ns setup and
+0.075 ns hold in the router's report after closing. Its GDS lacked the 1024x64
layout, because the merge script knew only the base's macros; it now takes
every macro that the DEF names and fails on a macro without a layout.

Read registers and the channel
------------------------------

In compact-0 the placer put 80 of the 128 read registers in the channel and the
rest at its mouth. Three trials fenced them (run compact-fence), each with the
first RTL. A region over the channel west of a 60 um mouth made the placer
spread the registers evenly over it, so every register output had to leave
through the mouth, and global routing ended with 3,182 overflowing gcell edges,
those read all at the mouth (for example ``capacity:20 usage:34`` at x 785 um).
The same region west of the base's 200 um mouth still had 4,469 after seven of
the router's extra iterations, and a region over the channel and a band at its
mouth 3,319 after fifteen. Both were stopped there, and the fences were
dropped.

Run compact-1 (frozen RTL, no fence) placed 76 registers in the channel and
50 at its mouth, and two bits of ``snap_ram0`` (``read_reg[28]`` and
``read_reg[30]``) below the pair at y 329 um, about 350 um from their pins.
The floorplan check failed on them::

    FAIL  read registers in the snapshot channel (76) or within 200 um of its mouth beside the pair (50) of 128

The placement stage now moves a read register that global placement leaves
outside the channel and its mouth band to the nearest point of the band, and
detailed placement legalizes it. In compact-2 it moved 4 of 128, the check
passed (75 in the channel, 53 at the mouth) and global routing had no overflow.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 10 10 10 10 18

   * - Run
     - Stage
     - Core
     - WNS
     - TNS
     - Hold
     - Overflow
     - Notes
   * - compact-0
     - placed
     - 2,141 × 1,429
     - -0.586
     - -7.65
     -
     -
     - exception dropped at the scan swap
   * - compact-0
     - placed, closed
     - 2,141 × 1,429
     - +0.422, +0.229
     - 0
     - +0.075
     - 0
     - constraints read again; 0 routing violations
   * - compact-fence
     - global route
     - 2,141 × 1,429
     -
     -
     -
     - 3,182; 4,469 and 3,319 when stopped
     - read registers fenced
   * - compact-1
     - placed
     - 2,149 × 1,433
     - +0.546
     - 0
     -
     -
     - frozen RTL, 60% utilization after repair
   * - compact-1
     - tree
     - 2,149 × 1,433
     - +0.495
     - 0
     - +0.053
     -
     -
   * - compact-1
     - global route
     - 2,149 × 1,433
     - +0.068
     - 0
     - +0.089
     - 0
     -
   * - compact-1
     - routed, closed
     - 2,149 × 1,433
     - +0.401, +0.400
     - 0
     - +0.072, +0.088
     - 0
     - 0 routing violations
   * - compact-1
     - sign-off
     - 2,149 × 1,433
     - +0.385
     - 0
     - +0.102
     - 0
     - 28 passed, 3 failed
   * - compact-2
     - placed
     - 2,149 × 1,433
     - +0.454
     - 0
     -
     -
     - 4 read registers moved
   * - compact-2
     - tree, global route
     - 2,149 × 1,433
     - +0.451, +0.156
     - 0
     - +0.051, +0.081
     - 0
     -
   * - compact-2
     - routed, closed
     - 2,149 × 1,433
     - +0.148, +0.146
     - 0
     - +0.052, +0.052
     - 0
     - 0 routing violations
   * - compact-2
     - sign-off
     - 2,149 × 1,433
     - +0.095
     - 0
     - +0.106
     - 0
     - SIGNOFF PASS, 30 passed

Sign-off
--------

Run compact-1 is ``signoff run signoff/gbb_compact.toml`` on the layout that
``make compact`` built from the frozen RTL and the flow of commit 311d1bf, with
the configuration of commit c024941 (35 min). It ended in SIGNOFF FAIL with 28 checks
passed and three failed, none of them in the layout:

- ``crossings``: the configuration had lost the base's five ``[[crossing]]``
  entries when it was written, so 3,365 crossings had no scheme. They are the
  base's, and the same crossings pass with them in compact-2.
- ``faults``: five planted faults failed the bench as they must. The sixth,
  the one-word write buffer, made the directed testbench fail under
  ``coverage``, which sign-off counts as an error of the run, not as a failed
  item. The fault is now judged by ``make compact-directed``, the project's own
  run of the directed testbench, which it fails on three runs (``end_short``,
  ``end_long``, ``segment7``, by the buffer assertion and by dump records such
  as ``record 4 (channel 0, window 2, ms 0) word 1 reads 0003ffe3, expected
  0001ffdf``).
- ``record``: ``runs/signoff.csv`` had no row for the level yet.

It had 0 DRC markers, LVS clean, setup +0.385 ns and hold +0.102 ns (fast
corner), 32.97 mW on the workload and 0.061% IR drop. The rest of the
function checks passed: bench 14 of 14 with ``bench_ms_cycles`` 1,032,
coverage 99.60% of lines and 98.89% of branches, mutants 30 of 30 and 18 of
20 (survivors 92 in ``reg_port`` and 102 in ``gap_extrap``, the base's own),
gate-level 20 of 20, equivalence and RTL match.

Run compact-2 is ``make compact`` and then ``signoff run
signoff/gbb_compact.toml --record`` on the project's build of commit ba9671e,
with the register move and the crossings (36 min for the sign-off). It ended::

    PASS  drc          3 of 3 items passed, 2162 s
    PASS  faults       6 of 6 items passed, 121 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gbb_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup is +0.095 ns at the slow corner, on a read of ``state_ram0`` into
``u_seq.state_read[53]`` (the next path has +0.539 ns), hold +0.106 ns at the
fast corner, scan shift +1.225 ns. The cells take 925,683 um² (59,088
placed), 62.65% of the core with the macros, the wires 3.19 m. Power on the
workload is 32.27 mW and the IR drop 0.071%. The routed DEF equals the one of
the same flow at four threads (``build/compact_trial``) byte for byte.

The own checks (``make own-checks-compact``) pass on compact-2:

- scan shift through all eight chains (939, 939, 939, 938, 938, 938, 938 and
  101 flops), 1,926 bits each, no mismatch;
- the reset simulation on the RTL and the routed netlist;
- the targets: 62.65% utilization, 46.25% cell density in the rows, every pin
  on its edge, the snapshot channel at most 111 of 178 Metal3 tracks and 109
  of 178 on Metal5, the clocks' port and macro arrivals within their limits
  (core_clk skew 112 ps slow, 46 ps fast);
- timing with fill: setup +0.068 to +0.077 ns and hold +0.085 to +0.090 ns at
  the slow and fast corners, scan shift setup +1.128 to +1.010 ns;
- density with fill within the kit's rules, Metal2 at 38.87%.

``make compact-check-floorplan`` passes, and CI (``.ci/run`` on a clean clone
of ba9671e with an empty HOME) passed in 6 min 53 s with the derivative's
placement, floorplan check and early sign-off.

Released views
--------------

The derivative's flow changed scripts that the released revisions share
(``flow/settings.tcl``, ``flow/pdn.tcl``, ``flow/place.tcl``, the Makefile,
``tools/synth.tcl``, ``scripts/merge_gds.py``), each so that the base's
behaviour stands when no derivative is named. The base was built from
synthesis to GDS on a clean clone of ba9671e, and its four views equal
``views.sha256``. In the project's build folder the base was then rebuilt from
synthesis, ``gbb_eco``'s and ``gbb_fast``'s rounds, ``gbb_fix``'s patch stage
and rounds and ``gbb_metal``'s mapping, held routing and fill ran again on it,
and ``make check-checksums`` reported 16 OK, so no released view changed.

What was not done
-----------------

- The derivative has no hand-off views and is not in a release. Its die-area
  goal is not yet in its locked limits.
- Rows 32 and 36 of *Design review* are faults of the base's capture unit,
  which the derivative keeps; they are not fixed in any revision.
- The 2:1 bank select is not a stage of its own under the pins, so up to 128
  outputs leave the channel where the plan counted 64. The channel routes with
  no overflow.
- Sign-off runs the directed testbench only under coverage and mutants; its
  fault is judged by the project's own run of it.
- The sweep of 66,408 runs behind row 31 used a harness of the capture unit
  alone outside the project, with a sequencer model that pauses 25 cycles
  between groups.

