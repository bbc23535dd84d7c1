Integration
===========

``gbb`` is delivered as one hard block with its layout, abstract, timing and
netlist views. It needs two clocks, two resets, a supply on TopMetal1 and the
neighbours described below. Its ports and registers are specified in
*Interface*.

Clocks
------

``clk`` carries ``core_clk`` at 130.94 MHz in the base revision and 135.04 MHz in
the ECO revision. ``reg_clk`` carries ``port_clk`` at 50 MHz. The two are
asynchronous, and the block makes no assumption on their phase or ratio beyond
these frequencies. The front end and the NTN scheduler must be clocked by the
same clock as ``clk``, since their ports have no synchronizers, and the
register master by the clock of ``reg_clk``. In scan shift both pins carry the
25 MHz shift clock. The port budgets in *Interface* are the share of the period
left to the chip, measured from the clock at the block's pin.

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

The exact pin positions are those of the block's LEF. Signals inside the block
use Metal1 to Metal5. Over the block the chip may route on TopMetal2 only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its vertical
TopMetal1 stripes, which run the full core height with one stripe of each net
every 90 um. TopMetal2 belongs to the chip. The chip is assumed to cross the
block with horizontal TopMetal2 straps, with a strap of each net every 100 um
and via arrays to every TopMetal1 stripe of the same net that it crosses. The
block's IR-drop analysis places its sources at those crossings. The layout of
the chip may refine the pitch, and the analysis is then repeated with it.

The specification's limit of 3% static IR drop per rail covers the path from the
chip's supply to the block's cells, so it is shared between block and chip,
whose drops add. The block takes at most 1.5% per rail, from the TopMetal2
crossings to its cells, and the chip keeps at most 1.5% from its pads to those
crossings. The split is even because neither figure is known before the chip's
grid exists.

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
Each must stay low for at least 80 ns with both clocks running, and may be
released at any time, since the block synchronizes each release.
After a core reset, firmware writes the channel states and CHANNELS under a hold
and arms capture. After a port reset alone, the master repeats any transfer that
was not acknowledged. In scan test both reset pins must be held high during
shift, because ``test_mode`` connects them straight to the flops.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Chains
     - Clock
     - Ports
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]`` to ``scan_out[6:0]``
   * - 7
     - ``reg_clk``
     - ``scan_in[7]`` to ``scan_out[7]``

In shift, ``scan_en`` and ``test_mode`` are 1 and both clock pins carry the
25 MHz shift clock. In capture ``scan_en`` is 0 and ``test_mode`` stays 1. In
function both are tied to 0. The chip's test controller drives ``scan_in`` with
40% of the 40 ns period and reads ``scan_out`` with 40% of it. The chain lengths
are those of the stitched netlist and are reported by the scan step of the
layout flow. ``scan_en`` also enables every clock gate, so it must reach the
block as a static level in each mode.

Hand-off views
--------------

``make handoff`` writes the views of the base revision to
``build/handoff/gbb/``. Each Liberty view is written in a session of its own
corner, from the routed database with sign-off's extraction at that corner and
without the input drivers that the constraints otherwise assume. The views of
the ECO revision will go to ``build/handoff/gbb_eco/`` once that revision is
built.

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
     - timing model of the routed block at each corner, functional mode
   * - Netlist
     - ``gbb.v``
     - final Verilog netlist with scan chains and clock tree
   * - SPEF
     - ``gbb_slow_1p08V_125C.spef``, ``gbb_typ_1p20V_25C.spef``,
       ``gbb_fast_1p32V_m40C.spef``
     - extracted parasitics at each corner
   * - SDC
     - ``gbb_func.sdc``, ``gbb_shift.sdc``, ``gbb_common.sdc``
     - constraints of the two modes, which share the third file
