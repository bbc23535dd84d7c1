Interface
=========

The block has a front-end input, a gap link from the NTN scheduler, a register
port, two event outputs and the test pins. Everything except the register port
is synchronous to ``clk`` (``core_clk``). The register port runs on ``reg_clk``
(``port_clk``), which is asynchronous to it. Every output is driven by a
register. The design behind these ports is described in *Specification*.

Ports
-----

The budget is the external delay as a fraction of the period of the port's
clock, so both revisions keep it. The figure in parentheses is at 7.41 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 40 22

   * - Port
     - Dir
     - Width
     - Clock
     - Description
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - core clock
     - clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
     - asynchronous
   * - ``fe_i``, ``fe_q``
     - in
     - 2, 2
     - ``clk``
     - I and Q of a sample, see `Sample format`_
     - input 40.49% (3.0 ns)
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - a sample is present
     - input 40.49%
   * - ``fe_window``
     - in
     - 1
     - ``clk``
     - the sample belongs to a GNSS window, sampled only with ``fe_valid``
     - input 40.49%
   * - ``gap_data``
     - in
     - 32
     - ``clk``
     - gap record, see `Gap record`_
     - input 48.59% (3.6 ns)
   * - ``gap_valid``
     - in
     - 1
     - ``clk``
     - a record is offered
     - input 48.59%
   * - ``gap_ready``
     - out
     - 1
     - ``clk``
     - the gap register is empty, low while the core is in reset
     - output 48.59%
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
     - clock
   * - ``reg_rst_n``
     - in
     - 1
     -
     - port reset, active low
     - asynchronous
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until ``reg_ack``
     - input 45% (9 ns)
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
     - input 45%
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 32-bit word address
     - input 45%
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
     - input 45%
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - one-cycle acknowledge
     - output 45%
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
     - output 45%
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt level, see `Interrupt`_
     - output 48.59%
   * - ``epoch``
     - out
     - 1
     - ``clk``
     - one-cycle pulse every 4,092 sample periods of the epoch timer
     - output 48.59%
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
     - static, 0 in function, 1 in shift
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
     - static, 0 in function, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - bit 7 ``reg_clk``, others ``clk``
     - scan chain inputs
     - input 40% of 40 ns in shift
   * - ``scan_out``
     - out
     - 8
     - as ``scan_in``
     - scan chain outputs, tied low in the RTL and connected when the chains
       are stitched
     - output 40% of 40 ns in shift

Sample format
-------------

A sample is the nibble ``{fe_i[1:0], fe_q[1:0]}``, I in bits 3:2. Each 2-bit
component is sign and magnitude, bit 1 the sign and bit 0 the magnitude.

.. list-table::
   :header-rows: 1

   * - Code
     - 00
     - 01
     - 10
     - 11
   * - Value
     - +1
     - +3
     - -1
     - -3

Gap record
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31:24
     - sequence number of the window that the gap follows
   * - 23:0
     - gap length G, the number of sample periods with no sample between that
       window and the next (windows whose last and first samples are periods
       10,000 and 10,010 have a gap of 9)

A record is taken in a cycle with ``gap_valid`` and ``gap_ready`` both high.
``gap_ready`` is low from the cycle after a record is taken until the register
is emptied, which happens when the record is discarded or its extrapolation
starts.

Register port protocol
----------------------

A transfer starts in a cycle with ``reg_req`` high that follows reset or a cycle
with ``reg_ack`` high. The master holds ``reg_req``, ``reg_we``, ``reg_addr``
and ``reg_wdata`` until ``reg_ack`` is high for one cycle, and read data is valid
in that cycle. In the next cycle the master either lowers ``reg_req`` or starts
a new transfer. DUMP reads and writes to DUMP addresses are handled in the port
domain. Every other address crosses into the core domain, where the access takes
effect in a single core cycle.

.. list-table:: Latest ``reg_ack``, both domains out of reset
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - ``reg_clk`` cycle, the transfer's first cycle being cycle 1
   * - DUMP read, or write to a DUMP address
     - 4
   * - any other address
     - 16

Register map
------------

Addresses are 32-bit word addresses. Other addresses read 0 and ignore writes
without an error. Unused bits read 0 and are ignored on writes, so a written
value is judged by its field alone (CHANNELS written 0x205 is 5, DUMP_READ
written 0x100 is 0). Access types: RO read only, RW read and write, W1 a write
of 1 acts and the bit reads 0, W1C a write of 1 clears, W a write acts and the
register reads 0. "Hold" marks a write that needs the hold
granted and otherwise is ignored and sets ERRORS.ACCESS.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Address
     - Register
     - Purpose
   * - 0x000
     - ID
     - block identity and lane count
   * - 0x001
     - CTRL
     - capture stop, hold request, flush
   * - 0x002
     - STATUS
     - current state
   * - 0x003
     - ERRORS
     - sticky errors
   * - 0x004
     - IRQ_ENABLE
     - interrupt enables
   * - 0x005
     - ARM
     - capture enable with the next sequence number
   * - 0x006
     - WINDOW_STARTS
     - count of window starts
   * - 0x007
     - CHANNELS
     - number of active channels
   * - 0x008
     - SAMPLE_CYCLES
     - core cycles per sample period of the epoch timer
   * - 0x009
     - DUMP_WRITE
     - dump ring write pointer
   * - 0x00A
     - DUMP_READ
     - dump ring read pointer
   * - 0x00B
     - HOLD_INFO
     - time reference of the channels during a hold
   * - 0x00C
     - STATE_CHANNEL
     - channel for state access
   * - 0x00D
     - STATE_COMMAND
     - state load or commit
   * - 0x010 to 0x013
     - STATE_WORD0 to STATE_WORD3
     - staging words of a channel state
   * - 0x800 to 0xAFF
     - DUMP
     - dump records

ID
~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:16
     - BLOCK
     - RO
     - 0x6BB0
     - identity of the block
   * - 15:8
     - STEPPING
     - RO
     - see below
     - stepping of the base layers and of later metal-only changes
   * - 7:0
     - LANES
     - RO
     - ``N_LANES``
     - number of correlator lanes

Each set of base layers owns a range of STEPPING values. Its first layout
takes the lowest value of the range and each later metal-only change of it the
next free value.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Base layers
     - Range
     - Stepping
     - ID at four lanes
   * - ``gbb``, ``gbb_eco``, ``gbb_fast``, ``gbb_fix``, ``gbb_compact``
     - 0x01
     - 0x01
     - 0x6BB0_0104
   * - metal-only steppings of ``gbb_fix``
     - 0x02 to 0x0F
     - 0x02 (``gbb_metal``)
     - 0x6BB0_0204
   * -
     -
     - 0x03 (``gbb_capture_fix``)
     - 0x6BB0_0304
   * - ``gbb_lp`` and its metal-only steppings
     - 0x10 to 0x1F
     - 0x10 (``gbb_lp``)
     - 0x6BB0_1004

A new set of base layers after ``gbb_lp`` starts at the next multiple of 0x10.

ID does not tell every revision apart. Five revisions read 0x6BB0_0104:

.. list-table:: Revisions that read ID 0x6BB0_0104
   :header-rows: 1
   :widths: 30 70

   * - Revisions
     - How firmware tells them apart
   * - ``gbb``, ``gbb_eco``, ``gbb_fast``
     - by no register. They have the same RTL, and ``gbb`` and ``gbb_eco``
       are one layout and one GDS run at two clock rates (*Integration*,
       Revisions). Firmware knows the rate from the chip's clock and writes
       SAMPLE_CYCLES to match.
   * - ``gbb_fix`` against the other four
     - GAP_TIMEOUT (0x00E) or IRQ_ENABLE bit 14: a written non-zero value
       reads back in ``gbb_fix`` and reads 0 in the others (`Gap wait timeout
       (gbb_fix)`_)
   * - ``gbb_compact`` against ``gbb_eco``
     - by no register. Firmware needs no change, because the derivative
       differs only inside, where its replay runs one core cycle later
       (`Derivative gbb_compact`_).

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - CAPTURE_STOP
     - W1
     - 0
     - disables capture and seals a window being captured, before the sample
       that the stop meets (*Specification*, Capture and window starts)
   * - 1
     - HOLD_REQ
     - RW
     - 0
     - requests the hold, clearing it releases the hold
   * - 2
     - FLUSH
     - W1, hold
     - 0
     - discards descriptors, gap register and ring contents

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - DUMP_READY
     - RO
     - 0
     - at least one record is pending
   * - 1
     - HOLD_GRANT
     - RO
     - 0
     - the hold is granted
   * - 2
     - GAP_WAIT
     - RO
     - 0
     - the oldest window has been replayed, or, with no samples, reached by
       the sequencer, and waits for its gap record
   * - 3
     - CAPTURE_EN
     - RO
     - 0
     - capture is enabled
   * - 4
     - CAPTURING
     - RO
     - 0
     - a window under capture has started and not ended, even if its samples
       are being dropped
   * - 5
     - REPLAY_BUSY
     - RO
     - 0
     - a window's replay is in progress, from its replay start to its last
       group's write-back, a hold between its groups included
   * - 6
     - EXTRAP_BUSY
     - RO
     - 0
     - an extrapolation is running

ERRORS
~~~~~~

Each bit is set by its cause and cleared by writing 1. A cause in the same cycle
as the clearing write leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - 0
     - OVERRUN
     - W1C
     - 0
     - a sample or a whole window is dropped for want of ring space or a
       descriptor
   * - 1
     - GAP_STALE
     - W1C
     - 0
     - a gap record older than every waiting window is discarded
   * - 2
     - GAP_ORDER
     - W1C
     - 0
     - a gap record newer than the oldest waiting window is discarded
   * - 3
     - ACCESS
     - W1C
     - 0
     - a state command 1 or 2, CHANNELS write or FLUSH without the hold, a
       CHANNELS value above 256, or a refused DUMP_READ value
   * - 4
     - ARM_LATE
     - W1C
     - 0
     - an ARM write is refused
   * - 5
     - TIME_LOST
     - W1C
     - 0
     - a dropped count saturates, an extrapolation length is clipped, or a
       window start under capture finds its number taken by the oldest waiting
       descriptor (capture is then disabled)

IRQ_ENABLE
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - DUMP_READY
     - RW
     - 0
     - enables STATUS.DUMP_READY onto ``irq``
   * - 13:8
     - ERRORS
     - RW
     - 0
     - bit 8 + k enables ERRORS bit k onto ``irq``

ARM
~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:8
     - EXPECTED_STARTS / WINDOW_STARTS
     - RW
     - 0
     - a write gives the WINDOW_STARTS value that firmware read, and a read
       returns the current WINDOW_STARTS
   * - 7:0
     - NEXT_SEQ
     - RW
     - 0
     - a write gives the sequence number of the next window to start, and a
       read returns the number that the next window to start will get

A write is accepted only if EXPECTED_STARTS equals WINDOW_STARTS as it stood
before the write's core cycle. It then enables capture, and the next window to
start, one starting in that same cycle included, gets NEXT_SEQ. A refused write
sets ARM_LATE and changes nothing else. An accepted write while capture is
enabled renumbers from the next window start, and a window being captured keeps
its number.

WINDOW_STARTS
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - WINDOW_STARTS
     - RO
     - 0
     - window starts since the core reset, modulo 256, counted whether capture
       is enabled or not

CHANNELS
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 8:0
     - CHANNELS
     - RW, hold
     - 0
     - active channels 0 to CHANNELS - 1, at most 256. A larger value is
       ignored and sets ACCESS. The sequencer takes the value at the start of
       each window's replay.

SAMPLE_CYCLES
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 5:0
     - SAMPLE_CYCLES
     - RW
     - 32
     - core cycles per sample period of the epoch timer, 33 for the ECO
       revision. Values below 2 read back as written and act as 2.

A new value applies to the sample period in progress, which ends once its count
of cycles reaches the new value, at once if it already has.

DUMP_WRITE and DUMP_READ
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - DUMP_WRITE (0x009)
     - RO
     - 0
     - write pointer W, 0 to 191, advanced by one as each record's last word
       is written
   * - 7:0
     - DUMP_READ (0x00A)
     - RW
     - 0
     - read pointer R, 0 to 191, written by firmware to free records

Both pointers carry a lap bit, so the record index is the pointer modulo 96 and
the number of pending records is (W - R) mod 192. A write of R' is accepted only
if R' ≤ 191 and (R' - R) mod 192 ≤ (W - R) mod 192, that is, if it moves R
forward by at most the pending records. Any other value, one that would move R
backwards or past W included, is ignored and sets ACCESS.

HOLD_INFO
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 17
     - started
     - RO
     - 0
     - a window has been replayed or extrapolated since the core reset or the
       last flush
   * - 16
     - gap_applied
     - RO
     - 0
     - the gap of window_seq has been applied
   * - 15:8
     - next_group
     - RO
     - 0
     - next group of window_seq to replay
   * - 7:0
     - window_seq
     - RO
     - 0
     - window being or last replayed, or the last one extrapolated

The fields are stable while the hold is granted. The channels' time reference
that they give is defined in *Specification*, section Time reference.

STATE_CHANNEL, STATE_COMMAND and STATE_WORD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 52

   * - Register, bits
     - Field
     - Access
     - Reset
     - Description
   * - STATE_CHANNEL, 7:0
     - channel
     - RW
     - 0
     - channel for the next command
   * - STATE_COMMAND, 31:0
     - command
     - W, hold
     - 0
     - 1 loads the channel's state into the staging words, 2 commits the
       staging words to the channel in one write. Other values do nothing and
       set no error.
   * - STATE_WORD\ k, 31:0
     - staging
     - RW
     - 0
     - state bits 32k+31:32k, k = 0 to 3, in the channel state format of
       *Specification*

A command takes effect before the core accepts the next register access, so a
read of the staging words after a load returns the loaded state.

DUMP
~~~~

Address 0x800 + 8r + w reads word w of record r (0 to 95) in the dump record
format of *Specification*. Reads return the macro contents whether the record is
pending or not. Writes are ignored.

Interrupt
---------

``irq`` is the registered value of

.. math::

   \mathrm{DUMP\_READY} \wedge \mathrm{IRQ\_ENABLE}[0] \;\vee\;
   \bigvee_k \left(\mathrm{ERRORS}[k] \wedge \mathrm{IRQ\_ENABLE}[8+k]\right)

It is a level, high from the cycle after its cause until firmware frees the
records or clears the error. A core reset clears it at its assertion, so it is
low while ``rst_n`` is asserted and stays low after the release until a cause is
enabled again.

Colliding requests
------------------

Channel state RAM
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - sequencer and extrapolator in one cycle
     - cannot meet. During an extrapolation the frame gives the extrapolator
       slots 0 and 3 and the sequencer slots 1 and 2.
   * - sequencer load of channel k during an extrapolation
     - issued only once k is below ``done_count``, so it reads the
       extrapolated state
   * - any read of channel k between the extrapolator's read and write of it
     - does not occur
   * - firmware STATE_COMMAND 1 or 2, or a CHANNELS write, without the hold
     - completes at once without effect and sets ACCESS
   * - firmware STATE_COMMAND under the hold
     - firmware is the only user, since a hold excludes every group and
       extrapolation. A commit writes all 128 bits at once.
   * - STATE_WORD writes at any time
     - accepted, since they only stage data

Dump ring
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - firmware read of a pending record
     - returns the written words. DUMP_WRITE passes a record only after its
       last word is written, and firmware learns of it through the handshake.
   * - firmware read of a record that is not pending
     - order free. The data are undefined if the sequencer writes the same row
       in the same period. No error is set.
   * - DUMP_READ write in the cycle in which DUMP_WRITE advances
     - both take effect. The accept rule uses W before the advance.
   * - segment end with fewer than ``N_LANES`` free records
     - the segment end waits until firmware frees records

Gap register
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a record offered while one is held
     - ``gap_ready`` is low and the record stays on the link
   * - a record while capture is disabled and no descriptor is queued
     - taken and discarded in the next cycle without an error, so
       ``gap_ready`` returns high
   * - a held record when capture is disabled and the queue runs empty
     - discarded in the next cycle without an error
   * - a record held at a core reset
     - cleared. ``gap_ready`` is low through the reset and the
       synchronizer's release. A record still offered then is taken and,
       capture being disabled, discarded before any ARM write can reach the
       core.
   * - a record taken in the cycle of a FLUSH
     - discarded with the rest, so ``gap_ready`` stays high

The pairing outcomes for older, matching and newer records are given in
*Specification*, section Gap records and pairing.

Hold
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - HOLD_REQ set while idle
     - granted before the core accepts the next register access
   * - HOLD_REQ set during a group
     - the group runs to the end of its window, its last records are written
       and its states written back. The hold is granted before the next load.
   * - HOLD_REQ set during a window's last group
     - the window's replay ends under the hold. REPLAY_BUSY falls, its ring
       words are freed, and GAP_WAIT rises unless its record is already held.
   * - CHANNELS written under a hold inside a window (HOLD_INFO started 1,
       gap_applied 0)
     - the window's later groups and its extrapolation keep the count taken
       at its replay start, and the new value applies from the next window
   * - HOLD_REQ set during an extrapolation
     - granted after its last write. If a group of the next window was loaded
       during the extrapolation, granted after that group's write-back.
   * - HOLD_REQ set while a segment end waits for dump records
     - the grant waits too, so firmware must keep freeing records
   * - HOLD_REQ cleared
     - the grant drops before the core accepts the next register access, and
       work resumes where it stopped
   * - HOLD_REQ set and cleared before a grant
     - no grant, and work goes on
   * - window starts, samples and gap records during a hold
     - handled as usual. Capture goes on and a long hold can overrun the ring.

Arming
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ARM write and a window start in the same core cycle
     - the write is judged against the count before that start. If accepted,
       the starting window is captured from its first sample with NEXT_SEQ.
   * - ARM write after a start that firmware did not see
     - refused with ARM_LATE. Firmware reads ARM again and rewrites it.
   * - window start whose number equals the first number of the oldest
       waiting descriptor
     - the window is not captured, capture is disabled and TIME_LOST is set.
       Firmware flushes, rewrites the channels and arms again.

Flush
~~~~~

The flush acts in the core cycle after the write's core access, the flush
cycle. A sample on ``fe_i`` and ``fe_q`` in the cycle of the access, and a
record taken on the gap link in the flush cycle, act in the flush cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - FLUSH without the hold
     - ignored, sets ACCESS
   * - FLUSH under the hold
     - discards every descriptor, the gap register and the ring contents, and
       ends a capture in progress without sealing it. Capture stays enabled or
       disabled. HOLD_INFO returns to 0. The dump ring, WINDOW_STARTS
       and ERRORS are kept.
   * - a window start, sample or record in the flush cycle
     - discarded with the rest. A window that starts in that cycle under
       capture uses up its sequence number, so NEXT_SEQ reads the number after
       it, and is not captured. WINDOW_STARTS counts it.
   * - FLUSH written with HOLD_REQ at 0
     - judged by the grant before the write, so the flush takes effect and the
       hold is then released. No replay, group, window end or extrapolation
       starts in the flush cycle, so nothing flushed is replayed or
       extrapolated, and the queue is empty for the next window.
   * - FLUSH and CAPTURE_STOP in one write, under the hold
     - the window in progress is discarded and capture is disabled. A window
       that starts in the flush cycle takes no number.
   * - FLUSH and CAPTURE_STOP in one write, without the hold
     - the FLUSH is refused and sets ACCESS, and the stop acts alone

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

Each reset asserts its own domain at once and is released there through two
flops of that domain's clock. Its copy in the other domain, which clears that
side of the handshake, is asserted and released through two flops of the other
clock, so it follows the reset by up to two cycles of that clock (40 ns for
the core reset's copy on the 20 ns ``reg_clk``). Each reset must last at least
80 ns, and what it clears is given in *Specification*, section Clocks and
resets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - core reset during a core-register transfer
     - the master gets one ``reg_ack``. An access that took effect before the
       reset can still be acknowledged at the first or second ``reg_clk`` edge
       after ``rst_n`` falls (the third, where the fall meets the first edge),
       while the reset's copy passes its two flops. A write acknowledged there
       took effect before the reset, which clears it. No ``reg_ack`` rises
       later while the core is in reset. A transfer not acknowledged by then
       starts its crossing again once the port side sees the core out of
       reset, and a write then takes effect on the reset state, even if it had
       reached the core before the reset.
   * - core reset during a DUMP read
     - completes as usual and returns the macro contents
   * - port reset during any transfer
     - ``reg_ack`` stays low and the transfer is dropped. The core's half of
       the handshake is cleared by the port reset's copy at the second core
       edge after ``reg_rst_n`` falls. A write that had reached the core has
       taken effect once, otherwise not at all, and the master repeats the
       transfer after the reset.
   * - both resets together
     - as a port reset. No transfer is in progress once both are released.
   * - a request in the first cycle after a reset ends
     - waits, without ``reg_ack``, until its side has left reset through the
       synchronizer, then completes within the latency above
   * - gap link during a core reset
     - ``gap_ready`` is low, and a record taken just before the reset is lost
   * - ``fe_valid`` during a core reset
     - ignored

Gap wait timeout (``gbb_fix``)
------------------------------

The revision ``gbb_fix`` adds a timeout on the wait for a gap record. It is
otherwise the 135.04 MHz revision, with the same ports, timing and
SAMPLE_CYCLES of 33. ``gbb_metal``, ``gbb_capture_fix`` and ``gbb_lp`` have
the timeout too, and differ from ``gbb_fix`` only in the stepping field of ID.
In ``gbb``, ``gbb_eco``, ``gbb_fast`` and ``gbb_compact`` 0x00E is an unused
address, IRQ_ENABLE bit 14 and ERRORS bit 6 are unused bits, and all three read
0. Firmware finds the timeout by writing 1 to IRQ_ENABLE bit 14, or a
non-zero value to GAP_TIMEOUT, and reading it back: the revisions with the
timeout return the value written and the others return 0. ID of ``gbb_fix`` is
that of the base, so this read is how firmware tells ``gbb_fix`` from the
others that read 0x6BB0_0104 (`ID`_).

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 10 48

   * - Address
     - Register, bits
     - Access
     - Reset
     - Description
   * - 0x00E
     - GAP_TIMEOUT, 7:0 (LIMIT)
     - RW
     - 0
     - timeout of a gap wait in epochs (1 ms each at 33 cycles a sample). 0
       disables the timeout.
   * - 0x003
     - ERRORS, 6 (GAP_LATE)
     - W1C
     - 0
     - a gap wait has lasted LIMIT epochs
   * - 0x004
     - IRQ_ENABLE, 14
     - RW
     - 0
     - enables ERRORS bit 6 onto ``irq``

A wait count of 8 bits, which firmware cannot read, measures the wait. In a core
cycle with STATUS.GAP_WAIT low it returns to 0. In a cycle with GAP_WAIT high and
``epoch`` high it goes up by one, and it stays at 255 once there. A pulse in the
cycle in which GAP_WAIT rises counts. The wait is late while GAP_WAIT is high,
LIMIT is not 0 and the count is at least LIMIT. GAP_LATE is set when the wait
becomes late, that is once each time the late condition rises, and like the
other ERRORS bits it stays set when the cause meets a clearing write.

With P = 4,092 × SAMPLE_CYCLES core cycles between ``epoch`` pulses, GAP_LATE
reads 1 from (LIMIT - 1)·P + 2 to LIMIT·P + 1 cycles after GAP_WAIT rises, and
``irq`` follows one cycle later. A wait shorter than (LIMIT - 1)·P + 2 cycles
never sets it, so LIMIT must be at least one more than the longest normal wait
in epochs. A normal wait lasts from the end of a window's replay to the arrival
of its record. With the record sent within D ms of the window's last sample,
LIMIT = D + 2 cannot fire in normal operation. LIMIT = 1 sets GAP_LATE on most
waits that meet a pulse, as soon as two cycles after GAP_WAIT rises.

A lost record is also reported by GAP_ORDER when the record of a later window
arrives, since that record is newer than the waiting window. The timeout
reports the loss when no later record comes, such as after the last window
before capture stops, or sooner than the next record would.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event during a wait
     - Outcome
   * - GAP_WAIT falls and rises again within one epoch
     - the count starts again from 0, and the new wait can set GAP_LATE again
   * - LIMIT written in cycle w to a value at or below the count (not 0)
     - GAP_LATE reads 1 from cycle w + 2, unless the wait was already late
   * - LIMIT written above the count
     - GAP_LATE is set when the count reaches the new LIMIT
   * - LIMIT written to 0
     - the wait is no longer late and the count goes on. A later non-zero
       LIMIT at or below the count sets GAP_LATE at once.
   * - LIMIT written while the wait is already late, to a non-zero value at
       or below the count
     - nothing is set again
   * - LIMIT written in the cycle of an ``epoch`` pulse
     - the new LIMIT is compared with the incremented count. From LIMIT 5 and
       count 4, a write of 6 sets nothing and a write of 5 sets GAP_LATE in
       cycle w + 2.
   * - LIMIT written in the cycle in which GAP_WAIT falls
     - nothing is set. The value counts for the next wait.
   * - GAP_LATE cleared while the same wait goes on
     - not set again by this wait, and the count goes on. It is set again only
       after the wait ends and a new one lasts LIMIT epochs, or after LIMIT is
       written to 0 or above the count and then back to a value at or below
       it.
   * - GAP_LATE cleared in the cycle in which the wait becomes late
     - GAP_LATE stays set
   * - the hold
     - the count goes on, since the hold ends no wait and stops no ``epoch``
       pulse, so GAP_LATE can be set under the hold. A window whose replay
       ends under the hold starts its wait there.
   * - CHANNELS written
     - no effect on the count
   * - CTRL.FLUSH under the hold
     - the descriptors are discarded, GAP_WAIT falls two cycles after the
       write and the count returns to 0. GAP_LATE is kept, as every ERRORS
       bit is.
   * - core reset alone
     - LIMIT, the count, GAP_LATE and IRQ_ENABLE bit 14 return to 0, and the
       epoch timer starts again. Firmware writes GAP_TIMEOUT and IRQ_ENABLE
       again after every core reset.
   * - core reset during a GAP_TIMEOUT write
     - the master gets one ``reg_ack``. If it comes after the release, the
       write has taken effect on the reset state and LIMIT holds the value
       written. If it comes during the reset, at one of the first ``reg_clk``
       edges after ``rst_n`` falls (`Resets during transfers`_), the write
       took effect before the reset, which cleared LIMIT to 0.
   * - port reset alone
     - no effect on LIMIT, the count, GAP_LATE or IRQ_ENABLE. A GAP_TIMEOUT
       write in progress has taken effect once or not at all, as for every
       register, and the master repeats it.
   * - both resets together, in any cycle of a wait (an ``epoch`` pulse or
       the cycle in which the wait becomes late included)
     - as a core reset alone. ``irq`` is low from the assertion, GAP_WAIT is
       low once the core is out of reset, and the next wait counts from 0.
       A GAP_TIMEOUT write in progress is dropped with the port reset and is
       not repeated by the block, so LIMIT reads 0 until firmware writes it.
   * - GAP_TIMEOUT written as the first transfer after the core reset or the
       port reset ends
     - takes effect and reads back, since both sides leave reset before the
       request is seen in the core

Derivative ``gbb_compact``
--------------------------

``gbb_compact`` has the ports, port budgets, register map, reset values and ID
(0x6BB0_0104) of ``gbb_eco`` and runs at 135.04 MHz with SAMPLE_CYCLES at 33.
Firmware cannot tell the two apart by a register, and needs no change. Inside,
a snapshot read takes two cycles, so replayed samples reach the lanes one core
cycle later than in ``gbb_eco``, and each segment's dump records are written
one cycle later. The register port's handshake, the gap link, ``irq`` and
``epoch`` keep their cycle counts, the replay throughput reads 1,032 cycles a
replayed millisecond against 1,033 in ``gbb_eco`` (``bench_ms_cycles``), and
the locked testbench passes on the derivative as it stands. The pins stay on their edges, at positions that follow
the derivative's own outline.
