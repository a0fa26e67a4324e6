#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
signoff_result=${1:-}
release=${RELEASE:-1.0}
log_dir=${OWN_DIR:-build/signoff/own}
summary=$log_dir/summary.txt

rm -rf "$log_dir"
mkdir -p "$log_dir"

# CHECKS
# Each row: the check's key in signoff/pending, its make target and options, and the pattern of its result line.
checks=(
  "scan_shift|scan-sim SCAN_STAGE=final|^SCAN SHIFT"
  "reset_xcheck|xcheck|^XCHECK"
  "vt_share|vt-share|^SLVT share"
  "floorplan_placed|floorplan-check|^[0-9]+ passed, [0-9]+ failed$"
  "floorplan_routed|sites-check|^[0-9]+ passed, [0-9]+ failed$"
  "clock_tree|clock-check|^clock tree: "
  "lef_view|lef-check|^LEF (PASS|FAIL)"
  "liberty_slow|liberty-check-slow|^LIBERTY slow (PASS|FAIL)"
  "liberty_typical|liberty-check-typical|^LIBERTY typical (PASS|FAIL)"
  "liberty_fast|liberty-check-fast|^LIBERTY fast (PASS|FAIL)"
)

# A check passes only when its target succeeds and its log holds its result line.
failed=0
for check in "${checks[@]}"; do
  IFS='|' read -r key target pattern <<< "$check"
  log=$log_dir/$key.log
  echo "$key: make $target RELEASE=$release"
  status=0
  make --no-print-directory RELEASE="$release" $target > "$log" 2>&1 || status=$?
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
echo
echo "SIGN-OFF SUMMARY, RELEASE $release"
if [ -n "$signoff_result" ]; then
  if [ -s "$signoff_result" ]; then
    read -r result verdict < "$signoff_result"
  else
    result=FAIL
    verdict="no sign-off verdict in $signoff_result"
  fi
  [ "$result" = PASS ] || failed=$((failed + 1))
  printf '%-18s %-4s  %s\n' signoff "$result" "$verdict"
fi
cat "$summary"
if [ "$failed" -gt 0 ]; then
  echo "$failed failed"
  exit 1
fi
echo "all passed"
