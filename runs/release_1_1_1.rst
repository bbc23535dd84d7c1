Release 1.1.1
=============

Release 1.1.1 is release 1.1 (the speed grade ``gbb_fast``) with four
changes and none in the design, the layout or its scripts' results: the SHA-256
of the views that release 1.0.1 was to record, a GDS without time stamps, a
check of the hand-off Liberty views by corner, and single stages that start
from a clean checkout. All three revisions were signed off again from a clean
clone, on a machine that had been replaced since release 1.1, with the
sign-off command at version 1.6d.

Checksums of the frozen views
-----------------------------

Release 1.0.1 was to record the SHA-256 of each revision's routed DEF,
netlist and GDS, and did not. ``make checksums`` now writes them into
``runs/views.sha256`` (a generated file; its first lines say so), and
``make check-checksums`` compares a build with that file by
``sha256sum --check --strict``. ``make handoff`` writes ``SHA256SUMS`` into
each revision's folder, over every view there, and checks it once written.

``runs/views.sha256`` comes from the release run below. The base's DEF and
netlist give the same SHA-256 as a rebuild of release 1.0 (commit 334c454) on
a fresh machine::

   288658ec9ba24f4d19b55f611a18815df26a75c0de65b19681e241f2da806d43  build/pnr/gbb_routed.def
   a454865d5b4c754e34e7b020d2a60e21e696e57bfff0beed1b5e10205601fd21  build/pnr/gbb_routed.v

The ECO revision's three files equal the base's, as its rounds changed no
cell. The build of the same commit in the project's own folder, made before
the release run on the same machine, gave all nine lines the same
(``make check-checksums``: nine OK). A copy of the file with one digit of the
base DEF's hash changed failed (``1 computed checksum did NOT match``, exit
2), and so did a copy with no checksum line (``no properly formatted checksum
lines found``).

The GDS merge wrote the time of the run into the GDS headers, so no two
builds gave the same GDS bytes. It now writes no time stamps: two merges of
the base's routed DEF gave the same SHA-256. This changes the GDS bytes
against release 1.1 in those header fields alone; the DEF, netlist and every
check's figure are unchanged.

Two builds of this release (the release run and the earlier build in the
project's folder) also gave the same bytes in every hand-off file of all three
revisions (GDS, DEF, database, LEF, Liberty, netlist, SDC) but the SPEF files.
Sign-off's extraction writes the time of the run into each SPEF's ``*DATE``
line; with that line left out, they were equal as well. ``SHA256SUMS`` covers
the SPEF of its own delivery, so a chip team's check of a delivery is not
affected.

Liberty views by corner
-----------------------

The sign-off notes now say that a block's timing view must be written in a
session of its own for each corner, since with several corners loaded the
fast view gets the slow delays and hides hold misses at the top. The
hand-off already wrote each Liberty view in its own session. ``make handoff``
now checks the result (``scripts/check_liberty_corners.py``): every delay arc
(cell_rise and cell_fall tables, three-state arcs left out) must appear in the
slow, typical and fast views, with its largest delay fast < slow and fast <=
typical <= slow. On release 1.1.1's views each revision passed with 184
delay tables, the fast delays at 0.387 to 0.469 of the slow ones. It failed,
as it must, on the base's slow view given as the fast one (all 184 tables out of
order, the first the clock tree arcs at 3.414 ns in both), on a fast view cut
short (unreadable text), and on a missing view. On the kit's standard-cell
views (slow, typical, fast) it passed with 493 delay tables.

Single stages from a clean checkout
-----------------------------------

``make gds`` (and any single stage) on a clean checkout stopped with
``No rule to make target .../build/synth/gbb_synth.v``: the stage rules named
the netlist by its absolute path, and only ``make signoff``'s separate
synthesis call had made it. The Makefile now makes that path from the
synthesis rule; ``make -n gds`` on a clean clone lists synthesis first, and
``make synth``, ``make gds`` and ``make pictures`` built the base in 3 min 11 s
in the project's folder.

The frozen check, tried again
-----------------------------

The ``tool:`` rows ``gbb_eco:frozen`` and ``gbb_fast:frozen`` were run again
with sign-off 1.6d on the rebuilt base (``signoff run ... --only frozen``),
with the base's closed database as start. Both stopped as before::

   OPEN  frozen       0 of 1 items passed, 26 s
           error run: openroad exited with 1: Error: incompatible database
           schema revision 0.139 > 0.129; see .../frozen/start.log

The router's ``write_db`` has no option that writes an older schema
(``-compression`` is its only option), so both rows stay. The speed grade's
trial with the base's routed DEF as start passed all six items again, with
the same figures: 34 cells resized, 21 moved, 0 added or removed, 370 nets
rerouted.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c9f6c59,
with an empty ``HOME`` and an empty build folder, took 51 min 26 s (run
release-1.1.1); ``make handoff`` then took 10 min 51 s and ``make checksums``
wrote ``runs/views.sha256``. The needs check found all 19 items present for
``make signoff`` and all 22 for ``make handoff``. Neither pngquant nor rumur is
installed on this machine.

::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL gbb_eco (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL gbb_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, frozen; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's home folder;
``signoff lock`` in the project passed. Under ``--release`` an open item
fails: ``gbb_eco`` fails on its ``tool:`` row alone, and ``gbb_fast`` on that
row and on the locked bench's ``reset_sweep`` race (``BENCH FAIL reset_sweep:
gap_ready is high while the core is in reset (at 31061000)``), both listed in
``signoff/pending``. Every figure equals those of release 1.1's run:

.. list-table:: Release run release-1.1.1, sign-off figures
   :header-rows: 1
   :widths: 34 20 20 20

   * - Figure
     - ``gbb`` (7.637 ns)
     - ``gbb_eco`` (7.41 ns)
     - ``gbb_fast`` (6.98 ns)
   * - Setup, func, slow corner
     - +0.507 ns
     - +0.280 ns
     - +0.064 ns
   * - Setup, shift, slow corner
     - +0.995 ns
     - +0.995 ns
     - +0.562 ns
   * - Hold, fast corner (func, shift)
     - +0.028 ns
     - +0.028 ns
     - +0.059 ns
   * - Cell area
     - 923,461 um2
     - 923,461 um2
     - 923,675 um2
   * - Power (typical, workload)
     - 31.2 mW
     - 32.1 mW
     - 33.9 mW
   * - Static IR drop
     - 0.056%
     - 0.058%
     - 0.061%
   * - ``bench_ms_cycles``
     - 1,033
     - 1,033
     - 1,032
   * - Record check
     - 18 of 18
     - 18 of 18
     - 18 of 18

The own checks passed on all three revisions (scan shift through all eight
chains, the four-state reset simulation, the floorplan, channel and clock
targets). The ECO revision's rounds again changed 0 instances and the speed
grade's the same 34 cells in round 1 and none in round 2; each round passed
its round check and was proved equivalent to the base netlist (exit 0). The
pictures in ``doc/images`` came out unchanged.

``make handoff`` wrote the three revisions' views (exit 0). The read-back of
each written SDC matched every endpoint within 3.15 ps on port paths (3.08 ps
for the speed grade) and 0.00 ps elsewhere, the Liberty views passed the
corner check, and each ``SHA256SUMS`` checked.

``.ci/run`` on a clean clone of c9f6c59 with an empty ``HOME`` passed in
4 min 47 s.

Still open
----------

* ``gbb_fast``: the locked bench's ``reset_sweep`` race at 6.98 ns (bench,
  coverage, mutants, gate simulation) and the frozen check's unreadable start.
* ``gbb_eco``: the frozen check's unreadable start.
* The other open items of the README are unchanged.
