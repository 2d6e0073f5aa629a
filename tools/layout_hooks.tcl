# Options of the layout tool that go beyond OpenROAD's, read by the stages from the clock tree on

# Limits of the tree builder, in ps. Unbounded, it spends skew on data paths, and sign-off keeps
# port registers within 30 ps of the mean arrival.
proc tree_limits {skew slew} {
  list -max_skew $skew -max_sink_slew $slew
}

# wiring faults of a routed database: opens, dead ends and loops
proc wiring_faults {} {
  check_wiring
}
