# Bump feed points for sign-off's drop analysis

# Usage: openroad -exit scripts/bump_sources.tcl with ODB and OUT in the
# environment. The package bumps sit on a 50 um grid from 25 um inside the die
# corner, VDD and VSS alternating in both directions (flow/top/pdn.tcl). Each
# bump feeds the M9 strap of its own net under its pad, so the point written
# is on that strap at the bump's height.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch 50.0
set offset 25.0
set pad_half 8.0

# Collect the M9 straps of each supply
foreach name {VDD VSS} {
  set straps($name) {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($name) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps($name)]} {
    error "bump_sources: $name has no M9 strap"
  }
}

# Place a feed point on the strap under each bump
set points(VDD) {}
set points(VSS) {}
set missing 0
for {set column 0} {$offset + $column * $pitch < $width} {incr column} {
  for {set row 0} {$offset + $row * $pitch < $height} {incr row} {
    set x [expr {$offset + $column * $pitch}]
    set y [expr {$offset + $row * $pitch}]
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach box $straps($name) {
      lassign $box x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      if {abs($cx - $x) <= $pad_half && $y0 <= $y && $y <= $y1} {
        lappend points($name) [format {["M9", %.3f, %.3f]} $cx $y]
        set found 1
        break
      }
    }
    if {!$found} {
      puts "bump_sources: no $name strap under the bump at $x $y"
      incr missing
    }
  }
}
if {$missing} {
  error "bump_sources: $missing bumps without a strap"
}

# Write the settings
set out [open $::env(OUT) w]
puts $out "# Bump feed points, written by scripts/bump_sources.tcl from the routed top"
puts $out "\[power.sources\]"
foreach name {VDD VSS} {
  puts $out "$name = \[[join $points($name) {, }]\]"
}
close $out
puts "bump_sources: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS bumps written to $::env(OUT)"
