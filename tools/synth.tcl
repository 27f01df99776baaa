# ============================================================================
# synth.tcl
# gatesyn script for one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR [SLICE_LIB] [by_module]
# With by_module the modules stay apart in the netlist, for cell counts.

lassign $argv level out_dir slice_lib by_module
if {$level ni {hje_slice hje_top}} {
  error "synth.tcl: unknown level '$level'"
}
file mkdir $out_dir

source flow/common/kit.tcl
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [kit_libs SS] {
  read_liberty $lib
}
if {$level eq "hje_top" && $slice_lib ne ""} {
  read_liberty $slice_lib
}
set_dont_use [concat $kit_dont_use $kit_synth_dont_use {DFF*_ASAP7_75t_SL}]
unset_dont_use {ICG*_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each folder's packages come before its modules
proc folder_sources {folder} {
  set files [lsort [glob $folder/*.sv]]
  concat [lsearch -all -inline $files *_pkg.sv] [lsearch -all -inline -not $files *_pkg.sv]
}
set folders {rtl/common rtl/slice}
if {$level eq "hje_top"} {
  lappend folders rtl/top
}
set sources {}
foreach folder $folders {
  lappend sources {*}[folder_sources $folder]
}
if {$level eq "hje_top"} {
  read_rtl -top hje_top -blackbox hje_slice {*}$sources
} else {
  read_rtl -top hje_slice {*}$sources
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Registers keep their names and stored polarity, so that scan, the sign-off
# register check and the equivalence proof can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "hje_top"} {
  set_reset_inputs {rst_n apb_presetn}
} else {
  set_reset_inputs {rst_n}
}
if {$by_module eq "by_module"} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff flow/constraints/$level.sdc

# Port budgets count from the registers' mean clock arrival, so the depth of
# the future clock tree must not move them. A zero latency says so.
set_clock_latency 0 [all_clocks]

# Clock gates come from the wrapper only. Those whose enable is tied high
# would be swept as plain wires without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/synth_stages

report_results
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
