#!/bin/bash
# Whether make runs only what it must when one of the top's databases after
# the route stage is missing, as after a run stopped in that stage.
#
#   scripts/flow/make_probe.sh BUILD [MAKEFILE]
#
# BUILD is a build folder that make has brought up to date through the top's
# final stage. For each of 5_route, 5_2_repair, 5_3_swap, 5_4_mesh and final,
# the probe lays a copy of the tracked files (with MAKEFILE in place of the
# Makefile, if given) and of BUILD with every date kept but only the files
# that the stamps read filled in (databases are empty), removes that
# database, and runs `make final-top` with stand-ins for openroad and the
# GDS merge (scripts/flow/standin), once before the removal to bring the
# copy up to date with the tracked files and once after it. It passes when
# the stages of the second run are exactly the missing database's stage and
# those after it, in order.
set -u
build=${1:?usage: make_probe.sh BUILD [MAKEFILE]}
makefile=${2:-Makefile}
root=$(pwd)
for file in "$build/rop_top/final.odb" "$build/rop_top/5_4_mesh.odb" "$makefile"; do
  [ -e "$file" ] || { echo "FAIL make probe: $file not found"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the top's recipe lines after the route stage, in the Makefile's order
order=(5_route 5_route_extract 5_route_clock_SS 5_route_clock_FF 5_2_repair 5_2_repair_extract 5_3_swap 5_4_mesh final gds)
declare -A first=([5_route]=0 [5_2_repair]=1 [5_3_swap]=5 [5_4_mesh]=7 [final]=8)

status=0
for missing in 5_route 5_2_repair 5_3_swap 5_4_mesh final; do
  rm -rf "$work/repo" "$work/build"
  mkdir -p "$work/repo"
  git ls-files | tar -cf - -T - | tar -xf - -C "$work/repo"
  cp "$makefile" "$work/repo/Makefile"
  cp -r --attributes-only --preserve=timestamps,mode "$build" "$work/build"
  (cd "$build" && find . \( -path '*/stamps/*.hash' -o -name 1_synth.v -o -path './rop_slice/abstract/*.l[ie][bf]' \
      -o -path './rop_slice/reports/scan_chains.tsv' \) -type f -print0 | \
    xargs -0 -I{} cp -a {} "$work/build/{}")
  ln -s "$work/build" "$work/repo/build"
  # settle: the stand-ins bring the copy up to date with these files first,
  # so that BUILD may come from other flow files
  (cd "$work/repo" && make --no-print-directory final-top \
     OPENROAD="$root/scripts/flow/standin/openroad.sh" PYTHON_EXE="$root/scripts/flow/standin/gds.sh" \
     > "$work/settle.log" 2>&1) || { echo "FAIL make probe: settling run failed"; tail -5 "$work/settle.log"; exit 1; }
  sleep 0.1
  rm -f "$work/build/rop_top/$missing.odb"
  (cd "$work/repo" && make --no-print-directory --debug=why final-top \
     OPENROAD="$root/scripts/flow/standin/openroad.sh" PYTHON_EXE="$root/scripts/flow/standin/gds.sh" \
     > "$work/make.log" 2>&1)
  ran=$(sed -n 's/^== //p' "$work/make.log" | tr '\n' ' ' | sed 's/ $//')
  expected=$(for stage in "${order[@]:${first[$missing]}}"; do printf 'rop_top %s ' "$stage"; done | sed 's/ $//')
  reasons=$(grep -c "due to: unknown reasons" "$work/make.log")
  if [ "$ran" = "$expected" ] && [ "$reasons" = 0 ]; then
    echo "ok   $missing.odb missing: ran $(echo "$ran" | sed "s/rop_top //g")"
  else
    echo "FAIL $missing.odb missing: ran '$ran', expected '$expected'"
    grep "unknown reasons" "$work/make.log" | sed 's/^/     /'
    status=1
  fi
done
exit $status
