ECO rounds of the speed grade
=============================

The speed grade ``gbb_fast`` serves 35 cycles a sample, 4.092 MS/s x 35 =
143.22 MHz, and is timed at 6.98 ns (143.27 MHz), the nearest 10 ps step not
slower than that rate. It has the base revision's RTL and is reached by ECO
rounds on the same closed, routed base as the 135.04 MHz revision
(``gbb_eco``), under the same rules: resizing, buffering and moving cells only,
clock tree, pins, macros and outline untouched, at most 3% of the start's
instances changed in a round, every round proved equivalent to the frozen
base netlist and timed by sign-off's own parasitics. Its sign-off
configuration is ``signoff/gbb_fast.toml``: the locked limits as they are, the
core period 6.98 ns through the same constraint files, every bench and
gate-level run at 35 cycles a sample (``design_fast.json``), a goal of
``period_ns`` at most 6.98 ns, and ``[frozen]`` with the base's routed DEF
as start (written by the closing stage from the base's closed database, from
which the rounds start) and ``gbb_eco``'s keep list.

Constraints at 6.98 ns
----------------------

Port budgets stay fractions of the period: 2.83 ns for the samples, 3.39 ns
for the gap link, the interrupt and the epoch. The setup uncertainty of
``core_clk`` stays at the specification's 0.23 ns, above 3% of 6.98 ns (the
constraints now take the larger of the two). Every crossing and asynchronous
input is bounded to one core period of the grade, 6.98 ns, for the reasons
given in *Specification*, Clocks and resets; the bound is ``crossing_bound``
in the constraints, 7.41 ns unless ``CROSSING_BOUND`` is given, so the base and
the 135.04 MHz revision keep theirs. With these changes the base's synthesis
netlist and routed DEF were rebuilt byte for byte.

Round 0: the base at 6.98 ns
----------------------------

Sign-off times the closed base at 6.98 ns with its own parasitics
(``build/eco_fast/round_0/parasitics_run``). Only setup in ``func`` at the
slow corner misses: WNS -0.150 ns, TNS -0.619 ns, 9 of 14,023 endpoints, every
one from a state RAM's read data into the sequencer's read register
``u_seq.state_read``. Hold, the electrical checks, the crossings bounded at
6.98 ns (+0.56 ns at worst) and the port budgets pass.

The router's timer with sign-off's parasitics reads 27 ps less slack on the
worst path and lists 18 missing endpoints and 94 within 0.15 ns
(``round_1/before_endpoints.tsv``, written by ``eco/fast_steps.tcl``):

.. list-table:: Endpoints of round 0 within 0.15 ns of setup, by cause
   :header-rows: 1
   :widths: 30 12 12 46

   * - Cause
     - Missing
     - Within 0.15 ns
     - What limits it
   * - state RAM read data into ``u_seq.state_read``
     - 15 (worst -0.177 ns)
     - 58
     - RAM access 5.45 ns (slow corner); the RAM's clock arrives 0.05 ns
       after the register's; 125 to 310 fF of wire from the repeater beside
       the RAM to the 2:1 select before the register, driven by ``buf_2`` or
       ``buf_4``
   * - lane accumulators (``g_lane[1]``, ``accum_i[0][15:16]``)
     - 2 (-0.082 ns)
     - 19
     - adder logic, 33 fF at most
   * - extrapolator (``u_extrap.slot`` to ``e1_offset_low[0]``)
     - 1 (-0.116 ns)
     - 1
     - a 117 fF net
   * - other RAM reads (snapshot RAMs into ``u_capture``)
     - 0
     - 9
     - the same access time, short wires
   * - lane, other; RAM inputs
     - 0
     - 7
     -
   * - port paths, clock gate enables
     - 0
     - 0
     -

Which of them an ECO can reach with the tree frozen:

* The RAM's access time and the clock arrival at the macros against their
  capture registers cannot change: the macros are fixed, and the arrival is
  set by the frozen tree. Together they leave 1.18 ns for the wire, the select
  and the register's setup at 6.98 ns (*Specification*).
* The wire's delay can: the repeaters that drive 125 to 310 fF are small, and
  their slow edges also slow the select behind them. Upsizing them, or
  buffering the longest wires, takes 0.1 to 0.2 ns off each such path.
* The lane accumulator and extrapolator paths are plain logic that sizing
  speeds up.

Every miss therefore lies in logic that sizing and buffering can speed up, and
one round carries all those fixes: ``repair_design`` against sign-off's
parasitics with a 5% margin on slew and load, ``repair_timing`` for setup with
sizing then buffering and a 0.05 ns margin (the router's timer reads 27 ps
less than sign-off on the worst path), then hold repair of missing endpoints
with a 0.03 ns margin, with the clock tree held and unchanged cells locked
during legalization. That is round 1 (``eco/fast_round_1.tcl``), whose
script carries only a one-line label; the causes and the method stand here.

Rounds
------

.. list-table:: Sign-off slack per round at 6.98 ns, WNS in ns (TNS in ns)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Round
     - Setup func slow
     - Setup func fast
     - Setup shift slow
     - Setup shift fast
     - Hold func slow / fast
     - Hold shift slow / fast
   * - 0
     - -0.150 (-0.619)
     - +2.457 (0)
     - +0.565 (0)
     - +4.745 (0)
     - +0.297 / +0.028 (0)
     - +0.297 / +0.028 (0)
   * - 1
     - +0.064 (0)
     - +2.457 (0)
     - +0.562 (0)
     - +4.744 (0)
     - +0.312 / +0.059 (0)
     - +0.312 / +0.059 (0)
   * - 2
     - +0.064 (0)
     - +2.457 (0)
     - +0.562 (0)
     - +4.744 (0)
     - +0.312 / +0.059 (0)
     - +0.312 / +0.059 (0)

Round 1 resized 34 cells and added none; legalization moved 21 of them (the
moves are the resized cells' own). The resizes are mostly the repeaters and
inverter pairs on the state RAMs' read data (13 ``buf_2`` to ``buf_4``, 2
``buf_4`` to ``buf_8``, 2 ``buf_8`` to ``buf_16``, 8 ``inv_4`` to ``inv_8``),
then the launching registers of the lane and extrapolator paths (3
``sdfrbpq_1`` to ``sdfrbpq_2``: ``g_lane[1].u_lane.s1_data[8]`` and ``[9]``,
``u_extrap.slot[1]``) and four small gates; one ``buf_1`` became a delay cell
in hold repair. The script rerouted the 76 nets of the changed cells, and
sign-off's frozen trial counted 370 nets rerouted in all (the router also
moves neighbours). Hold at the fast corner rose from +0.028 to +0.059 ns. The
worst setup path after round 1 is ``state_ram1.u_macro/A_DOUT[19]`` to
``u_seq.state_read[83]`` at +0.064 ns, and the worst hold path
``u_extrap.kept_written[50]`` to ``state_ram1.u_macro/A_DIN[60]`` at
+0.059 ns. Sign-off found no miss on round 1, so round 2 wrote round 1's
layout unchanged (0 instances changed). Each round took under 20 s in the
router.

Each round passed the round check (round 1: 34 of 59,846 instances changed,
0.06%; macros, die, rows and pins as at the start) and the equivalence proof
against the base netlist (exit 0).

Room left for later ECOs
------------------------

``make eco-fast-report`` (``scripts/eco_report.py``) on round 2:

* cells: 0 added, 0 removed, 34 resized; cell area +214.1 um2 (+0.023%),
  from 923,460.7 to 923,674.8 um2;
* the cells cover 39.9% of the die outside the macros (fillers left out), and
  the own checks read 43.85% of the rows against the placement density of 62%;
* in a 50 um window around each changed cell the cells fill 31.2% on
  average, 71.5% at the densest (a repeater in the state channel's east end)
  and 9.8% at the sparsest;
* pin channels after round 2 (own checks, peak wires at the busiest cut
  against 75% of the horizontal tracks): snapshot channels 92, 128, 159 and 85
  of 178 on Metal3, state channel 115 of 196, dump channel 76 of 106.

The picture ``doc/images/gbb_fast_eco.png`` shows the placement with each
changed cell ringed in red: most stand in the state channel between
``state_ram0`` and ``state_ram1`` and along its mouth, the rest in the lanes
west of centre and beside one snapshot channel.

Sign-off
--------

Two whole sign-off runs of ``gbb_fast`` were made on round 2 with ``make
signoff-fast`` in the project's build (fast-1 with the flow of commit def4bc1,
before the open items were listed, which ended FAIL on the same items; fast-2 with ``--record``, which wrote the grade's
row of ``runs/signoff.csv``)::

   SIGNOFF OPEN gbb_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, frozen;
   not applicable: rebuilt, levels, faults, record

Timing, the electrical checks, the crossings, equivalence with the RTL and
the synthesis netlist, placement, routing, grid, IR drop, power, DRC (main and
extra rules) and LVS pass, and so does the goal ``period_ns`` at most 6.98 ns.
Setup +0.064 ns, hold +0.059 ns, cell area 923,675 um2, power 33.9 mW
(typical corner, workload run at 35 cycles a sample), IR drop 0.061%,
``bench_ms_cycles`` 1,032. The grade is not signed off, for two causes, each
listed in ``signoff/pending``:

* The locked bench's test ``reset_sweep`` fails at 6.98 ns, on the RTL (bench,
  coverage, mutants, whose run without a mutant must pass first) and on both
  gate netlists (gatesim). Its check that ``gap_ready`` is low while the core is
  in reset runs at every falling clock edge, and 4 of the 40 core resets of
  its release sweep (at 31.061, 38.041, 45.021 and 52.001 us) fall in the same
  time step as a falling edge at this period. The check then reads ``rst_n``
  after its fall and ``gap_ready`` before the asynchronous reset has reached
  it: a monitor in the four-state simulator shows ``core_rst_n`` and
  ``gap_ready`` low at 31,061,000 ps, the time of the failure, so the block
  clears ``gap_ready`` in the time step of the reset, as it should. The same
  bench build passes ``reset_sweep`` at 7.41 ns with 35 cycles a sample and
  fails it at 6.98 ns with 33, so the period, not the sample setting, decides.
  The fix, checking one time step after the edge or keeping the sweep's
  resets off the clock edges, is in the locked bench, so it is an open item
  and not an edit. The other 9 runs pass at 6.98 ns and 35 cycles a sample on
  the RTL and on both netlists.
* ``frozen`` could not read its start then, the base's closed database
  (``Error: incompatible database schema revision 0.139 > 0.129``), as for
  ``gbb_eco``. See *Frozen check from the routed DEF* below for the run with
  the base's routed DEF as start, which passes.

The release run release-1.1 (``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 3563eae) rebuilt the rounds and the same round 2 DEF
byte for byte, and ended::

   SIGNOFF PASS gbb: 29 passed
   SIGNOFF FAIL gbb_eco (not signed off): 29 passed; failed: frozen
   SIGNOFF FAIL gbb_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, frozen

with the record check 18 of 18 on each (under ``--release`` an open item
fails) and the same figures as fast-2.

``make handoff`` on the same clone then wrote the views of all three
revisions in 10 min (exit 0). The grade's are in ``build/handoff/gbb_fast``,
with every crossing bounded to 6.98 ns in its SDC. They are written though the
grade is not signed off, so that integration can try the faster clock; they
carry the same status as the grade. The read-back of each written SDC
matched every endpoint within 3.08 ps on port paths and 0.00 ps elsewhere for
the grade, and 3.15 ps for the other two.

The own checks pass on round 2 (scan shift through all eight chains on the
grade's netlist, the four-state reset simulation, the floorplan, channel and
clock targets).

The first round reached 6.98 ns at sign-off, so no further attempt was
needed: the grade's layout is closed, and the bench race alone keeps it open.

Frozen check from the routed DEF
--------------------------------

The configured start is now the base's routed DEF (``build/pnr/gbb_routed.def``),
which the closing stage writes from the same closed database that round 0
copies, and which sign-off's OpenROAD reads. The grade's final DEF differs
from it, so the check compares. The whole sign-off of ``gbb_fast`` (run
fast-3, ``signoff run signoff/gbb_fast.toml -j 8`` on round 2 of the project's
build, 29 min) ended::

   PASS  frozen       6 of 6 items passed, 220 s
   SIGNOFF OPEN gbb_fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
   not applicable: rebuilt, levels, faults

===========================  =========
frozen item or figure        fast-3
===========================  =========
logic                        0 changes
ports                        0 changes
pins                         0 changes
pin_order                    0 changes
outline                      0 changes
clock_tree                   0 changes
cells added / removed        0 / 0
cells resized                34
cells moved                  21
nets rerouted                370
===========================  =========

Every other figure is that of fast-2 (setup +0.064 ns, hold +0.059 ns,
power 33.9 mW, ``bench_ms_cycles`` 1,032), and the record check passed 18 of
18. The ``gbb_fast:frozen`` row is gone from ``signoff/pending``; the bench
race alone keeps the grade open.
