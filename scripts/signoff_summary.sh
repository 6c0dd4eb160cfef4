#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_summary.sh : one verdict from both levels and the own checks
# ----------------------------------------------------------------------------
# usage: signoff_summary.sh SIGNOFF_FOLDER CHECKS_FOLDER
set -uo pipefail
signoff_folder=$1
checks_folder=$2

levels="pce_part pce_top"
checks="check_resets xcheck scan_shift_part scan_shift_top slvt_part slvt_top clock_layers_part
        clock_layers_top utilization_part utilization_top clock_tree_part clock_tree_top
        flat_timing_part flat_timing"

open=0
echo "Sign-off of $(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')$(git diff --quiet 2>/dev/null || echo ' with local changes')"

# ============================================================================
# Levels
# ============================================================================
for level in $levels; do
  log=$signoff_folder/$level.log
  verdict=$(grep -h "^SIGNOFF " "$log" 2>/dev/null | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="SIGNOFF FAIL: no verdict in $log"
  fi
  case $verdict in
    "SIGNOFF PASS"*) ;;
    *) open=$((open + 1)) ;;
  esac
  printf '%-18s %s\n' "$level" "$verdict"
done

# ============================================================================
# Own checks
# ============================================================================
for check in $checks; do
  file=$checks_folder/$check.txt
  line=$(head -n 1 "$file" 2>/dev/null)
  if [ -z "$line" ]; then
    line="FAIL no result in $file"
  fi
  case $line in
    *": PASS"*) ;;
    *) open=$((open + 1)) ;;
  esac
  printf '%-18s %s\n' "$check" "$line"
done

if [ $open -eq 0 ]; then
  echo "make signoff: PASS at every level, every own check passed"
  exit 0
fi
echo "make signoff: NOT SIGNED OFF, $open of $(( $(echo $levels | wc -w) + $(echo $checks | wc -w) )) items open"
exit 1
