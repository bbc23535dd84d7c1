Metal-only revision
===================

Revision ``gbb_metal`` is ``gbb_fix`` with the stepping field of ID (bits
15:8) reading 0x02, so ID reads 0x6BB0_0204 at four lanes (*Interface*, ID).
It is made in metal and via layers alone on ``gbb_fix``'s unfilled routed
layout, using the spare cells that ``gbb_fix``'s patch stage placed
(*Functional ECO of the register block*, Spare cells). ``eco/metal/`` holds
the patches of ``core_regs``, the reference model and the testbench, which
apply on top of ``gbb_fix``'s to copies in ``build/metal/src``, and ``make
eco-metal`` runs each step below as a stage with its own folder. The figures
are from the build of commit 88ecce5 in the project's build folder, whose
sign-off is run metal-1.

Sources
-------

The RTL patch changes the constant of ID's read data. The patched model
passes its 39 checks and the bench all 11 runs at 33 cycles a sample
(``bench_ms_cycles`` 1033). Each pairing with the wrong ID fails: the metal
RTL on ``gbb_fix``'s bench (``register 0x000 reads 6bb00204, expected
6bb00104``), ``gbb_fix``'s RTL on the metal bench, the metal RTL on the frozen
bench (``ID reads 6bb00204``), and the metal model check on ``gbb_fix``'s
model. Synthesis of the patched copies with the base's settings gives the
same registers as ``gbb_fix``'s.

The change on spares
--------------------

``scripts/metal_map.py`` simulates ``gbb_fix``'s routed netlist and the
patched RTL's netlist from the same random values of every register output,
port and macro output, 16,384 vectors in which each bus takes, vector by
vector, all zeros, a sparse, even or dense pattern, or all ones, so that wide
address decodes are hit. The registers whose next state differs are read
data bits 8 and 9 (``u_regs.xfer_rdata``), both by the same difference (595
of the vectors): a read access of address 0. Each new input is the old input
XOR that difference, taken from nets of the old cones.

The difference is chosen by hand (``METAL_DIFFERENCE`` in ``mk/eco_metal.mk``)
as NOR(``_002217_``, ``_002925_``): ``_002217_`` is low when address bits 11:2
are 0, ``_002925_`` is low on a read access with bits 1:0 at 0. The script's
own search ranks its 237 candidates by the layers above Metal3 that their
nets' wires use, since a net that takes a new load is routed again whole. Its
first, address bits 7:4 and 3:2 with ``_002925_``, held on 81,920 vectors but
the proof against the patched RTL ended undecided (exit 2) with two differing
points, so it was not taken. The chosen pair is proven (below), at the cost of
``_002217_``'s wires on Metal4 and Metal5. Giving the wrong polarity of
``_002217_`` fails the script's check on fresh vectors.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 22 14 26 38

   * - Spare
     - Place (um)
     - Function
     - Loads and distance
   * - ``spare_35_nor2_2_0``
     - 1725.1, 650.2
     - NOR(``_002217_``, ``_002925_``)
     - both XOR2 spares, 20 and 181 um
   * - ``spare_35_xor2_1_0``
     - 1716.0, 638.8
     - ``_002926_`` XOR the NOR
     - ``xfer_rdata[8]`` D, 116 um
   * - ``spare_32_xor2_1_0``
     - 1543.7, 650.2
     - ``_002939_`` XOR the NOR
     - ``xfer_rdata[9]`` D, 139 um

No cell is added, removed, moved or resized. The spares' inputs leave their
tie nets, and the registers' D pins leave their old drivers for the XOR2
outputs. Each XOR2 is the unused one with the shortest way to its register
and the register's old driver, and the NOR2 the one nearest both registers.

Routing with every other wire held
----------------------------------

``eco/metal_patch.tcl`` rewires ``gbb_fix``'s routed database and writes the
patched DEF and the ten changed nets. ``scripts/held_def.py`` writes a scratch
DEF in which every other net (61,231) is a special net with its wires as they
are, ``flow/held_route.tcl`` routes the ten nets alone on Metal2 and Metal3
(no signal wire of the layout is on Metal1) and fails on any router or
antenna violation, and ``scripts/splice_def.py`` writes their wires into the
patched DEF and fails unless all 61,327 other nets are byte-identical and the
components unchanged. The router reported 0 violations and 0 antenna
violations.

.. list-table:: Wire of the changed nets, in um
   :header-rows: 1
   :widths: 30 35 35

   * - Net
     - ``gbb_fix``
     - ``gbb_metal``
   * - ``_002217_``
     - 468 (Metal4 214, Metal5 192)
     - 605 (Metal2 373, Metal3 231)
   * - ``_002925_``, ``_002926_``, ``_002939_``
     - 6, 4, 9
     - 126, 117, 156
   * - new: NOR output, two D nets
     - none
     - 205, 119, 142
   * - three tie nets
     - 62, 55, 43
     - 56, 40, 39

Fill is redrawn only in windows 2 um around each old and new wire shape of the
changed nets, on its own layer (a via on its bottom and top metal), by
``flow/metal_fill.tcl``: 480 of ``gbb_fix``'s 604,422 fill shapes were
cleared and 388 drawn, which keep their spacing to the fill that stays.

Layers that changed
-------------------

``scripts/gds_xor.py`` compares the two GDS files layer by layer (KLayout,
deep mode, 238 s at 4 threads) and fails if any layer below Metal1 differs.
Every front-end layer, Activ fill included, is identical, and so are TopVia1,
TopMetal1 and its fill. The check failed as it should on a copy with one
standard cell moved by 0.48 um (Activ, GatPoly, Cont and pSD differ) and on a
label added on a front-end layer, and passed a copy with one extra Metal2
rectangle, naming Metal2.

.. list-table:: Layers that differ from gbb_fix
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer
     - Shapes, gbb_fix
     - Shapes, gbb_metal
     - XOR polygons (um2)
   * - Metal1 fill (8/22)
     - 175,291
     - 175,288
     - 17 (5.5)
   * - Via1 (19/0)
     - 2,507,363
     - 2,507,366
     - 11 (0.4)
   * - Metal2 (10/0), fill (10/22)
     - 3,773,949, 106,644
     - 3,774,040, 106,597
     - 534 (121.9), 425 (922.6)
   * - Via2 (29/0)
     - 1,328,949
     - 1,328,984
     - 97 (3.5)
   * - Metal3 (30/0), fill (30/22)
     - 1,617,204, 81,874
     - 1,617,269, 81,934
     - 244 (216.6), 447 (764.8)
   * - Via3 (49/0)
     - 709,544
     - 709,542
     - 2 (0.07)
   * - Metal4 (50/0), fill (50/22)
     - 206,269, 102,307
     - 206,253, 102,295
     - 16 (43.1), 63 (250.5)
   * - Via4 (66/0)
     - 245,683
     - 245,677
     - 6 (0.2)
   * - Metal5 (67/0), fill (67/22)
     - 67,293, 116,834
     - 67,283, 116,864
     - 10 (38.6), 42 (41.6)

Nine masks change: Metal1 (fill alone), Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5. Via3 to Metal5 change only because ``_002217_`` is
routed again whole on Metal2 and Metal3.

Timing
------

The own check of timing with fill (``make own-checks-metal``) times both
layouts with sign-off's extraction and the kit's cell views, with and without
the router's fill load. The worst paths lie elsewhere, so WNS and TNS are
those of ``gbb_fix`` but for a few ps in ``shift``:

.. list-table:: WNS and TNS without fill, in ns (TNS 0 in every row)
   :header-rows: 1
   :widths: 14 14 14 20 20 18

   * - Mode
     - Corner
     - Check
     - ``gbb_fix``
     - ``gbb_metal``
     - with fill
   * - func
     - slow
     - setup
     - +0.197
     - +0.197
     - +0.122
   * - func
     - fast
     - hold
     - +0.010
     - +0.010
     - +0.016
   * - func
     - slow
     - hold
     - +0.255
     - +0.255
     - +0.243
   * - func
     - fast
     - setup
     - +2.606
     - +2.606
     - +2.588
   * - shift
     - slow
     - setup
     - +0.389
     - +0.394
     - +0.247
   * - shift
     - fast
     - hold
     - +0.010
     - +0.010
     - +0.016
   * - shift
     - slow
     - hold
     - +0.256
     - +0.256
     - +0.243
   * - shift
     - fast
     - setup
     - +4.972
     - +4.965
     - +4.916

The changed endpoints lose about 1 ns of setup to the longer wires and the two
gates, and gain hold:

.. list-table:: Read data bits 8 and 9 at D, func, in ns
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``gbb_fix``
     - ``gbb_metal``
   * - setup, slow, without fill (bit 8, bit 9)
     - +1.882, +1.495
     - +0.573, +0.489
   * - setup, slow, with fill
     - +1.762, +1.382
     - +0.408, +0.321
   * - hold, fast, without fill
     - +0.286, +0.288
     - +0.458, +0.494

Sign-off's own parasitics of the routed change (``parasitics,slack,electrical``)
read setup +0.220 ns and hold +0.033 ns, as in ``gbb_fix``, with no slack or
electrical miss, so no second choice of spares or buffer was needed.

Proofs
------

The final netlist against the patched RTL (``make eco-metal``,
``build/metal/equiv_rtl.txt``) passes with every register compared. Sign-off's
``equiv`` (against the patched RTL's synthesis) and ``rtl`` pass in run
metal-1.

Sign-off
--------

``signoff/gbb_metal.toml`` has the locked limits, ``period_ns`` at most 7.41,
33 cycles a sample (``design_metal.json``), the patched RTL's synthesis as
``files.synth``, and ``[frozen]`` with ``gbb_fix``'s unfilled routed DEF as
start, keeping ports, pins, pin order, outline, clock tree and base layers,
with no exception.

Run metal-1 was ``signoff run signoff/gbb_metal.toml --record`` on the filled
layout (about 36 min at ``-j 8``), which wrote the revision's rows of
``runs/signoff.csv``::

   SIGNOFF PASS gbb_metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - ``gbb_metal``, run metal-1
   * - frozen
     - 6 of 6, base layers with 0 changes, no ``except``; 0 cells added,
       removed, resized or moved; sign-off counts 11 nets rerouted, where
       the routed DEFs differ in the 10 changed nets alone
   * - bench, gate-level simulation
     - 15 of 15 and 22 of 22 runs, ``bench_ms_cycles`` 1033
   * - coverage, mutants
     - 99.592% of lines, 98.904% of branches; 30 of 30, 18 of 20
   * - equiv, rtl
     - against the patched RTL's synthesis (48,088 cells) and the patched RTL
   * - setup, hold (sign-off)
     - +0.220 ns, +0.033 ns
   * - DRC, LVS, routing, antenna
     - clean
   * - IR drop, power
     - 0.058% (VDD), 32.25 mW

The own checks (``make own-checks-metal``) pass: scan shift of all eight
chains with ``gbb_fix``'s lengths and no mismatch, the reset simulation with
the revision's own sources and bench (the frozen bench's resets run fails on
this netlist with ``ID reads 6bb00204``, as it must), the targets, timing with
fill (above) and the kit's density deck (Metal2 38.50%, every layer within its
rules), and the GDS comparison.

Open
----

- ``_002217_`` is routed again whole, so Metal4, Via4, Metal5 and Via3 change
  where only a branch to the NOR was needed. The router cannot add a branch to
  a held net.
- In the scratch layout the held clock nets keep their wires but not their
  wider spacing rule, so a new wire may pass a clock wire at the minimum
  spacing (seen at 215 nm against the rule's 440 nm on a test net).
- The candidate search rests on random vectors; only the proof decides.
