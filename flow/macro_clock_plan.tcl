# Each macro is clocked ahead of its data-out registers by a planned offset,
# because its read access at the slow corner (6.25 to 6.56 ns at the sharpest
# clock edge, 5% more with the late derate) takes nearly all of the 140 MHz
# grade's 7.14 ns period. The macros hang on a tree of their own from the clk
# pin's net, with one buffer beside each macro's clock pins driving all of
# them (A_CLK, B_CLK and both BIST clocks); the register trees are held to
# release 1.5's insertion, and the offset is the difference. Offsets are late
# arrivals at the slow corner, the data-out registers' mean less the macro's
# clock pins.
set macro_clock_offsets [dict create \
  {u_lane0.u_snl.g_wide.u_macro} 1.12 \
  {u_lane0.u_mem.g_narrow.u_macro} 1.12 \
  {u_lane1.u_snl.g_wide.u_macro} 1.12 \
  {u_lane1.u_mem.g_narrow.u_macro} 1.12 \
  {u_lane2.u_snl.g_wide.u_macro} 1.12 \
  {u_lane2.u_mem.g_narrow.u_macro} 1.12 \
  {u_lane3.u_snl.g_wide.u_macro} 1.12 \
  {u_lane3.u_mem.g_narrow.u_macro} 1.12 \
  {u_estimator.snl_table.g_wide.u_macro} 1.12 \
  {u_estimator.mem_table.g_narrow.u_macro} 1.12 \
  {u_buffers.g_pair[0].u_hist.g_wide.u_macro} 1.12 \
  {u_buffers.g_pair[1].u_hist.g_wide.u_macro} 1.12 \
  {u_buffers.g_pair[0].u_cap.g_narrow.u_macro} 1.12 \
  {u_buffers.g_pair[1].u_cap.g_narrow.u_macro} 1.12]

# the built offset may stand this far from the plan at the slow corner
set macro_clock_offset_tolerance 0.15

# the clock pins of one macro may differ by at most this much at any corner
set macro_clock_pin_tolerance 0.010

# Mean insertion of the register trees: release 1.5's, to which the chip
# balances its clocks (late arrivals with sign-off's parasitics, slow and
# fast corners), and the tree stage's target on estimated wires. The grade's
# tree stage read 0.01 to 0.07 ns above its first extraction, and the ECO
# stage adds, takes out and sizes the buffers at the roots from there.
set insertion_references [dict create clk {slow 2.499 fast 1.027} ring_clk {slow 0.966 fast 0.424}]
set insertion_targets [dict create clk 2.520 ring_clk 0.990]
set insertion_tolerance 0.020
