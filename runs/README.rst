Runs
====

One row for each layout run that decided something, at the slow corner with
5% OCV and 3% setup uncertainty. WNS and TNS are in ns at the base period
(7.637 ns) and, in brackets, at the faster revision's 7.41 ns. Hold is the
worse of the slow and fast corners. Figures come from the router's reports
with nominal extraction unless the row names sign-off. The records below give
the cause and fix of each step.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 6 8 9 8 13

   * - Run
     - Netlist
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (util.)
   * - first placement
     - 6 lanes
     - placed, no repair
     - (+0.149 core_clk)
     - 0
     -
     - 81
     -
     - 1.02 mm2 (61%)
   * - run2b
     - 6 lanes
     - global route
     - -1.357 (-1.584)
     - -82.4
     - -1.185
     - 2,640
     -
     - (63%)
   * - grB
     - 6 lanes
     - route
     - +0.330 (+0.103)
     - 0
     - -0.057
     - 99
     - 4
     -
   * - run10
     - 6 lanes
     - route, sign-off
     - +0.611
     - 0
     - +0.064
     - 0
     - 0
     - 1.30 mm2 (63%)
   * - pnr-1
     - 4 lanes, e3f9d43
     - route, sign-off
     - -0.165
     - -0.165
     - +0.070
     - 0
     - 1 (NW.b1)
     - 0.93 mm2 (62%)
   * - pnr-2
     - 4 lanes, e3f9d43
     - closed, sign-off
     - +0.692 (+0.465)
     - 0
     - +0.081
     - 0
     - 0
     - 0.93 mm2 (62%)
   * - pnr637
     - 4 lanes, c0d7b83
     - closed, repaired at 7.637 ns
     - +0.536 (+0.309)
     - 0
     - +0.066
     - 0
     - 0
     - 0.90 mm2
   * - pnr_ch3
     - 4 lanes, a86c2c1
     - closed, channels 100 and 110 um
     - +0.583 (+0.356)
     - 0
     - +0.074
     - 0
     - 0
     - 0.90 mm2
   * - base-1
     - 4 lanes, 9d1b198
     - closed, sign-off
     - +0.509
     - 0
     - +0.084
     - 0
     - 0 (1 load over)
     - 0.92 mm2 (62%)
   * - base-2
     - 4 lanes, 8c90a4d
     - closed, sign-off
     - +0.507 (+0.280)
     - 0
     - +0.028
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - eco rounds 0 to 2
     - base-2 database
     - ``gbb_eco``, sign-off slack
     - (+0.280)
     - 0
     - +0.028
     - 0
     - 0
     - 0 cells changed
   * - eco-1
     - base-2 database
     - ``gbb_eco``, sign-off
     - (+0.280)
     - 0
     - +0.028
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-base
     - 4 lanes, 42efbde
     - closed, sign-off ``--release``
     - +0.507 (+0.280)
     - 0
     - +0.028
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-eco
     - base-2 database, 3f8dc59
     - ``gbb_eco``, sign-off ``--release``
     - (+0.280)
     - 0
     - +0.028
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-1.0.1
     - 4 lanes, f63b5fe
     - both revisions, sign-off ``--release``
     - +0.507 (+0.280)
     - 0
     - +0.028
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - fast rounds 0 to 2
     - base-2 database
     - ``gbb_fast``, sign-off slack at 6.98 ns
     - -0.150, then +0.064 (6.98 ns)
     - -0.619, then 0
     - +0.028, then +0.059
     - 0
     - 0
     - 34 cells resized in round 1
   * - fast-2
     - base-2 database, 3563eae
     - ``gbb_fast``, sign-off ``--record``
     - +0.064 (6.98 ns)
     - 0
     - +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-1.1
     - 4 lanes, 3563eae
     - three revisions, sign-off ``--release``
     - +0.507 (+0.280); +0.064 at 6.98 ns
     - 0
     - +0.028; +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-1.1.1
     - 4 lanes, c9f6c59
     - three revisions, sign-off ``--release``
     - +0.507 (+0.280); +0.064 at 6.98 ns
     - 0
     - +0.028; +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - fill trial-2
     - 4 lanes, speed grade round 2
     - filled without keep-out, own timing with fill
     - -0.135 at 6.98 ns
     - -0.135
     - +0.046
     -
     -
     - 0.92 mm2 (62%)
   * - base-fill, eco-fill, fast-fill
     - 4 lanes, 45c489b
     - filled, sign-off (fill not extracted)
     - +0.507 (+0.280); +0.064 at 6.98 ns
     - 0
     - +0.028; +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - own-base, own-eco, own-fast
     - 4 lanes, 45c489b
     - filled, own timing with fill
     - +0.406 (+0.179); +0.035 at 6.98 ns
     - 0
     - +0.010; +0.051
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-1.2
     - 4 lanes, aa70d86
     - three revisions filled, sign-off ``--release`` and own checks
     - +0.507 (+0.280); +0.064 at 6.98 ns
     - 0
     - +0.028; +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - renew-base, renew-eco, renew-fast
     - 4 lanes, 535b21e
     - filled, sign-off with the renewed bench
     - +0.507 (+0.280); +0.064 at 6.98 ns
     - 0
     - +0.028; +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - release-1.2.1
     - 4 lanes, 2b2d375
     - three revisions filled, sign-off ``--release`` and own checks
     - +0.507 (+0.280); +0.064 at 6.98 ns
     - 0
     - +0.028; +0.059
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - gbb_fix round 0
     - patched, 6b7c344
     - patch on the closed base, routed, sign-off's timing
     - (-2.900)
     - -31.97
     - +0.039
     - 0
     - 0
     -
   * - fix-1
     - patched, 6b7c344
     - round 1 filled, sign-off ``--record`` and own checks
     - (+0.263)
     - 0
     - +0.037
     - 0
     - 0
     - 0.93 mm2 (62%)
   * - release-1.3
     - 4 lanes and patched, 71b7f44
     - four revisions filled, sign-off ``--release`` and own checks
     - +0.507 (+0.280); +0.064 at 6.98 ns; ``gbb_fix`` (+0.263)
     - 0
     - +0.028; +0.059; +0.037
     - 0
     - 0
     - 0.92 and 0.93 mm2 (62%)
   * - fix-3
     - patched, 88ecce5
     - ``gbb_fix`` with spares, sign-off ``--record``
     - (+0.220)
     - 0
     - +0.033
     - 0
     - 0
     - 0.94 mm2 (62%)
   * - metal-1
     - patched twice, 88ecce5
     - ``gbb_metal``, metal only, sign-off ``--record``
     - (+0.220)
     - 0
     - +0.033
     - 0
     - 0
     - 0.94 mm2 (62%)
   * - release-1.4
     - 4 lanes, patched and patched twice, 88ecce5 and cdacc37
     - five revisions filled, sign-off ``--release`` and own checks
     - +0.507 (+0.280); +0.064 at 6.98 ns; ``gbb_fix`` and ``gbb_metal`` (+0.220)
     - 0
     - +0.028; +0.059; +0.033
     - 0
     - 0
     - 0.92 to 0.94 mm2 (62%)
   * - compact-0
     - ``gbb_compact``, first RTL, 74b084b
     - placed; routed and closed
     - (-0.586) with the exception dropped; (+0.422) read again; (+0.229) closed
     - -7.65; 0
     - +0.075
     - 0
     - 0
     -
   * - compact-fence
     - ``gbb_compact``, first RTL
     - global route, read registers fenced
     -
     -
     -
     - 3,182; stopped at 4,469 and 3,319
     -
     -
   * - compact-1
     - ``gbb_compact``, frozen RTL, 6e9195d
     - route, sign-off
     - (+0.385)
     - 0
     - +0.102
     - 0
     - 0
     - 0.92 mm2 (63%)
   * - compact-2
     - ``gbb_compact``, frozen RTL, ba9671e
     - route, sign-off
     - (+0.095)
     - 0
     - +0.106
     - 0
     - 0
     - 0.93 mm2 (63%)
   * - compact-3
     - ``gbb_compact``, frozen RTL, 01dcc04
     - route, sign-off ``--record``, state pair 40 um off the east edge
     - (+0.531)
     - 0
     - +0.076
     - 0
     - 0
     - 0.92 mm2 (63%)
   * - metal-2
     - patched twice, fe8fd5a
     - ``gbb_metal``, branch route, sign-off ``--record``
     - (+0.220)
     - 0
     - +0.033
     - 0
     - 0
     - 0.94 mm2 (62%)
   * - release-1.5
     - 4 lanes, patched, patched twice and the derivative, c2c8a0d
     - six revisions filled, sign-off ``--release`` and own checks
     - +0.507 (+0.280); +0.064 at 6.98 ns; ``gbb_fix`` and ``gbb_metal`` (+0.220); ``gbb_compact`` (+0.531)
     - 0
     - +0.028; +0.059; +0.033; +0.076
     - 0
     - 0
     - 0.92 to 0.94 mm2 (62% to 63%)
   * - lp-1
     - ``gbb_lp``, power patch with unpacked arrays, 94fd954 and the gate steps
     - route, sign-off: failed ``frozen`` pins, ``rtl`` and ``electrical``
     - (+0.201)
     - 0
     - +0.099
     - 0
     - 0
     - 0.95 mm2 (63%)
   * - lp-3
     - ``gbb_lp``, power patch, adf5321
     - route with gbb_fix's pins and a second closing repair, sign-off ``--record``
     - (+0.384)
     - 0
     - +0.086
     - 0
     - 0
     - 0.96 mm2 (63%)
   * - release-1.6
     - the seven revisions, 0e96718
     - seven revisions filled, sign-off ``--release`` and own checks
     - as release-1.5; ``gbb_lp`` (+0.384)
     - 0
     - as release-1.5; +0.086
     - 0
     - 0
     - as release-1.5; 0.96 mm2
   * - capfix-1
     - patched three times, b848be1
     - ``gbb_capture_fix``, held route of 7 nets, sign-off ``--record``
     - (+0.220)
     - 0
     - +0.033
     - 0
     - 0
     - 0.94 mm2 (62%)
   * - release-1.7
     - the eight revisions, 311d4fa
     - eight revisions filled, sign-off ``--release`` and own checks
     - as release-1.6; ``gbb_capture_fix`` (+0.220)
     - 0
     - as release-1.6; +0.033
     - 0
     - 0
     - as release-1.6; 0.94 mm2
   * - base-3, base-4
     - repaired RTL, 5fcf93f
     - ``gbb``, new layout, sign-off ``--record``, then on the rebuilt layout
     - +0.377
     - 0
     - +0.013
     - 0
     - 0
     - 0.93 mm2 (62%)
   * - eco-2, eco-3
     - as base-3
     - ``gbb_eco``, two rounds with no change
     - (+0.150)
     - 0
     - +0.013
     - 0
     - 0
     - 0.93 mm2 (62%)
   * - fast-5
     - as base-3
     - ``gbb_fast``, three rounds at 6.98 ns
     - +0.054 at 6.98 ns
     - 0
     - +0.079
     - 0
     - 0
     - 0.93 mm2 (62%)
   * - fix-6, fix-7
     - patched, 5fcf93f
     - ``gbb_fix``, new layout with final round
     - (+0.136)
     - 0
     - +0.100
     - 0
     - 0
     - 0.95 mm2 (63%)
   * - metal-4, metal-5
     - patched, 5fcf93f
     - ``gbb_metal``, new layout with final round
     - (+0.080)
     - 0
     - +0.113
     - 0
     - 0
     - 0.95 mm2 (63%)
   * - compact-4, compact-5
     - derivative, 5fcf93f
     - ``gbb_compact``, new layout
     - (+0.300)
     - 0
     - +0.104
     - 0
     - 0
     - 0.92 mm2 (62%)
   * - lp-7
     - patched, 5fcf93f
     - ``gbb_lp``, new layout
     - (+0.115)
     - 0
     - +0.116
     - 0
     - 0
     - 0.95 mm2 (63%)
   * - capfix-5
     - patched, 5fcf93f
     - ``gbb_capture_fix``, new layout with final round and load repair
     - (+0.102)
     - 0
     - +0.016
     - 0
     - 0
     - 0.94 mm2 (63%)
   * - metal-6
     - patched, 5fcf93f
     - ``gbb_metal``, new layout, dump channel kept free of cells
     - (+0.084)
     - 0
     - +0.118
     - 0
     - 0
     - 0.94 mm2 (62%)
   * - fix-8, lp-8, capfix-6
     - as fix-6, lp-7, capfix-5
     - the same routed layouts, Metal2 fill at 0.42 um, record check
     - as fix-6, lp-7, capfix-5
     - 0
     - as before
     - 0
     - 0
     - as before

The records, each in a file of its own in this folder, are *Trial synthesis
and the lane count*, *First placement on the designed floorplan*, *Routing
closure*, *First mutant run*, *Mutant proofs* (mutant-proofs-1,
mutant-proofs-planted-1, mutant-traces-1 and mutant-traces-bad-1), *Sign-off*
(pnr-1, pnr-2), *Equivalence and undefined values*, *Closure of the base*
(pnr637 to base-2), *ECO rounds of the faster revision* (the rounds and
eco-1), *Release 1.0.1*, *ECO rounds of the speed grade* (its rounds, fast-1,
fast-2 and fast-3), *Release 1.1.1*,
*Reset race of the testbench* (the patched copies and renew-base, renew-eco,
renew-fast), *Metal fill* (the trials, base-fill, eco-fill,
fast-fill and the own checks), *Release 1.2*, *Release 1.2.1* and
*Functional ECO of the register block* (the patch, round 1, fix-1 of
``gbb_fix`` and, for its spares, fix-2 and fix-3), *Release 1.3* and
*Metal-only revision* (metal-1, metal-2), *Release 1.4*, *Release 1.5* (release-1.5), *Derivative with two
snapshot macros* (compact-0, compact-fence, compact-1, compact-2, compact-3,
capture-sweep-1 and capture-tests-1), *Low-power stepping* (breakdown-metal-1,
breakdown-metal-replay-1, breakdown-metal-replay-2, breakdown-metal-2, trial-1,
lp-est-1, lp-1, lp-2a, lp-2b, lp-3, breakdown-lp-whole, breakdown-lp-replay,
insertion-lp-1, insertion-fix-2 and replay-1 of each level), *Low-power stepping:
verification of the power patch* (lp-mut-1 and the checks of the patch),
*Clock insertion delay* (insertion-fix-1), *Release 1.6* (release-1.6),
*Metal-only erratum fix* (capfix-1, replay-capfix-1 and the tests of the fix),
*Release 1.7* (release-1.7), *Reset-domain crossings* (rdc-1 to rdc-7), *RTL
repair* (the repair's tests, layouts, sign-off runs from base-3 to capfix-5,
replay-2 of each level, mutants-1 to mutants-3 and capture-sweep-2),
*Metal2 fill and the dump channel* (metal-6, fix-8, lp-8, capfix-6,
replay-3 of ``gbb_metal``, the netlist benches and the planted faults of the
gap wait timeout), and *Revisions and release status*, which gathers each revision's state after the
RTL repair and the open items. Runs base-1,
base-2, eco-1 and the release runs were made with ``make signoff`` on clean checkouts of the
commits named; eco-1 and release-eco ran the ECO part of it on the same
checkout after a pull of the commit named; release-1.0.1 ran both revisions
in one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of f63b5fe,
release-1.1 all three on a clean clone of 3563eae (47 min), and
release-1.1.1 all three on a clean clone of c9f6c59 on a replaced machine (51
min), release-1.2 all three, filled, on a clean clone of aa70d86 (87
min), release-1.2.1 all three on a clean clone of 2b2d375 on a replaced
machine (86 min), release-1.3 all four on a clean clone of 71b7f44 (117
min), release-1.4 all five on a clean clone of 88ecce5 (144 min), with
``gbb_fix`` and ``gbb_metal`` signed off again after a pull of cdacc37, which
adds their recorded rows, and release-1.5 all six on a clean clone of c2c8a0d
(128 min, the derivative's chain beside the others), release-1.6 all seven
on a clean clone of 0e96718 (119 min, ``gbb_lp`` beside ``gbb_metal``), and
release-1.7 all eight on a clean clone of 311d4fa (153 min, ``gbb_capture_fix``
after ``gbb_metal``). Base-2,
release-base, release-1.0.1, release-1.1, release-1.1.1, release-1.2, release-1.2.1, release-1.3, release-1.4 and release-1.5 built the same
routed DEF byte for byte, and release-1.1 the speed grade's round 2 DEF equal
to fast-2's, and release-1.3 ``gbb_fix``'s round 1 DEF, netlist and GDS equal to
those of fix-1, release-1.4 those of ``gbb_fix`` and ``gbb_metal`` equal to
fix-3's and metal-1's, release-1.5 ``gbb_metal``'s and ``gbb_compact``'s equal
to metal-2's and compact-3's, release-1.6 ``gbb_lp``'s equal to lp-3's and
every other view equal to release-1.5's, and release-1.7 ``gbb_capture_fix``'s
equal to capfix-1's and every other view equal to release-1.6's. The SHA-256 of each revision's filled DEF, netlist and GDS, and of the
base's, ``gbb_compact``'s, ``gbb_lp``'s and ``gbb_capture_fix``'s unfilled routed DEF, from the project's build of *Metal2 fill and the dump channel*, stand in ``views.sha256``, which ``make checksums`` writes and
``make check-checksums`` compares a build with. The figures of the last recorded sign-off run stand in ``signoff.csv``,
which the sign-off command writes.
