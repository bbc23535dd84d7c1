Revisions and release status
============================

The block is flat, with 48,015 cells and 13 SRAM macros in the base, and is
delivered in eight revisions:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - What it is
   * - ``gbb``
     - the base at 130.94 MHz (7.637 ns, 32 cycles a sample)
   * - ``gbb_eco``
     - the ECO revision at 135.04 MHz (7.41 ns, 33 cycles a sample), reached
       by timing ECO rounds on the frozen routed base
   * - ``gbb_fast``
     - the speed grade at 143.27 MHz (6.98 ns, 35 cycles a sample), reached by
       timing ECO rounds of its own on the frozen routed base
   * - ``gbb_fix``
     - the ECO revision with a timeout on the wait for a gap record, a new
       layout on the base's floorplan and pins, with spare cells
   * - ``gbb_metal``
     - ``gbb_fix`` with ID stepping 0x02, a new layout on ``gbb_fix``'s
       floorplan and pins
   * - ``gbb_compact``
     - a cost-down derivative at 135.04 MHz that holds the snapshot ring in
       two 1P 1024x64 macros on a die 10.9% smaller
   * - ``gbb_lp``
     - a low-power stepping with ``gbb_metal``'s function on new base layers
       that drop into ``gbb_fix``'s place, with 31 more clock gates (ID
       stepping 0x10, 15.7 mW against ``gbb_metal``'s 32.0 mW on the
       workload)
   * - ``gbb_capture_fix``
     - ``gbb_metal``'s function with ID stepping 0x03, a new layout on
       ``gbb_fix``'s floorplan and pins


RTL repair
----------

Eight faults in RTL that every revision shares were repaired in commit
5fcf93f (*Design review*, rows R1 to R8), and every revision was laid out
again from the repaired RTL and signed off with ``--record`` on the project's
build: runs base-3, eco-2, fast-5, fix-6, metal-4, compact-4, lp-7 and
capfix-5 (record *RTL repair*). The layouts were then built again, and runs
base-4, eco-3, compact-5, fix-7 and metal-5 on them passed sign-off's record
check against those figures. No release run on a clean clone has been made
since; the releases below describe layouts that the repair replaces, and
``runs/views.sha256`` holds the views of the project's build (commit 3fb468f,
and 78c0b35 for the four layouts on ``gbb_fix``'s outline, below). The functional
and metal-only ECOs of ``gbb_fix``, ``gbb_metal`` and ``gbb_capture_fix`` in
releases 1.4 to 1.7 stay in ``eco/`` and ``eco/make/`` (``tools/eco_legacy.mk``),
outside the build and CI, and ran last at commit 74da299.

Metal2 fill and the dump channel
--------------------------------

The four layouts on ``gbb_fix``'s outline (``gbb_fix``, ``gbb_metal``,
``gbb_lp`` and ``gbb_capture_fix``) now keep the kit's 0.42 um on Metal2
fill, which lifts their lowest Metal2 window from 24.92 to 25.57% to 31.43 to
32.46%. ``gbb_metal`` was laid out again with its dump channel kept free of
cells, and its channel's Metal3 peak fell from 109 to 53 of 106 wires. The
routed DEFs and netlists of the other three rebuilt byte for byte. Run metal-6
signed off ``gbb_metal`` with ``--record``, and runs fix-8, lp-8 and capfix-6
signed off the refilled layouts with sign-off's record check against the
recorded figures. The own checks now pass on all eight revisions (record
*Metal2 fill and the dump channel*).

Release 1.7
-----------

Run release-1.7 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 311d4fa with an empty build folder and HOME (153 min). It gave
SIGNOFF PASS on all eight levels, ``gbb_capture_fix`` with 31 passed and the
others as in release 1.6, the record check passing on each, and the own checks
passed on all eight. ``make check-checksums`` gave 28 OK, so the seven earlier
revisions are those of release 1.6 byte for byte and ``gbb_capture_fix`` is
that of run capfix-1 (*Release 1.7*).

Release 1.6
-----------

Run release-1.6 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 0e96718 with an empty build folder and HOME (119 min). It gave SIGNOFF
PASS on all seven levels: ``gbb`` with 29 passed, ``gbb_eco``, ``gbb_fast``,
``gbb_fix``, ``gbb_metal`` and ``gbb_compact`` with 30 each and ``gbb_lp`` with
31, the record check passing on each. The own checks pass on all seven
(*Release 1.6*). The layouts of ``gbb``, ``gbb_eco``, ``gbb_fast``, ``gbb_fix``,
``gbb_metal`` and ``gbb_compact`` are those of release 1.5, byte for byte, so
their figures stand. Commits after 0e96718 add the mutant-95 trace, the
directed run ``single_sample`` in the extra bench of ``gbb_lp`` and
``gbb_compact`` (runs lp-mut-1 and compact-mut-1, in which bench, coverage,
mutants and faults pass) and records.

The hand-off (``make -j 3 handoff`` on the release clone, 19 min) wrote the
views of all seven with the fill's load, and one SDC per mode and corner, each
read back at its own corner to 0.00 ps on every endpoint (84 rows).
``gbb_lp``'s LEF has ``gbb_fix``'s outline and 145 pins. ``make
check-checksums`` gave 24 OK on ``runs/views.sha256``, so the release rebuilt
the project's views byte for byte.

``gbb_lp``
~~~~~~~~~~

Run lp-3 (``signoff run signoff/gbb_lp.toml --record`` on the project's build)
gave SIGNOFF PASS with 31 passed, with ``gbb_fix``'s outline, pins, pin order
and ports held by ``frozen``. The stepping takes 16.58 mW on the whole workload
(goal at most 25.8 mW, ``gbb_metal`` 32.25 mW) and 55.13 mW in the replay window
(``gbb_metal`` 69.13 mW). Against ``gbb_metal``, gating saved 13.0 mW at the
registers' clock pins and 2.8 mW in the clock tree. These are savings, not what
the registers and the tree take (*Low-power stepping*, Power after).

The 31 clock gates sit on 2,290 register bits of the extrapolator, result
buffer, descriptor queue, capture unit and sequencer datapath. The power patch
writes them into the RTL with ``scan_en`` as test enable. ``core_regs``, the
sequencer's control and the port side stay ungated. The patched modules are
proven port-equivalent to ``gbb_metal``'s (``make lp-port-equivalence``), and
the locked bench, the directed bench, the ring tests and the model checks pass
on the patched RTL. The insertion delay of ``core_clk`` is 3.53 to 3.77 ns at
the slow corner against 2.82 to 2.95 ns in ``gbb_fix`` (*Integration*).

``gbb_capture_fix``
~~~~~~~~~~~~~~~~~~~

A CTRL.CAPTURE_STOP that meets a window sample acts as a stop just before it.
The change is one term of the capture unit, mapped on ``gbb_metal``'s routed
database onto one spare mux that gates the window-sample term's early net
``_003597_`` with the stop, while ID bit 8 goes back on ``gbb_fix``'s net and
``gbb_metal``'s XOR there is tied again. No cell is added, moved or resized,
nothing below Metal1 changes against ``gbb_fix``, and four masks change
against ``gbb_metal`` (Via1, Metal2, Via2, Metal3). Run capfix-1 gave SIGNOFF
PASS (31 passed), frozen against ``gbb_fix`` with no exception, setup +0.220 ns
and hold +0.033 ns as ``gbb_metal``. The stop-on-sample testbench passes on the
fixed RTL and the final netlist and fails with the term reverted on named
capture figures (*Metal-only erratum fix*).

``gbb_metal``
~~~~~~~~~~~~~

The changed nets keep ``gbb_fix``'s wires and only the new connections are
routed, as branches, so four masks change (Via1, Metal2, Via2, Metal3) where
nine did in release 1.4. The router keeps the clock rule's spacing, and an own
check measures every changed wire's distance to each clock wire: at least
0.635 um on Metal3 against a rule of 0.44 um, where release 1.4 had 0.215 um.
Run metal-2 gave SIGNOFF PASS (30 passed), with ``frozen`` and no exception
(*Metal-only revision*, Branch route and clock spacing).

``gbb_compact``
~~~~~~~~~~~~~~~

The derivative is signed off at its locked outline. Its worst path in runs
compact-1 and compact-2, a read of ``state_ram0`` into
``u_seq.state_read[53]`` (+0.095 ns), went round the state pair for 2.2 mm,
because the pair stood against the east edge. The pair now stands 40 um off it,
and the path has +0.775 ns by the router's extraction. Run compact-3 gave SIGNOFF
PASS (30 passed) with the die goal met, setup +0.531 ns (+0.465 ns with fill)
and hold +0.076 ns (+0.048 ns with fill) (*Derivative with two snapshot
macros*, Closure at the locked outline). Its hand-off views are made as for the
other revisions, with the snapshot read's multicycle exception and its reason in
the SDC.

Mutants and the capture unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 93 and 103 (*First mutant run*) are proven equivalent to the design by
``make mutant-proofs``, 103 with no assumption and 93 under the register port's
hold rule with ``xfer_wdata`` compared while ``xfer_req`` is high (*Mutant
proofs*).

Since the RTL repair a CAPTURE_STOP that meets a window sample seals the
window before it, and a window dropped whole on a full ring sets OVERRUN, in
every revision (*Design review*, rows R6 and R7); a flush keeps the ring's head
word (*Specification*, Ring addressing). ``make capture-tests`` checks these on
both capture units in CI, and ``make compact-sweep`` runs the derivative's
write-buffer sweep (16,376 runs, all passing on the repaired RTL in run
capture-sweep-2).

Open items
----------

Every revision:

- Sign-off's extraction ignores fill, so timing with fill is an own check, which
  models floating fill as ground capacitance (*Metal fill*).
- Sign-off's ``[decks] density`` is not set, because its TopMetal2 rule would
  fail a block that leaves TopMetal2 to the chip. The kit's deck runs as an own
  check.
- The design has 48,015 cells against the planned 32,000 (*Trial synthesis and
  the lane count*).
- Two control mutants survive sign-off's draw in every revision. Mutants 93 and
  103 are proven equivalent by ``make mutant-proofs``, 93 only under the port
  protocol, with the write data compared while a request is up. In ``gbb_lp``
  the draw's second survivor in run lp-3 was mutant 95 of the power patch (the
  queue's entry 1 start word), which the directed run ``single_sample`` now
  kills (*Mutant proofs*).
- The TopMetal2 feed pitch of 100 um is assumed (*Integration*, Power).
- The flow's cell views read up to 32 ps more pessimistic than sign-off's
  (*Metal fill*).
- No release run on a clean clone has been made since the RTL repair, so the
  layouts of record are the project's build of the runs under *RTL repair*.
- Mutant 3 of the base's draw survived runs base-3, base-4, eco-2, eco-3 and
  fast-5, whose bench did not yet have the run ``dump_read_wrap``. With it,
  ``--only mutants`` runs on those three levels and the whole runs fix-7 and
  metal-5 catch it (*RTL repair*, Sign-off); the other record runs were not
  repeated with it.
- A glitch on the register block's ``access`` while the core reset clears both
  halves of its handshake at once is judged by no check (*RTL repair*).
- The repair testbench's runs of rows R1 and R7 were run at six phases of the
  port clock against the core clock on the base's RTL and routed netlist only
  (*RTL repair*, Port clock phase). The netlist runs with the cells' specify
  blocks off, so a request edge on a core edge shows the simulator's order of
  events.

By revision:

- ``gbb_fix``, ``gbb_metal``, ``gbb_lp``, ``gbb_capture_fix``: the lowest
  Metal3 window is 25.91 to 26.19%, under a point above the kit's 25%, with
  the project's fill rules (*Metal2 fill and the dump channel*).
- ``gbb_fix``, ``gbb_metal``, ``gbb_capture_fix``: new layouts since the RTL
  repair; their functional and metal-only ECOs of releases 1.4 to 1.7 are kept
  outside the build and ran last at commit 74da299. Sign-off's mutant draw puts
  no mutant in the gap wait timeout's logic, so the ten planted faults of record
  *Functional ECO of the register block* stand in. ``make fix-faults`` plants
  them in the repaired sources, where each fails the run ``gap_timeout``; they
  are not run on a netlist.
- ``gbb_compact``: the 2:1 bank select is no stage of its own under the pins,
  so up to 128 outputs leave the snapshot channel where the plan counted 64. It
  routes with no overflow, at most 155 of 178 tracks in run compact-4. Its
  pins are placed by the netlist, and whether the repaired netlist moved them
  against release 1.7 was not checked, since that layout was not at hand. A
  step after global
  placement moves read registers that the placer leaves away from the channel
  (8 of 128). Sign-off runs the directed testbench only under coverage and
  mutants, so its planted fault is judged by ``make compact-directed``. The
  write-buffer sweep uses a model of the sequencer (*Derivative with two
  snapshot macros*).
- ``gbb_lp``: synthesis inferred clock gates on only 55 of 2,359 enable bits of
  the whole design, so the gates are written into the RTL by the power patch.
  The clock tree grew to 2,048 buffers and takes 62% of the stepping's power,
  with its upper levels running in every cycle. The power estimate before
  routing was made on a routed trial, since sign-off's power check needs routed
  nets. The port equivalence proofs start unreset registers at zero in both
  copies, and the random-start bench stands in for other start values. The own
  checks' clock-pin slew item is skipped, as in every revision, since the
  constraints set no clock-path transition (*Low-power stepping*).
- ``gbb_capture_fix``: sign-off counts extra testbenches for coverage and
  mutants only, so the directed benches reach the final netlist through ``make
  capfix-directed-netlist`` (29 of 29 runs on the new layout's routed
  netlist), and their planted faults are command faults of sign-off. ``make
  netlist-benches`` runs every other revision's extra benches on its routed
  netlist in the same way.
