#!/bin/bash
# Elaborates the partition at every accepted FIR length and expects the
# elaboration check to reject the others.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="${1:-$root/rtl}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

files="$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/rxfe_trib.json'))['files']))") rtl/macro/fakeram7_256x32.sv rtl/macro/fakeram7_64x28.sv"
status=0

for taps in 5 6 7 8 9; do
  mkdir -p "$work/$taps"
  for file in $files; do
    cp "$rtl/${file#rtl/}" "$work/$taps/"
  done
  sed -i "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" "$work/$taps/rxfe_pkg.sv"
  grep -q "localparam int TAPS = $taps;" "$work/$taps/rxfe_pkg.sv" || { echo "FAIL TAPS = $taps: no TAPS line in rxfe_pkg.sv"; status=1; continue; }

  (cd "$work/$taps" && verilator --lint-only -Wno-lint -Wno-style --top-module rxfe_trib $(for file in $files; do basename "$file"; done)) > "$work/$taps.log" 2>&1
  elaborated=$?
  case $taps in
    5|7|9) expected=0 ;;
    *) expected=1 ;;
  esac

  if [ $expected -eq 0 ] && [ $elaborated -eq 0 ]; then
    echo "PASS TAPS = $taps elaborates"
  elif [ $expected -eq 1 ] && [ $elaborated -ne 0 ] && grep -q "TAPS must be 5, 7 or 9" "$work/$taps.log"; then
    echo "PASS TAPS = $taps is rejected at elaboration"
  else
    echo "FAIL TAPS = $taps: elaboration $( [ $elaborated -eq 0 ] && echo passed || echo failed ), expected $( [ $expected -eq 0 ] && echo pass || echo rejection )"
    tail -5 "$work/$taps.log"
    status=1
  fi
done
exit $status
