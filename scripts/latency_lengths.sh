#!/usr/bin/env bash
# Latency at transform lengths 128 and 512
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LATENCY_BUILD:-$root/build/scripts/latency}
vectors=${LATENCY_VECTORS:-$root/tests/cases/vectors}
lengths=${LATENCY_LENGTHS:-128 512}
cd "$root"

fail() {
  echo "latency_lengths: $1"
  echo "LATENCY FAIL"
  exit 1
}

# Check the tools and sources
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"
sources=("${design[@]}" sim/macros/*.sv tests/latency/latency_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Model the clock-gate cell that the wrapper names
model=$build/clock_gate_cell.v
bash scripts/clock_gate_model.sh "$model" || fail "could not model the clock-gate cell"

declare -A bound=([128]=424 [256]=848 [512]=1696)
failures=0
for length in $lengths; do
  [ -n "${bound[$length]:-}" ] || fail "no latency bound for length $length"
  work=$build/length_$length
  mkdir -p "$work"

  # Build the block at this length
  echo "latency_lengths: length $length: building with Verilator"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --x-assign unique --x-initial unique \
      -GLENGTH="$length" --top-module latency_tb --Mdir "$work/obj" -o simulation \
      "${sources[@]}" "$model" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "latency_lengths: length $length: build failed, log in $work/build.log"
    failures=$((failures + 1))
    continue
  fi

  # Play the case and check every beat and latency
  echo "latency_lengths: length $length: simulating ${vectors#"$root"/}/length$length"
  timeout 600 "$work/obj/simulation" +vectors="$vectors/length$length" +bound="${bound[$length]}" \
    +verilator+seed+1 +verilator+rand+reset+2 > "$work/simulation.log" 2>&1
  grep "^latency \|^LATENCY\|FAIL\|stall-free latency" "$work/simulation.log"
  if ! grep -q "^LATENCY PASS length $length" "$work/simulation.log" || grep -q "FAIL" "$work/simulation.log"; then
    echo "latency_lengths: length $length: failed, log in $work/simulation.log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "LATENCY FAIL: $failures of $(echo $lengths | wc -w) lengths"
  exit 1
fi
echo "LATENCY PASS"
