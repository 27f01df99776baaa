# ============================================================================
# kit.tcl
# ASAP7 library, LEF and corner file lists
# ============================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# LVT comes first: it gives the flops and the clock tree. SLVT is for the
# critical logic and is capped at 35% of the cells. RVT is read only for the
# clock gate of the wrapper and the port drivers of the constraints.
set kit_vts      {LVT SLVT}
set kit_vt_tags  {L SL}

set kit_macros   {fakeram_256x128 fakeram7_64x256}

# Liberty files of one corner (SS, TT or FF), in reading order
proc kit_libs {corner} {
  global kit_lib_dir kit_vts kit_macros
  set files {}
  foreach vt $kit_vts {
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  lappend files $kit_lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz

  # The SRAMs have a typical view only, in ns and pF, so they are read last
  # to keep the ps and fF of the cells.
  foreach macro $kit_macros {
    lappend files $kit_lib_dir/$macro.lib
  }
  return $files
}

proc kit_lefs {} {
  global kit_lef_dir kit_macros
  set files [list $kit_lef_dir/asap7_tech_1x_201209.lef]
  foreach tag {L SL R} {
    lappend files $kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    lappend files $kit_lef_dir/$macro.lef
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cells kept out of the netlist
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have Q where every scan flop has QN, the set/reset flop
# has no scan twin, and latches have no place in a full-scan design. The
# fractional-drive cells crowd the pins, and scan flops and clock gates come
# only from the scan swap and the RTL wrapper.
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
  *_ASAP7_75t_R
}

# The full adder cell is slow at SS (about 75 ps from input to sum), and
# sums built from plain gates met the clock with 15 ps more to spare at the
# top, for 0.5% more cells. Synthesis leaves it and its half adder out.
set kit_synth_dont_use {FAx1_* HAxp5_*}
