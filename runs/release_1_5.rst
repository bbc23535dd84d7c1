Release 1.5
===========

Release 1.5 adds the sixth revision, ``gbb_compact``, signed off at its locked
outline (*Derivative with two snapshot macros*, Closure at the locked outline),
with hand-off views like the others. ``gbb_metal`` keeps ``gbb_fix``'s wires on
its changed nets and routes only the new connections, so four masks change
where nine did, and its changed wires keep the clock rule's spacing
(*Metal-only revision*, Branch route and clock spacing). The capture unit's
stop on a window sample is described as an erratum (*Interface*, Known
deviations) and the flush's ring start is stated as built (*Specification*,
Ring addressing), both tested by ``make capture-tests`` in CI. ``gbb``,
``gbb_eco``, ``gbb_fast`` and ``gbb_fix`` are those of release 1.4.

Order
-----

Each level that changed was signed off with ``--record`` on the project's
build, and its rows were committed before the release run: run compact-3
(ed0a2c9) and run metal-2 (c2c8a0d), which also renewed ``runs/views.sha256``
from the project's build. The rows of the other four levels are those of
release 1.4. ``make signoff`` now runs the derivative's chain (synthesis,
layout, power sources, sign-off and own checks) beside the chain of the five
released revisions, two serial makes side by side, since the two share no
built file.

Release run
-----------

Run release-1.5 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit c2c8a0d, with an empty build folder and an empty HOME, sign-off
1.6d, in 127 min 55 s (exit 0). It ended, in the order the two chains
finished::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gbb_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS gbb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check passed on every level (18 of 18, and 19 of 19 for
``gbb_compact``, whose die goal is one figure more), so the figures of runs
base-2, eco-1, fast-2, fix-3, metal-2 and compact-3 stand.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Figure
     - ``gbb``
     - ``gbb_eco``
     - ``gbb_fast``
     - ``gbb_fix``
     - ``gbb_metal``
     - ``gbb_compact``
   * - setup (ns)
     - +0.507
     - +0.280
     - +0.064
     - +0.220
     - +0.220
     - +0.531
   * - hold (ns)
     - +0.028
     - +0.028
     - +0.059
     - +0.033
     - +0.033
     - +0.076
   * - setup with fill (ns)
     - +0.406
     - +0.179
     - +0.035
     - +0.122
     - +0.122
     - +0.465
   * - DRC (s)
     - 816
     - 695
     - 703
     - 764
     - 800
     - 966
   * - Metal2 with fill
     - 38.60%
     - 38.60%
     - 38.08%
     - 38.52%
     - 38.51%
     - 38.69%

The own checks passed on all six (30 of 30 sections with exit 0): scan shift,
the reset simulation, the layout targets, timing with fill and density, with
``gbb_metal``'s clock spacing and layer comparison besides. ``lock`` has
nothing to compare in a clone outside the project's folder; it passes in the
project (``signoff lock``). The release built the GDS of ``gbb`` and
``gbb_compact`` to the same bytes as the project's build.

Checksums and hand-off
----------------------

``make -j 3 handoff`` then ran on the same clone, on the layouts that
release-1.5 had built, in 13 min 18 s (exit 0), with views of all six
revisions in ``build/handoff/``. Every stand-alone SDC, read back at its own
corner against the project's constraints, agreed to 0.00 ps on every
endpoint, in both modes, at the three corners and for setup and hold (72 rows,
12 a revision), and the Liberty corner check passed on all six (184 delay
tables each, fast over slow 0.387 to 0.469, and 0.404 to 0.477 for
``gbb_compact``). ``gbb_compact``'s functional SDC files carry the snapshot
read's multicycle paths with their reason. For ``gbb_compact`` in ``func``:

.. code-block:: text

   pass func   slow  setup     0.4646    0.4646    0.0000    0.0000  14363  14363      0.00      0.00
   pass func   slow  hold      0.2353    0.2353    0.0000    0.0000  14349  14349      0.00      0.00
   pass func   fast  setup     2.6770    2.6770    0.0000    0.0000  14363  14363      0.00      0.00
   pass func   fast  hold      0.0480    0.0480    0.0000    0.0000  14349  14349      0.00      0.00

``make check-checksums`` on the clone then passed on all 20 lines of
``runs/views.sha256``: the base's unfilled routed DEF, the filled DEF, netlist
and GDS of each released revision, and ``gbb_compact``'s unfilled and filled
DEF, netlist and GDS, all equal to the project's build.

What failed or was not run
--------------------------

Nothing failed. ``make handoff`` ran on the release clone after the release
run, not on a second clone of its own, so it did not build the layouts again
itself; the checksums tie those layouts to the project's build. CI
(``.ci/run`` on a clean clone of c2c8a0d with an empty HOME) passed in 6 min
3 s. The open items of the README stand: fill is not in sign-off's
extraction, the density deck is an own check, the two capture-unit deviations
are documented and tested but not fixed, and the derivative's bank select is
not a stage under its pins.
