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

Closure at the locked outline
-----------------------------

The derivative's outline joined its locked limits as a goal, a die of at most
3,157,000 um², which the outline of run compact-2 meets (3,156,720 um²). Its
worst path stood apart: +0.095 ns at sign-off against +0.539 ns for the next,
and +0.077 ns with fill. Both runs were read at their worst path, compact-1
after a rebuild of its layout from commit 311d1bf at eight threads in a
separate folder, with the router's extraction and propagated clocks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path from ``state_ram0``
     - compact-1
     - compact-2
     - compact-3
   * - to ``state_read[45]``: repeater at, wire to the gates
     - x 2,146.6 um, 2,297 um
     - x 2,051.0 um, 524 um
     - x 2,017.4 um, 600 um
   * - slack
     - +0.400 ns
     - +0.680 ns
     - +0.730 ns
   * - to ``state_read[53]``: repeater at, wire to the gates
     - x 2,156.6 um, 386 um
     - x 2,156.6 um, 2,188 um
     - x 2,132.6 um, 382 um
   * - slack
     - +0.683 ns
     - +0.146 ns
     - +0.775 ns

In both runs the worst path runs from a pin of ``state_ram0`` in the state
channel to a register and its two gates placed below ``state_ram1``, 240 um
away in a straight line. The macros block every signal layer, and the pair
stood against the core's east edge, so the only way past its east end was the
10.08 um die margin, whose 21 tracks on Metal2 and 21 on Metal4 carried 43
nets in both runs. Wires that found no track there went round the pair's west
end, 2.2 to 2.3 mm, and whichever bit the router sent that way became the
worst path (the repeater's strength then decides how bad: a buf_8 in
compact-1, a buf_2 in compact-2). The placer does not see the detour, since
its wire model crosses the macros, and timing repair at global routing leaves
a path alone that meets its target.

Two moves after global placement were tried first and judged at global
routing: the state read registers and their gates into the west mouth of the
state channel (+0.227 ns, the reads from the east end of the channel now long)
and into the channel at their own x (-0.115 ns, the registers' outputs now
going round the pair to the extrapolator). Neither was kept. The fix is in
the floorplan: the east column stands 40 um from the core's east edge
(``state_east_gap``), which opens the channel at both ends. The centre band
narrows from 560 to 520 um. Run compact-3 is ``make compact`` and then
``make compact-signoff SIGNOFF_FLAGS=--record`` on the project's build of
commit 01dcc04, with the power sources of 055211c. In it 122 nets pass the
gap, 57 on Metal2 and 65 on Metal4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - compact-1
     - compact-2
     - compact-3
   * - placed / global route / closed (router)
     - +0.546 / - / -
     - +0.454 / +0.156 / +0.146 ns
     - +0.561 / +0.513 / +0.548 ns
   * - setup at sign-off
     - +0.385 ns
     - +0.095 ns
     - +0.531 ns
   * - setup with fill (own check)
     - -
     - +0.077 ns
     - +0.465 ns
   * - hold at sign-off / with fill
     - +0.102 ns / -
     - +0.106 / +0.085 ns
     - +0.076 / +0.048 ns
   * - wire length, power, IR drop
     - -
     - 3.19 m, 32.27 mW, 0.071%
     - 3.17 m, 32.44 mW, 0.057%

Compact-3 ended::

    PASS  drc          3 of 3 items passed, 2126 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 105 s
    SIGNOFF PASS gbb_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst path is now ``state_ram1`` A_DOUT[24] to ``state_read[88]``, one of
many state reads near it, and the worst hold path is the port input
``reg_wdata[15]`` at the fast corner. Bench 14 of 14 (``bench_ms_cycles``
1,032), coverage 99.60% and 98.89%, mutants 30 of 30 and 18 of 20 (the base's
survivors 92 and 102), gate level 20 of 20, equivalence, RTL match,
crossings, 0 DRC markers and LVS clean (165,036 instances, 59,580 nets) are as
before. The own checks pass: scan shift through all eight chains with no
mismatch, the reset simulation on RTL and netlist, the targets (snapshot
channel at most 101 of 178 tracks, state channel 75 of 196, core_clk skew
156 ps slow and 75 ps fast), timing with fill, and density with fill (Metal2
38.69%).

Hand-off views
--------------

``make handoff-compact`` writes the derivative's views into
``build/handoff/gbb_compact/`` as for the other revisions. The functional SDC
comes from ``constraints/gbb_compact_func.sdc`` and carries the snapshot read's
multicycle paths with the comment that gives their reason, which the writer
copies from the constraints and without which it stops (seen on a copy of the
constraints without the comment). On the layout of compact-3 every mode,
corner and check agreed with the project's constraints to 0.00 ps, and the
Liberty corner check passed (184 tables, fast over slow 0.404 to 0.477).

Write-buffer sweep and ring tests
---------------------------------

The write-buffer sweep behind row 31 of *Design review* now runs in the project
(``make compact-sweep``, ``tests/compact/capture_sweep_tb.sv``). It places the
row's burst, a window of 1, 17, 33 or 49 samples and then a one-sample
window, at every cycle of the two 4,094-cycle replays of a held window of
8,184 samples, and checks every replayed quarter and the burst's ring words,
with the ring cleared to unknown values before each run. The earlier sweep's
count of 66,408 runs is not borne out by this harness, which makes 16,376, and
is withdrawn. Rows 32 and 36 are covered by ``make capture-tests``, which runs
in CI.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - Run
     - Input
     - Runs
     - Result
   * - capture-sweep-1
     - ``make compact-sweep``, eight jobs
     - 16,376
     - all passed, 6 s
   * - capture-sweep, fault
     - with ``one_word_buffer.patch``
     - 16,376
     - 7,120 failed
   * - capture-sweep, short list
     - ``COMPACT_SWEEP_SPAN=1000``
     - 4,000
     - failed, 16,376 expected
   * - capture-tests-1
     - ``make capture-tests``, both capture units
     - 2 × 63
     - both passed
   * - capture-tests, faults
     - a stop that keeps the sample; a flush that clears the head word
     - 2 × 63
     - 43 and 147 failures

The sweep's sequencer is a model, not ``chan_seq``. The ring tests run the two
capture units alone, so the path from the CTRL write to the stop, the dump
records and the error bounds in *Interface*, Stop on a window sample, are read
from the RTL and worked out, not simulated. That a flush drops a word waiting
in the write buffer is read from the RTL alone.

What was not done
-----------------

- Rows 32 and 36 of *Design review* are faults of the base's capture unit,
  which the derivative keeps; they are documented (*Interface*, Stop on a
  window sample; *Specification*, Ring addressing) and tested, not fixed.
- The 2:1 bank select is not a stage of its own under the pins, so up to 128
  outputs leave the channel where the plan counted 64. The channel routes with
  no overflow.
- Sign-off runs the directed testbench only under coverage and mutants; its
  fault is judged by the project's own run of it.
- The read registers of the snapshot pair are kept near its channel by a move
  after global placement (8 of 128 in compact-3), not by a placement rule.
