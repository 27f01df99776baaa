# ============================================================================
# slice_settings.tcl
# Slice settings that the floorplan check reads, for its self-test
# ============================================================================

set utilization       0.62
set slot_master       fakeram_256x128
set page_master       fakeram7_64x256
set macro_halo        2.0
set scan_chains       8
set max_layer         M6
