#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/clock_gating}
base=${CLOCK_GATING_BASE:-84844ca}
rtl=${CLOCK_GATING_RTL:-rtl}

for tool in sby yosys yices-smt2 python3 git timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
git cat-file -e "$base^{commit}" 2>/dev/null || { echo "no commit $base"; exit 1; }

# Modules with gated registers, each with the unchanged files it reads.
declare -A helpers=(
  [trib_regs]="rxfe_pkg.sv rxfe_clock_gate.sv"
  [trib_agc]="rxfe_pkg.sv rxfe_clock_gate.sv trib_dot_product.sv"
  [rxfe_gs]="rxfe_pkg.sv rxfe_clock_gate.sv"
  [rxfe_stats]="rxfe_pkg.sv rxfe_clock_gate.sv"
  [rxfe_bridge]="rxfe_clock_gate.sv rxfe_sync.sv"
)
modules=(${CLOCK_GATING_MODULES-trib_regs trib_agc rxfe_gs rxfe_stats rxfe_bridge})

# The output miter in SymbiYosys finishes on these. On rxfe_gs the solver has to match
# the two copies' Booth trees bit by bit and does not close the induction, so that
# module rests on the yosys equivalence alone.
miter_modules=" trib_regs trib_agc rxfe_stats rxfe_bridge "

# Levels proved whole, with the SRAM macros cut out at their pins
declare -A designs=([rxfe_trib]=designs/rxfe_trib.json [rxfe]=design.json)
levels=(${CLOCK_GATING_LEVELS-rxfe_trib rxfe})

macro_options="--blackboxed-module fakeram7_256x32 --blackboxed-module fakeram7_64x28 --blackboxed-module fakeram_256x64"
macro_files="fakeram7_256x32.sv fakeram7_64x28.sv fakeram_256x64.sv"

# BOTH VERSIONS
rm -rf "$out"
mkdir -p "$out/old" "$out/new"
for file in $(git ls-tree --name-only "$base" rtl/ rtl/macro/ | grep '\.sv$'); do
  git show "$base:$file" > "$out/old/$(basename "$file")"
done
cp "$rtl"/*.sv "$rtl"/macro/*.sv "$out/new/"
root=$(cd "$out" && pwd)

# NETLISTS
# Writes the flattened netlist of one version for the port and register check.
netlist() {
  local folder=$1 version=$2 top=$3 options=$4 files=$5
  (cd "$folder" && timeout 1800 yosys -q -l "$version.yosys.log" -p "read_slang --ignore-assertions $options --top $top \
      $(for file in $files; do echo -n "$root/$version/$file "; done); hierarchy -top $top; proc; flatten; write_json $version.json") >/dev/null
}

# EQUIVALENCE
# Both versions are flattened and their clocks and latches turned into logic on one
# global clock (clk2fflogic), so each gated flop loads only where its gate opened.
# Every signal that keeps its name must match, registers from a common start and the
# rest in every cycle. Prints PASS, FAIL or ERROR.
equivalence() {
  local folder=$1 top=$2 options=$3 files=$4
  local added
  added=$(awk '{printf "add -input %s %s gold\n", $1, $2}' "$folder/added_inputs.txt")
  cat > "$folder/equivalence.ys" <<EOF
read_slang --ignore-assertions $options --top $top $(for file in $files; do echo -n "$root/old/$file "; done)
hierarchy -top $top
proc
flatten
opt_clean
expose -evert $top/t:fakeram*
rename $top gold
design -stash gold
read_slang --ignore-assertions $options --top $top $(for file in $files; do echo -n "$root/new/$file "; done)
hierarchy -top $top
proc
flatten
opt_clean
expose -evert $top/t:fakeram*
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
$added
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
EOF
  if ! (cd "$folder" && timeout 3600 yosys -q -l equivalence.log equivalence.ys) >/dev/null 2>&1; then
    echo ERROR
  elif grep -q "Equivalence successfully proven" "$folder/equivalence.log" \
      && ! grep -q "Unproven" "$folder/equivalence.log"; then
    echo PASS
  else
    echo FAIL
  fi
}

# OUTPUT MITER
# Prints the status that SymbiYosys gives: PASS, FAIL, UNKNOWN or ERROR.
miter() {
  local module=$1 folder=$2
  sed "s/^module $module\b/module ${module}_old/" "$out/old/$module.sv" > "$folder/${module}_old.sv"
  cp "$out/new/$module.sv" "$folder/$module.sv"
  for file in ${helpers[$module]}; do
    cp "$out/new/$file" "$folder/"
  done
  {
    printf '[options]\nmode prove\ndepth 4\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n'
    echo "read_slang --top ${module}_miter ${helpers[$module]} ${module}_old.sv $module.sv ${module}_miter.sv"
    echo "prep -top ${module}_miter"
    # the modules' own assertions check their callers, and the miter takes any input
    echo "chformal -remove a:src=${module}_old.sv:* a:src=$module.sv:*"
    # An index past an array's end reads undefined bits, which the solver would
    # choose apart in the two copies; both take 0 instead.
    echo "setundef -zero"
    printf '\n[files]\n'
    for file in ${helpers[$module]} "${module}_old.sv" "$module.sv" "${module}_miter.sv"; do
      echo "$file"
    done
  } > "$folder/$module.sby"
  (cd "$folder" && timeout 1800 sby -f "$module.sby" > sby.log 2>&1) || true
  if [ -f "$folder/$module/status" ]; then
    awk '{print $1; exit}' "$folder/$module/status"
  else
    echo ERROR
  fi
}

# PORTS AND REGISTERS
# Same ports but added inputs, same register names and widths; writes the miter.
compare() {
  local name=$1 folder=$2 options=$3 files=$4
  netlist "$folder" old "$name" "$options" "$files" \
    && netlist "$folder" new "$name" "$options" "$files" \
    && python3 tests/proofs/clock_gating_miter.py "$name" "$folder/old.json" "$folder/new.json" "$folder" > "$folder/compare.log" 2>&1 \
    || { cat "$folder/compare.log" 2>/dev/null; return 1; }
}

failed=0

# MODULES
for module in "${modules[@]}"; do
  folder="$out/$module"
  mkdir -p "$folder"
  for file in ${helpers[$module]}; do
    cmp -s "$out/old/$file" "$out/new/$file" || { echo "$file differs from $base"; failed=1; }
  done
  files="${helpers[$module]} $module.sv"
  if compare "$module" "$folder" "" "$files"; then
    status=$(equivalence "$folder" "$module" "" "$files")
    result="equivalence $status"
    if [ "$status" = PASS ] && [[ "$miter_modules" == *" $module "* ]]; then
      status=$(miter "$module" "$folder")
      result="$result, output miter $status"
    fi
  else
    status=ERROR
    result="ports or registers differ"
  fi
  if [ "$status" = PASS ]; then
    echo "PASS $module ($result)"
  else
    echo "FAIL $module ($result)"
    failed=1
  fi
done

# LEVELS
for level in "${levels[@]}"; do
  folder="$out/$level"
  mkdir -p "$folder"
  files="$(python3 -c "import json, sys; print(' '.join(f.split('/')[-1] for f in json.load(open(sys.argv[1]))['files']))" "${designs[$level]}") $macro_files"
  if compare "$level" "$folder" "$macro_options" "$files"; then
    status=$(equivalence "$folder" "$level" "$macro_options" "$files")
  else
    status=ERROR
  fi
  if [ "$status" = PASS ]; then
    echo "PASS $level (equivalence PASS)"
  else
    echo "FAIL $level (equivalence $status)"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "clock_gating: FAIL, see $out/*/equivalence.log and $out/*/sby.log"
  exit 1
fi
echo "clock_gating: PASS"
