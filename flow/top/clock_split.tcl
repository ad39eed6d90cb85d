# Top clock leaves split by place

# The centre register's bits stand on their trunks' rows, so a gated slice's
# leaf can gather sinks from the whole height of the spine strip: in
# top-route-fee504d one BUFx24 drove six sinks over 98 um (61.3 ps of clock
# slew at TT, limit 60). Each leaf of the tree builder whose sinks span more
# than ICX_LEAF_SPAN um in x or y is cut at the widest gap along its longer
# side, and the far part gets a copy of the leaf buffer on the same input,
# until every part fits. Both buffers stand at the centre of their sinks;
# the balance pass and legalization follow. Uses clock_sink_xy and
# clock_centroid of clock_tree.tcl, sourced before the tree in this session.

proc icx_split_span {iterms axis} {
  set values {}
  foreach iterm $iterms {
    lappend values [lindex [clock_sink_xy $iterm] $axis]
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Cut a sink list at its widest gap along its longer side
proc icx_split_cut {iterms} {
  set axis [expr {[icx_split_span $iterms 1] > [icx_split_span $iterms 0] ? 1 : 0}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [clock_sink_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set near {}
  set far {}
  foreach pair [lrange $keyed 0 [expr {$cut - 1}]] { lappend near [lindex $pair 1] }
  foreach pair [lrange $keyed $cut end] { lappend far [lindex $pair 1] }
  return [list $near $far]
}

proc icx_split_place {inst iterms} {
  lassign [clock_centroid $iterms] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Split one leaf until each part fits; returns the number of copies made
proc icx_split_leaf {driver limit} {
  set block [ord::get_db_block]
  set output [[$driver findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    # A branch of the tree is left whole; the builder's dummy loads go with
    # their sinks
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      return 0
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] < 2 || ([icx_split_span $sinks 0] <= $limit && [icx_split_span $sinks 1] <= $limit)} {
    return 0
  }
  lassign [icx_split_cut $sinks] near far
  set name "[$driver getName]_split$::icx_split_count"
  incr ::icx_split_count
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  icx_split_place $driver $near
  icx_split_place $copy $far
  utl::info FLW 720 "clock leaf [$output getName]: [llength $near] + [llength $far] sinks, copy $name"
  return [expr {1 + [icx_split_leaf $driver $limit] + [icx_split_leaf $copy $limit]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {int($::env(ICX_LEAF_SPAN) * $dbu)}]
set ::icx_split_count 0
set copies 0
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lappend leaves $inst
}
foreach inst $leaves {
  incr copies [icx_split_leaf $inst $limit]
}
utl::info FLW 721 "clock leaves: $copies copies made for sinks over $::env(ICX_LEAF_SPAN) um apart"
