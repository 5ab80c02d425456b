#!/bin/bash
# Stand-in for openroad in make_probe.sh: touches the outputs of the stage
# script that it is given (its last argument) in $BUILD_DIR, and runs nothing.
script=$(basename "${@: -1}" .tcl)
case $script in
  synth) outputs=1_synth.odb ;;
  floorplan) outputs=2_floorplan.odb ;;
  place) outputs=3_1_global.odb ;;
  resize) outputs=3_place.odb ;;
  cts) outputs=4_1_tree.odb ;;
  scan) outputs=4_2_scan.odb ;;
  cts_repair) outputs=4_3_repair.odb ;;
  cts_shift) outputs=4_cts.odb ;;
  route) outputs=5_route.odb ;;
  routed_repair) outputs=5_2_repair.odb ;;
  hold_swap) outputs=5_3_swap.odb ;;
  mesh) outputs=5_4_mesh.odb ;;
  final | eco) outputs="final.odb final.v final.def" ;;
  abstract) outputs="abstract/rop_slice.lef abstract/rop_slice_$CORNER.lib" ;;
  *) outputs= ;;
esac
for output in $outputs; do
  mkdir -p "$(dirname "$BUILD_DIR/$output")"
  touch "$BUILD_DIR/$output"
done
[ "$script" = cts_shift ] && [ "$LEVEL" = rop_slice ] && mkdir -p "$BUILD_DIR/reports" && touch "$BUILD_DIR/reports/scan_chains.tsv"
exit 0
