# clock trees
# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
}

# extracted parasitics for the timer
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

# repair on extracted wires
# Each round repairs, routes the touched nets again and extracts; a round that
# loses is taken back. laypnr 0.25.0 panics in its buffer site search
# (sites.rs:98) when a round on crowded wires repairs slew and load, so the
# rounds leave that to the route stage's repair_design (-skip_design).
proc repair_on_routes {rounds setup_margin hold_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_design -extract_args {-for_timing}
}

# router markers of a routed design, counted without routing
proc route_markers {report} {
  detailed_route -check_only -output_drc $report
}

# joint inputs timed apart
# By default the router's timer takes the inputs of a gate that carry one
# signal as switching together. Sign-off's timer does not, so a timing model
# written with that term asks for more hold than the layout needs.
proc time_joint_inputs_apart {} {
  set_joint_inputs 0
}

# no cures of nets that switching neighbours could flip
# Unasked, repairs buffer reset nets and memory inputs against crosstalk, which
# no limit of the specification asks for and sign-off does not time. The
# setting is kept in the design for the later stages.
proc skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
