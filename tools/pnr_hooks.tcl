# Router settings beyond OpenROAD's commands

# Build both levels' trees with no skew on purpose: the skew budget gives
# the latest register 0.08 ns above its level's median, and the builder's
# planned useful skew alone was 0.124 ns in the lane. Aim the lane's leaves
# at 0.95 of the libraries' slew: on the lane with its grid on TopMetal1,
# 0.9 left them at 128 ps at the slow corner and 1.16 mW of clock power,
# 0.95 gives 134 ps against the 150 ps limit and 1.12 mW (1.0 gave 153 ps
# on the earlier lane).
set ::pnr_lane_cts_options {-max_skew 0 -load_ratio 0.95}

# Build each of the top's trees as early as it can be: the chip's own
# balancing delays the gates, the free registers and the taps onto one
# another afterwards. Without this the top's tree waited 224 ps for a later
# tree (CTS-0957). The top keeps buffers, not inverters, because the ECO
# script taps a full leaf from its buffer.
set ::pnr_cts_options {-max_skew 0 -load_ratio 0.9 -no_inverters -no_tree_balance}

# Repair slew and load limits on the routed chip from extracted parasitics,
# one round, with no hold or setup work, and route the changed nets
proc pnr_repair_routed_limits {rules bottom top iterations} {
  repair_routed_timing -rounds 1 -skip_hold -skip_layers -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $iterations]
}

# Repair setup and hold on the routed chip from extracted parasitics after
# the clock trim, in two rounds at most, and route the changed nets
proc pnr_repair_routed_paths {rules bottom top iterations setup_margin hold_margin} {
  repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $iterations]
}
