Metal2 fill and the dump channel
================================

After the RTL repair two layout targets of the plan were missed on the
layouts that share ``gbb_fix``'s outline, though sign-off passed them. One
800 um window of Metal2 on ``gbb_fix`` held 24.92% against the kit's 25%
(rule M2Fil.h), and the dump channel of ``gbb_metal`` carried 109 Metal3
wires at its west mouth against the 106 of the channel rule. Both are mended
here, and the four layouts on that outline were signed off again.

Metal2 fill
-----------

The window from (800, 400) to (1600, 1200) um lies over the lanes and the
sequencer, where Metal2 carries most of the vertical wiring. The project's
fill keeps 0.6 um from other metal, so few gaps between those wires take a
1 um square. The four layouts on ``gbb_fix``'s outline came closest to the
limit in that window, at 24.92 to 25.57%; the base and its ECO revisions held
26.9 to 27.2% and ``gbb_compact`` 26.7%.

Fill on those four layouts now keeps only the kit's 0.42 um on Metal2, to
other metal and between squares, which is the space that the kit's own fill
generator keeps (``flow/stepping/fill_rules.json``, named by ``FILL_RULES``).
The other layers and the other four revisions keep the project's rules. The
routed DEFs and netlists of ``gbb_fix``, ``gbb_lp`` and ``gbb_capture_fix``
rebuilt byte for byte, so only their fill and GDS changed. Lowest Metal2
window, from ``make density-windows`` on this build:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision
     - Before (0.6 um)
     - After (0.42 um)
     - Metal2 over the block
   * - ``gbb_fix``
     - 24.92%
     - 31.43%
     - 42.61% (38.43% before)
   * - ``gbb_metal``
     - 25.57%
     - 32.46% (new layout)
     - 42.32%
   * - ``gbb_lp``
     - 25.46%
     - 31.82%
     - 42.59%
   * - ``gbb_capture_fix``
     - 25.32%
     - 31.93%
     - 42.66%

The kit's density deck (own check) passes every layer of all four. The fill
adds about 5.4% to the router's wire capacitance, against 4.95% before, and
the own check of timing with fill reads the same setup slack as before on
``gbb_fix`` (+0.114 ns), ``gbb_lp`` (+0.096 ns) and ``gbb_capture_fix``
(+0.087 ns), since the nets near setup keep their fill clearance.

Dump channel
------------

The dump pair (``dump_ram1`` and ``dump_ram2``) faces a 60 um channel that
opens west towards the logic. The floorplan keeps the state channel free of
cells with a soft blockage, but not the dump channel, and on ``gbb_metal`` the
placer filled it with the result buffer's muxes (``u_result.slot_data`` and
``dump_wdata``) whose registers sit west of it. Of the 108 nets with a Metal3
wire across the mouth at x 1505 um, 104 reach no pin of a dump macro. On
``gbb_fix`` the same placement step had left fewer cells there (89 wires).

``gbb_metal``'s settings (``flow/stepping/metal_settings.tcl``) add a
floorplan hook (``flow/stepping/dump_channel.tcl``) that sets the same soft
blockage over the dump channel, from the pair's west halo to its east edge,
so that the east strip stays open. Macros, pins and every other setting are
unchanged. The placer then keeps logic out of the channel, and the tie cells
and buffers of the macro pins stay in it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``gbb_metal``
     - Before
     - After
   * - dump channel, Metal3 peak
     - 109 of 106 at x 1505 um
     - 53 of 106 at x 1509 um
   * - dump channel, Metal5 peak
     - 97 of 106
     - 48 of 106
   * - busiest channel
     - dump, 109 of 106
     - snapshot channel 2, 149 of 178
   * - router's setup slack after the final round
     - +0.050 ns
     - +0.191 ns
   * - setup with fill (own check)
     - +0.060 ns
     - +0.061 ns

The new routed netlist is proven equivalent to the patched RTL
(``build/metal/equiv_rtl.txt``: EQUIVALENT). The other three revisions on the
outline passed the channel rule already (``gbb_fix`` 89, ``gbb_lp`` 69 and
``gbb_capture_fix`` 83 wires at the dump channel), so they were not laid out
again.

Sign-off
--------

Each layout was signed off with sign-off 1.6d at -j 4, two runs side by
side. ``gbb_metal``'s run renewed its rows of ``runs/signoff.csv``
(``--record``). The other three ran without it, so that sign-off's record
check compared their figures with those of runs fix-6, lp-7 and capfix-5.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 12 12 22

   * - Revision
     - Run
     - Verdict
     - Setup
     - Hold
     - Record check
   * - ``gbb_fix``
     - fix-8
     - SIGNOFF PASS, 32 passed
     - +0.136 ns
     - +0.100 ns
     - 18 of 18 figures
   * - ``gbb_metal``
     - metal-6
     - SIGNOFF PASS, 31 passed
     - +0.084 ns
     - +0.118 ns
     - figures written
   * - ``gbb_lp``
     - lp-8
     - SIGNOFF PASS, 32 passed
     - +0.115 ns
     - +0.116 ns
     - 18 of 18 figures
   * - ``gbb_capture_fix``
     - capfix-6
     - SIGNOFF PASS, 32 passed
     - +0.102 ns
     - +0.016 ns
     - 18 of 18 figures

``gbb_metal`` changed from run metal-4 as follows: setup +0.080 to +0.084 ns,
hold +0.113 to +0.118 ns, wire length 3.539 to 3.494 m, cell area 947,042 to
940,124 um2, power on the workload 32.38 to 32.03 mW, on the replay window
68.79 to 68.39 mW (run replay-3, ``--only power``), scan shift +0.811 to
+1.331 ns and IR drop 0.062 to 0.056%. Mutants 30 of 30 and control mutants
18 of 20 are caught, as before. Run metal-6 ends::

   PASS  slack        39 of 39 items passed, 740 s
   PASS  lvs          11 of 11 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 3242 s
   PASS  mutants      2 of 2 items passed, 3414 s
   PASS  faults       8 of 8 items passed, 32 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbb_metal: 31 passed; not applicable: rebuilt, levels, record

The hand-off views of the four were written again (``make handoff-fix``,
``-metal``, ``-lp``, ``-capfix``), and ``runs/views.sha256`` renewed: against
its earlier lines only the filled DEF and GDS of ``gbb_fix``, ``gbb_lp`` and
``gbb_capture_fix`` and the filled DEF, netlist and GDS of ``gbb_metal``
changed, and ``make check-checksums`` gives 28 OK on this build. The picture
``doc/images/gbb_metal_dump_channel.png`` (``make metal-picture``) shows
Metal3 and Metal5 over the dump pair and its channel.

Other checks
------------

``make netlist-benches`` runs every revision's extra testbenches on its
routed netlist, as ``make capfix-directed-netlist`` did for
``gbb_capture_fix`` alone. On this build every run passed:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Revision
     - Testbenches
     - Runs passed
   * - ``gbb``, ``gbb_eco``, ``gbb_fast``, ``gbb_fix``, ``gbb_metal``
     - repair testbench
     - 11 of 11 each
   * - ``gbb_compact``, ``gbb_lp``
     - directed testbench and repair testbench
     - 18 of 18 each
   * - ``gbb_capture_fix``
     - directed, stop-on-sample and repair testbenches
     - 29 of 29

The netlist runs take 1.3 to 5.3 min a revision.

``make fix-faults`` plants the ten faults of ``gbb_fix``'s gap wait timeout
(*Functional ECO of the register block*) in copies of its repaired sources,
nine as patches in ``tests/faults/fix/`` and the reset fault of
``eco/fix/reset_fault.patch``. The unfaulted copy passes the run
``gap_timeout`` and each faulted copy fails it (4.7 min on this build), for
example::

   count_wrap: 38 checks failed, first: BENCH FAIL gap_timeout: irq is 0 in cycle 4124835, expected 1 (GAP_LATE 1, IRQ_ENABLE bit 14 1, wait count 255, LIMIT 255)
   reset: 42 checks failed, first: BENCH FAIL gap_timeout: irq is 1 in cycle 4165625 while the core is in reset (at 30867281251) (67 s)

The reset fault fails 42 checks where the record of the ECO counted 43 on
the RTL before the repair. A one-off run of the target with a patch that only
changes a comment, a missing patch and a patch with a stale context line
reported the first as a surviving fault and the other two as failures, and
the target failed.

Left open
---------

- Metal3 on the same four layouts has its lowest window at 25.91 to 26.19%
  (the same window), under a point above the kit's 25%, with the project's
  0.6 um spacing. It passes and was not changed.
- The own check of timing with fill reads ``gbb_capture_fix``'s fast-corner
  hold without fill at -0.001 ns on sign-off's parasitics, where sign-off
  itself reads +0.016 ns; with fill it reads +0.013 ns. The difference
  between the two timers was not traced.
- No release run on a clean clone was made; the layouts of record are this
  build's.
