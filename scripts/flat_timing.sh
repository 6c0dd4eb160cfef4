#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh : flat timing sessions in every mode and corner
# ----------------------------------------------------------------------------
# Usage: flat_timing.sh WORK FIGURE
#
# The design's inputs come in the FLAT_* variables of scripts/flat_timing.tcl.
# FLAT_MODES and FLAT_CORNERS choose the sessions, FLAT_JOBS how many run at
# once (one thread each) and FLAT_TIMEOUT the seconds a session may take.
# The shift modes read copies of the kit's sequential libraries, written to
# WORK/clock_gates by flow/scripts/clock_gate_views.sh, in which the clock
# gates pass the clock with test_mode held at 1.
set -u

work=$1
figure=$2
modes=${FLAT_MODES:-func_aged func_fresh shift_aged shift_fresh}
corners=${FLAT_CORNERS:-slow typical fast}
jobs=${FLAT_JOBS:-2}
timeout=${FLAT_TIMEOUT:-3600}
design=${FLAT_DESIGN:-}

mkdir -p "$work" "$(dirname "$figure")"
rm -f "$figure"

fail() {
  echo "flat_timing $design: FAIL $*" | tee "$figure"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
[ -n "$design" ] || fail "FLAT_DESIGN not set"
command -v sta > /dev/null || fail "no sta on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
for netlist in ${FLAT_NETLISTS:-}; do
  [ -s "$netlist" ] || fail "no routed netlist $netlist"
done
[ -n "${FLAT_NETLISTS:-}" ] || fail "FLAT_NETLISTS not set"
for spef in ${FLAT_SPEF:-} ${FLAT_BLOCKS:+${FLAT_BLOCK_SPEF:-}}; do
  [ -s "$spef" ] || fail "no parasitics $spef"
done
[ -n "${FLAT_SPEF:-}" ] || fail "FLAT_SPEF not set"
[ -z "${FLAT_BLOCKS:-}" ] || [ -n "${FLAT_BLOCK_SPEF:-}" ] || fail "FLAT_BLOCKS without FLAT_BLOCK_SPEF"
[ -s "${FLAT_SDC:-}" ] || fail "no constraints '${FLAT_SDC:-}'"

# ============================================================================
# Clock gate views for the shift modes
# ============================================================================
FLAT_CLOCK_GATES=$work/clock_gates
rm -rf "$FLAT_CLOCK_GATES"
if [[ " $modes " == *" shift_"* ]]; then
  message=$(bash "$(dirname "$0")/../flow/scripts/clock_gate_views.sh" "$FLAT_CLOCK_GATES" $corners) || fail "$message"
fi

# ============================================================================
# Sessions
# ============================================================================
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
    rm -f "$work/$mode.$corner.txt" "$work/$mode.$corner.log"
  done
done

export FLAT_DESIGN FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_CLOCK_GATES
export FLAT_BLOCKS=${FLAT_BLOCKS:-}
export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF:-}
[ -n "$FLAT_BLOCKS" ] || unset FLAT_BLOCKS FLAT_BLOCK_SPEF
script=$(dirname "$0")/flat_timing.tcl

printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c '
  mode=$0 corner=$1
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RESULT='"$work"'/$mode.$corner.txt \
    /usr/bin/time -f "flat_timing: %e s, %M kB" timeout '"$timeout"' \
    sta -no_init -no_splash -threads 1 -exit '"$script"' > '"$work"'/$mode.$corner.log 2>&1
  echo "$mode $corner: exit $?, $(tail -n 1 '"$work"'/$mode.$corner.log)"
'

# ============================================================================
# Result
# ============================================================================
worst_setup=""
worst_hold=""
table=()
gated=()
enables=()
clock_worst=""
clock_over=()
problems=()
for session in "${sessions[@]}"; do
  set -- $session
  result=$work/$1.$2.txt
  line=$( [ -f "$result" ] && cat "$result" )
  if [[ $line =~ ^$1\ $2\ setup\ (-?[0-9.]+)\ (-?[0-9.]+)\ hold\ (-?[0-9.]+)\ (-?[0-9.]+)\ gated\ ([0-9]+)\ ([0-9]+)\ enable\ ([0-9]+)\ clock\ ([0-9.]+)\ ([0-9.]+)\ ([0-9]+)\ ([0-9]+)\ ([^ ]+)$ ]]; then
    setup=${BASH_REMATCH[1]}
    hold=${BASH_REMATCH[3]}
    entry=$(printf '%s %s %+.1f/%+.1f' "$1" "$2" "$setup" "$hold")
    if awk "BEGIN {exit !(${BASH_REMATCH[2]} < 0 || ${BASH_REMATCH[4]} < 0)}"; then
      entry+=$(printf ' (TNS %.1f/%.1f)' "${BASH_REMATCH[2]}" "${BASH_REMATCH[4]}")
    fi
    table+=("$entry")
    gated+=("$1 $2 ${BASH_REMATCH[6]}")
    [[ $1 == shift_* ]] && enables+=("$1 $2 ${BASH_REMATCH[7]}")
    clock_limit=${BASH_REMATCH[8]}
    [ "${BASH_REMATCH[10]}" -gt 0 ] && clock_over+=("$1 $2 ${BASH_REMATCH[10]} of ${BASH_REMATCH[11]}")
    if [ -z "$clock_worst" ] || awk "BEGIN {exit !(${BASH_REMATCH[9]} > ${clock_worst%% *})}"; then
      clock_worst="${BASH_REMATCH[9]} ${BASH_REMATCH[12]} $1 $2"
    fi
    if [ -z "$worst_setup" ] || awk "BEGIN {exit !($setup < ${worst_setup%% *})}"; then
      worst_setup="$setup $1 $2"
    fi
    if [ -z "$worst_hold" ] || awk "BEGIN {exit !($hold < ${worst_hold%% *})}"; then
      worst_hold="$hold $1 $2"
    fi
  elif [[ $line =~ FAIL\ (.*)$ ]]; then
    problems+=("$1 $2 ${BASH_REMATCH[1]}")
  else
    problems+=("$1 $2 no result, see $work/$1.$2.log")
  fi
done

if [ ${#problems[@]} -gt 0 ]; then
  fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
fi

read -r setup setup_mode setup_corner <<< "$worst_setup"
read -r hold hold_mode hold_corner <<< "$worst_hold"
read -r clock_slew clock_pin clock_mode clock_corner <<< "$clock_worst"
verdict=PASS
awk "BEGIN {exit !($setup < 0 || $hold < 0)}" && verdict=FAIL
[ ${#clock_over[@]} -eq 0 ] || verdict=FAIL
line=$(printf '%s worst setup %+.1f ps (%s %s), hold %+.1f ps (%s %s); clock transition worst %.1f ps at %s (%s %s), limit %.1f ps, pins over: %s; setup/hold ps: %s; registers behind clock gates, all timed: %s; scan enable pins, all timed: %s' \
  $verdict "$setup" "$setup_mode" "$setup_corner" "$hold" "$hold_mode" "$hold_corner" \
  "$clock_slew" "$clock_pin" "$clock_mode" "$clock_corner" "$clock_limit" \
  "$(IFS=','; echo "${clock_over[*]:-none}" | sed 's/,/, /g')" \
  "$(IFS=','; echo "${table[*]}" | sed 's/,/, /g')" "$(IFS=','; echo "${gated[*]}" | sed 's/,/, /g')" \
  "$(IFS=','; echo "${enables[*]:-none}" | sed 's/,/, /g')")
echo "flat_timing $design: $line" | tee "$figure"
[ $verdict = PASS ]
