#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/root_shift}

for tool in sby yosys yices-smt2 python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# CHANGED COPY
# Writes rxfe_isqrt_div_changed with exactly one line replaced.
make_copy() {
  local folder=$1 line=$2 before=$3 after=$4
  mkdir -p "$folder"
  python3 - "$folder" "$line" "$before" "$after" <<'EOF'
import sys
from pathlib import Path
folder, line, before, after = Path(sys.argv[1]), int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = Path("rtl/rxfe_isqrt_div.sv").read_text().split("\n")
if lines[line - 1].strip() != before:
    sys.exit(f"rtl/rxfe_isqrt_div.sv:{line} is '{lines[line - 1].strip()}', not '{before}'")
lines[line - 1] = lines[line - 1].replace(before, after)
text = "\n".join(lines)
if text.count("module rxfe_isqrt_div (") != 1:
    sys.exit("rtl/rxfe_isqrt_div.sv does not declare module rxfe_isqrt_div once")
(folder / "rxfe_isqrt_div_changed.sv").write_text(text.replace("module rxfe_isqrt_div (", "module rxfe_isqrt_div_changed ("))
EOF
}

# PROOF
# Prints the status that SymbiYosys gives: PASS, FAIL, UNKNOWN or ERROR.
prove() {
  local folder=$1
  cp rtl/rxfe_clock_gate.sv rtl/rxfe_isqrt_div.sv tests/proofs/root_shift_miter.sv "$folder/"
  cat > "$folder/root_shift.sby" <<'EOF'
[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top root_shift_miter rxfe_clock_gate.sv rxfe_isqrt_div.sv rxfe_isqrt_div_changed.sv root_shift_miter.sv
prep -top root_shift_miter

[files]
rxfe_clock_gate.sv
rxfe_isqrt_div.sv
rxfe_isqrt_div_changed.sv
root_shift_miter.sv
EOF
  (cd "$folder" && timeout 1800 sby -f root_shift.sby > sby.log 2>&1) || true
  if [ -f "$folder/root_shift/status" ]; then
    awk '{print $1; exit}' "$folder/root_shift/status"
  else
    echo ERROR
  fi
}

rm -rf "$out"
failed=0

# the survivor: bit 2 of the nibble loaded in ROOT_G
make_copy "$out/root" 297 "shift <= {shift[27:0], 4'b0};" "shift <= {shift[27:0], 4'b0100};"
status=$(prove "$out/root")
echo "ROOT_G load with bit 2 inverted: $status (PASS expected)"
[ "$status" = PASS ] || failed=1

# a change the divider reads, which the proof must reject
make_copy "$out/setup" 262 "shift <= {scale_square[3:0], 28'b0};" "shift <= {scale_square[3:0], 28'b100};"
status=$(prove "$out/setup")
echo "SETUP_G load with bit 2 inverted: $status (FAIL expected)"
[ "$status" = FAIL ] || failed=1

if [ "$failed" -ne 0 ]; then
  echo "root_shift: FAIL, see $out/*/sby.log"
  exit 1
fi
echo "root_shift: PASS"
