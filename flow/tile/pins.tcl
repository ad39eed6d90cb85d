# Tile pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect the ports by name, bus bits in index order
set port_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend port_names $name
  set is_port($name) 1
}

proc tile_bits {names pattern} {
  set found {}
  foreach name $names {
    if {[string match $pattern $name]} {
      set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
      lappend found [list $index $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc tile_bus_width {names bus} {
  return [llength [tile_bits $names "$bus\\\[*\\\]"]]
}

# Derive the slicing from the bus widths
set slices [tile_bus_width $port_names spine_out_data]
if {$slices == 0} {
  utl::error FLW 910 "spine_out_data not found"
}
set sources [expr {[tile_bus_width $port_names spine_in_data] / $slices}]
set srf_per_slice [expr {[tile_bus_width $port_names srf_rd_in_data] / $slices}]
if {$sources == 0 || $srf_per_slice == 0} {
  utl::error FLW 910 "spine_in_data or srf_rd_in_data not found"
}

# Build the north order: per slice the spine inputs of every source, the
# spine output, then the SRF bits each way. Valid and condition bits sit in
# the middle of the edge, between the two halves of the slices.
proc tile_slice_order {slice parts} {
  set order {}
  foreach {bus count stride} $parts {
    for {set i 0} {$i < $count} {incr i} {
      if {$stride eq "interleave"} {
        lappend order "$bus\[[expr {$i * $::tile_slices + $slice}]\]"
      } else {
        lappend order "$bus\[[expr {$slice * $count + $i}]\]"
      }
    }
  }
  return $order
}
set ::tile_slices $slices

set north_parts [list spine_in_data $sources interleave spine_out_data 1 packed \
  srf_rd_in_data $srf_per_slice packed srf_wr_out_data $srf_per_slice packed]
set south_parts [list clu_send_data 1 packed clu_recv_data 1 packed \
  srf_rd_out_data $srf_per_slice packed srf_wr_in_data $srf_per_slice packed]
set north_middle [concat \
  [tile_bits $port_names spine_in_valid*] [tile_bits $port_names spine_in_cond*] \
  [tile_bits $port_names spine_out_valid] [tile_bits $port_names spine_out_cond] \
  [tile_bits $port_names srf_rd_in_valid] [tile_bits $port_names srf_wr_out_valid]]
set south_middle [concat \
  [tile_bits $port_names clu_send_valid] [tile_bits $port_names clu_send_cond] \
  [tile_bits $port_names clu_send_ready] [tile_bits $port_names clu_recv_valid] \
  [tile_bits $port_names clu_recv_ready] [tile_bits $port_names srf_rd_out_valid] \
  [tile_bits $port_names srf_wr_in_valid]]

# Give each slice the same span on both edges
set corner_keepout 1.0
set edge_start $corner_keepout
set edge_length [expr {$die_width - 2 * $corner_keepout}]
set north_slice_pins [llength [tile_slice_order 0 $north_parts]]
set north_count [expr {$slices * $north_slice_pins + [llength $north_middle]}]
set pin_pitch [expr {$edge_length / $north_count}]
set slice_span [expr {$north_slice_pins * $pin_pitch}]
set middle_span [expr {[llength $north_middle] * $pin_pitch}]

set half [expr {$slices / 2}]
set north_groups {}
set south_groups {}
set x $edge_start
for {set slice 0} {$slice < $slices} {incr slice} {
  if {$slice == $half} {
    lappend north_groups $x $middle_span $north_middle
    lappend south_groups $x $middle_span $south_middle
    set x [expr {$x + $middle_span}]
  }
  lappend north_groups $x $slice_span [tile_slice_order $slice $north_parts]
  lappend south_groups $x $slice_span [tile_slice_order $slice $south_parts]
  set x [expr {$x + $slice_span}]
}

# Read the first track and the pitch of each pin layer
foreach {layer_name direction} {M3 x M4 y M5 x} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    utl::error FLW 916 "no tracks on $layer_name"
  }
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set ::tile_track_origin($layer_name) [ord::dbu_to_microns $origin]
  set ::tile_track_pitch($layer_name) [ord::dbu_to_microns $step]
}

# Snap a coordinate to a track, leaving a free track after the last pin
proc tile_track {layer coordinate last} {
  set origin $::tile_track_origin($layer)
  set pitch $::tile_track_pitch($layer)
  set track [expr {round(($coordinate - $origin) / $pitch)}]
  if {$last ne ""} {
    set first_free [expr {round(($last - $origin) / $pitch) + 2}]
    if {$track < $first_free} {
      set track $first_free
    }
  }
  return [format %.3f [expr {$origin + $track * $pitch}]]
}

set pin_depth 0.25
array set pin_width {M3 0.018 M4 0.024 M5 0.024}
set placed {}

# Place the north and south edges, alternating M3 and M5
foreach {edge groups} [list north $north_groups south $south_groups] {
  set y [expr {$edge eq "north" ? $die_height : 0}]
  array unset last
  array set last {M3 {} M5 {}}
  set index 0
  foreach {start span names} $groups {
    set step [expr {$span / [llength $names]}]
    set position [expr {$start + $step / 2}]
    foreach name $names {
      if {![info exists is_port($name)]} {
        utl::error FLW 911 "port $name not found"
      }
      set layer [expr {$index % 2 ? "M5" : "M3"}]
      set x [tile_track $layer $position $last($layer)]
      set last($layer) $x
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $pin_width($layer) $pin_depth] -force_to_die_boundary
      lappend placed $name
      set position [expr {$position + $step}]
      incr index
    }
  }
  if {$x > $die_width - 0.5} {
    utl::error FLW 912 "$edge pins run past the corner at $x"
  }
  utl::info FLW 913 "$edge edge: $index pins"
}

# Place the west edge on M4, north to south
set west {}
foreach pattern {spill_req_* ctl_* tile_id* clk rst_n scan_* spill_rsp_*} {
  foreach name [tile_bits $port_names $pattern] {
    if {$name ni $west} {
      lappend west $name
    }
  }
}
set west_step [expr {($die_height - 2 * $corner_keepout) / [llength $west]}]
set position [expr {$die_height - $corner_keepout - $west_step / 2}]
set y_positions {}
foreach name $west {
  lappend y_positions $position
  set position [expr {$position - $west_step}]
}
set last_y {}
foreach name [lreverse $west] y [lreverse $y_positions] {
  set y [tile_track M4 $y $last_y]
  set last_y $y
  place_pin -pin_name $name -layer M4 -location [list 0 $y] \
    -pin_size [list $pin_depth $pin_width(M4)] -force_to_die_boundary
  lappend placed $name
}
utl::info FLW 914 "west edge: [llength $west] pins"

# Every port must have a side
foreach name $placed {
  set is_placed($name) 1
}
foreach name $port_names {
  if {![info exists is_placed($name)]} {
    utl::error FLW 915 "port $name has no edge"
  }
}
