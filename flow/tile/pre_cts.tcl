# Root clock gates at the clock pin

# Each gate on the clock port whose enable comes from a register moves beside
# the pin with that register, so the tree starts below the gate and the
# enable path stays short. A gate enabled straight from a port stays with its
# registers, where its clock arrives late enough for the port's budget.
set block [ord::get_db_block]
set clock_term [$block findBTerm clk]
set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# Find the driver chain of a net back to its register
proc root_enable_drivers {net depth} {
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    return [concat [list $inst] [root_enable_drivers [[lindex $inputs 0] getNet] [expr {$depth + 1}]]]
  }
  return {}
}

set clock_net [$clock_term getNet]
set slot 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set drivers [root_enable_drivers [[$gate findITerm ENA] getNet] 0]
  if {[llength $drivers] == 0 || ![[[lindex $drivers end] getMaster] isSequential]} {
    utl::info FLW 942 "[$gate getName] is enabled from a port and stays with its registers"
    continue
  }
  set x [expr {max([$core xMin], $pin_x) + int(2.0 * $dbu)}]
  set y [expr {$pin_y + ($slot - 1) * 2 * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set offset [[$gate getMaster] getWidth]
  foreach driver $drivers {
    $driver setLocation [expr {$x + $offset}] $y
    $driver setPlacementStatus PLACED
    set offset [expr {$offset + [[$driver getMaster] getWidth]}]
  }
  utl::info FLW 940 "root gate [$gate getName] placed at the clock pin"
  incr slot
}
if {$slot == 0} {
  utl::error FLW 941 "no clock gate on the clock port"
}

# Legalize around the moved cells
detailed_placement
