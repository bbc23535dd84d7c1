Release 1.7
===========

Release 1.7 adds the eighth revision, ``gbb_capture_fix``: ``gbb_metal`` with
the capture erratum fixed and ID stepping 0x03, made in four metal and via
masks on ``gbb_metal``'s routed layout (*Metal-only erratum fix*). The seven
earlier revisions are those of release 1.6, byte for byte.

Order
-----

``gbb_capture_fix`` was signed off with ``--record`` on the project's build
(run capfix-1, commit b848be1), and ``runs/views.sha256`` gained its unfilled
and filled DEF, netlist and GDS from that build (8a8ee70). ``make signoff`` runs
its chain after ``gbb_metal``'s own checks, in the same serial make, since its
layout starts from ``gbb_metal``'s routed database: sources, synthesis, the
search for the term's net, rewiring, proof, slack before routing, held routing,
fill, GDS, layer comparisons, sign-off, own checks, the change report and the
picture. The landing check passed on a clean clone of 8a8ee70 in 514 s, with
``ci-capfix`` in it.

Release run
-----------

Run release-1.7 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 311d4fa, with an empty build folder and an empty HOME, sign-off
1.6d, in 152 min 35 s (exit 0). It ended, in the order the levels finished::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gbb_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS gbb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_lp: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS gbb_capture_fix: 31 passed; not applicable: lock, rebuilt, levels

The record check passed on every level (18 of 18, 19 of 19 for
``gbb_compact``), so the figures of runs base-2, eco-1, fast-2, fix-3,
metal-2, compact-3, lp-3 and capfix-1 stand. ``gbb_lp`` and
``gbb_capture_fix`` each pass one item more than the others, their planted
fault. The run took 33 min longer than release-1.6 (119 min).

The own checks passed on all eight (40 of 40 sections with exit 0): scan shift,
the reset simulation, the layout targets, timing with fill and density, with
the clock spacing and layer comparisons of ``gbb_metal`` and
``gbb_capture_fix`` and ``gbb_lp``'s clock gate check besides. The change
report of ``gbb_capture_fix`` and its picture came out as committed. ``lock``
has nothing to compare in a clone outside the project's folder; it passes in
the project (``signoff lock``).

Checksums and hand-off
----------------------

``make check-checksums`` on the clone passed on all 28 lines of
``runs/views.sha256``, ``gbb_capture_fix``'s unfilled and filled DEF, netlist
and GDS among them, so the release rebuilt the project's views byte for byte.

``make -j 3 handoff`` then ran on the same clone, on the layouts that
release-1.7 had built, in 19 min 43 s (exit 0), with views of all eight
revisions in ``build/handoff/``. Every stand-alone SDC, read back at its own
corner against the project's constraints, agreed to 0.00 ps on every endpoint,
in both modes, at the three corners and for setup and hold (96 rows, 12 a
revision), and the Liberty corner check passed on all eight (184 delay tables
each). ``gbb_capture_fix``'s and ``gbb_lp``'s abstracts have ``gbb_fix``'s
outline and pins (``scripts/compare_lef.py``)::

   reference: build/handoff/gbb_fix/gbb.lef, 2297.28 x 1542.24 um, 145 pins, 296 pin shapes
   pass  build/handoff/gbb_capture_fix/gbb.lef: same outline and the same 145 pins, directions, uses and shapes
   pass  build/handoff/gbb_lp/gbb.lef: same outline and the same 145 pins, directions, uses and shapes

For ``gbb_capture_fix`` in ``func``, with the fill's load:

.. code-block:: text

   pass func   slow  setup     0.1221    0.1221    0.0000    0.0000  14644  14644      0.00      0.00
   pass func   slow  hold      0.2430    0.2430    0.0000    0.0000  14630  14630      0.00      0.00

What failed or was not run
--------------------------

Nothing failed. Sign-off ran neither the directed testbenches on a netlist nor
``gbb_capture_fix``'s fault as a bench fault (*Metal-only erratum fix*);
``make capfix-directed-netlist`` ran on the project's build, not in this
release run. ``make capture-known-misses`` is outside ``make signoff`` and
fails by design (*Design review*, row C7).
