#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/bench/lanes2
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells" || { echo "BENCH FAIL: $cells is missing"; exit 1; }

# RTL COPY
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)4\b/\12/' "$work/rtl/hawthorn_nse.sv"
if ! grep -Eq 'parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*2\b' "$work/rtl/hawthorn_nse.sv"; then
  echo "BENCH FAIL: no 'parameter int LANES = 4' in rtl/hawthorn_nse.sv"
  exit 1
fi

# BUILD
design_files=$(python3 -c "import json; print(' '.join('$work/' + f for f in json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module hawthorn_nse_tb -Mdir "$work/obj" \
  "$cells" tb/fakeram_256x128.sv $design_files $bench_files > "$work/build.log" 2>&1 \
  || { echo "BENCH FAIL: the build failed, see $work/build.log"; exit 1; }

# RUNS
failed=0
runs=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log="$work/$name.log"
  timeout 300 "$work/obj/Vhawthorn_nse_tb" $plusargs +lanes=2 +period_ns=0.943 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $plusargs"
  else
    echo "FAIL $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /' || true
  runs=$((runs + 1))
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

if [ "$runs" -eq 0 ]; then
  echo "BENCH FAIL: no runs listed in design.json"
  exit 1
fi
echo "$((runs - failed)) of $runs runs passed at LANES = 2"
[ "$failed" -eq 0 ]
