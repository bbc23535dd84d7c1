Reset race of the testbench
===========================

The testbench checks the block's outputs in processes that wake on a falling
edge of ``clk`` or ``reg_clk``. One of them fails ``gap_ready`` whenever it is
not low while ``rst_n`` is low. The block clears ``gap_ready`` through its
asynchronous reset, so the flop changes in the time step of the reset, but only
after the reset has passed the pin copy and the reset synchronizer. When the
bench drives ``rst_n`` low in the time step of a falling edge of ``clk``, the
check reads the new ``rst_n`` and the old ``gap_ready``, and fails although the
block is right.

At 6.98 ns this happens in the release sweep of ``reset_sweep``. The sweep
asserts ``rst_n`` 1 ns after a falling edge of ``reg_clk``, and every 6.98 us
(the least common multiple of 3.49 ns and 20 ns) that instant is a falling edge
of ``clk``. At 7.41 ns and 7.637 ns no reset of the sweep falls on a clock edge.

Locked bench at 6.98 ns
-----------------------

Run locked-fast (``gbb_fast``, bench only, 35 cycles a sample) passed 9 of the
10 bench runs and stopped at the first failure of ``reset_sweep``::

   OPEN  bench        13 of 14 items passed, 22 s
           fail run/test=reset_sweep,sample_cycles=35: BENCH FAIL reset_sweep: gap_ready
           is high while the core is in reset (at 31061000)

The same build, run again with the simulator's error limit raised, printed all
four failures and then finished the test::

   BENCH FAIL reset_sweep: gap_ready is high while the core is in reset (at 31061000)
   BENCH FAIL reset_sweep: gap_ready is high while the core is in reset (at 38041000)
   BENCH FAIL reset_sweep: gap_ready is high while the core is in reset (at 45021000)
   BENCH FAIL reset_sweep: gap_ready is high while the core is in reset (at 52001000)

The four-state simulator printed the same four lines.

The fix
-------

The fix is ``tb/reset_race.patch`` (15 lines inserted and 7 deleted, as
diffstat counts them). It adds two copies of the clocks, ``monitor_clk`` and
``monitor_reg_clk``, each 1 ps (the bench's time precision) behind its clock,
and moves the seven monitors (every ``always`` block of the bench on a falling
edge) onto the falling edge of the matching copy. A monitor then reads the
outputs after everything that the bench and the block did in the time step of
the edge. No check is removed or changed, and the stimulus is the same. The
bench drives its resets at whole nanoseconds, in steps of 0.47 ns, or 1 ns
after an edge, so no reset falls 1 ps after an edge at these periods.

A ``#1ps`` inside each process was tried first and rejected. It turns the
processes into timed ones, which the simulator resumed in an order of its own.
The epoch check then ran before the reset tracking at every edge (19,822 times
in ``reset_sweep``, seen with a time stamp written by one and read by the
other), so it read ``core_in_reset`` one cycle late. On the delayed clocks the
monitors stay edge-triggered processes of one edge, in the same order as
before.

.. list-table:: Processes moved onto the delayed clocks
   :header-rows: 1
   :widths: 28 26 46

   * - Process
     - Reads
     - Why it moves
   * - reset tracking on ``clk`` (``core_in_reset``, ``core_release_cycle``)
     - ``rst_n``
     - The release sweep drives ``rst_n`` at any phase of ``clk``, and
       ``power_on`` drives it at a falling edge of ``reg_clk``.
   * - ``gap_ready`` low in reset, on ``clk``
     - ``rst_n``, ``gap_ready``
     - The check that failed.
   * - quiet count and unknown outputs, on ``clk``
     - ``rst_n``, ``reg_rst_n``, ``gap_ready``, ``irq``, ``epoch``
     - Both resets can change at a falling edge of ``clk``.
   * - epoch check on ``clk``
     - ``core_in_reset``, ``epoch``
     - It uses the reset tracking of the same edge, and ``epoch`` is cleared
       by the reset.
   * - ``port_in_reset`` on ``reg_clk``
     - ``reg_rst_n``
     - ``power_on`` drives ``reg_rst_n`` at a falling edge of ``reg_clk``.
   * - ``reg_ack`` checks on ``reg_clk``
     - ``reg_rst_n``, ``rst_n``, ``reg_ack``
     - The same form as the ``gap_ready`` check, and ``power_on`` drives both
       resets at a falling edge of ``reg_clk``.
   * - quiet count and unknown ``reg_ack``, on ``reg_clk``
     - ``rst_n``, ``reg_rst_n``, ``reg_ack``, ``reg_rdata``
     - As above.

Processes on a rising edge (the cycle count, the gap link's transfer count,
the request taken at the port edge) are not moved. They sample at the edge on
which the block itself samples, and 1 ps later they would read its new values.
The drivers (port master, gap link, dump reader and the test tasks) are not
moved either, and neither are the places where the bench drives a reset at a
clock edge, because the monitors now read after them. ``test_mode`` is switched
at falling edges of ``reg_clk`` during the sweep, but no monitor reads it, and
it only switches while ``rst_n`` has been high for many cycles.

Failure messages of the monitors now print a time 1 ps after the edge (``at
31061001``). The 70 ns grace of the ``reg_ack`` check and the time of the last
acknowledge, which the sweep compares with the reset times, move by the same
1 ps.

All 10 bench runs at 7.637, 7.41 and 6.98 ns in the four-state simulator
printed the same lines with the locked and the patched bench, apart from the
four failures. At 6.98 ns the logs of the other nine runs are also the same
in the sign-off simulator.

Runs with the fix
-----------------

The runs were made in a clone of the project with the patch applied and the
synthesized netlist and round 2's routed DEF and netlist of the speed grade
copied into its build folder. The five rows of ``signoff/pending`` that name
the race must go when the patch lands, and were removed in the clone. Before
that, run patched-fast-rows failed only on them (``nothing fails under the
pending row gbb_fast:bench:run/test=reset_sweep,sample_cycles=35: remove the
row``), with all 10 bench runs passing.

.. list-table:: Runs with the patched bench
   :header-rows: 1
   :widths: 20 10 9 9 12 12 14 14

   * - Run
     - Revision
     - Period
     - Cycles a sample
     - Bench runs passed
     - Gate-level runs passed
     - Lines / branches covered
     - Mutants / control mutants caught
   * - locked-fast (locked bench)
     - ``gbb_fast``
     - 6.98 ns
     - 35
     - 9 of 10
     -
     -
     -
   * - patched-base
     - ``gbb``
     - 7.637 ns
     - 32
     - 10 of 10
     -
     -
     -
   * - patched-eco
     - ``gbb_eco``
     - 7.41 ns
     - 33
     - 10 of 10
     -
     -
     -
   * - patched-fast-rows
     - ``gbb_fast``
     - 6.98 ns
     - 35
     - 10 of 10 (FAIL on the stale row)
     -
     -
     -
   * - patched-fast
     - ``gbb_fast``
     - 6.98 ns
     - 35
     - 10 of 10
     -
     -
     -
   * - patched-gatesim
     - ``gbb_fast``
     - 6.98 ns
     - 35
     -
     - 20 of 20
     -
     -
   * - patched-coverage
     - ``gbb_fast``
     - 6.98 ns
     - 35
     -
     -
     - 99.586% / 98.884%
     -
   * - patched-mutants
     - ``gbb_fast``
     - 6.98 ns
     - 35
     -
     -
     -
     - 30 of 30 / 18 of 20

The design check passed in patched-base, patched-eco and patched-fast (14 of
14 items), and ``bench_ms_cycles`` stayed 1,033, 1,033 and 1,032. The
gate-level runs are the 10 bench runs on the synthesized and on the final
netlist, each from three random starts and from all ones. The control mutants
that survive are 93 and 103, the same two as before.

Planted fault
-------------

In a copy of the RTL, ``gap_ready`` was moved to a flop of its own whose
asynchronous reset is a registered copy of the core reset, so it clears at the
first rising edge of ``clk`` after the reset instead of at once. The patched
bench fails on it at every period:

.. list-table:: Planted fault, first failure of each run
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Period
     - Failing bench runs and printed line
   * - fault-fast
     - 6.98 ns
     - ``reset_sweep``: BENCH FAIL reset_sweep: gap_ready is high while the
       core is in reset (at 921361)
   * - fault-eco
     - 7.41 ns
     - ``overrun`` (at 1162503031) and ``reset_sweep``: BENCH FAIL
       reset_sweep: gap_ready is high while the core is in reset (at 941071)
   * - fault-base
     - 7.637 ns
     - ``state_access`` (at 380380039) and ``reset_sweep``: BENCH FAIL
       reset_sweep: gap_ready is high while the core is in reset (at 542299)

At 6.98 ns, with the error limit raised, the check failed 23 times in
``reset_sweep``, among them at 31061001, 38041001, 45021001 and 52001001, the
four instants of the race. A reset in the time step of an edge is therefore
still checked, now against the settled outputs. The four-state simulator
printed the same 23 failures and one more at 6981, where ``gap_ready`` is
still unknown at the first falling edge after power-up.

Not run or failed
-----------------

* ``lock`` was not run in the clone, where it fails, because the bench differs
  from the locked copy by the patch. The patch takes effect in the project
  only when the locked bench is replaced.
* locked-fast stays OPEN on ``reset_sweep``, and patched-fast-rows FAIL on the
  stale rows of ``signoff/pending``.
* No whole sign-off run was made. Only design, bench, gatesim, coverage and
  mutants were run, with coverage, mutants and gatesim at 6.98 ns alone.
* The planted fault was run on the RTL only, not on the gate netlists.
* The gate netlists were not run in the four-state simulator.

The renewed bench
-----------------

The locked testbench was renewed from the patch, and the project's
``tb/gbb_tb.sv`` is now the patched file (commit a00e362), so ``signoff lock``
passes again and the patch is gone. The four rows of the race were removed from
``signoff/pending``, which is now empty (commit 4e1379e). The whole sign-off of
the three revisions was then run on their filled layouts, built by the flow of
commit 535b21e (the same filled DEF, netlist and GDS files as
``runs/views.sha256``), at 4 threads each, side by side:

.. list-table:: Sign-off with the committed bench
   :header-rows: 1
   :widths: 14 12 10 8 10 10 16 20

   * - Run
     - Revision
     - Period
     - Cycles a sample
     - Bench
     - Gate level
     - Coverage, lines / branches
     - Mutants / control
   * - renew-base
     - ``gbb``
     - 7.637 ns
     - 32
     - 14 of 14
     - 20 of 20
     - 99.586% / 98.884%
     - 30 of 30 / 18 of 20
   * - renew-eco
     - ``gbb_eco``
     - 7.41 ns
     - 33
     - 14 of 14
     - 20 of 20
     - 99.586% / 98.884%
     - 30 of 30 / 18 of 20
   * - renew-fast
     - ``gbb_fast``
     - 6.98 ns
     - 35
     - 14 of 14
     - 20 of 20
     - 99.586% / 98.884%
     - 30 of 30 / 18 of 20

The verdicts were ``SIGNOFF PASS gbb`` (30 passed), ``SIGNOFF PASS gbb_eco``
(31 passed) and ``SIGNOFF PASS gbb_fast`` (31 passed). ``bench_ms_cycles``
stayed 1,033, 1,033 and 1,032, and the record check passed 18 of 18 on each, so
``runs/signoff.csv`` was not renewed. The control mutants that survive are 93
(``rtl/reg_port.sv`` line 126) and 103 (``rtl/gap_extrap.sv`` line 66), as
before. No row of the race came back. The release run of the same bench is in
*Release 1.2.1*.
