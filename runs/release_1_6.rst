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
