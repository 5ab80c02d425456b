#!/usr/bin/env bash
# Four-state Icarus run of the slice and the top after each reset
#
#   scripts/fourstate/run.sh [RTL_DIR [OUT_DIR]]

set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=${2:-build/checks/fourstate}
sram=tb/models/fakeregfile_128x64.sv
mkdir -p "$out"
failed=0

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "FAIL fourstate: iverilog or vvp not found"
  exit 1
fi

# Icarus makes an always_comb that reads a constant part-select sensitive to
# the whole vector. That only adds wake-ups, so this one note is allowed and
# any other message fails the compile. The RTL has no delays and no time unit.
known_note='sorry: constant selects in always_\* processes are not fully supported'

compile() {
  local top=$1 driver=$2 image=$3
  local files
  files=$(python3 scripts/flow/rtl_files.py "$top" "$rtl") || { echo "FAIL $top: no file list"; return 1; }
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -Wall -Wno-timescale -o "$image" -s "$driver" \
      "$sram" $files "scripts/fourstate/$driver.sv" >"$image.log" 2>&1; then
    echo "FAIL $top: iverilog stopped"
    grep -v "$known_note" "$image.log" | head -20
    return 1
  fi
  if grep -v "$known_note" "$image.log" | grep -q .; then
    echo "FAIL $top: iverilog messages"
    grep -v "$known_note" "$image.log" | head -20
    return 1
  fi
}

run() {
  local name=$1 image=$2
  shift 2
  local log=$out/$name.log
  if ! vvp -n "$image" "$@" >"$log" 2>&1; then
    echo "FAIL $name:"
    grep -E "^(UNKNOWN|fourstate|FATAL|ERROR)" "$log" | head -25
    return 1
  fi
  if grep -q "^UNKNOWN" "$log" || ! grep -q "^fourstate .*, 0 unknown$" "$log"; then
    echo "FAIL $name: no clean summary in $log"
    return 1
  fi
  echo "ok   $(grep '^fourstate ' "$log")"
}

# slice
if compile rop_slice slice_driver "$out/slice.vvp"; then
  run slice "$out/slice.vvp" || failed=1
else
  failed=1
fi

# top, one run for each reset that comes first from the unknown start
if compile rop_top top_driver "$out/top.vvp"; then
  for resets in BCRB CRB RCB; do
    run "top_$resets" "$out/top.vvp" "+resets=$resets" || failed=1
  done
else
  failed=1
fi

if ((failed)); then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: pass"
