Closure of the base
===================

The first signed-off layout (pnr-2) was repaired at the faster revision's
7.41 ns in every stage, so the base carried the faster revision's upsizing and
the ECO had nothing left to do. Its own-check record also left two items open:
three pin-channel mouths above 75% of their horizontal tracks, and placed
timing at 7.41 ns just outside its bar. This record covers the runs that
closed the base at its own period with those items answered. Router figures
come from the stages' own timing reports (nominal extraction, slow corner);
sign-off figures are marked as such.

Repair period
-------------

Placement, clock-tree and global-route repair now run at 7.637 ns
(``repair_period`` in the flow settings), with the flow's margins unchanged.
Every stage still reports both periods. The netlist also changed in the same
step, by the register-port read that removed a finding of synthesis (record
*Equivalence and undefined values*), which took 297 cells off the count
(48,077 in all).

.. list-table:: Router figures per stage, WNS in ns at 7.637 ns (7.41 ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - pnr-2, repaired at 7.41 ns
     - pnr637, repaired at 7.637 ns
     - pnr_ch3, with the new channels
     - base-2, closing stage repaired
   * - placed
     - -0.151 (-0.378)
     - +0.717 (+0.490)
     - +0.790 (+0.563)
     - +0.790 (+0.563)
   * - clock tree
     - +0.702 (+0.475)
     - +0.888 (+0.661)
     - +0.627 (+0.400)
     - +0.627 (+0.400)
   * - global route
     - +0.523 (+0.296)
     - +0.249 (+0.022)
     - +0.365 (+0.138)
     - +0.365 (+0.138)
   * - routed and closed
     - +0.749 (+0.522)
     - +0.536 (+0.309)
     - +0.583 (+0.356)
     - +0.582 (+0.355)
   * - hold, routed
     - +0.070
     - +0.066
     - +0.074
     - +0.056
   * - standard-cell area without fill
     - 914,605 um2
     - 903,814 um2
     - 902,566 um2
     - 906,251 um2

TNS was 0 at 7.637 ns in every routed row and at every stage of the last two
columns, at both periods. Repairing at the base period saved 1.2% of cell area
and kept a routed margin of +0.31 to +0.36 ns at 7.41 ns in the router's view.

.. list-table:: Sign-off before and after (slow corner, sign-off extraction)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - pnr-2 (repaired at 7.41 ns)
     - base-2 (repaired at 7.637 ns)
   * - setup WNS, TNS at 7.637 ns
     - +0.692 ns, 0
     - +0.507 ns, 0
   * - setup WNS, TNS at 7.41 ns
     - +0.465 ns, 0 (``--only slack``)
     - +0.280 ns, 0 (``gbb_eco``, ``--only slack,electrical``)
   * - hold WNS, TNS (fast corner)
     - +0.081 ns, 0
     - +0.028 ns, 0
   * - cell area
     - 928,855 um2
     - 923,461 um2
   * - power at 7.637 ns (typical corner, workload)
     - 32.6 mW
     - 31.2 mW
   * - power at 7.41 ns, 33 cycles a sample
     - not measured
     - 32.1 mW (``gbb_eco``, run eco-1)

The routed base therefore meets 7.41 ns at sign-off as it stands, with
+0.280 ns of setup and +0.028 ns of hold at the fast corner (record *ECO rounds
of the faster revision*). Its routed database is the ECO revision's frozen
start. The flow of commit 8c90a4d builds it, and the release run on a clean
checkout of commit 42efbde rebuilt the same routed DEF byte for byte, passing
``signoff run --release`` on ``signoff/gbb.toml``.

Pin channels
------------

The channel profile is the own target check's count of routed wires on Metal3
and Metal5 across each channel, at every position along it. The bar is 75% of
a layer's horizontal tracks in the channel's width. The congestion map is the
global router's per-gcell report.

.. list-table:: Busiest Metal3 cut of each channel, wires of the bar
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Channel
     - pnr-2 (60, 90 um)
     - attempt 1
     - attempt 2
     - attempt 3 (kept)
   * - snapshot 0
     - 76 of 106
     - 73 of 178
     - 94 of 178
     - 92 of 178
   * - snapshot 1
     - 110 of 106
     - 119 of 178
     - 121 of 178
     - 128 of 178
   * - snapshot 2
     - 120 of 106
     - 148 of 178
     - 121 of 178
     - 160 of 178
   * - snapshot 3
     - 93 of 106
     - 84 of 178
     - 118 of 178
     - 85 of 178
   * - state
     - 162 of 160
     - 214 of 196
     - 124 of 196
     - 123 of 196
   * - routed WNS at 7.637 ns
     - +0.749
     - +0.343
     - -0.423 (+0.139 closed)
     - +0.583

The busiest cuts lay at the mouths, where every wire of the pair leaves
towards the logic, and the averages were far lower (40 to 86 wires), so the
channels were not short of tracks along their length. What filled the mouths
was logic that the placer had put inside the channels, whose own wires leave
by the same mouth. The column had 299 um of free height inside the frozen
outline.

Attempt 1 widened the snapshot channels to 100 um and the state channel to
110 um and kept the first 200 um of every channel free with soft blockages.
The snapshot channels passed, but the wider state channel took 1,803 cells
(extrapolator adders among them) behind its mouth, against 424 before, and its
mouth rose to 214 wires. Attempt 2 kept every channel free over its whole
length. All channels passed, but the snapshot read data then crossed up to
780 um of empty channel behind single small buffers, and routed setup fell to
-0.423 ns (``snap_ram6`` read data through a ``buf_1`` on 232 fF). Attempt 3,
kept, blocks the snapshot mouths only and the whole state channel, whose
interior carries no timing-critical register: every channel passes with the
most room at snapshot channel 2 (160 of 178) and the state channel at 123 of
196.

The global router's report agrees: the share of gcells above what detailed
routing can fill fell from 1.3% of the die (pnr-2) to 0.9%, and the tightest
area moved from the west edge (117%) to a snapshot macro's east halo (115%),
with a total wire length of 4.59 m in both. The picture
``doc/images/gbb_channels.png`` shows Metal3 and Metal5 of the closed base
between the snapshot mouths and the state channel.

Closing stage
-------------

The first sign-off of the re-closed base (base-1, clean checkout of commit
9d1b198) failed one item::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold16153/X 304.2 fF (at most 300)

A hold delay cell inserted at the clock tree drove two buffers over a wire
that detailed routing had lengthened. The closing stage, which resized for
setup alone, now first repairs slew and load against sign-off's own
parasitics with a 5% margin, then hold with the flow's margins, then setup.
Repairing the load alone upsized the delay cell, which opened a hold miss of
-0.165 ns at ``snap_ram6``'s data input, hence the hold repair after it. On
the same routed database the closing stage added 494 cells, resized or moved
29 and rerouted 985 nets, and sign-off's slack and electrical checks then
passed (commit 8c90a4d). Of the added cells 493 are hold buffers, for 8
endpoints that the router's timer read below the margin (0.1 ns at the SRAM
inputs): hold repair pads every endpoint near its margin on the way. This
costs 0.8% of the instances and no setup slack that sign-off shows, and it was
kept, since changing it would have rebuilt the base again. The ECO rounds
repair only the endpoints that miss (``-hold_missed_only``).

Placed timing at 7.41 ns
------------------------

The trial netlist's gate asked for placed timing within 5% of 7.41 ns
(-0.37 ns). It was recorded as a miss at -0.378 ns on pnr-2, before the
clock tree's repair. The base now placed at 7.637 ns reads +0.563 ns at
7.41 ns, and the routed base meets 7.41 ns at sign-off with +0.280 ns, so the
gate no longer stands and its row was taken out of the pending list.

Strict antenna reading
----------------------

``make antenna-strict`` runs the kit's antenna deck with a diode counted only
where it is joined at the layer being judged. On base-2's GDS it found
no marker in 14.6 minutes. The same run first gave 14 markers on a planted 1 mm Metal1 strap
on an inverter's input. On pnr-2's GDS it had found no marker either (12.6
minutes).
