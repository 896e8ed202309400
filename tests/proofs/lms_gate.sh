#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/lms_gate}

for tool in sby yosys yices-smt2 python3 timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# CHANGED COPY
# Writes trib_lms_changed with exactly one line replaced.
make_copy() {
  local folder=$1 line=$2 before=$3 after=$4
  mkdir -p "$folder"
  python3 - "$folder" "$line" "$before" "$after" <<'PYTHON'
import sys
from pathlib import Path
folder, line, before, after = Path(sys.argv[1]), int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = Path("rtl/trib_lms.sv").read_text().split("\n")
if lines[line - 1].strip() != before:
    sys.exit(f"rtl/trib_lms.sv:{line} is '{lines[line - 1].strip()}', not '{before}'")
lines[line - 1] = lines[line - 1].replace(before, after)
if lines.count("module trib_lms") != 1:
    sys.exit("rtl/trib_lms.sv does not declare module trib_lms once")
lines[lines.index("module trib_lms")] = "module trib_lms_changed"
(folder / "trib_lms_changed.sv").write_text("\n".join(lines))
PYTHON
}

# PROOFS
# Each prints the status that SymbiYosys gives: PASS, FAIL, UNKNOWN or ERROR.
run_sby() {
  local folder=$1 name=$2
  (cd "$folder" && timeout 900 sby -f "$name.sby" > sby.log 2>&1) || true
  if [ -f "$folder/$name/status" ]; then
    awk '{print $1; exit}' "$folder/$name/status"
  else
    echo ERROR
  fi
}

# trib_lms and its changed copy behind the partition's capture
prove_gate() {
  local folder=$1
  local files="rxfe_pkg.sv rxfe_clock_gate.sv trib_dot_product.sv trib_capture.sv trib_lms.sv trib_lms_changed.sv lms_gate_miter.sv"
  cp rtl/rxfe_pkg.sv rtl/rxfe_clock_gate.sv rtl/trib_dot_product.sv rtl/trib_capture.sv rtl/trib_lms.sv \
    tests/proofs/lms_gate_miter.sv "$folder/"
  # product trees, tied together in the miter
  local products
  products=$(for copy in a b; do for net in dot_sum dot_carry correction_sum correction_carry target_sum target_carry; do
    echo -n "w:$copy.$net "; done; done)
  cat > "$folder/lms_gate.sby" <<SBY
[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top lms_gate_miter $files
prep -top lms_gate_miter
chformal -remove a:src=trib_capture.sv:* a:src=trib_lms.sv:* a:src=trib_lms_changed.sv:*
cutpoint $products
opt_clean
setundef -zero

[files]
$(printf '%s\n' $files)
SBY
  run_sby "$folder" lms_gate
}

# two trib_regs, the second fed a free tap index and value
prove_taps() {
  local folder=$1 free_always=$2
  local files="rxfe_pkg.sv rxfe_clock_gate.sv trib_regs.sv lms_gate_miter.sv"
  mkdir -p "$folder"
  cp rtl/rxfe_pkg.sv rtl/rxfe_clock_gate.sv rtl/trib_regs.sv tests/proofs/lms_gate_miter.sv "$folder/"
  cat > "$folder/lms_tap.sby" <<SBY
[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top lms_tap_miter -G FREE_ALWAYS=$free_always $files
prep -top lms_tap_miter
chformal -remove a:src=trib_regs.sv:*

[files]
$(printf '%s\n' $files)
SBY
  run_sby "$folder" lms_tap
}

rm -rf "$out"
failed=0

# the survivor: the engine gate stuck open
make_copy "$out/open" 54 ".enable      (busy | pass_start | reset)," ".enable      (1'b1),"
status=$(prove_gate "$out/open")
echo "engine gate stuck open: $status (PASS expected)"
[ "$status" = PASS ] || failed=1

# a gate that misses a reset while idle, which the statistics show
make_copy "$out/reset" 54 ".enable      (busy | pass_start | reset)," ".enable      (busy | pass_start),"
status=$(prove_gate "$out/reset")
echo "engine gate without reset: $status (FAIL expected)"
[ "$status" = FAIL ] || failed=1

# trib_regs reads tap_index and tap_value only with tap_write
status=$(prove_taps "$out/taps" 0)
echo "trib_regs with tap_index and tap_value free while tap_write is low: $status (PASS expected)"
[ "$status" = PASS ] || failed=1

status=$(prove_taps "$out/taps_always" 1)
echo "trib_regs with tap_index and tap_value free always: $status (FAIL expected)"
[ "$status" = FAIL ] || failed=1

if [ "$failed" -ne 0 ]; then
  echo "lms_gate: FAIL, see $out/*/sby.log"
  exit 1
fi
echo "lms_gate: PASS"
