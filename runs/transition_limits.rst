Transition limits
=================

Up to release 1.3 the constraints set a fanout limit but no transition
limit, so the only limit on an edge was the cells' Liberty value of 2.5 ns,
the end of their characterised tables. In run signoff-14 the worst setup
path (+0.597 ns, ``u_buffers.read_pair[2]`` to
``u_correlator.history_shift[0][0]``) ran through an ``sg13g2_inv_1``
driving 0.20 pF of the history read mux's select with a 1.1 ns edge, and
the final layout, read at the slow corner on the flow's extraction, had
821 input pins over 1.0 ns, 1,587 over 0.8 ns and 2,718 over 0.64 ns, the
worst at 1.80 ns (``_37473_/A``, on the same select). On the clock nets the
worst pin was a leaf buffer's input at 0.375 ns and the worst macro clock
pin 0.342 ns at the slow corner (``make clock-report``).

The limits
----------

``constraints/brioude_cal_common.sdc``, read by every mode:

.. code-block:: none

   set_max_transition 0.64 [current_design]
   set_max_transition 0.64 -data_path [all_clocks]
   set_max_transition 0.50 -clock_path [all_clocks]

Data: 0.64 ns, under an eighth of the 8.33 ns period (1.04 ns). The cells'
delay and power tables are characterised at input transitions of 0.019,
0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, so an edge within 0.64 ns
is timed inside their dense part rather than along the straight line from
0.64 to 1.26 ns, and a sharper edge spends less time near the switching
threshold, where a coupled neighbour can move it. The design-wide limit
covers the nets that no clock times, such as the reset release network.

Clock: 0.50 ns, 6% of the period, inside the first step (0.019 to
0.516 ns) of the registers' setup and hold tables. It was first set at
0.40 ns; the first trial build then had two macros' clock pins over it
(``u_buffers.g_pair[1].u_hist`` 0.452 ns and ``u_lane1.u_snl`` 0.434 ns at
the slow corner). Those pins hang on upper nets of the tree, up to 1.7 mm
long, so that each macro is clocked before its data-out registers
(specification, "Clock plan"); repeaters there would add the delay that the
arrangement removes. The limit was set at 0.50 ns with that reason, and the
registers' clock pins stay held to 0.15 ns at the typical corner by
sign-off. This is the one place where a net over a first choice of limit
was not repaired.

Sign-off's configuration now sets ``max_slew_ns = 0.64`` and
``max_fanout = 8`` under ``[timing]``, so that its sdc check requires the
constraints to set both, and its electrical check applies the SDC's limits
beside Liberty's. ``make clock-report`` judges every clock pin against the
SDC's clock limit in every mode and corner.

The flow repairs to the limits at every stage: the repairs at placement,
after the clock tree and on the global routes take them from the
constraints, and each ECO round on the extracted layout repairs slews and
loads with a 10% margin, and does not stop while a pin is over.

What the limits first caught
----------------------------

Four trial builds of the whole flow led to the release's flow. Each line is
a pin over a limit at the slow corner in the ECO's last extraction, as
``eco_N_limits.rpt`` lists them, or a timing miss that came with them.

First trial (limits only, with the placement fix of the run record "The
record buffers' read select and the placement stage"): the ECO ran six
rounds and ended at -0.253 ns with 24 pins over:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Pins
     - Slew (ns)
     - Cause
   * - ``scan_in[0]``, ``[4]``, ``[5]``, ``[6]`` and four repair buffers
       behind ``scan_in[5]``
     - 0.81 to 1.10 and 0.87 to 1.26
     - the buffers of these ports joined the region of the chain's first
       register (``lanes_east``) and stood 2.6 mm from the pin
   * - SCE pins of lane 2 registers and the leaf
       ``scan_enable_tree_0_733_buffer``
     - 0.79 to 0.85
     - repair had taken a scan enable leaf buffer down to
       ``sg13g2_buf_2``; its net is kept from repair, so nothing sized it
       back
   * - RESET_B of ``u_seq_input.prev_lane3[12]``, ``[13]`` and
       ``u_estimator.a_y[11]``, the leaf ``reset_tree_l1_583``
     - 0.65 to 0.78
     - ``sg13g2_buf_2`` reset tree leaves whose pins had spread over 609
       and 958 um after the tree was built
   * - clock pins of two macros
     - 0.434, 0.452
     - against the first clock limit of 0.40 ns

Fixes: a chain of repair cells on a port's net joins only its own port
group's band (``flow/join_regions.tcl``); the scan enable tree keeps its
buffers' sizes from the end of placement (``flow/scan_stitch.tcl``,
``flow/run_place.tcl``); reset tree leaves are ``sg13g2_buf_4``
(``flow/reset_tree.tcl``); the clock limit as above.

Second trial: 7 pins over and -0.272 ns from ``scan_in[0]`` to the scan
input of ``u_adc_capture.sample[1]``, the head of chain 0. ``scan_in[0]``'s
buffers had joined ``adc_port_flops``, the band of that register, so the
pin, on the south edge, drove 2.85 mm (0.846 ns) and the path ran 17
buffers up the east edge into the early converter clock. Fix: the band must
be the port's own group's (``seq_`` into ``seq_port_flops`` and so on). The
other pins were the inputs of the scan enable tree's second level, 0.69 to
0.90 ns behind ``sg13g2_buf_4`` drivers on nets of up to 1.5 mm. Fix: the
tree's levels take ``sg13g2_buf_4``, ``sg13g2_buf_8`` and then
``sg13g2_buf_16``.

Third trial: the scan enable tree's second-level inputs still read 0.64 to
0.685 ns behind ``sg13g2_buf_16``, since the wire's own resistance sets
the edge there, and the ECO, which does not stop while a pin is over, ran
all six rounds. Each round's load repair with its 10% margin added buffers
to the read data net of ``u_buffers.g_pair[0].u_hist``'s ``A_DOUT[58]``
(limit 0.064 pF), which ended as a string of 34 buffers and -2.747 ns. Fix:
only the scan enable tree's leaf nets are kept from repair; the nets above
them take repeaters.

Fourth trial (the release's flow): no pin over a limit after the second
ECO round, setup +0.761 ns and hold +0.034 ns at the flow's extraction.

Repairs in the release's build
------------------------------

The repairs' own counts in the logs of each stage (``RSZ`` lines) of the
builds of run signoff-14 and of release 1.4. The placement stage's counts
also differ because the timed placement no longer buffers (run record "The
record buffers' read select and the placement stage"):

=======================================  =======================  =======================
Stage                                    signoff-14 (1.3)         release 1.4
=======================================  =======================  =======================
placement: slew misses found             1                        785
placement: buffers inserted, resized     881, 242                 2,999, 437
clock tree stage: slew misses found      0                        53
clock tree stage: buffers, resized       84, 7                    172, 262
route stage: slew misses found           54                       130
route stage: buffers, resized            1,098, 685               1,230, 1,149
=======================================  =======================  =======================
