Design review
=============

The plan of ``gbb`` was reviewed before design work, apart from its writing, by
working concrete cases through it. The first reading found the nine
faults in rows 1 to 9, and a second reading found the five in rows 10 to 14.
Each was fixed in the plan, and the fixes stand in *Specification* and
*Interface*. Bench runs are named as they are started (``+test=NAME``), and the
model check is the reference model's test, ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The gap length was counted from a window's last sample to the next
       window's first. Windows at periods 10,000 and 10,010 then give 10
       where only 9 periods have no sample, so after every gap the carrier is
       one rate step and the code a quarter chip ahead.
     - high
     - G counts the sample periods with no sample between the windows (9 in
       the example).
     - bench run ``gaps`` (windows one and two periods apart, gaps of 1 to 8
       against stepping), model check
   * - 2
     - The code extrapolation as length / 4 chips plus the carry of fraction
       plus offset × length drops (L mod 4)·2\ :sup:`30` and allows only a
       one-bit carry. For L = 9, fraction 0xC000_0000, offset 0 and chip 100,
       stepping gives chip 103 and fraction 0, the formula chip 102 and
       0xC000_0000. L = 2\ :sup:`20` with offset ±2\ :sup:`14` moves 4 chips
       either way and needs a borrow.
     - high
     - s = fraction + (L mod 4)·2\ :sup:`30` + offset·L as a signed 42-bit
       sum, new fraction s mod 2\ :sup:`32`, new chip (chip + floor(L / 4) +
       (s >> 32)) mod 1,023.
     - model check (random L, both signs of offset, L = 2\ :sup:`24` - 1,
       against stepping), bench run ``gaps``
   * - 3
     - A frame of extrapolator read, extrapolator write, sequencer and firmware
       lets a write land only 1, 5 or 9 cycles after its read. With the read
       register and four to six stages it lands at 9, past the eight-cycle
       limit, or in another unit's slot.
     - high
     - Frame of extrapolator read, sequencer, sequencer, extrapolator write.
       The write lands seven cycles after the read, behind the read register
       and five stages.
     - RTL assertions in every bench run (no read between the extrapolator's
       read and write of a channel, write seven cycles after read), Protocol
       models (state RAM pipeline)
   * - 4
     - Firmware writes race the extrapolator. It reads channel 10 in cycle 40
       and writes it in 49, and a rate write by firmware in cycle 43 is
       acknowledged and then lost. A grant at the end of group 0 can overlap
       a running extrapolation, and a four-word channel write can be split by
       it.
     - high
     - Channel state belongs to firmware only under a granted hold, which
       blocks new replays, groups and extrapolations. The firmware slot is
       removed from the frame, the four staged words are committed in one
       write, and an access without the hold has no effect and sets ACCESS.
     - Protocol models (ownership, no lost update, no deadlock against a full
       result buffer), bench run ``state_access``
   * - 5
     - Window A (7 ms) is still replaying when window B fills the 257 free
       words. B drops about 3,500 samples and then resumes inside itself as
       words free up, so one side of the hole is correlated at the wrong code
       phase. A window dropped whole has no descriptor for its gap record.
     - high
     - Once a window drops a sample, the rest of it is dropped. The dropped
       count stays in that window's descriptor and is added to its own gap. A
       window dropped whole keeps a descriptor with no samples.
     - bench run ``overrun`` (two windows, slow replay, phases against the
       model after the next gap), model check
   * - 6
     - With records paired to windows by position, one lost or repeated
       record shifts every later gap by a window, and a record held on the
       link through a core reset is applied to the wrong window.
     - high
     - Pairing by sequence number, with older records discarded under
       GAP_STALE. Capture is enabled by firmware with the next window's number
       and starts at a window's first sample.
     - Protocol models (lost, repeated, early, late and stale records), bench
       runs ``gap_link`` and ``resets`` (core reset with ``gap_valid``
       held)
   * - 7
     - The eight-word record cannot hold its header. Channel, sequence,
       millisecond, sample count and twelve saturation flags make 44 bits, and
       the code phase word needs 42. A ninth word cuts the buffer to 85
       records and raises the drain at eight lanes past the 31-cycle budget.
     - medium
     - No saturation flags, since a saturated sum reads its limit. The code
       phase word holds the chip index and the top 22 fraction bits.
     - bench runs ``saturation`` and ``workload`` (record format,
       ``bench_ms_cycles``)
   * - 8
     - The state pin channel cannot carry its bus. About 275 nets leave a 50 um
       channel whose Metal3 and Metal5 give at most 208 tracks before the grid
       stripes, and the platform's default halo of 40 um fills any 50 um
       channel.
     - high
     - State channel 90 um, snapshot channels 60 um, pin-side halos no wider
       than the channel.
     - global-route runs of *Routing closure* (overflow per channel), floorplan check in CI, channel use in ``make own-checks``
       (channel widths and halos)
   * - 9
     - In a stacked column only one dump macro can face the result buffer
       logic. The facing pair's channel opens east and west only, and its
       B-port nets must climb around the upper macro.
     - medium
     - ``dump_ram0`` faces up to the register port logic, and the pair sits
       against the column's west side, leaving an 81 um strip on the east edge
       for its B-port nets.
     - global-route runs of *Routing closure*, floorplan check in CI, channel use in ``make own-checks``
   * - 10
     - A hold granted after an extrapolation's last write (cycle 1,027) finds
       channels 0 to 5 loaded for the next window, which could take them once
       they were written by cycle 27 and keeps them past cycle 4,100 for a
       4 ms window. Firmware commits a new PRN to channel 2 and the
       group's write-back then restores the old state, with no error. A short
       first group that ends near cycle 150 grants the hold while the
       extrapolator is still writing channels.
     - high
     - The hold is granted only when no group is loaded, every write-back is
       done and the extrapolator's pipeline is empty. Once it is requested, no
       new group or extrapolation starts.
     - bench run ``state_access``, Protocol models, model check
   * - 11
     - With capture off after a core reset, record 5 enters the register, is
       not discarded and keeps ``gap_ready`` low. Armed 256 windows later, the
       new window 5 matches it and takes its old length silently. Armed 200
       windows later, window 205 sees it as 56 newer, never discards it, and
       replay waits for ever.
     - high
     - With capture disabled and no descriptor queued there is no reference
       number, and every record, including one already held, is discarded
       without an error.
     - bench runs ``gap_link`` and ``resets``, Protocol models
   * - 12
     - Firmware writes 9 as the next number in the gap before window 9, but
       its enable comes after window 9 has begun. Capture starts at window 10
       and labels it 9, so record 9 (40,000 periods) is applied after window
       10, whose gap is 60,000, and the code ends 908 chips off (5,000 modulo
       1,023). All numbers match, so nothing is flagged.
     - high
     - WINDOW_STARTS counts every window start. The ARM write carries the
       count that firmware read and is refused under ARM_LATE if a window has
       started since.
     - bench run ``arming``, model check
   * - 13
     - Firmware stops draining dumps for 1 s. The ring fills and replay
       stalls while 50 windows arrive, each needing a descriptor, and the
       plan gives no queue depth and no rule for a full queue. With eight
       entries about 42 windows and their gaps are lost, so every channel
       resumes with wrong phases.
     - high
     - Four entries. The last free entry becomes a range entry that covers
       wholly dropped windows by first and last number and total dropped
       count. Each record in the range is applied in order as its own
       extrapolation.
     - bench runs ``overrun`` (behind a full result buffer) and
       ``overrun``, model check
   * - 14
     - Window n is replayed and its record of 50,000 periods has arrived when
       firmware asks for a hold to load a new satellite. A grant at the last
       group's boundary needs phases for the end of window n, a grant after
       the extrapolation phases for the start of window n + 1, and a grant
       between groups mixes both. The grant bit cannot tell them apart, and a
       wrong guess puts the code 224 chips off (12,500 modulo 1,023).
     - medium
     - HOLD_INFO shows the window number, the next group and whether the gap
       is applied, stable during the hold, and defines each channel's time
       reference.
     - bench run ``state_access``, Protocol models, model check

   * - 15
     - Gap records of a range entry applied one extrapolation each leave the
       channels short of the dropped periods between two records, an instant
       that HOLD_INFO cannot describe, so a hold granted there gives firmware a
       wrong time reference (found by the message model).
     - medium
     - A record below the range's last number adds its gap to the dropped
       count and runs no extrapolation. The last record runs the only one,
       with L = G + D.
     - Protocol models, bench run ``overrun`` (hold inside a range entry),
       model check
   * - 16
     - With 256 windows waiting in a range entry, a new window gets the number
       of the oldest waiting descriptor, and its record would be paired with
       the wrong window (found by the message model).
     - low
     - Such a window is not captured. Capture is disabled and TIME_LOST is
       set, and firmware flushes, rewrites the channels and arms again.
     - Protocol models, bench run ``gap_link`` (sequence number wrap), model
       check
   * - 17
     - A gap record sent before its window starts was discarded as stale in
       the cycle in which the window opened, because neither the descriptor
       queue nor the next sequence number named the opening window in that
       cycle (found by the bench).
     - high
     - The opening window's number is the pairing reference in that cycle.
     - bench run ``gap_link`` (early record)
   * - 18
     - On the first routed layout the busiest cut of snapshot channels 1 and 2
       and of the state channel carried more than 75% of the horizontal
       tracks (snapshot channel 2: 120 Metal3 wires against 106), leaving no
       room for ECO buffering beside the bank mux bus. The placer had filled
       the channels with logic whose wires also leave by the mouth (found by
       the own target check).
     - medium
     - Snapshot channels of 100 um and a state channel of 110 um, inside the
       frozen outline, with soft blockages over the snapshot mouths and the
       whole state channel.
     - own target check of ``make signoff`` (run base-2: 160 of 178 at worst),
       run record *Closure of the base*
   * - 19
     - The reference that synthesis writes for the equivalence check held an
       x where the register port's dump read could pass the end of its
       three-entry array, so the check let any value pass there.
     - low
     - The read selects from four entries, the fourth zero. The check is now
       strict on every x of the reference.
     - ``make ci`` (strict equivalence of the placed netlist), run record
       *Equivalence and undefined values*
   * - 20
     - New clock pins on existing leaf nets break the library's limit of 8
       loads a net. Of the 56 leaf nets that clock a ``core_regs`` flop in
       the base, 54 drive 8 flops and two drive 7, so at least 17 of the 19
       new flops placed beside their logic would make a leaf of 9.
     - high
     - Where no leaf near a new flop has room, a leaf buffer of the tree's
       own type is added on a parent net with room (5 or 6 loads today),
       named with its sinks as an exception of the frozen clock tree.
     - sign-off's electrical checks (fanout of every net, clock nets
       included) and clock checks (slew at every sink) of ``gbb_fix``
   * - 21
     - Adding each new flop to its nearest chain unbalances the seven
       ``core_clk`` chains of 923 flops. Chain 0 lies at least 284 um from
       every ``core_regs`` flop and gains none, while chain 5 would reach
       about 942, against the rule that the chains are balanced.
     - high
     - The revision states its chain lengths and the up to 19 extra shift
       cycles. The chains keep their order and only the new flops are
       inserted.
     - own scan shift check of ``gbb_fix`` with the new lengths;
       *Integration*, Scan
   * - 22
     - The ECO revision's rule that each round is proved equal to the frozen
       netlist must fail here. A read of 0x00E after a write of 5 returns 0
       in the base and 5 in ``gbb_fix``.
     - medium
     - Three proofs: the patched netlist against the synthesized patched RTL,
       each timing round against the step before, and the patched netlist
       against the base with the new flops held at 0.
     - the three equivalence runs of ``make eco-fix``
   * - 23
     - Freezing placement fails on any cell that a timing round resizes,
       because legalization moves it.
     - medium
     - Cells moved by a timing round are named as exceptions of the frozen
       placement, with the round as the reason.
     - sign-off's frozen check on the last round
   * - 24
     - The first setting was stated as LIMIT epochs after the wait starts,
       and an epoch pulse in the cycle in which GAP_WAIT rises was left open.
       With LIMIT = 1 and the rise on a pulse, one reading sets GAP_LATE 2
       cycles after the rise and the other one epoch later.
     - medium
     - A pulse in the rise cycle counts. GAP_LATE reads 1 from (LIMIT - 1)·P
       + 2 to LIMIT·P + 1 cycles after the rise, ``irq`` a cycle later, and
       in cycle w + 2 after a LIMIT write in cycle w.
     - bench run ``gap_timeout`` (rise at pulse offsets 0, 1 and P - 1 with
       LIMIT 1 and 2, exact cycle of the bit and of ``irq``), model check
   * - 25
     - No LIMIT is safe when nothing bounds a normal wait. An 8 ms window of
       one group replays in about 62 us, and a record sent at the next
       window's first sample after a 300 ms gap keeps GAP_WAIT high for about
       299 epochs, above the largest LIMIT.
     - medium
     - *Interface* gives the shortest wait that fires and LIMIT = D + 2 for
       records sent within D ms of the window's end. *Integration* asks the
       scheduler for that deadline.
     - bench run ``gap_timeout`` (late record at the deadline with LIMIT = D
       + 2 and D + 1)
   * - 26
     - The reason for the change said that a lost record shows only in
       GAP_WAIT. When a later record arrives it is newer than the waiting
       window and sets GAP_ORDER, which can already raise ``irq``.
     - low
     - The reason names the cases that the timeout adds: no later record, or
       a loss noticed sooner.
     - bench run ``gap_timeout`` (lost record followed by the next one, both
       bits and their order)
   * - 27
     - A port reset in the middle of a GAP_TIMEOUT write was said to lose the
       write, while *Interface* says that a write that reached the core has
       taken effect once.
     - low
     - The outcome follows the rule for every register: taken effect once or
       not at all, and the master repeats it.
     - bench run ``gap_timeout`` (port reset in each cycle of a GAP_TIMEOUT
       write)
   * - 28
     - Same-cycle cases were missing: a LIMIT write on an epoch pulse, a
       clearing write as the wait becomes late, a LIMIT write as GAP_WAIT
       falls.
     - low
     - Each has a row in *Interface*, Gap wait timeout.
     - bench run ``gap_timeout`` (one case a row)
   * - 29
     - The start-up sequence after a core reset left GAP_TIMEOUT and
       IRQ_ENABLE bit 14 at 0, so the next lost record stalls replay again
       with no timeout.
     - low
     - Firmware writes both after every core reset, as it writes
       SAMPLE_CYCLES.
     - bench run ``gap_timeout`` (core reset, the sequence, then a lost
       record)

Rows 1 to 14 were found in the plan, rows 15 to 19 during verification and
layout. Every covering run named in rows 1 to 19 exists and passes on the RTL
of release 1.0, which later releases keep unchanged. Rows 20 to 29 were found in
the change for ``gbb_fix`` (*Specification*, Functional ECO revision
``gbb_fix``) before its patch was written, by a reading that worked concrete
cases through the change and its plan. Their covering runs belong to the
patched testbench of that revision, and all of them pass in run fix-1
(*Functional ECO of the register block*). Row 20 met a second limit in
layout: the far leaves that had room broke the clock slew limit, so the
leaf buffers were added.

Derivative ``gbb_compact``
--------------------------

The plan of the derivative (*Specification*, Derivative ``gbb_compact``) was
reviewed twice. The first reading, before design work, found the five faults
in rows D1 to D5, which the plan fixed. A second reading, apart from the
derivative's design, worked the replay sequence across a window end, segment
restarts and group switches with capture writes pending, scan capture and the
exception, the reload rule, the outline and channel geometry, and the macros'
input timing through the requirements, the plan, the new sections and the
RTL, partly in simulations of the capture unit alone. It found rows 30 to 37.
Row 38 was found while the directed testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A segment of 1,023 quarters can end on the first quarter of a word and
       the next start in the same word in the next cycle, so the macro would be
       read in consecutive cycles (segments 3 and 7 of every window over 3 ms).
     - high
     - The segment takes the word from its read register. After row 31 this
       holds for every segment that continues the previous one in the same
       word.
     - access assertion in every run; planted re-read
       (``reread_segment_start``) fails the bench
   * - D2
     - A read register loaded one period after the address takes data that
       arrives 7.64 to 7.78 ns (derated) after that edge, and a zero-delay model
       and a multicycle exception would both hide it.
     - high
     - Cycle table with the load at the end of c + 2, enabled by the read
       request delayed by two flops; the macro's simulation view gives an
       unknown word through c + 1; the exception matches exactly the two macros
       and their 128 register bits.
     - planted early load, with and without its assertion
       (``early_load``, ``early_load_data``), fails the bench; the query stops
       the constraints on anything else
   * - D3
     - A one-word write buffer overflows with ``fe_valid`` in consecutive
       cycles, where a window of 16n + 1 samples pushes two words two cycles
       apart while replay reads their macro.
     - medium
     - A deeper buffer (four words after row 31), its bound restated.
     - directed runs ``end_short`` and ``end_long`` (windows of 16n + 1 samples
       at 16 offsets); buffer assertion; planted one-word buffer fails the
       directed testbench
   * - D4
     - One 60 um channel cannot carry the pair's nets.
     - medium
     - The base's 100 um channel.
     - global routing of run compact-1 (no overflowing edge); floorplan check
       holds the channel at 100.00 um
   * - D5
     - A write in the cycle before a read may spoil the read, and neither
       timing nor the kit's model shows it.
     - medium
     - No macro is accessed in the cycle after any access; the buffer skips
       the cycle before a read of its macro.
     - access assertion in every run; planted ``write_before_read`` and
       ``write_after_read`` fail the bench
   * - 30
     - The exception's query used a command that neither the router nor the
       sign-off timer has, so the constraints stopped there, and synthesis
       dropped the exception with warnings.
     - high
     - The query takes the end points of the macros' outputs with a command
       that both tools have; synthesis reads the base's functional
       constraints, as for the base.
     - every layout stage reads the constraints and stops on a failed query;
       sign-off's ``exceptions`` and ``sdc`` in run compact-1
   * - 31
     - With a window of 8,184 samples replaying, a window of 33 samples and
       one of 1 sample at spacing 1 push three words within five cycles while
       segment 1 reads word 255 again three cycles after its first read, which
       blocks macro 1 for six cycles. The two-word buffer overflows and the
       padded word is lost (shown in a simulation of the capture unit).
     - medium
     - No word is read again at a continuing segment start, so a read blocks
       its macro for three cycles; the buffer is four words deep and its
       bound is restated.
     - ``make compact-sweep`` (``tests/compact/capture_sweep_tb.sv``): the
       row's burst with windows of 1, 17, 33 and 49 samples at every
       cycle of the two replays (4,094 cycles), 16,376 runs, all passing in
       run capture-sweep-1; the planted one-word buffer fails 7,120 of them;
       buffer assertion in every run
   * - 32
     - A CAPTURE_STOP in a cycle that carries a window sample counts the
       sample but stores it only if it completes its word, so it replays as
       code 0000 or, at the first nibble of a word, as earlier ring content.
       The base's capture unit has the same code, and *Specification* does not
       say on which side of the stop that sample falls.
     - medium
     - Not fixed in the released revisions: the base's RTL is frozen and the
       derivative keeps its function. *Interface*, Stop on a window sample,
       gives the outcome by sample position, its bound on a dump record and
       how firmware avoids it. Fixed in stepping 0x03, ``gbb_capture_fix``
       (rows C1 to C6).
     - ``make capture-tests`` (``tests/capture/``): a stop on each of samples
       0 to 47 of a window and after every fifth sample, on both capture
       units alone, passing in run capture-tests-1; a copy whose padded word
       keeps the sample fails it. The path from the CTRL write and the dump
       records are read from the RTL, not simulated.
   * - 33
     - The one-cycle start delay for a segment in another word of the macro
       read in the cycle before can never occur, since the sequencer starts
       groups and windows only from its idle state.
     - low
     - The delay is removed; *Specification* says why the case does not arise.
     - access assertion in every run
   * - 34
     - The write decision depends on the sequencer's start in the same cycle,
       a path of about 22 cells from the result buffer to the macros' enables
       across the die.
     - low
     - None. In run compact-1 the worst path to an enable, from
       ``u_result.reserve_pointer[1]`` to ``snap_ram1`` A_MEN, has 1.74 ns to
       spare (router's extraction, slow corner); the start can be registered
       if a later layout needs it.
     - sign-off ``slack`` of each run
   * - 35
     - The macro's simulation view did not check the access rule, and a netlist
       simulation has no assertions, so the gate-level runs could not see a
       broken access rule.
     - low
     - The view stores or reads a word inverted when the macro is accessed in
       the cycle after another access.
     - sign-off ``gatesim`` on both netlists (the planted faults are run on the
       RTL only)
   * - 36
     - *Specification*, Ring addressing, says the next window after a flush
       starts at word 0, but the capture unit does not clear its head word on
       a flush, in the base as in the derivative.
     - low
     - Not fixed, as row 32; the word a window starts at is not seen at the
       ports. *Specification*, Ring addressing and Flush, now say that a
       flush keeps the head word.
     - ``make capture-tests``: flushes after and inside a window on both
       capture units, passing in run capture-tests-1; a copy that clears the
       head word on a flush fails it
   * - 37
     - The derivative had no floorplan section, no rule for the mouth of its
       channel, and a macro area from rounded figures.
     - low
     - *Specification*, Derivative outline and Derivative floorplan.
     - floorplan check in CI
   * - 38
     - The text said that segments 3 and 7 always start in the word read in the
       cycle before, which fails when the sequencer pauses before a short last
       segment.
     - low
     - Restated with row 31's rule.
     - directed run ``segment7``

Low-power stepping ``gbb_lp``
-----------------------------

The plan of the stepping (*Specification*, Low-power stepping ``gbb_lp``) was
checked before design work against the requirements, the whole plan, its locked limits, the kit's cell and SRAM views
and the built project. It found rows L1 to L5, which the plan fixed. Rows L6 to
L8 were found while the stepping was laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The goal needs 6.45 mW from registers that gating can reach. About 650
       registers loaded in every cycle with no enable (the extrapolator's
       stages 2 to 5 alone are 424), so with the RTL unchanged too few could
       be gated, and downsizing recovers almost nothing.
     - medium
     - The power patch gives the stages 2 to 5 and the result buffer's slot
       registers a load enable from their valid, with no port differing in any
       cycle. The breakdown is measured first.
     - record *Low-power stepping* (breakdown of ``gbb_metal`` and ``gbb_lp``
       by kind and unit); locked bench, directed bench, ring tests, model
       check and ``make lp-port-equivalence`` on the patched RTL; sign-off's
       power goal
   * - L2
     - A gate on a small group gets no tree, and sg13g2_slgcp_1 driving 8 or
       10 flops breaks the 150 ps clock slew limit or the fanout of 8.
     - medium
     - No group under 16 bits is gated, and every gate drives a tree buffer.
     - ``make lp-gate-check`` after the tree; sign-off's slew and fanout items;
       own clock-pin slew check
   * - L3
     - The rebuilt tree moves the insertion delay, against which the chip's
       tree was balanced.
     - medium
     - The chip times the stepping again with its own views; insertion delay
       and port-register skew are measured against ``gbb_fix``'s.
     - ``make insertion`` on both layouts; *Integration*
   * - L4
     - A metal-only change that lets one bit of a gated group load on a new
       event opens the shared gate for the whole group, and a new spare flop's
       nearest leaf may be gated.
     - low
     - ``core_regs`` and the sequencer's control registers stay ungated.
     - synthesis register record; *Specification* lists the ungated units
   * - L5
     - Stepping 0x03 would collide with the next metal-only stepping of
       ``gbb_metal``.
     - low
     - Each set of base layers has its own range: ``gbb_lp`` reads 0x10.
     - locked bench's ID check on the patched bench; *Interface*, ID
   * - L6
     - The tree builder moved clock gates toward the root of their trees, up
       to 400 um from their registers.
     - low
     - The gates are moved beside their registers after global placement and
       locked while the tree is built.
     - ``make lp-gate-check`` (distance against the registers' spread)
   * - L7
     - The base's floorplan script places pins by the netlist, so 125 of 143
       pins of the first trial moved against ``gbb_fix``, and sign-off's frozen
       pins and pin order failed (run lp-1).
     - high
     - ``flow/pins.tcl``, written from ``gbb_fix``'s routed DEF by
       ``scripts/pin_places.py``, puts every pin back after the floorplan.
     - sign-off's frozen ``pins``, ``pin_order``, ``ports`` and ``outline``
   * - L8
     - Buffers that the closing repair adds took hold buffers on their nets
       and drove up to 313 fF against 300 fF at sign-off (runs lp-1, lp-2).
     - low
     - The closing repair keeps a 15% margin and runs a second time after
       hold repair.
     - sign-off's capacitance items

Capture erratum fix ``gbb_capture_fix``
---------------------------------------

The plan of the fix (*Specification*, Capture erratum fix ``gbb_capture_fix``)
was checked before design work against the requirements, the RTL of the
capture unit and the register block, *Interface* and the record *Metal-only
revision*. Rows C1 to C6 were found there and fixed in the plan. Row C7 was
found by a probe of the stop-on-sample testbench and is not fixed. The covers
name the runs of record *Metal-only erratum fix*.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A spare gate put between the window-sample term's driver and its loads
       takes those load pins onto its output. Adding branches alone leaves the
       old wires on them, so the old driver and the spare drive one net.
     - high
     - The moved pins leave their old net, and its wiring to them is cut back
       as in ``gbb_metal``'s held-wire routing. The spare's output net is
       routed whole and only its inputs are branches. The layers of removed
       wire join the list of changed masks.
     - ``scripts/net_connectivity.py`` in the layout stage (7 nets joined,
       no short; it found the splice's cut connection list and fails on a
       planted open, ``make capfix-planted``); LVS at sign-off (run
       capfix-1); ``make eco-capfix``'s layer comparison against
       ``gbb_metal``
   * - C2
     - A negative run on ``gbb_metal``'s RTL fails on the ID read (0x0204
       against 0x0304) whatever the capture figures are, so it does not show
       that the test finds the erratum. A wrong fix that gates the keep path
       alone counts the sample as dropped and could pass a weak comparison.
     - high
     - The negative run is the fixed copy with only the capture term reverted
       and ID left at 0x03. It must fail in each keep-mode case on a named
       capture figure (a sample count, the next window's start word or a dump
       record), not on ID.
     - ``make capfix-negative``: keep k = 7, 15, 16 and FLUSH without the
       hold fail at offset 0 on sample counts, dump records and the next
       window's start word, nothing on ID; ``make capfix-directed`` passes
       on the fixed RTL, ``make capfix-directed-netlist`` on the final
       netlist
   * - C3
     - Keep mode, ring full, a stop meeting sample k with k mod 16 = 0:
       ``gbb_metal`` drops the sample, raises the window's dropped count and
       sets OVERRUN and its interrupt. *Interface* said the word is allocated
       and never written, and no test compared ERRORS, so an unqualified
       overrun term would pass.
     - medium
     - *Interface*, Stop on a window sample, gains the full-ring row. The
       directed test covers a full ring and compares ERRORS and ``irq`` in
       every case.
     - the full-ring row in *Interface*; ``make capfix-directed`` run
       ``full`` (ERRORS and ``irq`` compared in every run); ``make
       capture-tests`` with the fixed copy against the fixed rule and the
       frozen unit against the deviation, full ring included
   * - C4
     - Without the hold, a CTRL write with FLUSH and CAPTURE_STOP has its
       FLUSH refused, and its stop meets the sample, so "FLUSH with
       CAPTURE_STOP is unchanged" is false there. In drop mode the samples
       before the stop were dropped, not stored.
     - medium
     - The rule reads: under the hold FLUSH with CAPTURE_STOP is unchanged,
       without it the FLUSH is refused and the stop follows the fixed rule.
       The window is sealed with the samples before it, kept or dropped as
       they were.
     - *Specification*, Capture and window starts, and *Interface*, Flush;
       ``make capfix-directed`` runs ``flush_hold`` and ``flush_free``
   * - C5
     - Going from 0x02 to 0x03 returns ID bit 8 to ``gbb_fix``'s value.
       ``gbb_metal``'s method would add a second XOR with the same
       difference, costing a spare and a gate stage on a bit whose setup
       slack the first change cut from +1.882 to +0.573 ns (run metal-1).
     - low
     - Bit 8 goes back on ``gbb_fix``'s connection, and its spare is freed
       and tied again. Bit 9 stays as in ``gbb_metal``.
     - the ID read of the locked bench at sign-off (run capfix-1); the
       change report (``spare_35_xor2_1_0`` freed, ``spare_22_mux2_2_0``
       used); the slack of ``xfer_rdata[8]`` in record *Metal-only erratum
       fix*
   * - C6
     - The window-sample term waits for the late window-open decision (two
       8-bit compares) and enables about 150 flops, so a gate in series
       lengthens all those paths. In ``gbb_metal`` two spares and their wire
       cost about 1.3 ns (run metal-1). The plan checked only the wire of
       ``capture_stop``.
     - medium
     - The qualification goes on the term's early mode part where a net
       allows, never on a net that the seal or the capturing flag shares.
       The slack at every endpoint of the term is read at both corners
       before routing.
     - ``make capfix-timing``: 183 endpoints unchanged at both corners,
       the path through the term +2.687 to +2.324 ns (slow); sign-off's
       timing (run capfix-1); ``scripts/clock_spacing.py`` on the final
       layout
   * - C7
     - A window that opens with free descriptor entries and no free ring word
       is dropped whole, but the overrun term at a window's first sample
       looks only at the range decision, so ERRORS.OVERRUN is not set and
       ``irq`` does not rise. Every revision had it, ``gbb_capture_fix``
       included.
     - low
     - fixed by the RTL repair, row R6
     - as row R6

RTL repair
----------

Tests at the ports of ``gbb_capture_fix``, ``gbb_compact`` and ``gbb_lp``
against *Specification* and *Interface* found rows R1 to R7, and a reading of
the reset synchronizers found row R8. All eight are in RTL that every revision
shares and are fixed there, so every revision carries the fix (run record *RTL
repair*). Bench runs are those of the repair testbench
(``tests/repair/gbb_repair_tb.sv``), an extra bench of every revision's
sign-off, and each row's planted fault reverts its fix (``make
repair-faults``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window that starts in the cycle of a FLUSH under capture did not use
       up its sequence number, so the next window took it and was paired with
       the flushed window's record, extrapolated by the wrong gap with no
       error.
     - high
     - The number advances on every window start under capture, the flush
       cycle included, and only the capture itself is left out there.
     - run ``flush_number``, also at six port clock phases on the RTL and
       the routed netlist (``make repair-phases``); fault ``flush_number``
   * - R2
     - FLUSH written with HOLD_REQ 0 lowers the hold request in the flush
       cycle, so the sequencer started an extrapolation or a replay, or ended a
       window, on the queue being flushed, and the queue's count wrapped.
     - high
     - No window end, group, window start or extrapolation is decided in the
       flush cycle.
     - runs ``flush_release`` and ``flush_release_end``; fault
       ``flush_release``; model check ``scenario_flush``
   * - R3
     - A window whose last group is written back when a hold is granted did
       not end until the hold was released, so its words stayed in use and
       its gap wait did not start.
     - medium
     - A window's end is not a start, so it comes under a hold too.
     - run ``hold_end``; fault ``hold_end``; model check
       ``scenario_end_under_hold``
   * - R4
     - CHANNELS written under a hold between a window's groups changed the
       groups left in that window.
     - medium
     - The sequencer takes the channel count at the window's replay start and
       holds it for the window's groups.
     - run ``channels_hold``; fault ``window_channels``
   * - R5
     - DUMP_READ accepted a value behind R, or past W, within half the ring,
       which presented freed records as pending.
     - medium
     - A value R' is accepted only if (R' - R) mod 192 ≤ (W - R) mod 192.
     - runs ``dump_read`` and ``dump_read_wrap`` (W below R); faults
       ``dump_read`` and ``dump_read_wrap``, the second a mutant of the
       pending count with W below R that sign-off's draw left alive
   * - R6
     - Row C7.
     - low
     - OVERRUN is set for a window dropped at its first sample whether by a
       range entry or by a full ring.
     - run ``full_ring``; fault ``full_ring_overrun``; ``make
       capture-tests`` (the full-ring check on every capture unit)
   * - R7
     - A stop that met a window sample took that sample into the window in
       every stepping but 0x03.
     - medium
     - The window-sample term is qualified by the stop in the base's capture
       unit and the derivative's, so every stepping has stepping 0x03's rule.
     - runs ``stop_sample`` (k = 1, 14 and 25), also at six port clock
       phases (``make repair-phases``); fault ``stop_sample``; ``make
       capture-tests``; ``make capfix-directed``
   * - R8
     - Each reset's copy in the other clock domain asserted at once, so it
       cleared that domain's half of the register handshake at any time, and
       registers that it does not reset (the port's state, acknowledge and read
       data; the register block's writes) could load in part.
     - high
     - The copy in the other domain asserts and releases through its two
       flops, on that domain's clock.
     - ``make rdc-check`` (in CI and in every revision's own checks) and
       ``make rdc-planted``; sign-off's crossing check with the copies'
       first stages listed
