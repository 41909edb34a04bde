#!/usr/bin/env bash
set -euo pipefail

corner=${1:?corner slow or fast}
mode=${2:?mode func or shift}
case $corner in
  slow) extraction=slow_1p08V_125C ;;
  fast) extraction=fast_1p32V_m40C ;;
  *) echo "corner must be slow or fast" >&2; exit 2 ;;
esac

# Both netlists and SPEFs come from the levels' sign-off folders unless a RAST_FLAT_*_NETLIST or
# RAST_FLAT_*_SPEF names another file.
root=$(cd "$(dirname "$0")/.." && pwd)
export RAST_FLAT_CORNER=$corner
export RAST_MODE=$mode
export RAST_SDC=${RAST_SDC:-$root/flow/sdc/rast_top.sdc}
export RAST_FLAT_OUT=${RAST_FLAT_OUT:-$root/build/flat_timing}
export RAST_FLAT_TILE_NETLIST=${RAST_FLAT_TILE_NETLIST:-${RAST_FLAT_TILE_RUN:?}/layout/final.v}
export RAST_FLAT_TOP_NETLIST=${RAST_FLAT_TOP_NETLIST:-${RAST_FLAT_TOP_RUN:?}/layout/final.v}
export RAST_FLAT_TILE_SPEF=${RAST_FLAT_TILE_SPEF:-${RAST_FLAT_TILE_RUN:?}/parasitics/$extraction.spef}
export RAST_FLAT_TOP_SPEF=${RAST_FLAT_TOP_SPEF:-${RAST_FLAT_TOP_RUN:?}/parasitics/$extraction.spef}

# SESSION
mkdir -p "$RAST_FLAT_OUT"
log=$RAST_FLAT_OUT/flat_${corner}_$mode.log
status=0
/usr/bin/time -f "elapsed %e s, peak memory %M kB" -o "$log.time" \
  sta -no_init -no_splash -threads 4 -exit "$root/scripts/flat_timing.tcl" >"$log" 2>&1 || status=$?
cat "$log.time" >>"$log"
grep -E "^(LINKED|SPEF|UNANNOTATED|FLAT TIMING|Error)" "$log" || true
cat "$log.time"
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
column -t -s $'\t' "$RAST_FLAT_OUT/flat_${corner}_$mode.tsv"
