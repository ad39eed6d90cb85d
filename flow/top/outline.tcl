# Top outline

# Every size below comes from the tile abstract, the SRAM views and the
# netlist. The result is kept in ::icx_plan for the floorplan script.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc icx_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round up or down to a multiple of a grid, in database units
proc icx_snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}
proc icx_snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}
proc icx_lcm {args} {
  set result 1
  foreach value $args {
    set a $result
    set b $value
    while {$b} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set result [expr {$result / $a * $value}]
  }
  return $result
}

# Find the hardened tile and the SRAMs
set tiles {}
set spill_srams {}
set ucode_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    icx_tile { lappend tiles $inst }
    fakeram_256x128 { lappend spill_srams $inst }
    fakeram7_256x32 { lappend ucode_srams $inst }
  }
}
if {[llength $tiles] != 8 || [llength $spill_srams] != 8 || [llength $ucode_srams] != 1} {
  utl::error FLW 101 "expected 8 tiles, 8 spill SRAMs and 1 microcode SRAM, found [llength $tiles], [llength $spill_srams], [llength $ucode_srams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set spill_master [[lindex $spill_srams 0] getMaster]
set ucode_master [[lindex $ucode_srams 0] getMaster]

# Row and site
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
if {$site eq "NULL"} {
  utl::error FLW 105 "site $::env(PLACE_SITE) not found"
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# Track pitches of the layers that carry tile pins
set x_pitches {}
set y_pitches {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend x_pitches [$layer getPitchX]
      } else {
        lappend y_pitches [$layer getPitchY]
      }
    }
  }
}
set x_grid [icx_lcm $site_width {*}[lsort -unique -integer $x_pitches]]
set y_grid [icx_lcm $row_height {*}[lsort -unique -integer $y_pitches]]

# SRAM pins are on M4, so SRAM origins sit on M4 tracks and rows
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set sram_y_grid [icx_lcm $row_height [$m4 getPitchY]]

# Margins
# Tiles are at most 12 um apart, with the same margin at both ends of the row.
# Both port strips are at least 5 um of rows, and the core is inset four rows
# so that the edge ports stay clear of the rails.
set channel_max [expr {12 * $dbu}]
set end_margin [expr {12 * $dbu}]
set strip_min [expr {5 * $dbu}]
set core_inset [expr {4 * $row_height}]

# Spine strip
# Every inbound spine net runs the whole row from the centre register, and
# the outbound nets of one half of the row run to it, so beside the centre
# the strip carries one and a half trunks for each spine bit on M4 and M6.
# The strip is sized so that these trunks take ICX_SPINE_FILL of the tracks
# left to signals. The M6 power stripes, a pair every 5.4 um, take about 13%
# of M6. Sized at 80% of the raw tracks, the strip overflowed at the centre,
# and global routing detoured spine segments there onto M2. At 65%, the
# centre register's own wires and the control nets beside the trunks still
# loaded the centre's horizontal tracks to 80-100% over about 90 um.
set trunks 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if {[string match spine_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr trunks
    }
  }
}
set trunks [expr {$trunks * 3 / 2}]
set spine_fill $::env(ICX_SPINE_FILL)
set m6_signal_share 0.87
set tracks_per_um [expr {double($dbu) / [$m4 getPitchY] + $m6_signal_share * double($dbu) / [$m6 getPitchY]}]
set spine_min [expr {int(ceil($trunks / ($spine_fill * $tracks_per_um) * $dbu))}]

# Sizes
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set spill_width [$spill_master getWidth]
set spill_height [$spill_master getHeight]
set ucode_width [$ucode_master getWidth]
set ucode_height [$ucode_master getHeight]

# Tile row
set core_left $core_inset
set core_bottom $core_inset
set tile_pitch [icx_snap_down [expr {$tile_width + $channel_max}] $x_grid]
set channel [expr {$tile_pitch - $tile_width}]
set tile_x0 [icx_snap_up [expr {$core_left + $end_margin}] $x_grid]
set tile_y [icx_snap_up [expr {$core_bottom + $strip_min}] $y_grid]
set row_end [expr {$tile_x0 + 7 * $tile_pitch + $tile_width}]

# Band and north strip
set sram_y [icx_snap_up [expr {$tile_y + $tile_height + $spine_min}] $sram_y_grid]
set band_top [expr {$sram_y + $spill_height}]
set core_top [icx_snap_up [expr {$band_top + $strip_min}] $row_height]
set core_right [expr {$core_left + [icx_snap_up [expr {$row_end + $end_margin - $core_left}] $site_width]}]
set die_right [expr {$core_right + $core_inset}]
set die_top [expr {$core_top + $core_inset}]

set ::icx_plan [dict create \
  tiles $tiles spill_srams $spill_srams ucode_sram [lindex $ucode_srams 0] \
  tile_x0 $tile_x0 tile_pitch $tile_pitch tile_y $tile_y channel $channel \
  tile_width $tile_width tile_height $tile_height \
  sram_y $sram_y sram_y_grid $sram_y_grid band_top $band_top spill_width $spill_width \
  ucode_width $ucode_width ucode_height $ucode_height \
  core_left $core_left core_bottom $core_bottom core_right $core_right core_top $core_top \
  die_right $die_right die_top $die_top]

set ::env(DIE_AREA) [list 0 0 [icx_um $die_right] [icx_um $die_top]]
set ::env(CORE_AREA) [list [icx_um $core_left] [icx_um $core_bottom] [icx_um $core_right] [icx_um $core_top]]

utl::info FLW 102 "tile [icx_um $tile_width] x [icx_um $tile_height], pitch [icx_um $tile_pitch], channel [icx_um $channel], row from x [icx_um $tile_x0] at y [icx_um $tile_y]"
utl::info FLW 103 "south strip [icx_um [expr {$tile_y - $core_bottom}]], spine strip [icx_um [expr {$sram_y - $tile_y - $tile_height}]] for $trunks trunks (at least [icx_um $spine_min]), SRAM band [icx_um $spill_height], north strip [icx_um [expr {$core_top - $band_top}]]"
utl::info FLW 104 "die [icx_um $die_right] x [icx_um $die_top], core [icx_um $core_left] [icx_um $core_bottom] [icx_um $core_right] [icx_um $core_top]"
