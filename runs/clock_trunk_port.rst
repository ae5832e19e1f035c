Clock trunk at the port
=======================

The requirements hold the clock trunk, from the ``clk`` port to the first
buffer level, to at least twice the minimum wire width over its whole length.
The tree's root net carries a non-default rule of twice the width, but the
router enters the port's pin shape with a tapered piece of the least width:
in the layout of signoff-7 a 0.96 um Metal4 piece at 0.20 um. The trunk check
of that time passed it, since it left every pin-access wire out.

Fixes
-----

* ``flow/trunk_access.tcl``, sourced at the end of the ECO, lays a special
  wire at the rule's width (0.40 um on Metal4) over each tapered piece of the
  trunk within 2 um of the port's shape, so that the full-width path runs
  from the pin shape on.
* ``scripts/clock_trunk.py`` now judges every wire and via of the trunk from
  the port on, special wires included. It leaves out only the access into a
  first-level buffer's own input pin, which cannot be wider than the pin, and
  prints each such piece with its length.
* ``scripts/selftest.sh`` removes the special wire from the final DEF (case
  ``trunk_port``), and the check fails as it should:

  .. code-block:: none

     clock_trunk: FAIL, Metal4 wire of 0.96 um at 0.200 um, under twice the
       minimum of 0.200 um: Metal4 TAPER ( 2696640 1338840 ) ( * 1339800 )

Result
------

In the clean build of commit 3fab3f7 (run signoff-8) the trunk check passes:
a 0.96 um special wire on Metal4 and routed pieces on Metal4 (131.34 and
0.84 um), Metal3 (1.44, 37.92 and 92.88 um) and Metal2 (36.84 um), all
0.40 um wide, and single-cut vias within their current limit (18.7 uA at
1.25 times the switching current, against 140 uA a cut).
Three access pieces into first-level buffer pins are left out and printed:
0.24 um on Metal3 into ``clkbuf_0_clk/A`` and 0.84 and 0.96 um on Metal2 into
``clk_converter_root/A``, each 0.20 um wide.
