# timing views: state-dependent arcs as OpenROAD's timer reads them
# With joint inputs on (laypnr's default) the timer takes the fastest of an
# arc's conditional tables for the earliest data, where OpenROAD's timer takes
# the arc's default table. flow/views.tcl sources this before it writes the
# Liberty views, so that they read back against OpenROAD's flat timing.
set ::sta_joint_inputs 0
