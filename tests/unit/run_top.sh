#!/bin/bash
# Lint the top level and run its unit testbenches with Verilator
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top_rtl
mkdir -p "$build"
cd "$root"

# Folders searched for the partition and wrappers; add more with TOP_EXTRA_DIRS
search="-y rtl -y rtl/models"
for dir in ${TOP_EXTRA_DIRS:-}; do
  search="$search -y $dir"
done

common="rtl/wdb_pkg.sv rtl/wdb_sync2.sv rtl/wdb_reset_sync.sv rtl/wdb_clock_gate.sv tests/unit/icg_model.sv"
waivers=tests/unit/top_lint.vlt
passed=0
failed=0

# Lint each top module with every warning enabled
for top in wdb_ingress_port wdb_crossbar wdb_apb_regs wdb_core_cfg opuwo_wdb; do
  echo "linting $top"
  log=$build/lint_$top.log
  if verilator --lint-only -Wall --assert $waivers $search --top-module "$top" \
      $common "rtl/$top.sv" > "$log" 2>&1; then
    echo "PASS lint $top"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$log" | grep -v "^   " | head -20
    echo "FAIL lint $top (see $log)"
    failed=$((failed + 1))
  fi
done

# Build and run each testbench
declare -A sources
sources[top_crossbar_tb]="rtl/wdb_ingress_port.sv rtl/wdb_crossbar.sv"
sources[top_apb_tb]="rtl/wdb_apb_regs.sv rtl/wdb_core_cfg.sv"

for test in top_crossbar_tb top_apb_tb; do
  echo "building $test"
  log=$build/$test.log
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module "$test" \
      -Mdir "$build/$test" -o "$test" $common ${sources[$test]} "tests/unit/$test.sv" > "$log" 2>&1; then
    sed 's/^/  /' "$log" | grep "%Error" | head -10
    echo "FAIL $test (build, see $log)"
    failed=$((failed + 1))
    continue
  fi
  echo "running $test"
  out=$build/$test.out
  if "$build/$test/$test" +verilator+seed+${TOP_SEED:-1} > "$out" 2>&1 && grep -q ": PASS$" "$out"; then
    grep -v ": PASS$" "$out" | sed 's/^/  /'
    echo "PASS $test"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$out" | tail -30
    echo "FAIL $test"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
