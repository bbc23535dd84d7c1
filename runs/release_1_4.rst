Release 1.4
===========

Release 1.4 adds the fifth revision, ``gbb_metal``, a metal-only stepping of
``gbb_fix`` whose ID reads stepping 0x02 (*Metal-only revision*), and places
960 spare cells in ``gbb_fix`` for it and for later metal-only changes
(*Functional ECO of the register block*, Spare cells). ``gbb_fix``'s bench
also tests both resets together during a wait and a core reset in each cycle
of a GAP_TIMEOUT write. The first three revisions, their RTL and layouts are
those of release 1.3.

Release run
-----------

Run release-1.4 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 88ecce5, with an empty build folder and an empty HOME, sign-off
1.6d, in 144 min 8 s. It ended::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gbb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL gbb_metal (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

with exit 2. The record check failed because commit 88ecce5 held no rows of
``gbb_metal`` in ``runs/signoff.csv`` (``runs/signoff.csv has no row for
gbb_metal: run once with --record, and commit it``): run metal-1, which wrote
them, ran on the same commit's build and its rows were committed after it
(318afda). At 88ecce5 the rows of ``gbb_fix`` were still run fix-1's, without
spares, and its record check passed 18 of 18 against them.

The same clone was then pulled to commit cdacc37, which differs from 88ecce5
in documents and in ``runs/signoff.csv`` alone (the rows of fix-3 and
metal-1), and both revisions whose rows changed were signed off again there,
each with ``signoff run ... --release`` on the layouts that release-1.4 had
built::

   SIGNOFF PASS gbb_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

in 16 and 15 min (exit 0), the record check 18 of 18 on each, against the rows
of fix-3 and metal-1. All five revisions are thus signed off under the release
bars at cdacc37, whose flows, scripts, configurations and patches are those of
88ecce5 byte for byte.

``lock`` has nothing to compare in a clone outside the project's folder; it
passes in the project (``signoff lock``). The own checks passed on all five in
release-1.4, ``gbb_fix`` and ``gbb_metal`` with the figures of the project's
build (setup with fill +0.122 ns, hold +0.016 ns; Metal2 38.52% and 38.50%),
and ``gbb_metal``'s layer comparison found every layer below Metal1 equal to
``gbb_fix``'s (185 s at 8 threads). The release rebuilt the filled DEF,
netlist and GDS of ``gbb_fix`` and ``gbb_metal`` to the same SHA-256 as the
project's build of 88ecce5 (runs fix-3 and metal-1), at 8 threads where the
project's build ran at 4.

Checksums and hand-off
----------------------

``make check-checksums`` on the release clone found the base's unfilled routed
DEF and the filled DEF, netlist and GDS of ``gbb``, ``gbb_eco`` and
``gbb_fast`` equal to the record of release 1.3 (ten OK), and the three views
of ``gbb_fix`` different, as they must be, since its patch stage now places
the spare cells. ``make checksums`` then renewed ``runs/views.sha256`` with
``gbb_fix``'s new hashes and ``gbb_metal``'s filled DEF, netlist and GDS, and
``make check-checksums`` passed on all 16 lines.

``make handoff`` ran on a second clean clone of 88ecce5 with an empty build
folder and HOME, beside the release run, so that it built every layout again
itself: 62 min (exit 0), views of all five revisions in ``build/handoff/``,
``gbb_metal``'s at 7.41 ns. Its ``make checksums`` wrote the same 16 lines as
the release clone's. Every stand-alone SDC of every revision, read back at its
own corner against the project's constraints, agreed to 0.00 ps on every
endpoint, in both modes and for setup and hold, and the Liberty corner check
passed on all five (184 delay tables each, fast over slow 0.387 to 0.469). For
``gbb_metal`` in ``func``:

.. code-block:: text

   pass func   slow  setup     0.1221    0.1221    0.0000    0.0000  14644  14644      0.00      0.00
   pass func   slow  hold      0.2430    0.2430    0.0000    0.0000  14630  14630      0.00      0.00
   pass func   fast  setup     2.5877    2.5877    0.0000    0.0000  14644  14644      0.00      0.00
   pass func   fast  hold      0.0164    0.0164    0.0000    0.0000  14630  14630      0.00      0.00

These slacks include the fill's load, as the views do, and match the own check
of timing with fill.
