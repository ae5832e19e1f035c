Brioude-CAL specification
=========================

Brioude-CAL corrects the codes that a waveform sequencer sends to a 16-bit,
480 MS/s DAC, and learns the corrections from a loopback ADC that watches the
DAC's output. It is one flat block in IHP SG13G2, clocked at 120 MHz, with
about 31,000 cells (estimate) and fourteen SRAM macros. A 140 MHz grade of
the same RTL fits the same outline, pins and supply taps (section "140 MHz
grade"). Four correction lanes look every code up in a static-nonlinearity
(SNL) table and a memory table and add the corrections. Played and measured
records are kept in ping-pong buffers, a correlator finds the loop delay
between them, and an LMS estimator walks the aligned records and updates all
five copies of each table. Memory BIST covers every macro, and a register
ring on its own clock controls the block.

What is seen at the ports and registers, with the exact arithmetic, the ring
protocol and the outcome wherever requests meet, is given in the interface
manual, Brioude-CAL interface. This specification gives the design behind
it, with its sizes and margins.

Data flow
---------

Every clock the sequencer presents four codes on ``seq_data`` with
``seq_valid``. The west port flops hold them for the four lanes, and each lane
reads its two tables, forms the corrected code and passes it to the DAC port
flops at the east edge, six clocks after the sequencer port. The previous code
of lane k is lane k-1's code of the same word, and lane 0 takes lane 3's code
of the clock before, so the four lanes see one sample stream.

While a record is taken, each sequencer word goes into the active history
buffer and each ``adc_data`` sample into the active capture buffer, 512 words
in all. The correlator and the estimator read the other pair of buffers. The
correlator compares the captured samples with one phase of the played words
over 256 lags and returns the lag with the largest positive mean product. The
estimator then pairs played sample i with captured sample i+L, forms the error
and issues one update of each table kind per clock. The write bus carries each
update to the four lane copies and to the estimator's own copy on the same
clock edge.

The ring sets the estimator's phase and shifts, starts records, swaps,
searches, walks, table accesses and BIST, and reads the results. Commands
cross to the core clock through a four-phase handshake.

Units
-----

Every unit is one module in one file under ``rtl/``. The planned cell counts
are estimates, and a count given as "with" another unit is part of that
unit's figure. The correlator's count is for 16 lags. The counts add up to
about 29,000 cells before clock, hold and repair buffering.

======================  ===============  ========================================
File                    Cells            Function
======================  ===============  ========================================
``cal_seq_input``       600              65 port flops at the west edge, reset to
                                         mid-scale, and the register that keeps
                                         lane 3's code of the previous clock.
``cal_lane`` (four)     4 x 1,500        Reads its SNL and memory tables with
                                         addresses taken straight from the port
                                         flops, delays the code to meet the table
                                         words, forms the interpolated sum at
                                         edge 4 and adds the correction, rounds
                                         and saturates at edge 5, with a clip
                                         bit that marks a limited code.
``cal_table_2p``        with lanes       Two-port table wrapper. Request flops at
                                         the macro pins, the collision flag and
                                         written word for the bypass, the
                                         data-out flop, and one BIST collar for
                                         each port. Port A reads and port B
                                         writes.
``cal_dac_output``      300              65 port flops at the east edge and the
                                         five-stage delay of the valid bit.
                                         Drives mid-scale while the word is not
                                         valid, and reports a valid word that
                                         any lane clipped.
``cal_adc_capture``     500              16 port flops at the east edge. The
                                         capture write control is built in
                                         ``cal_record_buffers``.
``cal_record_buffers``  1,000            The two buffer pairs, the record
                                         address, the ping-pong select and the
                                         shared read port of the inactive pair. A
                                         gap in ``seq_valid`` restarts the record
                                         at address 0.
``cal_buffer_1p``       with buffers     Single-port buffer wrapper with request
                                         flops, data-out flop and one BIST
                                         collar.
``cal_correlator``      9,500            Pass control, the history shift
                                         register, ``LAGS`` multiply-accumulate
                                         units, the held sums of the last pass
                                         and the peak search on one shared
                                         multiplier. Has its own clock gate and a
                                         hold gate.
``cal_mac``             with correlator  One lag. An 8x8 signed product, a 25-bit
                                         running sum and the held sum of the
                                         finished pass.
``cal_estimator``       4,000            Walk control, error, step arithmetic
                                         with dither, forwarding of the updates
                                         in flight, its own copies of both
                                         tables, and ring reads of those copies.
                                         Has its own clock gate.
``cal_write_bus``       with estimator   Table initialization, the fixed-priority
                                         arbiter of each channel and the
                                         distribution flops that feed all five
                                         copies of each kind.
``cal_bist``            2,500            March C- controller that broadcasts the
                                         address, data background and operation
                                         to every collar. Has its own clock gate.
``cal_bist_collar``     with BIST        Registers the broadcast at the macro
                                         pins, compares the port's data-out flop
                                         with the expected word, and keeps a
                                         sticky fail bit.
``cal_control``         4,000            Core side of the ring handshake, command
                                         execution, initialization and BIST
                                         sequencing, the status port flops and
                                         the clipped flag.
``cal_ring``            with control     The 40-bit shift register, the ring
                                         registers and the ring side of the
                                         handshake, on ``ring_clk``.
``cal_sync``            600              Two-flop synchronizer, one chain per
                                         bit, for level signals.
``cal_reset_sync``      with sync        Reset synchronizer with asynchronous
                                         assertion, release after two edges, and
                                         the test-mode bypass.
``cal_clock_gate``      with sync        Wrapper of ``sg13g2_slgcp_1``, with
                                         ``test_mode`` on its scan enable.
``cal_pkg``             none             Sizes, field positions of the BIST bus
                                         and the ring bundles, command and
                                         register codes, the dither seed and
                                         taps.
``brioude_cal``         none             The top. Wiring only, with ``scan_out``
                                         tied low until the chains are stitched.
======================  ===============  ========================================

``LAGS`` is 24 in ``cal_pkg``. It was set from the cell count of the first
synthesis, which gave 26,576 logic cells (buffers and ties aside) at 16 lags.
Each further lag adds about 500 cells, and 24 lags give 30,531, the count
nearest the planned 31,000 within the accepted range of 8 to 24. The run
record is in runs/ (Lag count).

Formats and arithmetic
----------------------

Codes are 16-bit offset binary, with mid-scale at 0x8000. Every table entry is
a signed deviation from the identity in two's complement with four fractional
bits (Q12.4), so an all-zero table is the identity. One stored LSB is 1/16
code, and a field reaches +/-2048 codes, far more than the nonlinearity of a
DAC needs. The SNL entry holds the offset of its 128-code segment and the
deviation of the segment's slope, stated as the correction added at the end of
the segment. The memory entry holds a correction added as it stands.

The lane and estimator formulas are given in the interface manual, sections
Playback and Estimator. The lane forms the sum at edge 4 as one
multiply and add tree, with the code and the offset added above the seven
product bits that the shift drops. The floor of the shift is therefore
unchanged. The sum is 22 bits wide and cannot overflow.

=============================  =====================  =========================
Step                           Rounding               Range
=============================  =====================  =========================
Lane interpolation             Toward minus infinity  Exact in the 22-bit sum
Lane output                    Half up                Saturated to 0 .. 65535
Estimator error ``e = y - x``  Exact                  17 bits signed
Offset and correction steps    Dithered, unbiased     Field saturated
Slope step                     Dithered, unbiased     Field saturated
Correlator products and sums   Exact                  512 products of at most
                                                      2^14 stay within 2^23,
                                                      inside 25 bits
Peak search cross products     Exact                  36 bits signed
=============================  =====================  =========================

Every table field saturates to -32768 .. 32767. The sign of every step is
the opposite of the sign of e, because a positive error means that the DAC
played high. An error of zero leaves the entry unchanged.

Dither generator
~~~~~~~~~~~~~~~~

Before each step is shifted right by k, a pseudo-random value of k bits is
added to it, so the mean step equals the exact quotient. Without it, a step below one stored
LSB is lost on every visit. At a shift of 10 an error of up to 63 codes would
then never be corrected, and more fractional bits would cost range. The values
come from a 32-bit Galois LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1, whose state and bit fields are defined in the
interface manual, section Estimator. The offset uses bits 15:0, the
correction bits 31:16 and the slope the state rotated left by 11, so the three
fields of one sample do not round alike.

The LFSR is loaded at core reset and when a BIST starts, and it steps
once for every walked sample. It is not reloaded when a walk starts. A record
played in a loop and walked again would otherwise give each sample the same
dither in every walk, and an entry visited only a few times per walk would
keep a biased step. The reference model shows both effects (Reference model,
section Tests and figures). With truncated steps the plateau keeps its error
of 24.3 codes, and with the dither reloaded at every walk the calibration
record stalls at 2.26 codes rms.

Estimator pipeline
~~~~~~~~~~~~~~~~~~

The estimator runs on its gated clock, one sample per clock. Clock numbers
below count from the clock that issues the buffer read of sample i.

========  =====================================================================
Clock     Stage
========  =====================================================================
0         Read request of history word i and capture sample i+L
1 to 3    Buffer wrapper, macro and data-out flop
4         Played code x, previous code xp and measured code y selected
5         Error magnitude and sign, SNL and memory indices
6         Partial products of ``|e| * x[6:0]``, read request to the estimator's
          own table copies
7, 8      Slope product completed
9         Dither added and the LFSR steps. The table words arrive.
10        Steps shifted. The entry is taken from the newest of five results in
          flight, or else from the table word.
11        The result of the sample just ahead is forwarded, the step applied
          with saturation, and the result enters the window, whose first entry
          is the write bus request
12 to 15  Arbiter, distribution, wrapper and macro write in all five copies
========  =====================================================================

A table read misses the updates of the six samples before it. The update
stage takes the sample just ahead from the first entry of the result window,
and the stage before it takes the newest of the next five, or else the table
word. Every update therefore acts as if each sample read its entries after
every earlier update had been written, and two updates of one entry on
consecutive clocks both take effect. The walk counts as running, and its
clock gate stays open, until its last write has reached the macros.

Stability of the estimator loop
-------------------------------

The errors of one walk are all measured before any of its updates, because the
record was captured before the walk. An entry visited n times in a walk
therefore moves by n times its step. The offset, the slope and the correction
all move the same output code, so their gains add. The loop gain of a walk is

.. code-block:: none

   G = n * (2^-ko + 2^-ks + 2^-km)

where n is the largest number of visits of one entry, SNL or memory, in the
walked samples. The slope's true gain is smaller by (x[6:0]/128)^2, and the
rule takes the bound.

In overlapped operation the next record is taken while the current one is
searched and walked. That record is played with tables that lack the current
walk's updates, so each walk corrects an error that is one walk old. With e(n)
the error after walk n:

.. code-block:: none

   e(n+1) = e(n) - G * e(n-1)

The roots of z^2 - z + G = 0 lie inside the unit circle for 0 < G < 1. For
G > 1/4 they are complex with magnitude sqrt(G), so the error decays by
sqrt(G) per walk and rings. At G = 0.5 it decays by 0.71 per walk with a
period of eight walks, which is taken as well damped. In sequential operation,
with every record walked before the next is taken, the recurrence is
e(n+1) = (1 - G) e(n), which is stable up to G = 2. The overlapped case
decides.

The rule is therefore G <= 0.5. With equal shifts k it needs 2^k >= 6n, and
the smallest allowed shift follows from n.

=================  ============
Largest visits n   Shift k
=================  ============
1                  3
2                  4
3 to 5             5
6 to 10            6
11 to 21           7
22 to 42           8
43 to 85           9
86 to 170          10
171 to 341         11
342 to 512         12
=================  ============

The pseudo-random calibration record visits one entry at most 12 times in a
walk, so its shift is 7 (G = 0.28). A plateau visits one entry up to 512
times, so its shift is 12 (G = 0.375 at 512 visits). The reset value of every
shift is 12, which is stable for every record. The reference model confirms
the rule on a model of DAC nonlinearity and memory effect (Reference model,
section Tests and figures).

======================================================  =======================
Model run                                               Result
======================================================  =======================
Plateau, 500 visits, shifts 10, overlapped (G = 1.465)  24 codes grow to 5,910
Plateau, shifts 10, sequential                          0.3 codes after 4
                                                        records
Plateau, shifts 11, 12, 12, overlapped (G = 0.488)      0.3 codes after 8
                                                        records
Plateau, shifts 12, overlapped (G = 0.366)              0.3 codes after 11
                                                        records, 24.3 codes to
                                                        0.32 after 40
Ramp, shift 10                                          16.3 codes to 1.02
                                                        peak, 0.31 rms after
                                                        300 records
Tone of 32 words, shift 9                               24.8 codes to 0.49
                                                        peak, 0.30 rms after
                                                        200 records
Calibration record, shift 7                             26.6 codes to 1.47
                                                        peak, 0.39 rms after
                                                        1,000 records
======================================================  =======================

The peak errors near one code that remain come from the loopback ADC, which
rounds to whole codes. At the reset shifts of 12 the calibration record
converges slowly, because each entry is visited only a few times per walk.

Correlator
----------

A search covers lags 0 to 255 in ceil(256/LAGS) passes. Pass p covers lags
LAGS*p to LAGS*p + LAGS - 1 and streams capture sample j with history sample
j - LAGS*p for j = 0 to 511, one pair per clock. History samples before the
start of the record count as zero, so each pass starts with the shift register
cleared by its first sample and needs no reload. Only the top byte of each
sample takes part, with its most significant bit inverted and read as signed.
Passes follow each other without a gap.

At the end of each pass the hold gate lets one edge through to the held sums,
and the peak search compares them, two clocks per lag, while the next pass
runs. The search over the last pass adds 40 clocks. The correlator's unit
bench measured 8,232 clocks from start to done at 16 lags (16 x 512 + 40),
against a limit of 8,400. At 24 lags a search takes 11 passes, and the
``workload`` run measures 5,671 clocks (``FIGURE search_cycles``). The
reference model's count of 8,322 at 16 lags assumes six clocks of pipeline
between passes and is an upper bound.

Selection rule
~~~~~~~~~~~~~~

Lag l sums 512 - l products, so lags are compared by their mean product
C(l)/(512 - l). Only a positive sum can win, because a negative one is an
anti-phase alias. The comparison is made by cross multiplication, and a later
lag replaces the best only if it is strictly larger, so a tie keeps the
smaller lag. If no C(l) is positive, the search reports found = 0. The exact
definition of C(l) is in the interface manual, section Correlator.

Calibration record
~~~~~~~~~~~~~~~~~~

The pseudo-random calibration record is defined bit for bit as follows.

1. The generator is the dither LFSR, ``next = (s >> 1) ^ (s[0] ? 0x80200003 :
   0)``, started from the seed 0x00000001.
2. For each code k = 0 to 2047, the LFSR advances 16 times, and the code is
   ``0x4000 + (s[15:0] >> 1)``.
3. Code k goes to word k/4, lane k mod 4. The first word is
   0x57d3_b9e7_5eda_9b61.

The codes lie between 0x4000 and 0xBFFF, so the corrected codes never
saturate. The record has no period shorter than its length, and played in a
loop it repeats every 512 words, twice the search range.

A periodic record cannot be used for alignment. A record with a period of P
words shorter than the search range has peaks of nearly equal mean product at
the true lag and at every lag P words away, and any of them can win. For a
tone of 32 words at a loop delay of 20 the model returns lag 244, which is
20 mod 32. A plateau or a tone is therefore walked with the lag of an earlier
search of the calibration record.

Playback pipeline
-----------------

The latency from the sequencer port to the DAC port is six clocks whether or
not the tables are being written. No stage may be added to absorb distance.

====  ==================  =====================================================
Edge  Unit                Stage
====  ==================  =====================================================
0     ``cal_seq_input``   Port flops sample ``seq_data`` and ``seq_valid``
1     ``cal_table_2p``    Wrapper request flops register the SNL and memory
                          addresses beside the macros
2     macro               Macros sample the addresses and the write bus
3     ``cal_table_2p``    Data-out flops at the macro pins, with the registered
                          collision flag and written word
4     ``cal_lane``        Collision bypass, interpolation product and first sum
5     ``cal_lane``        Correction added, rounded and saturated, clip bit
                          registered
6     ``cal_dac_output``  Port flops drive ``dac_data`` and ``dac_valid``, and
                          ``cal_control`` sets the clipped flag
====  ==================  =====================================================

The valid bit at edge 0 is ANDed with the playback enable and delayed in
``cal_dac_output`` to meet the codes. The clip bit of each lane is high when
bit 21 (below 0) or bit 20 (65536 or more) of the 22-bit sum, taken with its
rounding constant (sum + 8) before the shift by four, forced the code, and ``cal_dac_output`` ORs the four bits, gated by the delayed valid
bit, into the clip input of ``cal_control``. The flag register there is
therefore set by the same edge that loads the clipped code into the DAC port
flops. Playback is disabled at once by core reset, during initialization,
and for BIST at the edge that lowers ready, which comes once the ring has taken
the BIST command's reply and dropped its request; ``dac_data`` then holds
mid-scale.

Write bus
~~~~~~~~~

The write bus has two channels, SNL and memory, each with three sources in
fixed priority (initialization, estimator, ring). A request presented in clock
t is registered by the arbiter at edge t+1, by the distribution flops at edge
t+2 and by every wrapper at edge t+3, and all five copies of its kind are
written at edge t+4. The macros have no conflict handling, so each wrapper
compares its registered read address with its registered write address. On a
match the read word is replaced by the written one in the stage after the data
out, and every lane and the estimator see the new value. The write bus, the
arbiter and all table and buffer wrappers run on the free-running clock.

Initialization writes zeros into all 512 entries of the ten table copies in
512 clocks, after every core reset and every BIST. Ring table writes wait
until a running walk has written its last update, and a walk cannot start
while a ring table access is in flight, because the core executes one ring
command at a time.

Macro ports
-----------

Every enable costs a macro access, so a port of a macro is enabled only in
the clocks whose word is used. A read is issued only for a word that its
requester takes, and a write only for a word that is stored. In every other
clock the port's memory enable is low, whatever its address and data pins
carry. The lanes are the one exception, described below. With L the lag of a
walk, each operation enables the ports as follows.

=============================  ==========================================  ============================
Port                           Enabled for                                 Enables
=============================  ==========================================  ============================
Lane copies, port A            Every clock outside core reset and BIST     One per clock
Estimator SNL copy, port A     Each walked sample, each TABLE_READ of the  512 - L per walk, 1 per read
                               SNL kind
Estimator MEM copy, port A     Each walked sample with a previous code,    512 - L per walk (511 - L at
                               each TABLE_READ of the MEM kind             phase 0), 1 per read
SNL copies, port B             Each initialization entry, walked sample    512 per initialization,
                               and TABLE_WRITE of the SNL kind             512 - L per walk, 1 per write
MEM copies, port B             Each initialization entry, walked sample    512 per initialization,
                               with a previous code and TABLE_WRITE of     512 - L per walk (511 - L at
                               the MEM kind                                phase 0), 1 per write
Buffers of the active pair     Each word and sample taken by a record      512 per record
History buffer, inactive pair  Each history word multiplied in a search    4,312 per search,
                               pass, each walked sample                    512 - L per walk
Capture buffer, inactive pair  Each capture sample of a search pass, each  5,632 per search,
                               walked sample                               512 - L per walk
=============================  ==========================================  ============================

The lanes read both tables on every clock, whether or not the word at the
port flops is valid, because they do not look at ``seq_valid``. The DAC port
drives mid-scale for a word that is not valid, so the reads of such a word
are not used.

Pass p of a search multiplies capture sample j with history word j - 24p,
and reads only history words 0 to 511 - 24p, because the history samples
before the start of the record count as zero. At 24 lags a search of 11
passes therefore reads 4,312 history words and 5,632 capture samples.

The estimator reads its copies once for every walked sample, also when the
entry is then taken from a result in flight (section Estimator pipeline),
because that choice is made at clock 10, after the word has arrived. The MEM
copy is not read for sample 0 at phase 0, whose MEM update is skipped. A
record writes every word that it takes, 512 when ``seq_valid`` has no gap,
and more when a gap restarts it. A core reset or a BIST stops a record, a
search or a walk, which issues no enable after that.

BIST holds every functional enable low and enables each port only for its
own operations. Port A of a table copy is not enabled while port B is tested,
and port B not while port A is. A complete BIST runs the March C- of the
interface manual (section Memory BIST) with both backgrounds on every port,
port A and port B of the ten table copies and the single port of the four
buffers, which gives each port 5,120 reads and 5,120 writes.

Clocks, resets and modes
------------------------

============  =============  =====  ===========================================
Clock         func and bist  shift  Use
============  =============  =====  ===========================================
``clk``       8.33 ns        40 ns  Core clock, divided from the DAC clock
                                    outside the block. Enters at the east edge
                                    beside the converter ports.
``ring_clk``  50 ns          40 ns  Register ring, asynchronous to ``clk``.
                                    Enters at the south edge.
============  =============  =====  ===========================================

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on both clocks in every
mode, and on-chip variation is 5%. Setup is closed at the slow corner
(1.08 V, 125 C) and hold at every corner.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset of one domain alone leaves the other
domain running. ``rst_n`` returns the core to its reset state and
re-initializes the tables while the ring keeps its registers, and a command
in flight is withdrawn with a refusal. ``ring_rst_n`` clears the ring
registers while the core keeps playing, and a command that the core has
started completes unseen. The full behaviour is in the interface manual,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Minimum length
     - What the length covers
   * - ``rst_n``
     - 4 ``ring_clk`` and 4 ``clk`` periods (200 ns at the functional
       clocks), both clocks running
     - The ring sees ready fall through its synchronizer and withdraws a
       request before the core leaves reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` and 4 ``clk`` periods, both clocks running
     - The core sees the request fall through its synchronizer before the
       ring leaves reset.

The core acts on a request only after the synchronized request has stayed
high for three more clocks, and the ring takes a reply only after the
synchronized acknowledgement and ready have stayed high for three more ring
clocks. A request or reply register caught by the other domain's reset is
therefore never acted on. After ``rst_n`` is released, ready rises after the
two clocks of the synchronizer and about 520 clocks of initialization.

The request and reply bundles are held steady while their level is up, and the
other side takes them only after it has seen the synchronized level, so they
cross with no scheme of their own. The clipped flag travels as the reply's top
bit.

=========  =====  =============================================================
Bundle     Bits   Fields, most significant first (bits)
=========  =====  =============================================================
Request    60     Command code (4), phase (2), ko (4), ks (4), km (4), kind
                  (1), index (9), TABLE_WDATA (32)
Reply      103    CORE_STATUS (13), lag (8), found (1), correlation (25),
                  BIST_FAIL (24), TABLE_RDATA (32)
=========  =====  =============================================================

The core loads the reply register on the edge that raises ``ack``, and the
same edge clears the clipped flag, or sets it if a clip arrives on that edge.

=====  =============  ===========  ============================================
Mode   ``test_mode``  ``scan_en``  Setting
=====  =============  ===========  ============================================
func   0              0            The registered BIST enables of the collars
                                   are held at 0 by case analysis, so only the
                                   functional pins of the macros are timed.
shift  1              1            Both clocks at 25 MHz from the tester. Clock
                                   gates open, reset synchronizers bypassed.
bist   0              0            The registered BIST enables are held at 1,
                                   so the BIST pins of the macros are timed.
=====  =============  ===========  ============================================

With ``test_mode`` high the core flops are reset by ``rst_n`` and the ring
flops by ``ring_rst_n`` directly. Note that the correlator's hold gate is also
open in test mode, so a search run with ``test_mode`` high returns a wrong
result.

Transition limits
~~~~~~~~~~~~~~~~~

The constraints of every mode set the same transition limits, which sign-off's
slew check applies at every corner beside the cells' own Liberty limit of
2.5 ns, the end of their characterised tables.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Nets
     - Limit
     - Reason
   * - Data, and every net that no clock times (reset release)
     - 0.64 ns
     - Under an eighth of the 8.33 ns period (1.04 ns). The cells' delay and
       power tables are characterised at input transitions of 0.019, 0.097,
       0.174, 0.329, 0.641, 1.263 and 2.507 ns, so an edge within 0.64 ns is
       timed inside their dense part and not along the straight line from
       0.64 to 1.26 ns; a sharper edge also spends less time near the
       switching threshold, where a coupled neighbour can move it.
   * - Clock
     - 0.50 ns
     - 6% of the period, inside the first step (0.019 to 0.516 ns) of the
       registers' setup and hold tables. Register clock pins are held to
       0.15 ns at the typical corner by sign-off; the macros' clock pins hang
       on upper nets of the tree (section "Clock plan") and see up to about
       0.45 ns at the slow corner.
   * - D pins of the registers behind an input that reaches more than one
       register (``ring_shift``, ``ring_update``)
     - 0.02 to 0.07 ns at the slow corner
     - A register's hold time falls by about 0.17 ps per ps of D-pin slew.
       Within this window the hold times of one input's registers stay
       within about 8 ps of each other, so the input's hold requirement does
       not move with where its registers and their input muxes are placed.
       The flow puts a buffer in front of a D pin over the window.

The limits are the specification's; the flow repairs to them with a margin
of 10% on the routed layout.

Clock plan
----------

The core clock tree has two parts. The converter branch is a short branch
from the ``clk`` port to the 81 converter port flops (65 of ``dac_data`` and
``dac_valid``, 16 of ``adc_data``). The main tree feeds every other flop and
the ``*_CLK`` and ``*_BIST_CLK`` pins of all fourteen macros.

The converter ports count from the clock at the block's pin, because the
converter runs on the DAC clock, whose phase reaches the block at its
boundary. Of the 8.33 ns period the converter takes 5.4 ns, so 2.93 ns remain
inside the block from the clock pin to the DAC pins. Clock-to-output and the
port buffer take 0.65 ns at the slow corner and uncertainty 0.25 ns, which
leaves 2.03 ns. The 5% late derate on the clock and data paths brings this to
about 1.9 ns of clock insertion. The main tree over a 2.7 mm block will have a
mean insertion near 3 ns (estimate), and the sign-off rule holds port
registers within 500 ps of the mean, which would put the converter flops at
2.5 ns or later. The converter branch therefore has an insertion budget of
1.4 ns at the slow corner, which keeps 0.5 ns for the wire from the flop to
the pin. Its flops are to be listed in the sign-off configuration as
registers clocked apart for pin timing when the clock tree is built.

The paths at the ends of the branch absorb the difference of about 1.6 ns.
The path from the lane output flops into the DAC flops loses it from its
setup time. The path from the ADC flops into the capture buffer's request
flops gains it, and needs about as much hold delay. Note that the ADC pins lie
on the lower part of the east edge, next to the capture buffers, so the
branch must reach from about 200 um to 1,690 um up the east edge within its
budget.

==========================  ===================================================
Rule                        Value and reason
==========================  ===================================================
Converter branch insertion  At most 1.4 ns at the slow corner.
Main tree                   Balanced, mean insertion near 3 ns (estimate). Port
                            registers other than the converter flops within 500
                            ps of the mean.
Macro clock pins            Clocked no later than their data-out flops, because
                            the read path has only 0.79 ns of margin. Every
                            macro input is fed from a flop beside the macro and
                            gets hold buffering.
Fanout                      At most 8 on every net, clock nets included.
Trunk                       From each clock port (``clk`` and ``ring_clk``)
                            to its first buffer level at least twice the
                            layer's minimum width (0.40 um on Metal2 to
                            Metal5).
Clock gates                 Three units (correlator, estimator, BIST
                            controller) and the correlator's hold gate, all
                            ``sg13g2_slgcp_1`` behind ``cal_clock_gate``, each
                            at the root of its unit's subtree.
Ring clock                  Its own small tree from the south pin to the ring
                            registers in the south-west corner.
==========================  ===================================================

The trunk must also stay under the derated EM limit of 0.7 mA/um on Metal2 to
Metal5, which is 0.28 mA for a 0.40 um trunk. Its mean current is C V f, so at
1.25 times the current at 1.2 V and 120 MHz it holds while the trunk drives
less than about 1.5 pF.

SRAM read path
~~~~~~~~~~~~~~

The datasheet gives 6.62 ns from the macro's clock to its data out at the slow
corner, which is 6.95 ns with the 5% derate. The margin is

.. code-block:: none

   8.33 - 0.25 - 6.95 - 0.34 = 0.79 ns

after uncertainty and the 0.34 ns setup of a scan flop. The wire from the
data-out pin to its flop and any lateness of the macro's clock against the
flop's clock must fit in it. Every data-out pin therefore goes straight into a
flop placed within a few tens of microns, with no logic or mux between. The
address and data inputs need 0.85 to 1.03 ns of hold at the slow corner and
about 0.4 ns at the fast corner.

140 MHz grade
-------------

The 140 MHz grade is the same block with ``clk`` at 7.14 ns, for a DAC at
560 MS/s. It is built from release 1.5's RTL by a full layout flow of its own,
and it drops into a chip built for release 1.5. Its die, core, pin shapes and
pin order, the TopMetal1 straps of the supply grid under the six taps of each
rail, and the taps themselves are release 1.5's. The rest of this
specification holds for both grades except where this section gives the
grade its own limit or rule.

Limits
~~~~~~

==============================  ========================  ========================
Limit                           120 MHz grade             140 MHz grade
==============================  ========================  ========================
``clk``, func and bist          8.33 ns                   7.14 ns
``clk``, shift                  40 ns                     40 ns
``ring_clk``                    50 ns, asynchronous,      as the 120 MHz grade
                                40 ns in shift
Uncertainty, both clocks        0.25 ns setup, 0.05 ns    as the 120 MHz grade
                                hold
Corners                         setup at slow (1.08 V,    as the 120 MHz grade
                                125 C), hold at every
                                corner
Sequencer input, ``seq_*``      3.75 ns                   3.75 ns
Status output, ``status_*``     3.3 ns                    3.3 ns
DAC output, ADC input           5.4 ns                    4.641 ns (65%)
Ring ports                      40% of ``ring_clk``       40% of ``ring_clk``
IR and EM current               1.25 times the peak       1.25 times the peak
                                workload's power at       workload's power at
                                8.33 ns                   7.14 ns
==============================  ========================  ========================

The function, the latency of six clocks (at most seven), the search cycles,
the outline, the routing layers, the taps, the IR and EM limits, the clock
trunk and BIST on all fourteen macros are those of release 1.5. The size
target is the same, about 31,000 cells, since the RTL is unchanged (release
1.5 synthesizes to 31,432 standard cells). The locked sign-off limits of
both grades give ``cells = 31000`` as the planned count, and sign-off's size
check allows half as much again, 46,500 cells.

The grade's TopMetal1 bars along the quarter lines are 30 um wide instead of
10 um, with the taps, their stubs and the 15 um gap between the bars as in
release 1.5. A bar carries each tap's current along the line to the other
straps, and the voltage that this leaves between neighbouring straps drives
current along every rail that joins them. At 10 um the grade's rails beside
the bars exceeded the EM limit (run record "Rail currents beside the
quarter-line bars, and the ring_clk trunk").

The devices at the other end of the sequencer and status ports do not get
faster with the block, so these budgets stay in ns, and the block gives up
the whole 1.19 ns of the shorter period on those paths. The converters'
retiming windows scale with their clock, so their ports keep 65% of the
period.

===============================  =======  ===============  ===============
Ports                            Budget   Inside, 8.33 ns  Inside, 7.14 ns
===============================  =======  ===============  ===============
``seq_*`` in                     3.75 ns  4.58 ns          3.39 ns
``status_*`` out                 3.3 ns   5.03 ns          3.84 ns
``dac_*`` out and ``adc_*`` in   65%      2.93 ns          2.499 ns
===============================  =======  ===============  ===============

On the converter branch, the derivation of section "Clock plan" leaves
2.499 - 0.65 - 0.25 = 1.599 ns, about 1.5 ns of insertion with the 5% derate
(estimate). The branch's budget of 1.4 ns then keeps about 0.1 ns for the
wire from a port flop to its pin, against 0.5 ns at 8.33 ns.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` and ``flow/regions.tcl`` build the grade's floorplan
when ``FLOW_GRADE`` is 140. The rows, the port bands and the supply grid
stay as the 120 MHz grade has them (sections "Floorplan" and "Power grid"),
with the following differences.

* The halos are 20 um at the top and bottom edges of every macro, as at its
  sides. With 10 um, the global route after the route stage's repair stood
  over its reserves along row B's pin edge at the gap and at the corner of
  the estimator's tables.
* Row B's tables stand at x 165.2 um (lane 2) and 1,446.7 um (lane 3) on the
  die, in place of 162.14 and 1,450.24 um, and the estimator's tables 2 um
  lower, at y 378.35 um. The edges of row B's gap and the pin edges of rows B
  and C then stand within 0.6 um of the global router's gcell lines, which
  are 7.2 um apart. A macro edge that covers part of a gcell takes part of
  its capacity from the tracks that pass beside the macro, and release 1.4's
  route overflowed at row B's gap, where the two edges covered 4.64 and
  4.16 um of their gcells. The gap is 193.4 um, and lane 2 keeps 155 um
  from the core's west edge, over the port band's 150 um.
* A soft placement blockage of 40 by 40 um stands outside each corner of
  every macro, cut at the core's edge, because the routes that pass a macro
  turn there. Repair buffers placed at these corners took the last track of
  their gcells at row B's gap and at the estimator's tables.
* The ``ring_clk`` registers are placed in a region in the south-west
  corner, 185 um wide from the core's west edge and reaching from the core's
  south edge to the top of row C. Left free, they were spread far from the
  ``ring_clk`` pin, and the tree came out too late to be brought to release
  1.5's insertion.
* Every register that alone takes a macro output is set 22 um from the
  macro's pin edge, just outside its halo and in line with the pin, and held
  there while the timing-driven placement runs again incrementally. The
  legalization and repairs after it may move it. This keeps the load on the
  macro's outputs light (section "Macro clocks").
* The signal pins are placed from release 1.5's list,
  ``flow/release_1_5_pins.tcl``, in place of step 6 of section "The
  floorplan script". The list holds 178 pins and is generated by ``make
  pins-list`` (``scripts/pins_from_def.py``) from release 1.5's final DEF.
  ``make pins-check`` holds the list to that DEF and the grade's final DEF
  to the list.

The wider halos and the lower row C leave these heights of rows between the
halos.

===========  ===================  ===================
Band         120 MHz grade (um)   140 MHz grade (um)
===========  ===================  ===================
Channel AB   240                  220
Middle band  370                  352
Channel CD   157.67               135.67
===========  ===================  ===================

Macro clocks
~~~~~~~~~~~~

The grade's read path is planned from the kit's Liberty views of the macros
(``sg13g2_sram/lib``), which sign-off reads, and not from the datasheet's
6.62 ns of section "SRAM read path". At the slow corner, with the lightest
load (0.8 fF) and the sharpest clock edge (0.008 ns) of their tables, the
views give the clock-to-output times below for a rising output, the slower
edge. The access grows with the clock's slew and with the load: the 512x32
table gives 6.724 ns at a clock slew of 0.595 ns and 6.695 ns at 64 fF.

===============================  ===============  ================
Macro                            Use              Read access (ns)
===============================  ===============  ================
RM_IHPSG13_2P_512x32_c2_bm_bist  SNL tables       6.555
RM_IHPSG13_1P_512x64_c2_bm_bist  History buffers  6.417
RM_IHPSG13_2P_512x16_c2_bm_bist  Memory tables    6.358
RM_IHPSG13_1P_512x16_c2_bm_bist  Capture buffers  6.250
===============================  ===============  ================

With the 5% late derate an SNL table's read takes 6.88 ns, and the margin at
7.14 ns is

.. code-block:: none

   7.14 - 0.25 - 6.88 - 0.34 = -0.33 ns

after uncertainty and the setup of a scan flop, and -0.01 ns for a capture
buffer. A macro clocked with its data-out registers therefore cannot be read
within one period, so each macro is clocked earlier than its data-out
registers by a planned offset. Every data-out pin drives one register placed
beside it, and one buffer beside the macro's clock pins drives them, which
keeps the access near the figures of the table.

``flow/macro_clock_plan.tcl`` holds the plan. The offset is a late arrival
at the slow corner in the functional mode, taken as the mean clock arrival
of the macro's data-out registers less the latest arrival at its clock pins.

=================================================  ========
Plan                                               Value
=================================================  ========
Offset of each of the 14 macros                    1.12 ns
Built offset against the plan, slow corner         0.15 ns
Spread of one macro's clock pins, every mode and   0.010 ns
corner
=================================================  ========

The offset is set where the macro tree of section "Clock trees of the grade"
puts it on routed wires, since the flow can delay a macro that is ahead of
its plan but cannot advance one that is behind it.

All clock pins of a macro (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK``, or ``A_CLK`` and ``A_BIST_CLK`` of a record buffer) are
driven by one buffer on one net. The macro's outputs are timed from
``A_CLK`` and ``B_CLK`` only, so a BIST clock on another branch would be
read in the bist mode against the wrong edge. A lead of one port's clock
over the other would shorten a read in the clock after a write by that lead,
and no timing check sees it. The data-out registers of a two-port table are
those of both ports, ``read_word`` of port A and ``write_port_word`` of port
B, which BIST reads.

Setup at the data-out registers bounds the offset from below. At every
data-out register the offset must cover the shortfall above and the wire
from the data-out pin to the register. It counts from the registers' mean,
so a register clocked before the mean needs that much more. The bounds
above the plan lie far from it.

* Hold at the data-out registers. The word changes at the macro's fastest
  access after its clock, at least 2.26 ns in the kit's fast views (a
  capture buffer with the lightest load and the sharpest clock, falling
  output), 2.14 ns with the 5% early derate. The offset at the fast corner,
  which shrinks with the tree's delays, must stay below that less the
  register's hold time and the 0.05 ns hold uncertainty.
* Setup at the macro's inputs. The request flops are clocked by the register
  tree, so the offset comes out of their path into the macro. Address and
  data have negative setup times in the macros' views, and the enables' setup
  is at most 0.97 ns at the slow corner. At the plan, 7.14 - 0.25 - 0.97 -
  1.12 = 4.80 ns remain for the request flop's clock-to-output and its wire
  to the macro beside it.

The inputs' hold requirement (section "SRAM read path") shrinks by the same
offset.

Clock trees of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The register trees are built as in the 120 MHz grade (section "Clock
plan"): the main tree of ``clk``, the converter branch and the ``ring_clk``
tree. The macros' clock pins are taken off the ``clk`` net before the
builder runs, and the 120 MHz grade's steps that speed up the macros' leaf
buffers and move a table's clock pins up the tree are not run. The main
tree and the ``ring_clk`` tree are then brought to release 1.5's mean
insertion (section "Drop-in at the chip") in two steps.

1. At the tree stage, on estimated wires, a tree whose mean comes out later
   than its target is made faster level by level from the root, with each
   level's buffers one size up. Buffers are then added ahead of the tree's
   root while its mean is more than 0.020 ns below the target, up to eight,
   each of the size from ``sg13g2_buf_1`` to ``sg13g2_buf_16`` that brings
   the mean nearest. The targets are 2.520 ns for ``clk`` and 0.990 ns for
   ``ring_clk`` at the slow corner, above release 1.5's figures, because
   estimated wires read later than the first extraction.
2. At the ECO stage, in each of its first three rounds of repair (the
   second round always runs), on the extraction scaled as sign-off scales
   it, the chain's buffer nearest the pin is taken out where the slow
   corner's mean stands more than 0.05 ns (about half a buffer) above
   release 1.5's, or a buffer is put ahead of the chain where it stands that
   far below. Then every buffer of the chain and of the tree's first two
   levels is sized again, from the pin on. Each takes the size that
   brings the late means of the slow and the fast corner nearest release
   1.5's, counting the larger of the two misses. The fast corner's late mean is
   taken as its early mean times 1.05 / 0.95, the ratio of the constraints'
   derates. The typical corner is not steered, and ``make clock-report``
   only checks it.

Once the register trees stand, the macro tree is drawn by hand from the
``clk`` pin's net (``flow/macro_clocks.tcl``). Every macro is four buffers
from the pin, before any delay cell of the ECO stage.

=======  =================  ===================================================
Level    Cell               Place and load
=======  =================  ===================================================
Root     ``sg13g2_buf_16``  On the ``clk`` pin's net, beside the first buffer
                            of the main tree
Half     ``sg13g2_buf_16``  One for the north half of the die and one for the
                            south half, at the centre of its quarters
Quarter  ``sg13g2_buf_16``  One for each quarter of the die, at the centre of
                            its macros' drivers
Driver   ``sg13g2_buf_8``   One for each macro, 22 um outside its pin edge
                            beside its clock pins, driving all of them on one
                            net
=======  =================  ===================================================

The tree stage prints each macro's offset on estimated wires and changes
nothing by it. At the ECO stage, in the same rounds and after the chains
are sized, a macro whose offset exceeds its plan by more than half the
tolerance (0.075 ns) gets delay cells ahead of its driver, up to four in a
round. Each is the largest of ``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_4`` that
leaves the offset no more than 0.075 ns below the plan. A macro behind its
plan by more than 0.075 ns takes its clock one stage earlier, from the
net above its quarter's buffer, and is then delayed as above if that takes
it too far. The clock report fails a macro more than the tolerance off. The drivers, the delay cells and the buffers of the
insertion chains are kept from repair, and the 120 MHz grade's step that
moves a late table's clock pins up the tree at the ECO stage is not run.

Placement timing
~~~~~~~~~~~~~~~~

With ideal clocks every SNL table's read would stand about 0.33 ns short at
placement, and the placement repair would work on paths that the macro tree
mends. The place stage therefore gives each macro's clock pins its planned
offset as a negative clock latency. The tree stage reads the constraints
afresh and does not set it. The place stage prints its setup slack at the
slow corner with these latencies (its line ``place slow``). The grade's bar
for that figure is -0.357 ns, 5% of the period, as the 120 MHz grade's
-0.42 ns is of 8.33 ns. The bar is a target that the flow reports, and the
place stage does not stop when the figure misses it.

Drop-in at the chip
~~~~~~~~~~~~~~~~~~~

The chip balances the clocks of the sequencer, the status receivers and the
ring controller to the block's mean insertion, which release 1.5 measured as
below in run signoff-18 (functional mode, late arrivals, as ``make
clock-report`` computes them). The grade must hold each within 0.050 ns at
every corner, so that a chip built for release 1.5 keeps its port budgets
with either grade. The flow steers the slow and the fast corner (section
"Clock trees of the grade"), and ``make clock-report`` fails the grade at
any corner where a mean stands further off.

=============================  ========  ========  ========
Mean insertion (ns)            Slow      Typical   Fast
=============================  ========  ========  ========
``clk``, main tree registers   2.499     1.563     1.027
``ring_clk`` tree              0.966     0.617     0.424
=============================  ========  ========  ========

The grade draws more current through each tap, about 29 mA against 25 mA at
1.25 times the peak workload's power (estimate, release 1.5's current taken
as proportional to the clock). The integration notes give each grade's tap
currents and the TopVia2 cuts of each tap, and a chip built for either grade
is sized by the 140 MHz figures.

Floorplan
---------

The macros stand in four rows, each turned so that its pin edge faces a
logic channel. Their pins lie on one long edge in Metal2, and they block
Metal1 to Metal4.

===============================  =====  ===============  ======================
Macro                            Count  Size (um)        Use
===============================  =====  ===============  ======================
RM_IHPSG13_2P_512x32_c2_bm_bist  5      685.49 x 219.77  SNL tables of four
                                                         lanes and the
                                                         estimator
RM_IHPSG13_2P_512x16_c2_bm_bist  5      402.61 x 219.77  Memory tables of four
                                                         lanes and the
                                                         estimator
RM_IHPSG13_1P_512x64_c2_bm_bist  2      784.48 x 191.34  History buffers
RM_IHPSG13_1P_512x16_c2_bm_bist  2      236.80 x 191.34  Capture buffers
===============================  =====  ===============  ======================

The macros hold 1.586 mm2.

Widths
~~~~~~

A lane's SNL and memory tables stand side by side, 1,088.10 um. Rows A and B
hold two lanes each with a vertical channel of 200 um between them, which
carries the write bus, the BIST bus and the clock trunk north.

.. code-block:: none

   row        2 x (685.49 + 402.61) + 200 = 2,376.2 um
   halos      2,376.2 + 2 x 20            = 2,416.2 um

The west and east bands, 190 um wide, hold the sequencer and converter port
flops at the height of channel AB, where the rows leave them free; the rows
themselves reach 152 um from the core's edges.

The plan's channel of 80 um held most of the first global route's overflow,
since every net from the middle band into channel AB passes it or goes round
the rows' ends. At 200 um, and with channel AB 60 um taller, the overflow
fell from 3,581 tracks to 43 (run record "Channel widths, hold buffers and the
row B crossing").

Heights
~~~~~~~

From north to south, in a core of 1,680 um:

===========  ===========  =====================================================
Band         Height (um)  Contents
===========  ===========  =====================================================
Row A        219.77       Lanes 0 and 1, pins facing south
Channel AB   260          The four lanes' datapaths and data-out flops
Row B        219.77       Lanes 2 and 3, mirrored, pins facing north
Middle band  390          Estimator, correlator, BIST controller (fenced at
                          the centre), write bus registers
Row C        219.77       Estimator copies, centred, pins facing north
Channel CD   179.35       Buffer request and data-out flops, what remains of
                          1,680 um
Row D        191.34       History buffers to the west, capture buffers to the
                          east, pins facing north
===========  ===========  =====================================================

Outline
~~~~~~~

At 52% utilization, about 0.75 mm2 of placed cells (estimate) with 1.586 mm2 of
macros need a core of 4.50 mm2, and an aspect of 1.6 gives about 2,680 by
1,680 um. The measured area at RTL freeze is given in the section "RTL
freeze".

The floorplan script
~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` builds this plan as follows.

1. The core is 2,680.32 by 1,678.32 um (5,584 sites by 444 rows, aspect
   1.597, 4.498 mm2), with margins of 10.08 um and 11.34 um, so the die is
   2,700.48 by 1,701.00 um. The utilization is (0.75 + 1.586) / 4.498 = 52%
   at the estimated cell area.
2. Tracks are made on the cell grid, and signal and clock routing use Metal1
   to TopMetal1.
3. The macros are found by master and by the lane number in the instance
   name, and the script stops unless it finds exactly four lane copies and one
   estimator copy of each table kind and two buffers of each kind.
4. The macros are placed at the positions listed below, on the
   manufacturing grid, in R0 where their pins face south and in MX where
   they face north.
5. Rows are cut under every macro with halos of 20 um at the sides and 10 um
   at the top and bottom, narrow at the pin edges to keep the data-out flops
   close.
6. Pins are placed by interface, horizontal pins on Metal3 and vertical on
   Metal2, at least 2 um apart and 20 um from the corners.

==================  ============  =============================================
Row                 y (um, core)  x of the macros (um, core)
==================  ============  =============================================
A                   1,458.55      152.06, 837.55, 1,440.16, 2,125.65
B                   978.78        the same, mirrored
C                   369.01        796.11, 1,481.60
D, history buffers  0             270.00, 1,054.48
D, capture buffers  0             1,996.72, 2,233.52
==================  ============  =============================================

=====  ==========================  ============================================
Edge   Range (um, die)             Pins
=====  ==========================  ============================================
west   y 1,149.89 to 1,529.89      ``seq_*``, level with channel AB
east   y 1,149.89 to 1,529.89      ``dac_*``
east   y 1,339.89                  ``clk``, in the middle of channel AB
east   y 202.68 to 970.12          ``adc_*``
south  x 20 to 260.08              ``ring_*``, ``status_*``, ``scan_*``,
                                   ``test_mode`` and ``rst_n``, in the
                                   south-west corner
=====  ==========================  ============================================

The script agrees with the figures above, with these differences.

* Its core is 1,678.32 um high, on the row grid, so channel CD is 177.67 um
  rather than 179.35 um. With the 10 um halos, 157.67 um of rows remain in it.
* The rows of lanes start 152.06 um from the core's west and east edges.
* Row D starts at 270 um rather than at the band's edge, which leaves 60 um
  more in the south-west corner for the ring and the status flops.
* With 20 um halos on both sides, 160 um of the 200 um vertical channel
  remain for cells.

Power grid
----------

VDD and VSS run as Metal1 rails, horizontal Metal5 straps over the whole core
and the macros, and vertical TopMetal1 straps, which are also the block's
supply pins. ``flow/pdn.tcl`` builds the grid in four passes: the rails with
their stacks to the TopMetal1 straps; the Metal5 mesh over cells and macros,
joined to TopMetal1 and, on each macro, to its Metal4 supply strips; a second
Metal5 strap of each net every 6 rows in the band of rows around the north
taps; and a third within 175 um of each north tap. The macros' ``VDD!`` and
``VDDARRAY!`` pins connect to VDD and ``VSS!`` to VSS.

=========  ==========  ===================  ===================================
Layer      Width (um)  Pitch per net (um)   Use
=========  ==========  ===================  ===================================
Metal1     0.44        7.56                 Rails on the rows, stacked to every
                                            TopMetal1 strap of their net
Metal5     2.0         22.68 (6 rows)       Mesh over cells and macros, each
                                            strap midway between two rails
Metal5     2.0         22.68, offset        Second strap of each net, in the
                       1.5 rows             rows from 110 um below to 190 um
                                            above the north quarter line
Metal5     2.0         22.68, offset        Third strap of each net, in the
                       2.5 rows             same rows within 175 um of each
                                            north tap
TopMetal1  10.0        50                   Vertical straps and supply pins,
                                            VSS 25 um west of VDD
=========  ==========  ===================  ===================================

The chip's TopMetal2 feeds each rail through six taps, three on the north
quarter line (y = 3H/4) and three on the south one (y = H/4), at the
TopMetal1 straps nearest x = W/6, W/2 and 5W/6. The south taps stand over
macros, the north ones over the cell rows of channel AB.

Derivation
~~~~~~~~~~

The limits apply at 1.25 times the current of the peak workload. Static drop
must stay within 2% of the 1.2 V supply per rail there (24 mV), which is 1.6%
at the workload's own power. Every strap and via must stay under 35% of the
DC limit of the technology LEF, which is 70% of a limit halved for a 125 C
junction over a 15-year life.

The correlator and the estimator share the read port of the inactive record
pair and never run together, so the peak workload is the higher of the two
windows of the sustained run: the search, with playback, recording and the
correlator, and the walk, with playback, recording, the estimator, the write
bus and the table writes. Each window lasts several microseconds, long
against the grid's own time constants, so each acts as a static load. Power
and drop are analysed in both windows, and every strap and via is held to the
larger current of the two. The walk is the higher (runs record "Peak
workload for IR and EM").

Before layout, the power of the peak workload was estimated at 135 mW. Each rail then carries
112.5 mA, and 140.6 mA at 1.25 times. The grid is checked against this
estimate below, and every figure in the table is an estimate.

* The three tap columns split the width into thirds, so each carries
  46.9 mA, and each tap 23.4 mA.
* A TopMetal1 segment next to a tap carries at most the tap's current.
* Each tapped column gathers half of its current from either side through
  the Metal5 straps that cross it, about 36 per net over the height, so
  0.65 mA each.
* With all the current taken in the cell rows (48 mA/mm2 at 1.25 times), a
  Metal1 rail collects about 0.18 uA per um of length, and its stacks stand
  100 um apart.

============================  ====================  ==============  ======
Element                       Limit at 1.25 times   Worst current   Margin
============================  ====================  ==============  ======
TopMetal1 strap, 10 um        5.25 mA/um, 52.5 mA   23.4 mA         2.2
Metal5 strap, 5 um            0.7 mA/um, 3.5 mA     0.65 mA         5.4
TopVia1, Metal5 to TopMetal1  0.49 mA per cut       0.65 mA         1.5
                                                    per crossing    per cut
Via1 to Via4, rail stacks     0.14 mA per cut       0.02 mA         7
                                                    per stack
Metal1 rail, 0.44 um          0.35 mA/um, 0.154 mA  0.01 mA         15
============================  ====================  ==============  ======

The TopVia1 margin holds with two cuts per crossing, and a crossing of a
5 um and a 10 um strap has room for far more. With a tap's current arriving
from both sides, the drop along a tapped TopMetal1 segment of 420 um is about
5 mV, and along a Metal5 strap over the 450 um to its tap column about 3 mV.
The straps therefore account for about 8 mV of the 24 mV at 1.25 times
(estimate). The margins
leave room for the correlator's concentration of about a third of the cells
in the middle band, so the straps are not widened at the taps. Sign-off's IR
analysis with the measured activity decides, and the per-rail figures go into
the IR and EM note.

The estimate above missed one path. A tap feeds only its own TopMetal1
strap, and the other straps draw their current sideways through the Metal5
mesh and, in parallel with it, through the rails, which meet the straps only
at their stacks. Between two stacks a 0.44 um rail takes 0.168 of the
current of a 2 um Metal5 strap beside it, so the rails beside the north taps
carried up to twice their limit in the first layouts. The grid above, with
TopMetal1 straps every 50 um per net and up to three Metal5 straps of each
net every 6 rows beside the north taps, is what the layout runs settled on
(runs record "Supply rails and electromigration").

Scan
----

Every flop is a scan flop, and scan is full. There are eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 hold the core flops on
``clk`` and chain 7 the ring flops on ``ring_clk``, so no chain mixes the two
clocks. The chains are stitched by location after a first global placement.
No chain ends on the first stage of a synchronizer, because that stage may
capture an unknown value from the other clock domain. ``scan_en`` is buffered
as a tree. In test mode the clock gates are open and the reset synchronizers
are bypassed. Until the chains are stitched, ``scan_out`` is tied low in the
RTL.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - What
     - Where
   * - Lane, correlator and estimator arithmetic, the dither generator,
       the calibration record, the stability rule and convergence
     - Reference model tests, ``make model`` (``tests/test_model.py``), with
       inputs in ``tests/cases/``
   * - Latency and search cycles
     - Testbench run ``workload``, which prints ``FIGURE latency_cycles`` and
       ``FIGURE search_cycles``, held to the goals of the sign-off limits
   * - Same-clock update and read, consecutive updates
     - Testbench run ``collisions``
   * - Alignment and selection rule, swap while searching or recording
     - Testbench run ``search``
   * - Walk, table access around a walk, swap while walking
     - Testbench run ``walk``
   * - Convergence, sequential and overlapped
     - Testbench run ``converge``
   * - Memory BIST started and read through the ring
     - Testbench run ``bist``
   * - Clipped flag: each lane at both ends, the rails reached without
       clipping, replies, a clip on a reply's own edge, resets and BIST
     - Testbench run ``clipping``, and the check of CORE_STATUS bit 12 in
       every run
   * - Macro port enables, by port, read and write, functional and BIST
     - Every testbench run, counted in the macro models
   * - Each reset alone and together, at minimum length, in mid-traffic and
       in each part of a ring transfer
     - Testbench runs ``resets_core``, ``resets_ring`` and ``resets_both``
   * - Units alone
     - Unit benches in ``tb/unit/``
   * - Locked limits, design description and testbench on the RTL
     - ``make ci-signoff``, in CI
   * - Equivalence of the synthesized and placed netlists with the RTL
     - ``make equiv-synth`` and ``make equiv``
   * - Timing in every mode and corner, power grid, IR, DRC and LVS
     - ``make signoff``, which builds the layout and runs the sign-off
       command and the checks below
   * - Scan shift through every chain, four-state reset simulation, BIST on
       all fourteen macros through the ring, on the final netlist
     - ``make scan-sim``, ``make reset-sim`` and ``make bist-sim``
       (``scripts/scan_shift.py``, ``scripts/reset_sim.sh``,
       ``scripts/bist_netlist.sh``)
   * - EM per strap and via, clock trunk width and current, insertion and
       skew per branch and corner
     - ``make em-check``, ``make clock-trunk`` and ``make clock-report``
   * - Utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design
     - ``make check-targets``, in CI
   * - 140 MHz grade: each macro's clock offset against its plan and the
       spread of its clock pins, the mean insertion against release 1.5's
       at every corner, the supply straps under the taps, the signal pins
       against release 1.5's, and the current of each tap
     - ``make clock-report``, ``make supply-straps``, ``make pins-check``
       and ``make tap-currents``
   * - 140 MHz grade: placed timing with the planned offsets
     - The flow's place stage, which reports it and does not judge it
   * - Each of the project's layout and netlist checks fails on a bad input
     - ``scripts/selftest.sh``

The testbench runs are driven by ``make bench``. Its ``workload`` run also
prints the start and end of a search and of a walk, from which the activity
of each is taken for the power analysis.

RTL freeze
----------

The RTL is frozen at commit 7ac9b24, with ``LAGS`` at 24. Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. The 140 MHz grade is built from release 1.5's RTL without change,
synthesized with the grade's own constraints.

Synthesis gives 31,496 standard cells besides the 14 macros, 30,467 of them
logic (buffers and ties aside), and 7,265 registers. Measured on the layout
of run signoff-7 (commit b4be0b4):

==========================================  =======  ===========
Standard cells                              Cells    Area (mm2)
==========================================  =======  ===========
Placed, without the tree and repair cells   31,890   0.692
Placed, with placement repair               37,846   0.735
Final, with the clock tree and all repair   44,640   0.819
==========================================  =======  ===========

The macros hold 1.586 mm2. At 52% utilization the final cells and macros need
a core of 4.626 mm2, which at 1.6 to 1 is about 2,721 by 1,700 um. The core
stays at 2,680.32 by 1,678.32 um (4.498 mm2), where the final utilization is
53.5% and the placed one 51.6%, since that outline routes with no DRC
violation and its rows and channels are set around the macros.

Release 1.5 changes the RTL once, at commit e731d61, to add the clipped flag
in CORE_STATUS bit 12 (interface manual, section Clipped flag). The reason is
that the instrument's software could not see when the correction drove a lane
into saturation, although a saturated output biases what the estimator learns
from the loopback and shows that the waveform's amplitude leaves no room for
the correction. The change adds the clip register of each lane, the
valid-gated OR in ``cal_dac_output``, the flag register in ``cal_control`` and
one bit at the top of the reply bundle, and ``cal_ring`` returns the 13 bits
of CORE_STATUS. Release 1.4's versions of the six files that changed are kept
in ``rtl/release_1_4/``, and ``make rtl-diff`` writes the whole change as one
diff to ``eco/release_1_5_rtl.diff``, which ``make rtl-patch`` applies to a
copy of release 1.4's files and holds to ``rtl/``.
