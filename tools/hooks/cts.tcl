# Router options of the clock tree step

# Bound the skew, which the tree builder otherwise spends on timing
lappend cts_options -max_skew $clock_skew_bound

# Aim the leaves at the level's own clock slew, where its settings give one
if {[info exists clock_sink_slew]} {
  lappend cts_options -max_slew $clock_sink_slew
}
