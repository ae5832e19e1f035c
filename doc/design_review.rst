Brioude-CAL design review
=========================

Rows R1 to R11 come from the first review of the plan, S1 to S5 from the
second, T1 to T7 from the review of release 1.5's clipped flag, which
was given the requirements, the specification and the interface manual, and
U1 to U4 from the review of the plan of the 140 MHz grade. Each case was
worked through the plan by hand. Each row gives the failing case, its severity, the fix
now in the Brioude-CAL specification or the reason for none, and the test or
run that covers it.

Model tests are in ``tests/test_model.py`` and run with ``make model``.
Testbench runs are the ``+test=`` runs of ``tb/brioude_cal_tb.sv`` and run
with ``make bench``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The estimator added the error instead of subtracting it. A DAC that
       plays 3 LSB high raised its own entry further on every walk until the
       entry wrapped.
     - high
     - Every step is subtracted, and every field saturates at its range.
     - Model tests ``test_walk_worked_example``,
       ``test_walk_sequential_and_saturating`` and
       ``test_convergence_at_rule_shift``. Testbench run ``converge``.
   * - R2
     - With integer entries and truncating shifts the loop could not settle.
       An entry visited 490 times per record cycled between -3 and +977 LSB at
       k = 9, diverged at k = 4, and errors below 2^k on one side were never
       corrected.
     - high
     - Entries are Q12.4 deviations from the identity, steps are dithered so
       that their mean is exact, and the shifts follow the stability rule.
     - Model tests ``test_convergence_at_rule_shift`` (plateau, ramp, tone,
       calibration record), ``test_convergence_at_default_shift`` and
       ``test_truncation_leaves_error``. Testbench run ``converge``.
   * - R3
     - The correlator chose lags by magnitude over an overlap that shrinks
       with the lag. A 32-word tone at delay 20 picked the anti-phase lag 4,
       and a 300 kHz tone at delay 20 peaked at lag 12.
     - high
     - Only positive sums win, compared by mean product. Alignment uses the
       pseudo-random calibration record.
     - Model tests ``test_search_calibration_record``,
       ``test_selection_rule``, ``test_search_fast_tone_sign`` and
       ``test_search_slow_tone``. Testbench run ``search`` (delays 0, 1, 20,
       137 and 255, the 32-word tone, a slow tone, a capture with nothing to
       find).
   * - R4
     - Reloading the history shift register for every pass took 16 extra
       reads, so a search cost 8,480 clocks against the 8,400 goal.
     - medium
     - History before the record counts as zero, so every pass starts
       cleared and needs no reload.
     - Model tests ``test_search_cycles`` and
       ``test_pass_schedule_matches_sums``. The correlator's unit bench
       measures 8,232 clocks at 16 lags. Testbench runs ``workload`` (prints
       ``FIGURE search_cycles``, goal 8,400) and ``search``.
   * - R5
     - Closing the estimator's clock gate after its last update stranded the
       updates in the write bus, and a later ring write while idle never
       completed.
     - medium
     - The write bus, the arbiter and the wrappers run on the free clock, and
       the estimator's gate stays open until its last write has landed.
     - Testbench run ``walk`` (ring write and read-back after a walk, ring
       reads issued while the walk's last updates are in flight).
   * - R6
     - A swap was accepted while the correlator or the estimator read the
       pair, so a walk paired samples of different records and drove every
       visited entry off in all five copies.
     - high
     - A swap is executed only when no record, search or walk runs, and
       otherwise stays pending and readable.
     - Testbench runs ``search`` (swap during a search and during a record)
       and ``walk`` (swap during a walk).
   * - R7
     - BIST could start during playback. Lane reads met the change of the
       BIST enable, March data was played with ``dac_valid`` high, and the
       tables were left at the last background.
     - high
     - BIST first stops playback, records, walks and table access, frames
       every change of the BIST enable with memory enables low, and reruns
       initialization afterwards.
     - Testbench run ``bist`` (BIST started during playback with a record
       and a search running, ``dac_valid`` checked low throughout, tables
       at the identity afterwards).
   * - R8
     - Ring table access was accepted during core reset and initialization,
       so a ring write was either overwritten or lost after it was reported
       done.
     - medium
     - A ready flag, synchronized to the ring clock, gates commands, and a
       command during reset or initialization is refused with a status bit.
     - Testbench runs ``resets_core``, ``resets_ring`` and ``resets_both``.
   * - R9
     - The lane rows did not fit between port bands of 240 um (2,256 um of
       row against 2,200 um).
     - medium
     - Bands of 190 um and a core at least 2,676 um wide, derived in the
       specification.
     - ``flow/floorplan.tcl`` places the rows and stops on a missing macro;
       ``make check-targets`` holds the placed design to the floorplan, in
       CI. The lane channel was later widened to 200 um, with the rows
       reaching into the bands beside rows A and B (run record "Channel
       widths, hold buffers and the row B crossing").
   * - R10
     - The converter port budget allows about 1.9 ns of clock insertion, but
       a tree with a mean near 3 ns and the 500 ps port-register rule puts
       the converter flops at 2.5 ns or later.
     - high
     - The converter flops get their own short branch with a budget of
       1.4 ns, listed apart in the sign-off configuration.
     - ``flow/cts.tcl`` builds the branch; ``make clock-report`` measures
       its insertion per corner. The sign-off configuration lists the 81
       registers under ``[[timing.offset]]`` by their netlist names, and
       sign-off's clock check passes them (runs record "The converter
       registers' entry in the clock check").
   * - R11
     - The plan misplaced the SRAM supply strips and overstated the read-path
       margin (0.9 ns rather than 0.8 ns with a scan flop's setup).
     - low
     - The margin is derived as 0.79 ns. Metal5 straps cross the short
       ``VDD!`` strips as well as the macro body.
     - ``flow/pdn.tcl`` places a VDD strap within the short strips. Sign-off's
       grid, IR and timing checks of the recorded run cover the strips and
       the read paths.
   * - S1
     - With the magnitude simply shifted, steps below one stored LSB vanish.
       At shifts of 10 an error of up to 63 codes on a plateau is never
       corrected.
     - high
     - A dither value below one step unit is added before each shift, from
       an LFSR defined bit for bit and not reloaded between walks.
     - Model tests ``test_truncation_leaves_error`` (the failing case),
       ``test_dither_generator``, ``test_convergence_at_rule_shift`` (final
       error in codes) and ``test_dither_reload_stalls_repeated_record``.
       Testbench run ``converge`` (a 30-code error on a plateau ends within
       one code).
   * - S2
     - A rule on each gain alone allowed shifts of 10 on a plateau of 500
       visits. The three gains sum to 1.46, and with the one-record delay of
       overlapped operation the error grows on every walk.
     - high
     - The summed gain n (2^-ko + 2^-ks + 2^-km) must stay at or below 0.5,
       derived in the specification from the overlapped recurrence.
     - Model tests ``test_plateau_stability`` (shifts 10 overlapped diverge,
       sequential and rule shifts converge) and
       ``test_stability_rule_figures``. Testbench run ``converge``
       (overlapped part).
   * - S3
     - A ring table write granted at the start of a walk, between the walk's
       first read and its first write, was overwritten by the walk's update.
     - medium
     - A ring table access waits until a running walk has written its last
       update, and a walk cannot start while a ring command is in flight.
     - Testbench run ``walk`` (a table write raised right behind the walk
       command, for an SNL and a memory entry).
   * - S4
     - The sustained run's average activity counts each walk at a few
       percent, although a walk lasts long enough to load the grid
       statically, so the IR check could pass below the real peak.
     - medium
     - The correlator and the estimator never run together, so the peak is
       the higher of the sustained run's two windows, the search and the
       walk, each long enough to act as a static load. Power and IR run on
       both, and the EM check takes the larger current of the two at every
       strap and via.
     - Closed. ``make signoff`` runs power and IR on both windows: the walk
       window is the peak (142.9 mW against 98.1 mW in run signoff-10, drop
       at most 0.376%), and the recorded sign-off run reads it (runs records
       "Peak workload for IR and EM" and "Release 1.0").
   * - S5
     - The ring's synchronized ready flag still showed ready for up to 100 ns
       after core reset began, so a command could be accepted while the core
       was in reset and then be lost or hang.
     - high
     - A command counts as done only after the core acknowledges it. If ready
       falls first, the request is withdrawn and refused_not_ready is set.
     - Testbench run ``resets_core`` (a core reset at 0 to 45 clocks after a
       command, in steps of 3) and ``resets_both``.
   * - T1
     - A ring reset while the core held an accepted command: the interface
       manual said both that the core finishes the command and that a ring
       reset has no effect on the flag, so the flag after the next command
       could not be predicted.
     - medium
     - The manual now states that a command whose request falls before the
       core raises its acknowledge loads no reply and keeps the flag, and
       that a reply loaded before the core saw the request fall, up to three
       ``clk`` edges after the reset, is lost with its flag.
     - Testbench runs ``resets_ring`` and ``clipping`` (a ring reset with the
       flag set, which must keep it). The loss of a reply loaded in those
       three edges has no test (README, "Open items").
   * - T2
     - BIST entry: the manual said playback stops as soon as the BIST command
       is acknowledged, while the ring takes that reply only after ready has
       stayed high for three more ``ring_clk`` edges, so the clips that the
       first reply after BIST carries were not defined.
     - medium
     - The specification and the manual now state that ready and playback
       fall together once the ring has taken the BIST reply and dropped its
       request, and that the first reply after BIST carries the clips of the
       words played after the BIST reply was loaded.
     - Testbench run ``clipping`` (clipped words played up to BIST entry,
       reported by the first reply after BIST).
   * - T3
     - The plan did not show that the flag can be built from release 1.4's
       spare cells: a flag path across the block from the lanes to the
       reply register needs spare buffers along the route, and each new
       flop a clock leaf, a reset leaf and a scan chain of its own clock.
     - medium
     - None in the plan: the change's run record lists every spare cell
       taken with its group, nets and routed lengths, the repeaters, the
       clock, reset and scan links, and the timing of the new paths.
     - Run record "The clipped flag on release 1.4's spare cells"; sign-off
       of run signoff-18 (slack, electrical, frozen) and ``make scan-sim``.
   * - T4
     - The frozen RTL was changed in place, against the rule that an ECO's
       RTL change is a patch applied to a copy, so that a rebuild of release
       1.4 could pick up release 1.5's logic.
     - medium
     - Release 1.4's six changed files are kept verbatim in
       ``rtl/release_1_4``, which the base synthesis reads, and the base flow
       stops unless its final DEF is release 1.4's; the change stands in
       ``eco/release_1_5_rtl.diff``, which make applies to a copy of those
       files and holds to ``rtl/``. The specification named the diff's old
       place and now names ``eco/``.
     - ``make sum-check`` and ``make rtl-patch`` (in CI), run signoff-18.
   * - T5
     - The specification tested bits 21 and 20 of "the rounded sum", which
       the manual defines after the shift by four: a code of 0 with offset
       -1 would then clip, and a code of 65535 with offset +8 would not.
     - low
     - The specification now names the sum with its rounding constant
       (sum + 8) before the shift, which the RTL uses.
     - Model tests of the clip at both ends in every lane and testbench run
       ``clipping`` (rails reached without clipping). The two vectors of this
       case are not among them.
   * - T6
     - The rule that a clip on a reply's own edge goes into the next reply is
       tied to an inner edge, so it cannot be checked from the ports alone.
     - low
     - The manual gives the port-level property (a single clipped word reads
       1 in exactly one of the two replies around it) and why the boundary
       moves by one ``clk`` edge.
     - Testbench run ``clipping`` (a clipped word swept over seven to twelve
       clocks after the request).
   * - T7
     - Each reply overwrites the ring's copy of CORE_STATUS, so software that
       reads it only after a series of commands misses clips reported by the
       earlier replies.
     - low
     - No design change: the manual tells software to read CORE_STATUS after
       each command whose reply matters.
     - Not applicable.
   * - U1
     - The plan gave each macro one clock offset without saying which of its
       four clock pins take it or which registers it counts from. The
       macro's outputs are timed from ``A_CLK`` and ``B_CLK`` only, so a
       ``*_BIST_CLK`` pin on another branch is read in the bist mode against
       the wrong edge. A lead of ``B_CLK`` over ``A_CLK`` shortens a read in
       the clock after a write by that lead, which no check sees. BIST reads
       port B through ``write_port_word``, whose registers the offset did not
       count.
     - high
     - One ``sg13g2_buf_8`` beside each macro's clock pins drives all of
       them on one net, and they may differ by at most 0.010 ns in every
       mode and corner. The offset counts from the data-out registers of
       both ports, ``write_port_word`` included. Setup at those registers
       bounds it from below, and hold there and setup at the macro's inputs
       leave far more room above the plan.
     - Sign-off's timing of the grade's layout in the bist mode, which times
       the BIST clock pins and the ``write_port_word`` registers. The clock
       report's line for each macro in every mode and corner (``make
       clock-report``), which fails on a pin spread over 0.010 ns. Run
       signoff-22: bist mode as the functional one, setup +0.248 ns (slow,
       lane 0's SNL table into ``write_port_word[0]``) and hold +0.050 ns
       (fast); every macro's clock pins within 0.001 ns, offsets 1.031 to
       1.205 ns at the slow corner.
   * - U2
     - A chip built for release 1.5 balances the clocks of the sequencer, the
       status receivers and the ring controller to release 1.5's mean
       insertion (``clk`` 2.499 ns at the slow corner). The plan rebuilt the
       tree with no target for its mean, so a grade whose mean moves by d
       takes d from one side of each of those port budgets at the chip, while
       the grade's sign-off, which counts from its own mean, passes. The
       grade also draws about 29 mA per tap at 1.25 times the peak against
       25 mA, and the plan did not tell the chip, whose TopVia2 cuts may be
       sized for release 1.5.
     - high
     - The mean insertion of ``clk`` and ``ring_clk`` is held within 0.050 ns
       of release 1.5's at every corner by buffers ahead of each tree's root,
       trimmed at the tree stage and sized on extracted wires at the ECO
       stage for the slow and fast corners. The typical corner is only
       checked. The TopMetal1 straps under the taps and the taps are release
       1.5's. The integration notes give both grades' insertion, tap
       currents and TopVia2 cuts per tap, and state that a chip built for
       either grade is sized by the 140 MHz figures.
     - The clock report at every corner (``make clock-report``), ``make
       supply-straps``, and the tap current tables of the integration notes
       (``make tap-currents``). Release 1.5, run signoff-18: at most
       31.93 mA and 10 cuts per tap at 1.25 times. Release 1.6, run
       signoff-22: mean insertion within 0.019 ns of release 1.5's at every
       corner (``clk`` -0.010, +0.008, +0.019 ns; ``ring_clk`` +0.001,
       -0.010, -0.017 ns at slow, typical and fast), supply metal at the 12
       taps equal, at most 35.54 mA and 11 cuts per tap at 1.25 times.
   * - U3
     - The placement stage's bar, 5% of the period (-0.357 ns), is read with
       ideal clocks, where every SNL table's read stands about 0.33 ns short
       at 7.14 ns (7.14 - 0.25 - 6.88 - 0.34, with the access of the kit's
       slow Liberty view). The stage could not meet its bar, and its repair
       would work on read paths that the tree's offsets mend.
     - medium
     - The place stage times each macro with its planned offset as clock
       latency on its clock pins, and the tree stage does not set it. The
       bar stays at -0.357 ns as a target that the place stage reports. The
       flow does not stop when it is missed.
     - The line ``place slow`` of the place stage's log in the grade's
       build, read against the bar by hand. Run signoff-22: -0.301 ns, on a
       scan link's SCD pin that only the flow times at 7.14 ns; +0.404 ns
       after the tree stage.
   * - U4
     - The grade's locked limits kept ``cells = 62000``, twice the planned
       31,000. Sign-off reads the figure as the plan and allows half as much
       again (in run signoff-18 its size check read "at most 93000" and
       "62000 planned"), so a grade of up to three times the planned size would
       have passed.
     - low
     - The locked limits of both grades now give ``cells = 31000``, the
       planned count, so sign-off's size check allows at most 46,500 cells
       (specification, section 140 MHz grade).
     - Sign-off's size check in every run. Run signoff-26 counted 30,803
       cells for the grade and run signoff-25 30,301 for release 1.5,
       buffers and ties aside, each "at most 46500" and "31000 planned".
