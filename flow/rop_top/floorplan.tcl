# rop_top floorplan: two slice rows about the spine, distributor strip in the
# west, merge strip in the east under the keep-out

# outline
# The slice rows stand on the north and south die edges, outside the core
# margin that keeps the rows clear of the pins.
set margin_x [expr {8 * $kit_site_width}]
set margin_y [expr {2 * $kit_row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $kit_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# slices
# u_slice0 to u_slice3 form the lower row, west to east, and u_slice4 to
# u_slice7 the upper row, mirrored about x so that their pins face the spine.
set slice_master [[ord::get_db] findMaster rop_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set upper_y [expr {$slice_height + $spine_height}]
if {abs($upper_y + $slice_height - $die_height) > 0.01} {
  error "slice rows and spine ([expr {$upper_y + $slice_height}] um) do not fill the die height"
}
# The slice's signal pins are single M5 wires on its own M5 tracks, so each
# slice stands on a whole M5 pitch: off that grid the router finds no access
# point on some of them (DRT-0073). Each column is moved west onto the grid,
# so that no channel grows past its nominal width (T15, moved east, had
# channels of 12.02 um).
set pin_layer [[ord::get_db_tech] findLayer M5]
set pin_pitch [$pin_layer getPitch]
set column_x {}
set x_dbu [ord::microns_to_dbu $west_strip]
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {($x_dbu / $pin_pitch) * $pin_pitch}]
  set x_dbu [expr {[lindex $column_x end] + [ord::microns_to_dbu [expr {$slice_width + $slice_channel}]]}]
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    error "unexpected slice instance [$inst getName]"
  }
  set x [ord::dbu_to_microns [lindex $column_x [expr {$index % 4}]]]
  set y [expr {$index < 4 ? 0.0 : $upper_y}]
  $inst setOrient [expr {$index < 4 ? "R0" : "MX"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set east_strip [expr {$die_width - $west_strip - 4 * $slice_width - 3 * $slice_channel}]
utl::info FLW 120 [format "east strip %.1f um" $east_strip]

# keep-out
# The northeast corner is kept free on every layer for the die's thermal
# sensor and process monitor: no cell, no row and no wire.
# Its west edge is snapped outward to the site grid, so that the cut rows end
# on a whole site, and its south edge outward to the middle of a row: on a
# row edge the supply rail there would touch the obstruction and be dropped.
set core_box [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $kit_site_width]
set row_dbu [ord::microns_to_dbu $kit_row_height]
set keepout_x0 [ord::microns_to_dbu [expr {$die_width - $keepout_size}]]
set keepout_y0 [ord::microns_to_dbu [expr {$die_height - $keepout_size}]]
set keepout_x0 [expr {[$core_box xMin] + (($keepout_x0 - [$core_box xMin]) / $site_dbu) * $site_dbu}]
set keepout_y0 [expr {[$core_box yMin] + (($keepout_y0 - [$core_box yMin] - $row_dbu / 2) / $row_dbu) * $row_dbu + $row_dbu / 2}]
set keepout_x1 [ord::microns_to_dbu $die_width]
set keepout_y1 [ord::microns_to_dbu $die_height]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_x0 - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# welltaps, with rows cut back from the slices
tapcell -distance 25 -halo_width_x 1.0 -halo_width_y 1.08 \
  -tapcell_master [kit_cell TAPCELL $first_vt] \
  -endcap_master [kit_cell TAPCELL $first_vt]

# pins
# Quad streams on the west edge, quad0 lowest. Write-back on the east edge
# below the keep-out, wb0 (lower row) below wb1. Register port, clocks,
# resets and scan on the south edge inside the channel between slice columns
# 1 and 2, through which they reach the spine. Clocks sit at its centre.
set quads {}
foreach stream {0 1 2 3} {
  lappend quads quad${stream}_valid quad${stream}_ready {*}[port_bits quad${stream}_data*]
}
spread_pins $quads west 2.0 [expr {$die_height - 2.0}] M4

set writeback {}
foreach stream {0 1} {
  foreach field {valid ready} {
    lappend writeback wb${stream}_$field
  }
  foreach field {addr tag data} {
    lappend writeback {*}[port_bits wb${stream}_$field*]
  }
}
spread_pins $writeback east 2.0 [expr {$die_height - $keepout_size - 2.0}] M4

set channel_x0 [expr {$west_strip + 2 * $slice_width + $slice_channel}]
set south [concat \
  [port_bits scan_in*] scan_en [port_bits reg_addr*] reg_write reg_req [port_bits reg_wdata*] \
  reg_rst_n reg_clk clk rst_n \
  reg_ack [port_bits reg_rdata*] [port_bits scan_out*]]
spread_pins $south south [expr {$channel_x0 + 0.5}] [expr {$channel_x0 + $slice_channel - 0.5}] M5

# power grid
# M1 and M2 rails, M5 and M6 straps in the top's own rows, M7 straps across
# everything down to the slices' M6 supply pins, and the M8 and M9 mesh that
# the bumps feed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slices draw 89 mW each (4.9 W/mm2 over the die), so M8 and M9, which
# carry nothing else, are a dense mesh: straps of 1.6 um (below the two-cut
# width of 1.805 um) at the 1.0 um spacing that long wide straps need. With
# straps of 1.6 um at 25 um, the drop was 17% (T21).
# The M7 pitch of 9.6 um divides the slice column pitch of 144 um, and the
# offset puts a VSS and VDD pair on the middle of every slice, where the
# top's IR analysis draws each slice pin's current.
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 9.6
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set slice_center_x [expr {[lindex $column_x 0] / double([ord::microns_to_dbu 1.0]) + $slice_width / 2.0}]
set m7_offset [expr {fmod($slice_center_x - ($m7_width + $m7_spacing) / 2.0 - $core_x0, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each slice is joined from M7 onto its M6 straps. The halo that keeps the
# core grid's straps off a slice is half the rows' cut-back (1.08 um), so the
# straps reach past the outer rail of the spine's first and last rows; with
# a halo equal to the cut-back that rail got 16 vias instead of 235, and the
# top's VSS dropped 20.6% there (T15).
# The slice grid is laid only over the slices' supply pins
# (-grid_over_pg_pins). Over the whole slice its M7 straps would run onto the
# die's north and south edges, and pdngen would make 216 M7 pins of each net
# there.
define_pdn_grid -name slice -macro -grid_over_pg_pins -cells rop_slice -voltage_domains CORE \
  -orient {R0 MX} -halo {1.0 0.54 1.0 0.54}

# slice M7 pairs
# The slice's 0.288 um M6 pins drop 3 to 4 mV between M7 straps 9.6 um apart
# and 14 mV over the 7.6 um from the last strap to each pin end (T23). Over
# the slices the slice grid's own M7 pairs replace the core's: still a pair
# on the middle, at a pitch just under half the core's that brings the
# outermost pairs to about 0.3 um inside the pin ends. The top routes only
# 395 um of signal wire on M7 (T23).
set slice_pins [[$slice_master findMTerm VDD] getBBox]
set slice_pin_reach [expr {$slice_width / 2.0 - [ord::dbu_to_microns [$slice_pins xMin]] - $m7_width - $m7_spacing / 2.0 - 0.3}]
set slice_m7_pitch [expr {floor(1000.0 * $slice_pin_reach / ceil($slice_pin_reach / ($m7_pitch / 2.0))) / 1000.0}]
set slice_m7_offset [expr {fmod($slice_width / 2.0 - ($m7_width + $m7_spacing) / 2.0, $slice_m7_pitch)}]
utl::info FLW 121 [format "slice M7 pitch %.2f um" $slice_m7_pitch]
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slice -layers {M7 M8}

# Every crossing of M7 with a slice's M6 strap takes 4 x 7 cuts at a pitch
# of 0.078 um (46 nm apart, V6.S.1-2-3 wants 45) in place of 3 x 2, since
# sign-off draws each slice pin's current through the one array at the
# slice's middle (3.30% and 3.65% on T23's database, 2.53% and 2.96% with
# these arrays).
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
pdngen

# Each slice must have an M7 strap of both nets within 0.5 um of its middle
# and within 1.5 um of both ends of its supply pins.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  set box [$inst getBBox]
  set targets [list \
    middle [expr {([$box xMin] + [$box xMax]) / 2}] 0.5 \
    "west pin end" [expr {[$box xMin] + [$slice_pins xMin]}] 1.5 \
    "east pin end" [expr {[$box xMin] + [$slice_pins xMax]}] 1.5]
  foreach net_name {VDD VSS} {
    foreach {target x limit} $targets {
      set nearest ""
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
          if {[$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
          set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $x)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      if {$nearest eq "" || $nearest > [ord::microns_to_dbu $limit]} {
        error "no $net_name M7 strap within $limit um of the $target of [$inst getName]"
      }
    }
  }
}
