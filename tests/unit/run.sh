#!/bin/bash
# Build and run the datapath unit testbenches with Verilator
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
mkdir -p "$build"
cd "$root"

models="rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv"
gate="rtl/wdb_clock_gate.sv tests/unit/icg_model.sv"
declare -A sources
sources[wdb_crc8_tb]="rtl/wdb_crc8.sv"
sources[wdb_enc11b7s_tb]="rtl/wdb_enc11b7s.sv"
sources[wdb_line_store_tb]="rtl/wdb_pkg.sv rtl/wdb_line_store.sv rtl/wdb_sram.sv $models"
sources[wdb_burst_pipe_tb]="rtl/wdb_pkg.sv rtl/wdb_burst_pipe.sv rtl/wdb_crc8.sv rtl/wdb_enc11b7s.sv $gate"
sources[wdb_feedthrough_tb]="rtl/wdb_pkg.sv rtl/wdb_feedthrough.sv $gate"
tests="wdb_crc8_tb wdb_enc11b7s_tb wdb_line_store_tb wdb_burst_pipe_tb wdb_feedthrough_tb"

passed=0
failed=0
for test in $tests; do
  echo "building $test"
  log=$build/$test.log
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module "$test" \
      -Mdir "$build/$test" -o "$test" ${sources[$test]} "tests/unit/$test.sv" > "$log" 2>&1; then
    echo "FAIL $test (build, see $log)"
    failed=$((failed + 1))
    continue
  fi
  echo "running $test"
  if "$build/$test/$test" > "$build/$test.out" 2>&1 && grep -q "^PASS $test" "$build/$test.out"; then
    sed 's/^/  /' "$build/$test.out" | grep -v "^  PASS"
    echo "PASS $test"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$build/$test.out" | tail -20
    echo "FAIL $test"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
