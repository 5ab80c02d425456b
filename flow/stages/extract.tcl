# Extraction of a routed stage's database into <stage>.spef, in a session of
# its own: path ends found in the session that extracted stopped the next
# stage with a segmentation fault (in Path::minMax), while the same search
# after read_spef alone runs.
source flow/lib/load.tcl

set stage $::env(EXTRACT_STAGE)
load_stage $stage SS
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/$stage.spef
