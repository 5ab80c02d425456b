# rop_slice floorplan: SRAM row on the south edge, pins on the north edge

# outline
set margin_x [expr {8 * $kit_site_width}]
set margin_y [expr {2 * $kit_row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# SRAM row
# Lane k owns the two SRAMs under its rop_tile_ram wrappers, which sort next
# to each other by name. The pair is mirrored so that both pin edges face the
# lane channel between them. Lanes 0 and 1 are flush with the west core edge,
# lanes 2 and 3 with the east one, and what is left of the row opens a gap
# between lanes 1 and 2.
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2 * $lanes} {
  error "expected [expr {2 * $lanes}] SRAMs, found [llength $srams]"
}

set pair_width [expr {2 * $sram_width + $lane_channel}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $lanes / 2} {
    set pair_x [expr {$core_x0 + $lane * $pair_width}]
  } else {
    set pair_x [expr {$core_x1 - ($lanes - $lane) * $pair_width}]
  }
  place_macro -macro_name [lindex $srams [expr {2 * $lane}]] \
    -location [list $pair_x $core_y0] -orientation MY
  place_macro -macro_name [lindex $srams [expr {2 * $lane + 1}]] \
    -location [list [expr {$pair_x + $sram_width + $lane_channel}] $core_y0] -orientation R0
}

# welltaps, with rows cut back from the SRAMs
tapcell -distance 25 -halo_width_x 1.0 -halo_width_y 1.08 \
  -tapcell_master [kit_cell TAPCELL $first_vt] \
  -endcap_master [kit_cell TAPCELL $first_vt]

# pins
# Every pin sits on the north edge, bus bits in ascending order from west to
# east. The intake takes the western part and the pixel port the eastern part,
# as the spine brings quads from the distributor in the west and takes pixels
# to the merge in the east. Clock, reset and scan lie between them.
set intake [concat quad_valid quad_credit [port_bits quad_data*]]
set control [concat scan_en [port_bits scan_in*] rst_n clk [port_bits scan_out*]]
set pixels [concat pix_credit pix_valid pix_header [port_bits pix_group*] [port_bits pix_data*]]
set pin_end [expr {$die_width - 2.0}]
spread_pins $intake north 2.0 [expr {0.62 * $die_width}] $pin_layer
spread_pins $control north [expr {0.63 * $die_width}] [expr {0.70 * $die_width}] $pin_layer
spread_pins $pixels north [expr {0.71 * $die_width}] $pin_end $pin_layer

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart: at 5.4 um the static drop beside the SRAM
# row was 1.13% on VDD and 1.18% on VSS against the slice's 1.0% (run S13).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supplies are M4 stripes under the core M5 straps.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
