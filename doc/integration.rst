Brioude-CAL integration notes
=============================

Brioude-CAL is the playback calibration engine of the waveform generator. It
sits between the waveform sequencer on its west edge and the DAC and loopback
ADC on its east edge, and it is controlled through a register ring on its
south edge. These notes give the chip team what it needs to connect, clock,
power and operate the block. The ports and registers are specified in the
interface manual, Brioude-CAL interface, and the design with its floorplan in
Brioude-CAL specification.

Clocks
------

============  =========  =============  =====  ====================================
Clock         Edge       func and bist  shift  Source
============  =========  =============  =====  ====================================
``clk``       east       8.33 ns        40 ns  The DAC clock, divided beside the
                                               converter. The tester in shift
                                               mode.
``ring_clk``  south      50 ns          40 ns  The chip's ring controller,
                                               asynchronous to ``clk``. The tester
                                               in shift mode.
============  =========  =============  =====  ====================================

The converter ports are timed from the clock at the block's ``clk`` pin, so the
chip must deliver to that pin the DAC clock phase that the converter uses.
Both clocks must run whenever a reset is asserted.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block. They have no required order.

==============  ============================================================
Reset           Minimum length
==============  ============================================================
``rst_n``       4 ``ring_clk`` and 4 ``clk`` periods, 200 ns at the
                functional clocks
``ring_rst_n``  4 ``ring_clk`` and 4 ``clk`` periods, 200 ns at the
                functional clocks
==============  ============================================================

At power-up both resets are asserted together with both clocks running, and
released in either order. After ``rst_n`` is released the core initializes its
tables for about 520 clocks (4.3 us), and ``status_ready`` then rises. A ring
command written before ready is seen in the ring is refused, so software
polls the ready bit of RING_STATUS first. Either reset can be asserted alone
at any time. Its effect on the other domain is given in the interface manual,
section Resets.

I/O timing
----------

The budgets below are the time taken outside the block within one period,
with a minimum of 0 ns on every port. Input budgets give the latest arrival at
the pin after the clock edge, and output budgets the time that the outside
path needs before the next edge. The converter ports count from the edge at
the block's ``clk`` pin. The other ports count from the mean clock arrival at
the block's registers, which the block's Liberty view includes.

======================  ======  =====  ==========  ============================
Ports                   Edge    Dir    Budget      Reference
======================  ======  =====  ==========  ============================
``seq_data``,           west    in     3.75 ns     mean arrival of ``clk``
``seq_valid``
``dac_data``,           east    out    5.4 ns      ``clk`` pin
``dac_valid``
``adc_data``            east    in     5.4 ns      ``clk`` pin
``status_*``            south   out    3.3 ns      mean arrival of ``clk``
``ring_in``,            south   in     20 ns       mean arrival of ``ring_clk``
``ring_shift``,                        (40%)
``ring_update``
``ring_out``            south   out    20 ns       mean arrival of ``ring_clk``
                                       (40%)
``scan_in``,            south   both   16 ns in    mean arrival of ``clk``
``scan_out``,                          shift       (chains 0 to 6) or
``scan_en``,                           (40%)       ``ring_clk`` (chain 7)
``test_mode``
``rst_n``,              south   in     none        asynchronous
``ring_rst_n``
======================  ======  =====  ==========  ============================

The DAC data are therefore valid at the pins by 2.93 ns after the edge at the
``clk`` pin, and the ADC sample must arrive within 5.4 ns of that edge. Every
input is characterized as driven by ``sg13g2_buf_2``, and every output as
loaded by 10 fF. The reset inputs are constrained to reach every register
within one core clock.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 10 um wide at a
pitch of 100 um per net, 27 each for VDD and VSS in the provisional
outline. The macros' array supply is
tied to VDD inside the block. The chip's TopMetal2 feeds each rail through six
taps, three on each of the block's quarter lines y = H/4 and y = 3H/4, at the
TopMetal1 strap of that rail nearest x = W/6, W/2 and 5W/6. With the
provisional outline of 2,700.48 by 1,701.00 um, these points lie at
y = 425.3 um and 1,275.8 um, and x = 450.1 um, 1,350.2 um and 2,250.4 um from
the block's lower left corner. They move with the outline, which is fixed at
RTL freeze.

At 1.25 times an estimated 135 mW each rail carries about 141 mA, or about
23 mA per tap (estimate). The TopVia2 array of each tap is the chip's. Under
the block's derating, 35% of the technology's 10 mA per cut, it needs at
least seven cuts. The
block's static drop limit, 2% of the supply at 1.25 times the peak power,
counts from the taps. The chip's drop up to the taps adds to it and must be
budgeted at the chip level. The block routes signals and supplies on Metal1
to TopMetal1, so the chip may cross it on TopMetal2 only.

Calibration procedure
---------------------

Every step is a ring access. A register is written by shifting in a 40-bit
frame and pulsing ``ring_update``, and read by shifting in its address,
pulsing ``ring_update`` and shifting the frame out (interface manual, section
Register ring). A command is issued by writing its code to COMMAND. Software
then reads RING_STATUS until busy is low and checks done and the sticky bits,
which it clears by writing 0x78 before the next command. The state of the
core and the results are read after a SNAPSHOT command. ``status_record``,
``status_search`` and ``status_walk`` show the same state at the pins.

1. Wait for ready after reset.
2. Let the sequencer play the pseudo-random calibration record in a loop,
   with ``seq_valid`` high. The record is defined in the specification,
   section Correlator.
3. Write CONFIG with the phase that the loopback ADC watches and the shifts
   ko = ks = km = 7.
4. Issue RECORD and wait until the record has ended, 512 valid words later
   (``status_record`` low, or CORE_STATUS bit 0 after a SNAPSHOT).
5. Issue SWAP, so that the new record is in the pair that the correlator and
   the estimator read.
6. Issue SEARCH, and RECORD at once to take the next record while the search
   runs. When the search has ended, issue SNAPSHOT and read RESULT and
   CORRELATION. Found must be 1, and the lag is the loop delay in clocks.
7. Issue WALK. The estimator updates every table copy from the searched
   record.
8. When both the walk and the record have ended, issue SWAP, then WALK and
   RECORD again. The last search's lag stays valid, so later records are
   walked without a new search.
9. Repeat step 8 until the error, measured outside the block, is small
   enough. In the reference model the calibration record at shift 7 goes
   from 26.6 codes to 0.39 codes rms in 1,000 records.

This is overlapped operation. A record is taken while the previous one is
walked, so every walk corrects tables that are one walk old. The shifts must
therefore follow the stability rule of the specification, section Stability
of the estimator loop. Count n, the largest number of visits of one SNL entry
(index code[15:7]) or memory entry (index {code[15:11], previous
code[15:12]}) among the walked samples of the chosen phase, and take the
smallest shift k with 3n / 2^k <= 0.5. The calibration record has n = 12 and
needs 7. A plateau can have n = 512 and needs 12, the reset value.

A plateau or a tone cannot be aligned, because a periodic record gives equal
peaks one period apart. To walk one, align first with the calibration record
(steps 2 to 6), then let the sequencer play the plateau or tone, and continue
from step 7 with the shifts that its n requires.

Commands that cannot run now are answered as follows. A SWAP while a record,
search or walk runs is pending and executes as soon as none runs. SEARCH and
WALK are rejected while either runs or a swap is pending, and WALK also when
no search has found a lag since reset or BIST. A command written while
another is in flight is refused with refused_busy. Tables can be saved and
restored entry by entry with TABLE_READ and TABLE_WRITE, which wait for a
running walk to end.

BIST procedure
--------------

BIST tests all fourteen macros and leaves the tables at the identity and the
buffers undefined, so tables that must be kept are read out first.

1. Clear the sticky bits of RING_STATUS and write 7 to COMMAND.
2. The command is acknowledged at once. Ready then falls, ``dac_valid`` goes
   low and ``dac_data`` holds mid-scale, any record, search or walk stops,
   and ``status_bist`` rises.
3. Read RING_STATUS until ready is high again. Commands written meanwhile are
   refused. The test and the following initialization take about 21,000
   clocks (175 us), counted from the RTL's sequence.
4. Issue SNAPSHOT. CORE_STATUS bit 4 (BIST done) must be 1. Bit 5, like
   ``status_fail``, is set if a fault was found, and BIST_FAIL gives the fail
   bit of every macro port.
5. Restore the tables if needed. The lag is no longer valid, so a record,
   swap and search of the calibration record come before the next walk.

Test
----

Scan is full, with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, and both
clocks are driven at 25 MHz in shift mode. ``test_mode`` high opens the clock
gates and bypasses the reset synchronizers, and ``scan_en`` selects shift. In
functional operation both must be low. Until the chains are stitched,
``scan_out`` is tied low.

Hand-off views
--------------

None of the views exists yet. The Makefile produces them from the final
database once the layout is complete.

=========  ====================================================================
View       Content
=========  ====================================================================
GDS        Final layout with fill
LEF        Abstract with outline, pins, TopMetal1 supply pins and obstructions
           from Metal1 to TopMetal1
Liberty    Port timing at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
           corners
Netlist    Final gate-level netlist with the scan chains
SPEF       Extracted parasitics at each corner
SDC        Constraints for func, shift and bist, with the port budgets above
=========  ====================================================================
