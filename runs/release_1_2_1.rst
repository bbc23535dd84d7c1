Release 1.2.1
=============

Release 1.2.1 signs off the speed grade on the renewed testbench, whose
monitors sample 1 ps after each falling clock edge (*Reset race of the
testbench*), and hands over one stand-alone SDC per mode and corner. The
design, its RTL and every layout are those of release 1.2.

What changed since release 1.2
------------------------------

- The testbench is the renewed one, and the pending list is empty. The four
  items of the speed grade's bench race (bench, coverage, mutants, gate-level
  simulation) pass, in runs renew-base, renew-eco and renew-fast on the filled
  layouts of 535b21e, and the recorded figures did not move (record 18 of 18
  on each).
- The hand-off SDC is written by the static timer, one file per mode and
  corner, each in a session with that corner's libraries and parasitics alone,
  so its port delays refer to the register nearest that corner's mean clock
  arrival. The read-back compares each file at its own corner against the same
  5 ps bar (*Integration*, Hand-off views).
- The README holds the design, the picture, the targets, a short status and
  the commands (5,137 characters, from 18,670). The build notes for a new
  machine moved to the tool README, the repository layout to *Integration*.
- The first round of the speed grade keeps a one-line label, and its causes
  and method stand in *ECO rounds of the speed grade*.

Release run
-----------

Run release-1.2.1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 2b2d375, with an empty build folder and an empty HOME,
sign-off 1.6d, on a replaced machine, in 85 min 49 s (exit 0). It ended::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gbb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fast: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder; it
passes in the project (``signoff lock``). The bench passed 14 of 14 runs on
each revision, gate-level simulation 20 of 20, and mutants and coverage
their bars, with the renewed bench. Every recorded figure came out as in
``runs/signoff.csv`` (record 18 of 18 on each), so the file was not renewed.
The own checks passed on all three, with the figures of release 1.2 to the
digit: setup with fill +0.406, +0.179 and +0.035 ns in ``func`` at the slow
corner, Metal2 density 38.60, 38.60 and 38.08%.

Checksums and hand-off
----------------------

``make handoff`` on the same clone wrote the views of all three revisions in
27 min 35 s, and ``make check-checksums`` then found the base's unfilled routed
DEF and each revision's filled DEF, netlist and GDS equal to
``runs/views.sha256`` (ten OK), so the release rebuilt the layouts of release
1.2 byte for byte and the record stands. The Liberty corner check passed on
all three (184 delay tables each, fast over slow 0.387 to 0.469).

Each revision now has six stand-alone SDC files, ``gbb_func_<corner>.sdc`` and
``gbb_shift_<corner>.sdc`` for the slow, typical and fast corners. Read back
at its own corner against the project's constraints, every file agreed on
every endpoint:

.. list-table:: Largest slack difference, written SDC against the project's constraints, in ps (bar 5 ps on port paths, 0.01 ps elsewhere)
   :header-rows: 1

   * - Revision
     - Slow, ports / inner
     - Typical, ports / inner
     - Fast, ports / inner
   * - ``gbb``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - ``gbb_eco``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - ``gbb_fast``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00

The figures hold for setup and hold in both modes. In release 1.2 the slow
corner missed the bar by up to 2.77 ps (7.77 ps), because one file fixed the
reference register for both corners.
