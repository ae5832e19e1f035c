The clipped flag on release 1.4's spare cells
=============================================

Release 1.5 adds CORE_STATUS bit 12, the sticky ``clipped`` flag
(specification, section "RTL freeze"; interface manual, section "Clipped
flag"), as a metal-only change of release 1.4's layout. Every cell of release
1.4 stays where it is, with its master; only pins change nets, and only the
nets whose pins changed are routed again. The change is
``eco/release_1_5_rtl.diff`` in the RTL and ``eco/release_1_5_spares.patch``
on the spare cells. The figures below come from the ECO stage of the clean
build of run signoff-18 (commit 08090d3), whose final DEF (SHA-256
b93acab6a2b7) is the same as that of the rehearsal build (run signoff-17)
and of the first trial of the stage (trial-19).

The cone
--------

Release 1.5's RTL synthesizes to 31,446 cells with 7,273 registers, eight
more than release 1.4's 7,265. ``scripts/eco_map.py`` compares that netlist
with release 1.4's final netlist by signature: every net's values over 16,384
random states of the registers, inputs and macro outputs, with the same value
for a register of the same name in both. A register of the new netlist is in
the change when it is new or when its D input differs from release 1.4's.
That gives the eight new registers (``u_lane0..3.clip``,
``u_control.clipped``, ``u_control.reply[102]``, ``u_ring.reply_shadow[102]``,
``u_ring.reply_q[102]``) and one changed one, ``u_ring.shift_reg[12]``, which
now loads CORE_STATUS bit 12 on an update. Followed back until a net whose
signature release 1.4 already has, the cone holds 17 gates of the new
netlist.

The patch writes the cone in the spare groups' kinds (NAND2, NOR2, INV,
MUX2, A21OI, buffer and scan flop) and names each signal it takes from
release 1.4 by what it carries. Before any layout is touched the script
checks that every flop's D input and the new D input of ``shift_reg[12]``
equal the synthesized netlist's, and stops otherwise (self-test case
``eco_patch``, one gate swapped). Release 1.4's nets that carry each signal:

================================  ===========  ==========================================
Signal                            Old nets     Taken
================================  ===========  ==========================================
lane 0 to 3, top two sum bits     1 or 2 each  the adder's last XNOR2 and XOR2 outputs
``valid_delay[4]``                1            its flop's output
reply load and its complement     28 and 29    a net with room near the flag
shadow capture enable             23           a net with room near the shadow flop
``commit``                        27           a net with room near the reply flop
CORE_STATUS address decode        2            the nearer one
``ring_shift``, ``ring_update``   11 and 2     a net with room near the read gates
D input of ``shift_reg[12]``      1            the net ahead of its D pin's slew buffer
================================  ===========  ==========================================

Two signals of the change have no net of their own in release 1.4 and are
rebuilt from nets that it has:

* A lane's clip (sum below 0 or above 65535) is the OR of the sum's two top
  bits, which synthesis folded into the saturating mux selects. It is
  rebuilt as NAND2(a, INV(b')) from the XNOR2 that gives one bit and the XOR2
  that gives the other's complement, the only nets of the adder with room
  under the fanout limit of 8 (their buffered copies have 8 loads each).
* The update strobe (``ring_update`` without ``ring_shift``) was merged into
  the frame's load muxes. CORE_STATUS bit 12 enters ``shift_reg[12]`` as
  ``old | (update & ~shift & decode & reply_next[102])``, built from a NAND2,
  a NOR2, an A21OI and an inverter.

Placement on the spares
-----------------------

The script places each patch cell on the free spare of its kind nearest the
nets it taps (the lanes' gates on the spare nearest the adder's outputs) or
beside the cell it drives (``near=`` in the patch), puts a spare
``sg13g2_buf_8`` after every weak cell whose net spans over 250 um, and picks
among the nets that carry a signal the nearest one with room under the
fanout limit. Each flop keeps its clock leaf where the leaf is its
function's (``clk``), or moves to the nearest ``ring_clk`` leaf with room
(the two flops of the ring), takes ``RESET_B`` from the nearest leaf with
room of its domain's reset tree, ``SCE`` from the scan enable tree, and
joins a scan chain ahead of the nearest chain flop on its clock.

29 patch cells and 7 repeaters take 36 spares in 8 of the 61 groups. The
table is written by ``make spare-record`` (``scripts/eco_record.py``) from
the final DEF; a routed length is the whole net's after the change.

.. include:: spare_change_1_5_tables.rst

Scan chains 4 and 5 grow from 983 to 986 flops and chain 7, the ``ring_clk``
chain, from 385 to 387; the gate-level shift run passes all eight chains
with their new lengths.

Timing of the tapped nets
-------------------------

Each lane's two sum bits feed ``out_code``, the lane's last stage, whose
registers feed the DAC port registers. The spare gates stand 115 to 203 um
from the middle of the tapped nets (the nearest spares of their kind), so
each tapped net gains one gate input and a branch of that length. Worst
path through each tapped net, before (release 1.4) and after, on the
extraction of each layout:

============  =====================================  ===============  ===============
Net           Path's end                             Setup slow (ns)  Hold fast (ns)
============  =====================================  ===============  ===============
``_00973_``   lane 0 ``out_code[7]``                 +1.370 / +0.945  +0.440 / +0.472
``_00967_``   lane 0 ``out_code[7]``                 +1.463 / +1.056  +0.501 / +0.526
``_01109_``   lane 1 ``out_code[14]``                +1.637 / +1.263  +0.403 / +0.473
``_01103_``   lane 1 ``out_code[14]``                +1.723 / +1.337  +0.477 / +0.542
``_01249_``   lane 2 ``out_code[14]``                +1.666 / +1.227  +0.407 / +0.439
``_01243_``   lane 2 ``out_code[5]``                 +1.654 / +1.168  +0.415 / +0.443
``_01386_``   lane 3 ``out_code[8]``                 +1.494 / +1.171  +0.396 / +0.438
``_01380_``   lane 3 ``out_code[8]``                 +1.594 / +1.330  +0.411 / +0.461
``net86658``  ``dac_data[56]`` (``valid_delay[4]``)  +3.086 / +3.118  +1.345 / +0.574
============  =====================================  ===============  ===============

The lanes' paths lose 0.26 to 0.49 ns and keep at least +0.945 ns. The
branches also slow the tapped nets' edges: lane 2's XOR2 output ``_01243_``
now switches in 0.606 ns at the slow corner and the net ahead of
``shift_reg[12]``'s D pin in 0.599 ns, the pins nearest the data limit of
0.64 ns in the whole block (sign-off's electrical check passes). The new
paths, read on the global route before detailed routing and again on the
extraction: the clip flops' D inputs +1.555 to +1.959 ns (slow), the flag
and the reply bit +4.526 and +4.916 ns, the ring's flops over 46 ns of
their 50 ns period, and ``shift_reg[12]`` +24.331 ns; hold at the fast
corner +0.178 ns at least, on the new scan links. Sign-off's slack check
passes in every mode and corner, with the block's worst setup and hold
unchanged (+0.764 and +0.034 ns).

Routing
-------

107 nets are routed again (sign-off's frozen check; ``reports/rerouted.txt``
lists the router's 106, and sign-off also counts a tie net that only lost a
pin): the 36 new nets, the tapped nets, the tie nets that the spares' inputs
left, the clock, reset and scan enable leaves, and the scan links. The
global route of the change stored no new congestion marker, and detailed
routing ended with 0 violations and 0 antenna violations, with no diode (the
router's layer changes meet the antenna rule). The whole ECO stage takes
about three minutes at 8 threads.

Masks
-----

``make masks`` (``scripts/mask_diff.py``) compares release 1.4's and 1.5's
GDS layer by layer: the top cell's own shapes and the via cells placed in
it, every cell's own layout, and every placement of a cell or macro. All
217,921 placements and the layouts of all 722 cells are equal, and the DEF
files' supply nets, components, pins and die area are equal. The change
costs nine masks:

.. include:: spare_change_1_5_masks.rst

Metal1 changes only in the landing pads of new Via1 cuts; TopVia1,
TopMetal1 and every base layer are unchanged.

Sign-off of the change
----------------------

Sign-off's frozen check, with release 1.4's final DEF as its start and
``keep = ["base_layers", "pins", "outline"]``: 0 cells added, removed,
resized or moved, 107 nets rerouted. Equivalence (``make equiv``) proves
release 1.5's final netlist equal to its synthesized RTL. The gate-level run
of the flag through the ring (``make clip-sim``) passes on release 1.5's
final netlist and fails on release 1.4's at CORE_STATUS bit 12 (run record
"The clipped flag at gate level"). What was not checked: a clip in the
clock that loads a reply is tested on the RTL only, and the loss of a flag
whose reply a ring reset drops (interface manual, section "Clipped flag")
has no test.
