Low-power stepping: verification of the power patch
===================================================

The power patch of ``gbb_lp`` (``eco/lp/power.patch``, applied after
``gbb_metal``'s patches) puts 31 register groups of ``gap_extrap``,
``result_buf``, ``desc_queue``, ``capture`` and ``chan_seq`` behind
``clock_gate`` instances whose test enable is ``scan_en``, and removes their
hold multiplexers. The extrapolator's stages 2 to 5, which loaded in every
cycle, now load only behind a chain of stage valids. No port of the block may
differ from ``gbb_metal``'s in any cycle, so the patched RTL was checked
against ``gbb_metal``'s in simulation and by proof. The stepping's own ID
change (0x6BB0_1004) is checked by the locked testbench.

All runs below used the sources that ``make lp-sources`` and ``make
metal-sources`` wrote from commit 94fd954. The own checks are those of commit
25b19f0, which adds them and changes no RTL, testbench or patch.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 22

   * - Check
     - Command
     - Result
     - Time
   * - Locked testbench, 11 runs, under sign-off (Verilator)
     - ``signoff run signoff/gbb_lp.toml --only bench -j 4``
     - PASS, 15 of 15 items
     - 43 s
   * - Locked testbench, 11 runs, in the project's simulator
     - ``scripts/directed_bench.py`` on a configuration that lists
       ``design_lp.json``'s bench as its testbench
     - 11 of 11 BENCH PASS
     - 63 s
   * - The same 11 runs with every register of ``gbb`` starting
       from random two-state values (seed 7)
     - as above, with the simulator's random start on ``gbb``
     - 11 of 11 BENCH PASS
     - 3 min 47 s
   * - Directed tests of the stepping
     - ``scripts/directed_bench.py --config signoff/gbb_lp.toml``
     - cannot run (below)
     - none
   * - Derivative's directed testbench, ID check set to the revision's
       stepping, on ``gbb_metal`` and on ``gbb_lp``
     - ``scripts/directed_bench.py`` on a copy of
       ``tests/compact/gbb_compact_tb.sv``
     - 6 of 6 pass on each
     - 19 s each
   * - Model checks
     - ``make lp-model``
     - 39 passed, 0 failed
     - 4.7 s
   * - Ring tests of the patched capture unit
     - ``make lp-capture-tests``
     - pass, 63 cases
     - 0.3 s
   * - Port equivalence of the five patched modules
     - ``make lp-port-equivalence``
     - proved, all five
     - 3 min 48 s

The workload run printed ``FIGURE ms_cycles 1033``, as in ``gbb_metal``, with
the replay between 4,020,425 ns and 4,142,920 ns.

Port equivalence
----------------

For each patched module, ``scripts/lp_port_equivalence.py`` builds a miter of
``gbb_metal``'s module and the patched one, with every input shared and free
in every step, ``rst_n`` asserted in the first step and free afterwards, and
``scan_en`` of the patched copy held at 0. The clock is free as well, and the
proof runs on a global step, so a gated clock is judged on both clock edges.
The kit's gated clock cell is replaced by a model in
``tests/lp_equivalence/``, a latch that passes the enable or the test enable
while the clock is low and an AND with the clock. Registers without a reset
start at zero in both copies, because they cannot be paired by name. The
proof engine is signal correspondence followed by pdr, so a pass is
unbounded. A time-out, an error or an undecided result fails the target.

.. list-table::
   :header-rows: 1
   :widths: 20 16 40 24

   * - Module
     - Outputs compared
     - Result
     - Time
   * - ``gap_extrap``
     - 8
     - proved, ``wr_data`` while ``wr_en`` is high
     - 228 s
   * - ``result_buf``
     - 10
     - proved
     - 9 s
   * - ``desc_queue``
     - 15
     - proved
     - 3 s
   * - ``capture``
     - 23
     - proved
     - 3 s
   * - ``chan_seq``
     - 29
     - proved
     - 3 s

``gap_extrap``'s ``wr_data`` is the only qualified output. In ``gbb_metal``
stage 5 loads in every cycle, so ``wr_data`` follows the state RAM's read data
while no channel is written, and in ``gbb_lp`` it holds the last channel.
Without the qualifier the proof fails within 19 s, with ``wr_en`` low in both
copies at the failing step. ``chan_seq`` takes ``ex_wr_data`` onto the state
RAM's write data only under ``ex_wr_en``, or under ``ex_rd_en`` with
``state_we`` low, so the macros never write it there and no port sees it.

Before signal correspondence was added, pdr alone did not finish
``gap_extrap`` in 600 s, because its multipliers are compared in two copies.
It did prove ``result_buf`` (307 s), ``capture`` (181 s) and ``desc_queue``
(355 s) on the same miters. ``chan_seq`` was not tried that way.

Planted fault
-------------

``tests/faults/lp/slot_enable_drop.patch`` drops the first result slot's gate
enable in the sixth word of every triple.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Result
     - First message
   * - Sign-off's faults check
     - caught, 84 s
     - ``caught by bench:run/test=workload,sample_cycles=33: %Error:
       result_buf.sv:284: Assertion failed in gbb_tb.dut.u_result``
   * - Locked testbench in the simulator, on a patched copy
     - 9 of 11 runs fail
     - ``BENCH FAIL workload: record 1 (channel 0, window 1, ms 0) word 5
       reads 00000000, expected fd3e0208``
   * - ``make lp-port-equivalence`` with ``LP_EQUIVALENCE_PATCH`` set to
       the fault
     - fails on ``result_buf``, 4 min 11 s
     - ``FAIL  result_buf: FAIL, outputs differ: dump_cs, dump_addr``

The runs that fail are ``workload``, ``gaps``, ``overrun``, ``gap_link``,
``state_access``, ``arming``, ``resets``, ``saturation`` and ``irq_epoch``, in
both simulators. ``reset_sweep`` and ``gap_timeout`` read no dump record and
pass. In the simulator each failing run reports the RTL's own assertion that
a triple's records fall in different macros, then the bench's record check
(``read data unknown at 0x805`` and the wrong word 5). Without the fault
every run passes, as in the table of runs.

Each proof was also seen to fail on a copy with one gate enable changed:
``capture``'s write buffer without ``pad_done`` (``snap_wdata``, 10 s),
``chan_seq``'s write-back buffer without index 0 (``state_wdata``, 16 s),
``desc_queue``'s record register loading while full (``gap_length``, 8 s) and
``gap_extrap``'s stage 5 one cycle early (``wr_data`` under ``wr_en``,
18 s). The ring tests failed on the first of these, with 454 failures, the
first ``BENCH FAIL stop on sample 1: replayed sample 0 is 8, expected 1``.

Not covered
-----------

* ``signoff/gbb_lp.toml`` lists no ``[[extra_bench]]``, so the directed tests
  cannot run for the stepping. ``scripts/directed_bench.py`` stops with
  ``FAIL  cannot read signoff/gbb_lp.toml: 'extra_bench'``. The derivative's
  directed testbench was run instead on a copy whose ID check expects 0x10.
* The proofs are of single modules with free inputs. Block ports follow from
  them because ``gbb.sv`` only gains the ``scan_en`` connections and no other
  module changes except the ID value in ``core_regs``, but no proof was run on
  ``gbb`` as a whole.
* Registers without a reset start at zero in the proof. With independent
  start values the proof fails at once on registers that hold in both
  revisions (``chan_seq``'s ``state_read``), so a power-up value of a gated
  register that an output reads before its first load is covered only by the
  random-start runs of the testbench.
* ``scan_en`` is held at 0. With ``scan_en`` high every gate passes the clock,
  so the gated registers load in every cycle where ``gbb_metal``'s hold. That
  is shift mode, in which the netlist's scan chains take over, and it was not
  compared.
* The gated clock cell's timing, glitches on an enable, netlist simulation,
  coverage, mutants and the power figures were not run here.

Runs on the sources of run lp-3
-------------------------------

The power patch was changed after these runs to keep the descriptor queue's
and the capture unit's entry arrays packed (sign-off's RTL reader took the
unpacked ones for memories), and the directed testbench became an extra bench
of the stepping, with the ID patched (``eco/lp/directed.patch``). On the
sources of run lp-3 (commit adf5321 and ``make lp-sources``):

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
``make lp-directed``                        6 of 6 directed runs pass
``make lp-capture-tests``                   ``capture_ring_lp_tb: passed``
``make lp-model``                           39 passed, 0 failed
``make lp-port-equivalence``                all five proved: ``gap_extrap`` (``wr_data`` while
                                            ``wr_en``) in 201 s, the others in 3 to 10 s
sign-off of run lp-3                        bench 15 of 15, coverage 99.6% of lines and 98.8%
                                            of branches, mutants 30 of 30 and 18 of 20,
                                            faults 1 of 1, gatesim 22 of 22
==========================================  ====================================================

The two control mutants that survive in run lp-3 are 93, as in every
revision, and 95, which inverts the allocation condition of the queue's entry
1 in the logic of its start word, a mutant of the power patch.

After the directed run ``single_sample`` was added to the stepping's extra
bench (*Mutant proofs*, Mutant 95 of the low-power stepping), run lp-mut-1
(``signoff run signoff/gbb_lp.toml --only bench,coverage,mutants,faults -j 4``
on the project's build of commit d094176) passed all four: bench 15 of 15,
coverage 99.6% of lines, mutants 30 of 30 and 19 of 20 control mutants, with 93
the only survivor, and faults 1 of 1.
