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
# and extracted again, and a round that makes timing worse taken back
proc repair_on_routes {rounds setup_margin hold_margin rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
