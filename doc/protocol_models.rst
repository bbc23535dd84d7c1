Protocol models
===============

The ordering rules of ``gbb`` are checked with two explicit-state Murphi models
in ``model/murphi``. The message model covers window descriptors, gap records,
the hold and firmware state access at the level of whole messages. The pipeline
model follows the state RAM cycle by cycle while the extrapolator runs beside the
sequencer. Both are run by ``make model`` through ``model/murphi/run.sh``, which
translates each model with rumur, compiles the verifier with ``gcc -O2 -mcx16``,
runs it with four threads and a limit of 300 s, and prints the states explored
and the run time. The script exits nonzero when a model fails to translate,
compile or finish, or finds an error, and a missing rumur counts as a failure.
The models are not part of CI.

Message model
-------------

``gbb_messages.m`` holds the front end, the NTN scheduler, capture, the
descriptor queue, the gap record register, the sequencer with its lanes, the
result buffer, the extrapolator, the hold and firmware. Each rule is one message
or one step of a unit, and every rule can fire in any state where its guard
holds, so all interleavings are explored.

.. list-table:: Messages and steps
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Effect
   * - window starts, window ends
     - ``fe_window`` rising and falling. WINDOW_STARTS counts every start. With
       capture enabled the window gets the next number and a descriptor: a
       normal entry with or without samples, a new range entry, or it joins
       the newest range entry.
   * - gap record sent, lost, repeated
     - the scheduler offers the record of the oldest window without one, drops
       it, or offers the previous record again (a duplicate, a late copy of a
       lost record, or a record left from before a core reset). An early record
       is one sent while its window is still open.
   * - range record added
     - a record for a range entry's first number below its last number
   * - replay starts, group loaded, group ends
     - replay of the oldest sealed window with samples, one group load, and a
       group's segment end with its dump records and write-back
   * - extrapolation starts, channels extrapolated
     - the record is consumed and the descriptor retired, then the extrapolator
       writes one group's worth of channels a step
   * - hold requested, granted, released
     - CTRL.HOLD_REQ and STATUS.HOLD_GRANT
   * - state committed, channel count written, flush
     - firmware under the hold
   * - dump record read
     - firmware frees one dump record
   * - window starts read, arm written
     - firmware reads WINDOW_STARTS and the scheduler's next window number,
       then writes ARM
   * - core reset
     - ``rst_n`` asserted and released

A message that a state does not expect stops the check with an error, for
example a window start while a window is being captured, a full queue whose
newest entry is not a range entry, or an extrapolator step that finds a channel
still in a lane.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Model
     - Design
   * - sequence numbers, WINDOW_STARTS
     - modulo 4
     - modulo 256
   * - stale limit (d at or above)
     - 2
     - 128
   * - descriptor queue
     - 3 entries
     - 4 entries
   * - lanes, channels in the state RAM
     - 2, 4
     - ``N_LANES``, 256
   * - CHANNELS
     - 0 after reset, then 1 or 3
     - 0 to 256
   * - dump records, segments a window
     - 2, 1
     - 96, 1 to 9
   * - records the scheduler holds back
     - 2
     - not limited

Three queue entries give two normal windows and one range entry, which is the
smallest queue in which both normal allocation and the range rule occur. With
CHANNELS at 3 a window has a full group and a partial one, and channel 3 is
never replayed, so both extrapolation lengths are used.

Time reference of the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For checking, every channel carries the sample instant that its state refers
to: the start or the end of a given window, *fresh* (the first period of the
next window processed, as after a flush), or *unknown* (after a core reset, a
flush or TIME_LOST, until firmware rewrites it). A lane load of window k must
find the start of k. The extrapolation of window k must find the end of k for a
replayed channel and the start of k for any other, and moves the channel to the
start of the next window. A range entry moves it from the start of its first
window to the start of the window after its last. Firmware under the hold
rewrites every channel with the instant that HOLD_INFO gives for it.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Check
   * - ownership
     - the hold is granted only with no group loaded and the extrapolator
       empty. A lane write-back never replaces a value that firmware committed
       after the lane loaded it. The extrapolator never reaches a channel that
       a lane holds.
   * - data and pairing
     - every lane load and every extrapolation step finds the instant given
       above, so each window's samples and its gap are applied once, in order,
       to the right window. A window gets the number that the scheduler gives
       its record.
   * - HOLD_INFO
     - while the hold is granted, HOLD_INFO gives the true instant of every
       channel that is not unknown
   * - no deadlock
     - from every reachable state, a state with the queue, gap register,
       lanes, extrapolator and dump ring empty, no hold requested and no
       TIME_LOST pending can be reached

The last check is a liveness property. Core reset is allowed once and FLUSH only
after a fault (a lost or repeated record, or TIME_LOST), so neither can stand in
for progress in fault-free operation.

Left out
~~~~~~~~

Sample counts, dropped counts and gap lengths are not modelled, since the
arithmetic is checked against the stepping model elsewhere. A window is either
with samples or dropped whole, and a window that drops part of its samples
behaves like one with samples. Saturation of the dropped count, CAPTURE_STOP,
PRN 0, the register port crossing and the sticky error bits are left out.
Firmware commits all channels at once, and a state load under the hold is not
modelled because it changes nothing. Because sequence numbers and the checking
instants are both modulo 4, a record four windows away from its window cannot
be told from the right one.

Pipeline model
--------------

``state_pipeline.m`` has one rule, a core clock cycle, over the inputs of that
cycle: a segment end, a gap record arriving, a toggle of the hold request, and
a firmware commit to one channel. Each cycle decides the single state RAM access
and then shifts the read path. A read in cycle c reaches the macro output in
c + 1 and the state read register in c + 2. The sequencer's lane takes it there,
and the extrapolator passes it through five stages and writes it in c + 7 from
the last one. While the extrapolator is busy the frame is slot 0 read, slots 1
and 2 for the sequencer, slot 3 write, and the first slot 0 is the cycle after
the start. When it is idle the sequencer may use every cycle.

The sequencer loads one lane a cycle, runs the group until a segment end, writes
the lanes back one a cycle, and after the last group starts the extrapolation
once the record is present and the extrapolator is idle. The next window's
replay starts at once, so its first group overlaps the extrapolation. The only
stall is the one the plan states: a load of the first group waits until the
channel is below ``done_count``. The hold is granted when the sequencer is at a
boundary, the extrapolator is idle and the read path is empty.

The model has 4 channels, 2 lanes, CHANNELS at 3 (two groups, the second
partial) and windows counted modulo 2. A channel's value counts half-steps: a
lane write-back adds one, and an extrapolation brings it to the next window's
start.

.. list-table:: Checks
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Check
   * - slots
     - at most one access a cycle. The extrapolator writes only in slot 3,
       exactly seven cycles after its read, in channel order.
   * - ownership
     - no other read or write of a channel falls between the extrapolator's
       read and write of it. The extrapolator never reads a channel that a lane
       holds. Firmware commits only to a channel that no unit holds, and never
       in a cycle that another unit uses.
   * - data
     - a lane loads the start value of its window, so a loaded channel carries
       the extrapolated value, and lane data arrives in lane order
   * - no deadlock
     - from every reachable state, a cycle with the sequencer idle, the
       extrapolator idle and the read path empty can be reached

The dump ring, capture and pairing are left out (the message model covers them),
and the segment length is free, from one cycle up.

Results
-------

.. list-table:: ``make model`` on the project's build machine, four threads
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Time
     - Result
   * - ``gbb_messages.m``
     - 7,627,100
     - 68 s
     - no error
   * - ``state_pipeline.m``
     - 733
     - under 0.1 s
     - no error

About three quarters of the message model's time goes to the liveness
property. To show that the checks bite, copies of the models were changed to
the rules first proposed or to an obvious shortcut, and every copy fails.

.. list-table:: Changed copies
   :header-rows: 1
   :widths: 38 42 20

   * - Change
     - First failing check
     - Case
   * - hold granted once the extrapolator is idle, with a group loaded
     - lane write-back overwrites a firmware commit
     - `Hold while a group is loaded`_
   * - hold granted at a group boundary or after an extrapolation
     - HOLD_INFO gives the time of every held channel
     - `Hold during an extrapolation`_
   * - ARM accepted without the count check
     - window numbered differently from its gap record
     - `Late arming`_
   * - a CHANNELS write reaches the window in replay
     - HOLD_INFO gives the time of every held channel
     - `Channel count changed during a window`_
   * - an extrapolation's end always rewrites HOLD_INFO
     - HOLD_INFO gives the time of every held channel
     - `Hold after overlapping windows`_
   * - each record of a range entry extrapolated on its own
     - HOLD_INFO gives the time of every held channel
     - `Hold inside a range entry`_
   * - no load stall behind the extrapolator
     - lane loads a channel at the wrong time
     - `Load behind the extrapolator`_
   * - no FLUSH
     - no deadlock (liveness)
     - `Lost record and flush`_
   * - pipeline without the load stall
     - read falls between the extrapolator's read and write
     - `Load behind the extrapolator`_
   * - pipeline hold granted at a boundary while the extrapolator runs
     - firmware commit collides with another state RAM access
     - `Hold during an extrapolation`_

The first change is the case in which the hold is granted while a group is
still loaded. Its trace ends as follows (rumur prints the variables that each
step changes):

.. code-block:: text

   Rule "group loaded" fired.
   replay:Loaded
   ----------
   Rule "hold requested" fired.
   hold_req:true
   ----------
   Rule "hold granted" fired.
   hold_grant:true
   ----------
   Rule "state committed" fired.
   position[0].reference:AtStart
   position[0].window:1
   committed[0]:true
   ----------
   Rule "group ends" fired.
   dump_pending:1
   ----------
   Assertion failed: lane write-back overwrites a firmware commit

Rules settled by the models
---------------------------

The rules below were found or decided while writing the models, and the
specification takes them as stated here.

Range entries
~~~~~~~~~~~~~

A record whose number s is a range entry's first number and below its last
number runs no extrapolation. Its gap G is added to the entry's dropped count
and the first number becomes s + 1. The record of the last number, once the
entry is sealed, runs the entry's only extrapolation with L = G + D, where D now
holds the dropped periods and the earlier gaps of the whole range. The dropped
count saturates at 2\ :sup:`24` - 1 and sets TIME_LOST as before, so a range
covers at most about 4.1 s of gaps and windows together.

The reason is the hold. Applied one by one with L = G, the records leave every
channel short of the dropped periods of the windows already applied, an instant
that no HOLD_INFO value can describe, and a hold granted between two such
records hands firmware a wrong time. With one extrapolation the channels stand
at the start of the range's first window until it runs and at the start of the
window after the range once it has run. HOLD_INFO.window_seq then becomes the
entry's last number, with gap_applied = 1.

HOLD_INFO updates
~~~~~~~~~~~~~~~~~

HOLD_INFO changes at three points only:

- a replay start sets started = 1, window_seq to the window, next_group = 0 and
  gap_applied = 0
- each group write-back increments next_group
- an extrapolation's last write sets started = 1, gap_applied = 1 and window_seq
  to the descriptor's last number, unless a later window's replay has started
  during the extrapolation

Without the exception, a hold granted after the next window's first group
reports every channel at that window's start, although the first group's
channels already stand at its end.

Channel count
~~~~~~~~~~~~~

CHANNELS is taken at a window's replay start and holds for that window's groups
and its extrapolation. A write under a hold that falls inside a window
(started = 1, gap_applied = 0) takes effect from the next window. The value in
force for window_seq is needed to read HOLD_INFO, and it is not shown there, so
firmware must keep the value that it wrote before window_seq's replay started.

Load stall
~~~~~~~~~~

The first group of the next window is the only one that must wait for the
extrapolator. While the extrapolator runs, the sequencer owns two slots a frame,
and a channel costs it two accesses (load and write-back). It therefore moves
one channel a frame, the extrapolator's own rate, and its later groups start
behind the extrapolator's write index, because the first group already waited
for it and the group's run and write-back only add delay. The pipeline model
confirms this for a segment length of one cycle. The message model has no
timing, so it applies the stall to every group.

Sequence number wrap
~~~~~~~~~~~~~~~~~~~~

When a window starts under capture and the number it would get equals the first
number of the oldest waiting descriptor, the numbers have come round, and a
record of the new window would match the old one. This needs 256 outstanding
windows, for example a lost record left without FLUSH for about 5 s at one
window every 20 ms. The window is then not captured, capture is disabled
(CAPTURE_EN = 0) and TIME_LOST is set. Firmware must flush, rewrite the channels
and arm again, in that order, because channels rewritten before the flush would
be carried through windows that were never captured.

Gap records
~~~~~~~~~~~

The register judges its record in every cycle, not only when it arrives. A
record that waited unjudged while capture was off would be compared with the
numbers of the next arming, and a record four windows old matched a new window
in the model. The NTN scheduler must hold its records while ``gap_ready`` is
low, for as long as replay is stalled, which can be one record for every window
of a range entry. A record that the scheduler drops is a lost record and needs a
flush.

The arming check fails to see a late write after exactly 256 window starts, so
firmware must complete the read of WINDOW_STARTS and the ARM write within 255
window starts.

Bench test cases
----------------

Each counterexample is given as a directed test for the top-level testbench.
Channel states are compared with the stepping model after every gap. A group is
``N_LANES`` channels.

Hold while a group is loaded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: under the hold set CHANNELS to ``N_LANES`` (one group) and release.
Arm capture and send one window of 4 ms or more. Once STATUS.REPLAY_BUSY is 1 and
the first dump record has appeared, set HOLD_REQ, and issue STATE_COMMAND 2 for
channel 0 before HOLD_GRANT rises. Once it rises, commit new staging words to
channel 0.

Expected: HOLD_GRANT stays 0 until the group has been written back. The commit
before the grant sets ACCESS and changes nothing. After the grant, command 1
reads back the committed words, and after HOLD_REQ is cleared and the window's
extrapolation has run, channel 0 equals the committed state advanced by the gap,
not the lane's state.

Hold during an extrapolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: after a core reset, commit every channel under the hold
(HOLD_INFO.started = 0) and arm. Send one window and its record, and set HOLD_REQ
in the cycle after the extrapolation starts (STATUS.EXTRAP_BUSY rises).

Expected: HOLD_GRANT rises only after the extrapolator's last write (1,024 + 7
cycles after the start, at 256 channels). No state RAM access by firmware falls
in a cycle that the extrapolator uses. HOLD_INFO then reads started = 1,
gap_applied = 1 and window_seq = the window, and every channel equals its
committed state advanced by the window and its gap.

Late arming
~~~~~~~~~~~

Stimulus: with capture disabled, read WINDOW_STARTS (value n) and pick sequence
number q. Let a window start, then write ARM = {n, q}. Read WINDOW_STARTS again
(n + 1), write ARM = {n + 1, q + 1} in the gap before the next window.

Expected: the first write sets ARM_LATE and leaves CAPTURE_EN at 0. The second
enables capture, and the next window's dump records carry q + 1.

Channel count changed during a window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: set CHANNELS to ``N_LANES`` and send a window with samples. When the
hold is granted after its group (HOLD_INFO next_group = 1, gap_applied = 0),
write CHANNELS to 3·``N_LANES`` − 1 and release the hold. Send the window's
record and then a second window.

Expected: the first window replays no further group and writes no dump record
for channels ``N_LANES`` and up. Its extrapolation gives channels from
``N_LANES`` up the length that includes the window's samples. The second window
replays three groups, the last one partial. All channels match the stepping
model.

Hold after overlapping windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: CHANNELS = 2·``N_LANES``. Send window A and window B, both with
samples, and A's record, so that B's replay starts during A's extrapolation. Set
HOLD_REQ after B's first group has been loaded and before A's extrapolation
ends.

Expected: the grant comes after B's first group has been written back, with
HOLD_INFO = {started 1, gap_applied 0, next_group 1, window_seq B}. Channels of
B's first group stand at B's end, and the others at B's start.

Hold inside a range entry
~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: stop freeing dump records so that replay stalls, and send windows until
three normal windows wait and a range entry holds two windows R1 and R2, with
the scheduler holding the records back. Free the dump ring and deliver all
records. Set HOLD_REQ just after R1's record has been taken from the register
(``gap_ready`` rises again) and before R2's record arrives.

Expected: no extrapolation runs for R1's record. The grant shows HOLD_INFO of the
last normal window with gap_applied = 1, and the channels stand at R1's start.
After the release, R2's record runs one extrapolation with the gaps of R1 and R2
and the periods of both windows. HOLD_INFO then reads window_seq = R2 and
gap_applied = 1, and the channels match the stepping model at the window after
R2. OVERRUN is set.

Load behind the extrapolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: CHANNELS = 2·``N_LANES``. Send a window A, then a short window B (a
few hundred samples), sealed before A's record arrives, so that B's replay
starts in the cycle after A's extrapolation starts.

Expected: B's load of channel k comes only after the extrapolator's write of k,
and no read of a channel falls between the extrapolator's read and write of it
(testbench assertion on the state RAM ports). Each write follows its read by
exactly seven cycles. B's second group loads without a stall. All channels match
the stepping model after B's gap.

Lost record and flush
~~~~~~~~~~~~~~~~~~~~~

Stimulus: send windows A and B, drop A's record on the link, send B's record.

Expected: B's record is discarded with GAP_ORDER and STATUS.GAP_WAIT stays 1.
After a hold and CTRL.FLUSH, the queue and the gap register are empty and
HOLD_INFO.started is 0. After the channels are rewritten and the next window
with its record is sent, replay and extrapolation resume and the channels match
the stepping model from the rewritten states.

Sequence number wrap
~~~~~~~~~~~~~~~~~~~~

Stimulus: drop one record so that its window waits, do not flush, and send 256
more short windows.

Expected: at the window start whose number equals the waiting window's number,
capture is disabled, that window is not captured and TIME_LOST is set. The
scheduler's numbers wrap as well, so a later record with the waiting window's
number can still be applied to it. The channel states are therefore compared
with the stepping model only after the flush and the rewrite.
