# Scan flop insertion and clock gate test enables

# Every DFFHQNx1 becomes an SDFHx1 of the same name, with SE on the scan
# enable port and SI on a tie-low net until the chains are stitched.
proc insert_scan_flops {} {
  global kit_plain_flop kit_scan_flop first_vt scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster [kit_cell $kit_scan_flop $first_vt]]
  set scan_enable [$block findNet $scan_enable_port]
  if {$scan_enable eq "NULL"} {
    error "no net on the scan enable port $scan_enable_port"
  }

  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set cell [$master getName]
    if {[string match "${kit_plain_flop}_*" $cell]} {
      lappend flops $inst
    } elseif {![string match "ICG*" $cell] && ![string match "SDFH*" $cell]} {
      error "register $cell ([$inst getName]) has no scan twin"
    }
  }

  set tie_master [$db findMaster [kit_cell TIELOx1 $first_vt]]
  set tie [odb::dbInst_create $block $tie_master scan_in_tie]
  set tie_net [odb::dbNet_create $block scan_in_tie]
  [$tie findITerm L] connect $tie_net

  foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
  }
  utl::info FLW 101 "scan flops inserted: [llength $flops]"
  return [llength $flops]
}

proc check_clock_gates {} {
  global scan_enable_port
  set bad 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    incr count
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne $scan_enable_port} {
      utl::warn FLW 102 "clock gate [$inst getName] has SE off $scan_enable_port"
      incr bad
    }
  }
  if {$bad} {
    error "$bad clock gates have SE off $scan_enable_port"
  }
  utl::info FLW 103 "clock gates with SE on $scan_enable_port: $count"
}
