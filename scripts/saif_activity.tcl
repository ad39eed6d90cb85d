# Testbench activity on a netlist

# Sourced by scripts/power_ratio.tcl after the design and its SDC are loaded.

# Read the toggle counts under icx_tb/dut from a Verilator SAIF file
# Verilator's SAIF counts T0 and T1 from time zero but toggles only after the
# dump starts, so density is TC over the window and duty is T1 over the run.
proc read_saif_activity {saif window_ps} {
  global activity activity_scale
  array unset activity
  set stack {}
  set prefix ""
  set nets 0
  set duration 0
  set stream [open $saif]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name low high toggles]} {
      if {[string match icx_tb/dut* $prefix]} {
        set activity($prefix/[string map {\\ {}} $name]) [list $toggles [expr {double($high) / ($low + $high)}]]
        incr nets
      }
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET" || $line eq "(SAIFILE"} {
      lappend stack ""
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {$line eq "(TIMESCALE 1ps)"} {
      set timescale_seen 1
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE) } $line] || $line eq "" || [string match //* $line]} {
    } else {
      close $stream
      error "unparsed SAIF line: $line"
    }
    set prefix [join [lsearch -all -inline -not -exact $stack {}] /]
  }
  close $stream
  if {$nets == 0 || ![info exists timescale_seen] || $duration < $window_ps} {
    error "$saif has $nets nets under icx_tb/dut, duration $duration ps, window $window_ps ps"
  }
  set activity_scale [expr {1.0 / ($window_ps * [sta::time_ui_sta 1.0] / 1e-12)}]
  return $nets
}

# Map a netlist name to its RTL path
# Flops keep the RTL register name with a suffix from synthesis (for example
# u_send.spine_out_data[3]$_DFF_P_), and flattened modules join with dots.
proc rtl_path {name} {
  return [string map {. /} [regsub {\$[^/]*$} $name {}]]
}

# Tell an SRAM from a standard cell by its Liberty memory group
proc is_memory {cell} {
  global memory_cells
  set reference [get_property $cell ref_name]
  if {![info exists memory_cells($reference)]} {
    set memory_cells($reference) [get_property [get_lib_cells -of_objects $cell] is_memory]
  }
  return $memory_cells($reference)
}

# Annotate input ports, flop outputs, clock gates and SRAMs under one scope
# Clock gates and SRAMs are instances in the RTL, so their output pins match
# by name. Every other pin is propagated by the tool from these.
proc annotate_activity {scope} {
  global activity activity_scale
  set counts [dict create ports 0 port_hits 0 flops 0 flop_hits 0 flop_misses {} pins 0 pin_hits 0]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports * -filter "direction==input"] {
    # The tool takes a clock port's activity from its clock and refuses it here.
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    dict incr counts ports
    set key $scope/[get_full_name $port]
    if {[info exists activity($key)]} {
      lassign $activity($key) toggles duty
      set_power_activity -input_ports $port -density [expr {$toggles * $activity_scale}] -duty $duty
      dict incr counts port_hits
    }
  }
  foreach cell [get_cells -hierarchical * -filter "is_hierarchical==0"] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $reference]} {
      dict incr counts flops
      set key $scope/[rtl_path $name]
      if {![info exists activity($key)]} {
        dict lappend counts flop_misses $name
        continue
      }
      lassign $activity($key) toggles duty
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
        set_power_activity -pins $pin -density [expr {$toggles * $activity_scale}] -duty $pin_duty
      }
      dict incr counts flop_hits
    } elseif {[string match ICG* $reference] || [is_memory $cell]} {
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        dict incr counts pins
        set key $scope/[rtl_path $name]/[get_property $pin lib_pin_name]
        if {[info exists activity($key)]} {
          lassign $activity($key) toggles duty
          set_power_activity -pins $pin -density [expr {$toggles * $activity_scale}] -duty $duty
          dict incr counts pin_hits
        }
      }
    }
  }
  return $counts
}
