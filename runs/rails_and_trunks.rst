Rail currents beside the quarter-line bars, and the ring_clk trunk
==================================================================

Two targets were weaker than the requirements. The 140 MHz grade's Metal1
rails read up to 140.0% (VDD) and 147.1% (VSS) of the derated EM limit in
the power analysis of run signoff-22, and the project's EM check judged them
by a bound of its own instead. The trunk of the ``ring_clk`` port ran at the
least width to its first buffer, and the trunk check measured ``clk`` alone.

Rail currents
-------------

The power analysis (OpenROAD's, as its source reads) solves the supply
network of each net as one linear system, cells' terminals and their joins
to the pin shapes included, by a direct sparse LU factorization. Its current listing leaves out those joins, which is why the
listed resistors alone do not balance at many rail nodes, but every listed
current is the solve's current in that element. The account in the run
record "Supply rails and electromigration" that read the listed rail
currents as not the rails' own is withdrawn, together with the node balance
count and the rail bound that stood in for the listing. ``make em-check``
now judges every listed rail segment whose two ends lie on a rail, as it
judges the straps.

The currents are driven sideways. On the VDD rail at y 1,247.40 um, 11 um
below the north VDD bar, the stacks at x 2,055, 2,105, 2,155, 2,205 and
2,255 um fed 2.4, 16.1, 36.0, 70.2 and 117.2 uA into the rail (walk window,
trial-24), while the cells on the two rows that share the rail draw about
41 uA per 50 um. The strap at x 2,255 um holds the north-east tap, and the
cells' terminals on that rail read a drop of 2.234 mV at x 2,227 and
2.739 mV at x 2,059. Each bar carries its taps' current along the quarter
line to the other straps, so the straps near a tap stand at different
voltages, and every rail that joins them carries the difference. More
stacks would not help, since a rail between two stacks carries the voltage
between them over its own resistance at any spacing. A wider bar lowers that
voltage.

The variants below were solved by the same analysis script as sign-off's ir
check, on the layout of trial-24, with TopMetal1 added to one net only (the
cuts and Metal5 bridges that the other net's straps would need were not
drawn).

========================================  ==============  ==================
Variant (one net)                         Worst rail      Sections over 100%
========================================  ==============  ==================
VDD, bars 10 um (trial-24 as built)       140.0%          6
VDD, bars 20 um                           96%             0
VDD, bars 20 um, 10 um within 45 um of    129%            8
each tap
VDD, bars 30 um                           95%             0
VSS, bars 10 um (trial-24 as built)       147.1%          10
VSS, bars 20 um                           103%            1
VSS, bars 20 um and two further VSS bars  89%             0
at y 868 and 1,452 um
VSS, bars 30 um                           92%             0
========================================  ==============  ==================

Keeping the bars at 10 um within reach of the taps leaves the highest
voltage where the bar's current is highest, so the bars are widened along
their whole length. ``flow/tap_join.tcl`` draws the grade's bars 30 um wide,
VDD below each quarter line and VSS above it, with the 15 um gap and the tap
squares where they were, and the base flow keeps 10 um. The straps that
cross the other net's bar are cut and bridged on Metal5 over 43 um instead of
23 um.

The wider bars change the TopMetal1 within 40 um of the taps, which ``make
supply-straps`` compared. The chip's TopVia2 array lands inside each 10 um
tap square, so the check now compares the square's own TopMetal1, which is
equal to release 1.5's at all 12 taps.

In the grade built with 30 um bars (trial-25) the rails read 99.8% (VDD) and
91.6% (VSS). Neither worst rail lies beside a bar. The VDD one is at the east
edge, y 1,474.20 um, where the macro tree's root (``sg13g2_buf_16``,
68.4 uA), the register tree's root (26.3 uA), the converter branch's root
(18.2 uA) and an insertion buffer (10.0 uA) stand east of the rail's last
VDD stack at x 2,655 um, so their current leaves through one segment beside
that stack. The VSS one, at (479.10, 963.90) um, is beside a register tree
buffer (``sg13g2_buf_16``, 71.1 uA) and lane 2 SNL table's macro driver.
Giving the macro tree's root and the insertion buffers eight free sites on
each side, as the tree's buffers have (trial-26), left the grade's setup at
-0.260 ns after the ECO stage, at ``u_lane0.code_delay[0][9]``, and was not
kept.

The ring_clk trunk
------------------

The tree stage gave the trunk rule (0.40 um, twice the spacing) and the ECO
stage the access covers to the ``clk`` port's net alone. In release 1.4's
layout ``ring_clk`` enters on a 0.20 um Metal2 pin and runs at 0.20 um on
Metal4 and Metal3 to ``clkbuf_0_ring_clk``, about 20 um away. The trunk
rule and covers now apply to every clock port listed by ``TRUNK_PORTS``
(``clk ring_clk`` unless given). The base flow, which rebuilds release 1.4's
layout as it was released, gives ``clk`` alone, and its final DEF still
equals release 1.4's. Release 1.5's spare-cell ECO gives ``ring_clk`` the
rule, routes it again with the change's nets and covers its access pieces,
so the trunk is part of release 1.5's metal change. The grade draws both.

``make clock-trunk`` checks the trunk of every clock port of the release's
design description for width and current. On release 1.4's final DEF it
fails on ``ring_clk``:

.. code-block:: none

   clock_trunk: FAIL, ring_clk Metal4 wire of 16.26 um at 0.200 um, under
     twice the minimum of 0.200 um: Metal4 ( 257280 960 ) ( * 17220 )

The self-test removes the port's cover and the buffer's covering patches of
each clock port in turn, and the check fails on each.

Runs
----

===========  =======  ======================================================
Run          Commit   Result
===========  =======  ======================================================
trial-24     4db1d3a  the grade with ``ring_clk``'s trunk rule and 10 um
                      bars: rails 140.0% (VDD) and 147.1% (VSS) in the power
                      analysis, 6 and 10 rail sections over the limit
trial-25     91f3452  30 um bars: rails 99.8% (VDD) and 91.6% (VSS), setup
                      +0.261 ns slow, hold +0.051 ns fast
trial-26     91f3452  with the clock roots padded: setup -0.260 ns, not
                      kept
signoff-24   91f3452  clean build, ``make signoff``: SIGNOFF PASS (30
                      checks); the clock report failed ``ring_clk``'s mean
                      insertion, 1.025 ns against 0.966 ns at the slow
                      corner; every other own check passed; exit 2
signoff-25   91f3452  ``make signoff-1.5`` on signoff-24's build: SIGNOFF
                      PASS (30 checks, 108 nets routed again); ``make
                      masks`` failed on the DEF's SPECIALNETS section as a
                      whole; every other own check passed
trial-27     cb0c7ca  the ECO stage with its insertion rounds on
                      signoff-24's routed layout: both trees within
                      0.025 ns, setup +0.288 ns, rails 94.8% (VDD) and
                      91.6% (VSS)
signoff-26   cb0c7ca  clean build, ``make signoff``: SIGNOFF PASS (30
                      checks), every own check passed, exit 0; release
                      1.5's final DEF equal to signoff-24's (dd1e70bb3297)
                      and the grade's to trial-27's (32deba365ee6)
===========  =======  ======================================================

On signoff-26's build, with the mask comparison of commit 15c2ee5, ``make
RELEASE=1.5 masks`` passes: the supply nets are equal, ``ring_clk``'s
special wire is listed, and Metal1 to Metal5 and Via1 to Via4 change.

Figures of the two releases, from ``scripts/release_figures.py``:

========================================  =====================  =====================
Figure                                    signoff-26 (1.6)       signoff-25 (1.5)
========================================  =====================  =====================
setup, func, slow / typical / fast (ns)   +0.289 / +1.281 /      +0.764 / +1.721 /
                                          +1.628                 +2.059
hold, func, slow / typical / fast (ns)    +0.149 / +0.104 /      +0.104 / +0.108 /
                                          +0.061                 +0.034
power, walk / search (mW)                 167.5 / 116.0          144.3 / 99.5
IR drop, walk, VDD / VSS                  0.448% / 0.265%        0.300% / 0.261%
EM, Metal1 rails, VDD / VSS               94.8% / 91.6%          97.3% / 71.1%
EM, TopMetal1 / TopVia1 / Metal5          65.0% / 50.1% / 48.0%  52.6% / 69.0% / 72.8%
largest tap at 1.25 times, cuts           37.19 mA, 11           31.93 mA, 10
cells at synthesis, logic                 31,802, 30,803         31,432, 30,301
coverage, lines / branches                98.7% / 98.4%          99.3% / 98.9%
mutants, all / control                    30 of 30 / 17 of 20    30 of 30 / 18 of 20
mean insertion, clk, slow / fast (ns)     2.487 / 1.048          2.499 / 1.027
                                                                 (the reference)
mean insertion, ring_clk, slow / fast     0.977 / 0.411          0.966 / 0.424
                                                                 (the reference)
macro offsets, slow                       1.015 to 1.199 ns      not planned
ring_clk trunk                            0.40 um, one cell      0.40 um, one cell
DRC, LVS, antennas                        0, clean, 0            0, clean, 0
========================================  =====================  =====================

What failed or went unchecked
-----------------------------

* The rails of both releases stand above the 90% kept for later changes:
  the grade's at the east edge (VDD) and beside a ``sg13g2_buf_16`` of the
  register tree (VSS), release 1.5's beside the north VDD bar.
* The variants of the bar width were solved with one net's metal changed
  alone; only the 30 um bars were laid out and solved in full.
* At 7.14 ns the testbench run ``bist`` no longer catches mutant 105
  (``search_abort`` stuck at 0), which it catches at 8.33 ns. The cause was
  not traced, and the testbench is locked.
* Release 1.4's layout keeps ``ring_clk``'s trunk at the least width, as
  it was released, and fails ``make clock-trunk``.

The release run on signoff-26's build (``signoff run
signoff/brioude_cal_140.toml --release --out build/signoff/release-1.6``):

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1130 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS brioude_cal_140: 31 passed; not applicable: rebuilt, levels, faults

The release run of release 1.5 on the same build (``signoff run
signoff/brioude_cal.toml --release --out build/signoff/release-1.5``), whose
release 1.5 is run signoff-25's layout:

.. code-block:: none

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS brioude_cal: 31 passed; not applicable: rebuilt, levels, faults
