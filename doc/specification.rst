Specification
=============

The block ``gbb`` is the GNSS L1 C/A snapshot correlator of the modem. The
L-band front end serves GNSS only in windows between NTN slots, so the block
captures each window of 4.092 MS/s samples into a snapshot ring and replays it
through ``N_LANES`` correlator lanes at four samples a cycle, far faster than
real time. A lane correlates one channel at a time and writes a dump record for
every millisecond of the window into a result buffer, which firmware on the
modem CPU reads over the register port to close its tracking loops. When the
NTN scheduler reports the length of the gap that follows a window, the gap
extrapolator advances the code and carrier phase of all 256 channels by their
rates times that length, so tracking resumes at the next window without a new
search. A channel's phases after a gap are equal, bit for bit, to those reached
by stepping its NCOs through the gap one sample period at a time.

The block is implemented flat, as one level, in IHP SG13G2. Its core clock runs
at 130.94 MHz in the base revision and at 135.04 MHz in the ECO revision, and the
register port has its own 50 MHz clock. Ports, registers and the outcome of
colliding requests are specified in *Interface*. The connection to the chip is
described in *Integration*.

Data flow
---------

Samples arrive on ``fe_i``, ``fe_q`` and ``fe_valid``. The capture unit packs
sixteen of them into a 64-bit word and writes the word into the ring held in the
eight ``snap_ram`` macros. When ``fe_window`` falls, the window is sealed as a
descriptor. The channel sequencer replays the oldest sealed window once for each
group of ``N_LANES`` channels. It loads the group's states from the state RAM
into the lanes, the capture unit reads the window back as one quarter-word (four
samples) a cycle onto the sample bus, and the lanes accumulate one millisecond
segment after another. At each segment end the sequencer moves the lanes'
results into the dump ring held in the three ``dump_ram`` macros. After the last
segment the lanes' states are written back and the next group is loaded.

Gap records from the NTN scheduler enter a one-entry register and are paired
with descriptors by sequence number. Once the last group of a window has been
written back and its record is present, the extrapolator streams through the
state RAM and advances every channel. Firmware reads dump records in the port
domain straight from the dump macros, and reaches every other register through
a handshake into the core domain.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Unit
     - Module
     - Instance
     - Contents
   * - Snapshot capture and bank sequencer
     - ``capture``
     - ``u_capture``
     - sample packing, write buffer, ring pointers, descriptor queue, replay
       read, pair read registers, bank and quarter mux, sample bus
   * - Correlator lane
     - ``corr_lane``, ``ca_gen``
     - ``g_lane[i].u_lane``
     - carrier and code NCOs, C/A code generator, carrier wipe-off, six taps
       of I and Q accumulators, dump registers
   * - Channel sequencer
     - ``chan_seq``
     - ``u_seq``
     - replay schedule, lane loads and write-backs, dump drain, state RAM
       port and frame, hold
   * - Gap extrapolator
     - ``gap_extrap``
     - ``u_extrap``
     - seven-cycle read, multiply-add and write pipeline
   * - Result buffer and register port
     - ``result_buf``, ``reg_port``
     - ``u_result``, ``u_port``
     - dump ring pointers, core registers, port-domain request logic, DUMP
       reads, the handshake between the domains

Every kit cell that the RTL names sits in a wrapper: ``sram_sp_256x64``
(RM_IHPSG13_1P_256x64_c2_bm_bist), ``sram_dp_256x32``
(RM_IHPSG13_2P_256x32_c2_bm_bist), ``clock_gate`` (sg13g2_slgcp_1),
``sync_2ff`` and ``reset_sync``. The wrapper instances are named ``snap_ram0``
to ``snap_ram7``, ``state_ram0``, ``state_ram1`` and ``dump_ram0`` to
``dump_ram2`` at the top level, and each holds its kit macro as ``u_macro``. The
BIST pins are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.

The macros' clock-to-output is 5.15 to 5.30 ns at the slow corner, 5.57 ns with
the 5% derate. At 7.41 ns that leaves 1.84 ns, or 1.6 ns after the setup
uncertainty, for the wire and the flop's setup. Every macro output is therefore
registered beside the macro's pins, behind at most a 2:1 select. At the speed
grade's 6.98 ns (*Revisions*) it leaves 1.41 ns, or 1.18 ns after the setup
uncertainty, which binds the state RAMs' read data into the sequencer.

Capture
~~~~~~~

Samples are registered at the input. For the n-th sample of a word the capture
unit places the nibble ``{fe_i, fe_q}`` in bits 4n+3:4n of a packing register.
A full word, or the last word of a window padded with zero nibbles, moves into a
one-word write buffer, which writes it into its macro in the first cycle in
which that macro is not being read for replay. Replay reads have priority.
Because replay reads any one macro at most once in four cycles and a word takes
at least sixteen samples to fill, the buffer is always empty again before the
next word arrives.

The macros form four pairs, pair p being ``snap_ram``\ (2p) and
``snap_ram``\ (2p + 1), so words 2p and 2p + 1 of every eight share a pair.
Replay reads one word every four cycles and passes it to the lanes one quarter
at a time.

.. list-table:: Replay read pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - c
     - address and chip select of the word, decoded from the replay
       counter's register, reach its macro
   * - c + 1
     - the macro output passes the pair's 2:1 select and is registered in the
       pair's 64-bit read register, which sits in the pair's pin channel
       under the ``A_DOUT`` pins
   * - c + 2
     - the bank mux selects one of the four pair registers and the quarter mux
       one of its four 16-bit quarters, registered on the sample bus
   * - c + 3
     - a repeater register beside each pair of lanes drives the lanes'
       ``smp_*`` inputs

The bank and quarter mux sits at the east side of the west macro column at
mid-height. Every repeater is fed straight from the bus register, so all lanes
see the same sample in the same cycle. A pair's read register holds each word
for the four cycles of its quarters, and is loaded again at the earliest at the
edge that ends the word's last quarter on the bus.

Correlator lane
~~~~~~~~~~~~~~~

A lane holds one channel's state (see `Channel state`_) in registers loaded
from ``load_state``. Its carrier NCO adds n times the carrier rate to the phase
in every cycle that takes n samples, and its code NCO adds n times the code
increment to the fraction, whose carry of 0, 1 or 2 steps the chip index and the
code generator. Both updates are single-cycle loops. On a load the code
generator jumps its two shift registers to the states of the loaded chip index
by precomputed powers of their shift matrices. This takes a fixed number of
cycles, after which ``ready`` is high. From then on it presents five consecutive
chips (chip index - 1 to chip index + 3) every cycle, which covers every tap of
the four samples.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - NCO update
     - phases of the cycle's first sample, stepped for the next cycle
   * - 1
     - carrier sector and code position of each of the four samples
   * - 2
     - carrier wipe-off and the chip of each tap for each sample
   * - 3
     - accumulation into the six I and six Q sums
   * - dump
     - saturation into the dump registers, ``dump_valid`` pulse

The dump registers hold a segment's results until the next segment ends, so the
drain overlaps the next segment. Before a segment shorter than the drain (a
window's last) the sequencer waits for the drain to finish. Each lane's datapath
registers are clocked through its own ``clock_gate``, enabled from the load
until the write-back has read ``state_out``.

Channel sequencer
~~~~~~~~~~~~~~~~~

The sequencer owns the state RAM port. Outside an extrapolation it may use it in
every cycle. A group switch writes back each lane's ``state_out`` (one 128-bit
write of both macros a lane), reads the next group's states (registered in the
state read register two cycles after the read) and pulses each lane's ``load``.
With four lanes this takes about 11 cycles, including the code generator's
set-up. At a segment end it writes the header word of each record itself and
takes the tap and code phase words from the lanes through ``dump_sel``. It
writes three words a cycle, one into each dump macro, in ascending global word
order.

State RAM frame
~~~~~~~~~~~~~~~

While the extrapolator runs, the state RAM follows a four-cycle frame.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Slot
     - User
   * - 0
     - extrapolator read, channel 0 to 255 in turn
   * - 1
     - sequencer
   * - 2
     - sequencer
   * - 3
     - extrapolator write

The first frame's slot 0 is the cycle after ``start``. Channel k is read in
cycle t\ :sub:`0` + 4k and written in cycle t\ :sub:`0` + 4k + 7, which is slot 3
of the next frame, so the extrapolator is busy from t\ :sub:`0` to
t\ :sub:`0` + 1,027. A group of the next window may load channel k only after
its extrapolated value has been written (k below ``done_count``), so channels 0
to 5 can be loaded from cycle t\ :sub:`0` + 28. No other read of a channel may
fall between the extrapolator's read and write of it. Assertions check that in
every simulation, and that each write follows its read by seven cycles. The frame and
the hold are also model-checked, as described in *Protocol models*.

Gap extrapolator
~~~~~~~~~~~~~~~~

.. list-table:: Extrapolator pipeline for the channel read in cycle c
   :header-rows: 1
   :widths: 12 10 78

   * - Cycle
     - Slot
     - Step
   * - c
     - 0
     - ``rd_en`` and ``rd_addr`` reach the state macros
   * - c + 1
     - 1
     - macro access, output registered in the sequencer's state read register
   * - c + 2
     - 2
     - ``rd_data`` valid, arithmetic stage 1
   * - c + 3 to c + 6
     - 3, 0, 1, 2
     - arithmetic stages 2 to 5
   * - c + 7
     - 3
     - ``wr_en`` with the result from the stage 5 register

The stages hold the products rate × L (low 32 bits) and offset × L, the 42-bit
sum s and the chip index modulo 1,023 (see `Extrapolation`_). The split of the
arithmetic among the five stages is free, provided that the write comes in cycle
c + 7.

Result buffer and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dump macros are written on their A port in the core domain and read on their
B port in the port domain, so DUMP reads do not cross domains. Every other
register lives in the core domain. The port side passes each such request to the
core through a four-phase request and acknowledge handshake with two-flop
synchronizers both ways, holding address and data still while the request is
high. The core performs the access in one cycle and returns the read data the
same way.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Instances
     - Macro
     - Contents
     - Ports
   * - ``snap_ram0`` to ``snap_ram7``
     - 1P 256x64
     - ring of 2,048 words of 16 samples, 32,768 samples or 8.008 ms
     - core clock
   * - ``state_ram0``, ``state_ram1``
     - 1P 256x64
     - 256 channel states, bits 63:0 in ``state_ram0``
     - core clock
   * - ``dump_ram0`` to ``dump_ram2``
     - 2P 256x32
     - 96 dump records of eight words
     - A write on ``core_clk``, B read on ``port_clk``

Ring addressing
~~~~~~~~~~~~~~~

Ring word w (0 to 2,047) is row floor(w / 8) of ``snap_ram``\ (w mod 8). Sample n
of a word (0 to 15) is in bits 4n+3:4n, and quarter q holds samples 4q to 4q + 3.
Every window starts on a new word. A window of S samples starting at word b
occupies words b to b + ceil(S / 16) - 1, modulo 2,048. A word is allocated at
its first sample and stays in use until the last group of its window has read it,
or until a flush. A window with no samples uses no words. After a core reset the
next window starts at word 0. A flush frees every word but keeps the head word,
the next word to be allocated, so the next window starts at the word after the
last one allocated before the flush, whether that word's window was sealed or
ended by the flush.

Channel state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - carrier phase
     - cycles, 2\ :sup:`-32` units
   * - 63:32
     - carrier rate
     - signed, cycles per sample in 2\ :sup:`-32` units
   * - 95:64
     - code phase fraction
     - chips, 2\ :sup:`-32` units
   * - 105:96
     - chip index
     - 0 to 1,022
   * - 111:106
     - PRN
     - 1 to 63, 0 turns the channel off
   * - 127:112
     - code rate offset
     - signed, added to 2\ :sup:`30` per sample (a quarter chip, ±31 chips/s
       range)

A channel's state refers to the next sample period that it will process (see
`Time reference`_).

Dump record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24, 23:16, 15:12, 11:0
     - channel, window sequence number, millisecond index, sample count of
       the segment
   * - 1 to 6
     - 31:16, 15:0
     - tap 0 to 5, I and Q, 16-bit saturated
   * - 7
     - 31:22, 21:0
     - code phase at the segment's first sample, the chip index and the
       fraction's bits 31:10

The sequence number is the descriptor's first sequence number. A saturated sum
reads 0x7FFF or 0x8000, and no flag is kept. Record r (0 to 95), word w, is
global word g = 8r + w, stored in row floor(g / 3) of ``dump_ram``\ (g mod 3).

Algorithms
----------

These are the definitions that the reference model and the testbench check. The
sample values are those of the sample format in *Interface*. Arithmetic on
phases is modulo 2\ :sup:`32` unless stated otherwise.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

In a cycle that takes n samples (4, or 1 to 3 in a window's last quarter), with
phase P and rate R at its start, sample k (k = 0 to n - 1) uses

.. math::

   \theta_k = (P + kR) \operatorname{mod} 2^{32}, \qquad m_k = \lfloor \theta_k / 2^{29} \rfloor

and after the cycle P becomes (P + nR) mod 2\ :sup:`32`. With the sector m the
wiped sample is

.. math::

   I' = I\cos_m + Q\sin_m, \qquad Q' = Q\cos_m - I\sin_m

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

Code NCO
~~~~~~~~

A sample uses the code phase (chip index c, fraction f) before its own
increment. After it

.. math::

   f' = f + 2^{30} + o, \qquad
   c \leftarrow (c + \lfloor f' / 2^{32} \rfloor) \operatorname{mod} 1023, \qquad
   f \leftarrow f' \operatorname{mod} 2^{32}

where o is the sign-extended code rate offset. The increment is positive, so a
sample carries at most once.

Code generator
~~~~~~~~~~~~~~

G1 = 1 + x\ :sup:`3` + x\ :sup:`10` and G2 = 1 + x\ :sup:`2` + x\ :sup:`3` +
x\ :sup:`6` + x\ :sup:`8` + x\ :sup:`9` + x\ :sup:`10`, both all ones at chip 0.
With G1(k) and G2(k) the outputs after k shifts, the code of a PRN is

.. math::

   \mathrm{code}(k) = G1(k) \oplus G2((k - d_{PRN}) \operatorname{mod} 1023)

where d is the G2 delay in chips of IS-GPS-200, Table 3-Ia (PRN 1 to 37) and
Table 3-Ib (PRN 38 to 63). The first ten chips of each PRN equal the octal
values of those tables. A code bit b has the value x = +1 for b = 0 and -1 for
b = 1.

Taps and accumulators
~~~~~~~~~~~~~~~~~~~~~

Tap j (0 to 5) sits (j - 2) / 2 chips from the sample's code phase, tap 2 being
the prompt. For a sample with chip index c and fraction bit f\ :sub:`31` it uses
the chip

.. math::

   c_j = \left(c + \left\lfloor \frac{j - 2 + f_{31}}{2} \right\rfloor\right) \operatorname{mod} 1023

which gives offsets of -1, -1 or 0, 0, 0 or 1, 1, and 1 or 2 chips. Over the
samples s of a segment each tap sums

.. math::

   A^I_j = \sum_s x(c_j(s))\, I'(s), \qquad A^Q_j = \sum_s x(c_j(s))\, Q'(s)

in 17-bit two's complement, which cannot overflow (at most 4,092 × 9 = 36,828).
The dump word saturates each sum to 16 bits, above 32,767 to 0x7FFF and below
-32,768 to 0x8000.

Segments
~~~~~~~~

A window of S samples is replayed as ceil(S / 4,092) segments of 4,092 samples,
the last holding the remainder when S is not a multiple of 4,092. The
millisecond index is the segment's number in the window (0 to 8). Accumulators
start from zero at each segment's first sample.

Extrapolation
~~~~~~~~~~~~~

For a gap of length L sample periods every channel becomes

.. math::

   P &\leftarrow (P + L R) \operatorname{mod} 2^{32} \\
   s &= f + (L \operatorname{mod} 4)\, 2^{30} + o L \quad \text{(signed, 42 bits)} \\
   f &\leftarrow s \operatorname{mod} 2^{32} \\
   c &\leftarrow (c + \lfloor L/4 \rfloor + \lfloor s / 2^{32} \rfloor) \operatorname{mod} 1023

where the division of s is an arithmetic shift right by 32. L has 25 bits. The
result equals L steps of the NCOs one sample at a time. With G the gap length
of the record, D the descriptor's dropped count and S its sample count, the
length is

.. math::

   L_{active} = G + D, \qquad L_{inactive} = \min(G + D + S,\ 2^{25} - 1)

for channels below and at or above the window's channel count. The channels at
or above it were not replayed, so their length also covers the window's samples.
Clipping sets the sticky error TIME_LOST. For the records of a range entry see
`Descriptors`_.

Operation
---------

Capture and window starts
~~~~~~~~~~~~~~~~~~~~~~~~~

``fe_window`` is sampled only in cycles with ``fe_valid``. A window starts at
the first sample with ``fe_window`` at 1 after a sample with it at 0, or after a
core reset. The 8-bit count WINDOW_STARTS counts every start, whether capture is
enabled or not. While capture is enabled, each window start takes the next
sequence number (+1 modulo 256), windows dropped whole included, unless the
number has come round (see `Sequence number wrap`_). A window is sealed when
``fe_window`` falls, at the first ``fe_valid`` sample with it at 0, or at once
on CTRL.CAPTURE_STOP, which also disables capture. Capture never starts inside
a window.

A stop meets a sample when the core access of its CTRL write falls in the
cycle in which the sample is on ``fe_i`` and ``fe_q`` with ``fe_valid``, because
both act in the next cycle. A stop that meets a sample of the window under
capture acts as a stop just before that sample. The sample is neither counted,
stored nor dropped, and the window is sealed with the samples before it, kept
or dropped as they were. Every register that counts or records the window
then holds what a stop between that sample and the one before it would leave,
a full ring at a word boundary included (`Registers after a stop on a window
sample`_). A stop that meets a window's first sample keeps the window from
being captured and from taking a number. WINDOW_STARTS counts it.

Arming
~~~~~~

Firmware reads WINDOW_STARTS, chooses the sequence number of the next window
and writes ARM with both. The write is accepted only if the count that it
carries equals WINDOW_STARTS as it stood before the core cycle of the write. An
accepted write enables capture from that cycle on, and the next window to start
gets the written number, a window that starts in the write's own cycle
included. Otherwise the write is refused with the sticky error ARM_LATE and
capture is left as it was. This prevents a window that started unseen between
firmware's read and its write from taking the number meant for the next one.

Descriptors
~~~~~~~~~~~

The descriptor queue has four entries. Each holds the first and last sequence
numbers (8 bits each), start word (11), sample count (16, 0 to 32,768), dropped
count (24, saturating) and a sealed flag. A normal entry has equal first and
last numbers. An entry is allocated when its window starts.

.. list-table:: Allocation at a window start
   :header-rows: 1
   :widths: 24 76

   * - Free entries
     - Outcome
   * - two or more
     - normal entry. If no ring word is free, the window is dropped whole
       (sample count 0, its periods counted as dropped) and OVERRUN is set.
   * - one
     - range entry with first = last = this window's number. The window is
       dropped whole and OVERRUN is set.
   * - none
     - the newest entry is then a range entry, and the window joins it. Its
       last number becomes this window's, its periods are added to the
       dropped count, the entry is unsealed until the window ends, and OVERRUN
       is set.

At most three normal windows therefore wait, plus range entries. A range entry
has one extrapolation only. A record whose number s is the entry's first number,
while s is below the last number, runs none. Its gap length is added to the
dropped count, which saturates at 2\ :sup:`24` - 1 and sets TIME_LOST as for
dropped samples, and the first number becomes s + 1. A range thus covers at
most about 4.1 s of gaps and windows together. The record whose number equals
the last number is applied once the entry is sealed, with L = G + D, where D now
holds the dropped periods and the earlier gaps of the whole range, and it
retires the entry. The channels stand at the start of the range's first window
until that extrapolation and at the start of the window after the range once it
has run. Applying each record as its own extrapolation would leave them short of
the dropped periods in between, an instant that HOLD_INFO cannot describe.

Overrun
~~~~~~~

Capture never overwrites a word in use. When a word's first sample finds no free
word, that sample and every later sample of the window are dropped and counted
in its descriptor, and OVERRUN is set. A window is thus always one contiguous run
of samples from its start. When the dropped count would pass 2\ :sup:`24` - 1 it
stays there and TIME_LOST is set, since the channel phases can then no longer be
trusted.

Gap records and pairing
~~~~~~~~~~~~~~~~~~~~~~~

A record carries the gap length G and the sequence number of the window that it
follows (format in *Interface*). It is held in a one-entry register. The
reference number REF is the first sequence number of the oldest unretired
descriptor. With the queue empty it is the number that the next window will get
if capture is enabled, and there is none if capture is disabled. In each cycle
with the register full, with d = (record number - REF) mod 256:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Condition
     - Outcome
   * - no REF
     - discarded without an error
   * - d ≥ 128
     - older than every waiting window, discarded, GAP_STALE
   * - d = 0
     - matches, held until its window's extrapolation starts. A range entry's
       first number below its last is applied in the first cycle in which
       capture counts no sample, that is at once at the front end's rate
       (see `Descriptors`_).
   * - 0 < d < 128, REF window being captured
     - held until that window is sealed. A range entry that a later window
       has joined counts as sealed.
   * - 0 < d < 128, REF window sealed or not yet started
     - out of order, discarded, GAP_ORDER

A lost record therefore leaves its window waiting, shown by STATUS.GAP_WAIT.
Firmware recovers with CTRL.FLUSH under the hold. When the record of the window
before the first armed one arrives after the arming, it is older than REF and
sets GAP_STALE, which firmware then clears.

Replay and groups
~~~~~~~~~~~~~~~~~

The oldest descriptor is replayed once it is sealed, the previous window's
extrapolation has started (or it is the first window since a reset or a flush),
and no hold is requested or granted. A window with no samples has no groups,
and only its extrapolation runs. At the start of each window's replay the
sequencer takes the channel count C from CHANNELS, and this value holds for the
window's groups and its extrapolation. Group g holds channels g·N_LANES to
g·N_LANES + N_LANES - 1 below C, and the lanes of a partial last group stay
idle. A channel with PRN 0 is replayed and written back but writes no dump
records.

The lanes of a group run every segment of the window back to back. At each
segment end the group's records are written in lane order, channel ascending,
and a segment end waits while fewer than ``N_LANES`` records are free. After the
last segment the states are written back and the next group is loaded. After the
last group the window's words are freed and its extrapolation runs once its
record is present. The extrapolator walks all 256 channels with
L\ :sub:`active` below C and L\ :sub:`inactive` from C up.

Hold and state access
~~~~~~~~~~~~~~~~~~~~~

Channel state belongs to firmware only while a hold is granted. Once CTRL.HOLD_REQ
is set, no new replay, group or extrapolation starts. The hold is granted
(STATUS.HOLD_GRANT) when no group is loaded in the lanes, every write-back is
done and the extrapolator's pipeline is empty. That is at a group boundary, after
an extrapolation's last write, or at once if the block is idle. A group already
loaded runs to the end of its window first, so the grant can wait for free dump
records, and firmware must keep freeing records while it waits. The end of a
window's replay is not a start, so a window whose last group has been written
back ends under the hold too. Its ring words are freed and it waits for its
record (STATUS.GAP_WAIT). A CHANNELS write under the hold between a window's
groups takes effect from the next window, because the window keeps the count
that it took at its replay start. Capture goes on during a hold. Clearing
HOLD_REQ drops the grant, and work resumes where it stopped.

Under the hold, firmware selects a channel in STATE_CHANNEL and writes
STATE_COMMAND. Command 1 loads the channel into STATE_WORD0 to STATE_WORD3, and
command 2 commits the four words to the channel in a single write of both
macros, so no half-written state is ever used. CHANNELS and CTRL.FLUSH also need
the hold. Without it they complete at once without effect and set ACCESS,
because an access that waited on a lane could deadlock against a full result
buffer.

Time reference
~~~~~~~~~~~~~~

HOLD_INFO, stable during the hold, tells which sample period each channel's
state refers to.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - HOLD_INFO
     - Channels refer to
   * - started = 0
     - the first sample period of the next window to be processed (nothing
       replayed or extrapolated since the core reset or the flush)
   * - started = 1, gap_applied = 1
     - the first period of the window after window_seq
   * - started = 1, gap_applied = 0
     - for channels of groups below next_group, the period after window_seq's
       last captured sample. For the others, and the channels at or above C,
       window_seq's first period.

The dropped periods of a window are applied with its extrapolation, together
with its gap, so a replayed group does not yet include them. HOLD_INFO changes
at three points only.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - HOLD_INFO
   * - replay start of a window with samples
     - started = 1, gap_applied = 0, next_group = 0, window_seq = the window
   * - group write-back
     - next_group + 1
   * - last write of an extrapolation
     - started = 1, gap_applied = 1, window_seq = the descriptor's last number.
       Skipped when the next window's replay has started during the
       extrapolation, since HOLD_INFO then already describes that window.

A window without samples, a range entry included, has no replay start, so until
its extrapolation HOLD_INFO still describes the window before it. After
CTRL.CAPTURE_STOP the periods after the stop are counted nowhere, so firmware
rewrites the channels before it arms again.

Flush
~~~~~

CTRL.FLUSH, under the hold, discards every descriptor, the gap register and the
ring contents, and ends a capture in progress without sealing it. Every ring word
is freed and a word waiting in the write buffer is dropped, but the head word is
kept, so the next window starts where the ring stood (`Ring addressing`_).
Capture stays enabled or disabled as it was, and the next window start under
capture gets the next number. A window that starts in the flush cycle uses up
its number and is not captured (*Interface*, Flush). HOLD_INFO returns to 0. The
dump ring, WINDOW_STARTS and ERRORS are kept. No replay, group, window end or
extrapolation starts in the flush cycle, also when the write releases the hold,
so nothing acts on the flushed queue.

Sequence number wrap
~~~~~~~~~~~~~~~~~~~~

When a window starts under capture while the queue is not empty and the number
it would get equals the first number of the oldest waiting descriptor, the
numbers have come round, and a record of the new window would be paired with
the old one. That window is not captured, capture is disabled and TIME_LOST is
set. This takes 256 outstanding windows, for example a lost record left without
a flush for about 5 s at one window every 20 ms. Firmware must flush, rewrite
the channels and arm again, in that order, because channels rewritten before
the flush would be carried through windows that were never captured.

Registers after a stop on a window sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists every register that counts or records a window's samples, by
its name in the base's RTL, for a window with start word b and gap length G
whose sample k (k ≥ 1, counted from 0) meets the stop. Of samples 0 to k - 1,
the first j were kept and the rest dropped. In keep mode j = k. Once a window
drops, it drops from a word's first sample on (`Overrun`_), so j is a multiple
of 16 in drop mode, and 0 for a window dropped whole.

.. list-table:: Window registers after a stop that meets sample k
   :header-rows: 1
   :widths: 28 24 48

   * - Register (RTL)
     - Seen as
     - Holds after the stop
   * - ``capture.in_window_sample``, ``keep_sample``, ``drop_sample``
     - ``win_keep``, ``win_drop`` to the descriptor queue
     - low for sample k, so neither strobe counts it
   * - ``capture.mode``
     - STATUS.CAPTURING
     - idle from the cycle after the stop
   * - ``capture.capture_enabled``, ``next_seq``, ``window_starts``
     - STATUS.CAPTURE_EN, ARM, WINDOW_STARTS
     - capture disabled. NEXT_SEQ and WINDOW_STARTS keep their values, since
       the window was counted and numbered at its start.
   * - ``capture.nibble_index``, ``pack``
     - none
     - sample k is not packed, and the index returns to 0
   * - ``capture.head_word``
     - start word of the next window
     - b + ceil(j / 16), modulo 2,048
   * - ``capture.used_words``
     - ring space
     - ceil(j / 16) words taken by the window, none for sample k. The
       window's release after its last group frees the same number.
   * - ``capture.wbuf_valid``, ``wbuf_word``, ``wbuf_data``
     - padded last word, ring word b + ceil(j / 16) - 1
     - keep mode with j mod 16 ≠ 0: samples 16·floor(j / 16) to j - 1 in
       nibbles 0 to (j - 1) mod 16 and code 0000 above, loaded in the
       stop's cycle and written once its macro is free. With j mod 16 = 0 no
       word is padded, because sample j - 1 completed the last word. Sample k
       never reaches the buffer.
   * - ``capture.overrun``, ``core_regs.errors[0]``
     - ERRORS.OVERRUN
     - not set by sample k, also with the ring full at a word boundary. The
       flag keeps the value that earlier drops gave it.
   * - ``core_regs.irq``
     - ``irq`` with IRQ_ENABLE bit 8
     - no rise caused by sample k
   * - ``desc_queue.samples`` of the window's entry
     - descriptor sample count
     - j
   * - ``desc_queue.dropped``
     - descriptor dropped count
     - k - j. Sample k adds nothing, so it sets no TIME_LOST either.
   * - ``desc_queue.start_word``, ``first_seq``, ``last_seq``, ``sealed``
     - descriptor
     - start word b and the window's number as at its start. The entry is
       sealed in the cycle after the stop.
   * - ``chan_seq.window_samples`` and the segment counters
     - replay
     - j samples in ceil(j / 4,092) segments, every one a captured sample.
       A window with j = 0 has no replay and only its extrapolation runs.
   * - ``result_buf`` segment header
     - DUMP word 0 of the last segment's records
     - millisecond index ceil(j / 4,092) - 1 and sample count
       j - 4,092·(ceil(j / 4,092) - 1)
   * - ``chan_seq.ex_len_active``, ``ex_len_inactive``
     - extrapolation length L
     - G + k - j for channels below C, G + k for those from C up
   * - ``chan_seq.hold_info``
     - HOLD_INFO
     - as after any replay: groups below next_group refer to the period
       after sample j - 1 until the extrapolation (`Time reference`_)

As after every stop, the periods after it are counted nowhere, so firmware
rewrites the channels before it arms again.

Epoch and interrupt
~~~~~~~~~~~~~~~~~~~

An epoch timer counts SAMPLE_CYCLES core cycles per sample period (values below
2 act as 2) and 4,092 sample periods per epoch. ``epoch`` is high for one cycle
at each epoch's end, so pulses are 4,092 × SAMPLE_CYCLES cycles apart. The timer
runs freely from the release of the core reset, counted from the first cycle
after the reset synchronizer (the second cycle after the one in which ``rst_n``
rises), so the first pulse comes 4,092 × SAMPLE_CYCLES cycles after it. It is
unrelated to ``fe_valid``. ``irq`` is high while DUMP_READY or an error bit is
pending and enabled in IRQ_ENABLE.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Port
     - Functional period
     - Scan shift period
   * - ``core_clk``
     - ``clk``
     - 7.637 ns base, 7.41 ns ECO revision, 6.98 ns speed grade
     - 40 ns
   * - ``port_clk``
     - ``reg_clk``
     - 20 ns
     - 40 ns

The two clocks are asynchronous. The only crossings are the register handshake
and each reset's copy in the other domain. The dump macros are written on
``core_clk`` and read on ``port_clk`` with no synchronizer, which is safe because
firmware reads a record only after DUMP_WRITE, passed through the handshake, has
shown it complete. Setup uncertainty is 3% of the period, and never less than
0.23 ns on ``core_clk``, which is more than 3% of the speed grade's period; hold
uncertainty is 50 ps, with 5% on-chip variation on cells and nets.

Every path between the two clocks, and from each reset input, is bounded by a
maximum delay of one core period of the revision (7.41 ns for the base and the
ECO revision, whose layout is the same; 6.98 ns for the speed grade), with the
clock latency left out. The bound follows the slower of two needs:

- The handshake's qualified data (address, write data and direction to the
  core; read data to the port) is launched with or before its request or
  acknowledge. The receiving side samples it at the earliest one cycle after
  its two-flop synchronizer shows the request or acknowledge, that is at least
  two destination cycles after that signal could first be captured: 13.96 ns
  into ``core_clk`` at 6.98 ns, 40 ns into ``port_clk``. Any bound under two
  core cycles keeps the data settled before it is sampled.
- The synchronizers' inputs and each reset's assertion must reach all their
  flops within one cycle of the faster clock, so that a request, an
  acknowledge or a reset is seen by a known edge and no two flops of one
  domain see it more than one cycle apart. That needs one core period.

One core period meets both, so the speed grade is bounded to 6.98 ns, its own
period: a bound left at 7.41 ns would let a crossing or a reset take longer
than one cycle of the grade's faster clock. The specification's limit on any
such bound is 7.41 ns, which 6.98 ns keeps. The bound is ``crossing_bound`` in
the constraints, 7.41 ns unless the revision's sign-off configuration gives
``CROSSING_BOUND``.

Each reset asserts its own domain at once and is released there through a
two-flop ``reset_sync``. Its copy in the other domain, which clears that side of
the handshake, is a ``reset_sync`` that asserts and releases through two flops
of that domain's clock, so every register that the copy clears changes on an
edge of the clock that samples it, and a reset of one domain alone leaves no
half-finished transfer. ``test_mode`` bypasses all four. No interface accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 80 ns
     - capture, WINDOW_STARTS, descriptors, gap register, sequencer, lanes,
       extrapolator, dump pointers, epoch timer, every core register to its
       reset value, and through its copy the port's half of the handshake
   * - ``reg_rst_n``
     - 80 ns
     - the port side: ``reg_ack``, the request in progress, the port's half
       of the handshake, and through its copy the core's half

80 ns is four ``reg_clk`` periods and more than ten ``core_clk`` periods. The
core reset's copy in the port domain is asserted at the second ``reg_clk`` edge
after the fall, at most 40 ns later, and released at the second edge after the
rise, so an 80 ns reset holds it for at least three ``reg_clk`` cycles. The port
reset's copy in the core domain follows within two core cycles in the same way.
Each copy thus clears its half of the handshake, and each release passes its
two flops. Macro contents are not cleared.
The channel states survive a core reset in the state RAM, but firmware must
treat them as unknown and write them before it arms.

Revisions
~~~~~~~~~

The base revision runs at 130.94 MHz with 32 core cycles per sample. A
customer's NTN schedule with shorter GNSS windows needs the same replay sooner,
so the ECO revision runs at 135.04 MHz (7.41 ns) with 33 cycles per sample. The
RTL is the same, and firmware writes 33 to SAMPLE_CYCLES. Because an ECO may only
resize, buffer and move cells, the RTL is designed for 7.41 ns from the first
synthesis. The base layout is closed at 7.637 ns and the ECO rounds recover what
is left at 7.41 ns, each touching at most 3% of the instances, with outline,
pins, macros and clock tree frozen. Port budgets are given as fractions of the
period, so every revision keeps them. In releases 1.0 and 1.0.1 the base,
repaired at its own period, already met 7.41 ns at sign-off, so the rounds changed no cell and
both revisions share one database (run record *ECO rounds of the faster
revision*).

A speed grade at 143.22 MHz (35 cycles per sample) is reached the same way,
by ECO rounds of its own on the same closed base, timed at 6.98 ns (143.27 MHz,
the nearest 10 ps step not slower than that rate). Its outcome is in the run
record *ECO rounds of the speed grade*.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 14 38

   * - Revision
     - ``core_clk``
     - SAMPLE_CYCLES
     - Crossing bound
     - Sign-off configuration
   * - ``gbb`` (base)
     - 130.94 MHz, 7.637 ns
     - 32
     - 7.41 ns
     - ``signoff/gbb.toml``
   * - ``gbb_eco``
     - 135.04 MHz, 7.41 ns
     - 33
     - 7.41 ns
     - ``signoff/gbb_eco.toml`` (bench and gate-level runs at 33)
   * - ``gbb_fast`` (speed grade)
     - 143.27 MHz, 6.98 ns
     - 35
     - 6.98 ns
     - ``signoff/gbb_fast.toml`` (bench and gate-level runs at 35)

Firmware writes the revision's SAMPLE_CYCLES after every core reset. The port
budgets at 6.98 ns are 2.83 ns for the samples and 3.39 ns for the gap link,
the interrupt and the epoch; the register port keeps its 9 ns of 20 ns.

Gap wait timeout revision ``gbb_fix``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gbb_fix`` is the 135.04 MHz revision with a timeout on the wait for a gap
record in ``core_regs`` (*Interface*, Gap wait timeout). A lost record otherwise
leaves replay stalled until firmware polls STATUS.GAP_WAIT, or until a later
record arrives and sets GAP_ORDER, and GAP_WAIT alone cannot raise an
interrupt because it is high between every replay's end and its record. It
runs at 7.41 ns with 33 cycles a sample.

The change is kept as patches of the RTL of ``core_regs``, of the reference
model and of the testbench, which the build applies to copies in
``build/fix/src`` (``make fix-sources``), so the base's files never see it. The
patched RTL adds 19 registers: GAP_TIMEOUT (8), the wait count (8), the late
condition of the previous cycle (1), ERRORS bit 6 and IRQ_ENABLE bit 14.

``gbb_fix`` is a new layout of the patched RTL on the base's floorplan, closed
at 7.41 ns directly: the same die and core, macros, power grid and pins
(``flow/pins.tcl``, which every revision on this outline sources after its
floorplan). Only the standard cells, the clock tree and the routing differ from
the base. Spare clusters are placed after the clock tree (`Spare cells`_). Its
settings, ``flow/stepping/settings.tcl``, serve ``gbb_metal`` and
``gbb_capture_fix`` too: placement, repair and closing at 7.41 ns, with the
closing repair's wider electrical margin and second pass of ``gbb_lp``. The
final netlist is proved equal to the synthesized patched RTL before sign-off.
The sign-off configuration keeps the locked limits, ``period_ns`` at most 7.41
and 33 cycles a sample, and holds ports, pins, pin order and outline against
the base's unfilled routed DEF.

The functional ECO that made ``gbb_fix`` on the base's closed database in
releases 1.4 to 1.7 (the patched registers' cones copied in, timing rounds
within their scope, three proofs) is kept in ``eco/`` and ``eco/make/``,
outside the build (run record *Functional ECO of the register block*).

Spare cells
~~~~~~~~~~~

Every stepping on the base's floorplan (``gbb_fix``, ``gbb_metal``,
``gbb_capture_fix`` and ``gbb_lp``) places spare cells once its clock tree and
the tree's repairs are in, so that a later change can be made in metal and via
layers alone. Each spare cluster holds the gates that a late change in this
block is most likely to need:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Typical use
   * - sg13g2_inv_2
     - 2
     - polarity, a select or enable inverted
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - an added qualifier of an enable or a decode
   * - sg13g2_a21oi_2, sg13g2_o21ai_1
     - 1 each
     - an AND-OR or OR-AND term of a read or next-state function
   * - sg13g2_mux2_2
     - 1
     - a field selected from another source
   * - sg13g2_xor2_1
     - 1
     - a constant bit or a register bit changed in place
   * - sg13g2_buf_4
     - 1
     - a long new wire
   * - sg13g2_sdfrbpq_1
     - 1
     - a new register bit, with the scan and reset pins of the design's flops
   * - sg13g2_tielo
     - 4
     - the 27 inputs of the cluster, at most 8 a tie cell

A cluster is 16 cells, 58.08 um of row and 219.5 um2. Every input is tied low
through the cluster's tie cells, the flop's clock and reset pins too, and every
output floats. The flops join no scan chain and no clock net. The cells are
named ``spare_NN_CELL_K`` (cluster NN), so scripts find them by name.

Clusters are placed on a grid of 180 um over the standard cell area and on a
grid of 90 um over the middle half of the ``core_regs`` registers and of the
sequencer's control registers (all but its state-word and write-back data
registers, and the window-start registers beside the capture unit), where a
late change is most likely. A point within 20 um of a macro stack gets no
cluster. A stack is a column of macros less than 150 um apart, with the pin
channels between them, and reaches the core edge where it stands within 100 um
of it, so no spare lies in a pin channel and the channels keep three quarters of
their tracks free. The spares are placed in free sites with every other cell
locked, so no existing cell moves, and a cluster that finds no room within 80
um of its point is left out. The spares must come to 1 to 2% of the instances.
The layouts of record carry 59 clusters in ``gbb_fix`` (12 on the dense grid,
944 cells, 13,167 um2, 1.60% of the instances), 68 in ``gbb_metal`` (1.83%),
51 in ``gbb_capture_fix`` (1.37%) and 63 in ``gbb_lp`` (1.75%). The points
left out are crowded points of the dense grid, which differ with each
placement.

ID stepping ``gbb_metal``
~~~~~~~~~~~~~~~~~~~~~~~~~

``gbb_metal`` is ``gbb_fix`` with the stepping field of ID (bits 15:8) reading
0x02 (*Interface*, ID), so that firmware can tell the stepping apart by reading
ID. It runs at 7.41 ns with 33 cycles a sample. The change is a patch of
``core_regs`` on top of ``gbb_fix``'s patches (``make metal-sources``), and the
layout is a new one of the patched RTL with ``gbb_fix``'s settings, floorplan
and pins. The sign-off configuration keeps the locked limits, ``period_ns`` at
most 7.41 and 33 cycles a sample, and holds ports, pins, pin order and outline
against ``gbb_fix``'s unfilled routed DEF.

A change of this size can also be made in metal and via layers alone on a
stepping's routed database with its spare cells. The scripts that did so for
``gbb_metal`` and ``gbb_capture_fix`` in releases 1.5 to 1.7 are kept in
``eco/`` and ``eco/make/``, outside the build (run records *Metal-only
revision* and *Metal-only erratum fix*):

* Both netlists are simulated from the same random register, port and macro
  values, and the registers whose next state differs are the changed ones.
  Each changed register's new input is its old input XOR the difference, taken
  by a spare XOR2 from a net of the layout that gives the difference on every
  vector. No cell is added, removed, moved or resized.
* Only the changed nets are routed, from Metal2 up, in a scratch layout in
  which every other net is a special net with its wires as they are, and their
  wires are spliced into the patched DEF. Fill is redrawn only in windows
  around the old and new wires of the changed nets.
* The rewired netlist is proved equal to the patched RTL, and the layers below
  Metal1 are compared with the start's GDS.

Test
----

The block has full scan with eight chains. Chains 0 to 6 hold the ``core_clk``
flops, balanced in length, and chain 7 the ``port_clk`` flops, so no chain mixes
clocks. Flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement. No chain ends on a synchronizer's
first stage. The clock gates are sg13g2_slgcp_1 with their test enable on
``scan_en``. In shift mode ``scan_en`` and ``test_mode`` are 1, both clock ports
carry the 25 MHz shift clock, and the reset synchronizers are bypassed.

Throughput
----------

A lane correlates one millisecond (4,092 samples) in 1,023 cycles at four samples
a cycle. Overheads may add at most 3%, which is the locked goal of 1,054 cycles
per replayed millisecond of one group (``bench_ms_cycles``).

.. list-table:: Cycles per millisecond of one group, 4 ms window
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Four lanes
     - Eight lanes
   * - segment, 4,092 samples at four a cycle
     - 1,023
     - 1,023
   * - dump drain, records three at a time, one word of each a cycle
     - 16
     - 24
   * - group switch over four milliseconds, about 11 cycles at four lanes and
       19 at eight (one write-back and one load a lane)
     - 2.75
     - 4.75
   * - sum if every drain stalled the lanes
     - 1,041.75
     - 1,051.75

Since the lanes' dump registers let the drain overlap the next segment, the sum
is an upper bound, and the goal is met at every lane count. The testbench's
workload prints ``FIGURE ms_cycles N``. N is the cycles from a window's replay
start to its last record write, divided by the window's milliseconds times its
number of groups, over a window of at least 4 ms and at least four groups. At
four lanes the workload measures 1,033 (run record *Sign-off*).

At the base clock a millisecond of real time is 4,092 × 32 = 130,944 cycles.
Replaying all 256 channels (64 groups at four lanes) takes at most
64 × 1,054 = 67,456 cycles per millisecond of window, about 52% of real time,
plus 1,028 cycles of extrapolation per window.

Floorplan
---------

Outline
~~~~~~~

The macros take 10 × 93,181 um² (784.48 × 118.78 um) and 3 × 96,267 um²
(702.83 × 136.97 um), 1.2206 mm² in all. The standard cells are estimated at
about 0.50 mm² at synthesis, from 32,000 logic cells at an average of 15.6 um²
(one in five a flop of about 50 um², the rest gates of about 7 um²). At the
specification's starting utilization of 56%, counting cells and macros over the
core as the floorplan and placement tools report it, the core is
(0.50 + 1.2206) / 0.56 = 3.07 mm². As a 3:2 rectangle that is 2,146 × 1,431 um.
The core sits 10 um inside the die edge. The outline is fixed at RTL freeze with
the same formula from the frozen netlist's cell area, and the die area then joins
the locked limits.

Macros are never rotated, so their Metal2 pins on the bottom edge stay on the
grid. They block Metal1 to Metal4, and TopMetal1 carries no signals, so no signal
crosses a macro north to south. Macros are therefore placed in facing pairs (R0
above, MX below) that share a pin channel opening towards the logic that they
serve.

Columns
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Contents, north to south
   * - West
     - four snapshot pairs against the west edge, centred in height, pair p
       with ``snap_ram``\ (2p + 1) (R0) above ``snap_ram``\ (2p) (MX),
       p = 3 at the north to p = 0 at the south. The pair read
       registers sit in the channels, and the bank and quarter mux and the
       capture logic at the column's east side at mid-height. The sample pins
       enter through the free rows at the column's south end.
   * - Centre
     - the sequencer at the top beside the state channel, then the lanes
       stacked north to south with their repeater registers
   * - East
     - ``state_ram0`` (R0) above ``state_ram1`` (MX) at the north edge, the
       extrapolator at the state channel's west mouth under the gap pins, the
       register port and result buffer logic beside the east pins, then
       ``dump_ram0`` (MX, pins up to that logic), and ``dump_ram1`` (R0) above
       ``dump_ram2`` (MX) at the south

On the frozen core (1,519.56 um high), the west stack is four pairs of
2 × 118.78 + 100 = 337.56 um and three gaps of 10 um between pairs that stand
back to back, 1,380 um, which leaves 139 um of free rows at its ends. The east
column holds the state pair (347.56 um), ``dump_ram0`` (136.97 um), a 10 um gap
and the dump pair (333.94 um), 828 um in all, which leaves 691 um for the
register port, result buffer and extrapolator. Between the two 784.48 um columns
and their 10 um halos, the centre band is about 688 um wide.

The dump macros sit against the column's west side, which leaves a strip of
784.48 - 702.83 = 81 um along the east edge. Through it the B-port nets of
``dump_ram1`` and ``dump_ram2`` (about 84, read data, address and selects)
reach the register port logic on Metal2 and Metal4, where they need about
27 um. The A-port nets enter the pair's channel from the centre band.

Pin channels
~~~~~~~~~~~~

A channel carries its nets on Metal3 and Metal5, the horizontal layers, at about
75% of their tracks. At a 0.48 um pitch a channel of width W offers
2 × 0.75 × W / 0.48 = 3.125 W usable tracks.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Channel
     - Nets
     - Width needed
     - Width
   * - snapshot pair
     - about 145: 64 read data after the select, 64 write data, two
       addresses, selects and write enables
     - 46 um
     - 100 um
   * - state pair
     - about 275: 128 read bits, 128 write bits, address, enables and masks
     - 88 um
     - 110 um
   * - dump pair
     - about 166: A-port data, addresses and enables, B-port read data,
       addresses and selects of both macros
     - 53 um
     - 60 um

The widths were first 60 um and 90 um. On the first routed layout the wires at
the busiest cut of two snapshot channels and of the state channel exceeded 75%
of the horizontal tracks, because the placer filled the channels with logic
whose own wires also leave by the mouth. The frozen core left 300 um of free
rows at the west column's ends, so the snapshot channels are 100 um wide, and
the state channel is 110 um. Soft placement blockages keep cells out of the
first 200 um of each snapshot channel from its mouth and out of the whole state
channel, whose interior otherwise took 1,800 extrapolator cells. Buffers that
timing repair inserts may still stand there. The run record *Closure of the
base* gives the profiles. The horizontal layers' tracks are in fact 0.42 um
apart, and the 14% of tracks that this derivation leaves unused covers the
Metal5 stripes that run along the channels. A halo on a pin side is no wider
than the channel, since the platform's default of 40 um would fill it. The
halos are 4 um on a macro's north and south edges and 10 um on its east and
west edges, and the 10 um gap between macros that stand back to back is a
placement blockage.

Power grid
~~~~~~~~~~

The grid uses Metal1 follow-pins along the rows, horizontal Metal5 stripes,
which also run over the macros and join their Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 stripes, which carry the block's
supply pins. TopMetal2 belongs to the chip. Signals use Metal1 to Metal5. The
feed from the chip and the share of the IR-drop limit are given in
*Integration*.

Metal fill
~~~~~~~~~~

The block is filled on Activ, Metal1 to Metal5 and TopMetal1 inside its
outline, so that each of these layers meets the kit's density rules over the
block without help from the chip. TopMetal2 belongs to the chip and carries no
fill. The minimums are 35% over the whole area for Activ and Metal1 to Metal5
and 25% for TopMetal1, and 25% in every 800 x 800 um window for Activ and
Metal1 to Metal5 (SG13G2 Layout Rules, sections 5.6, 5.16, 5.17, 5.18 and
5.22). The maximums are 55% (Activ), 60% (Metal1 to Metal5) and 70%
(TopMetal1) over the whole area, and 65% (Activ) and 75% (metal) in a window.
Without fill the block has 18 to 21% on Metal2 to Metal5, with 11 to 15
windows below 25% on each, 28.1% on Metal1, 8.9% on TopMetal1 and 33.7% on
Activ.

Fill is the last stage of every revision. Metal fill is drawn by the router's
density fill into the database, so that the DEF, the extraction and sign-off's
layout checks see it, and it is streamed on the kit's filler data type (22).
Activ fill is drawn into the GDS alone, since the database holds no Activ. The
ECO rounds still start from the unfilled closed database, so fill is drawn
again after each round.

.. list-table:: Fill rules
   :header-rows: 1
   :widths: 14 20 12 16 38

   * - Layer
     - Squares (um)
     - Space between
     - Space to other shapes
     - Kit rules kept
   * - Metal1 to Metal4
     - 5.0, 3.0, 2.0, 1.0
     - 0.6 um
     - 0.6 um, 1.0 um to the outline
     - MFil.a1, a2 (width 1 to 5 um), MFil.b and MFil.c (0.42 um), section 5.18
   * - Metal5
     - 4.0, 2.0, 1.0
     - 1.0 um
     - 1.0 um, 1.0 um to the outline
     - as Metal1 to Metal4
   * - TopMetal1
     - 8.0, 5.0
     - 3.0 um
     - 3.0 um, 3.0 um to the outline
     - TM1Fil.a, a1 (width 5 to 10 um), TM1Fil.b and TM1Fil.c (3 um), section 5.23
   * - Activ
     - 5.0, 3.0, 2.0, 1.0
     - 0.6 um
     - 1.5 um to every cell and macro outline, 1.0 um to the block outline
     - AFil.a, a1 (width 1 to 5 um), AFil.b (0.42 um), AFil.c (1.1 um to
       Cont and GatPoly), AFil.c1 (0.42 um to Activ), AFil.d (1.0 um to
       NWell), section 5.6

Each gap takes the largest square that fits, then the smaller ones. The spaces
are wider than the kit's minimums. Metal1 to Metal4 must reach 35% between the
wires of the logic area, where gaps are narrow; with 1.0 um spaces Metal2 and
Metal3 stayed near 33% and two windows of the east half stayed below 25%, so
the space is 0.6 um there, about three times the wires' minimum space. The
layouts on ``gbb_fix``'s outline (``gbb_fix``, ``gbb_metal``, ``gbb_lp`` and
``gbb_capture_fix``) keep only the kit's 0.42 um on Metal2, between fill
squares and to other shapes, because with 0.6 um their Metal2 window at
(800, 400) um held 24.9 to 25.6%. Over
the SRAMs, whose own metal ends at Metal4, Metal5 and TopMetal1 are open and
the maximums bind instead: 4 um squares at a 5 um pitch cover 64%, and 8 um
squares at an 11 um pitch 53%, which keeps the windows over the macros below
75%. The fill keeps its space from the outline, so the chip's own wires along
the block's edge keep theirs. Rows leave no room for Activ fill between cells,
so Activ fill stands only in the halos, channels and the margin between core
and outline. The 1.5 um from a cell outline covers every Activ, GatPoly, Cont
and NWell shape of the cells and macros, which the merged GDS was checked
against.

Nets near setup keep fill farther away. The fill stage times the revision at
its period on sign-off's extraction of the unfilled layout (slow corner) and
takes every net of a path within 0.15 ns of setup, clock nets of those paths
included; its report is ``8_fill_critical.rpt`` beside the layout. Around
their wires no fill is drawn within 1.5 um on the same layer, or within 1.0 um
on the layers above and below, and the usual space comes on top. On the speed
grade they are mostly the state RAMs' read data in the state channel, the
lane accumulators and the capture's pair words; the base and the ECO revision
have none at their periods. Without this keep-out, fill took 0.167 ns from the
speed grade's setup slack, as run record *Metal fill* shows.

Sign-off's extraction does not count fill, the router's does. Timing with fill
is therefore an own check of each revision: sign-off's parasitics, with each
net's ground capacitance raised by what the router's extraction of the same
layout gains with fill (scaled by the ratio of the two extractions at the
corner), timed with the sign-off constraints in both modes at the slow and
fast corners. The hand-off SPEF and Liberty views carry the same fill load.

Sizing
------

``N_LANES`` (4 to 8) is the sizing parameter. It is set to the lane count whose
logic cell count (the synthesized netlist without buffers and ties) comes
nearest 32,000. Replay capacity scales with the choice, since a window needs
ceil(C / ``N_LANES``) groups, and the dump drain with it. The first synthesis at
7.41 ns gave these counts (run record *Trial synthesis and the lane count*):

.. list-table::
   :header-rows: 1

   * - N_LANES
     - 4
     - 5
     - 6
     - 7
     - 8
   * - logic cells
     - 46,282
     - 53,698
     - 59,907
     - 67,765
     - 75,716

A lane takes about 7,400 logic cells and the rest of the block about 16,700, so
no allowed count reaches the planned size. ``N_LANES`` is 4, the nearest.

RTL freeze
----------

The RTL is frozen at commit e3f9d43. Its synthesized netlist at 7.41 ns holds
48,374 cells: 46,459 logic cells, 1,892 buffers, 10 ties, 6,562 registers, 8
clock gates and the 13 macros. The standard cells take 714,775 um2 and the
macros 1,220,605 um2. At 56% utilization the core is 3,456,036 um2, which as a
3:2 rectangle on the row and site grid is 2,276.64 x 1,519.56 um. With the
core margins of 10.08 um and 11.34 um the die is 2,297.28 x 1,542.24 um, or
3,542,966 um2. The floorplan derivation above was made for the planned
2,146 x 1,431 um core. On the frozen core the centre band is about 690 um
wide. The core size is set in the flow's settings from here on, and the
floorplan stops if a netlist fills it by more than a point above or below 56%.
A later RTL change needs a reason from a report, a review or a failing test.

Two changes were made after the freeze. Synthesis warned (SV-276) that the
register port's dump read could pass the end of its three-entry array, which
leaves a value that the netlist may choose. The read now selects from four
entries, the fourth zero, as the guard before it did (commit c0d7b83, run record
*Equivalence and undefined values*). The netlist then held 48,077 cells. Tests
at the ports then failed on seven rules of *Specification* and *Interface*,
and the resets' copies were found to clear the other domain's half of the
register handshake at any time (commit 5fcf93f, run record *RTL repair*). The
netlist now holds 48,028 cells.

Derivative ``gbb_compact``
--------------------------

``gbb_compact`` is the cost-down derivative of the 135.04 MHz revision
``gbb_eco``: the same function, ports, pin edges, register map and ID
(0x6BB0_0104 at four lanes, 33 cycles a sample), the same state and dump
macros, and a snapshot ring held in two 1P 1024x64 macros instead of eight
1P 256x64. It is a new layout with its own outline, closed at 7.41 ns
directly, not an ECO. Its sign-off configuration is ``signoff/gbb_compact.toml``
(level ``gbb_compact``, locked limits in ``signoff/gbb_compact.limits.toml``),
its file list ``design_compact.json`` and its build folder ``build/compact``.
The base's RTL files stay as they are: the derivative's top, capture unit and
macro wrapper are in ``rtl/compact/`` and take the place of ``rtl/gbb.sv`` and
``rtl/capture.sv`` in its file list. ``N_LANES`` stays 4.

Derivative memories
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Instances
     - Macro
     - Contents
     - Size
   * - ``snap_ram0``, ``snap_ram1`` (wrapper ``sram_sp_1024x64``)
     - 1P 1024x64 (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     - ring of 2,048 words of 16 samples, 8.008 ms
     - 784.48 × 336.46 um, 263,946 um² each
   * - ``state_ram0``, ``state_ram1``
     - 1P 256x64
     - as in ``gbb``
     - 784.48 × 118.78 um
   * - ``dump_ram0`` to ``dump_ram2``
     - 2P 256x32
     - as in ``gbb``
     - 702.83 × 136.97 um

The macros take 1,003,053 um² (from their LEF sizes), against 1,220,611 um² in
``gbb``.

Ring word w (0 to 2,047) is row w >> 1 (bits 10:1 of w) of ``snap_ram``\ (w mod
2). Samples and quarters sit in a word as in ``gbb`` (*Ring addressing*), and the
ring's allocation, release, overrun and flush rules are unchanged, so a flush
keeps the head word here too. Consecutive words alternate between the two
macros.

Read pipeline
~~~~~~~~~~~~~

The 1024x64 macro's clock-to-output at the slow corner is 7.27 to 7.41 ns, 7.64
to 7.78 ns with the 5% derate, longer than the period, and the macro's datasheet
promises an access in one cycle only. So a snapshot read takes two cycles, and
no macro is accessed, read or write, in the cycle after any of its accesses.

.. list-table:: Snapshot read of the derivative
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - c
     - the replay counter's register gives the word; its address (bits 10:1),
       chip select and write enable low reach macro m = bit 0 of the word, which
       takes them at the edge that ends c. The read request is registered in
       ``read_1[m]``.
   * - c + 1
     - macro m is not accessed; its output settles. ``read_2[m]`` takes
       ``read_1[m]``.
   * - c + 2
     - macro m's output is registered in its 64-bit read register
       ``read_reg[m]`` at the edge that ends c + 2, enabled by ``read_2[m]``,
       the read request delayed by two flops. The register sits in the pair's
       pin channel under the ``A_DOUT`` pins.
   * - c + 3
     - the 2:1 bank select (``read_reg[0]`` or ``read_reg[1]``, by bit 2 of the
       quarter) and the quarter mux (bits 1:0) drive the sample bus register at
       the edge that ends c + 3
   * - c + 4
     - a repeater register beside each pair of lanes drives the lanes' ``smp_*``
       inputs, as in ``gbb``

The quarter's controls (valid, first, last, count, select) follow the address
through three registers, so that the quarter in the address stage in cycle t
is selected in t + 3 and reaches the lanes at the end of t + 4. Replay reads one
word every four cycles, alternating between the macros, so in steady state each
macro is read once in eight cycles. A read register holds its word through the
four cycles of its quarters: the next read of the same macro comes in a later
address cycle than any quarter of the word, and loads two cycles after it, when
the word's last quarter has passed the select. Against ``gbb_eco`` replay gains
one cycle of latency, from the address to the lanes, and no cycles a millisecond.

Segment and group starts
~~~~~~~~~~~~~~~~~~~~~~~~

Inside a segment, consecutive reads go to different macros. Only the first
quarter of a segment, which is read whatever its position in the word, can
access a macro out of that rhythm. The sequencer starts the next segment of a
window (``seg_go``) at the earliest in the cycle in which the running one passes
its last quarter, and then the new segment starts inside the word of that last
quarter unless its start is a multiple of four. Such a segment takes the word
from its read register and does not read it again. Segments 1, 2, 3, 5, 6 and 7
of a window, counted from 0, start so when the sequencer does not pause between
them. Reading the word again would access its macro in the cycle after its read
(segments 3 and 7, whose previous segment's last quarter begins the word) or
block the macro's writes for six cycles (segments 1, 2, 5 and 6). The word is
part of a window that is still being replayed, so capture cannot have written it
again. A segment that starts after a pause, or the first segment of a group or
window, reads its first word in its first cycle. The sequencer starts a group or
a window only from its idle state, more than fifteen cycles after the last read,
so that read never follows an access of its macro.

Write buffer
~~~~~~~~~~~~

A full word, or the last word of a window padded with zero nibbles, enters a
write buffer four words deep. The oldest word writes macro m in cycle t only if

- replay does not read macro m in t,
- macro m was not accessed, read or written, in t − 1, and
- replay will not read macro m in t + 1, which the replay counter knows a cycle
  ahead: the next quarter of a running segment that begins a word, or the first
  word of a segment that the sequencer starts in t.

So each read blocks its macro's writes for three cycles (the one before, its own
and the one after), and in steady replay each macro is read once in eight
cycles. Consecutive words alternate macros, and one write blocks its macro in
the next cycle only. Words arrive faster than one in sixteen cycles only at
window ends: with ``fe_valid`` in consecutive cycles, a window of 16n + 1
samples completes a word at t and the padded word at t + 2, and a window of one
sample after one sample outside a window pushes its padded word two cycles
later again. The descriptor queue holds at most two windows besides the one
being replayed, so such a burst holds at most three words, while the oldest word
waits at most three cycles and the next at most four. Four words cover the
burst with one to spare. An assertion checks in every simulation that a word is
never pushed into a full buffer, and that replay never reads a word that still
waits in it.

Access rule and its checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Assertions in the capture unit, from the macro pins alone, check in every
simulation that

- no macro is accessed (chip select high, read or write) in the cycle after any
  of its accesses, and
- each read register's load enable is high exactly at the edge that ends the
  second cycle after a read of its macro (chip select high, write enable low).

A simulator's model of the macro that gives the read word at the edge that
takes the address would let a register that loads a cycle early pass. The
derivative's simulation view of the macro
(``rtl/compact/sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.v``, named as the macro's
model in the sign-off configuration) gives an unknown word from the edge that
takes a read until the edge that ends the next cycle. The bench's simulator
has two states, so the unknown word is the read word inverted, which differs from
it in every bit. The view also stores or reads a word inverted when the macro is
accessed in the cycle after another access, so that a netlist simulation, which
has no assertions, fails on a broken access rule as well. The planted faults in
``tests/faults/compact/`` (an early load, with and without its assertion; a
write in the cycle after an access; a write in the cycle before a read; a
re-read of the word at a segment start) each must fail the locked testbench, and
a one-word write buffer must fail the directed testbench
``tests/compact/gbb_compact_tb.sv``, which captures windows of 16n + 1 samples
at every cycle offset against a running replay, and group switches and segment
restarts with capture writes pending.

Timing exception
~~~~~~~~~~~~~~~~

In ``func``, ``constraints/gbb_compact_func.sdc`` adds to the base's functional
constraints at 7.41 ns a multicycle path of 2 for setup and 1 for hold (hold at
the launching edge) from exactly the two snapshot macros to exactly the 128
read-register bits that their outputs reach. Its reason is the read pipeline
above, which the load assertion checks in every simulation: a read register
loads only at the end of the second cycle after its macro's read, and the macro
is not accessed in between, so its output is stable for two periods before the
load. The paths are found by query (the macros by their master, the register
inputs as the end points of the macros' outputs), and the constraints stop if
the query finds other macros, another register or a number of bits other than
128. ``shift`` has no exception. In scan capture the read registers load from
the macros' outputs in one cycle if a pattern sets their enables: test patterns
treat the macros' outputs as unknown, so that no pattern judges such a load.

Derivative outline
~~~~~~~~~~~~~~~~~~

The outline follows the base's rule: cells and macros of the synthesized
netlist at 56% of the core, a 3:2 core rounded up to the row (3.78 um) and
site (0.48 um) grid, and the base's core margins of 10.08 um and 11.34 um. The
trial synthesis of the first RTL gave 47,668 cells and 708,166 um² of
standard cells, for a core of 2,141.28 × 1,428.84 um. The review's changes
(*Design review*, derivative rows) added two write-buffer words and took
the start delay out, and the frozen netlist holds 48,340 cells and
720,818 um² of standard cells. With the macros' 1,003,053 um² that is
1,723,872 um², so the core is 3,078,342 um², 2,148.84 × 1,432.56 um as a 3:2
rectangle and 2,148.96 × 1,432.62 um on the grid. The die is 2,169.12 ×
1,455.30 um, 3,156,720 um², which is 10.9% less than the base's 3,542,966 um². The
derivative's sign-off limits hold this outline as a goal of at most
3,157,000 um² of die.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Contents, north to south
   * - West
     - standard cells, then ``snap_ram1`` (R0) above ``snap_ram0`` (MX) with
       their 100 um pin channel opening east, centred in height, then standard
       cells. The read registers sit in the channel or at its mouth, and the
       bank and quarter mux and the capture logic at the mouth. The sample pins
       enter the west edge in the 55 um below the pair.
   * - Centre
     - the lanes and the sequencer, around the channel mouth
   * - East
     - as in ``gbb``, but 40 um from the east edge: ``state_ram0`` (R0) above
       ``state_ram1`` (MX) at the north edge, the register port and result
       buffer logic beside the east pins, ``dump_ram0`` (MX), and
       ``dump_ram1`` (R0) above ``dump_ram2`` (MX) at the south

The pair is 2 × 336.46 + 100 = 772.92 um high, which leaves about 330 um of
rows above and below it. The east column holds 828.47 um of macros and leaves
604 um for the register port, result buffer and extrapolator. It stands 40 um
from the core's east edge, so the centre band between the two 784.48 um
columns and their 10 um halos is 520 um wide.

The state channel opens at both ends. The macros block every signal layer, and
most state read registers and the sequencer logic they feed lie below the
pair. With the pair against the core's east edge, only the 10.08 um die margin
passed its east end, 21 tracks on each of Metal2 and Metal4, the vertical
layers, and all of them were taken in runs compact-1 and compact-2. Every other
wire from the channel's east half went round the pair's west end. In run
compact-2 the wire from ``state_ram0`` to ``state_read[53]`` was 2,188 um long
against 370 um in a straight line, and its path had +0.095 ns at sign-off
where the next had +0.539 ns. The 40 um gap adds 83 tracks on each vertical
layer. In run compact-3, 122 nets pass it (57 on Metal2 and 65 on Metal4), the
same wire is 382 um long, and the worst path has +0.531 ns.

The snapshot channel's mouth is kept free of cells for 200 um, as in the base,
and the router sees every track (*Pin channels*). The placer puts the read
registers itself, in the channel or in a band east of its mouth, 100 um above
and below the channel's height. A step after global placement moves any that it
leaves elsewhere into that band (8 of 128 in run compact-3). A fence that held
them in the channel made the mouth overflow at global routing (run record
*Derivative with two snapshot macros*).

The bank select and the quarter mux are not a stage under the pins. They form
one stage of logic after the read registers, which the placer puts at the
mouth, so the channel carries up to 128 read-register or macro outputs out,
against the plan's 64, besides the 64 write bits, two addresses and the
selects. That is about 210 nets, which need 67 um at the 3.125 tracks per um
of *Pin channels*, against the channel's 100 um. The routed layout of run
compact-3 uses at most 101 of the channel's 178 tracks at its busiest cut, and
global routing has no overflow. Pin edges, layers, the power grid, the halos,
the eight scan chains and clock gating are the base's.

Derivative RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 6e9195d, after the first full pass
asked for no further change (run record *Derivative with two snapshot
macros*). Its synthesized netlist at 7.41 ns holds 48,340 cells: 46,516 logic
cells, 1,807 buffers, 10 ties, 6,670 registers, 8 clock gates and the 7
macros. The standard cells take 720,818 um² and the macros 1,003,053 um². The
core is 2,148.96 × 1,432.62 um and the die 2,169.12 × 1,455.30 um, or
3,156,720 um². The core size is set in ``flow/compact/settings.tcl`` from here
on, and the floorplan stops if a netlist fills it by more than a point above or
below 56%. A later change to ``rtl/compact/`` needs a reason from a report, a
review or a failing test. The repair of the base's RTL changed its capture unit
and top as well (commit 5fcf93f, run record *RTL repair*), after which its
netlist holds 47,990 cells.

Low-power stepping ``gbb_lp``
-----------------------------

``gbb_lp`` has the function of ``gbb_metal`` (the gap wait timeout, 135.04 MHz,
33 cycles a sample) and takes less power in the workload that captures for most
of its run. It is a new set of base layers, built and closed at 7.41 ns
directly, and drops into the place of ``gbb_fix`` and ``gbb_metal`` in the
chip's floorplan: the same die and core, pin shapes, edges and order, the same
macros in the same places and orientations, the same power grid and supply
pins and the same eight scan ports. Only the standard cells, the clock tree and
the routing differ. Its timing views differ too, so the chip times it again with
its own Liberty and SDC, while the port budgets hold the boundary as in every
revision. ID reads 0x6BB0_1004 (*Interface*, ID). Its sign-off configuration
is ``signoff/gbb_lp.toml`` (level ``gbb_lp``, locked limits in
``signoff/gbb_lp.limits.toml``), its file list ``design_lp.json`` and its
build folder ``build/lp``. The base's RTL files stay as they are: the power
patch ``eco/lp/power.patch`` and the ID patch ``eco/lp/core_regs.patch`` are
applied on top of ``gbb_fix``'s and ``gbb_metal``'s patches to copies in
``build/lp/src`` (``make lp-sources``).

Clock gating
~~~~~~~~~~~~

The power patch clocks 31 register groups of the extrapolator, the result
buffer, the descriptor queue, the capture unit and the sequencer's datapath
through clock gates, each an instance of ``clock_gate`` (sg13g2_slgcp_1) with
``scan_en`` on its test enable, so shift clocks every flop. A group's always
block runs on the gated clock and loses the hold arm that its enable used to
select, so synthesis builds no feedback multiplexer for it. A gate's enable is
exactly the condition under which the group loaded before, so every register
holds the same value in every cycle, with two exceptions where the patch adds
an enable to registers that loaded in every cycle. No port of the block
differs in any cycle from ``gbb_metal``.

.. list-table:: Gated groups of ``gbb_lp``
   :header-rows: 1
   :widths: 14 36 8 42

   * - Unit
     - Registers
     - Bits
     - Gate enable
   * - ``u_extrap``
     - ``len_active_q``, ``len_inactive_q``, ``channels_q``
     - 59
     - ``start && !busy``
   * - ``u_extrap``
     - ``len``, ``kept_written``
     - 79
     - ``slot == 1``
   * - ``u_extrap``
     - ``kept_read``
     - 54
     - ``slot == 2``
   * - ``u_extrap``
     - stage 1 (``e1_*``)
     - 230
     - ``busy && slot == 2 && !frame[8]``
   * - ``u_extrap``
     - stages 2 to 5 (``e2_*`` to ``e5_*``), one gate each
     - 164, 98, 88, 74
     - ``stage_valid[1]`` to ``stage_valid[4]`` (added)
   * - ``u_result``
     - header FIFO (``fifo``)
     - 72
     - ``seg_dump || seg_start``
   * - ``u_result``
     - drain (``drain_*``, ``slot_position``)
     - 78
     - ``seg_dump || drain_active``
   * - ``u_result``
     - slot j (``slot_data[j]``, ``slot_target[j]``), one gate each
     - 3 × 42
     - ``slot_live[j]`` (added)
   * - ``u_result``
     - write register of dump macro i (``dump_addr[i]``, ``dump_wdata[i]``)
     - 3 × 40
     - a live slot targets macro i
   * - ``u_queue``
     - entry e (``samples``, ``dropped``, ``first_seq``, ``last_seq``,
       ``start_word``)
     - 4 × 67
     - a window update, a range join or an allocation of entry e
   * - ``u_queue``
     - ``record_seq``, ``record_length``
     - 32
     - ``gap_valid && gap_ready``
   * - ``u_capture``
     - ``win_seq``, ``win_start_word``
     - 19
     - ``open_now``
   * - ``u_capture``
     - ``pack``, ``pack_word``
     - 75
     - ``keep_sample``
   * - ``u_capture``
     - ``wbuf_word``, ``wbuf_data``
     - 75
     - ``word_done || pad_done``
   * - ``u_capture``
     - ``pair_word[p]``, one gate each
     - 4 × 64
     - ``read_pair[p]``
   * - ``u_seq``
     - ``state_read``
     - 128
     - ``read_q``
   * - ``u_seq``
     - ``ex_len_active``, ``ex_len_inactive``, ``ex_channels``
     - 59
     - ``extrap_go``
   * - ``u_seq``
     - ``wb_data``, ``wb_addr``
     - 136
     - ``wb_take``

The gates hold 2,290 bits, and the lanes' eight gates 3,456. Of the 6,585
registers, 839 stay on free-running clocks.

The two added enables are these. The extrapolator's stages 2 to 5 loaded in
every cycle from the stage before. Now a valid, ``stage_valid``, follows stage
1's load through four flops with the core reset, and each stage loads in the
cycle after the stage before it. Stage 5 takes stage 1's word four cycles after
it, as before, and holds it until the next, so the state RAM write in slot 3
(*State RAM frame*) writes the same data. ``wr_data`` differs from
``gbb_metal``'s only before the first stage 1 load after a reset, when
``wr_en`` is low. The result buffer's slot registers loaded in every cycle and
were read only in the cycle after ``slot_live[j]``, through ``slot_write[j]``.
They now load only under ``slot_live[j]``.

Groups narrower than 16 bits stay ungated, because a gate and its tree buffer
cost about as much as such a group's clock pins. So do the registers of
``core_regs`` and the sequencer's control registers (its state, counters and
masks), so that a later metal-only change there can still use the spare cells
as in ``gbb_fix``. A new spare flop then hangs on a free-running leaf, and a
changed enable needs no multiplexer on every other bit of a gated group. The
capture unit's sample bus and repeater registers (``b_*``, ``c_*``, ``bus_*``,
``smp_*``) stay ungated, because the lanes read ``smp_data`` in every cycle in
which they run. The port side's registers run on ``reg_clk`` at 50 MHz and stay
ungated.

Synthesis was asked to infer the gates from the load enables, with the kit's
gate and a floor of 4 bits. On the whole design it considered 351 of the 2,359
bits with a load enable outside the lanes and gated 55 bits of the port side,
while the extrapolator alone gated 438 bits, and the cause was not found. The
power patch therefore writes the gates into the RTL (run record *Low-power
stepping*).

Clock tree and gates in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stepping uses the base's floorplan and power grid scripts as they are
(``flow/floorplan.tcl``, ``flow/pdn.tcl``). ``flow/lp/settings.tcl`` sets the
period and three steps. After global placement each gate is moved to the
register nearest the middle of its registers, since the middle may lie on a
macro. The gates are locked while the tree is built and repaired, because the
tree builder moves a gate toward the root of its tree, up to 400 um from its
registers. After the tree the spare clusters are placed as in ``gbb_fix``, with
the same mix and grid. Every gated net gets at least one tree buffer after its
gate, and ``make lp-gate-check`` checks that, the slew at each gate's output
at the typical corner against the clock pins' 150 ps, its fanout against the
kit's 8 and the enable slack at the slow corner, before routing.

Power target
~~~~~~~~~~~~

``gbb_metal`` takes 32.25 mW at the typical corner over the whole workload run
(run metal-2), 97% of it in registers' clock pins and the clock tree. An
ungated register on ``core_clk`` takes 5.4 to 5.8 uW, its leaf buffer about
2.2 uW more, so the 2,359 bits with a load enable outside the lanes and the
766 that loaded in every cycle can save at most 18.3 and 6.1 mW. The goal of
at most 25.8 mW (20% below ``gbb_metal``) needs 6.45 mW, which the 2,290 gated
bits reach if their clocks stop in about half of the cycles (run record
*Low-power stepping*).

Capture erratum fix ``gbb_capture_fix``
---------------------------------------

``gbb_capture_fix`` is the next stepping of ``gbb_fix``. It has the
function of ``gbb_metal`` and differs from it only in the stepping field of ID,
which reads 0x03 (ID 0x6BB0_0304 at four lanes). It runs at 7.41 ns with 33
cycles a sample. Its rule for a stop on a window sample is the base's, the same
in every stepping (`Capture and window starts`_).

Change in the RTL and the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL of every revision the stop rule is one term. The capture unit's
window-sample condition ``in_window_sample`` is qualified by ``!capture_stop``.
The window opening (``open_now``) already excludes a stop, so a first sample is
unaffected, and the seal and the padding of a partial word act as for a stop
between samples. The patches of stepping 0x03 set its ID alone, in the RTL
(``eco/capture_fix/core_regs.patch``), the model and the testbenches, and are
applied on top of ``gbb_fix``'s and ``gbb_metal``'s patches to copies in
``build/capture_fix/src`` (``make capfix-sources``).

The layout is a new one of the patched RTL with ``gbb_fix``'s settings,
floorplan and pins (`Gap wait timeout revision gbb_fix`_), and its final netlist
is proved equal to the patched RTL before sign-off. The sign-off configuration
``signoff/gbb_capture_fix.toml`` includes the locked limits as ``gbb_metal``'s
does, with ``period_ns`` at most 7.41, and holds ports, pins, pin order and
outline against ``gbb_fix``'s unfilled routed DEF. Its build folder is
``build/capture_fix``. The metal-only change that made the stepping on
``gbb_metal``'s routed database in release 1.7 (a spare mux on the
window-sample term, ID bit 8 back on ``gbb_fix``'s connection) is kept in
``eco/`` and ``eco/make/``, outside the build (run record *Metal-only erratum
fix*).
