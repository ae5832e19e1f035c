Brioude-CAL interface
=====================

This manual gives what is seen at the ports and registers of Brioude-CAL,
fully enough to verify the block from its ports. Timing budgets and the
floorplan are in the specification.

Ports
-----

Every port of the core clock domain is sampled or driven by a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 8.33 ns in functional and BIST modes, 40 ns in shift.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously and released through a
       synchronizer on ``clk``.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 50 ns or longer, asynchronous to ``clk``. It may
       stop between frames, and must run while either reset is asserted
       (section Resets).
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, released through a synchronizer on ``ring_clk``.
   * - ``seq_data``
     - in
     - 64
     - ``clk``
     - Four 16-bit codes in offset binary. Lane k is bits 16k+15:16k, and lane
       0 is the earliest sample of the word.
   * - ``seq_valid``
     - in
     - 1
     - ``clk``
     - The word is valid. There is no backpressure.
   * - ``dac_data``
     - out
     - 64
     - ``clk``
     - Corrected codes, same lane order. 0x8000 in every lane while
       ``dac_valid`` is low.
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - ``seq_valid`` of the word, six clocks later, while the core is ready.
   * - ``adc_data``
     - in
     - 16
     - ``clk``
     - Loopback sample, one per clock, offset binary.
   * - ``status_ready``
     - out
     - 1
     - ``clk``
     - Core out of reset, initialized and not in BIST.
   * - ``status_record``
     - out
     - 1
     - ``clk``
     - A record is being taken.
   * - ``status_search``
     - out
     - 1
     - ``clk``
     - The correlator is searching.
   * - ``status_walk``
     - out
     - 1
     - ``clk``
     - The estimator is walking, until its last update has been written.
   * - ``status_bist``
     - out
     - 1
     - ``clk``
     - Memory BIST is running.
   * - ``status_fail``
     - out
     - 1
     - ``clk``
     - The last BIST found a fault. Cleared by reset and at the start of the
       next BIST.
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - Serial data into the ring.
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - Serial data out of the ring, the most significant bit of the frame.
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - Shift the frame by one bit on each rising edge.
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - Execute the frame on the next rising edge.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. Clock gates are open, and the reset synchronizers are
       bypassed, so the core flops are reset by ``rst_n`` and the ring flops by
       ``ring_rst_n`` directly.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs.

In functional operation ``test_mode`` and ``scan_en`` must be low.

Playback
--------

A word sampled on ``seq_data`` at clock edge n leaves on ``dac_data`` at
edge n+6, whether or not the tables are being written. Lane k computes, for
its code c and the previous code p of the sample stream:

.. code-block:: none

   offset, slope = SNL[c[15:7]]
   correction    = MEM[{c[15:11], p[15:12]}]
   interpolation = (slope * c[6:0]) >>> 7
   sum           = (c << 4) + offset + interpolation + correction
   code out      = (sum + 8) >>> 4, limited to 0 .. 65535

The previous code of lane k is lane k-1's code of the same word. For lane 0
it is lane 3's code of the previous clock, whatever ``seq_valid`` was then,
and 0x8000 after reset.

Table entries are signed two's complement deviations from the identity with
four fractional bits (one stored LSB is 1/16 code). An SNL entry holds the
offset in bits 31:16 and the slope in bits 15:0. A MEM entry holds the
correction. The product of the slope and the low code bits is rounded toward
minus infinity, and the final sum is rounded half up.

``dac_valid`` at edge n+6 is ``seq_valid`` at edge n while the core was ready
at edge n. Seen at the pins, a word sampled at edge n leaves with ``dac_valid``
high exactly when ``seq_valid`` was high and ``status_ready`` is high after
edge n+1, because ``status_ready`` follows the core's ready one edge later.
While the core is in reset, initializing or in BIST,
``dac_valid`` is low and ``dac_data`` holds mid-scale. A valid word with a
code out of 0 .. 65535 before the limit sets the clipped flag (section
Clipped flag).

Records
-------

A record is 512 consecutive clocks with ``seq_valid`` high. The sequencer
word and the ``adc_data`` sample of the same clock edge are written at the
same address of the active buffer pair, from address 0. If ``seq_valid`` is
low before the record is complete, the record starts again at address 0 on the
next clock with ``seq_valid`` high.

``status_record`` rises one edge after the record begins. The record's first
word is the first word with ``seq_valid`` high sampled at or after the edge
before ``status_record`` rises, and ``status_record`` falls two edges after
the record's 512th word is sampled.

There are two buffer pairs. Records go into the active pair, and the
correlator and the estimator read the other one. The pairs are exchanged only
by the SWAP command. After reset pair 0 is active.

Register ring
-------------

The ring is a 40-bit shift register on ``ring_clk``. A frame is
``{write, address[6:0], data[31:0]}``, most significant bit first.

* With ``ring_shift`` high, each rising edge shifts ``ring_in`` into bit 0,
  and ``ring_out`` shows bit 39.
* With ``ring_update`` high and ``ring_shift`` low, a rising edge executes
  the frame. If ``write`` is set, the register at ``address`` is written with
  ``data``. The frame is then replaced by ``{0, address, value}``, where
  ``value`` is the register after the write.
* With both high, the ring shifts and does not execute.

A read therefore shifts in ``{0, address, any}``, pulses ``ring_update`` and
shifts out 40 bits. Several blocks may be chained on one ring, each with its
own 40 bits.

Registers
~~~~~~~~~

Undefined addresses read as zero and ignore writes. Bits that no field
names read as zero (for example CONFIG bits 3:2 and 31:16, TABLE_INDEX bits
11:9 and 31:13, COMMAND bits 31:4).

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - read
     - 0xB21C0A10.
   * - 0x01
     - CONFIG
     - read, write
     - [1:0] phase, [7:4] ko, [11:8] ks, [15:12] km. Reset: phase 0,
       shifts 12.
   * - 0x02
     - TABLE_INDEX
     - read, write
     - [8:0] index, [12] kind (0 SNL, 1 MEM). Reset 0.
   * - 0x03
     - TABLE_WDATA
     - read, write
     - Word for TABLE_WRITE. A MEM entry takes bits 15:0. Reset 0.
   * - 0x04
     - COMMAND
     - write
     - [3:0] command code. A write issues the command. Reads return the last
       code written. Reset 0.
   * - 0x05
     - RING_STATUS
     - read, bits 6:3 cleared by writing 1
     - [0] ready, [1] busy, [2] done, [3] refused_not_ready,
       [4] refused_busy, [5] rejected, [6] pending.
   * - 0x06
     - CORE_STATUS
     - read
     - Core state at the last acknowledgement, bits 12:0, see below. The
       reply shows the state after the acknowledged command has taken effect
       (a RECORD's reply shows recording, an executed SWAP the new pair, a
       pending one swap pending, a SEARCH searching). A BIST starts after its
       reply. Reset 0.
   * - 0x07
     - RESULT
     - read
     - [7:0] lag and [8] found of the last search that ended. A running
       search leaves them unchanged. Reset 0.
   * - 0x08
     - CORRELATION
     - read
     - C(lag) of the last search that ended, 25 bits sign extended. Reset 0.
   * - 0x09
     - BIST_FAIL
     - read
     - Fail bit of each macro port, see below. Reset 0.
   * - 0x0A
     - TABLE_RDATA
     - read
     - Word returned by the last TABLE_READ. A MEM entry reads with bits
       31:16 zero. Reset 0.

RING_STATUS bits:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ready
     - Core ready, synchronized to ``ring_clk``.
   * - 1
     - busy
     - A command is in flight to the core, or the core's acknowledgement of
       the last one has not yet fallen.
   * - 2
     - done
     - The last command was acknowledged by the core.
   * - 3
     - refused_not_ready
     - Sticky. A command was written while the core was not ready, or was
       withdrawn because the core stopped being ready before it acknowledged.
   * - 4
     - refused_busy
     - Sticky. A command was written while another was in flight.
   * - 5
     - rejected
     - Sticky. The core replied that it rejected a command.
   * - 6
     - pending
     - Sticky. The core replied that a swap is pending.

A sticky bit that is set on the edge of the frame that clears it stays set.

CORE_STATUS bits:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - recording
     - A record is being taken.
   * - 1
     - searching
     - A search is running.
   * - 2
     - walking
     - A walk is running.
   * - 3
     - BIST running
     - Memory BIST is running.
   * - 4
     - BIST done
     - A BIST has finished since core reset.
   * - 5
     - BIST fail
     - The last BIST found a fault.
   * - 6
     - swap pending
     - A SWAP waits for the running operations to end.
   * - 7
     - active pair
     - The buffer pair that records go into.
   * - 8
     - found
     - The last search that ended found a lag. A running search leaves it
       unchanged.
   * - 9
     - lag valid
     - The last search found a lag, and no BIST has run since.
   * - 11:10
     - reply code
     - Reply to the command acknowledged: 0 accepted, 1 rejected, 2
       pending.
   * - 12
     - clipped
     - A lane clipped a valid sample since the previous reply (section
       Clipped flag).

BIST_FAIL bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Macro port
   * - 2k, 2k+1 (k = 0..3)
     - Lane k SNL table, port A and port B
   * - 8+2k, 9+2k (k = 0..3)
     - Lane k MEM table, port A and port B
   * - 16, 17
     - Estimator SNL copy, port A and port B
   * - 18, 19
     - Estimator MEM copy, port A and port B
   * - 20, 21
     - History buffers 0 and 1
   * - 22, 23
     - Capture buffers 0 and 1

Commands
~~~~~~~~

A write to COMMAND is handled in the ring as follows.

1. If a command is in flight, it is not issued and refused_busy is set.
2. Otherwise, if ready is low, it is not issued and refused_not_ready is set.
3. Otherwise busy is set, done is cleared, and the command goes to the core
   with CONFIG, TABLE_INDEX and TABLE_WDATA as they are at that moment.

If ready falls before the core acknowledges, the command is withdrawn, busy
is cleared and refused_not_ready is set. When the acknowledgement arrives,
CORE_STATUS, RESULT, CORRELATION, BIST_FAIL and TABLE_RDATA are loaded from
the reply and done is set. Busy stays set until the core's acknowledgement has
fallen, three ``ring_clk`` edges later, and a command written meanwhile is
refused with refused_busy. A command is reported done only after the core has
acknowledged it. A running search or walk keeps the phase and shifts of its
own command, whatever CONFIG and later commands carry.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Code
     - Command
     - Core action and acknowledgement
   * - 0
     - SNAPSHOT
     - Acknowledged at once. Used to read the core's state.
   * - 1
     - RECORD
     - Starts a record in the active pair. Rejected while a record is in
       progress.
   * - 2
     - SWAP
     - Exchanges the pairs at once if no record, search or walk is running.
       Otherwise the swap is pending and the reply code is pending. A pending
       swap takes place on the first clock on which none of them runs. A
       second SWAP while one is pending is also answered pending, and still
       gives one exchange.
   * - 3
     - SEARCH
     - Starts a 256-lag search of the inactive pair. Rejected while a search
       or a walk runs or a swap is pending.
   * - 4
     - WALK
     - Starts an estimator walk of the inactive pair with the last search's
       lag. Rejected while a search or a walk runs, while a swap is pending,
       or while lag valid (CORE_STATUS bit 9) is 0.
   * - 5
     - TABLE_WRITE
     - Writes TABLE_WDATA into entry TABLE_INDEX of all five copies of the
       kind. While a walk runs it waits until the walk's last update has been
       written. Acknowledged after the write is in every copy.
   * - 6
     - TABLE_READ
     - Reads entry TABLE_INDEX of the estimator's copy of the kind into
       TABLE_RDATA. Waits for a running walk like TABLE_WRITE.
   * - 7
     - BIST
     - Acknowledged first. Once the ring has taken the reply, ready falls,
       and ``status_bist`` rises eight clocks later, when the words already
       in the lanes have left. Initialization follows the test, and ready
       returns when the tables are initialized.
   * - 8-15
     -
     - Rejected.

The end of a search or a walk is seen on ``status_search`` and
``status_walk`` and by a SNAPSHOT.

Clipped flag
~~~~~~~~~~~~

CORE_STATUS bit 12 shows the software that the correction has driven a lane
into its limit, which biases what the estimator learns from the loopback and
means that the waveform leaves no room for the correction. A lane clips a
sample when the rounded sum of section Playback, ``(sum + 8) >>> 4``, is
below 0 or above 65535, so that the code out is forced to 0 or 65535. A code
out of exactly 0 or 65535 that the sum reaches without the limit is not a
clip.

The core keeps the flag in a register on ``clk``. It is set by the clock edge
at which the clipped sample's code is loaded into the DAC port registers,
which is edge n+6 for a word sampled at edge n, and only for a word that
leaves with ``dac_valid`` high. A word sampled with ``seq_valid`` low, or
while the core was not ready, never sets it, although the lanes compute it.
One clipped lane is enough.

The reply to every command, whatever its code and reply code, carries the
flag as CORE_STATUS bit 12, and the clock edge that loads a reply into the
core's reply register clears it. A reply therefore reports the clips of the
edges from the edge that loaded the previous reply, included, up to its own
edge, excluded. A clip on the edge that loads a reply goes into the next
reply, so that no clip is lost and none is reported twice. Between replies
the flag holds for as long as no reply is loaded.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Flag
   * - ``rst_n``
     - Cleared. It stays 0 through the initialization that follows, because
       playback is off until ready rises.
   * - BIST command
     - Its reply carries and clears the flag like any other. The core stays
       ready, and keeps playing, until the ring has taken that reply and
       dropped its request; ready and playback then fall at the same edge,
       and the words already in the lanes still leave with ``dac_valid``
       high. A clip among the words played after the reply was loaded sets
       the flag again. BIST and the initialization after it neither set nor
       clear it, so after BIST it holds only the clips of those words, and
       the first reply after BIST reports them.
   * - Initialization
     - No effect, because playback is off.
   * - A command refused or withdrawn before the core replied
     - No effect, because no reply is loaded.
   * - ``ring_rst_n``
     - No effect on the core's flag. A command whose request falls before
       the core raises its acknowledge completes without loading a reply,
       and the flag is kept. A reply that the core loaded before it saw the
       request fall, which is up to three ``clk`` edges after ``ring_rst_n``
       is asserted (the request's synchronizer), but that the ring had not
       yet taken, is lost with the flag that it carried.

The flag crosses to ``ring_clk`` as the top bit of the reply bundle, with
the rest of the reply and under the same handshake.

Seen at the ports, a single clipped word reads 1 in exactly one of the two
replies around it. Which one depends on the edge that raises the core's
acknowledge, which follows the COMMAND frame's update by the request's
synchronizer and the core's confirm and settle clocks, and so moves by one
``clk`` edge against ``ring_clk``. Each reply overwrites the ring's copy of
CORE_STATUS, so software that needs every clip reads CORE_STATUS after each
command whose reply matters.

Correlator
----------

The search compares the capture buffer with one phase of the history buffer,
both of the inactive pair. Phase ph selects bits 16ph+15:16ph of each history
word. With a_j the top byte of capture sample j and b_i the top byte of the
selected history sample i, each with its most significant bit inverted and
read as signed:

.. code-block:: none

   C(l) = sum over j = l .. 511 of a_j * b_(j-l),   l = 0 .. 255

The result is the lag with the largest positive ``C(l) / (512 - l)``. Lags are
compared by cross multiplication, and a later lag replaces the best only if
it is strictly larger, so that a tie keeps the smaller lag. If no C(l) is
positive, found is 0 and the lag and correlation read as 0. A search takes
at most 8,400 clocks from its start to its end.

Alignment needs a record with no period shorter than the search range, such
as the pseudo-random calibration record of the specification. A periodic
record has equal peaks one period apart.

Estimator
---------

A walk pairs history sample i (phase ph) with capture sample i+L, where L is
the last search's lag, for i = 0 .. 511-L in order, one sample per clock.
With x the played code, xp the code played before it and y the measured code:

.. code-block:: none

   e      = y - x
   step_o = ((|e| << 4) + r_o) >> ko
   step_s = ((|e| * x[6:0]) << 4 + r_s) >> (7 + ks)
   step_m = ((|e| << 4) + r_m) >> km
   SNL[x[15:7]].offset          -= sign(e) * step_o
   SNL[x[15:7]].slope           -= sign(e) * step_s
   MEM[{x[15:11], xp[15:12]}]   -= sign(e) * step_m

Every field is limited to -32768 .. 32767. The previous code xp is sample
ph-1 of word i, or sample 3 of word i-1 for phase 0. For i = 0 at phase 0 the
previous code was not recorded, and the MEM update is skipped.

The dither values come from a 32-bit Galois LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1 (``next = (s >> 1) ^ (s[0] ? 0x80200003 : 0)``),
loaded with 0xB5AD4ECE by core reset and when a BIST starts. It steps
once for every walked sample, and a walk goes on from the state that the
previous walk left. A sample uses the state present when it is walked, so the
first sample after reset or BIST uses 0xB5AD4ECE itself. ``r_o`` is bits 15:0 masked
to ko bits, ``r_m`` bits 31:16 masked to km bits, and ``r_s`` is the state
rotated left by 11, bits 21:0 masked to 7+ks bits. The mean step is then
exact. The generator is not reloaded at a walk's start, because the same
record walked again would then round each rarely visited entry the same way
every time, and the steps would no longer be unbiased.

The updates take effect as if each sample read its entries after every
earlier sample's update had been written. Each update is written in one clock
into the four lane copies and the estimator's copy of its kind.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - An update and a lane read of the same entry on the same clock
     - Every lane, and the estimator, sees the new word.
   * - Two updates of one entry on consecutive clocks
     - Both take effect, in order.
   * - Initialization, an estimator update and a ring table write on one
       channel
     - Initialization first, then the estimator, then the ring. In practice
       they never meet: ring commands are refused during initialization, and
       ring table accesses wait for a walk's end.
   * - A ring table write issued at the start of a walk
     - If the walk started first, the write waits until the walk's last
       update is in every copy and then overwrites the entry. If the write
       was accepted first, the walk starts after it is acknowledged and
       updates the written value. The ring value is never lost.
   * - SWAP during a record, search or walk
     - Pending, then executed on the first clock on which none runs. The
       running operation finishes on the pair it started with.
   * - SEARCH or WALK while a swap is pending
     - Rejected.
   * - BIST during playback, a record, a search or a walk
     - The command is acknowledged, then ``dac_valid`` falls, and the record,
       search and walk stop. Their results are discarded. A swap that is still
       pending when ready falls is dropped. After BIST lag valid is cleared,
       while RESULT, CORRELATION and found keep the last search's figures.
       Both pairs hold undefined data, and the tables are initialized to the
       identity. The active pair is not changed.
   * - A ring command during core reset, initialization or BIST
     - Refused with refused_not_ready. The core sees nothing.
   * - Core reset while a command is in flight
     - The command is withdrawn with refused_not_ready. Whatever the core had
       done is undone by the reset.
   * - Ring reset while a command is in flight
     - The ring registers return to their reset values. The core finishes the
       command, and its acknowledgement is not recorded.
   * - A record while a search or walk reads the other pair
     - Both proceed. This is the overlapped operation the pairs exist for.

Resets
------

``rst_n`` alone returns the core to its reset state. Playback stops, the
pipeline is cleared, records, searches, walks, a pending swap and BIST stop,
the active pair is pair 0, the lag is not valid, and initialization writes
zeros into all ten table copies (512 clocks) before ready rises. The core's
lag, found bit, correlation and last TABLE_READ word are cleared, and the next
reply carries them as 0. The ring keeps its registers. A command in flight is withdrawn with
refused_not_ready.

``ring_rst_n`` alone returns every ring register to its reset value and drops
a request in flight. The core keeps playing, recording, searching and
walking. A command that the core already started completes.

The ring leaves reset on the second ``ring_clk`` edge after ``ring_rst_n`` is
released, so the first bit of a frame is shifted on the third edge or later.
After ``rst_n`` alone a frame may start at once. A command is refused with
refused_not_ready until ready is seen high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``ring_clk`` periods and 4 ``clk`` periods (200 ns at the functional
       clocks), with both clocks running.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods and 4 ``clk`` periods, with both clocks running.

The ``rst_n`` length lets the ring see ready fall and withdraw a request
before the core leaves reset. The ``ring_rst_n`` length lets the core see a
request fall before the ring leaves reset.

Memory BIST
-----------

The BIST command runs March C- on every macro port, first with a solid data
background and then with a checkerboard, first on port A of every macro and
then on port B of the two-port macros. The operations are one per clock:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Every
read is compared with the expected word, and a mismatch sets the port's
sticky fail bit in BIST_FAIL. ``status_fail`` is the OR of the fail bits.
The table contents after BIST are the initialization's zeros, and the
buffer contents are undefined.
