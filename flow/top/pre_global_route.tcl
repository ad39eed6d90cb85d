# Top before global routing

# Reset distribution on the upper layers
# Left to cost, each channel hop of the reset repeaters ran 110 um on M2
# under the tiles' south edge (signoff-top-7a16917): 96 to 143 ps a stage
# at SS, and the worst setup path of the top. The repeater nets take the
# clock layers, M4 to M7, until post_global_route.tcl.
source $::env(TOP_FLOW_DIR)/upper_layers.tcl
upper_mark [upper_reset_nets]

# Keep the spine off the lowest layers in its strip
# Left to cost, the global router put 66.5% of the spine's guide length on
# M2 and M3 (top-route-fee504d's placement, 5_spine_route.rpt), the layers
# nearest the pins: a routed inbound segment ran 108 um on M2 and dropped
# 100 um on M3 to its tile pin, about 6 kohm, and that pin saw 0.44 ns of
# transition at SS against 0.32. M4 to M7 are a fifth used. With most of
# M2 and M3 taken from the strip, the trunks climb to M4 and M6 and the
# drops to M5; the rest stays for the strip's own cells. With
# ICX_STRIP_LOW_ADJUSTMENT at 0 nothing is changed.
if {$::env(ICX_STRIP_LOW_ADJUSTMENT) == 0} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom {}
set strip_top {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "icx_tile"} {
    set strip_bottom [[$inst getBBox] yMax]
  } elseif {$master eq "fakeram_256x128"} {
    set bottom [[$inst getBBox] yMin]
    if {$strip_top eq "" || $bottom < $strip_top} {
      set strip_top $bottom
    }
  }
}
if {$strip_bottom eq "" || $strip_top eq "" || $strip_top <= $strip_bottom} {
  utl::error FLW 810 "no spine strip between the tile row and the SRAM band"
}
# The regions stand 5 um inside the strip and the core: a routing cell that
# reaches into a tile or an SRAM has no M3 left, and the router's reduction
# of a zero capacity wraps round to 65535 (GRT-0114). The centre register's
# columns, 10 um either side, keep their layers: over the whole strip, the
# spine nets of the centre were detoured (540 over 10%, 449 of those listed
# between x 300 and 550 um; build icx_g1).
set core [$block getCoreArea]
set inset 5.0
set centre_left {}
set centre_right {}
foreach inst [$block getInsts] {
  if {![string match u_spine_centre* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$centre_left eq "" || [$box xMin] < $centre_left} { set centre_left [$box xMin] }
  if {$centre_right eq "" || [$box xMax] > $centre_right} { set centre_right [$box xMax] }
}
if {$centre_left eq ""} {
  utl::error FLW 812 "no centre register cells"
}
set bottom [expr {double($strip_bottom) / $dbu + $inset}]
set top [expr {double($strip_top) / $dbu - $inset}]
set regions [list \
  [list [expr {double([$core xMin]) / $dbu + $inset}] $bottom [expr {double($centre_left) / $dbu - 10.0}] $top] \
  [list [expr {double($centre_right) / $dbu + 10.0}] $bottom [expr {double([$core xMax]) / $dbu - $inset}] $top]]
foreach region $regions {
  foreach layer {M2 M3} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(ICX_STRIP_LOW_ADJUSTMENT)
  }
}
utl::info FLW 811 "spine strip west of the centre [join [lindex $regions 0] { }] um and east of it [join [lindex $regions 1] { }] um: M2 and M3 reduced by $::env(ICX_STRIP_LOW_ADJUSTMENT)"
