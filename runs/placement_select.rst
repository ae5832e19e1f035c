The record buffers' read select and the placement stage
=======================================================

Release 1.3's placement stage ended at -0.879 ns (TNS -7.30 ns) at the slow
corner with ideal clocks, against the stage's target of -0.42 ns (release
1.2: +0.000 ns). The clock tree stage's repair recovered it (+0.924 ns) and
sign-off found +0.597 ns on the same select path. This record reads the
placement stage's repair, names the cause and gives the fix, which is in
the flow (``flow/run_place.tcl``); the RTL is unchanged.

The net and its loads
---------------------

``u_buffers.read_pair[2]`` (``rtl/cal_record_buffers.sv``) selects which
pair of record buffers the correlator reads: ``hist_rd_data`` (64 bits) and
``cap_rd_data`` (16 bits) are each a two-way mux between the pairs. In the
synthesized netlist the register drives 88 gate inputs, true and inverted,
through six buffers and an inverter that synthesis put in: 76
``sg13g2_a22oi_1`` mux gates, 4 ``nor2``, 3 ``and2``, 2 ``nor2b``, 2
``a21o`` and a ``nand2``.

In release 1.3's placed layout (run signoff-14's build, read with the
flow's own timer) the loads stand in two groups 1.4 mm apart: the history
mux gates at x 763 to 783 um, y 382 to 408 um, beside the history macros
(x 280 and 1,065 um), and the capture mux gates at x 2,186 to 2,231 um,
y 382 um, beside the capture macros (x 2,007 and 2,244 um). The register
stood between them at (1,127, 268) um. The worst path of the stage:

.. code-block:: none

   Fanout  Cap    Slew   Delay   Time
        4  0.088  0.559  0.690   0.690 ^ u_buffers.read_pair[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        5  0.080  0.508  0.620   1.309 ^ rebuffer1808/X (sg13g2_buf_1)        (1034, 272)
        7  0.091  0.579  0.656   1.965 ^ rebuffer1810/X (sg13g2_buf_1)        (1035, 265)
        5  0.088  0.561  0.659   2.624 ^ rebuffer1811/X (sg13g2_buf_1)        (1062, 261)
        4  0.156  0.985  0.964   3.588 ^ rebuffer8222/X (sg13g2_buf_1)        (1084, 261)
        2  0.116  0.378  0.654   4.242 ^ rebuffer1812/X (sg13g2_buf_2)        (1165, 268)
        4  0.169  0.540  0.625   4.867 ^ max_length11045/X (sg13g2_buf_2)     (1477, 268)
        8  0.055  0.352  0.535   5.403 ^ rebuffer1813/X (sg13g2_buf_1)        (2198, 253)
        7  0.049  0.304  0.422   5.825 v rebuffer1814/Y (sg13g2_inv_1)        (2220, 253)
        1  0.068  0.905  0.861   6.686 ^ _37705_/Y (sg13g2_a22oi_1)
        2  0.084  0.535  0.698   7.384 ^ rebuffer7559/X (sg13g2_buf_1)
        6  0.158  0.842  0.985   8.368 v _37706_/Y (sg13g2_inv_1)
                                 8.387 v u_correlator.capture_copy[1][5]$_DFF_PP0_/D
   slack -0.879 ns

(locations in um, added from the layout). Each buffer of the string also
fed some of the history mux gates on the way, so the capture side waited
behind four ``sg13g2_buf_1`` that each drove 0.08 to 0.16 pF.

Why a string and not a tree
---------------------------

The ``rebuffer18xx`` cells were made by the timed global placement's own
repair passes, which buffer and size the netlist twice while cells still
move (at overflows of 0.3 and 0.18) and keep what they made. Their buffers
were planned for the cells' places at that time; the cells then moved by
hundreds of microns, and the buffers with them, each towards its own loads,
so that what had been a tree became a string along the row of history mux
gates with the capture branch hanging from its end. The later repair
(``repair_design -max_wire_length 800``) only cut the 700 um wire to the
capture side (``max_length11045``), and the placement stage runs no timing
repair. The constraints set no transition limit, so nothing else made the
repair look at the 0.985 ns edge of ``rebuffer8222``.

Trials
------

Each trial is the placement stage alone, from release 1.3's synthesized
netlist and floorplan, on the placed layout's estimate at the slow corner:

=====================================================  ===================  ========
Trial                                                  Setup (TNS)          Threads
=====================================================  ===================  ========
release 1.3's stage                                    -0.879 ns (-7.30)    4
transition limits in the constraints                   -0.744 ns (-3.50)    4
limits; the timed placement leaves the netlist alone   +0.254 ns (0)        4
limits; a setup repair at the end of the stage         +0.696 ns (0)        4
limits and both of the above                           +0.648 ns (0)        4
limits, netlist alone, with the D-pin slew window      +0.018 ns (0)        8
=====================================================  ===================  ========

The transition limits were those first tried, 0.64 ns on data and 0.30 ns
on clocks; they count at placement only through the repair's slew targets.

With the transition limits alone the same string came back, from
``_37466_`` through ``rebuffer1764`` to ``rebuffer1771``, with a 1.114 ns
edge left at ``rebuffer8927``. A setup repair at the end of the stage would hide the string
rather than not build it, so the fix taken is the third row: the timed
placement weights nets by slack but leaves the netlist alone
(``-keep_resize_below_overflow 0`` on both global placements), and the
stage's repair buffers the placed cells. Cloning the register was not
needed, and the RTL is unchanged.

After
-----

In the build of release 1.4 (run signoff-15) the placement stage ends at
+0.339 ns (TNS 0) and the worst path of the stage is in lane 2's code
delay line. The select register stands at (1,445, 257) um and drives a tree:
two ``sg13g2_buf_8`` (at 1,454 and 1,187 um) to synthesis's inverter and
buffers at the history mux gates (x 686 to 776 um), and from there one
``sg13g2_buf_8`` to the capture side, where an ``sg13g2_buf_2`` and an
``sg13g2_buf_4`` drive the capture mux gates (x 1,931 to 1,982 um, y
193 to 197 um). The worst path from the register at the placement stage
has +4.001 ns (to ``u_estimator.a_y[7]``), against -0.879 ns before.

========================================  ======================  ======================
Figure                                    signoff-14 (1.3)        signoff-15 (1.4)
========================================  ======================  ======================
placed setup, slow, ideal clocks (TNS)    -0.879 ns (-7.30)       +0.339 ns (0)
worst placed path from the select         -0.879 ns               +4.001 ns
clock tree stage, slow setup              +0.924 ns               +0.681 ns
sign-off setup, slow                      +0.597 ns (select)      see "Release 1.4"
========================================  ======================  ======================

The clock tree stage reads +0.681 ns (release 1.3: +0.924 ns); the route
and ECO stages' figures are in the run record "Release 1.4".
