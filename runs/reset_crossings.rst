Reset-domain crossings
======================

Both resets may be asserted asynchronously and independently (*Integration*,
Resets). Where a reset of one domain clears a register of the other domain at
once, every register of the other domain that loads from it can see its data
change inside the setup window and load in part. A zero-delay simulation cannot
show this, so ``make rdc-check`` looks for such paths in the gate-level netlist
(``scripts/rdc_check.py``).

Rule
----

The check reads one flat netlist and the Liberty of its cells and macros, with
``test_mode`` and ``scan_en`` held at 0. A register's domain is the clock input
that its clock pin reaches through buffers, inverters, clock gates and muxes
with a held select. A reset input asserts a set or reset pin asynchronously
when it reaches the pin through logic, through a flip-flop's own reset to its
output, or through flip-flops of the other clock. One that reaches the pin only
through flip-flops of the register's own clock asserts it synchronously.

A register G of clock C is in violation for a register F in the logic before
its data input, and a reset input P, when P asserts F asynchronously, P is not
C's own reset (``rst_n`` for ``core_clk``, ``reg_rst_n`` for ``port_clk``) and
P does not assert G asynchronously too. The first flop of a synchronizer, whose
data input is the output of one register of the other clock alone, is exempt.
Clock gates count as registers of their clock, with the enable as data. The
check exits 1 on a violation and 2 on an input that it cannot read or decide:
a missing file, an unknown cell, a statement that is not flat structural
Verilog, a truncated file, or a register whose clock or reset it cannot trace.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 16 14

   * - Run
     - Netlist
     - Flip-flops (``core_clk``, ``port_clk``)
     - Violations (registers)
     - Exit
   * - rdc-1
     - base, synthesized at 74da299
     - 6,461 and 101
     - 528 (264)
     - 1
   * - rdc-2
     - base, synthesized at 5fcf93f
     - 6,470 and 101
     - 0
     - 0
   * - rdc-3
     - base, routed (``gbb_routed.v`` of a layout whose 6,571 register names
       are those of rdc-2's netlist, 174,562 instances with fill)
     - 6,470 and 101
     - 0
     - 0
   * - rdc-4
     - ``gbb_compact``, synthesized at 5fcf93f (``make compact-rdc-check``)
     - 6,578 and 101
     - 0
     - 0
   * - rdc-5
     - ``make rdc-planted``: 5fcf93f with ``u_core_reset_port`` at
       SYNC_ASSERT 0 (``tests/faults/rdc/core_reset_port_async.patch``),
       resynthesized
     - 6,470 and 101
     - 72 (36)
     - 1
   * - rdc-6
     - ``gbb_lp``, its patched copies of 5fcf93f synthesized (``make
       lp-synth``)
     - 6,493 and 101
     - 0
     - 0
   * - rdc-7
     - ``gbb_fix`` and ``gbb_capture_fix``, their patched copies of 5fcf93f
       synthesized
     - 6,489 and 101 each
     - 0
     - 0

Each domain also holds its clock gates, 39 of ``core_clk`` in ``gbb_lp`` and
eight in every other netlist. The routed netlists of the ECO revisions were
not checked. The check took 6 s on a synthesized netlist and 9 s on the routed
one. In rdc-5 the same target also fed the check a netlist cut in half, one
with an unknown cell, one with a statement that is not structural Verilog, one
with a flip-flop clocked from ``fe_valid`` and a missing Liberty file, and
each ended with exit 2 and its own message.

Cause and fix
-------------

At 74da299 each reset's copy in the other domain (``u_core_reset_port`` and
``u_port_reset_core``, ``reset_sync`` in its asynchronous form) cleared its
flops at once. ``rst_n`` thus reached ``xfer_req`` and ``ack_seen``
asynchronously, and ``reg_rst_n`` reached ``req_seen`` and ``xfer_ack``. The
report of rdc-1 lists 36 port registers and 228 core registers, two
violations each:

.. code-block:: text

   port_clk (reg_clk, own reset reg_rst_n): 101 flip-flops, 0 latches, 0 clock gates
          55  no reset
          41  asserted asynchronously by reg_rst_n
           3  asserted asynchronously by reg_rst_n and rst_n
           2  asserted asynchronously by rst_n
   ...
   u_port.reg_ack  port_clk  1 registers, 2 violations, fed by u_port.u_ack_sync.q u_port.xfer_req, reset rst_n
   u_port.reg_rdata  port_clk  32 registers, 64 violations, fed by u_port.u_ack_sync.q u_port.xfer_req, reset rst_n
   u_port.state  port_clk  3 registers, 6 violations, fed by u_port.u_ack_sync.q u_port.xfer_req, reset rst_n
   u_regs.channels  core_clk  9 registers, 18 violations, fed by u_regs.u_req_sync.q u_regs.xfer_ack, reset reg_rst_n
   u_regs.state_words  core_clk  128 registers, 256 violations, fed by u_regs.u_req_sync.q u_regs.xfer_ack, reset reg_rst_n
   u_regs.xfer_rdata  core_clk  32 registers, 64 violations, fed by u_regs.u_req_sync.q u_regs.xfer_ack, reset reg_rst_n
   RDC FAIL: 528 violations on 264 registers

The other core groups are ``access_error``, ``arm_expected``, ``arm_seq``,
``arm_write``, ``capture_stop``, ``errors``, ``flush``, ``hold_req``,
``irq_enable``, ``read_value``, ``read_write``, ``sample_cycles``,
``state_channel``, ``state_commit`` and ``state_load``, each fed by the same
two registers. At 5fcf93f both copies assert through their two flops
(SYNC_ASSERT 1), so each reset reaches the other domain's handshake only
through flip-flops of that domain's clock:

.. code-block:: text

   core_clk (clk, own reset rst_n): 6470 flip-flops, 0 latches, 8 clock gates
        5990  no reset
         477  asserted asynchronously by rst_n
           3  asserted asynchronously by rst_n, through core_clk flip-flops by reg_rst_n
   port_clk (reg_clk, own reset reg_rst_n): 101 flip-flops, 0 latches, 0 clock gates
          57  no reset
          41  asserted asynchronously by reg_rst_n
           3  asserted asynchronously by reg_rst_n, through port_clk flip-flops by rst_n
   RDC PASS: no register is fed from logic that a reset of another domain asserts asynchronously

Not judged
----------

- A domain's own reset asserted into registers of that domain that it does not
  reset (5,990 of ``core_clk`` and 57 of ``port_clk`` have no reset), since
  the rule leaves a domain's own reset out.
- Glitches and pulse widths on reset nets, such as the AND of two resets at
  each handshake. The check reads structure only, with no timing.
- The direction of a reset's effect. Any path from a reset input to a set or
  reset pin counts as able to assert it, so a path that can only release it
  would be reported too.
- The release of each reset and the depth of a synchronous path. One flip-flop
  of the right clock passes, and recovery and removal are left to sign-off's
  slack check.
- Data crossings between the clocks and from asynchronous inputs, which
  sign-off's crossing check covers. The exemption of a synchronizer's first
  flop rests on it.
- Macros. Their outputs end a cone, and their inputs (the dump macros' read
  port on ``reg_clk``, for one) are not judged as destinations.
- Scan shift and test mode, which bypass the reset synchronizers.
