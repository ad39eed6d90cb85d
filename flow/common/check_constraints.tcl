# Constraint and supply check of a placed level

# Run with ODB, SDC and CORNER set, once for each mode's constraints. It
# exits non-zero when a constraint names nothing, an endpoint is left
# unconstrained, a macro is illegal or a supply pin is not connected.
source [file join [file dirname [info script]] timing_session.tcl]
set failures 0

proc check {name condition detail} {
  global failures
  set ok [uplevel 1 [list expr $condition]]
  puts "check_constraints: [expr {$ok ? "pass " : "FAIL "}] $name ($detail)"
  if {!$ok} {
    incr failures
  }
}

# Every constraint must name something
set unmatched [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} $::sdc_messages]
check "constraints match" {$unmatched == 0} "$unmatched warnings while reading [file tail $::env(SDC)]"

# Every endpoint must be constrained and every register clocked
# The flow's constraints leave scan enable untimed on purpose, so only their
# names are checked.
if {[info exists ::env(CHECK_ENDPOINTS)] && !$::env(CHECK_ENDPOINTS)} {
  puts "check_constraints: not judged  timing setup (scan enable untimed in this mode)"
} else {
  with_output_to_variable setup_messages {
    check_setup -verbose
  }
  set setup_messages [string trim $setup_messages]
  check "timing setup" {$setup_messages eq ""} \
    [expr {$setup_messages eq "" ? "no unconstrained endpoint, unclocked register or loop" : [lindex [split $setup_messages "\n"] 0]}]
  if {$setup_messages ne ""} {
    puts $setup_messages
  }
}

# Every macro must lie inside the core, on the site grid, upright and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  } elseif {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name off the site grid"
  } elseif {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend illegal "$name turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
check "macros" {[llength $illegal] == 0} "[llength $macros] macros[expr {[llength $illegal] ? ", [lindex $illegal 0]" : ""}]"

# Every supply pin must be on its net, and each grid whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins connected" {[llength $loose] == 0} "[llength $loose] loose[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}]"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  check "$net grid" {!$failed} [expr {$failed ? $message : "connected to its pins"}]
}

if {$failures} {
  puts "check_constraints: $failures checks failed"
  exit 1
}
puts "check_constraints: all checks passed"
