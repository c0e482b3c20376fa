#!/bin/bash
# Build and run the channel control testbench with Verilator
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# CHAN_PACKAGE names another copy of the package, to run the same tests at another LINES
package=${CHAN_PACKAGE:-rtl/wdb_pkg.sv}
build=${CHAN_BUILD:-$root/build/chan}
mkdir -p "$build"
echo "package $package, build folder $build"

sources="tests/unit/top_lint.vlt $package rtl/wdb_clock_gate.sv tests/unit/icg_model.sv
  rtl/wdb_sram.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
  rtl/wdb_crc8.sv rtl/wdb_enc11b7s.sv rtl/wdb_feedthrough.sv rtl/wdb_line_store.sv rtl/wdb_burst_pipe.sv
  rtl/wdb_age_rank.sv rtl/wdb_line_dir.sv rtl/wdb_sent_queue.sv rtl/wdb_drain_sched.sv rtl/wdb_chan.sv"

# Lint the partition
# The package waiver names the package by its path, so a copy needs the rule set aside here.
lint_flags="-Wall"
if [ "$package" != "rtl/wdb_pkg.sv" ]; then
  lint_flags="-Wall -Wno-UNUSEDPARAM"
fi
echo "linting wdb_chan"
if ! verilator --lint-only $lint_flags --top-module wdb_chan $sources > "$build/lint.log" 2>&1; then
  sed 's/^/  /' "$build/lint.log" | head -40
  echo "FAIL lint"
  exit 1
fi

# Build the testbench
echo "building chan_tb"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module chan_tb \
    -Mdir "$build/chan_tb" -o chan_tb $sources tests/unit/chan_tb.sv > "$build/chan_tb.build.log" 2>&1; then
  tail -20 "$build/chan_tb.build.log"
  echo "FAIL chan_tb (build, see $build/chan_tb.build.log)"
  exit 1
fi

# Run every scenario with a few seeds
cycles=${CHAN_CYCLES:-20000}
failed=0
runs=${CHAN_RUNS:-"window:1 half:1 held:1 errors:1 order:1 rate:1 reset:1 random:1 random:2 random:3 random:4 random:5 random:6"}
for run in $runs; do
  test=${run%%:*}
  seed=${run##*:}
  out=$build/chan_tb.$test.$seed.out
  echo "running chan_tb $test seed $seed"
  if "$build/chan_tb/chan_tb" +test="$test" +seed="$seed" +cycles="$cycles" > "$out" 2>&1 && grep -q "^PASS chan_tb" "$out"; then
    grep -E "^  " "$out"
    echo "PASS $test seed $seed"
  else
    tail -25 "$out"
    echo "FAIL $test seed $seed"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL run_chan: $failed runs failed"
  exit 1
fi
echo "PASS run_chan"
