Release 1.6
===========

Release 1.6 adds the seventh revision, the low-power stepping ``gbb_lp``: the
function of ``gbb_metal`` with 31 clock gates added by a power patch, on new
base layers that keep ``gbb_fix``'s die, pins, macros and grid (*Low-power
stepping*). It takes 16.58 mW on the workload against 32.25 mW for
``gbb_metal``. ``gbb``, ``gbb_eco``, ``gbb_fast``, ``gbb_fix``, ``gbb_metal``
and ``gbb_compact`` are those of release 1.5, byte for byte.

Order
-----

``gbb_lp`` was signed off with ``--record`` on the project's build (run lp-3,
commit c5c9f03 with its rows), and ``runs/views.sha256`` gained its unfilled
and filled DEF, netlist and GDS from that build. ``make signoff`` now starts the
stepping's chain (sources, synthesis, layout, gate check, power sources,
sign-off and own checks) in the background once ``gbb_fix`` is built, beside
``gbb_metal``, since its sign-off holds ``gbb_fix``'s routed DEF for its
outline and pins.

Release run
-----------

Run release-1.6 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 0e96718, with an empty build folder and an empty HOME, sign-off
1.6d, in 119 min 8 s (exit 0). It ended, in the order the levels finished::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gbb_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS gbb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_lp: 31 passed; not applicable: lock, rebuilt, levels

The record check passed on every level (18 of 18, and 19 of 19 for
``gbb_compact``), so the figures of runs base-2, eco-1, fast-2, fix-3,
metal-2, compact-3 and lp-3 stand. ``gbb_lp`` passes one item more than the
others, its planted fault of the power patch.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Figure
     - ``gbb``
     - ``gbb_eco``
     - ``gbb_fast``
     - ``gbb_fix``
     - ``gbb_metal``
     - ``gbb_compact``
     - ``gbb_lp``
   * - setup (ns)
     - +0.507
     - +0.280
     - +0.064
     - +0.220
     - +0.220
     - +0.531
     - +0.384
   * - hold (ns)
     - +0.028
     - +0.028
     - +0.059
     - +0.033
     - +0.033
     - +0.076
     - +0.086
   * - setup with fill (ns)
     - +0.406
     - +0.179
     - +0.035
     - +0.122
     - +0.122
     - +0.465
     - +0.247
   * - power, whole run (mW)
     - 31.2
     - 32.1
     - 33.9
     - 32.3
     - 32.3
     - 32.4
     - 16.6
   * - DRC (s)
     - 741
     - 914
     - 676
     - 722
     - 675
     - 722
     - 684
   * - Metal2 with fill
     - 38.60%
     - 38.60%
     - 38.08%
     - 38.52%
     - 38.51%
     - 38.69%
     - 38.62%

The own checks passed on all seven (35 of 35 sections with exit 0): scan
shift, the reset simulation, the layout targets, timing with fill and density,
with ``gbb_metal``'s clock spacing and layer comparison and ``gbb_lp``'s
clock gate check besides. ``lock`` has nothing to compare in a clone outside
the project's folder; it passes in the project (``signoff lock``).

Checksums and hand-off
----------------------

``make -j 3 handoff`` then ran on the same clone, on the layouts that
release-1.6 had built, in 19 min 5 s (exit 0), with views of all seven
revisions in ``build/handoff/``. Every stand-alone SDC, read back at its own
corner against the project's constraints, agreed to 0.00 ps on every endpoint,
in both modes, at the three corners and for setup and hold (84 rows, 12 a
revision), and the Liberty corner check passed on all seven (184 delay tables
each, fast over slow 0.387 to 0.469, 0.404 to 0.477 for ``gbb_compact`` and
0.398 to 0.470 for ``gbb_lp``). ``gbb_lp``'s abstract has ``gbb_fix``'s
outline and pins (``scripts/compare_lef.py``)::

   reference: build/handoff/gbb_fix/gbb.lef, 2297.28 x 1542.24 um, 145 pins, 296 pin shapes
   pass  build/handoff/gbb_lp/gbb.lef: same outline and the same 145 pins, directions, uses and shapes

The same comparison of ``gbb_compact``'s abstract against ``gbb_fix``'s fails
with 146 differences (exit 1), as it must. For ``gbb_lp`` in ``func``:

.. code-block:: text

   pass func   slow  setup     0.2468    0.2468    0.0000    0.0000  14687  14687      0.00      0.00
   pass func   slow  hold      0.3070    0.3070    0.0000    0.0000  14673  14673      0.00      0.00
   pass func   fast  setup     2.7260    2.7260    0.0000    0.0000  14687  14687      0.00      0.00
   pass func   fast  hold      0.0819    0.0819    0.0000    0.0000  14673  14673      0.00      0.00

``make check-checksums`` on the clone then passed on all 24 lines of
``runs/views.sha256``, ``gbb_lp``'s unfilled and filled DEF, netlist and GDS
among them, all equal to the project's build.

What failed or was not run
--------------------------

Nothing failed. ``make handoff`` ran on the release clone after the release
run, not on a second clone of its own, so it did not build the layouts again
itself; the checksums tie those layouts to the project's build. The directed
run ``single_sample``, added after the release commit to the extra bench of
``gbb_lp`` and ``gbb_compact``, was judged by runs lp-mut-1 and compact-mut-1
(bench, coverage, mutants and faults alone on the project's build: 15 of 15
bench items, 19 of 20 control mutants and 1 fault for ``gbb_lp``, 14 of 14
bench items and 6 of 6 faults for ``gbb_compact``, all passing), not by a
whole release run. CI (``.ci/run`` on a clean clone with an empty HOME) passed on
0e96718 in 9 min 26 s and on c1158d9 in 6 min 44 s. The open items of the
README stand.
