# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# The package bumps sit on a 50 um grid, VDD and VSS alternating in both
# directions, with the first bump 25 um in from the die corner. Each bump row
# and column gets a VDD and a VSS strap side by side, both under the 16 um pad.
# M8 and M9 are at their 2.0 um maximum width, and wider than 1.0 um they
# need 1.0 um spacing.
set bump_pitch 50.0
set bump_offset 25.0
set mesh_width 2.0
set mesh_spacing 1.0
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set mesh_half [expr {$mesh_width + $mesh_spacing / 2}]

# Build rails on M1 and M2, stripes on M5 and M6 in the band and the strips
# The tiles block M1 to M6, so the stripes stop at their edges. The M9
# straps under the bumps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Build M7 straps over everything, landing on the tiles' M6 stripes
# The pitch matches the M6 stripes, so no point of a tile pin stripe is more
# than 2.7 um from an M7 landing.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0

# Build the M8 and M9 mesh under the bumps
# M8 and M9 pairs repeat at an eighth of the bump pitch, so each pad covers
# three straps of its net in each direction and nine crossings to feed. The
# same-net bumps of a row are 100 um apart, and the current spreading between
# them set the drop: with M8 at a quarter of the bump pitch and M9 at the
# bump pitch, the top read 5.2% (signoff-top-2f04fd6), 71% of it along M8
# (scripts/ir_split.py).
# Each pair is centred on its bump row or column, so a pad covers three
# straps of either net. The offset counts from the die's origin.
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_offset [expr {fmod($bump_offset - $mesh_half, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset

# Connect the layers
# The via arrays between M6 and M7 and between M8 and M9 take a cut pitch,
# because the default arrays break the cut spacing rules of these layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 stripes are their supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells icx_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 stripes take the M5 stripes that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid srams -layers {M4 M5}
