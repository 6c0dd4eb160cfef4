#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_timing.sh : hand-off SDC and views against the project's timing
# ----------------------------------------------------------------------------
# Usage: handoff_timing.sh sdc|views WORK FIGURE
#
# sdc: in each mode and corner, one session times the final netlist under the
# project's SDC and writes the hand-off SDC to HANDOFF_SDC_FOLDER, a second
# times it under that SDC, and the two must agree port by port.
# views: the block's Liberty view of each corner, with its min companion
# (HANDOFF_VIEW_MIN) when given, alone in a wrapper, is timed under the
# func_aged hand-off SDC against the sdc run's flat session.
# Inputs come in HANDOFF_* variables; CORNER in a path names the corner.
# The shift modes read copies of the kit's sequential libraries, written to
# WORK/clock_gates by clock_gate_view.py, in which the clock gates pass the
# clock with test_mode held at 1.
set -u

kind=$1
work=$2
figure=$3
design=${HANDOFF_DESIGN:-}
modes=${HANDOFF_MODES:-func_aged func_fresh shift_aged shift_fresh}
corners=${HANDOFF_CORNERS:-slow fast typical}
jobs=${HANDOFF_JOBS:-1}
timeout=${HANDOFF_TIMEOUT:-3600}
script=$(dirname "$0")/handoff_timing.tcl
HANDOFF_BLOCK_LIBS=${HANDOFF_BLOCK_LIBS:-}
HANDOFF_VIEW=${HANDOFF_VIEW:-}
HANDOFF_VIEW_MIN=${HANDOFF_VIEW_MIN:-}
HANDOFF_BLOCK_MIN_LIBS=${HANDOFF_BLOCK_MIN_LIBS:-}
HANDOFF_SPEF=${HANDOFF_SPEF:-}
compare="python3 $(dirname "$0")/handoff_compare.py"

mkdir -p "$work" "$(dirname "$figure")"
rm -f "$figure"

fail() {
  echo "handoff_$kind $design: FAIL $*" | tee "$figure"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
[ -n "$design" ] || fail "HANDOFF_DESIGN not set"
command -v sta > /dev/null || fail "no sta on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
[ -s "${HANDOFF_NETLIST:-}" ] || fail "no final netlist '${HANDOFF_NETLIST:-}'"
[ -s "${HANDOFF_SDC:-}" ] || fail "no project SDC '${HANDOFF_SDC:-}'"
[ -n "${HANDOFF_SDC_FOLDER:-}" ] || fail "HANDOFF_SDC_FOLDER not set"
for corner in $corners; do
  spef=${HANDOFF_SPEF//CORNER/$corner}
  [ -s "$spef" ] || fail "no parasitics $spef"
  for library in ${HANDOFF_BLOCK_LIBS//CORNER/$corner} ${HANDOFF_BLOCK_MIN_LIBS//CORNER/$corner}; do
    [ -s "$library" ] || fail "no block view $library"
  done
done
case $kind in
  sdc) ;;
  views)
    [ -n "$HANDOFF_VIEW" ] || fail "HANDOFF_VIEW not set"
    for corner in $corners; do
      for view in ${HANDOFF_VIEW//CORNER/$corner} ${HANDOFF_VIEW_MIN//CORNER/$corner}; do
        [ -s "$view" ] || fail "no view $view"
      done
    done ;;
  *) fail "unknown kind '$kind'" ;;
esac

# ============================================================================
# Clock gate views for the shift modes
# ============================================================================
HANDOFF_CLOCK_GATES=$work/clock_gates
[ "$kind" = sdc ] && rm -rf "$HANDOFF_CLOCK_GATES"
if [ "$kind" = sdc ] && [[ " $modes " == *" shift_"* ]]; then
  message=$(bash "$(dirname "$0")/clock_gate_views.sh" "$HANDOFF_CLOCK_GATES" $corners) || fail "$message"
fi

# ============================================================================
# Sessions
# ============================================================================
# Each job runs its sessions in turn and prints one line a session.
session() {
  local role=$1 mode=$2 corner=$3
  local stem=$work/$design.$role.$mode.$corner
  local netlist=$HANDOFF_NETLIST top=$design spef=${HANDOFF_SPEF//CORNER/$corner}
  local libraries=${HANDOFF_BLOCK_LIBS//CORNER/$corner} sdc=$HANDOFF_SDC project=1 write=
  local min_libraries=${HANDOFF_BLOCK_MIN_LIBS//CORNER/$corner}
  case $role in
    project) write=$HANDOFF_SDC_FOLDER/${design}_${mode}_$corner.sdc ;;
    handoff) sdc=$HANDOFF_SDC_FOLDER/${design}_${mode}_$corner.sdc project=0 ;;
    view)    netlist=$work/${design}_view.v top=${design}_view spef= project=0
             libraries=${HANDOFF_VIEW//CORNER/$corner} min_libraries=${HANDOFF_VIEW_MIN//CORNER/$corner}
             sdc=$HANDOFF_SDC_FOLDER/${design}_${mode}_$corner.sdc ;;
  esac
  rm -f "$stem.txt"
  HANDOFF_DESIGN=$design HANDOFF_TOP=$top HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
    HANDOFF_NETLIST=$netlist HANDOFF_SPEF=$spef HANDOFF_BLOCK_LIBS=$libraries HANDOFF_MIN_LIBS=$min_libraries \
    HANDOFF_SDC=$sdc HANDOFF_PROJECT=$project HANDOFF_WRITE=$write HANDOFF_RESULT=$stem.txt \
    /usr/bin/time -f "handoff_timing: %e s, %M kB" timeout "$timeout" \
    sta -no_init -no_splash -threads 1 -exit "$script" > "$stem.log" 2>&1
  echo "$role $mode $corner: exit $?, $(tail -n 1 "$stem.log")"
}
export -f session
export work design timeout script HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_SDC_FOLDER HANDOFF_CLOCK_GATES
export HANDOFF_BLOCK_LIBS HANDOFF_VIEW HANDOFF_VIEW_MIN HANDOFF_BLOCK_MIN_LIBS

pairs=()
if [ "$kind" = sdc ]; then
  mkdir -p "$HANDOFF_SDC_FOLDER"
  for mode in $modes; do
    for corner in $corners; do
      pairs+=("$mode $corner")
    done
  done
  printf '%s\n' "${pairs[@]}" | xargs -P "$jobs" -L 1 bash -c 'session project $0 $1 && session handoff $0 $1'
else
  mode=func_aged
  python3 "$(dirname "$0")/handoff_wrapper.py" "$HANDOFF_NETLIST" "$design" > "$work/${design}_view.v" \
    || fail "no wrapper for $design"
  for corner in $corners; do
    [ -s "$work/$design.handoff.$mode.$corner.txt" ] || fail "no hand-off session $mode $corner; run the sdc check first"
    pairs+=("$mode $corner")
  done
  printf '%s\n' "${pairs[@]}" | xargs -P "$jobs" -L 1 bash -c 'session view $0 $1'
fi

# ============================================================================
# Result
# ============================================================================
lines=()
verdict=PASS
for pair in "${pairs[@]}"; do
  set -- $pair
  if [ "$kind" = sdc ]; then
    # OpenSTA keeps times in single precision, about 0.001 ps a step at the
    # 10 ns shift period, and a long path adds a few of those steps.
    line=$($compare --relative 2e-6 "$work/$design.project.$1.$2.txt" "$work/$design.handoff.$1.$2.txt") \
      || verdict=FAIL
    # A session that times every register behind a clock gate says how many
    counts=()
    for role in project handoff; do
      count=$(sed -n 's/^handoff_timing: \([0-9]*\) registers behind [0-9]* clock gates, all timed$/\1/p' \
        "$work/$design.$role.$1.$2.log" 2>/dev/null)
      [ -n "$count" ] || { count=none; verdict=FAIL; }
      counts+=("$count")
    done
    line+="; registers behind clock gates, all timed: ${counts[0]} and ${counts[1]}"
  else
    # Clock ports are left out, as their slack is the block's own worst. So
    # are the test ports: the views are written with them free, the sessions
    # hold them by case analysis.
    skips=()
    read -r -a globs <<< "${HANDOFF_VIEW_SKIP:-clk pclk scan_* test_mode}"
    for glob in "${globs[@]}"; do
      skips+=(--skip "$glob")
    done
    # A view's checks put the late cell derate on the block's wires too,
    # which flat timing derates by 1.05 only, so the view may be lower by a
    # few ps (4.6 ps at an input of the partition at SS in run s1); it may
    # never be higher past the tolerance.
    line=$($compare --ports-only --tolerance "${HANDOFF_VIEW_TOLERANCE:-2}" \
      --pessimism "${HANDOFF_VIEW_PESSIMISM:-5}" "${skips[@]}" \
      "$work/$design.handoff.$1.$2.txt" "$work/$design.view.$1.$2.txt") || verdict=FAIL
  fi
  lines+=("$line")
done

{
  echo "handoff_$kind $design: $verdict ${#pairs[@]} sessions"
  printf '%s\n' "${lines[@]}"
} > "$figure"
cat "$figure"
[ $verdict = PASS ]
