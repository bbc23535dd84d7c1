Release 1.3
===========

Release 1.3 adds the fourth revision, ``gbb_fix``, the 135.04 MHz revision with
the gap wait timeout in the register block (*Functional ECO of the register
block*). The other three revisions, their RTL and layouts are those of
release 1.2.1, and the sign-off and hand-off rules are the same.

Release run
-----------

Run release-1.3 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 71b7f44, with an empty build folder and an empty HOME, sign-off
1.6d, in 117 min 1 s (exit 0). It ended::

   SIGNOFF PASS gbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gbb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS gbb_fix: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder; it
passes in the project (``signoff lock``). The record check passed 18 of 18 on
each revision, ``gbb_fix`` against the rows that run fix-1 wrote, so
``runs/signoff.csv`` stands. The own checks passed on all four. The first
three gave the figures of release 1.2.1, and ``gbb_fix`` those of
*Functional ECO of the register block* (setup with fill +0.113 ns, Metal2
38.60%, chains 5 and 6 of 935 and 930 flops shifted without a mismatch).
The release rebuilt ``gbb_fix``'s patch, round 1, fill and GDS from the
committed flow to the same bytes as the project's build of 6b7c344
(run fix-1): DEF, netlist and GDS of round 1 have the same SHA-256.

Checksums and hand-off
----------------------

``make handoff`` on the same clone wrote the views of all four revisions in
33 min 34 s (exit 0), ``gbb_fix``'s in ``build/handoff/gbb_fix/`` at 7.41 ns.
``make check-checksums`` against the record of release 1.2.1 found the base's
unfilled routed DEF and the filled DEF, netlist and GDS of the first three
equal (ten OK). ``make checksums`` then renewed ``runs/views.sha256`` with
``gbb_fix``'s filled DEF, netlist and GDS, and ``make check-checksums``
passed on all 13 lines. The Liberty corner check passed on all four (184
delay tables each, fast over slow 0.387 to 0.469).

Every stand-alone SDC of every revision, read back at its own corner against
the project's constraints, agreed to 0.00 ps on every endpoint, on port paths
and inner paths, in both modes and for setup and hold. For ``gbb_fix`` the
read-back timed 14,644 setup and 14,630 hold endpoints in ``func``:

.. code-block:: text

   pass func   slow  setup     0.1134    0.1134    0.0000    0.0000  14644  14644      0.00      0.00
   pass func   slow  hold      0.2350    0.2350    0.0000    0.0000  14630  14630      0.00      0.00
   pass func   fast  setup     2.5875    2.5875    0.0000    0.0000  14644  14644      0.00      0.00
   pass func   fast  hold      0.0198    0.0198    0.0000    0.0000  14630  14630      0.00      0.00

These slacks include the fill's load, as the hand-off views do, and match the
own check of timing with fill (+0.113 ns setup, +0.020 ns hold).
