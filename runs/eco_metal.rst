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
sign-off is run metal-1, but for those of the section on the branch route,
which come from run metal-2.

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
violations. Build metal-2 keeps the wires that a changed net still needs and
routes only its new pin (section on the branch route below).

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

Branch route and clock spacing
------------------------------

Run metal-1 changed nine masks because ``_002217_``, which only gained the
NOR2's input, was routed again whole on Metal2 and Metal3, so its Metal4 and
Metal5 wires and their vias went, and because fill was redrawn around every old
and new wire of the changed nets, kept or not. Its scratch layout also held the
clock nets without their spacing rule, and its new wires came within 0.215 um
of clock wires on Metal3.

Each changed net now keeps the wires that still lead to its own pins.
``scripts/held_def.py`` eats a net's old wiring back from the pins that the
change gave to other nets, one wiring element at a time and only while the
net's own pins stay joined as before. A net that still reaches every pin is
held as it is (the three tie nets). A net that reaches two pins or more but not
the new one is held too, and a scratch net (``branch_N``) routes the new pin to
a terminal on the nearest track point of the net's kept Metal2 or Metal3 wire.
The kept wire is cut back two tracks on each side of the terminal in the
scratch layout alone, so that the router can land on it. The other nets are
routed whole, as before: the three new nets, and ``_002926_`` and ``_002939_``,
whose only old load went to the new XOR2 outputs. ``scripts/splice_def.py``
writes the kept wiring and the branch's wiring under the net's own name, and
``scripts/net_connectivity.py`` then fails ``make eco-metal`` unless every
changed net joins all its pins in one connected set of shapes that overlaps no
other net's wire or pin and no cell's obstruction.

The clock tree gives ``CTS_NDR_0`` (spacing 0.56 um on Metal2 and 0.44 um on
Metal3) to its upper 51 nets alone, and none of them runs within 5 um of the
changed wires of run metal-2. Because a special net carries no non-default
rule, every clock wire on Metal2 and Metal3 within 100 um of a changed net's
pin (6,375 shapes of 219 clock nets) is held widened by what the rule adds to
the layer's own spacing, 0.35 um on Metal2 and 0.23 um on Metal3. The router
then keeps the rule's spacing to every clock wire, leaf nets included. The
widened wires overlap their held neighbours (2,226 violations between held
wires), which ``flow/held_route.tcl`` does not count, because the final layout
keeps those wires as they were. Any violation that touches a routed net, or
that involves no clock net, still fails the stage.

Fill is cleared only where a shape that the change added comes within the
fill's own spacing to other metal (0.6 um), and redrawn only where it was
cleared. The 31 shapes that the change removed leave the fill around them as it
was.

Run metal-2 is ``make eco-metal``, then ``make signoff-metal
SIGNOFF_FLAGS=--record`` and ``make own-checks-metal`` on the project's build of
commit fe8fd5a at eight threads. Its filled DEF and layer comparison equal
those of the same flow at four threads in a separate folder, byte for byte.
Sign-off ended::

    PASS  frozen       6 of 6 items passed, 279 s
    PASS  lvs          11 of 11 items passed, 845 s
    PASS  drc          3 of 3 items passed, 1818 s
    SIGNOFF PASS gbb_metal: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` reports 0 changes in ports, pins, pin order, outline, clock tree
and ``base_layers``, which has no exception. Setup is +0.220 ns
(``state_ram1`` to ``u_seq.state_read[123]``, as in ``gbb_fix``), hold
+0.033 ns, scan shift +0.461 ns, power 32.25 mW, and the rows of
``runs/signoff.csv`` change only in the last digits (setup 0.220081 to
0.220074 ns, wire length 3.52064 to 3.52075 m). The revision's views change:
its changed nets keep ``gbb_fix``'s wires where metal-1 had routed them again,
so the filled DEF, the GDS and the parasitics differ from release 1.4's, while
the netlist is the same. ``runs/views.sha256`` is renewed for them.

.. list-table:: Branches, held route of run metal-2
   :header-rows: 1
   :widths: 16 28 30 26

   * - Net
     - Terminal (um)
     - Branch wire (um)
     - Vias
   * - ``_002217_``
     - Metal3, 1841.76, 771.96
     - 239.2 (Metal2 120.8, Metal3 118.4)
     - 3 Via2, 1 Via1
   * - ``_002925_``
     - Metal3, 1638.72, 683.34
     - 121.9 (Metal2 33.3, Metal3 88.6)
     - 3 Via2, 1 Via1

``_002217_`` now has 707 um of wire (Metal2 158, Metal3 143, Metal4 214, Metal5
192), against 605 um in metal-1, because the nearest point of its kept Metal2
and Metal3 wire lies about 116 um east and 120 um north of the NOR2. Its Metal4
and Metal5 wires and their vias are those of ``gbb_fix``. The tie nets keep 25
to 30 of their 33 to 40 wiring elements.

``scripts/gds_xor.py`` against ``gbb_fix``'s GDS (223 s at 4 threads):

.. list-table:: Layers that differ from gbb_fix, XOR polygons (um2)
   :header-rows: 1
   :widths: 28 36 36

   * - Layer
     - metal-1
     - metal-2
   * - Metal1 fill (8/22)
     - 17 (5.5)
     - identical
   * - Via1 (19/0)
     - 11 (0.4)
     - 5 (0.2)
   * - Metal2 (10/0), fill (10/22)
     - 534 (121.9), 425 (922.6)
     - 167 (68.6), 85 (284.0)
   * - Via2 (29/0)
     - 97 (3.5)
     - 37 (1.3)
   * - Metal3 (30/0), fill (30/22)
     - 244 (216.6), 447 (764.8)
     - 92 (159.1), 93 (248.0)
   * - Via3 (49/0)
     - 2 (0.07)
     - identical
   * - Metal4 (50/0), fill (50/22)
     - 16 (43.1), 63 (250.5)
     - identical
   * - Via4 (66/0)
     - 6 (0.2)
     - identical
   * - Metal5 (67/0), fill (67/22)
     - 10 (38.6), 42 (41.6)
     - identical
   * - Masks that change
     - 9
     - 4 (Via1, Metal2, Via2, Metal3)

Metal1 gains three shapes (the new vias' bottom enclosures), which lie within
the cells' pins, so the Metal1 mask is unchanged. Every layer below Metal1 is
identical in both runs.

``scripts/clock_spacing.py`` (in ``make own-checks-metal``) measures, on the
filled DEF, the distance from every wire shape of a changed net that
``gbb_fix``'s routed DEF does not hold to each clock wire within 5 um, on its
own layer and on the layers next to it. It takes the spacing from the layout's
non-default rule, holds every clock wire to it on the same layer, and reports
the distances to the next layers as information, since the rule binds on one
layer. It fails, and does not skip, on a missing, truncated or unreadable DEF
(exit 2).

.. list-table:: Least distance from a changed wire to a clock wire, in um
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer
     - Rule
     - metal-1
     - metal-2
   * - Metal1, same layer
     - 0.52
     - 3.118
     - 3.118
   * - Metal2, same layer
     - 0.56
     - 0.275
     - 0.755
   * - Metal3, same layer
     - 0.44
     - 0.215
     - 0.635
   * - Metal2 to Metal1 wires
     - none
     - 0.235
     - 0.715

The metal-1 column is measured on the layout in the project's build folder,
which the flow of run metal-1 made. The check fails there with 22 findings
under the rule, the closest at 0.215 um, among them ``_002217_`` beside
``clknet_22_62__f_clk``, which carries no rule in ``gbb_fix``. Wires on layers
next to each other cross, so their in-plane distance is 0 in both layouts.

``make metal-planted`` plants a fault for each check and fails unless each
check finds it: the spliced DEF without the last segment of ``_002217_``'s
branch (``net _002217_: open, a piece of 3 shapes ... reaching
spare_35_nor2_2_0/A``), a 1 um Metal3 wire added to ``metal_and_0`` 0.300 um
above ``clknet_leaf_75__000840_`` (``Metal3 wire of metal_and_0 ... is 0.300 um
from clock net clknet_leaf_75__000840_, under the rule's 0.440 um``), and a
missing DEF for both checks (exit 2). The held route's count was seen to fail
once by hand, on a scratch layout with a Metal3 rectangle of a clock net
planted over ``branch_1``'s terminal (``held route: 2 violations``). The
planted inputs are written to ``build/metal/planted`` and are not kept.

.. list-table:: Timing of run metal-2, sign-off's parasitics (``parasitics,slack,electrical``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - metal-1
     - metal-2
   * - setup, func slow (ns)
     - +0.220
     - +0.220
   * - hold, func fast (ns)
     - +0.033
     - +0.033
   * - setup at read data bit 8, bit 9 D (ns)
     - +0.660, +0.576
     - +0.724, +0.645
   * - hold at read data bit 8, bit 9 D, fast (ns)
     - +0.466, +0.502
     - +0.463, +0.488
   * - misses counted (``misses.txt``)
     - 0
     - 0

The final netlist is proven equal to the patched RTL (``equivalence: exit 0``,
``build/metal/equiv_rtl.txt``); the cone, the spares and the difference are
those of metal-1.

``make own-checks-metal`` passes on run metal-2: the clock spacing above,
scan shift through all eight chains with no mismatch, the reset simulation on
the revision's RTL and netlist, the layout targets, timing with fill (func
slow setup +0.197 ns without fill and +0.122 ns with it, every mode and corner
met) and the kit's density deck (Metal2 38.51%, Metal3 39.20%, every layer
within its rules), besides the layer comparison.

Open
----

- The clock tree's leaf nets carry no spacing rule in ``gbb_fix``, so the held
  route and the own check hold the changed wires to the rule's spacing from
  every clock wire, which is stricter than ``gbb_fix``'s own routing.
- Clock wires are widened for the router only within 100 um of a changed pin;
  a branch routed further out is caught by the own check, not kept away by the
  router.
- Fill around the 31 removed shapes is left as it was.
- The candidate search rests on random vectors; only the proof decides.
