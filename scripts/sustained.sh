#!/bin/bash
# Onawa-PIC sustained back-pressure run

set -u
cd "$(dirname "$0")/.."

# Read the options
# A bad expectation must fail, as with a pixel of a copied case changed by hand:
#   cp -r build/sustained/cases/sustained build/sustained/bad && (edit one line of bad/pix0.hex)
#   scripts/sustained.sh rtl --case build/sustained/bad
usage="usage: scripts/sustained.sh [rtl | NETLIST.v] [--case DIR] [--beats N] [--seed N] [--jobs N] [--time-limit S]"
design=rtl
case_dir=
beats=150000
seed=11
jobs=2
min_cycles=200000
time_limit=
while [ $# -gt 0 ]; do
  case "$1" in
    --case) case_dir=$2; shift 2 ;;
    --beats) beats=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -*) echo "sustained: FAIL unknown option $1, $usage"; exit 1 ;;
    *) design=$1; shift ;;
  esac
done

work=build/sustained
mkdir -p "$work"

fail() {
  echo "sustained: FAIL $*"
  exit 1
}

elapsed() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
if [ "$design" = rtl ]; then
  name=rtl
  time_limit=${time_limit:-600}
else
  [ -f "$design" ] || fail "$design does not exist"
  command -v yosys > /dev/null || fail "yosys is not installed"
  name=$(basename "$design" .v)
  time_limit=${time_limit:-3600}
fi

# Generate the case unless one is given
if [ -z "$case_dir" ]; then
  case_dir=$work/cases/sustained
  stamp=$work/cases/inputs.sum
  mkdir -p "$work/cases"
  { echo "beats=$beats"; sha256sum model/onawa_model.py model/gen_cases.py; } > "$stamp.new"
  if cmp -s "$stamp.new" "$stamp" && [ -f "$case_dir/totals.hex" ]; then
    rm "$stamp.new"
    echo "sustained: case $case_dir is current"
  else
    rm -f "$stamp"
    python3 model/gen_cases.py --sustained --beats "$beats" --out "$work/cases" || fail "the generator stopped"
    mv "$stamp.new" "$stamp" || fail "cannot write $stamp"
  fi
fi
for file in meta.hex beats.hex pix0.hex pix1.hex term0.hex term1.hex totals.hex; do
  [ -s "$case_dir/$file" ] || fail "$case_dir/$file does not exist"
done

# Take the bench defines from the project's bench configuration
defines=$(python3 -c 'import json; print(" ".join("-D" + d for d in json.load(open("design.json"))["bench"].get("defines", [])))') \
  || fail "design.json cannot be read"

# Collect the design sources
build=$work/$name
mkdir -p "$build"
if [ "$design" = rtl ]; then
  sources=(rtl/*.v tb/fakeram_256x128.v tb/icg_model.v)
else
  python3 scripts/cell_models.py "$design" build/own_checks/cells "$build/models.f" || fail "no cell models"
  sources=("$design" $(cat "$build/models.f") tb/fakeram_256x128.v)
fi

# Build the bench
# Compile at -O1 to keep the build of an 80,000-cell netlist to a few minutes.
echo "sustained: $name: building with verilator, log in $build/build.log"
start=$EPOCHREALTIME
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $defines --x-assign unique --x-initial unique \
  --top-module onawa_pic_tb -j "$jobs" --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1" \
  --Mdir "$build/obj" -o onawa_pic_tb tb/onawa_pic_tb.sv "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "verilator stopped"; }
build_seconds=$(elapsed "$start")
echo "sustained: $name: built in $build_seconds s"

# Run from a random start state
log=$build/run.log
echo "sustained: $name: running, log in $log"
start=$EPOCHREALTIME
timeout $time_limit "$build/obj/onawa_pic_tb" +test=sustained +case_dir="$case_dir" +seed="$seed" +ready_pct=25 \
  +gap_pct=5 +min_cycles=$min_cycles +period_ns=1.0 +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 \
  | tee "$log" | grep --line-buffered "sustained\|ERROR\|%Error\|^BENCH\|^FIGURE"
status=${PIPESTATUS[0]}
run_seconds=$(elapsed "$start")
if [ "$status" -eq 124 ]; then
  fail "$name ran past $time_limit s"
fi
if [ "$status" -ne 0 ] || [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ] || grep -q "^BENCH FAIL\|%Error" "$log"; then
  fail "$name, see $log"
fi

# Read the figures, each exactly once and numeric
figures=(cycles segments pixels notices packets corrupted_packets stat_crc_drops ready_share stall_cycles)
for figure in "${figures[@]}"; do
  values=$(sed -n "s/^FIGURE $figure \([0-9][0-9.]*\)$/\1/p" "$log")
  [ "$(echo "$values" | grep -c .)" -eq 1 ] || fail "$name printed no single figure $figure, see $log"
  declare "figure_$figure=$values"
done
[ "$figure_cycles" -ge $min_cycles ] || fail "$name ran $figure_cycles cycles, fewer than $min_cycles"
[ "$figure_stat_crc_drops" -eq "$figure_corrupted_packets" ] \
  || fail "$name counted $figure_stat_crc_drops CRC drops for $figure_corrupted_packets corrupted packets"

echo "sustained: $name: $figure_cycles cycles in $run_seconds s, $figure_segments segments, $figure_pixels pixels," \
  "$figure_notices notices, $figure_packets packets ($figure_corrupted_packets corrupted)"
echo "sustained: $name: PASS"
