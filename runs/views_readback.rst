The hand-off views' read-back of ring_shift
===========================================

In run signoff-14 (release 1.3) the views' read-back failed on one of its
2,725 items:

.. code-block:: none

   check_views FAIL port ring_shift hold at slow_1p08V_125C: Liberty -0.367 ns, flat -0.393 ns, -0.485 ns without on-chip variation
   check_views: 2724 passed, 1 failed

The slow corner's Liberty view asked ``ring_shift`` to hold 0.026 ns longer
than flat timing of the netlist and parasitics did (typical 0.017 ns, fast
0.011 ns), against the read-back's rule of 0.020 ns, and ``make signoff``
ended in an error on it. The read-back's rule, its items and its corners are
unchanged in this release.

The account of release 1.3, and the slew window
------------------------------------------------

Release 1.3's records put the difference down to the spread of the hold
requirements of the 172 registers that ``ring_shift`` reaches: a register's
hold time falls as the edge at its D pin slows, the D pins switched in
0.040 to 0.237 ns, and a timing model that took the latest requirement and
the earliest data from different registers would read the pin 0.032 ns more
pessimistic than flat timing. The flow now holds those D pins to a window
of 0.02 to 0.07 ns at the slow corner (``flow/input_slews.tcl``;
specification, "Transition limits"): a D pin over 0.07 ns gets an
``sg13g2_buf_1`` beside its register, at placement and in each ECO round,
and the ECO does not stop while one is left. In the release's build 54 pins
were buffered at placement and 4 more in the first ECO round.

``make clock-report`` now writes, for each input that reaches more than one
register, the spread of its endpoints' hold requirements and D-pin slews in
every mode and corner (``reports/input_hold_MODE_CORNER.txt``), the port's
worst hold slack taken register by register (flat) and taken with the
earliest data against the latest requirement of any endpoint (merged).
Functional mode; the other modes read the same:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Input, corner
     - Run
     - Hold requirement (spread)
     - D-pin slew (spread)
     - Merged from flat
   * - ``ring_shift``, slow
     - signoff-14
     - 0.688 to 0.730 (0.042)
     - 0.040 to 0.237 (0.197)
     - 0.032
   * -
     - signoff-16
     - 0.761 to 0.791 (0.031)
     - 0.036 to 0.062 (0.025)
     - 0.011
   * - ``ring_shift``, typical
     - signoff-14
     - 0.463 to 0.480 (0.017)
     - 0.026 to 0.154 (0.128)
     - 0.009
   * -
     - signoff-16
     - 0.510 to 0.524 (0.014)
     - 0.024 to 0.039 (0.015)
     - 0.010
   * - ``ring_shift``, fast
     - signoff-14
     - 0.335 to 0.351 (0.016)
     - 0.017 to 0.099 (0.082)
     - 0.012
   * -
     - signoff-16
     - 0.365 to 0.383 (0.017)
     - 0.016 to 0.024 (0.008)
     - 0.009
   * - ``ring_update``, slow
     - signoff-14
     - 0.690 to 0.730 (0.041)
     - 0.040 to 0.237 (0.197)
     - 0.020
   * -
     - signoff-16
     - 0.761 to 0.791 (0.031)
     - 0.036 to 0.062 (0.025)
     - 0.006
   * - ``ring_update``, typical
     - signoff-14
     - 0.465 to 0.480 (0.014)
     - 0.026 to 0.154 (0.128)
     - 0.014
   * -
     - signoff-16
     - 0.510 to 0.524 (0.014)
     - 0.024 to 0.039 (0.015)
     - 0.004
   * - ``ring_update``, fast
     - signoff-14
     - 0.335 to 0.351 (0.016)
     - 0.017 to 0.099 (0.082)
     - 0.009
   * -
     - signoff-16
     - 0.365 to 0.383 (0.017)
     - 0.016 to 0.024 (0.008)
     - 0.003

No other input reaches more than one register in any mode.

The window did not clear the read-back. On the trial build whose layout
the release's build repeats (final DEF 2c667d3cdf3b), the read-back failed
on ``ring_shift`` by more than before:

.. code-block:: none

   check_views FAIL port ring_shift hold at slow_1p08V_125C: Liberty -0.219 ns, flat -0.258 ns, -0.350 ns without on-chip variation
   check_views FAIL port ring_shift hold at typ_1p20V_25C: Liberty -0.100 ns, flat -0.125 ns, -0.182 ns without on-chip variation

The cause
---------

The read-back's flat timing runs in OpenROAD's timer, which sign-off also
uses; the Liberty views were written by the flow's timer, the router's.
Timing the hand-off netlist, SPEF and read-back constraints of the slow
corner in each, with ``ring_shift``'s input delay at 0 and no uncertainty:

* the router's timer gives ``ring_shift`` a hold slack of 0.2195 ns, and the
  Liberty view's hold tables at their first index read -0.2195 ns (port
  falling) and -0.3299 ns (rising): the view equals that timer's own flat
  timing, register by register, to 0.1 ps. The account of release 1.3 does
  not hold: the model does not pair requirements and data of different
  registers. In that timer the merged figure is 0.011 ns from flat for a
  falling ``ring_shift`` and 0.023 ns for a rising one, neither of which is
  the difference that the read-back saw.
* OpenROAD's timer gives 0.2576 ns, as the read-back's flat timing does.

The earliest path, ``ring_shift`` falling to ``u_ring.shift_reg[0]``, is the
same in both up to one gate:

.. code-block:: none

                                        the router's timer        OpenROAD's timer
                                        slew    delay   time      slew    delay   time
   load_slew86397/X (sg13g2_buf_4)      0.185   0.280   0.502     0.186   0.280   0.502
   _33265_/Y (sg13g2_a22oi_1), rise     0.098   0.117   0.656     0.113   0.150   0.689
   _33275_/Y (sg13g2_o21ai_1)           0.074   0.128   0.784     0.074   0.133   0.822
   u_ring.shift_reg[0]/D                                0.895                     0.933

``sg13g2_a22oi_1``'s arc from B2 to Y has three sets of tables: one under
``A1 & !A2``, one under ``!A1 & A2``, and a default. With joint inputs on,
the router timer's default, the earliest data takes the fastest of the
conditional tables; OpenROAD's timer takes the default table. The
router's timer gives 0.150 ns for the same arc with joint inputs off
(``tools/README.rst``, "Timing views"). Release 1.3's 0.026 ns has the same cause on
its own earliest path; which gates the earliest path crosses depends on
placement, which is why the figure moved from build to build (0.030, 0.027,
0.026 and, here, 0.039 ns).

The fix
-------

``flow/views.tcl`` writes each corner's Liberty view with joint inputs off,
so that the views time state-dependent arcs as sign-off's timer and the
chip's own timing do. The flow's stages keep joint inputs on, which is the
more pessimistic choice for both setup and hold. On the trial build the
read-back then passed all 2,725 items, with ``ring_shift``'s hold within
1 ps of flat timing at every corner (slow -0.258 / -0.258 ns, typical
-0.126 / -0.125 ns, fast -0.049 / -0.049 ns). ``make views`` now also runs
its reset and BIST runs of the views' simulation netlist whatever the
read-back finds; both pass on that build.

In release 1.4 (run signoff-16, the same layout) the read-back passed 2,725
of 2,725 items, and ``make views`` ran its reset and BIST runs of the
simulation netlist itself; both pass. From ``build/views/readback.txt``:

.. code-block:: none

   corner           port         check   Liberty   flat
   slow_1p08V_125C  ring_shift   hold    -0.258    -0.258
   slow_1p08V_125C  ring_update  hold    -0.100    -0.100
   typ_1p20V_25C    ring_shift   hold    -0.126    -0.125
   fast_1p32V_m40C  ring_shift   hold    -0.049    -0.049

==========================================  ======================  ======================
Figure                                      signoff-14 (1.3)        signoff-16 (1.4)
==========================================  ======================  ======================
read-back items                             2,724 of 2,725          2,725 of 2,725
``ring_shift`` hold, view less flat, slow    0.026 ns                0.000 ns
``ring_shift`` hold, view less flat, typ.    0.017 ns                0.001 ns
``ring_shift`` hold, view less flat, fast    0.011 ns                0.000 ns
``ring_shift`` D-pin slew, slow             0.040 to 0.237 ns       0.036 to 0.062 ns
make views runs its netlist simulations     only once the           always
                                            read-back passes
make signoff exit status                    error                   0
==========================================  ======================  ======================
