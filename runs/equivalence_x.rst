Equivalence and undefined values
================================

The equivalence check compares the layout's netlist with a reference that
synthesis writes from the RTL. Where the reference holds an x, the checker
either lets any value of the netlist pass there (``dont_care``) or requires
the netlist to agree whatever value the x takes (``free``, strict). The CI
rule chose ``dont_care`` whenever the reference's findings named an x, an
undriven net, or a full or parallel case.

Findings of the frozen RTL
--------------------------

The reference of the frozen RTL (commit e3f9d43) was written with its
findings. There were no undriven, full_case or parallel_case findings, and
nothing undriven or three-state.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Finding
     - What it is
     - Outcome
   * - SV-276, ``rtl/reg_port.sv`` line 81
     - The port's dump read ``dump_rdata[data_macro]`` can pass the end of
       the three-entry array when ``data_macro`` is 3. A guard selected zero
       there, so the x was never used.
     - Removed at its cause (commit c0d7b83): the read now selects from a
       four-entry array whose fourth entry is zero. Same behaviour; bench
       and coverage pass.
   * - x Const in gbb
     - 34 x constants, each the default input of a parallel mux that the
       reference builds for a ``case`` statement or an ``if`` chain with
       exclusive conditions. That input is taken only when no condition
       holds, and the hold mux behind it then selects the register's own
       value.
     - Shown unreachable by proof (below).
   * - x Index in gbb
     - Variable part-selects (121 shift cells in the reference), whose
       result is x for an index past the end. They were not read one by
       one.
     - Shown unreachable by proof (below).
   * - SV-265 (four warnings)
     - The registers of the register-port handshake and their synchronizers
       (``sync_2ff``, ``core_regs.sv`` line 12, ``reg_port.sv`` line 13)
       are reset by the AND of the port reset and the other domain's
       synchronized reset, a register of the same clock. This is not an x
       finding.
     - Covered by the reset crossings of the sign-off configuration and by
       the bench runs ``resets`` and ``reset_sweep``.

Proof
-----

With ``golden_x: free``, the placed netlist of the frozen layout (``make
equiv-place``, netlist ``3_place.v``) was proved equivalent to the RTL after
the register-port change, in 1 min 14 s, with registers free and ``scan_en``
held at 0 (the checker's log is quoted in the tools' log excerpts).

Under this setting every x of the reference must match the netlist for each
of its values, so none of the 34 constants or of the part-selects reaches a
register or an output in a way the netlist depends on.

The strict check was seen to fail once on a bad input: the register-port
read without its guard (``reg_rdata <= dump_rdata[data_macro]``, where index
3 now reaches the register) against the same netlist ended without a proof
after 8 minutes, exit 2. The checker named the 32 bits of
``u_port.reg_rdata`` as the points that differ.

CI's check
----------

The equivalence check is now strict in every case (commit 30850e8): the
reference's x findings are printed into the log for the record, and the
checker is given ``golden_x: free``. Only exit 0 passes. An x that a later
change makes reachable fails the check and is then removed at its cause in
the RTL.
