#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=${OWN_DIR:-build/signoff/own}
summary=$log_dir/summary.txt
layout_final=${LAYOUT_FINAL_DIR:-build/hawthorn_nse/final}

rm -rf "$log_dir"
mkdir -p "$log_dir"

# CHECKS
# Each row: the check's key in signoff/pending, its make target and options, and the pattern of its result line.
checks=(
  "scan_shift|scan-sim SCAN_NETLIST=$layout_final/hawthorn_nse.v|^SCAN SHIFT"
  "reset_xcheck|xcheck XCHECK_NETLIST=$layout_final/hawthorn_nse.v|^XCHECK"
  "vt_share|vt-share|^SLVT share"
  "floorplan_placed|floorplan-check|^[0-9]+ passed, [0-9]+ failed$"
  "floorplan_routed|sites-check|^[0-9]+ passed, [0-9]+ failed$"
  "clock_tree|clock-check|^clock tree: "
  "lef_view|lef-check|^LEF (PASS|FAIL)"
  "liberty_slow|liberty-check-slow|^LIBERTY slow (PASS|FAIL)"
  "liberty_typical|liberty-check-typical|^LIBERTY typical (PASS|FAIL)"
  "liberty_fast|liberty-check-fast|^LIBERTY fast (PASS|FAIL)"
  "views_timing|views-timing|^VIEWS (PASS|FAIL)"
  "sram_paths|sram-paths|^SRAM PATHS (PASS|FAIL)"
  "sram_pins|sram-pins|^SRAM PINS (PASS|FAIL)"
  "reset_handshake|reset-handshake|^RESET HANDSHAKE (PASS|FAIL)"
  "output_full|output-full|^OUTPUT FULL (PASS|FAIL)"
  "scan_tie|scan-tie|^SCAN TIE (PASS|FAIL)"
  "word_index|word-index-check|^WORD INDEX (PASS|FAIL)"
  "word_index_proof|word-index-proof|^WORD INDEX PROOF (PASS|FAIL)"
  "footprint|footprint-check|^FOOTPRINT (PASS|FAIL)"
  "ir_placed|ir-placed|^IR PLACED (PASS|FAIL)"
)

# A check passes only when its target succeeds and its log holds its result line.
failed=0
for check in "${checks[@]}"; do
  IFS='|' read -r key target pattern <<< "$check"
  log=$log_dir/$key.log
  echo "$key: make $target"
  status=0
  make --no-print-directory $target > "$log" 2>&1 || status=$?
  figure=$(grep -E "$pattern" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -n "$figure" ]; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
    [ -n "$figure" ] || figure="$(grep -v '^make' "$log" | tail -n 1) (see $log)"
  fi
  echo "  $result"
  printf '%-18s %-4s  %s\n' "$key" "$result" "$figure" >> "$summary"
done

# SUMMARY
# The arguments are the result files of the sign-off runs, one line each: PASS or FAIL, the name, the verdict.
echo
echo "SIGN-OFF SUMMARY"
for signoff_result in "$@"; do
  if [ -s "$signoff_result" ]; then
    read -r result name verdict < "$signoff_result"
  else
    result=FAIL
    name=$(basename "$signoff_result" .result)
    verdict="no sign-off verdict in $signoff_result"
  fi
  [ "$result" = PASS ] || failed=$((failed + 1))
  printf '%-18s %-4s  %s\n' "$name" "$result" "$verdict"
done
cat "$summary"
if [ "$failed" -gt 0 ]; then
  echo "$failed failed"
  exit 1
fi
echo "all passed"
