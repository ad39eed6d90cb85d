# Top clock balance after the tree

# The tree builder balances its gated branches through delay chains ahead of
# each clock gate, and leaves the top's registers spread over 300 ps at the
# slow corner, with the tile clock pins up to 70 ps apart. This pass delays
# every branch that is early against its target, at the highest node of the
# tree whose sinks are all early, and repeats on fresh timing:
#   register, SRAM and gate sinks    the target arrival
#   tile clock pins                  the target less the tile's insertion
# With ICX_BALANCE_TARGET = tile, the target is the latest tile clock pin
# plus the tile's insertion. Otherwise it is a percentile of the register
# arrivals (ICX_BALANCE_PERCENTILE, default 90), so that a few late sinks do
# not set it. Late branches are left as they are and reported.
#
# Expects a timing session at the slow corner with propagated clocks.

proc icx_balance_is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc icx_balance_is_gate {master_name} {
  return [regexp {^ICG} $master_name]
}

# Tile insertion from the tile's slow view: the mean of the rising
# minimum and maximum clock tree paths
proc icx_balance_tile_insertion {lib_file} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : ${kind};\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)."
    if {![regexp $pattern $text -> value]} {
      error "clock_balance: no $kind rise value in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc icx_balance_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return [expr {double($value)}]
}

# Walk one net's tree. Fills ::icx_balance_node(net id) with the lowest
# margin (target less arrival) of the sinks below it, and returns it.
proc icx_balance_walk {net} {
  set margin 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_margin ""
    if {[icx_balance_is_buffer $master] || [icx_balance_is_gate $master]} {
      if {[icx_balance_is_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set out ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set out [$candidate getNet]
        }
      }
      if {$out eq ""} {
        continue
      }
      set pin_margin [icx_balance_walk $out]
      # A branch with no timed sink below it is left as it is: its margin
      # stays at the walk's start value, which read as 32,000,000 buffers
      # on a split leaf copy whose sinks are untimed (icx_h3).
      if {$pin_margin >= 1e9} {
        continue
      }
    } elseif {[string match "clkload*" [$inst getName]]} {
      # The tree builder's dummy loads
      continue
    } else {
      set arrival [icx_balance_arrival $iterm]
      if {$arrival eq ""} {
        continue
      }
      set target $::icx_balance_target
      if {$master eq "icx_tile"} {
        set target [expr {$target - $::icx_balance_tile_insertion}]
      }
      set pin_margin [expr {$target - $arrival}]
      lappend ::icx_balance_sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $arrival $pin_margin]
    }
    set ::icx_balance_pin([$iterm getId]) $pin_margin
    set margin [expr {min($margin, $pin_margin)}]
  }
  set ::icx_balance_node([$net getId]) $margin
  return $margin
}

# Delay some of a net's loads by a chain of buffers at their centre
proc icx_balance_insert {net load_iterms count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell $::icx_balance_cell
  if {[llength $load_iterms] > 8} {
    set cell $::icx_balance_strong_cell
  }
  set x 0.0
  set y 0.0
  foreach iterm $load_iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + double([$box xMin]) / $dbu / [llength $load_iterms]}]
    set y [expr {$y + double([$box yMin]) / $dbu / [llength $load_iterms]}]
  }
  set pins {}
  foreach iterm $load_iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_balance_$::icx_balance_count"
    # The new buffer's name has a number appended.
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name \
      -net_name "${name}_net" -location [list $x $y]]
    incr ::icx_balance_count
    set pins [get_pins "[get_full_name $buffer]/A"]
    set cell $::icx_balance_cell
  }
}

# Place delays top-down: a net whose sinks are all early by more than the
# tolerance is delayed as a whole; otherwise each early branch is.
proc icx_balance_place {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[info exists ::icx_balance_pin([$iterm getId])]} {
      lappend loads $iterm
    }
  }
  set margin $::icx_balance_node([$net getId])
  set driver_is_port [expr {[llength [$net getBTerms]] > 0}]
  if {$margin > $::icx_balance_tolerance && !$driver_is_port && [llength $loads] > 0} {
    set count [icx_balance_count_for $margin]
    icx_balance_insert $net $loads $count
    return
  }
  # Early registers beside later loads share one chain, sized for the
  # least early of them.
  set early_registers {}
  set register_margin 1e9
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_margin $::icx_balance_pin([$iterm getId])
    set passes [expr {[icx_balance_is_buffer $master] || [icx_balance_is_gate $master]}]
    if {!$passes && $master ne "icx_tile" && $pin_margin > $::icx_balance_tolerance} {
      lappend early_registers $iterm
      set register_margin [expr {min($register_margin, $pin_margin)}]
    }
  }
  if {[llength $early_registers] > 0} {
    icx_balance_insert $net $early_registers [icx_balance_count_for $register_margin]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_margin $::icx_balance_pin([$iterm getId])
    set passes [expr {[icx_balance_is_buffer $master] || [icx_balance_is_gate $master]}]
    if {($passes || $master eq "icx_tile") && $pin_margin > $::icx_balance_tolerance} {
      # A gate is delayed at its clock pin, which leaves its enable more time.
      set count [icx_balance_count_for $pin_margin]
      icx_balance_insert $net [list $iterm] $count
    } elseif {$passes} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          icx_balance_place [$candidate getNet]
        }
      }
    }
  }
}

# Buffers for part of the margin (ICX_BALANCE_GAIN, default 0.8), so that
# passes close in from below, since a delay can't be taken back
proc icx_balance_count_for {margin} {
  return [expr {max(1, int($::icx_balance_gain * $margin / $::icx_balance_step))}]
}

proc icx_balance_percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# One pass: time, set the target, walk each clock from its port, delay
proc icx_balance_pass {roots} {
  array unset ::icx_balance_node
  array unset ::icx_balance_pin
  set ::icx_balance_sinks {}
  estimate_parasitics -placement
  # Target from the register arrivals of the first pass, then held
  if {![info exists ::icx_balance_target]} {
    set ::icx_balance_target 1e9
    foreach net $roots {
      icx_balance_walk $net
    }
    set arrivals {}
    set tile_arrivals {}
    foreach sink $::icx_balance_sinks {
      if {![string match "u_tile*" [lindex $sink 0]]} {
        lappend arrivals [lindex $sink 1]
      } else {
        lappend tile_arrivals [lindex $sink 1]
      }
    }
    if {$::icx_balance_mode eq "tile"} {
      if {[llength $tile_arrivals] != 8} {
        error "clock_balance: [llength $tile_arrivals] tile clock pins timed, not 8"
      }
      set ::icx_balance_target [expr {[tcl::mathfunc::max {*}$tile_arrivals] + $::icx_balance_tile_insertion}]
    } else {
      set ::icx_balance_target [icx_balance_percentile $arrivals $::icx_balance_fraction]
    }
    array unset ::icx_balance_node
    array unset ::icx_balance_pin
    set ::icx_balance_sinks {}
  }
  foreach net $roots {
    icx_balance_walk $net
  }
  set early 0
  set late 0
  set worst_early 0
  set worst_late 0
  foreach sink $::icx_balance_sinks {
    set margin [lindex $sink 2]
    if {$margin > $::icx_balance_tolerance} {
      incr early
      set worst_early [expr {max($worst_early, $margin)}]
    } elseif {$margin < -$::icx_balance_tolerance} {
      incr late
      set worst_late [expr {min($worst_late, $margin)}]
    }
  }
  utl::info FLW 611 [format "clock balance: target %.1f ps, %d sinks, %d early (up to %.1f ps), %d late (up to %.1f ps)" \
    $::icx_balance_target [llength $::icx_balance_sinks] $early $worst_early $late [expr {-$worst_late}]]
  set before $::icx_balance_count
  foreach net $roots {
    icx_balance_place $net
  }
  return [expr {$::icx_balance_count - $before}]
}

set ::icx_balance_count 0
unset -nocomplain ::icx_balance_target
set ::icx_balance_tolerance 10.0
set ::icx_balance_step 25.0
set ::icx_balance_gain [expr {[info exists ::env(ICX_BALANCE_GAIN)] ? $::env(ICX_BALANCE_GAIN) : 0.8}]
set ::icx_balance_cell BUFx4_ASAP7_75t_L
set ::icx_balance_strong_cell BUFx12f_ASAP7_75t_L
set ::icx_balance_mode [expr {[info exists ::env(ICX_BALANCE_TARGET)] ? $::env(ICX_BALANCE_TARGET) : "percentile"}]
set ::icx_balance_fraction [expr {([info exists ::env(ICX_BALANCE_PERCENTILE)] ? $::env(ICX_BALANCE_PERCENTILE) : 90) / 100.0}]
set ::icx_balance_tile_insertion [icx_balance_tile_insertion $::env(ICX_TILE_SLOW_LIB)]
utl::info FLW 610 [format "clock balance: tile insertion %.1f ps" $::icx_balance_tile_insertion]

set block [ord::get_db_block]
set roots {}
foreach port {clk aclk} {
  lappend roots [[$block findBTerm $port] getNet]
}
for {set pass 1} {$pass <= 10} {incr pass} {
  set inserted [icx_balance_pass $roots]
  utl::info FLW 612 "clock balance: pass $pass inserted $inserted buffers"
  if {$inserted == 0} {
    break
  }
}
# Final figures after the last pass
array unset ::icx_balance_node
array unset ::icx_balance_pin
estimate_parasitics -placement
set ::icx_balance_sinks {}
foreach net $roots {
  icx_balance_walk $net
}
set spread {}
foreach sink $::icx_balance_sinks {
  lappend spread [lindex $sink 2]
}
utl::info FLW 613 [format "clock balance: %d buffers, sink margins from %.1f to %.1f ps" \
  $::icx_balance_count [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
