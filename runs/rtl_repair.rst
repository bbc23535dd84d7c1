RTL repair
==========

Tests at the block's ports of ``gbb_capture_fix``, ``gbb_compact`` and
``gbb_lp`` against *Specification* and *Interface* found seven faults, and a
reading of the reset synchronizers an eighth (*Design review*, rows R1 to R8).
All eight are in RTL that every revision shares (``rtl/``, ``rtl/compact/``
and the copies that the revisions' patches make), so they were repaired there
once, in commit 5fcf93f, and every revision was laid out again from the
repaired RTL and signed off with ``--record``.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 36 26

   * - Row
     - Cause
     - Fix (5fcf93f)
     - Where
   * - R1
     - ``open_now`` left the flush cycle out, and ``next_seq`` advanced only
       on ``open_now``, so a window that started in the cycle of a FLUSH did
       not use up its number.
     - ``number_now`` (a window start under capture, flush cycle included)
       advances the number; ``open_now`` is ``number_now`` outside the flush
       cycle.
     - ``rtl/capture.sv``, ``rtl/compact/capture.sv``
   * - R2
     - The register block lowers HOLD_REQ at the edge that raises the flush
       when FLUSH is written with HOLD_REQ 0, so in the flush cycle the
       sequencer's window end, group, window start and extrapolation
       decisions saw no hold and the head of the queue being flushed;
       ``extrap_start`` then retired an entry that was gone and the queue's
       count wrapped.
     - ``window_end``, ``group_go``, ``window_go`` (and with it
       ``window_skip`` and ``replay_go``) and ``extrap_go`` are all qualified
       by ``!flush``, so neither ``replay_done`` nor ``extrap_start`` can be
       raised from the flush cycle.
     - ``rtl/chan_seq.sv`` (shared by every revision; the low-power patch
       keeps these lines)
   * - R3
     - ``window_end`` required ``!hold_req``, so a window whose last group was
       written back as the hold was granted stayed in replay until the
       release.
     - ``window_end`` no longer reads the hold; a window's end starts no work.
     - ``rtl/chan_seq.sv``
   * - R4
     - ``channels_left``, ``window_end`` and ``group_go`` read the live
       CHANNELS.
     - ``window_channels`` is loaded from CHANNELS at ``window_go`` and read
       by all three.
     - ``rtl/chan_seq.sv``
   * - R5
     - The DUMP_READ rule compared R' with W and with the reserve pointer,
       never with R.
     - R' is accepted only if R' ≤ 191 and (R' - R) mod 192 ≤ (W - R) mod
       192.
     - ``rtl/result_buf.sv``
   * - R6
     - The overrun flag was set at a window's first sample only for a range
       entry (row C7).
     - ``overrun`` is set for a window sample that is not kept at the first
       sample (range entry or no free word) or in keep mode.
     - ``rtl/capture.sv``, ``rtl/compact/capture.sv``
   * - R7
     - ``in_window_sample`` was not qualified by the stop in the base's and
       the derivative's capture units.
     - ``&& !capture_stop`` in both; stepping 0x03's capture patch goes,
       since its term is now in the base.
     - ``rtl/capture.sv``, ``rtl/compact/capture.sv``;
       ``eco/capture_fix/capture.patch`` removed
   * - R8
     - ``u_core_reset_port`` and ``u_port_reset_core`` were ``reset_sync`` in
       its asynchronous form, so each reset cleared the other domain's half
       of the handshake at once.
     - ``reset_sync`` gains SYNC_ASSERT; at 1 the copy is asserted and
       released through its two flops on the sampling clock. Both copies in
       ``rtl/gbb.sv`` and ``rtl/compact/gbb.sv`` take 1; each domain's own
       copy stays asynchronous.
     - ``rtl/reset_sync.sv``, ``rtl/gbb.sv``, ``rtl/compact/gbb.sv``

The low-power patch (``eco/lp/power.patch``) was rebased on the repaired RTL
with the same changes at new offsets. The patches of ``gbb_fix``, ``gbb_metal``
and ``gbb_capture_fix`` touch none of these lines. The comment on the reset
bound in ``constraints/gbb_common.sdc`` describes the copies as they now are
(the bound itself is unchanged), and the sign-off configurations list only the
first flop of each copy as a reset crossing, since it is the only flop that
samples the other domain's reset.

Tests
-----

Each row has a test that fails before the fix and passes after it:

- The repair testbench (``tests/repair/gbb_repair_tb.sv``) drives the block's
  ports, one run per rule: ``flush_number`` (R1), ``flush_release`` and
  ``flush_release_end`` (R2), ``hold_end`` (R3), ``channels_hold`` (R4),
  ``dump_read`` (R5), ``full_ring`` (R6) and ``stop_sample`` at k = 1, 14 and
  25 (R7). Records and channel states are compared with the reference model.
  On the RTL before the repair all 10 runs fail; on the repaired RTL all 10
  pass (``make repair-tests``: 80 of 80 runs on the RTL of the eight
  revisions, base RTL under the base's, ``gbb_eco``'s and ``gbb_fast``'s
  periods).
- ``make repair-faults`` plants seven faults, each reverting one fix
  (``tests/faults/repair/``), into copies of the RTL of base, compact, fix,
  metal, capfix and lp, and passes only if the row's run fails on a line with
  the row's figure: 42 of 42 did, and 14 more under the base's ECO periods. A
  comment-only patch in place of a fault makes the target fail. The seven are
  command faults of every revision's sign-off.
- The ring tests (``make capture-tests``, ``make lp-capture-tests``) hold every
  capture unit to rows R6 and R7; on the RTL before the repair they fail on
  base, compact and lp (100 checks each) and on capfix (1 check).
- The reference model (``model/``) has ``scenario_flush`` and
  ``scenario_end_under_hold`` for rows R2 and R3.
- Row R8 cannot be shown by a zero-delay simulation. ``make rdc-check`` reads
  the gate-level netlist and finds every register that loads from logic that
  another domain's reset clears at once (record *Reset-domain crossings*): 528
  violations on 264 registers on the base synthesized at 74da299 (run rdc-1),
  none at 5fcf93f (rdc-2), and 72 on 36 registers with one copy planted back
  to the asynchronous form (rdc-5). It runs in the landing check after
  synthesis and in every revision's own checks on the routed netlist.

Port clock phase
----------------

The runs of rows R1 and R7 aim a CTRL write at one core cycle, a FLUSH at the
cycle of a window start and a stop at the cycle of a window sample. The core
cycle of a register access depends on where the port clock's edges fall
against the core clock, and the testbench had measured the crossing's delay
from the ARM rule at one phase only, that of its first timed access (6,213 ps
after a core clock edge at 7.637 ns). ``+port_phase=N`` now sets the phase as
the time in ps from a core clock rising edge to the falling port clock edge
that starts a timed access. The 20 ns and 7.637 ns periods have no common
factor in picoseconds, so every N below the core period occurs among the port
edges.

For these runs a probe is bound into the testbench that follows
``u_regs.xfer_ack``, which rises at the end of an access's core cycle
(``tests/repair/landing_rtl.sv`` and ``landing_netlist.sv``). Every
calibration access must land where the ARM rule puts it, and every timed
FLUSH and stop in the cycle it was aimed at. A run with the plusarg and no
probe fails. Without the plusarg the eleven runs' logs are byte for byte those
before the change.

The request reaches the core's first synchronizer flop at the port clock's
rising edge 30 ns after the start, so at 7.637 ns N = 548 ps puts it on a core
clock edge. That is the only point at which the crossing's delay changes, and
the phases are placed around it: on it, 1 ps either side, a quarter and half a
core period after it, and at the phase of the runs without the plusarg. A
shift of the port clock by any fraction of its period moves the request edge
by the same time modulo the core period, so one core period covers every
shift. At the coincident edge both the RTL and the netlist take the request's
old value.

``make repair-phases`` runs the four runs at the six phases on the base's RTL,
``make repair-phases-netlist`` on a routed netlist (``PHASE_NETLIST``, by
default the base's). The netlist was the base's routed netlist of the build
under Layouts. Four simulations ran at a time, 19 s for the RTL (2 to 4 s a
run) and 97 s for the netlist (12 to 23 s a run).

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - N (ps)
     - Request edge after a core edge
     - Core access after the start's cycle
     - RTL
     - Netlist
   * - 547
     - 7,636 ps (1 ps before it)
     - 5 cycles
     - 4 of 4 passed
     - 4 of 4 passed
   * - 548
     - 0
     - 6 cycles
     - 4 of 4 passed
     - 4 of 4 passed
   * - 549
     - 1 ps
     - 6 cycles
     - 4 of 4 passed
     - 4 of 4 passed
   * - 2457
     - 1,909 ps
     - 6 cycles
     - 4 of 4 passed
     - 4 of 4 passed
   * - 4366
     - 3,818 ps
     - 6 cycles
     - 4 of 4 passed
     - 4 of 4 passed
   * - 6213
     - 5,665 ps
     - 6 cycles
     - 4 of 4 passed
     - 4 of 4 passed

With the fix of row R1 reverted (fault ``flush_number``) the run
``flush_number`` failed at all six phases on the window that starts in the
access's cycle, and the runs ``stop_sample`` passed. With the fix of row R7
reverted (fault ``stop_sample``) the three ``stop_sample`` runs failed at all
six phases on the stop that meets sample k, and ``flush_number`` passed. No
timed access missed its cycle in either. The first failing lines at N = 548:

.. code-block:: text

   BENCH FAIL flush_number start 0 cycles from the flush: NEXT_SEQ 43 expected 44
   BENCH FAIL stop_sample k=1 offset 0: samples 2 expected 1 (window A, ms 0, channel 0)
   BENCH FAIL stop_sample k=14 offset 0: samples 15 expected 14 (window A, ms 0, channel 0)
   BENCH FAIL stop_sample k=25 offset 0: samples 26 expected 25 (window A, ms 0, channel 0)

Not covered: a start edge on a core edge (N = 0) fails the testbench's own
count of the start's core cycle, which reads the cycle counter before that
edge's update, so the phases avoid it. The netlist runs with the cells'
specify blocks off, so the coincident edge shows the simulator's order of
events, not a synchronizer's resolution time. The other revisions were not run
at these phases, and at 7.41 ns only N ending in 5 occurs.

Layouts
-------

Every revision was laid out again from the repaired RTL with the flow of
commit 718bd4a. The base, ``gbb_compact`` and ``gbb_lp`` keep their flows;
``gbb_fix``, ``gbb_metal`` and ``gbb_capture_fix``, which had been functional
and metal-only ECOs on the base's routed layout, are now new layouts of their
patched RTL at 7.41 ns on the base's floorplan and pins, with the spare
clusters that ``gbb_lp`` has (59 clusters of 16 cells, placed after the clock
tree), since an ECO of the old routed layout would not carry the repair. Their
ECO scripts and make files stay in ``eco/`` and ``eco/make/``, outside the
build, and ran last at commit 74da299. Every revision on the base's outline
takes ``gbb_fix``'s pin places from ``flow/pins.tcl``, so the pins do not move
with the netlist.

The router's figures below are the worst setup and hold slack over the slow
and fast corners at the revision's period, from the stage reports of the project's
build of commit 3fb468f (``build/*/N_stage_timing_*.rpt``); every global route
had no overflowing gcell edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 16 16 22

   * - Revision
     - Period
     - Global route
     - Routed
     - Closed
     - Final round
   * - ``gbb``
     - 7.637 ns
     - +0.180 / +0.091
     - +0.253 / +0.085
     - +0.263 / +0.075
     - none
   * - ``gbb_compact``
     - 7.41 ns
     - +0.422 / +0.073
     - +0.232 / +0.081
     - +0.230 / +0.089
     - none
   * - ``gbb_fix``
     - 7.41 ns
     - +0.055 / +0.079
     - +0.065 / +0.072
     - +0.043 / +0.074
     - +0.044 / +0.084; 26 cells added, 6 resized or moved, 57 nets rerouted
   * - ``gbb_metal``
     - 7.41 ns
     - -0.034 / +0.083
     - -0.161 / +0.080
     - +0.066 / -0.020
     - +0.050 / +0.087; 26 added, 5 resized or moved, 58 nets
   * - ``gbb_capture_fix``
     - 7.41 ns
     - -0.068 / +0.096
     - +0.035 / +0.086
     - +0.033 / +0.026
     - +0.032 / +0.029; 17 added, 9 resized or moved, 48 nets; load repair
       first
   * - ``gbb_lp``
     - 7.41 ns
     - -0.029 / +0.082
     - +0.277 / +0.068
     - +0.223 / +0.093
     - none

``gbb_eco`` is the base's closed layout timed at 7.41 ns: its two ECO rounds
changed no instance, and each round's netlist is proven equivalent to the
base's routed netlist. ``gbb_fast`` takes three timing ECO rounds at 6.98 ns on
the frozen base: 31, 2 and 17 instances changed (0.05%, 0.00% and 0.03% of
60,263, at most 3% a round), 47 resized and 17 moved in all, +411.9 um2 of cell
area, each round proven equivalent to the base's routed netlist.

Steps that the repair's layouts needed, each found on a sign-off or own check
of a first layout:

- A final round (stage ``7_round``, ``flow/stepping/final_round.tcl``, commit
  41a857b) on the steppings' closed layout sizes for setup and repairs hold
  against sign-off's parasitics of it and routes only its changes. The closing
  repair times the wires as they were before it routes its own changes again,
  and that rerouting left ``gbb_metal``'s first layout 42 ps short of hold at
  an SRAM input at sign-off (run metal-3) and ``gbb_capture_fix``'s 28 ps short
  of setup on the closed layout's parasitics. Fill starts from that stage.
- ``gbb_capture_fix``'s final round repairs loads first (FINAL_LOAD_REPAIR,
  commit 718bd4a), since a buffer of its closing stage drove 304 fF against
  300 fF at sign-off (run capfix-2).
- ``gbb_fast`` gains round 3, sizing to 0.08 ns on sign-off's parasitics,
  since round 2 left +0.023 ns at sign-off (run fast-3), which the own timer
  of the filled layout read as -0.003 ns.

Proofs of the final netlists, scan chains stitched, with the scan enable held
at 0, in the project's build of commit 3fb468f: ``make equiv-routed`` (base)
and ``make compact-equiv-routed`` against their RTL, ``build/{fix,metal,
capture_fix,lp}/equiv_rtl.txt`` against each stepping's patched RTL, and each
ECO round of ``gbb_eco`` and ``gbb_fast`` against the base's routed netlist:
EQUIVALENT on all eleven.

Runs that failed or were cut off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What happened
   * - fix-4
     - SIGNOFF PASS on ``gbb_fix``'s first new layout, superseded once the
       final round was added to every stepping
   * - fix-5, lp-4, lp-5, capfix-4
     - killed by the kernel for lack of memory while three sign-off runs and
       the own checks shared the machine's 47 GB; since then at most two
       sign-off runs go side by side
   * - metal-3
     - SIGNOFF FAIL: hold -0.042 ns at an SRAM input at the fast corner, on
       the layout before the final round
   * - capfix-2
     - SIGNOFF FAIL: electrical, ``rebuffer6785/X`` drove 304 fF against
       300 fF; the final round now repairs loads first for this stepping
   * - fast-3
     - SIGNOFF PASS at +0.023 ns after round 2, but the own check of timing
       with fill read -0.003 ns, and the hand-off's timing check failed;
       round 3 was added
   * - fast-4, lp-6, capfix-3
     - cut off when the machine was shut down; the build folder was lost, so
       every layout was built again from commit 3fb468f and these runs were
       made again as fast-5, lp-7 and capfix-5

The rebuilt layouts are those of the earlier session: the base's run base-4
on the rebuilt layout passed sign-off's record check on all 18 figures of run
base-3, and the base's pictures drawn from the rebuilt layout are byte for
byte those committed from the earlier build.

Sign-off
--------

Each revision was signed off with ``--record`` on its new layout, which
renewed its rows of ``runs/signoff.csv``. After the build folder was lost, the
layouts were built again and every revision whose record run came before the
loss was signed off once more without ``--record``, so that sign-off's record
check compared its figures with the recorded ones. Runs with -j 4, sign-off
1.6d, at most two side by side.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Revision
     - Record run
     - Run on the rebuilt layout
     - Setup
     - Hold
     - Power (workload)
     - Replay window
   * - ``gbb``
     - base-3, PASS 30
     - base-4, PASS 31, record 18 of 18
     - +0.377 ns
     - +0.013 ns
     - 31.79 mW
     - 67.40 mW
   * - ``gbb_eco``
     - eco-2, PASS 31
     - eco-3, PASS 32, record 18 of 18
     - +0.150 ns
     - +0.013 ns
     - 32.72 mW
     - 69.45 mW
   * - ``gbb_fast``
     - fast-5, PASS 31
     - (same build)
     - +0.054 ns
     - +0.079 ns
     - 34.62 mW
     - 73.71 mW
   * - ``gbb_fix``
     - fix-6, PASS 31
     - fix-7, PASS 32, record 18 of 18
     - +0.136 ns
     - +0.100 ns
     - 32.05 mW
     - 68.79 mW
   * - ``gbb_metal``
     - metal-4, PASS 31
     - metal-5, PASS 32, record 18 of 18
     - +0.080 ns
     - +0.113 ns
     - 32.38 mW
     - 68.79 mW
   * - ``gbb_compact``
     - compact-4, PASS 30
     - compact-5, PASS 31, record 19 of 19
     - +0.300 ns
     - +0.104 ns
     - 32.55 mW
     - 71.30 mW
   * - ``gbb_lp``
     - lp-7, PASS 31
     - (same build)
     - +0.115 ns
     - +0.116 ns
     - 15.74 mW
     - 54.81 mW
   * - ``gbb_capture_fix``
     - capfix-5, PASS 31
     - (same build)
     - +0.102 ns
     - +0.016 ns
     - 32.52 mW
     - 68.96 mW

Static IR drop is held to 1.5% per rail, the block's share of the
specification's 3% (*Integration*, Power), by the locked limits that commit
74ec41f copied in. Sign-off's IR check read these drops in the reports of
runs base-4, eco-3, fast-5, fix-7, metal-5, compact-5, lp-7 and capfix-5, each
item printed against "at most 1.5" and passed:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Revision
     - Run
     - VDD
     - VSS
   * - ``gbb``
     - base-4
     - 0.088% (1.05 mV)
     - 0.052% (0.62 mV)
   * - ``gbb_eco``
     - eco-3
     - 0.090% (1.09 mV)
     - 0.053% (0.64 mV)
   * - ``gbb_fast``
     - fast-5
     - 0.096% (1.16 mV)
     - 0.057% (0.68 mV)
   * - ``gbb_fix``
     - fix-7
     - 0.065% (0.78 mV)
     - 0.054% (0.64 mV)
   * - ``gbb_metal``
     - metal-5
     - 0.062% (0.74 mV)
     - 0.051% (0.61 mV)
   * - ``gbb_compact``
     - compact-5
     - 0.098% (1.18 mV)
     - 0.056% (0.68 mV)
   * - ``gbb_lp``
     - lp-7
     - 0.067% (0.81 mV)
     - 0.053% (0.64 mV)
   * - ``gbb_capture_fix``
     - capfix-5
     - 0.069% (0.83 mV)
     - 0.066% (0.80 mV)

Replay-window power is sign-off's power check over the workload's replay
window alone (runs replay-2, ``signoff/replay/`` and the ``_replay``
configurations, ``--only power -j 2``). ``gbb_lp`` stays within its goal of
25.8 mW on the workload. The worst setup paths of every revision run from a
state RAM's read data into the sequencer's ``state_read`` register; the worst
hold paths are the extrapolator's ``kept_written`` into a state RAM's write
data, or a port input into ``u_port.xfer_wdata``. Run lp-7 ends::

   PASS  slack        39 of 39 items passed, 305 s
   PASS  lvs          11 of 11 items passed, 902 s
   PASS  power        4 of 4 items passed, 1087 s
   PASS  ir           2 of 2 items passed, 1839 s
   PASS  drc          3 of 3 items passed, 2529 s
   PASS  mutants      2 of 2 items passed, 2810 s
   PASS  faults       8 of 8 items passed, 172 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbb_lp: 31 passed; not applicable: rebuilt, levels, record

Mutants. The base's draw left mutant 3 alive in runs base-3 and base-4 (bit 2
of the ring distance's wrapped difference inverted, in the DUMP_READ rule's
pending count), and ``gbb_eco`` and ``gbb_fast`` draw the same mutant. The
repair testbench gained the run ``dump_read_wrap``, which sets W below R across
the ring's wrap and checks the DUMP_READ rule on both sides of W and R. With
the mutant planted, ``dump_read`` still passes and ``dump_read_wrap`` fails
(``ERRORS 00 expected 08 after DUMP_READ 4 with R 170 and W 3``); the mutant is
also a planted fault of every revision. ``signoff --only mutants`` on the base
with the new run (run mutants-1): 30 of 30, control 18 of 20, mutant 3 caught
by ``dump_read_wrap``; ``--only faults``: 8 of 8. Runs mutants-2 and mutants-3 gave the
same on ``gbb_eco`` and ``gbb_fast``, and the whole runs fix-7 and metal-5,
made with the new run in the bench, caught mutant 3 with it too (30 of 30).

Own checks
----------

``make own-checks`` and the revisions' own-check targets ran on the rebuilt
layouts (commit 3fb468f): scan shift of every chain, the reset-domain crossing
check and the four-state reset simulation on the routed netlist, the layout
targets, timing with fill, and the kit's density deck.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Revision
     - Setup with fill
     - Hold with fill
     - Result
   * - ``gbb``
     - +0.301 ns
     - +0.012 ns
     - all pass
   * - ``gbb_eco``
     - +0.132 ns
     - +0.018 ns
     - all pass
   * - ``gbb_fast``
     - +0.027 ns
     - +0.065 ns
     - all pass
   * - ``gbb_fix``
     - +0.114 ns
     - +0.078 ns
     - density fails: one 800 um window of Metal2, (800, 400) to (1600, 1200),
       at 24.92% against the kit's 25% (rule M2Fil.h); the rest pass
   * - ``gbb_metal``
     - +0.060 ns
     - +0.081 ns
     - targets fail: the dump channel's Metal3 peak is 109 wires against 106
       (three quarters of its tracks) at x 1505 um, its west mouth; the rest
       pass
   * - ``gbb_compact``
     - +0.227 ns
     - +0.081 ns
     - all pass
   * - ``gbb_lp``
     - +0.096 ns
     - +0.096 ns
     - all pass, with its clock gate check (39 gates at the slow corner)
   * - ``gbb_capture_fix``
     - +0.087 ns
     - +0.011 ns
     - all pass

Both misses are layout targets of the plan that sign-off does not hold, and
both are left open. The Metal2 window lacks about 510 um2 of metal in
640,000 um2, with 42 nets near setup kept clear of fill. For the dump channel
a global-route derating of 25% on Metal3 over the channel alone was tried on
``gbb_metal`` (a trial build, not kept): global route then overflowed on 8
gcell edges, all at the channel's west mouth (x 1504 to 1533 um), where the
dump ring's nets meet the logic column, as the settings' note on layer
derating had found for every channel. A wider mouth or channel changes the
floorplan that all revisions on this outline share, so neither was tried.
Both were mended afterwards by Metal2 fill at the kit's spacing and a soft
blockage over ``gbb_metal``'s dump channel (*Metal2 fill and the dump
channel*).

Other checks on this build: ``make repair-tests`` passed 80 of 80 runs (88 of
88 with ``dump_read_wrap``), ``make compact-sweep`` 16,376 of 16,376 runs (run
capture-sweep-2), ``make model`` passed unchanged (message model 7,627,100
states, state pipeline 733), and the routed netlists' reset-domain
crossing check passed on all eight. ``make capfix-directed-netlist`` ran
``gbb_capture_fix``'s extra benches on its routed netlist (the stop-on-sample
bench, the directed bench and the repair bench with ``dump_read_wrap``): 29 of
29 runs passed in 6 min 30 s. The other revisions' extra benches ran on their
routed netlists later (``make netlist-benches``, *Metal2 fill and the dump
channel*).
