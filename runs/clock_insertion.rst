Clock insertion delay
=====================

The chip's clock tree was balanced against the insertion delay of ``gbb_fix``.
A later stepping with another clock tree is held to the same figures, so they
are measured on ``gbb_fix``'s released layout with the project's own script,
at the slow and fast corners, together with the skew at the port registers.

Method
------

``make insertion`` runs ``scripts/clock_insertion.py`` on one routed layout,
named by ``INSERTION_DEF``, ``INSERTION_NETLIST``, ``INSERTION_PARASITICS`` (a
folder with one SPEF per corner) and ``INSERTION_PERIOD``. ``make
insertion-fix`` sets them to the last round of ``gbb_fix``. Each corner is
timed by an OpenROAD process of its own (``scripts/clock_insertion.tcl``),
because arrivals mix when several corners are loaded. Each process reads the
corner's Liberty of the cells and both SRAM macros, the platform's technology,
cell and macro LEFs, the unfilled routed DEF, sign-off's extraction of it at
that corner and ``constraints/gbb_func.sdc`` with propagated clocks.

The insertion delay of a sink is its late arrival of the active clock edge
after the on-chip variation derates are removed, so it is the nominal delay
from the ideal edge at the clock port. It includes the port driver that the
constraints assume (``sg13g2_buf_2``), whose share is given as the arrival at
the input of the first tree cell (root). Sinks are the clock pins of every
edge-triggered register and the clock pins of the 13 macros.

Port registers are the registers at the end of a timed path from a data input
(``fe_*``, ``gap_data``, ``gap_valid``, ``reg_req``, ``reg_we``, ``reg_addr``,
``reg_wdata``) or at the start of a timed path to an output (``gap_ready``,
``irq``, ``epoch``, ``reg_ack``, ``reg_rdata``). Timed paths start and end at
registers, so these reach the ports through combinational logic only. The
clock and reset ports are left out. The skew is the largest minus the
smallest insertion delay among the port registers of one clock.

The driver fails when an input file is missing, a timing process does not end
with its result, a line of the result cannot be read, a driver with loads has
no parasitics, a clocked sink has no arrival, a clock pin without a clock is
not tied off, any of the counted sets is empty, or the layout's registers and
macros differ in number from the netlist's instances of the same cells.

Run insertion-fix-1
-------------------

``make insertion-fix`` on commit 5acec07, with ``FIX_DIR`` naming the
project's build folder, took 55 s on 4 threads. Its layout is round 1 of
``gbb_fix``, whose filled DEF and netlist match ``runs/views.sha256``. The
parasitics are sign-off's own (``round_1/parasitics_run``), extracted from
this unfilled DEF, which differ between corners only in their capacitance
unit (1.12 pF slow, 0.88 pF fast). All checks passed. At both corners the
816 drivers without parasitics had no load (spare cell outputs and unused
macro read data), and the 76 clock pins without a clock were tied low (60
spare flops and the 16 BIST clocks of the macros).

=======  ========  =========  ========  ===========================  ==========  ===========================  =========  =========
Corner   Clock     Root (ns)  Register  Registers min / mean / max   Macro       Macros min / mean / max      Port       Port skew
                              sinks     (ns)                         pins        (ns)                         registers  (ps)
=======  ========  =========  ========  ===========================  ==========  ===========================  =========  =========
slow     core_clk  0.084      6,480     2.815 / 2.881 / 2.946        13          2.821 / 2.867 / 2.941        42         74
slow     port_clk  0.065      101       1.487 / 1.511 / 1.532        3           1.500 / 1.506 / 1.518        94         45
fast     core_clk  0.036      6,480     1.224 / 1.256 / 1.288        13          1.219 / 1.243 / 1.279        42         30
fast     port_clk  0.029      101       0.657 / 0.668 / 0.676        3           0.648 / 0.655 / 0.668        94         18
=======  ========  =========  ========  ===========================  ==========  ===========================  =========  =========

The port registers at either end of each spread were::

   info  slow core_clk: port registers from u_queue.record_length[19]$_DFFE_PP_ (2.829 ns) to u_regs.irq$_DFF_PP0_ (2.903 ns)
   info  slow port_clk: port registers from u_port.xfer_addr[10]$_DFFE_PP_ (1.487 ns) to u_port.reg_rdata[13]$_DFFE_PP0P_ (1.532 ns)
   info  fast core_clk: port registers from u_queue.record_length[19]$_DFFE_PP_ (1.231 ns) to u_capture.in_nibble[0]$_DFF_P_ (1.260 ns)
   info  fast port_clk: port registers from u_port.xfer_addr[10]$_DFFE_PP_ (0.657 ns) to u_port.reg_rdata[2]$_DFFE_PP0P_ (0.675 ns)

The figure of 2.94 ns for ``gbb_fix`` at the slow corner, against which the
chip's tree was balanced, agrees with the largest insertion delay of
``core_clk`` measured here (2.946 ns) within its rounding. The mean over all
registers is 0.065 ns lower. The earlier figure's method is not recorded, so
a later stepping is compared with this table, measured in the same way on
both layouts.

Checks on bad inputs
--------------------

``make insertion`` with ``gbb_fix``'s files and one of them replaced by a
bad input, on commit 5acec07, failed (make exit 2) in each case with these
lines:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Result
   * - SPEF folder without the fast corner's file
     - ``FAIL  every input present (missing: .../fast_1p32V_m40C.spef)``
   * - Slow SPEF cut off in mid-net
     - ``FAIL  slow: corner loaded and measured (exit 1, [ERROR STA-1670] .../slow_1p08V_125C.spef line 1584725, syntax error)``
   * - Slow SPEF cut off after 42,428 of 61,238 nets
     - ``FAIL  slow: 18810 loaded drivers without parasitics, 816 unloaded (first dump_ram0.u_macro_10065/L_LO)``
   * - The base's routed netlist with ``gbb_fix``'s DEF
     - ``FAIL  slow: 6641 registers in the layout, 6562 of their cells in the netlist``

Not measured
------------

- Shift mode. ``test_mode`` reaches only the reset synchronizers and shift
  turns every clock gate on, so the clock paths are those of the functional
  mode, but no run used ``constraints/gbb_shift.sdc``.
- The typical corner, and the layout with metal fill, whose extraction
  sign-off does not make.
- Arrivals with the on-chip variation derates of the constraints (5%), and
  early arrivals. The early arrival of a sink is up to 75 ps lower at the slow
  corner because the cells' Liberty gives each input a range of capacitance.
- The chip's own driver and wire at the clock ports, which replace the
  assumed ``sg13g2_buf_2``.
