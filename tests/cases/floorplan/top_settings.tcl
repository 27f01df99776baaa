# ============================================================================
# top_settings.tcl
# Top settings that the floorplan check reads, for its self-test
# ============================================================================

set die_ratio         1.30
set slice_master      hje_slice
set slice_channel     12.0
set macro_halo        2.0
set slice_chains      8
set max_layer         M7
