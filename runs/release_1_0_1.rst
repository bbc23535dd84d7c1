Release 1.0.1
=============

Release 1.0.1 changes two things against release 1.0 (commit 334c454) and
nothing in the design, the layout or its scripts: the ECO revision's frozen
start, and what a release build needs from the machine. Both revisions were
then signed off again from a clean checkout.

The ECO revision's frozen start
-------------------------------

``signoff/gbb_eco.toml`` now names the base's closed database,
``$base/7_close.odb`` (``build/pnr/7_close.odb``, which ECO round 0 copies and
from which the rounds start), as ``[frozen] start``, in place of the base's
routed DEF. The keep list is unchanged (logic, ports, pins, pin order,
outline, clock tree).

The check still can't judge the revision. The OpenROAD that sign-off runs for
it stops on reading the start::

   ERROR frozen       0 of 1 items passed, 193 s
           error run: openroad exited with 1: Error: incompatible database
           schema revision 0.139 > 0.129; see .../signoff/gbb_eco/frozen/start.log

The router writes its databases in schema revision 0.139, and sign-off's
OpenROAD reads up to 0.129, so it compared nothing and gave no figures (cells
added, removed, resized, moved, nets rerouted). The same error came from a
first ``--only frozen`` run on release 1.0's build. The item stays in
``signoff/pending`` as a ``tool:`` row that now quotes this error. No layout
file was added, altered or copied for the check. Standing in, as before: the
round check (0 of 59,846 instances changed since the start; macros, die, rows
and pins as at the start), the equivalence proof of each round's netlist
against the base netlist (exit 0), and the final DEF and netlist equal to the
base's byte for byte.

Checksums of the frozen views
-----------------------------

The SHA-256 of each revision's routed DEF, netlist and GDS were not recorded
in this release. They were added in release 1.1.1, with ``make checksums``,
``make check-checksums`` and ``SHA256SUMS`` in each hand-off folder; the
record *Release 1.1.1* gives them and their comparison with a rebuild of
release 1.0.

What a release build needs
--------------------------

``make signoff`` on a clean checkout of 334c454 stopped after the closing
stage, at the first picture, because it called pngquant, which the machine
lacks. The pictures are now rendered by OpenROAD as PPM and reduced to a
palette PNG by ``scripts/png_palette.py`` (NumPy and the standard library).
The script exits 1 on a file that is not a binary PPM (it was run on a PNG)
and on a PPM with its pixels cut short.

Each entry point now checks, when make starts and before any stage, the
commands, Python modules, folders and variables that it uses
(``mk/needs.mk``, ``scripts/check_needs.sh``), and stops with the name of
each one that is missing and what provides it. The README's table *A new
machine* lists them once. The one Debian package that the project uses beyond
the machine's installed tools, rumur for ``make model``, is installed by
``make setup``, which ``make model`` runs first.

Release run
-----------

The machine's package history showed two Debian packages installed by earlier
work beyond the machine's own set, rumur and pngquant. Both were removed
(``apt-get remove``). ``make signoff SIGNOFF_FLAGS=--release`` then ran on a
clean clone of commit f63b5fe, with an empty ``HOME``, in 33 min 55 s (run
release-1.0.1). Its needs check found all 19 items present. Synthesis to GDS
took about one minute of layout, and the routed DEF came out byte for byte
equal to that of release 1.0's release run (and so of base-2).

::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL gbb_eco (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's home folder, where
the locked limits are not found; ``signoff lock`` in the project passed
(``LOCK PASS``). ``gbb_eco`` fails on ``frozen`` alone, as above: under
``--release`` an open item fails. Every figure equals base-2's and eco-1's:

.. list-table:: Release run release-1.0.1, sign-off figures
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - ``gbb`` (7.637 ns)
     - ``gbb_eco`` (7.41 ns)
   * - Setup, func, slow corner
     - +0.507 ns
     - +0.280 ns
   * - Setup, shift, slow corner
     - +0.995 ns
     - +0.995 ns
   * - Hold, fast corner
     - +0.028 ns
     - +0.028 ns
   * - Cell area
     - 923,461 um2
     - 923,461 um2
   * - Power (typical, workload)
     - 31.2 mW
     - 32.1 mW
   * - Static IR drop
     - 0.056%
     - 0.058%
   * - Record check
     - 18 of 18
     - 18 of 18

The own checks passed on both revisions (scan shift through all eight chains,
the four-state reset simulation, the floorplan, channel and clock targets).
The ECO rounds again changed 0 instances, and each round's netlist was proved
equivalent to the base netlist (exit 0). The three pictures in ``doc/images``
come from this run.

The other entry points on the same clean clone:

* ``make model`` with rumur removed: ``make setup`` installed the Debian
  package rumur, and both protocol models passed (``gbb_messages``, 7,627,100
  states in 72 s; ``state_pipeline``, 733 states).
* ``make handoff``: wrote the views of both revisions in 6 min 40 s (exit 0);
  its needs check found all 19 items present, and the read-back of each
  written SDC matched every endpoint within 3.15 ps on port paths and 0.00 ps
  elsewhere.
* ``make signoff NEEDS_EXTRA=no-such-tool``: stopped in 0.5 s, before any
  stage, with ``missing: command no-such-tool`` (exit 2).
* ``.ci/run`` on a clean clone of f63b5fe with an empty ``HOME``: passed in
  4 min 41 s.
