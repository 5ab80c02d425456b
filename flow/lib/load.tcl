# Kit views, stage databases and constraints

source flow/lib/kit.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/setup.tcl
# settings of the stages after detailed routing, where the level has them
if {[file exists flow/$level/closure.tcl]} {
  source flow/$level/closure.tcl
}
set first_vt [lindex $vt_list 0]
file mkdir $build/reports

set_thread_count $threads

# The kit's SIMPLE libraries carry timing groups on output ports, and every
# global_connect warns once for each dont_touch spare cell.
suppress_message STA 1212
suppress_message ODB 383

proc read_kit_views {{corner SS}} {
  global kit_tech_lef vt_list macro_views
  read_lef $kit_tech_lef
  foreach vt $vt_list {
    read_lef [kit_cell_lef $vt]
  }
  foreach {macro view} $macro_views {
    read_lef [dict get $view lef]
  }
  read_kit_libs $corner
}

# One corner, or SS_FF for the slow and the fast corner in one session, so
# that repair sees setup at SS and hold at FF together
proc read_kit_libs {corner} {
  global vt_list macro_views
  if {$corner eq "SS_FF"} {
    define_corners SS FF
    foreach each {SS FF} {
      foreach vt $vt_list {
        foreach lib [kit_libs $each $vt] {
          read_liberty -corner $each $lib
        }
      }
      foreach {macro view} $macro_views {
        read_liberty -corner $each [dict get $view lib $each]
      }
    }
    return
  }
  foreach vt $vt_list {
    foreach lib [kit_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach {macro view} $macro_views {
    read_liberty [dict get $view lib $corner]
  }
}

proc load_stage {name {corner SS}} {
  read_kit_libs $corner
  read_db $::build/$name.odb
}

# Cells added by repair join the supplies before every save.
proc save_stage {name} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  # Written under another name and renamed, so that a run stopped while it
  # writes leaves no database that make would take as done.
  write_db $::build/$name.odb.part
  file rename -force $::build/$name.odb.part $::build/$name.odb
}

proc set_kit_parasitics {} {
  source $::kit_dir/setRC.tcl
}

proc read_constraints {} {
  if {![file exists $::sdc_func]} {
    error "constraints $::sdc_func not found"
  }
  read_sdc $::sdc_func
  set_kit_parasitics
}

proc set_kit_dont_use {} {
  set_dont_use $::kit_dont_use
}

source flow/lib/clock.tcl
