#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_gate_views.sh : shift-mode copies of the kit's sequential libraries
# ----------------------------------------------------------------------------
# usage: clock_gate_views.sh FOLDER CORNER...
set -u
folder=$1
shift

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$folder"
for corner in "$@"; do
  case $corner in
    slow) tag=SS ;;
    fast) tag=FF ;;
    typical) tag=TT ;;
    *) echo "unknown corner $corner"; exit 1 ;;
  esac
  for threshold in LVT SLVT; do
    for library in "$kit"/asap7sc7p5t_SEQ_${threshold}_${tag}_nldm_*.lib*; do
      [ -f "$library" ] || { echo "no SEQ $threshold $tag library in $kit"; exit 1; }
      name=$(basename "${library%.gz}")
      python3 "$(dirname "$0")/clock_gate_view.py" "$library" "$folder/$name" > "$folder/$name.log" 2>&1 ||
        { echo "no clock gate view: $(tail -n 1 "$folder/$name.log")"; exit 1; }
    done
  done
done
