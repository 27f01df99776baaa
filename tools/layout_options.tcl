# ============================================================================
# layout_options.tcl
# Router and repair options of laypnr's own
# ============================================================================
# The layout scripts keep to OpenROAD's commands. What they need beyond them
# is reached through the procedures here.

# Every port keeps a buffer of its own through all repairs, and the buffer of
# an input stands at its pin
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Repair on the extracted parasitics of a routed design, each round routed
# and extracted again, and a round that makes timing worse taken back. Slew
# and load repair is left to the routing stage: with it, rounds that cut a
# few slew misses were kept although setup lost up to 67 ps.
proc repair_on_routes {rounds setup_margin hold_margin rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -skip_design
}

# Nets that the routers and repairs keep to a range of layers (FIRST-LAST)
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
