# An A1 top is timed on the A1 slice's own LEF and Liberty: SLICE_VIEWS names
# the folder of those views, in place of A0's that the top's setup gives.
if {[info exists ::env(SLICE_VIEWS)] && [dict exists $macro_views rop_slice]} {
  set views $::env(SLICE_VIEWS)
  foreach file [list $views/rop_slice.lef $views/rop_slice_SS.lib $views/rop_slice_TT.lib $views/rop_slice_FF.lib] {
    if {![file exists $file]} {
      error "slice view $file not found"
    }
  }
  dict set macro_views rop_slice [dict create \
    lef $views/rop_slice.lef \
    gds [file join [file dirname $views] final.gds] \
    lib [dict create SS $views/rop_slice_SS.lib TT $views/rop_slice_TT.lib FF $views/rop_slice_FF.lib]]
  utl::info FLW 168 "slice views from $views"
}
