Lag count
=========

The correlator's lag count sets most of the block's size. The plan accepts 8
to 24 lags and asks for the count nearest the planned 31,000 cells after the
first synthesis of the full RTL.

The RTL at commit 652dc56 (with ``LAGS`` edited in a copy of ``cal_pkg``) was
synthesized at the slow corner with the functional constraints and
``tools/synth.tcl``. Logic cells leave out buffers and ties, as the sign-off
size check counts them.

=====  ===========  ===========  =========  =====================
LAGS   All cells    Logic cells  Registers  Synthesis slack (ns)
=====  ===========  ===========  =========  =====================
16     27,561       26,576       6,782      -1.24
20     29,562       28,551       7,024      -1.38
22     30,519       29,502       7,149      -1.36
23     31,031       30,055       7,207      -1.31
24     31,539       30,531       7,265      -1.24
=====  ===========  ===========  =========  =====================

``LAGS`` is set to 24, which gives the logic count nearest 31,000 (1.5% under)
and a search of 11 passes. The slack is the synthesis timer's with ideal
clocks and fan-out wire estimates. The synthesis layout estimate met 8.33 ns
at every count (0.11 to 0.21 ns to spare), so the lag count does not decide
timing. The worst paths at 16 lags were the correlator's multiply-accumulate
(-1.24 ns) and lane 0's interpolation stage (-1.10 ns).

Not run: placement at each count. Only the chosen count goes on to layout.
