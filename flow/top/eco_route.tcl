# Top ECO detailed routing

# Detailed routing in rounds
# Each round ends in a checkpoint, so that a stop in a later pass (DRT-1231,
# a pin without access point) costs one round: the nets of that pin's cell
# lose their wires, and the round runs again from the checkpoint.
proc eco_newer {a b} {
  return [expr {[file mtime $b] - [file mtime $a]}]
}

# The nets of one cell lose their wires; returns how many
proc eco_unroute_cell {inst} {
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
  return $nets
}

# ICX_ECO_UNROUTE names a file of cells, one database name a line, whose
# nets lose their wires before the first round, such as one that stopped an
# earlier run with DRT-1231. A file keeps make from reading the names' $.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  if {[info exists ::env(ICX_ECO_UNROUTE)] && $::env(ICX_ECO_UNROUTE) ne ""} {
    set channel [open $::env(ICX_ECO_UNROUTE)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 927 "eco: no cell $name in ICX_ECO_UNROUTE"
      }
      utl::info FLW 930 "eco: [eco_unroute_cell $inst] nets of $name lose their wires before routing"
    }
  }
  set rounds [split $::env(ICX_ECO_ROUTE_ROUNDS) ,]
  set round 0
  set retries 0
  while {$round < [llength $rounds]} {
    set end_iter [lindex $rounds $round]
    utl::info FLW 920 "eco: detailed routing round [expr {$round + 1}], to pass $end_iter"
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $end_iter -verbose 1} message]
    if {!$failed} {
      orfs_write_db $::env(RESULTS_DIR)/5_eco_route_[expr {$round + 1}].odb
      incr round
      continue
    }
    # The caught error holds only the message id (DRT-1231); the pin is
    # named in the run's log, the newest in the log folder
    set text $message
    if {[string match *DRT-1231* $message] && [info exists ::env(LOG_DIR)]} {
      set logs [lsort -command eco_newer [glob -nocomplain -directory $::env(LOG_DIR) *.log]]
      if {[llength $logs]} {
        set channel [open [lindex $logs 0]]
        set text [read $channel]
        close $channel
      }
    }
    set found [regexp -all -inline {Pin (\S+)/[^/ ]+ does not have access point} $text]
    if {![llength $found] || [incr retries] > 3} {
      utl::error FLW 921 "eco: detailed routing stopped: $message"
    }
    set inst_name [lindex $found end]
    # The log gives the database's own name, brackets escaped
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 922 "eco: no cell $inst_name after DRT-1231"
    }
    set nets [eco_unroute_cell $inst]
    utl::warn FLW 923 "eco: DRT-1231 on [$inst getName], $nets of its nets lose their wires, round [expr {$round + 1}] again"
  }
}
