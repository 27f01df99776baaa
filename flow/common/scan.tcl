# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# Scan twin of a plain flop master, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  string match {SDF[HL]x*} [[$inst getMaster] getName]
}

# Replace every flop by its scan twin, with SE on the scan enable net. The
# masters differ in pins, so each flop is made anew under its own name.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
      continue
    }
    if {[is_scan_flop $inst]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  if {[llength $refused]} {
    error "scan_swap: no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
  }
  puts "scan_swap: $swapped flops now scan flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
proc inst_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order items ({inst x y}) as one chain that climbs the west half of their
# spread and comes back down the east half, in bands that snake east and west.
proc chain_path {items band} {
  set by_x [lsort -integer -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set banded {}
    foreach item $part {
      set row [expr {[lindex $item 2] / $band}]
      lappend banded [list $row {*}$item]
    }
    set rows [lsort -integer -unique [lmap entry $banded {lindex $entry 0}]]
    if {$direction eq "down"} {
      set rows [lreverse $rows]
    }
    set east 1
    foreach row $rows {
      set members [lsearch -all -inline -integer -index 0 $banded $row]
      set members [lsort -integer -index 2 $members]
      if {!$east} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend order [lindex $member 1]
      }
      set east [expr {!$east}]
    }
  }
  return $order
}

# Split scan flops into chains of equal length by their x position, each
# ordered by chain_path. Returns a list of chains of instances.
proc chains_by_location {insts chains band} {
  set items {}
  foreach inst $insts {
    lappend items [list $inst {*}[inst_location $inst]]
  }
  set items [lsort -integer -index 1 $items]
  set result {}
  set count [llength $items]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lappend result [chain_path [lrange $items $first $last] $band]
  }
  return $result
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Wire one chain: the scan_in port, then each element ({inst in_pin out_pin},
# a flop or a chain inside a hardened block), then the scan_out port. Ties
# that the ports and pins had before are left to remove_dangling.
proc stitch_chain {in_port elements out_port {keep_port_buffer 0}} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  foreach element $elements {
    lassign $element inst in_pin out_pin
    set iterm [$inst findITerm $in_pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [pin_net $inst $out_pin]
  }
  # When the chains are stitched again after the port buffers exist, the
  # buffer that drives scan_out stays in place and the chain's last net
  # moves to its input, so the port keeps its buffer.
  set out_bterm [$block findBTerm $out_port]
  set port_net [$out_bterm getNet]
  if {$port_net ne "NULL"} {
    set port_buffer [expr {$keep_port_buffer ? [port_buffer_input $port_net] : ""}]
    if {$port_buffer ne ""} {
      if {[$port_buffer getNet] ne $net} {
        $port_buffer disconnect
        $port_buffer connect $net
      }
      return
    }
    $out_bterm disconnect
  }
  $out_bterm connect $net
}

# Input pin of the buffer that drives this port alone, or ""
proc port_buffer_input {port_net} {
  if {[llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] != 1} {
    return ""
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        return $input
      }
    }
  }
  return ""
}

# Remove ties, buffers and inverters whose outputs no longer reach anything.
# Restitching by clock moves SI pins off the inverters that repair had put
# on the old chain, and those inverters were left driving nothing.
proc remove_dangling {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set inst ""
            break
          }
        }
        if {$inst ne ""} {
          odb::dbInst_destroy $inst
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The port that clocks a flop, traced back through buffers, inverters and
# clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  error "clock_root: no clock port found for [$inst getName]"
}

# Longest chain inside a slice, from the report of the slice's placement
proc slice_chain_length {} {
  global build_root
  set report [open $build_root/hje_slice/reports/scan_chains.txt]
  set longest 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^scan chain +[0-9]+: +([0-9]+) flops} $line -> length]} {
      set longest [expr {max($longest, $length)}]
    }
  }
  close $report
  if {$longest == 0} {
    error "slice_chain_length: no chains in $build_root/hje_slice/reports/scan_chains.txt"
  }
  return $longest
}

# ----------------------------------------------------------------------------
# Chains in clock-tree order
# ----------------------------------------------------------------------------
# Chains are first stitched by location, before the clock tree exists, and
# neighbours then often hang on different branches of the tree. Each hop
# between branches needs hold buffers on the SI pin. Once the tree is built,
# the flops of each run between hardened-block segments are put in the
# order of their clock leaves, so that most hops stay on one leaf.

# Chain pins that a net reaches: SI pins of scan flops, scan inputs of
# hardened blocks and the scan output ports, through buffers and inverters.
# Repair also puts the kit's clock inverters (CKINVDC) on data nets.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The elements of the chain that starts at a scan input port, in order
proc trace_chain {in_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set elements {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "trace_chain: $in_port reaches [llength $loads] chain pins after [llength $elements] elements"
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        return $elements
      }
      flop {
        set inst [lindex $load 1]
        lappend elements [list $inst SI QN]
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $load kind inst pin
        set out_pin [string map {scan_in scan_out} $pin]
        lappend elements [list $inst $pin $out_pin]
        set net [[$inst findITerm $out_pin] getNet]
      }
    }
    if {[llength $elements] > 200000} {
      error "trace_chain: $in_port does not end"
    }
  }
}

# Flops in the order of their clock leaves, the leaves visited along a path
# through their drivers, and the flops of a leaf along their own path
proc clock_order {insts band} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set stops {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [inst_location $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend stops [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach net [chain_path $stops $band] {
    set items [lmap inst [dict get $leaves $net] {list $inst {*}[inst_location $inst]}]
    lappend order {*}[chain_path $items $band]
  }
  return $order
}

# Each chain again, with every run of flops in clock order
proc restitch_by_clock {chains band {keep_port_buffers 0}} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [trace_chain "scan_in\[$chain\]"]
    set ordered {}
    set run {}
    foreach element [concat $elements [list end]] {
      if {$element ne "end" && [lindex $element 1] eq "SI"} {
        lappend run [lindex $element 0]
        continue
      }
      foreach inst [clock_order $run $band] {
        lappend ordered [list $inst SI QN]
      }
      set run {}
      if {$element ne "end"} {
        lappend ordered $element
      }
    }
    stitch_chain "scan_in\[$chain\]" $ordered "scan_out\[$chain\]" $keep_port_buffers
  }
  return [remove_dangling]
}
