The clipped flag at gate level
==============================

Release 1.5 adds CORE_STATUS bit 12, ``clipped``. It is sticky in the core,
set by a valid sample that a lane forces to 0 or 65535, and cleared by the
reply that carries it. ``make clip-sim`` runs ``tests/netlist/clip_tb.sv``
on ``SIM_NETLIST`` in zero delay and four states, with the kit's cell
models and the SRAM models of the other gate-level runs. The bench drives
only the ring ports and the sequencer port, and holds ``scan_en`` and
``test_mode`` low.

Procedure
---------

After both resets for their minimum length, the bench polls RING_STATUS
until the ring sees the core ready. It then plays sixteen words on the
sequencer port and checks each on ``dac_data`` six clocks later, and issues
a SNAPSHOT before each CORE_STATUS read.

======================================  ====================  ====================  =============
Step                                    Word played           ``dac_data``          Bit 12 read
======================================  ====================  ====================  =============
identity tables                         0000FFFF0000FFFF      0000FFFF0000FFFF      0
SNL entries 0x1FF and 0x000 written     0070FF800070FF80      0060FF900060FF90      0
with offsets of +256 and -256 (16
codes), slope 0
the same entries                        0000FFFF0000FFFF      0000FFFF0000FFFF      1
no playback since the last reply        none                  none                  0
======================================  ====================  ====================  =============

The first row shows that codes at the rails without clipping leave the flag
clear. The second shows that the written entries reach every lane copy while
the codes stay inside the range. In the third row the sum of lanes 0 and 2
is 65551 and that of lanes 1 and 3 is -16, so all four lanes clip at one end
or the other. The last row is the reply after the one that reported the
clip.

Runs
----

Both runs are commit 7b1d357 with the simulator that ``tools/`` names.
The wall time is that of ``make clip-sim``. A run takes about
91 us of simulated time.

=========================================  ================  ========  ==========  ========
Netlist                                    SHA-256           Result    Bit 12      Wall
=========================================  ================  ========  ==========  ========
``build/synth15/brioude_cal.v``,           cec18e76bd96      pass      1, then 0   1.3 s
synthesis of the release 1.5 RTL
``build/release-1.4/brioude_cal-1.4.v``,   9d02f4e310d4      FAIL      0, then 0   1.7 s
release 1.4's final netlist
=========================================  ================  ========  ==========  ========

The release 1.4 netlist is the copy that ``make release-db`` kept, and its
checksum matches that release's own list.

.. code-block:: none

   $ make clip-sim SIM_NETLIST=build/synth15/brioude_cal.v
   reset released at 350 ns
   the ring saw ready at poll 1
   16 words of 0000ffff0000ffff played as 0000ffff0000ffff through identity tables
   CORE_STATUS 00000000 after the unclipped rail codes
   16 words of 0070ff800070ff80 played as 0060ff900060ff90 through the shifted SNL entries
   CORE_STATUS 00000000 after the shifted codes inside the range
   16 words of 0000ffff0000ffff played as 0000ffff0000ffff through the shifted SNL entries
   CORE_STATUS 00001000 after the clipped words
   CORE_STATUS 00000000 at the next reply, no clip since
   NETLIST clip PASS at 91307 ns
   netlist build/synth15/brioude_cal.v
   simulation: 1 s
   clip: 1 passed, 0 failed

   $ make clip-sim SIM_NETLIST=build/release-1.4/brioude_cal-1.4.v
   ...
   16 words of 0000ffff0000ffff played as 0000ffff0000ffff through the shifted SNL entries
   CORE_STATUS 00000000 after the clipped words
   FAIL at 78807 ns: CORE_STATUS bit 12 is 0 after clipped words, expected 1
   CORE_STATUS 00000000 at the next reply, no clip since
   netlist build/release-1.4/brioude_cal-1.4.v
   simulation: 1 s
   clip: simulation exit 1, log build/netsim/clip/sim.log
   clip: 0 passed, 1 failed

Release 1.4 plays the same words with the same outputs and fails on bit 12
alone, since its ring returns CORE_STATUS as 12 bits. The self-test's case
``clip`` runs the release 1.4 netlist and expects that failure line. Run on
its own, it reported::

   selftest clip: pass, the check failed as it should: FAIL at 78807 ns: CORE_STATUS bit 12 is 0 after clipped words, expected 1

The script was also seen to fail with a missing netlist, with the simulator
command or ``PDK_ROOT`` unset, with a simulator that is not installed
(exit 127), and, in a copy of the bench with a 20 us limit, at the bench's
time limit.

Release 1.5's final netlist
---------------------------

In run signoff-18 ``make clip-sim`` ran on release 1.5's final netlist
(``build/eco/brioude_cal-1.5.v``, the spare-cell change) and passed, with
the same words, outputs and CORE_STATUS values as the synthesized netlist
above (bit 12 set after the clipped words, clear after the next reply), and
``make selftest`` ran the release 1.4 case with 18 of 18 cases passing::

   CORE_STATUS 00001000 after the clipped words
   CORE_STATUS 00000000 at the next reply, no clip since
   NETLIST clip PASS at 91307 ns
   clip: 1 passed, 0 failed

Not run
-------

The run covers one clip per end in all lanes at once. A clip in the clock
that loads a reply, reset, BIST, table initialization and each lane alone
are left to the RTL testbench.
