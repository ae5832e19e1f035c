Release 1.5
===========

Release 1.5's metal change now also routes the trunk of ``ring_clk`` at
twice the minimum width, with 0 cells added, removed, resized or moved. That
layout (final DEF SHA-256 dd1e70bb3297) was signed off in run signoff-25
and rebuilt by run signoff-26 (run record "Rail currents beside the
quarter-line bars, and the ring_clk trunk"). The rest of this record is the
first layout of release 1.5, without that trunk.

Release 1.5 is made from commit 08090d3. It adds CORE_STATUS bit 12, the
sticky ``clipped`` flag, as a metal-only change of release 1.4's layout on
the spare cells (run record "The clipped flag on release 1.4's spare
cells"). Its layout, views and final database are those of the clean build
of commit 08090d3 (run signoff-18, final DEF SHA-256 b93acab6a2b7), in
which the base flow rebuilt release 1.4's layout from release 1.4's RTL
with its final DEF equal to release 1.4's (SHA-256 2c667d3cdf3b).

The commits after 08090d3 change documents, run records and the layout
picture, among them the figures that run signoff-18 wrote to
``runs/signoff.csv``, the IR and EM note that ``make em-check`` wrote from
it and ``doc/converter_ports.rst`` that ``make doc-converter`` wrote from
it. None of them is an input of the layout, its checks or its views.

A rehearsal of the same build at commit 8605267 (run signoff-17) gave the
same layout and sign-off figures and SIGNOFF PASS; its testbench had not
yet the checks at the fall of ``rst_n`` (run record "Seeded mutant draws"),
and its last own check, the mask comparison, was stopped after three
minutes because it classified each of 1.6 million instances anew (commit
08090d3 reads each cell's kind once, 20 seconds).

Commands
--------

From a clean clone of commit 08090d3, with ``build`` an empty folder:

.. code-block:: none

   make signoff                              # run signoff-18, 51 minutes
   signoff run signoff/brioude_cal.toml --release --out build/signoff/release
   make em-check EM_RUN=signoff-18           # writes the note with the run's name
   make doc-converter RUN=signoff-18
   make doc-picture                          # release 1.5's nets drawn over the cells

``make signoff`` checked the programs and modules it needs, rebuilt release
1.4's synthesis, layout stages and GDS, checked the final DEF's sum, kept
release 1.4 as ``build/release-1.4/brioude_cal-1.4.*``, proved its placed
netlist against its RTL, synthesized release 1.5's RTL, made and routed the
change on the spare cells, proved release 1.5's final netlist against its
RTL, kept it as ``build/release-1.5/brioude_cal-1.5.*``, then ran ``signoff
run signoff/brioude_cal.toml --record``, power and ir of the search window,
and the project's checks on release 1.5, and exited with status 0.

``.ci/run`` from a clean clone of commit 34cdcfd (the records after the
layout's commit) with an empty home passed all ten steps of ``make ci`` in
7.5 minutes.

Release 1.4 from the same tree
------------------------------

``make signoff-1.4`` on the same build (run signoff-19, 50 minutes) ran
sign-off with ``signoff/brioude_cal_1_4.toml`` (release 1.4's RTL in
``design_1_4.json``, its testbench in ``tb/release_1_4``, the base flow's
layout) and the project's checks with ``RELEASE=1.4``, and exited with
status 0:

.. code-block:: none

   SIGNOFF PASS brioude_cal_1_4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its recorded figures (``runs/signoff.csv``, rows ``brioude_cal_1_4``) are
those of run signoff-16, the views read back 2,725 of 2,725 items and the
self-test passed 18 of 18 cases. The lock check counts one item there
against two for release 1.5's configuration, because its rule that a
configuration includes the locked limits applies to the configuration named
after them, and release 1.4's configuration has a name of its own.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS brioude_cal: 30 passed; not applicable: rebuilt, levels, faults, record

The release run on the same build:

.. code-block:: none

   PASS  frozen       3 of 3 items passed, 224 s
   PASS  drc          3 of 3 items passed, 829 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS brioude_cal: 31 passed; not applicable: rebuilt, levels, faults

Run signoff-18 ran the kit's extra rules (its drc check took 27 minutes)
with no violation. The release run took 26 minutes.

The search window's run: power 99.5 mW, ir 2 of 2 (SIGNOFF PARTIAL, as
``--only`` gives).

The project's checks on the same build:

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
make sum-check              the base flow's final DEF is release 1.4's, 2c667d3cdf3b
make equiv                  release 1.5's final netlist equal to its synthesized RTL
make check-targets          every target passes on the placed and the final layout;
                            port_registers: 146 registers and 182 buffers and
                            inverters within 190 um of their core edge
make scan-sim               8 of 8 chains (983 flops on four chains, 986 on two and
                            982 on one, on ``clk``; 387 on ``ring_clk``), pattern
                            intact
make reset-sim              no control output unknown after reset
make bist-sim               BIST of all 14 macros through the ring passes
make clip-sim               CORE_STATUS bit 12 set after clipped words and cleared
                            by the next reply
make clock-report           pass in every mode and corner; converter branch 0.892 ns
                            mean, 0.906 ns latest at the slow corner; worst clock
                            pin 0.455 ns at the slow corner (limit 0.50); no macro
                            clocked after its data-out registers
make reset-tree             pass at every corner: 6,884 reset pins at depth 15,
                            recovery +3.302 ns (slow), removal +0.790 ns (fast)
make clock-trunk            pass, 0.40 um from the port's shape to the first buffers'
                            pin shapes
make decap-report           160,832 decap cells, 4.98 nF at the typical corner
make em-check               pass; Metal1 rails 72.8% (VDD) and 73.0% (VSS) by the
                            bound, Metal5 72.8%, TopVia1 69.0%, TopMetal1 52.6%
make views                  every view built; read-back 2,725 of 2,725 items;
                            reset and BIST runs of the simulation netlist pass
make spare-record           36 spare cells taken in 8 groups
make masks                  placements, cell layouts, supply nets, pins and die
                            equal to release 1.4's; nine layers changed
scripts/selftest.sh         18 of 18 checks fail on their bad input, as they should
==========================  ==========================================================

Timing
------

Sign-off's worst slack in ns, setup / hold, per mode and corner in run
signoff-18; the total negative slack is 0 everywhere:

=========  =================  ==================  =================
Mode       Slow 1.08 V 125 C  Typical 1.2 V 25 C  Fast 1.32 V -40 C
=========  =================  ==================  =================
func       +0.764 / +0.104    +1.721 / +0.108     +2.059 / +0.034
bist       +0.764 / +0.104    +1.721 / +0.108     +2.059 / +0.034
shift      +18.198 / +0.104   +20.384 / +0.108    +21.594 / +0.034
=========  =================  ==================  =================

The worst paths are release 1.4's: setup on lane 2's SNL table read, hold
into that table's BIST address, and in shift mode setup from ``ring_shift``
to ``u_ring.shift_reg[2]``, 3 ps smaller than in release 1.4. The new paths
and the tapped ones are in the run record of the change.

Against release 1.4
-------------------

==========================================  ======================  ======================
Figure                                      signoff-16 (1.4)        signoff-18 (1.5)
==========================================  ======================  ======================
setup, slow / typical / fast (func, bist)   +0.764 / +1.721 /       +0.764 / +1.721 /
                                            +2.059 ns               +2.059 ns
setup, shift, slow / typical / fast         +18.201 / +20.386 /     +18.198 / +20.384 /
                                            +21.595 ns              +21.594 ns
hold, fast (every mode)                     +0.034 ns               +0.034 ns
power, walk / search window                 144.3 / 99.5 mW         144.3 / 99.5 mW
IR drop, walk, VDD / VSS                    0.300% / 0.261%         0.300% / 0.261%
IR drop, search, VDD                        0.227%                  0.227%
EM by the bound, Metal1 VDD / VSS           72.8% / 73.0%           72.8% / 73.0%
EM, Metal5 / TopVia1 / TopMetal1            72.8% / 69.0% / 52.6%   72.8% / 69.0% / 52.6%
DAC clock-to-pin, slow (spread)             1.329 to 1.550 (0.221)  1.329 to 1.550 (0.221)
worst DAC setup slack, slow                 +1.130 ns               +1.130 ns
converter branch insertion, slow (mean)     0.892 ns                0.892 ns
clock-pin slew, typical (sign-off)          108.8 ps                108.8 ps
worst clock pin slew, slow                  0.455 ns                0.455 ns
reset pins at depth 15                      6,878                   6,884
reset recovery, slow (make reset-tree)      +3.361 ns               +3.302 ns
reset removal, fast (make reset-tree)       +0.790 ns               +0.790 ns
spare cells free, by region                 732: adc 36, dac 12,    696: adc 36, dac 12,
                                            lanes east 84, lanes    lanes east 69, lanes
                                            west 72, records 132,   west 72, records 132,
                                            seq 12, none 384        seq 12, none 363
scan chain lengths                          983 x 6, 982, 385       983 x 4, 986 x 2, 982,
                                                                    387
wire length                                 3,799,020 um            3,807,229 um
synthesized cells (sign-off's count)        31,441                  31,432
DRC, LVS, antennas                          0, clean, 0             0, clean, 0
frozen check                                not applicable          0 cells added, removed,
                                                                    resized or moved;
                                                                    107 nets rerouted
==========================================  ======================  ======================

Six of the eight new flops take leaves of the core reset tree, which is why
the reset tree reports 6,884 pins; the other two take leaves of the ring's
reset. The reset report gives recovery 0.059 ns lower at the slow corner;
its worst endpoint was not traced further, since the slack stays above
+3.3 ns. Power, drop and EM move by less than their last digit.

The pins nearest a slew limit in the ECO stage's report at the slow corner
are now two nets that the change taps: lane 2's sum bit ``_01243_``, whose
XOR2 drives a 203 um branch to its spare inverter, and the net ahead of
``shift_reg[12]``'s D pin, which reaches its A21OI over 246 um:

============================  =========  =====  =====  ===
Pin                           Kind       Limit  Value  Use
============================  =========  =====  =====  ===
spare_g32_inv0/A              slew (ns)  0.640  0.606  95%
_25408_/A                     slew (ns)  0.640  0.606  95%
_25447_/A2                    slew (ns)  0.640  0.606  95%
_25407_/X                     slew (ns)  0.640  0.606  95%
spare_g16_aoi0/B1             slew (ns)  0.640  0.599  94%
_47675_/Y                     slew (ns)  0.640  0.599  94%
u_lane2.u_snl.g_wide.u_macro  slew (ns)  0.500  0.455  91%
/A_CLK
============================  =========  =====  =====  ===

Sign-off's electrical check passes them (28 of 28 items).
