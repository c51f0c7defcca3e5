#!/usr/bin/env bash
# Proof that mutant 97 changes no output
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "${PROOF_BUILD:-build/scripts/proof}")
run_limit=${PROOF_SECONDS:-1800}

fail() {
  echo "prove_status_ready: $1"
  echo "PROOF FAIL"
  exit 1
}

# Check the tools and sources
for tool in yosys yosys-abc yosys-smtbmc yices-smt2 sby python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"
for file in "${design[@]}" sim/macros/*.sv tests/formal/status_ready_proof.sv tests/formal/clock_gate_cell.v scripts/ungate_clocks.py; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$build"
mkdir -p "$build"

# Build the single-clock model of the block, with or without a define
# Sign-off's mutants are drawn from the RTL as Yosys reads it, so the model
# is read the same way, from a start of zeros, with scan_en held low.
build_model() {
  local name=$1
  local define=$2
  cat > "$build/$name.ys" << EOF
read_verilog -sv -lib $root/tests/formal/clock_gate_cell.v
read_verilog -sv $(printf "$root/%s " sim/macros/*.sv)
read_slang --top status_ready_proof --single-unit --ignore-timing --unroll-limit 100000 $define -I$root/rtl $(printf "$root/%s " "${design[@]}") $root/tests/formal/status_ready_proof.sv
hierarchy -top status_ready_proof
proc
flatten
setattr -unset keep
setundef -undriven -anyseq
opt_clean -purge
write_rtlil $build/$name.gated.il
EOF
  yosys -q -l "$build/$name.yosys.log" "$build/$name.ys" > /dev/null 2>&1 ||
    fail "Yosys cannot read the design (log in $build/$name.yosys.log)"
  python3 scripts/ungate_clocks.py "$build/$name.gated.il" "$build/$name.il" ||
    fail "could not move the gated flops to the clock"
}

# Write a SymbiYosys task for a model
write_task() {
  local name=$1
  local mode=$2
  local engine=$3
  cat > "$build/$name.sby" << EOF
[options]
mode $mode
depth 760

[engines]
$engine

[script]
read_rtlil $name.il
hierarchy -top status_ready_proof
setundef -init -zero
opt_clean

[files]
$name.il
EOF
}

# Prove the comparison and its invariants for every input sequence
echo "prove_status_ready: building the model of mutant 97"
build_model mutant ""
write_task mutant prove "abc pdr"
echo "prove_status_ready: proving with abc pdr"
(cd "$build" && timeout "$run_limit" sby -f mutant.sby > mutant.log 2>&1)
grep -E "Proved output|summary: engine|DONE" "$build/mutant.log" | sed 's/^SBY [0-9:]* /prove_status_ready: /'
grep -q "DONE (PASS" "$build/mutant.log" || fail "mutant 97 is not shown equivalent (log in $build/mutant.log)"

# Compare with a mutant that the outputs show, which must fail
# With one-word records offered back to back, the first status word is due
# about 710 cycles after reset, so a bounded run finds the difference.
echo "prove_status_ready: checking a status_ready stuck at 0, which must fail"
build_model silent "-D SILENT_STATUS"
write_task silent bmc "smtbmc yices"
(cd "$build" && timeout "$run_limit" sby -f silent.sby > silent.log 2>&1)
grep -E "Assert failed|BMC failed|DONE" "$build/silent.log" | sed 's/^SBY [0-9:]* /prove_status_ready: /'
grep -q "DONE (FAIL" "$build/silent.log" || fail "the comparison missed a status_ready stuck at 0 (log in $build/silent.log)"

echo "PROOF PASS"
