Mutant proofs
=============

Two control mutants survive sign-off's mutant check (*First mutant run*). Each
is proven equal to the design at the outputs of the module that holds it, for
all time from reset, by ``make mutant-proofs``, which runs outside CI. The
mutants were read from sign-off's own files of ``gbb_metal`` (``mutants.csv``
and ``mutated.v`` in its ``mutants`` folder), whose sources of ``reg_port`` and
``gap_extrap`` are the same as ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Mutant
     - Line in ``mutants.csv``
     - What ``mutated.v`` changes
     - Patch
   * - 93
     - ``reg_port.sv:126``, ``state == P_IDLE && reg_req`` stuck at 1, in the
       logic of ``u_port.xfer_wdata``
     - the select bit is ORed into the load condition of ``xfer_wdata`` alone,
       so it loads ``reg_wdata`` in every cycle. ``xfer_we``, ``xfer_addr``,
       ``dump_addr`` and ``data_macro`` keep the request condition.
     - ``tests/mutants/m93.patch``
   * - 103
     - ``gap_extrap.sv:66``, bit 0 of the constant in ``slot == 2'd1``
       inverted, in the logic of ``u_extrap.len``
     - ``len`` loads when ``slot`` is 0, one cycle before the design
     - ``tests/mutants/m103.patch``

What is proven
--------------

Each proof is a miter of the module and its patched copy, with the inputs
shared. Reset is asserted in the first cycle. Registers that no reset sets
power up with the same arbitrary value in both copies, and every input is free
unless stated below.

For mutant 93 the only assumption is the master's hold rule (*Interface*,
Register port protocol): in a cycle after one with ``reg_req`` high and
``reg_ack`` low, with the port out of reset in both cycles, ``reg_req`` is still
high and ``reg_we``, ``reg_addr`` and ``reg_wdata`` are unchanged. The rule
lapses across a port reset, because the master drops the transfer then
(*Interface*, Resets during transfers). ``core_rst_n``, ``xfer_ack``,
``xfer_rdata`` and ``dump_rdata`` are free. Every output of ``reg_port`` is
equal in every cycle, except ``xfer_wdata``, which is equal in every cycle with
``xfer_req`` high. The core reads the request's fields only then. ``core_regs``
takes one access while its synchronized copy of ``xfer_req`` is high and its
acknowledge is low, ``xfer_req`` falls only after that acknowledge has crossed
back or at a reset, and a port reset clears the copy at once.

For mutant 103 nothing is assumed but the reset. All eight outputs of
``gap_extrap`` are equal in every cycle, with ``start`` free in every cycle,
busy or not. The module's own assertion ``start_while_idle`` is deleted from
both copies, because the formal front end does not read concurrent assertions,
so it is neither assumed nor checked.

Method
------

The proofs run in SymbiYosys on Yosys's SystemVerilog front end
(``tests/mutants/*.sby``, ``scripts/mutant_proofs.sh``). Each task runs one
single-threaded engine, and at most ``MUTANT_PROOFS_JOBS`` (4) tasks run at
once. A proof passes only with the status PASS of an unbounded engine. Any other
status (FAIL, UNKNOWN, TIMEOUT after 1,800 s, ERROR or a missing status file)
fails the target. A cover task on the same assumptions shows that they leave
complete transfers and an extrapolation reachable.

=================  ==========================================  ==============================
Module             Engine                                      Cover
=================  ==========================================  ==============================
``reg_port``       PDR (abc pdr), traces by z3                 a core write acknowledged, a
                                                               read with data, by step 4
``gap_extrap``     k-induction on z3, depth 12                 a write-back, step 9
=================  ==========================================  ==============================

The extrapolator's miter needs help, because the solver has to show two copies
of each stage-1 multiplier equal. On the plain miter, PDR was stopped without
an answer after 31 minutes, and k-induction on z3 failed its induction step at
depth 12 from an unreachable state. With the internal equalities added as
assertions it gave no answer in 20 minutes at depth 4. So the mutant copy's
stage 1 reads the design copy's ``len``
(``tests/mutants/shared_len_read.patch``, applied to the copy only), and both
copies share one set of products. The miter proves that the mutant's own
``len`` equals the design's in every cycle in which stage 1 loads, which is the
only place that reads it, so the shared copy takes the same states as the real
mutant in every cycle. The other internal registers are asserted equal too, so
that the induction closes. PDR on this miter still gave no answer in 15
minutes.

The equivalence checker was tried first on mutant 103, from reset, with the
registers that no reset sets starting equal in both designs. It ended without
an answer after 264 s on 4 threads. It takes no assumption on inputs, which
mutant 93 needs, so SymbiYosys is used for both.

Runs
----

Runs mutant-proofs-1 (``make mutant-proofs MUTANT_PROOFS_DIR=build/mutant_proofs_1``)
and mutant-proofs-planted-1 (``make mutant-proofs-planted`` with the same
folder) on commit ecbf605, with SymbiYosys 0.68, Yosys 0.69 and Z3 4.13.3:

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Task
     - Result
     - Time
     - Required
   * - ``reg_port_proof``
     - PASS
     - 16 s
     - PASS
   * - ``reg_port_reach``
     - PASS, 3 covers
     - 0 s
     - PASS
   * - ``gap_extrap_proof``
     - PASS, basecase and induction
     - 2 s
     - PASS
   * - ``gap_extrap_reach``
     - PASS, 1 cover
     - 1 s
     - PASS
   * - ``reg_port_unheld``
     - FAIL, step 3
     - 1 s
     - a counterexample, without the hold rule
   * - ``reg_port_strict``
     - FAIL, step 1
     - 1 s
     - a counterexample, ``xfer_wdata`` compared in every cycle
   * - ``gap_extrap_planted``
     - FAIL, step 4
     - 0 s
     - a counterexample, with ``tests/faults/mutants/len_slot2.patch``

The targets took 17.9 s and 2.0 s. From the logs::

   [reg_port_proof] summary: engine_0 (abc pdr) returned PASS
   [gap_extrap_proof] summary: successful proof by k-induction.
   [reg_port_unheld] summary:   failed assertion reg_port_miter._witness_.check_223 at reg_port_miter.sv:128.7-128.55 step 3
   [gap_extrap_planted] summary:   failed assertion gap_extrap_miter._witness_.check_362 at gap_extrap_miter.sv:130.7-130.45 step 4

Counterexamples
---------------

Without the hold rule, the master requests a write to 0x000 in step 1 and
changes ``reg_wdata`` to 0x400 in step 2, before the acknowledge. In step 3
``xfer_req`` is high and the mutant passes 0x400 to the core where the design
passes 0x000. A directed test built on it would write CHANNELS, change
``reg_wdata`` before ``reg_ack`` and read the register back, and it would kill
mutant 93. It breaks the protocol, so it is not added.

With ``xfer_wdata`` compared in every cycle, the real mutant differs in step 1.
During the reset the mutant takes ``reg_wdata`` while the design keeps its
power-up value, with ``xfer_req`` low. The patch gives the same difference
after every acknowledge, once the master moves on. A directed test of it at the block's
ports (a write, then other values on ``reg_wdata`` with ``reg_req`` low, then a
read of the register) would pass on both, since the core does not read
``xfer_wdata`` then. It was not run.

The planted latch loads ``len`` in slot 2, in the same cycle in which stage 1
takes it. In step 4 stage 1 of frame 0 loads with the design's ``len`` of 1 and
the planted copy's stale value of 0.

Not covered
-----------

- The proofs cover one module each on one clock. The claim for mutant 93 at
  the block's ports rests on the core reading the fields only while
  ``xfer_req`` is high, which is read from ``core_regs`` and not proven.
- Asynchronous resets are taken at clock edges, so a reset pulse that starts
  and ends between two edges is not covered.
- Both mutants are still survivors of sign-off's mutant check, whose counts
  these proofs do not change.
- ``make mutant-proofs`` is not part of CI.

Mutant 95 of the low-power stepping
-----------------------------------

Sign-off's mutant check of ``gbb_lp`` (run lp-3) drew its mutants over the
patched RTL in ``build/lp/src``, and a second control mutant survived besides
93. Unlike 93 and 103 it is not equivalent. It is killed by a new directed run,
``single_sample``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Mutant
     - Line in ``mutants.csv``
     - What ``mutated.v`` changes
     - Patch
   * - 95
     - ``desc_queue.sv:114``, ``u_queue.g_entry[1].opened`` inverted as the
       condition of ``if (opened) begin``, in the logic of
       ``u_queue.start_word``
     - the select bit is XORed into ``opened`` of entry 1 at the multiplexer
       of that entry's 11-bit start word alone. The multiplexer of
       ``first_seq``, the enable of the entry's clock gate and entries 0, 2
       and 3 keep the true ``opened``.
     - ``tests/mutants/m95.patch``

With the mutant, entry 1 keeps its old start word in the cycle that allocates
it, and it loads ``win_start_word`` in every other cycle in which its clock
gate opens, that is at a capture update or an absorbed range record. Capture
holds ``win_start_word`` from one window start to the next, and every later
sample of a window, kept or dropped, updates the newest entry. The start word
is therefore repaired by the window's second sample, and it stays wrong only
for a window whose one update is the allocating cycle, which is a window of
one sample. The sequencer reads ``head_start_word`` only at a replay start,
with ``head_valid`` high and a nonzero sample count. The wrong values loaded at
a range join or an absorbed record land in range entries, which hold no
samples, so they are never read. This last point is read from the capture
unit's RTL and is not proven.

Formal check
~~~~~~~~~~~~

``make mutant-traces`` builds a miter of the stepping's ``desc_queue`` and its
copy with ``tests/mutants/m95.patch`` (``tests/mutants/desc_queue_miter.sv``
and ``desc_queue.sby``). The clock gates are modelled as in the port
equivalence of the power patch (a latch and an AND, with ``scan_en`` at 0), and
registers that no reset sets start at zero in both copies. Reset is asserted in
the first cycle. The inputs are free, apart from what the capture unit and the
sequencer guarantee:

- ``extrap_start`` only with ``gap_match``, the module's own assertion
- ``win_keep`` and ``win_drop`` never together, and one of them with every
  ``win_open``
- ``win_open`` never with ``win_seal``
- ``win_seq`` and ``win_start_word`` unchanged except with ``win_open``

Every output is compared in every cycle, except ``head_start_word``, which is
compared while ``head_valid`` is high and ``head_samples`` is nonzero. The same
miter on an unpatched copy must prove equal, so a counterexample cannot come
from the harness. The target passes only with a counterexample and its trace
for the mutant and the proof for the unpatched copy.

Run mutant-traces-1 (``make mutant-traces MUTANT_PROOFS_DIR=build/mutant-traces-1``,
4 jobs) on commit 9dc56c7, with SymbiYosys 0.68, Yosys 0.69 and Z3 4.13.3. The
engine is signal correspondence, then PDR (``abc scorr; pdr``), with traces by
z3, as in the port equivalence of the power patch. Plain PDR had not proven the
unpatched copy after ten minutes and was stopped.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Task
     - Result
     - Time
     - Required
   * - ``desc_queue_m95``
     - FAIL, step 9
     - 4 s
     - a counterexample with its trace
   * - ``desc_queue_same``
     - PASS
     - 2 s
     - PASS

The target took 4.0 s. From the log::

   [desc_queue_m95] summary:   failed assertion desc_queue_miter._witness_.assert_848 at desc_queue_miter.sv:166.7-166.65 step 9
   [desc_queue_same] summary: engine_0 (abc pdr) returned PASS

Steps count half cycles of the clock, since the gated clocks are sampled on
the proof's own step. In the trace, window 2 opens in entry 0 after the reset,
keeps one sample and is sealed, and its record arrives. Window 36 then opens in
entry 1 with start word 1,158, keeps one sample and is sealed. Window 2's
extrapolation starts, so entry 1 is at the head with one sample. The design
gives start word 1,158 and the mutant 0, the power-up value that entry 1 kept
at its allocation.

Bad input (run mutant-traces-bad-1): the script was run from a copy of the
tree whose ``m95.patch`` inverts ``opened`` for an entry 4, which does not
exist, so the copy equals the design. It failed as required, with exit code 1::

   desc_queue_m95       PASS     expected FAIL
   desc_queue_same      PASS     as expected (2 s)
   mutant_proofs: traces failed (1 of the runs above)

The block's ports
~~~~~~~~~~~~~~~~~

A window of one sample is legal at the ports: ``fe_window`` high for one
``fe_valid`` sample and low for the next. After reset, windows take entries 0,
1, 2 and 3 in turn while each is retired before the next starts. The directed
run ``single_sample`` of ``tests/compact/gbb_compact_tb.sv`` captures four
windows of 33 samples and then four windows of one sample, one in each entry,
with every gap record sent and the block idle before the next window. Each
one-sample window carries the complement of the first sample of the 33-sample
window that used its entry before, so a replay from that older start word
correlates another sample. Four channels are active, and every dump record is
compared with the reference model. The runs below were made on commit 44f6564
in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Run
     - RTL
     - Result
   * - ``make compact-directed`` with the run
     - ``gbb_compact``
     - BENCH PASS, 32 records
   * - ``make lp-directed`` with the run
     - ``gbb_lp``
     - BENCH PASS, 32 records
   * - ``make lp-directed`` with the run and
       ``LP_DIRECTED_PATCH=tests/mutants/m95.patch``
     - ``gbb_lp`` with mutant 95
     - BENCH FAIL, 4 checks, exit code 2 from make

The one run is chosen with ``DIRECTED_PLUSARGS="+test=single_sample
+sample_cycles=33"``. With the mutant, the four records of window 6, the
one-sample window in entry 1, differ in their first tap word::

   BENCH FAIL single_sample: record 21 (channel 0, window 6, ms 0) word 1 reads fffd0009, expected 0001fffd (at 53400000)
   BENCH FAIL single_sample: record 22 (channel 1, window 6, ms 0) word 1 reads fffd0009, expected 0001fffd (at 54200000)
   BENCH FAIL single_sample: record 23 (channel 2, window 6, ms 0) word 1 reads fff70003, expected 0003ffff (at 55000000)
   BENCH FAIL single_sample: record 24 (channel 3, window 6, ms 0) word 1 reads 0003fff7, expected ffff0003 (at 55800000)

The six configured runs of the bench still pass on both RTLs (``make
compact-directed`` and ``make lp-directed``, 6 of 6 each).

Not covered
~~~~~~~~~~~

- Sign-off's mutant check was not run again. The run is not yet in the
  ``[[extra_bench]]`` lists of ``gbb_lp`` and ``gbb_compact``, so mutant 95
  still survives there until it is. The kill was seen in the simulator on the
  patched RTL, not on sign-off's mutated netlist.
- The miter covers ``desc_queue`` alone. That range entries hold no samples,
  and that the sequencer reads the start word only at a replay start, are read
  from the RTL of the capture unit and the sequencer.
