The derivative's function in the landing check
==============================================

``gbb_compact`` has its own copies of the capture unit, the top and the
1024-word snapshot memory (``rtl/compact/``). Until this change the landing
check (``make ci``) simulated those copies only in the capture unit's ring
tests, which check stops and the full ring and no window number. A fault in
them that the ring tests miss passed CI, and was seen only at a sign-off of
``gbb_compact``.

The fault
---------

In ``rtl/compact/capture.sv`` the statement that advances the window number at
a window start, ``next_seq <= open_seq + 8'd1;``, replaced by an empty
statement. The first window after an arm still takes the armed number, and
every later window takes it again, so the dump records' headers, HOLD_INFO and
the gap records carry a wrong number from the second window on.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Input
     - Result
   * - probe, compact bench
     - the fault planted at commit 9269f30; ``signoff run
       signoff/gbb_compact.toml --only design,bench``
     - bench FAIL, 7 of 14 runs fail (arming, gap_link, gaps, irq_epoch,
       overrun, resets, state_access), e.g. resets: record 5 (channel 0,
       window 6) word 0 reads 00050bb8, expected 00060bb8
   * - probe, directed benches
     - the same; ``make compact-directed``
     - 18 of 18 runs fail (``ARM reads 01ba expected NEXT_SEQ bb``)
   * - probe, repair bench
     - the same; ``make repair-tests REPAIR_REVISIONS=compact``
     - 11 of 11 runs fail
   * - probe, ring tests
     - the same; ``make capture-tests``, CI's only run of these copies
     - passed (``capture_ring_compact_tb`` passed)
   * - probe, base
     - the same statement emptied in ``rtl/capture.sv``; ``signoff run
       signoff/gbb.toml --only design,bench``
     - bench FAIL, 7 of 14 runs fail; CI's ``ci-function`` already ran this
       bench
   * - ci-compact-function-1
     - ``make ci-compact-function`` on this change
     - SIGNOFF PARTIAL with design, bench (14 of 14), coverage, mutants and
       faults (15 of 15) passed, 4 min 5 s; ``next_seq_hold`` caught by
       bench run gaps: record 7 (channel 0, window 2) word 0 reads
       00010248, expected 00020248
   * - ci-compact-function, fault
     - ``make ci-compact-function`` with ``next_seq_hold.patch`` applied
     - SIGNOFF FAIL, make exits 1: bench 7 of 14 passed; coverage and
       mutants stop on the failing clean run; faults 3 of 15 (the repair
       and directed faults' commands fail without their fault, and
       ``next_seq_hold`` does not apply twice)

What changed
------------

- ``make ci`` runs ``ci-compact-function``: sign-off's design, bench,
  coverage, mutants and faults checks on ``gbb_compact``. Coverage and
  mutants run the derivative's directed and repair benches as well as the
  locked bench, and the faults check plants each fault listed in its
  configuration.
- The fault is planted as ``tests/faults/compact/next_seq_hold.patch``, a
  fault of ``signoff/gbb_compact.toml`` that must fail the bench. No RTL
  changed.

What stays open
---------------

- The low-power stepping's patches (``eco/lp/``) add RTL that CI simulates in
  no bench: ``ci-lp`` proves its placed netlist against its patched RTL, which
  shows no fault of that RTL. Its bench and planted faults run at its
  sign-off. The patches of ``gbb_fix`` and ``gbb_metal`` are simulated in CI
  inside ``gbb_capture_fix``'s copy (``ci-capfix``), which applies them
  before its own.
