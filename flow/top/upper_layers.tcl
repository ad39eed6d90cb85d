# Upper-layer routing of chosen nets

# The global router has one layer range for signal nets and one for clock
# nets (the platform's fastroute.tcl: M4 to M7 for clocks). A net routed
# with the clock range keeps its pin access on M1 to M3 and runs on M4 to
# M7. OpenROAD has no per-net layer range, so the chosen nets carry the
# clock signal type through global routing only, and get their own type
# back once it is done; timing never reads the type.

# Routed length of a net on each layer, in database units
proc upper_wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + \
                                        abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# Guide length of a net on each layer, in database units
proc upper_guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  return $lengths
}

# Sum of a length dict over the given layers
proc upper_sum {lengths layers} {
  set sum 0
  foreach layer $layers {
    if {[dict exists $lengths $layer]} {
      incr sum [dict get $lengths $layer]
    }
  }
  return $sum
}

# Give nets the clock layer range until upper_restore
# Nets that carry it already are left as they are.
proc upper_mark {nets} {
  if {![info exists ::upper_marked]} {
    set ::upper_marked {}
  }
  set count 0
  foreach net $nets {
    if {[lsearch -exact $::upper_marked $net] >= 0} continue
    if {[$net getSigType] ne "SIGNAL"} {
      utl::error FLW 951 "upper layers: net [$net getName] is [$net getSigType], not SIGNAL"
    }
    $net setSigType CLOCK
    lappend ::upper_marked $net
    incr count
  }
  utl::info FLW 952 "upper layers: $count more nets routed on the clock layers, [llength $::upper_marked] in all"
}

proc upper_restore {} {
  if {![info exists ::upper_marked]} {
    return
  }
  foreach net $::upper_marked {
    $net setSigType SIGNAL
  }
  utl::info FLW 953 "upper layers: [llength $::upper_marked] nets signal again"
  set ::upper_marked {}
}

# The reset distribution's repeater nets (reset_tree.tcl)
proc upper_reset_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^reset_(entry|sequencer)_(root|channel\d+|up\d+_run\d+)_y$} [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
