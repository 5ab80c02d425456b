# ASAP7 kit: files, Vt flavours, corners and cell choices

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $::env(KIT_LIB_DIR)

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# Vt flavour to cell suffix and file tag
array set kit_vt_suffix {LVT L RVT R SLVT SL}
array set kit_corner_voltage {SS 0.63 TT 0.70 FF 0.77}

proc kit_cell {name vt} {
  return ${name}_ASAP7_75t_$::kit_vt_suffix($vt)
}

proc kit_cell_lef {vt} {
  return $::kit_dir/lef/asap7sc7p5t_28_$::kit_vt_suffix($vt)_1x_220121a.lef
}

# Run-time copies of the kit's Liberty, unzipped because yosys reads no gzip
proc kit_libs {corner vt} {
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
  }
  return $files
}

proc kit_seq_lib {corner vt} {
  return $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
  return $::kit_dir/lib/NLDM/$name.lib
}

# Cells kept out of synthesis and repair. The x1p and xp sizes crowd the pin
# tracks, scan and clock gates enter only by script, and DFFHQx4 has no scan
# twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Scan flop and its pins
set kit_scan_flop SDFHx1
set kit_plain_flop DFFHQNx1

proc kit_cell_gds {vt} {
  return $::kit_dir/gds/asap7sc7p5t_28_$::kit_vt_suffix($vt)_220121a.gds
}

# Layer rules for extraction, and filler cells, decaps first
set kit_rc_rules $kit_dir/rcx_patterns.rules
set kit_fillers {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
