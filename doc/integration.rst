Integration
===========

``gbb`` is delivered as one hard block with its layout, abstract, timing and
netlist views, in eight revisions: three of the same RTL, ``gbb_fix``, which
adds a timeout on the wait for a gap record, ``gbb_metal``, its stepping with
its own ID, the smaller derivative ``gbb_compact``, the low-power stepping
``gbb_lp`` and a further stepping, ``gbb_capture_fix``, which has
``gbb_metal``'s function with its own ID. The block needs two clocks, two
resets, a supply on TopMetal1 and the neighbours described below. Its ports and
registers are specified in *Interface*.

Revisions
---------

The base revision runs the core at 32 cycles per sample. The ECO revision runs
it at 33 cycles per sample and a faster clock, which replays a window sooner.
Both have the same RTL, ports and registers. The ECO revision is the base
layout after timing ECO rounds that may only resize, buffer and move cells, so
its outline, pins, macros and clock tree are those of the base. In releases
1.0 and 1.0.1 the routed base already met 7.41 ns at sign-off, the rounds
changed no cell, and both revisions share one database, netlist and GDS, filled
alike since release 1.2 (run
records *ECO rounds of the faster revision* and *Release 1.0.1*). The speed
grade is the same base after ECO rounds of its own at 6.98 ns, which resized 34
cells, so its netlist, database and GDS differ from the others' in those cells
alone (run record *ECO rounds of the speed grade*). Since release 1.2 every
revision is filled, the speed grade's fill kept clear of its nets near setup,
so its fill differs from the others' too. Since release 1.2.1, whose
testbench reads its checks 1 ps after each falling clock edge (*Reset race of
the testbench*), all three are signed off.

``gbb_fix`` is the ECO revision with the gap wait timeout of *Interface*
added to the register block: 19 new registers. It is a new layout of its
patched RTL at 7.41 ns on the base's floorplan, so its die, core, macros, power
grid and pins (shapes, edges and order) are the base's, while its cells, clock
tree, routing, fill and scan chains are its own (*Specification*, Gap wait
timeout revision ``gbb_fix``). Its netlist, database, GDS, parasitics and
timing views must not be mixed with the ECO revision's. Its registers read as in
the ECO revision except GAP_TIMEOUT, ERRORS bit 6 and IRQ_ENABLE bit 14, which
read 0 in the other revisions. After every core reset firmware writes
SAMPLE_CYCLES (33), and GAP_TIMEOUT and IRQ_ENABLE bit 14 where it uses the
timeout. It holds spare cells (*Specification*, Spare cells), whose inputs are
tied low and whose outputs float; the spare flops are on no clock net and no
scan chain.

``gbb_metal`` is ``gbb_fix`` with ID's stepping field reading 0x02 (ID
0x6BB0_0204 at four lanes), so firmware tells the two apart by reading ID.
``gbb_capture_fix`` is the same function with stepping 0x03 (ID 0x6BB0_0304).
Each is a new layout of its patched RTL with ``gbb_fix``'s settings, floorplan
and pins, so both drop into ``gbb_fix``'s place with the same die, pins,
macros, power grid and scan ports. Their cells, clock trees, routing, fill and
scan chains are their own, and so are their netlists, databases, GDS,
parasitics and timing views. ``make handoff`` writes them into
``build/handoff/gbb_metal/`` and ``build/handoff/gbb_capture_fix/`` with the
same file names as the other revisions. Their firmware sequence is
``gbb_fix``'s.

A metal-only change of one of these steppings can use its spare cells. The
scripts that made ``gbb_metal`` and ``gbb_capture_fix`` that way on
``gbb_fix``'s routed database in releases 1.5 to 1.7 (``eco/make/``, last run
at commit 74da299) show the path: synthesis of the patched copies, a search
for the changed registers and a difference of existing nets, spare gates near
them, routing of the changed nets alone with every other wire held, fill
redrawn around the changed wires, the proof against the patched RTL and the
layer comparison (run records *Metal-only revision* and *Metal-only erratum
fix*).

``gbb_compact`` is a derivative with the ECO revision's function, ports,
registers, ID and clock (135.04 MHz, 33 cycles a sample), but its own layout:
two 1P 1024x64 snapshot macros in place of eight 256x64, a smaller outline
(2,169.12 × 1,455.30 um, 3,156,720 um², against 2,297.28 × 1,542.24 um) and
so other pin positions on the same edges, its own power grid points and its own
scan chains. Firmware cannot tell it from the ECO revision and needs no
change. Replayed samples reach the lanes one cycle later inside the block,
which no port shows (*Interface*, Derivative ``gbb_compact``). Its views are
its own and must not be mixed with any other revision's. They differ as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Difference from the ECO revision's
   * - GDS, DEF, LEF
     - outline 2,169.12 × 1,455.30 um; seven macros (``snap_ram0`` and
       ``snap_ram1``, RM_IHPSG13_1P_1024x64_c2_bm_bist, in place of eight
       RM_IHPSG13_1P_256x64_c2_bm_bist; the two state and three dump macros
       as before); pins on the same edges at other positions; TopMetal1
       supply stripes at the same pitch over the smaller outline
   * - netlist
     - the derivative's capture unit and macro wrappers, its own scan chains
       (eight, as in the base)
   * - Liberty, SPEF
     - its own timing and parasitics at each corner; the port budgets are the
       ECO revision's fractions of 7.41 ns
   * - SDC
     - the ECO revision's clocks, port delays and crossing bounds, and a
       multicycle exception (setup 2, hold 1) from the two snapshot macros to
       the 128 read-register bits inside the block, with its reason as a
       comment. The ports do not see this two-cycle read, so a chip-level
       timing run needs nothing for it beyond reading the file.

``gbb_compact`` is signed off since release 1.5.

``gbb_lp`` is the low-power stepping: ``gbb_metal``'s function and registers,
with ID reading 0x6BB0_1004, on new base layers (*Specification*, Low-power
stepping ``gbb_lp``). It drops into the place of ``gbb_fix`` and ``gbb_metal``
unchanged: the same die and core, the same pin shapes, edges and order (its
hand-off LEF is compared with ``gbb_fix``'s by ``scripts/compare_lef.py``), the
same macros in the same places and orientations, the same power grid and
supply pins and the same eight scan ports. Its cells, clock tree, routing,
fill and scan chains are its own, so every view differs from ``gbb_fix``'s and
must not be mixed with it. Firmware needs no change beyond telling it apart by
ID.

The chip must time ``gbb_lp`` again with its own Liberty and SDC. Its clock
tree passes 31 more clock gates, which sit beside their registers, and the
tree builder balances the ungated branches against them, so the insertion
delay of ``core_clk`` is about 0.8 ns longer than in ``gbb_fix`` at the slow
corner, while that of ``reg_clk`` is slightly shorter. The port budgets hold the
boundary as in every revision. Measured by ``make insertion-lp`` and ``make
insertion-fix`` on sign-off's extraction of each layout, nominal late
arrivals from the clock port (run record *RTL repair*, on the layouts of
record; the method is in run record *Clock insertion delay*):

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 28 10 10

   * - Corner
     - Clock
     - ``gbb_fix`` registers min / mean / max
     - ``gbb_lp`` registers min / mean / max
     - Port skew ``gbb_fix``
     - Port skew ``gbb_lp``
   * - slow
     - ``core_clk``
     - 2.699 / 2.777 / 2.833 ns
     - 3.535 / 3.606 / 3.736 ns
     - 100 ps
     - 49 ps
   * - slow
     - ``port_clk``
     - 1.340 / 1.351 / 1.364 ns
     - 1.311 / 1.330 / 1.344 ns
     - 23 ps
     - 33 ps
   * - fast
     - ``core_clk``
     - 1.150 / 1.191 / 1.220 ns
     - 1.518 / 1.560 / 1.601 ns
     - 43 ps
     - 37 ps
   * - fast
     - ``port_clk``
     - 0.591 / 0.596 / 0.600 ns
     - 0.574 / 0.586 / 0.595 ns
     - 9 ps
     - 21 ps

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 22 28

   * - Revision
     - ``core_clk``
     - Cycles per sample
     - SAMPLE_CYCLES
     - Views
   * - base
     - 130.94 MHz (7.637 ns)
     - 32
     - 32, the reset value
     - ``build/handoff/gbb/``
   * - ECO
     - 135.04 MHz (7.41 ns)
     - 33
     - 33, written by firmware
     - ``build/handoff/gbb_eco/``
   * - speed grade
     - 143.27 MHz (6.98 ns)
     - 35
     - 35, written by firmware
     - ``build/handoff/gbb_fast/``
   * - gap timeout
     - 135.04 MHz (7.41 ns)
     - 33
     - 33, written by firmware
     - ``build/handoff/gbb_fix/``
   * - metal stepping
     - 135.04 MHz (7.41 ns)
     - 33
     - 33, written by firmware
     - ``build/handoff/gbb_metal/``
   * - derivative
     - 135.04 MHz (7.41 ns)
     - 33
     - 33, written by firmware
     - ``build/handoff/gbb_compact/``
   * - low-power stepping
     - 135.04 MHz (7.41 ns)
     - 33
     - 33, written by firmware
     - ``build/handoff/gbb_lp/``
   * - capture erratum fix
     - 135.04 MHz (7.41 ns)
     - 33
     - 33, written by firmware
     - ``build/handoff/gbb_capture_fix/``

SAMPLE_CYCLES sets the epoch timer, so ``epoch`` pulses every 4,092 sample
periods of the revision. Its reset value is 32, so on the ECO revision
firmware must write 33, and on the speed grade 35, after every core reset. The
speed grade bounds every crossing to 6.98 ns in place of 7.41 ns
(*Specification*, Clocks and resets); its hand-off SDC carries that bound. The timing views of one
revision must not be mixed with those of the other, because they are written
at different periods, and in a later release the netlists may differ in sized
and added cells.

Clocks
------

``clk`` carries ``core_clk`` at the revision's frequency. ``reg_clk`` carries
``port_clk`` at 50 MHz. The two are asynchronous, and the block makes no
assumption on their phase or ratio beyond these frequencies. The front end and
the NTN scheduler must be clocked by the same clock as ``clk``, since their
ports have no synchronizers, and the register master by the clock of
``reg_clk``. In scan shift both pins carry the 25 MHz shift clock.

The port budgets in *Interface* are fractions of the period, so every revision
keeps them. They are the share of the period left to the chip, counted from the
mean clock arrival at the block's registers. The hand-off SDC expresses this
as a port delay with a reference pin, the clock pin of a register whose arrival
lies near that mean at the slow and the fast corner.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Layer
   * - West
     - ``fe_i``, ``fe_q``, ``fe_valid``, ``fe_window``, in the free rows below
       the snapshot macros
     - Metal3
   * - North
     - ``gap_data``, ``gap_valid``, ``gap_ready``, west of the state macros
     - Metal2
   * - East
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``irq``, ``epoch``, between
       the dump and the state macros
     - Metal3
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, within the centre band
     - Metal2

The exact pin positions are those of the block's LEF, which are the same in
every revision. Signals inside the block use Metal1 to Metal5. Over the block
the chip may route on TopMetal2 only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its vertical
TopMetal1 stripes, which run the full core height with one stripe of each net
every 90 um. TopMetal2 belongs to the chip. The chip is assumed to cross the
block with horizontal TopMetal2 straps, with a strap of each net every 100 um
and via arrays to every TopMetal1 stripe of the same net that it crosses. The
block's IR-drop analysis places its sources at those crossings
(``signoff/gbb_power.toml``). The layout of the chip may refine the pitch, and
the analysis is then repeated with it.

The specification's limit of 3% static IR drop per rail covers the path from the
chip's supply to the block's cells, so it is shared between block and chip,
whose drops add. The block takes at most 1.5% per rail, from the TopMetal2
crossings to its cells, and the chip keeps at most 1.5% from its pads to those
crossings. The split is even because neither figure is known before the chip's
grid exists. Sign-off holds every revision to the block's share: the limits of
``gbb``, ``gbb_compact`` and ``gbb_lp``, which the other revisions include, set
1.5% per rail. At the assumed crossings the worst static drop of any revision
is 0.098% of 1.2 V on VDD (1.18 mV, ``gbb_compact``, run compact-5) and
0.066% on VSS (0.80 mV, ``gbb_capture_fix``, run capfix-5); the base's is
0.088% on VDD and 0.052% on VSS (run base-4). Every revision's figures are in
the README's targets table and in *RTL repair*, Sign-off.

Antennas
--------

The router repairs antennas with diodes after global routing, and sign-off's
antenna check passes on run base-2. The abstract gives the antenna gate and
metal areas of every pin, so that the chip's router can check the nets that it
joins to them.

Sign-off's check reads the router's wires only. A stricter reading of the
kit's antenna deck, in which a diode counts for a net only where it is joined
at the layer being judged (``make antenna-strict``), found no marker in the
GDS of run base-2, which both revisions share. Nets that the chip's router
adds to the block's pins are the chip's to check.

Metal fill
----------

Every revision is handed over filled on its own layers: Activ, Metal1 to
Metal5 and TopMetal1, inside the block's outline, by the rules of
*Specification*, metal fill. Metal fill is in the database, the DEF and the GDS
(data type 22 of each layer); Activ fill is in the GDS alone. TopMetal2 carries
no fill and belongs to the chip.

The kit's density deck, run on each revision's filled GDS as an own check,
passes every filled layer over the block and in every 800 x 800 um window, so
the chip adds no fill over the block, except on TopMetal2, and its fill must
keep out of the block's outline on every other layer. The figures below are
the deck's global densities and the lowest window from ``make
density-windows``, both on the project's build of the run records *RTL
repair* and *Metal2 fill and the dump channel*. The four layouts on
``gbb_fix``'s outline keep the kit's 0.42 um on Metal2 fill (*Specification*,
metal fill).

.. list-table:: Density over the block, and in brackets the lowest 800 um window
   :header-rows: 1
   :widths: 11 11 10 10 10 10 10 10 10 10

   * - Layer
     - Global rule
     - ``gbb``
     - ``gbb_eco``
     - ``gbb_fast``
     - ``gbb_fix``
     - ``gbb_metal``
     - ``gbb_compact``
     - ``gbb_lp``
     - ``gbb_capture_fix``
   * - Activ
     - 35 to 55%
     - 35.79% (34.9%)
     - 35.79% (34.9%)
     - 35.79% (34.9%)
     - 35.90% (34.9%)
     - 35.82% (34.9%)
     - 35.40% (33.7%)
     - 35.90% (34.8%)
     - 35.83% (34.8%)
   * - GatPoly
     - at least 15%
     - 22.43%
     - 22.43%
     - 22.43%
     - 22.29%
     - 22.32%
     - 22.76%
     - 22.34%
     - 22.30%
   * - Metal1
     - 35 to 60%
     - 36.64% (34.4%)
     - 36.64% (34.4%)
     - 36.59% (34.3%)
     - 36.71% (34.4%)
     - 36.66% (34.6%)
     - 36.05% (35.3%)
     - 36.75% (34.8%)
     - 36.68% (34.5%)
   * - Metal2
     - 35 to 60%
     - 38.57% (27.1%)
     - 38.55% (27.1%)
     - 38.24% (26.9%)
     - 42.61% (31.4%)
     - 42.32% (32.5%)
     - 38.53% (26.7%)
     - 42.59% (31.8%)
     - 42.66% (31.9%)
   * - Metal3
     - 35 to 60%
     - 39.18% (27.3%)
     - 39.14% (27.2%)
     - 38.91% (26.9%)
     - 38.77% (26.1%)
     - 38.52% (26.2%)
     - 38.74% (27.1%)
     - 39.05% (26.1%)
     - 38.79% (25.9%)
   * - Metal4
     - 35 to 60%
     - 46.81% (33.7%)
     - 46.66% (33.6%)
     - 45.70% (32.2%)
     - 46.72% (32.2%)
     - 46.33% (30.6%)
     - 46.59% (31.3%)
     - 46.46% (31.1%)
     - 46.51% (32.4%)
   * - Metal5
     - 35 to 60%
     - 46.73% (35.0%)
     - 46.70% (34.9%)
     - 46.40% (34.4%)
     - 46.18% (34.2%)
     - 45.79% (34.8%)
     - 44.73% (36.3%)
     - 46.03% (33.5%)
     - 46.04% (34.0%)
   * - TopMetal1
     - 25 to 70%
     - 47.46%
     - 47.09%
     - 45.24%
     - 46.83%
     - 46.55%
     - 47.37%
     - 46.67%
     - 46.46%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%

Over the block's 3.543 mm2 the chip's fill must bring TopMetal2 to its own
minimum (0.886 mm2 for 25% over the block alone), by its own rules (SG13G2
Layout Rules, section 5.26), or count the block's area against the rest of the
chip. Sign-off's extraction does not count fill, so the SPEF and Liberty
views carry the fill's load as the router extracts it, added to each net's
ground capacitance (*Specification*, metal fill). A chip whose extraction
counts fill should extract the block's filled DEF itself.

Neighbours
----------

Front end
~~~~~~~~~

* ``fe_valid`` is high for one cycle in every sample period while the front end
  serves GNSS, that is every 32 cycles in the base revision and every 33 in the
  ECO revision. It must not miss a period inside a window, because the block
  counts time in samples.
* ``fe_window`` is only read with ``fe_valid``. It is 1 for the samples of a
  window. At least one sample with ``fe_window`` at 0 must follow every window
  before the next one starts, because that sample ends the window.
* During NTN slots ``fe_valid`` may stop. The length of a gap then comes only
  from its gap record.
* The block accepts ``fe_valid`` in consecutive cycles, so a testbench may fill
  a snapshot faster than real time.

NTN scheduler
~~~~~~~~~~~~~

* The scheduler sends one record for each window, in window order, after the
  window has ended. A window's record gives the number of sample periods
  strictly between its last sample and the first sample of the next window,
  whatever ``fe_valid`` did in them.
* The sequence number of a window is the scheduler's, incremented by one for
  each window, modulo 256. Firmware learns the number of the next window from
  the scheduler and writes it into ARM, so both count the same windows.
* A record is transferred in a cycle with ``gap_valid`` and ``gap_ready`` high.
  The scheduler keeps ``gap_valid`` and ``gap_data`` stable until then.
  ``gap_ready`` can stay low for a whole replay, so the scheduler must be able
  to hold a record that long or queue the ones behind it.

Register master
~~~~~~~~~~~~~~~

The master follows the register port protocol of *Interface*. While it waits
for the hold it must keep freeing dump records, because a group in progress
cannot end while the dump ring is full.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the port domain. Both are
active low and may be asserted asynchronously, independently and in any order.
Each asserts its own domain at once and is released there through two flops of
that domain's clock. Its copy in the other domain, which clears that side of
the register handshake, is asserted and released through two flops of the
other clock, so it follows the reset by up to two cycles of that clock (40 ns
on the 20 ns ``reg_clk``). Each reset must stay low for at least 80 ns with
both clocks running, and may be released at any time.
After a core reset, firmware writes SAMPLE_CYCLES on the ECO revision, writes
the channel states and CHANNELS under a hold, and arms capture. After a port
reset alone, the master repeats any transfer that was not acknowledged. In scan
test both reset pins must be held high during shift, because ``test_mode``
connects them straight to the flops.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chains
     - Clock
     - Length
     - Ports
   * - 0 to 6
     - ``clk``
     - 924 or 925 in the base, ``gbb_eco`` and ``gbb_fast``; 927 in
       ``gbb_fix``, ``gbb_metal`` and ``gbb_capture_fix``; 927 or 928 in
       ``gbb_lp``; 939 or 940 in ``gbb_compact``
     - ``scan_in[6:0]`` to ``scan_out[6:0]``
   * - 7
     - ``reg_clk``
     - 101
     - ``scan_in[7]`` to ``scan_out[7]``

In shift, ``scan_en`` and ``test_mode`` are 1 and both clock pins carry the
25 MHz shift clock. In capture ``scan_en`` is 0 and ``test_mode`` stays 1. In
function both are tied to 0. The chip's test controller drives ``scan_in`` with
40% of the 40 ns period and reads ``scan_out`` with 40% of it. The lengths are
those of the stitched netlists of the layouts of record (run record *RTL
repair*), which the scan step of the layout flow reports in each layout's
``scan_chains.tsv``. The timing ECO rounds add no flop, so the base, the ECO
revision and the speed grade have the same chains. Every other revision
stitches its own, and the test program must shift the longest chain of the
revision, at most 940 flops. ``scan_en`` also enables every clock gate, so it must reach the block
as a static level in each mode.

Hand-off views
--------------

``make handoff`` writes each revision's views into its own folder, with the
same file names in each. The base revision comes from the closed layout
(``LAYOUT_DIR``, by default ``build/pnr``) and the ECO revisions from their
last ECO round, each from its filled layout. The parasitics are sign-off's own
extraction of the filled DEF at each corner, which does not count fill, with
each net's ground capacitance raised by the fill's load as the router extracts
it (*Metal fill*); the Liberty views are written from them.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - View
     - Files
     - Contents
   * - GDS
     - ``gbb.gds``
     - layout, SRAM and cell layouts merged in
   * - LEF
     - ``gbb.lef``
     - abstract with pins, obstructions on Metal1 to Metal5 and the TopMetal1
       supply pins
   * - Liberty
     - ``gbb_slow_1p08V_125C.lib``, ``gbb_typ_1p20V_25C.lib``,
       ``gbb_fast_1p32V_m40C.lib``
     - timing model of the routed block at each corner, functional mode at the
       revision's period
   * - Netlist
     - ``gbb.v``
     - final Verilog netlist with scan chains and clock tree
   * - SPEF
     - ``gbb_slow_1p08V_125C.spef``, ``gbb_typ_1p20V_25C.spef``,
       ``gbb_fast_1p32V_m40C.spef``
     - extracted parasitics at each corner
   * - SDC
     - ``gbb_func_slow_1p08V_125C.sdc``, ``gbb_func_typ_1p20V_25C.sdc``,
       ``gbb_func_fast_1p32V_m40C.sdc`` and the same three of ``gbb_shift``
     - constraints of each mode at each corner with every value resolved
   * - Layout database
     - ``gbb.odb``, ``gbb.def``
     - the filled, routed database of the router, and the same layout as DEF
   * - Checksums
     - ``SHA256SUMS``
     - SHA-256 of every other file in the folder, written last and checked
       once written

Each Liberty view is written in a session of its own corner, because a view
written with several corners loaded takes the slow delays. It leaves out the
input drivers that the constraints otherwise assume, since the chip counts its
own driver at the block's pins. It also leaves out the exceptions that end at
ports, so arcs to ``scan_out`` are timed as ordinary paths and the model is
tighter than the block there. ``make handoff`` checks that the three views
are ordered by corner (``scripts/check_liberty_corners.py``): every delay arc
must appear in all three, with its largest delay fast < slow and fast <=
typical <= slow. A fast view written with the slow corner loaded fails it, as
does a view that can't be read. On the views of release 1.1.1 each revision's
184 delay tables passed, the fast delays at 0.387 to 0.469 of the slow ones.

``SHA256SUMS`` lets the chip check a delivery with ``sha256sum --check
SHA256SUMS`` in the folder. The filled DEF, netlist and GDS of each revision,
and the base's unfilled routed DEF, as built by the release run, are also
recorded in ``runs/views.sha256``, and
``make check-checksums`` compares a rebuild with that record. The GDS carries
no time stamps, so a rebuild of the same layout gives the same bytes. Two
builds of release 1.1.1 (run release-1.1.1 and the build of the same commit
before it) gave the same bytes in every hand-off file but the SPEF files,
whose ``*DATE`` line holds the time the extraction wrote them; with that line
left out, they too were equal.

The SDC files stand alone. They were written by a static timer after it read
the mode's constraints at the revision's period on the routed netlist with one
corner's libraries and SPEF, so they hold numbers, ports and pins only, with no
script or environment behind them, and their driving cells name no library.
Each corner has its own file because the port delays refer to the register
nearest the mean clock arrival at that corner, and that register differs
between corners. A chip's multi-corner setup pairs them by the corner in the
name:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Corner
     - SDC (mode ``func``, mode ``shift``)
     - Liberty and SPEF
   * - slow, 1.08 V, 125 C
     - ``gbb_func_slow_1p08V_125C.sdc``, ``gbb_shift_slow_1p08V_125C.sdc``
     - ``gbb_slow_1p08V_125C.lib``, ``gbb_slow_1p08V_125C.spef``
   * - typical, 1.20 V, 25 C
     - ``gbb_func_typ_1p20V_25C.sdc``, ``gbb_shift_typ_1p20V_25C.sdc``
     - ``gbb_typ_1p20V_25C.lib``, ``gbb_typ_1p20V_25C.spef``
   * - fast, 1.32 V, -40 C
     - ``gbb_func_fast_1p32V_m40C.sdc``, ``gbb_shift_fast_1p32V_m40C.sdc``
     - ``gbb_fast_1p32V_m40C.lib``, ``gbb_fast_1p32V_m40C.spef``

``make handoff`` reads each file back at its own corner in a clean timer
session, with the netlist, the libraries and the SPEF alone, and compares it
with the project's own constraints at that corner. The file must load without
a message, and both must time the same endpoints and leave the same objects
unconstrained. Every endpoint's slack must agree within 0.01 ps where its worst
path neither starts nor ends at a port, and within 5 ps where it does. Release
1.2 wrote one file a mode with both corners loaded, which fixed one reference
register for both and missed the 5 ps bar at the slow corner by up to 2.8 ps;
files written by the router's timer one corner at a time still took another
register at the fast corner (5.17 ps). The files of release 1.2.1 are written
by the same timer as sign-off's, one corner a session, and agreed to 0.00 ps
on every endpoint, at each corner and for all three revisions (*Release
1.2.1*), for all four in release 1.3 (*Release 1.3*), for all five in
release 1.4 (*Release 1.4*), and for all six in release 1.5 (*Release 1.5*).

The Liberty views and the read-back use the kit's standard-cell views, as the
layout flow does, while sign-off times with the platform's copy of an earlier
release of them. On the layout of run base-2 at 7.41 ns the kit's views give
23 ps less setup slack at the slow corner and 24 ps less hold slack at the fast
corner than sign-off does (+0.258 against +0.280 ns, and +0.004 against
+0.028 ns), so the views are the more pessimistic.

The written SDC keeps the project's exceptions. It drops their comments but
for the reason of a multicycle path, which is written above the first of them.
The reasons are these.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Exception
     - Reason
   * - both
     - ``set_max_delay 7.41 -ignore_clock_latency`` with ``set_false_path
       -hold`` between ``core_clk`` and ``port_clk``, both ways
     - the clocks are asynchronous, and every path between them ends at a
       two-flop synchronizer or carries data that the handshake holds still,
       so it is bounded to one core period of the ECO revision
   * - both
     - the same bound and hold cut from ``rst_n`` and ``reg_rst_n``
     - each reset asserts its own domain asynchronously and is released
       through a reset synchronizer there, and its copy in the other domain
       enters through a two-flop synchronizer of that clock
   * - ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - scan is off and the reset synchronizers are in use
   * - ``func``
     - ``set_max_delay 7.41`` from ``scan_in``, ``set_false_path`` to
       ``scan_out``
     - scan data moves only in shift, which ``shift`` times
   * - ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - every scan mux selects its chain input and the reset synchronizers are
       bypassed
   * - ``shift``
     - ``set_false_path`` from the functional inputs and to the functional
       outputs
     - every flop loads its chain neighbour in shift, so nothing that enters
       or leaves by a functional port is captured
   * - ``func``, ``gbb_compact`` only
     - ``set_multicycle_path 2 -setup`` and ``1 -hold`` from ``snap_ram0`` and
       ``snap_ram1`` to the 128 ``u_capture.read_reg`` bits
     - a read register loads at the end of the second cycle after its
       macro's read, and the macro is not accessed in between, which the
       capture unit's assertions check in every simulation

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file; the derivative's top, capture
       unit and macro wrapper in ``rtl/compact/``, with the simulation view of
       its snapshot macro in ``rtl/compact/sim/``
   * - ``tb/``
     - the self-checking top-level testbench and its reference model
   * - ``model/``
     - the bit-exact reference model in Python and its checks, and the Murphi
       protocol models
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``
   * - ``flow/``
     - floorplan, power grid, placement, scan, clock tree, routing, closing,
       fill (with its rules, ``fill_rules.json``) and hand-off stages; the
       derivative's floorplan, settings and placement steps in ``flow/compact/``
   * - ``eco/``
     - the ECO round scripts of the ECO revision (``round_N.tcl``) and of the
       speed grade (``fast_round_N.tcl``); for ``gbb_fix`` the patches of RTL,
       model and testbench (``fix/``), the patch stage with its spare cells
       and its round; for ``gbb_metal`` its patches (``metal/``), the
       rewiring and the loading of the spliced layout; for
       ``gbb_capture_fix`` its patches (``capture_fix/``)
   * - ``scripts/``
     - floorplan, target, ECO round and hand-off checks, the hand-off SDC
       writer, scan shift and reset simulations, GDS merge and Activ fill,
       timing with fill, power sources, antenna and density readings, and the
       cones, except list and change report of ``gbb_fix``, and the spare
       mapping, held-wire DEF and splice, and GDS layer comparison of
       ``gbb_metal``
   * - ``signoff/``
     - sign-off configurations of every revision and of the replay window,
       the locked limits and the open items
   * - ``tests/``
     - the derivative's directed testbench (``compact/``), its planted faults
       (``faults/compact/``) and the model's test vectors
   * - ``doc/``
     - *Specification*, *Interface*, *Integration*, *Design review* and
       *Protocol models*
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence
       tools, with their versions, the steps each runs and the build notes for a
       new machine
   * - ``mk/``
     - the make includes of CI, sign-off, the ECO rounds, the derivative,
       hand-off, own checks and the needs check

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``.ci/run``
     - the landing check: installs what it uses and runs ``make ci``
   * - ``make ci``
     - lock, bench, coverage and mutants; ``gbb_compact``'s bench, coverage,
       mutants and planted faults on its own RTL (``ci-compact-function``);
       model checks; the ring tests of the capture units; the erratum fix's model checks, locked bench, directed
       benches and negative run (``ci-capfix``); synthesis to placement with the floorplan and scan
       checks; equivalence; early sign-off; the same placement, checks and
       early sign-off for ``gbb_compact``, and for ``gbb_lp`` with its placed
       netlist proved against its patched RTL
   * - ``make signoff``
     - from a clean checkout, all eight revisions to filled GDS, with sign-off
       and own checks (``SIGNOFF_FLAGS=--release`` or ``--record``). The
       base, ``gbb_eco`` and ``gbb_fast`` form one chain; once the base is
       built ``gbb_fix``, then ``gbb_metal``, ``gbb_capture_fix`` and
       ``gbb_lp`` follow in a second, and the derivative's chain runs beside
       both.
   * - ``make fix``, ``make metal``, ``make capfix``, ``make signoff-fix``,
       ``make signoff-metal``, ``make signoff-capfix``
     - the steppings on the base's floorplan from their patched sources
       (``make fix-sources`` and so on) to filled GDS in ``build/fix``,
       ``build/metal`` and ``build/capture_fix``; sign-off proves the final
       netlist against the patched RTL first. ``make own-checks-fix`` (and
       ``-metal``, ``-capfix``), ``make fix-check-floorplan`` and the
       ``-model`` targets run their own checks, floorplan and scan checks and
       model checks. ``make capfix-directed``, ``capfix-directed-netlist`` and
       ``capfix-negative`` run stepping 0x03's directed benches. ``make
       fix-faults`` plants each fault of the gap wait timeout in a copy of
       ``gbb_fix``'s sources, where the run ``gap_timeout`` must fail.
   * - ``make equiv-routed``, ``make compact-equiv-routed``
     - the routed netlist of the base's and the derivative's layout, scan
       chains stitched, proven against their RTL. The steppings' proofs
       against their patched RTL are the targets ``build/fix/equiv_rtl.txt``,
       ``build/metal/equiv_rtl.txt``, ``build/capture_fix/equiv_rtl.txt`` and
       ``build/lp/equiv_rtl.txt``; the sign-off targets of the first three
       make theirs first
   * - ``make eco``, ``make eco-fast``
     - the ECO rounds of ``gbb_eco`` and ``gbb_fast`` on the base's closed
       layout. ``signoff-eco`` and ``signoff-fast`` sign them off.
   * - ``make repair-tests``, ``make repair-faults``, ``make repair-directed``
     - the repair testbench on the RTL of all eight revisions, each planted
       fault of the RTL repair on each of them, and one revision
       (``REPAIR_REVISION``) or run (``REPAIR_PLUSARGS``)
   * - ``make repair-phases``, ``make repair-phases-netlist``
     - the repair testbench's runs of rows R1 and R7 at six phases of the
       port clock against the core clock (``PHASES``), on the base's RTL and
       on a routed netlist (``PHASE_NETLIST``, by default the base's)
   * - ``make rdc-check``, ``make compact-rdc-check``, ``make rdc-planted``
     - the reset-domain crossing check of a netlist (``NETLIST``, by default
       the base's synthesized one), of the derivative's, and on planted faults
   * - ``make compact``, ``make compact-signoff``
     - the derivative ``gbb_compact`` from synthesis to filled GDS in
       ``build/compact``, then its sign-off and own checks. ``make
       compact-check-floorplan``, ``make compact-directed``, ``make
       compact-sweep`` and ``make own-checks-compact`` run its floorplan check,
       directed testbench, write-buffer sweep and own checks. ``make
       capture-tests`` runs the ring tests of both capture units.
   * - ``make lp``, ``make lp-signoff``
     - the low-power stepping ``gbb_lp`` from its patched sources (``make
       lp-sources``) to filled GDS in ``build/lp``, then its sign-off and own
       checks. ``make lp-check-floorplan``, ``make lp-gate-check``, ``make
       lp-equiv-place``, ``make lp-directed``, ``make lp-capture-tests``,
       ``make lp-model``, ``make lp-port-equivalence``, ``make
       power-breakdown-lp`` and ``make insertion-lp`` run its floorplan and
       scan checks, clock gate check, placed-netlist proof, directed bench,
       ring tests, model checks, port equivalence against ``gbb_metal``, power
       breakdown and insertion measurement.
   * - ``make mutant-proofs``, ``make mutant-proofs-planted``, ``make
       mutant-traces``
     - the formal proofs of mutants 93 and 103, the same proofs failing on
       planted inputs, and the trace that tells mutant 95 of ``gbb_lp`` from
       the design (run record *Mutant proofs*)
   * - ``make power-breakdown-metal``
     - sign-off's power check on ``gbb_metal`` over the whole workload and the
       replay window, summed by unit and kind
   * - ``make handoff``
     - views of each revision in ``build/handoff/``, read back and
       checksummed
   * - ``make checksums``, ``make check-checksums``
     - record and compare the SHA-256 of each revision's DEF, netlist and GDS
       (``runs/views.sha256``)
   * - ``make own-checks``, ``make density``, ``make antenna-strict``
     - own checks of a layout, outside sign-off
   * - ``make density-windows``
     - the lowest and highest density of each filled layer over the 800 um
       windows of every revision's GDS
   * - ``make netlist-benches``
     - every revision's extra testbenches on its routed netlist (``make
       netlist-benches-base`` to ``-lp``, and ``capfix-directed-netlist``)
   * - ``make insertion-fix``, ``make insertion``
     - clock insertion delay at the slow and fast corners and the skew at the
       port registers, of ``gbb_fix`` or of the layout that
       ``INSERTION_DEF``, ``INSERTION_NETLIST``, ``INSERTION_PARASITICS`` and
       ``INSERTION_PERIOD`` name (run record *Clock insertion delay*)
   * - ``make synth`` to ``make gds``
     - single stages into ``build/pnr``, each rerun when its inputs' content
       changes
   * - ``make model``, ``make setup``
     - the Murphi protocol models, and the packages they need
