# Where a scan net leads, for check_floorplan.tcl and check_spares.tcl

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net of the scan enable's tree: the port's own net, or one that buffers
# drive from it
proc on_scan_enable {net} {
  global scan_enable_port
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $scan_enable_port}]
    }
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The chain elements that a net reaches through buffers, each as
# {kind where iterm}. The kind is si for the SI pin of a scan flop, slice for
# a slice's scan_in pin behind a scan_en gate, port for an output port, and
# other for anything else. A scan_en gate is an AND2 whose other input is on
# the scan enable's tree and whose output reaches, through buffers, one slice
# scan_in pin and nothing else. With latches set, the walk also passes
# lockup latches.
proc scan_reach {net {latches 0}} {
  set ends {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      set where [$inst getName]/$pin
      if {[string match BUF* $cell] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$latches && [string match DLL* $cell] && $pin eq "D"} {
        lappend nets [[$inst findITerm Q] getNet]
      } elseif {[$master isSequential] && ![$master isBlock] && $pin eq "SI"} {
        lappend ends [list si $where $iterm]
      } elseif {[string match AND2* $cell]} {
        lappend ends [scan_gate $iterm]
      } else {
        lappend ends [list other $where $iterm]
      }
    }
  }
  return $ends
}

proc scan_gate {iterm} {
  set gate [$iterm getInst]
  set where [$gate getName]/[[$iterm getMTerm] getName]
  set enable 0
  foreach other [$gate getITerms] {
    if {![$other isInputSignal] || $other eq $iterm} continue
    set enable [on_scan_enable [$other getNet]]
  }
  if {!$enable} {
    return [list other "$where, other input off scan_en" $iterm]
  }
  set pins {}
  set strays {}
  foreach end [scan_reach [[$gate findITerm Y] getNet]] {
    lassign $end kind load pin
    if {$kind eq "other" && [[[$pin getInst] getMaster] getName] eq "rop_slice"
        && [string match {scan_in\[*} [[$pin getMTerm] getName]]} {
      lappend pins $load
    } else {
      lappend strays $load
    }
  }
  set loads [concat $pins $strays]
  if {![llength $loads]} {
    return [list other "$where, output to nothing" $iterm]
  }
  if {[llength $pins] != 1 || [llength $strays]} {
    return [list other "$where, output to [join $loads {, }]" $iterm]
  }
  return [list slice "[$gate getName] to [lindex $pins 0]" $iterm]
}
