# ============================================================================
# groute.tcl
# Global route of the top floorplan and its busiest cuts
# ============================================================================

source flow/common/session.tcl
source flow/top/settings.tcl

open_stage hje_top floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_root/hje_top/reports
file mkdir $report_dir

# Stations and buses are placed as the placement stage would, without its
# timing repair, so that their wires go where the floorplan sends them.
global_placement -density $place_density
detailed_placement

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -guide_file $report_dir/groute_floorplan.guide \
  -congestion_report_file $report_dir/groute_floorplan_congestion.rpt

# ============================================================================
# Cuts across the strip
# ============================================================================
# For each vertical cut through the strip, the nets whose guides cross it on
# a layer, against the tracks that the layer has in the strip's height.
set strip_top [expr {[lindex [lsort -real [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [lindex [$inst getLocation] 1] : 1e12}
}]] 0] / double($dbu)}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

set crossing [dict create]
set guides [open $report_dir/groute_floorplan.guide]
set net ""
foreach line [split [read $guides] "\n"] {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( )} && $fields ne ""} {
    set net $fields
    continue
  }
  if {[llength $fields] != 5} {
    continue
  }
  lassign $fields x0 y0 x1 y1 layer
  if {$layer ni $cut_layers || $y0 / double($dbu) >= $strip_top} {
    continue
  }
  set first [expr {int(ceil($x0 / double($dbu) / $cut_step))}]
  set last [expr {int(floor($x1 / double($dbu) / $cut_step))}]
  for {set cut $first} {$cut <= $last} {incr cut} {
    dict set crossing $layer $cut $net 1
  }
}
close $guides

set summary [open $report_dir/groute_floorplan.rpt.new w]
puts $summary [format "strip height %.2f um, cuts every %.0f um" $strip_top $cut_step]
puts $summary [format "%-5s %8s %8s %8s %9s" layer cut_um nets tracks overflow]
set figures {}
foreach layer $cut_layers {
  set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
  set tracks [expr {int($strip_top / $pitch)}]
  set rows {}
  if {[dict exists $crossing $layer]} {
    dict for {cut nets} [dict get $crossing $layer] {
      lappend rows [list $cut [dict size $nets]]
    }
  }
  set busiest [lrange [lsort -integer -decreasing -index 1 $rows] 0 4]
  foreach row $busiest {
    lassign $row cut nets
    puts $summary [format "%-5s %8.0f %8d %8d %9d" $layer [expr {$cut * $cut_step}] $nets $tracks [expr {max(0, $nets - $tracks)}]]
  }
  lassign [lindex $busiest 0] cut nets
  lappend figures [format "%s %d of %d tracks at %.0f um" $layer $nets $tracks [expr {$cut * $cut_step}]]
}
close $summary
file rename -force $report_dir/groute_floorplan.rpt.new $report_dir/groute_floorplan.rpt
set summary [open $report_dir/groute_floorplan.rpt]
puts [read $summary]
close $summary
puts "hje_top groute_floorplan: busiest cuts [join $figures {, }]"
