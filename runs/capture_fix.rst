Metal-only erratum fix
======================

Revision ``gbb_capture_fix`` is ``gbb_metal`` with the capture erratum of every
earlier revision fixed (*Interface*, Known deviations, Stop on a window sample)
and ID stepping 0x03, so ID reads 0x6BB0_0304 at four lanes. It is made in
metal and via layers alone on ``gbb_metal``'s unfilled routed layout, with the
spare cells that ``gbb_fix``'s patch stage placed. ``eco/capture_fix/`` holds
the patches, which apply on top of ``gbb_fix``'s and ``gbb_metal``'s to copies
in ``build/capture_fix/src``, and ``make eco-capfix`` runs each step below as a
stage with its own folder. Unless a paragraph names another run, the figures
are from the project's build of commit b848be1 and its sign-off, run capfix-1;
later commits up to the release change tests outside sign-off, scripts of
reports and pictures, and documents.

The fixed rule
--------------

A CTRL.CAPTURE_STOP whose core access falls in the cycle of a window sample
acts as a stop just before that sample. The sample is neither counted, stored
nor dropped, and the window is sealed with the samples before it, kept or
dropped as they were (*Specification*, Capture erratum fix
``gbb_capture_fix``, which lists every register that counts or records a
window's samples and what it holds after such a stop). A stop on a window's
first sample is unchanged. Under the hold, FLUSH with CAPTURE_STOP is
unchanged. Without it the FLUSH is refused and the stop follows the fixed
rule. In the RTL (``eco/capture_fix/capture.patch``) the window-sample term
``in_window_sample`` of the capture unit is qualified by the stop. The
window-open decision already excludes a stop, so a first sample is not
affected.

Tests and the negative run
--------------------------

The patched model passes its 39 checks. The locked bench passes all 15 items
of sign-off's bench check on the patched RTL (run capfix-1), with ID 0x6BB0_0304.

``make capture-tests`` runs the ring tests of the frozen capture unit, which
is ``gbb_metal``'s, against the deviation table, and of the fixed copy against
the fixed rule, 65 cases each, with a full ring at a word boundary on both: the
frozen unit drops sample 16, counts it dropped and pulses overrun, the fixed
copy seals 16 samples with neither. The fixed copy with the stop term reverted
fails 99 of its checks.

The stop-on-sample testbench (``tests/capture_fix/capture_stop_tb.sv``)
drives the block's ports. It writes CTRL.CAPTURE_STOP over the register port so
that the core access lands on each of the four core cycles of a sample period
of four cycles: the sample's own cycle, the cycle after it, a cycle clear of
both and the cycle before the next sample, which are all the positions that the
capture unit tells apart. The access cycle is found first from ARM, whose
window is accepted when it starts in the write's own core cycle. The runs stop
on samples 0, 7, 15 and 16 in keep mode, the same in drop mode (a range entry
under the hold), on sample 16 with a full ring, and with FLUSH in the same
write with and without the hold. Each run compares the sample and dropped
counts, ERRORS and ``irq``, WINDOW_STARTS, the next sequence number, HOLD_INFO
and the channel states after the replay and the gap, the next window's start
word and the dump records with the SV reference model. It is an extra bench of
the level with the derivative's directed testbench (ID patched by
``eco/capture_fix/directed.patch``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Sources
     - Result
   * - ``make capfix-directed``
     - fixed RTL
     - 18 of 18 runs pass, 40 s
   * - ``make capfix-directed-netlist``
     - final routed netlist (``build/capture_fix/route/gbb_routed.v``)
     - 18 of 18 runs pass, 208 s
   * - ``make capfix-negative``
     - fixed RTL, stop term reverted, ID 0x03
     - 8 of 11 stop-on-sample runs fail, as required
   * - sign-off's fault check, run capfix-1
     - the same reverted copy, ``make capfix-directed``
     - fault found, 1 of 1

The negative run fails every keep-mode case and FLUSH without the hold at
offset 0 only, on named capture figures, and nothing on ID:

.. code-block:: text

   keep k=7 offset 0: fails on samples 8 expected 7 (window A, ms 0, channel 0)
   keep k=7 offset 0: fails on dump record of window C channel 0 ms 0 word 1 reads 002e0008 expected fffe0004
   keep k=15 offset 0: fails on samples 16 expected 15 (window A, ms 0, channel 0)
   keep k=16 offset 0: fails on samples 17 expected 16 (window A, ms 0, channel 0)
   keep k=16 offset 0: fails on next window's start word 2046 expected 2045 (window C keeps 32 samples, expected 48)
   flush_free k=7 offset 0: fails on samples 8 expected 7 (window A, ms 0, channel 0)
   full k=16 offset 0: ERRORS 01 expected 00 after the stop
   drop k=7 offset 0: channel 0 state ... 1 sample period ahead after the last gap (dropped counts and gaps)
   passed: every keep-mode stop on a sample fails on a capture figure

Sign-off's fault check must run this directed bench, since the locked bench
passes with the reverted term ("no item of bench went from pass to fail" on a
``fails = "bench"`` fault). The fault is therefore a command fault of
``signoff/gbb_capture_fix.toml`` that expects "keep k=16 offset 0: samples 17
expected 16". On ``gbb_metal``'s copy every run fails on the ID read, and the
capture figures fail at offset 0 as in the negative run.

Sign-off counts extra benches for coverage and mutants only, and its
gate-level simulation runs the locked bench, so the directed benches reach the
final netlist through ``make capfix-directed-netlist``, outside sign-off.

A probe of the testbench found row C7 of *Design review*: a window that opens
on a full ring with free descriptor entries is dropped without an overrun
pulse, in every revision. ``make capture-known-misses`` shows it on every
capture unit and fails, a listed miss.

The mapping and its proof
-------------------------

``scripts/capture_fix_map.py`` simulates ``gbb_metal``'s routed netlist and the
patched RTL's netlist from the same random values of every register output,
port and macro output (4 x 16,384 vectors), with ID bit 8's register sent back
to ``gbb_fix``'s net first. The registers whose next state then differs are 106
of 6,581, all in ``u_capture``. For each of the 495 nets in their cones it
replaces the net by the net AND NOT the stop (or OR the stop) and compares
every endpoint that the net reaches with the patched netlist. 29 nets hold.
``_003597_`` is taken, the only one whose cone holds four nets (the valid,
window, mode and flush terms); every other one waits for the window-open
compares. It reaches 183 registers and neither ``win_seal`` nor the read of
the capturing flag, which the search is told to avoid.

.. code-block:: text

   registers whose next state changes: 106 of 6581, all in u_capture. (65536 vectors)
   nets in the changed registers' cones: 495
   nets that hold, gated: 29
     _003597_ and not qualifier, driver _045083_/Y (sg13g2_nor3_1), 2 loads, 183 registers reached, fan-in 4 nets
   taken: _003597_, and not the qualifier, 183 registers reached
   spare_22_mux2_2_0 at (1164.96, 1183.14): capture_fix_gated = mux(A0=_003597_, A1=low, S=u_regs.capture_stop);
     59.7 um from the driver, 37.3 um from u_regs.capture_stop

.. list-table:: Edits (``eco/capture_fix_patch.tcl``)
   :header-rows: 1
   :widths: 40 60

   * - Instance
     - Change
   * - ``u_regs.xfer_rdata[8]`` D
     - back on ``_002926_``, ``gbb_fix``'s net (row C5)
   * - ``spare_35_xor2_1_0``
     - freed: output net ``metal_d_1`` removed, inputs tied again to
       ``spare_35_low_2``
   * - ``spare_22_mux2_2_0``
     - used: A0 = ``_003597_``, S = ``u_regs.capture_stop``, A1 stays tied
       low, output ``capture_fix_gated``
   * - ``_045084_`` B, ``_080528_`` A1
     - moved from ``_003597_`` to ``capture_fix_gated``

Bit 9 stays on ``gbb_metal``'s XOR. The rewired netlist is proved equivalent
to the patched RTL before routing (``build/capture_fix/equiv_map.txt``), and
the final netlist after it (``equiv_rtl.txt``): "Verdict: EQUIVALENT (exit 0)"
in both, with scan enable held at 0 as for every revision.

Slack before and after
----------------------

``make capfix-timing`` reads, one corner a session, the worst setup and hold
slack of the 183 endpoints and of the worst path through the term: on
``gbb_metal`` with sign-off's parasitics, and on the rewired database with
those parasitics for every net the change leaves alone and the placement
estimate for the seven changed nets. The same session on the routed fix reads
sign-off's parasitics for every net (``routed.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slow corner (fast)
     - ``gbb_metal``
     - before routing
     - routed
     - change
   * - path through the term, setup
     - +2.687 (+5.344)
     - +2.324 (+5.199)
     - +2.339 (+5.227)
     - -0.348 (-0.117)
   * - path through the term, hold
     - +0.960 (+0.361)
     - +1.021 (+0.383)
     - +1.016 (+0.372)
     - +0.056 (+0.011)
   * - worst of the 183 endpoints, setup
     - +0.877 (+4.619)
     - +0.877 (+4.619)
     - +0.877 (+4.619)
     - -0.001 to +0.006 per endpoint
   * - ``xfer_rdata[8]`` D, setup
     - +0.635
     -
     - +1.450
     - +0.815

The worst path to each endpoint comes through the window-open compares, not
through the gated term, so no endpoint loses slack. Bit 8's register regains
the slack that ``gbb_metal``'s XOR took, and bit 9 reads +0.559 to +0.588 ns.

Routing and masks
-----------------

The changed nets are routed as in ``gbb_metal`` (``scripts/held_def.py``,
``flow/held_route.tcl``, ``scripts/splice_def.py``), on Metal2 and Metal3 with
every other net held. The moved pins leave their old net, whose wire to them is
cut back. The mux's output, ``_003597_`` and ``_002926_`` are routed whole, the
freed XOR's inputs join ``spare_35_low_2`` as a branch. Two nets needed more
than ``gbb_metal``'s rules, and the first route failed on both: cut back, the
mux's tie net kept a via pad below Metal2's minimum area at the pin that stays
tied, so that pin is released and joined again as a branch; and the stop's
nearest kept wire ran beside a clock wire, where its branch landed within the
clock rule's spacing, so the stop is drawn anew. The splice also kept only the
first line of a connection list that the database wraps (the freed XOR's two
pins), which the connectivity check found as two shorts before it was fixed.
``gbb_metal``'s routed netlist, filled DEF and GDS are byte-identical after
these changes.

.. code-block:: text

   _002926_           2 pins    7 shapes connected
   _003597_           2 pins   15 shapes connected
   capture_fix_gated   3 pins   23 shapes connected
   metal_and_0        2 pins   37 shapes connected
   spare_22_low_2     7 pins   67 shapes connected
   spare_35_low_2     9 pins   77 shapes connected
   u_regs.capture_stop   5 pins   50 shapes connected
   PASS: every listed net joins all its pins in one piece, with no short

No cell is added, moved or resized (``scripts/check_eco_round.py`` against
``gbb_metal``: 0 changed of 61,140). Five instances change connections
(0.008%, limit 3% a round). The least same-layer distance from a changed wire
to a clock wire is 0.714 um on Metal2 (rule 0.56 um) and 1.060 um on Metal3
(rule 0.44 um), ``scripts/clock_spacing.py`` on the final layout.

The layer comparison (``scripts/gds_xor.py``) finds no layer below Metal1
changed against ``gbb_fix``. Against ``gbb_metal`` four masks change, Via1,
Metal2, Via2 and Metal3 (each metal's drawing and fill): the old wires cut back
and the freed XOR's output wire removed, the new wires, and the fill cleared
and redrawn beside them. Metal1, Metal4, Metal5 and their vias are as in
``gbb_metal``. ``gbb_metal`` itself changed nine masks against ``gbb_fix`` at
first and four after its branch route; the fix changes the same four.

The change report (``make capfix-report``, ``build/capture_fix/report.txt``)
gathers these figures:

.. code-block:: text

   spares used: spare_22_mux2_2_0
   spares freed and tied again: spare_35_xor2_1_0
   nets changed: 7 (_002926_ _003597_ capture_fix_gated metal_and_0 spare_22_low_2 spare_35_low_2 u_regs.capture_stop), 1 removed (the freed spare's output)
   instances whose connections change: 5 of 61140 (0.008%, limit 3%); round: 0 resized, 0 added, 0 moved, 0 removed, 0 changed (0.00%)
   sign-off's slack items: setup +0.220 ns, hold +0.033 ns
   against gbb_fix: Metal2.drawing (10/0), Metal2.filler (10/22), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22); below Metal1: none
   against gbb_metal: Metal2.drawing (10/0), Metal2.filler (10/22), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22)

.. figure:: ../doc/images/gbb_capture_fix_change.png

   The change (``make capfix-picture``): left the mux, right the freed XOR of
   ID bit 8. Clock wires blue, old wires of the changed nets red, final wires
   green (Metal2) and yellow (Metal3).

Sign-off
--------

Run capfix-1: ``signoff run signoff/gbb_capture_fix.toml -j 8 -D
layout=build/capture_fix/route -D start=build/fix/round_1 --record`` on the
project's build of b848be1.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  gatesim      22 of 22 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 698 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  faults       1 of 1 items passed, 84 s
   figures: bench_ms_cycles=1033 synth_cells=48205 power_mw=32.253 period_ns=7.41 setup_slack_ns=0.22007 hold_slack_ns=0.033443
   SIGNOFF PASS gbb_capture_fix: 31 passed; not applicable: rebuilt, levels, record

Frozen against ``gbb_fix``'s unfilled routed DEF: ports, pins, pin order,
outline, clock tree and base layers with 0 changes, 0 cells added, removed,
resized or moved, 13 nets rerouted (``gbb_metal``'s and the fix's). Setup
+0.220 ns and hold +0.033 ns (fast corner), both as ``gbb_metal``, and with
fill, in the own check, setup +0.122 ns and hold +0.016 ns. IR drop 0.058% (VDD). Coverage 99.6% of lines and 99.1% of
branches, mutants 30 of 30 and 18 of 20 control (93 and 103 survive as in
every revision). Power 32.25 mW on the workload at the typical corner, and
69.13 mW over the replay window (``signoff/replay/gbb_capture_fix.toml``,
``--only power``, run replay-capfix-1), as ``gbb_metal``.

The own checks (``make own-checks-capfix``) pass: scan shift of the eight
chains, the four-state reset simulation on the RTL and the netlist, the
targets (62.47% utilization, clock insertion as ``gbb_metal``), timing with
fill in both modes at both corners, density within the kit's global and window
rules (Metal2 38.51%), the clock spacing of the changed wires and both layer
comparisons. Every check of the stage fails on a planted fault (``make
capfix-planted``): an open branch, a wrapped connection list cut to its first
line, a wire 0.3 um beside a clock wire, a negative term slack, an unparsed
report line, a mapping that reaches the seal and the ID pin sent back to the
wrong net.

Not run or not covered
----------------------

- Sign-off runs neither the directed testbenches on a netlist nor their fault
  as a bench fault; both are covered outside it, as above.
- The stop-on-sample testbench uses one phase of the port clock against the
  core clock and four core cycles a sample, and covers a full ring at k = 16
  only. In drop mode the next window's start word cannot be seen.
- Row C7 (no overrun for a window opened on a full ring) is not fixed, in this
  or any revision.
- The slack before routing uses the placement estimate for the changed nets,
  and the sessions of ``make capfix-timing`` do not apply sign-off's
  derating, so their whole-design figures differ from sign-off's.
