Low-power stepping
==================

The low-power stepping ``gbb_lp`` has the function of ``gbb_metal`` and a goal
of at most 25.8 mW on the testbench's workload (``signoff/gbb_lp.limits.toml``),
which is 6.45 mW below the 32.25 mW that ``gbb_metal`` takes. This record
starts with the measured breakdown of ``gbb_metal``, from which the register
groups to gate are chosen.

Runs
----

Every run read the project's build of ``gbb_metal`` (final DEF
``gbb_filled.def``), whose whole-run power equals run metal-2's, and ran
sign-off's power check alone, at the typical corner (``typ_1p20V_25C``) with
``clk`` at 7.41 ns and ``reg_clk`` at 20 ns. ``make power-breakdown-metal``
runs both power checks and the script into ``build/power/metal``.

===========================  =================================================  ==============================
Run                          Command                                            Result
===========================  =================================================  ==============================
breakdown-metal-1            ``signoff run signoff/gbb_metal.toml --only        PASS power, 4 of 4 items,
                             power -j 4``                                       32.253 mW
breakdown-metal-replay-1     the same on ``signoff/gbb_metal_replay.toml``      ERROR power, see below
breakdown-metal-replay-2     the same, with the window named by the bench's     PASS power, 4 of 4 items,
                             own figures                                        69.134 mW
breakdown-metal-2            ``make power-breakdown-metal``, both runs and      PASS both, 32.253 and
                             the script (5 min 37 s)                            69.134 mW, same tables
===========================  =================================================  ==============================

The replay window is set by ``signoff/gbb_metal_replay.toml``, which includes
``gbb_metal``'s configuration and takes power from ``from_ns`` to ``to_ns``. Run
breakdown-metal-replay-1 named the window by the report's figure names and
failed::

    ERROR power        0 of 1 items passed, 141 s
            error run: power.from_ns must be a time within the run's 4167800 ns, or the name of a FIGURE that the run prints

The bench prints ``FIGURE replay_start_ns`` and ``FIGURE replay_end_ns``, and
the report prefixes them with ``bench_``. With the printed names the check
counts activity over the window that the netlist run prints, 4,020,425 to
4,142,920 ns (122,495 ns, 2.9% of the run), the same as the RTL's figures.

``scripts/power_breakdown.py`` sums ``power/instances.tsv`` of each run over
the final DEF. The figures below come from runs breakdown-metal-1 (whole run)
and breakdown-metal-replay-2 (replay), and run breakdown-metal-2 gave the same
TSV, figure for figure.

Sign-off's figures
------------------

======================  =========  ==========
Figure                  Whole, mW  Replay, mW
======================  =========  ==========
power_mw                   32.253      69.134
clock_power_mw             13.043      22.051
sequential_power_mw        18.084      34.352
combinational_power_mw      0.318       9.778
macro_power_mw              0.808       2.954
internal_power_mw          26.875      52.569
switching_power_mw          5.363      16.551
leakage_power_mw            0.014       0.015
======================  =========  ==========

By kind
-------

The clock tree is every buffer traced from ``clk`` and ``reg_clk`` to a
register's clock pin. Its 13.03 mW and the 8 gates' 0.017 mW make up
sign-off's clock power, and the registers its sequential power.

=========================  =========  =========  ====  ==========  ====
Kind                       Instances  Whole, mW  %     Replay, mW  %
=========================  =========  =========  ====  ==========  ====
registers                      6,641     18.084  56.1      34.352  49.7
clock tree                     1,403     13.026  40.4      22.012  31.8
clock gates                        8      0.017   0.1       0.039   0.1
logic                         53,071      0.318   1.0       9.778  14.1
macros                            13      0.808   2.5       2.954   4.3
fill, tap, antenna, decap    113,552      0.000   0.0       0.000   0.0
=========================  =========  =========  ====  ==========  ====

By unit
-------

A cell whose name carries a unit's instance is that unit's. Synthesis leaves
most logic cells flat, so each of them is given the unit that most of its loads
have, and failing that most of its drivers. This puts every cell in a unit
here, but the split of logic between neighbouring units is approximate. The
macros, their tie cells and the fill stand in the top level.

===========  =========  =========  ====  ==========  ====
Unit         Instances  Whole, mW  %     Replay, mW  %
===========  =========  =========  ====  ==========  ====
u_extrap         7,194      5.053  15.7       5.068   7.3
u_result         3,780      2.641   8.2       2.412   3.5
u_capture        3,239      3.312  10.3       4.262   6.2
u_seq            3,334      2.827   8.8       2.661   3.8
u_queue          1,819      1.886   5.8       1.920   2.8
u_regs           1,812      1.577   4.9       1.595   2.3
u_port             805      0.211   0.7       0.254   0.4
g_lane[0]        7,844      0.216   0.7       6.414   9.3
g_lane[1]        7,703      0.219   0.7       6.495   9.4
g_lane[2]        7,904      0.220   0.7       6.536   9.5
g_lane[3]        7,918      0.218   0.7       6.473   9.4
resets              14      0.032   0.1       0.034   0.0
clock tree       1,403     13.026  40.4      22.012  31.8
spare cells      1,005      0.000   0.0       0.001   0.0
top-level      118,914      0.815   2.5       2.996   4.3
===========  =========  =========  ====  ==========  ====

Over the whole run the lanes take 0.87 mW, since their clocks are stopped
for 97% of it. The seven other units take 17.5 mW, of which 17.4 mW is the
internal power of their registers, most of which load nothing in most
cycles.

Registers
---------

The groups come from the synthesis register record of ``gbb_metal``
(``gbb.registers.tsv``): a register behind one of the lanes' eight clock gates
is gated, a ``$_DFFE_*`` or ``$_SDFFE_*`` cell has a load enable (a feedback
multiplexer), and the rest load in every cycle. Every register of the layout
is in the record but the 60 spare flops, whose clock pins are tied. A sample
was read against the RTL: the extrapolator's stage 1 (``e1_*``) loads under
its slot condition and stages 2 to 5 (``e2_*`` to ``e5_*``) in every cycle, as
do the result buffer's ``slot_data`` and ``slot_target`` and the capture
unit's ``smp_data``, while the sequencer's ``write_index`` loads only in some
states, and every register of ``corr_lane`` is clocked by ``gclk`` or
``dump_gclk``.

Internal power is that of the registers of the unit, switching power that of
their outputs, per register in the last columns.

===========  =====  ======  ===========  =====  ==============  ==============  ==================  ===================
Unit         Gated  Enable  Every cycle  Spare  Whole internal  Whole internal  Replay internal     Replay internal
                                                mW              uW each         mW                  uW each
===========  =====  ======  ===========  =====  ==============  ==============  ==================  ===================
u_extrap         0     443          424      0           5.050            5.82               5.053                5.83
u_result         0     312          147      0           2.639            5.75               2.379                5.18
u_capture        0     489          116      0           3.277            5.42               3.389                5.60
u_seq            0     471           19      0           2.822            5.76               2.555                5.21
u_queue          0     308           21      0           1.881            5.72               1.920                5.84
u_regs           0     245           25      0           1.566            5.80               1.576                5.84
u_port           0      91            6      0           0.209            2.16               0.207                2.14
g_lane[0]      864       0            0      0           0.139            0.16               3.979                4.60
g_lane[1]      864       0            0      0           0.140            0.16               3.992                4.62
g_lane[2]      864       0            0      0           0.140            0.16               4.003                4.63
g_lane[3]      864       0            0      0           0.139            0.16               3.977                4.60
resets           0       0            8      0           0.032            4.05               0.034                4.23
spare cells      0       0            0     60           0.000            0.00               0.000                0.00
all          3,456   2,359          766     60          18.035                              33.064
===========  =====  ======  ===========  =====  ==============  ==============  ==================  ===================

Outside the lanes the registers' switching power is below 0.01 mW in every
unit over the whole run (0.013 mW in all), so their internal power is that of
the clock pin. An ungated register on ``clk`` takes 5.4 to 5.8 uW, or 40 to 43
fJ a cycle at 135.04 MHz, which is 1.7 times the 3.4 uW (26 fJ) estimated for ``gbb_lp`` before this
measurement.
The registers of ``u_port`` run on ``reg_clk`` at 50 MHz.

Expected savings
----------------

The bound for a group is the internal power of its registers and their share
of the leaf buffers' power that drive them, split equally over each leaf's
pins. It is reached only if the group's clock stops in every cycle of the
window. The bound leaves out the tree above the leaves, which stays on for
the other pins, and the power of the new gates (a lane's gate takes 2.0 to 2.2
uW over the whole run). The group that loads in every cycle can be gated only
after the power patch gives it a load enable.

===========  ===========  =========  ========  ========  =========  ========  ========  =========
Unit         Group        Registers  Whole     Whole     Whole      Replay    Replay    Replay
                                     pins, mW  leaf, mW  at most,   pins, mW  leaf, mW  at most,
                                                         mW                             mW
===========  ===========  =========  ========  ========  =========  ========  ========  =========
u_extrap     enable             443     2.579     0.941      3.519     2.581     0.941      3.522
u_result     enable             312     1.792     0.733      2.525     1.579     0.733      2.312
u_capture    enable             489     2.622     1.143      3.766     2.569     1.143      3.713
u_seq        enable             471     2.712     1.030      3.741     2.444     1.030      3.473
u_queue      enable             308     1.773     0.692      2.465     1.797     0.692      2.489
u_regs       enable             245     1.411     0.568      1.980     1.421     0.568      1.990
u_port       enable              91     0.196     0.128      0.324     0.193     0.128      0.321
all          enable           2,359    13.085     5.235     18.320    12.584     5.235     17.820
u_extrap     every cycle        424     2.471     0.887      3.358     2.472     0.887      3.359
u_result     every cycle        147     0.847     0.366      1.213     0.800     0.366      1.166
u_capture    every cycle        116     0.655     0.298      0.952     0.820     0.298      1.117
u_seq        every cycle         19     0.111     0.041      0.151     0.111     0.041      0.152
u_queue      every cycle         21     0.108     0.045      0.153     0.123     0.045      0.168
u_regs       every cycle         25     0.155     0.063      0.217     0.154     0.063      0.217
u_port       every cycle          6     0.013     0.007      0.020     0.014     0.007      0.021
resets       every cycle          8     0.032     0.015      0.047     0.034     0.015      0.048
all          every cycle        766     4.392     1.720      6.112     4.529     1.720      6.249
===========  ===========  =========  ========  ========  =========  ========  ========  =========

``u_regs`` and the sequencer's control registers are to stay ungated in
``gbb_lp``, so that a later metal-only change can still use the spares, and
the rows of ``u_regs`` and part of those of ``u_seq`` then give no saving.
The 6.45 mW that the goal needs is 35% of the enable group's bound over the
whole run. The reset synchronizers cannot be gated and are listed only for
completeness.

Checks of the script
--------------------

The script stopped with exit code 1 on each of these inputs, made from the
tables of run breakdown-metal-1:

=================================================  ===============================================================
Input                                              Message
=================================================  ===============================================================
a run folder with no ``power/instances.tsv``       ``can not read .../power/instances.tsv: No such file or
                                                   directory``
the table's header alone                           ``... holds no instance``
``n/a`` in the total of line 1000                  ``...:1000: unparsed figure in 'FILLER_104_1695 ...'``
the first 99,999 instances                         ``0 instances not in the layout (), 74689 of the layout not in
                                                   the table (...)``
no ``report.json``                                 ``can not read .../report.json: No such file or directory``
200 logic cells cut from every net                 ``192 instances (0.0002 mW) have no unit, more than 0.10%
                                                   (...)``
the register record cut after 2,998 registers      ``register g_lane[3].u_lane.dump_tap[0][22]$_DFF_P_ is neither
                                                   in the record nor a spare``
=================================================  ===============================================================

With ``--tolerance 0.002`` the cut layout passed with 192 cells without a
unit, which shows the bound acting.

Not covered
-----------

Sign-off counts activity from a netlist run without cell delays, so glitch
power is left out, which matters most for the logic in the replay window. All
figures are at the typical corner. The leaf share is split by pin count, not
by pin capacitance. The savings are bounds and not estimates of a patched
layout, because the enables' duty in each window was not measured.

Chosen groups
-------------

The groups were chosen from these tables before any layout. Every register
group outside ``u_regs``, the sequencer's control and the port side that loads
under one condition and is at least 16 bits wide gets a gate, and the two
groups that loaded in every cycle although only a valid reads them get an
enable first: the extrapolator's stages 2 to 5 (424 bits, by a valid chain
that follows stage 1's load) and the result buffer's slot registers (126 bits,
by ``slot_live``). *Specification*, Low-power stepping, lists the 31 groups.
The bound per register is the group's bound divided by its registers.

===========  =============  =========  ==========  ==================
Unit         Gated bits     Of         Bound per   Expected at most,
                                       bit, uW     whole run, mW
===========  =============  =========  ==========  ==================
u_extrap     846            867        7.9         6.71
u_result     396            459        8.1         3.22
u_queue      300            329        8.0         2.40
u_capture    425            605        7.7         3.27
u_seq        323            490        7.9         2.56
all          2,290          2,750                  18.2
===========  =============  =========  ==========  ==================

Against the 6.45 mW that the goal needs, the chosen groups reach it if their
clocks stop in 35% of the cycles of the whole run. The extrapolator alone
(6.71 mW at most) runs only for the 1,027 cycles of each extrapolation, and the
queue and the sequencer's datapath load only at window and group events. The
capture unit's packing and write buffer load once a sample (one cycle in 33).

Clock gates by synthesis
------------------------

The plan had synthesis infer the gates from the load enables. With the
project's synthesis script and ``set_clock_gating`` with the kit's gate
(sg13g2_slgcp_1) and a floor of 4 bits, on gbb_metal's RTL, the gates came out
as follows (trial runs outside the project, not kept):

===================================================  ==================  ===============================
Variant                                              Gated bits          Bits considered
===================================================  ==================  ===============================
the project's settings (register policy ``keep``)    55 (port side)      351
without kept registers or policy                     0 to 55             95 to 351
a relaxed clock (9 and 30 ns)                        55                  351
a weight on power (``-goal power``)                  0                   351
the extrapolator alone, project settings             438 of 441          441
===================================================  ==================  ===============================

On the whole design synthesis considered no more than 351 of the 2,359 bits
with a load enable outside the lanes, while the extrapolator alone was gated
almost whole, and the cause was not found. The power patch therefore writes
each gate into the RTL as an instance of the project's ``clock_gate`` wrapper
with ``scan_en`` on its test enable, and synthesis keeps them. The patch also
removes each group's hold arm, so synthesis builds no feedback multiplexer for
it. The synthesized netlists compare as follows (``gbb.counts.txt`` of each
synthesis; logic counts registers and gates too).

===============  ========  ==========  ========  =========  =========  ======
Netlist          Logic     Registers   Gates     Buffers    Total      Macros
===============  ========  ==========  ========  =========  =========  ======
``gbb_metal``    46,367    6,581       8         1,711      48,101     13
``gbb_lp``       43,696    6,585       39        2,287      46,006     13
===============  ========  ==========  ========  =========  =========  ======

The 2,671 fewer logic cells are mostly the feedback multiplexers of the 2,290
gated bits. The four added registers are the extrapolator's stage valids.
Sign-off counts 45,993 cells in ``gbb_lp``'s netlist against 48,193 in
``gbb_fix``'s and 48,088 in ``gbb_metal``'s (runs lp-3, fix-3 and metal-2).

Layout
------

``make lp`` builds the stepping on the base's floorplan and grid scripts in
``build/lp``, with ``flow/lp/`` sourced after the base's settings. The runs in
order, each a change read from the one before:

========  ==========================================================  ==========================================
Run       Layout                                                      Outcome
========  ==========================================================  ==========================================
trial-1   first layout, gates where the placer put them               sign-off's power check alone (``--only
                                                                      power``): 16.02 mW; two gates 360 and
                                                                      500 um from their registers
lp-1      gates moved beside their registers after global             SIGNOFF FAIL, 28 passed: ``frozen`` pins
          placement and locked through the tree                       and pin order (125 and 120 changes),
                                                                      ``rtl`` (unpacked arrays read as
                                                                      memories), ``electrical`` (2 pins over
                                                                      300 fF); 15.32 mW, setup +0.201 ns
lp-2a     ``build/lp2``: gbb_fix's pin places put back, packed        ``--only parasitics,slack,electrical``:
          arrays                                                      one pin at 300.7 fF
lp-2b     the closing repair's margin 15%                             one pin at 312.6 fF
lp-3      a second load and hold repair after the first hold          SIGNOFF PASS, 31 passed, with
          repair                                                      ``--record``
========  ==========================================================  ==========================================

Sign-off's power check would not estimate a placed layout (``extraction found
no routed net``, run lp-est-1 on ``4_cts.def``), so the method was judged on
trial-1, whose routing takes under a minute, before the layout of record was
made. Its 16.02 mW against the goal of 25.8 mW is labelled an estimate, as the
gates were not yet placed.

The placer had pulled each gate toward the logic of its enable, and the tree
builder then moved every gate toward the root of its tree, by up to 397 um
(``u_capture.u_pack_gate``). After both fixes ``make lp-gate-check`` reads
each gate against its registers: every gated net has one tree buffer after its
gate and none drives a register directly, the slew at the gates' outputs is
0.088 to 0.148 ns at the typical corner (limit 0.150 ns) and 0.129 to 0.222 ns
at the slow one, the fanout is 1, the worst enable slack at the slow corner is
+0.947 ns (``u_capture.u_wbuf_gate``), and every gate stands nearer the middle
of its registers than their own mean distance from it. The base's floorplan
places pins by the netlist, so after lp-1 the floorplan puts back
``gbb_fix``'s places from ``flow/lp/pins.tcl``. The closing repair's own
buffers took hold buffers on their nets and went over their load limit, so it
runs a second pass (*Design review*, rows L6 to L8).

Sixty spare clusters stand on ``gbb_fix``'s grid (13 on the dense grid, 960
cells, 13,390 um², farthest 63 um from its point), against 60 (14 dense, 960
cells, 13,390 um²) in ``gbb_fix``.

Sign-off of run lp-3
--------------------

``signoff run signoff/gbb_lp.toml -j 8 --record`` on the project's build of
commit adf5321 with ``make lp``: SIGNOFF PASS, 31 passed (not applicable:
rebuilt, levels, record, which was written). The own checks (``make
own-checks-lp``) pass: scan shift through the eight chains (927, 927, 926 ×
5 and 101 flops) with no mismatch, the four-state reset simulation of RTL and
netlist, the floorplan and routed targets, timing with fill and the kit's
density deck. The clock-pin slew item of the targets is skipped, as for every
revision, because the constraints set no clock-path transition.

======================  ==============  ==============  ==========================
Figure                  ``gbb_metal``   ``gbb_lp``      Limit
                        (metal-2)       (lp-3)
======================  ==============  ==============  ==========================
power, whole run        32.25 mW        16.58 mW        at most 25.8 mW
power, replay window    69.13 mW        55.13 mW        none
setup at sign-off       +0.220 ns       +0.384 ns       7.41 ns
setup with fill         +0.122 ns       +0.247 ns       own check
hold at sign-off        +0.033 ns       +0.086 ns       0 ns
hold with fill          +0.016 ns       +0.082 ns       own check
scan shift setup        +0.461 ns       +1.473 ns       40 ns
synthesis cells         48,088          45,993          64,000
cell area               941,062 um²     961,937 um²     none
wire length             3.52 m          3.46 m          none
bench_ms_cycles         1,033           1,033           at most 1,054
die area                3,542,957 um²   3,542,957 um²   at most 3,543,000 um²
======================  ==============  ==============  ==========================

The worst setup path at sign-off is a state RAM read into
``u_seq.state_read``, as in every revision on this floorplan. The own check
with fill reads the extrapolator's ``e1_offset_high[27]`` worst, at +0.313 ns
without fill and +0.247 ns with it.

The placed and the final netlist are proved equal to the patched RTL (``make
lp-equiv-place`` and ``build/lp/equiv_rtl.txt``, both EQUIVALENT, exit 0), and
sign-off's own equivalence proves the gates as enables.

Power after
-----------

``make power-breakdown-lp`` on the layout of lp-3 (runs breakdown-lp-whole and
breakdown-lp-replay, ``build/power/lp``):

=====================  =========  =========  ==========  ==========
Kind                   metal-2,   lp-3,      metal-2,    lp-3,
                       whole, mW  whole, mW  replay, mW  replay, mW
=====================  =========  =========  ==========  ==========
registers                 18.084      5.093      34.352      22.184
clock tree                13.026     10.268      22.012      19.872
clock gates                0.017      0.081       0.039       0.108
logic                      0.318      0.325       9.778      10.011
macros                     0.808      0.808       2.954       2.953
all (power_mw)            32.253     16.575      69.134      55.129
=====================  =========  =========  ==========  ==========

===========  =========  =========  ==========  ==========
Unit         metal-2,   lp-3,      metal-2,    lp-3,
             whole, mW  whole, mW  replay, mW  replay, mW
===========  =========  =========  ==========  ==========
u_extrap         5.053      0.166       5.068       0.171
u_result         2.641      0.385       2.412       0.428
u_capture        3.312      1.077       4.262       2.248
u_seq            2.827      0.976       2.661       1.162
u_queue          1.886      0.182       1.920       0.188
u_regs           1.577      1.582       1.595       1.587
u_port           0.211      0.211       0.254       0.257
lanes (4)        0.874      0.880      25.918      26.176
clock tree      13.026     10.268      22.012      19.872
===========  =========  =========  ==========  ==========

Over the whole run, gating saved 13.0 mW in the registers, at their clock pins
(18.084 to 5.093 mW), and 2.8 mW in the clock tree (13.026 to 10.268 mW). The
tree has 2,048 buffers against 1,403, because each gate's subtree is balanced
against the free-running ones, and its upper levels run in every cycle, so it
now takes 62% of the whole run's power. ``u_regs`` and the port side are unchanged, as
planned. The lanes' share in the replay window is unchanged, so the window
saves less (14.0 mW) than the whole run (15.7 mW).

Clock insertion
---------------

``make insertion-lp`` and ``make insertion-fix`` (runs insertion-lp-1 and
insertion-fix-2, same method as run insertion-fix-1 of *Clock insertion
delay*): the gates add their own delay to every gated branch, and the tree
builder pads the free-running ones to match, so the insertion delay of
``core_clk`` grows by 0.75 ns at the slow corner and 0.31 ns at the fast one,
and the skew over the port registers from 74 to 159 ps (slow). ``port_clk``'s
tree is shorter. *Integration* lists the figures; the chip times the stepping
with its own views.

Not covered
-----------

The power goal is met at the typical corner on the workload, with glitch power
left out by sign-off. The estimate before routing was made on a routed trial,
since sign-off's power check needs routed nets. The clock tree's upper levels
were not restructured, which would save more. Synthesis did not infer the
gates (*Clock gates by synthesis*), so the gates are written in the RTL.

Replay window of every revision
-------------------------------

Sign-off's power check over the replay window alone, on the project's builds
of the released layouts (``signoff run signoff/replay/LEVEL.toml --only
power``, runs replay-1; ``gbb_metal`` and ``gbb_lp`` from runs
breakdown-metal-replay-2 and breakdown-lp-replay). The window is shorter at a
faster clock.

==================  =============  ==============  ================
Level               Whole run, mW  Replay, mW      Window, ns
==================  =============  ==============  ================
``gbb``                    31.2           66.87         126,267
``gbb_eco``                32.1           68.91         122,495
``gbb_fast``               33.9           73.13         115,322
``gbb_fix``                32.3           69.13         122,495
``gbb_metal``              32.25          69.13         122,495
``gbb_compact``            32.4           70.52         122,395
``gbb_lp``                 16.58          55.13         122,495
==================  =============  ==============  ================
