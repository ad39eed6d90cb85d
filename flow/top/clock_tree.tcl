# Top clock distribution

# The core clock runs from its port at the north centre to one buffer at the
# middle of the tile row, and from there along the SRAM band as a binary
# tree of equal branches to one tap in each channel west of a tile. Each tap
# drives its tile's clock pin and the local tree of the spill slice above
# that tile. The sequencer's hold gate and reset register for each tile sit
# in the tile row beside the tile's clock pin, about 170 um below the slice:
# on the slice's tree they hung on a long leaf wire (160.5 ps of clock slew
# at TT), so they take a local tree of their own from the drop at the tile
# pin, as does the gate of the tile's control output copy. The centre
# register and the control logic take local trees from the root of the
# binary tree. The tree builder builds only the local
# trees (and those behind clock gates), and the balance pass after it
# delays each local tree so that the top's registers are clocked the tile's
# own insertion after the tile pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
if {$trunk_master eq "NULL"} {
  utl::error FLW 701 "clock trunk cell BUFx12f_ASAP7_75t_L not found"
}

proc clock_site_x {x} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set width [$site getWidth]
  return [expr {($x / $width) * $width}]
}

proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set master $::clock_trunk_master
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [clock_site_x [expr {int($x - [$master getWidth] / 2)}]] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_buffers $inst
  return $output
}
set ::clock_trunk_master $trunk_master
set ::clock_trunk_buffers {}

# Find the tile clock pins and the band
array set tile_pin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "icx_tile" && [regexp {u_tile(\d+)$} [$inst getName] -> index]} {
    set box [[$inst findITerm clk] getBBox]
    set tile_pin($index) [list [$inst findITerm clk] [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set tile_left($index) [[$inst getBBox] xMin]
    set tile_width [$master getWidth]
  } elseif {[$master getName] eq "fakeram_256x128"} {
    set band_bottom [[$inst getBBox] yMin]
    set band_top [[$inst getBBox] yMax]
  }
}
if {[array size tile_pin] != 8} {
  utl::error FLW 702 "expected 8 tile clock pins, found [array size tile_pin]"
}
set pitch [expr {$tile_left(1) - $tile_left(0)}]
set channel [expr {$pitch - $tile_width}]
set trunk_y [expr {($band_bottom + $band_top) / 2}]

# Sort the core clock's sinks into the local groups
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "icx_tile"} {
    continue
  } elseif {[regexp {^g_slice\\?\[(\d+)\\?\]} $name -> index]} {
    dict lappend groups slice$index $iterm
  } elseif {[regexp {^u_sequencer\.g_(?:hold|control)\\?\[(\d+)\\?\]} $name -> index]} {
    dict lappend groups hold$index $iterm
  } elseif {[string match u_spine_centre* $name]} {
    dict lappend groups centre $iterm
  } else {
    dict lappend groups control $iterm
  }
}
# Move each register that lies far from its group to the nearest group
# Module grouping leaves some registers where the placer pulled them, up to
# 300 um from their group: a BIST tail beside the centre, a sequencer stage
# between the slices. Each hung on a long leaf wire behind balance chains,
# with a clock path that its neighbours do not share. A register further
# than ICX_CLOCK_FAR um from its group's median moves to the group whose
# median is nearest, when that is nearer. Every group is balanced to the
# same target, so the move changes no timing relation.
proc clock_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc clock_sink_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set far_limit [expr {$::env(ICX_CLOCK_FAR) * $dbu}]
dict for {key iterms} $groups {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_sink_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set median($key) [list [clock_median $xs] [clock_median $ys]]
}
set regrouped [dict create]
set moved 0
dict for {key iterms} $groups {
  foreach iterm $iterms {
    lassign [clock_sink_xy $iterm] x y
    set best $key
    lassign $median($key) mx my
    set best_distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best_distance > $far_limit} {
      foreach other [array names median] {
        lassign $median($other) ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
    }
    if {$best ne $key} {
      incr moved
    }
    dict lappend regrouped $best $iterm
  }
}
set groups $regrouped
utl::info FLW 708 "clock groups: $moved registers further than $::env(ICX_CLOCK_FAR) um from their group's median moved to a nearer group"

foreach key [lsort [dict keys $groups]] {
  utl::info FLW 703 "clock group $key: [llength [dict get $groups $key]] sinks"
}
if {[dict size $groups] != 18} {
  utl::error FLW 704 "expected 18 clock groups, found [dict size $groups]"
}

# Lead a net along a path through repeaters
# A repeater stands at every step along the path (horizontal, then
# vertical), and the last one at its end. Returns the end repeater's net.
# A BUFx12f drives at most 108 um, one tile pitch. With clock wires
# estimated as M5 (19 ohm/um), that stage takes about 45 ps at SS against
# about 38 ps for half of it, and a 215 um branch without a repeater took
# 220 ps.
source $::env(COMMON_FLOW_DIR)/run_points.tcl
proc clock_run {name net x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [run_points $x0 $y0 $x1 $y1 [expr {108 * $dbu}]]
  set i 0
  foreach point $points {
    incr i
    lassign $point x y
    set label [expr {$i == [llength $points] ? $name : "${name}_run$i"}]
    set net [clock_buffer $label $net [clock_clear_x $x $y] $y]
  }
  return $net
}

# Keep a repeater off the SRAMs
# A location over an SRAM or its halo moves to the SRAM's west side.
proc clock_clear_x {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [expr {$x0 - 2 * $dbu}]
    }
  }
  return $x
}
set ::clock_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "icx_tile"} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}

# Build the root and the binary tree
# The eight taps stand at the channels west of the tiles, one pitch apart,
# so the tree's root is half a pitch west of the centre channel and every
# tap is three and a half pitches of wire from it.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
for {set index 0} {$index < 8} {incr index} {
  set tap_x($index) [expr {[lindex $tile_pin($index) 1] - $channel / 2}]
}
set middle [expr {($tap_x(0) + $tap_x(7)) / 2}]
set root_y [expr {[$core yMax] - 4 * $dbu}]
set root_net [clock_buffer clock_root $clock_net $port_x $root_y]
set middle_net [clock_run clock_middle $root_net $port_x $root_y $middle $trunk_y]
foreach side {0 1} sign {-1 1} {
  set half_x($side) [expr {$middle + $sign * 2 * $pitch}]
  set first_net($side) [clock_run clock_half$side $middle_net $middle $trunk_y $half_x($side) $trunk_y]
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set x [expr {$middle + ($quarter - 1.5) * $pitch * 2}]
  set quarter_x($quarter) $x
  set second_net($quarter) [clock_run clock_quarter$quarter $first_net([expr {$quarter / 2}]) \
    $half_x([expr {$quarter / 2}]) $trunk_y $x $trunk_y]
}
for {set index 0} {$index < 8} {incr index} {
  set tap_net($index) [clock_run clock_tap$index $second_net([expr {$index / 2}]) \
    $quarter_x([expr {$index / 2}]) $trunk_y $tap_x($index) $trunk_y]
}

# Drop from each tap to its tile clock pin down the channel
for {set index 0} {$index < 8} {incr index} {
  set pin_net($index) [clock_run clock_pin$index $tap_net($index) \
    $tap_x($index) $trunk_y $tap_x($index) [lindex $tile_pin($index) 2]]
}

# Move the tile pins to their taps
for {set index 0} {$index < 8} {incr index} {
  set iterm [lindex $tile_pin($index) 0]
  $iterm disconnect
  $iterm connect $pin_net($index)
}

# Start each local tree at the centre of its sinks
proc clock_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [clock_sink_xy $iterm] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $iterms]}]
    set y [expr {$y + $sink_y / [llength $iterms]}]
  }
  return [list $x $y]
}

# A branch buffer at the trunk node for each local group
# With ICX_CLOCK_BRANCH_TAPS = 1, each local tree starts at a buffer beside
# the trunk buffer that feeds it, so that a trunk net joins trunk buffers
# and branch buffers only, and the run out to the group is a net of two
# pins. Hung on the trunk net itself, the control chain's first buffer took
# 87.1 ps routed against 55.6 ps estimated (top-route-9a3347e).
proc clock_branch {key source} {
  set driver [[$source getFirstOutput] getInst]
  set box [$driver getBBox]
  set net [clock_buffer clock_branch_$key $source [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  set ::clock_trunk_buffers [lrange $::clock_trunk_buffers 0 end-1]
  return $net
}

set local_nets {}
dict for {key iterms} $groups {
  if {[regexp {^slice(\d+)$} $key -> index]} {
    set source $tap_net($index)
  } elseif {[regexp {^hold(\d+)$} $key -> index]} {
    set source $pin_net($index)
  } else {
    set source $middle_net
  }
  if {$::env(ICX_CLOCK_BRANCH_TAPS)} {
    set source [clock_branch $key $source]
  }
  lassign [clock_centroid $iterms] x y
  set net [clock_buffer clock_local_$key $source $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend local_nets [$net getName]
}
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 705 "core clock port still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks beside the root"
}

# List the nets that the tree builder builds
# These are the local nets, the register port clock and every net behind a
# clock gate. The trunk is left as it is.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set axi_net [[$block findBTerm aclk] getNet]
# The tree builder splits the list at spaces, so it gets a plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -clk_nets [join [concat $local_nets [list [$axi_net getName]] $gated_nets] " "]]
utl::info FLW 706 "clock trunk: [llength $::clock_trunk_buffers] buffers, taps at y [expr {double($trunk_y) / $dbu}] um; tree builder on [llength $local_nets] local nets, aclk and [llength $gated_nets] gated nets"
