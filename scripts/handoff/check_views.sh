#!/usr/bin/env bash
set -uo pipefail

handoff=${1:?hand-off folder}
work=${2:?folder for logs}
shift 2
parts=${*:-gds netlist ports arcs antenna}
root=$(cd "$(dirname "$0")/../.." && pwd)
# arcs and antenna each stand for both levels' steps.
parts=$(echo " $parts " | sed 's/ arcs / arcs_tile arcs_top /g; s/ antenna / antenna_tile antenna_top /g')
here=$(cd "$(dirname "$0")" && pwd)
threads=${RAST_THREADS:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
top=$handoff/rast_top
tile=$handoff/rast_tile
mkdir -p "$work"
failed=0

# Each step runs even when an earlier one failed. A step passes only if its tool exits with 0 and
# prints its PASSED line.
step() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" >"$log" 2>&1
  local status=$?
  grep -E "PASSED|FAILED|^(PINS|PORTS|SPEF|SDC|LINKED|SUPPLIES|SINKS|ARC|ANTENNA) |^[A-Za-z0-9_]+: " "$log" | sed "s/^/  /"
  if [ "$status" -ne 0 ] || ! grep -q "$pattern" "$log"; then
    echo "FAILED $name (exit $status, $log)"
    failed=$((failed + 1))
  else
    echo "passed $name"
  fi
}

corner_libs() {
  local cells=$1 macros=$2
  echo "$platform/lib/sg13g2_stdcell_$cells.lib $srams/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macros.lib" \
    "$srams/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$macros.lib"
}

for part in $parts; do
  case $part in
    gds)
      # LAYOUT IN KLAYOUT
      step gds_top "GDS CHECK PASSED" "$PYTHON_EXE" "$here/check_gds.py" "$top/rast_top.gds" "$top/rast_top.lef" \
        rast_top --stack top --density --macro "rast_tile=$tile/rast_tile.lef" \
        --macro RM_IHPSG13_1P_512x64_c2_bm_bist --macro RM_IHPSG13_2P_512x16_c2_bm_bist
      step gds_tile "GDS CHECK PASSED" "$PYTHON_EXE" "$here/check_gds.py" "$tile/rast_tile.gds" \
        "$tile/rast_tile.lef" rast_tile --stack tile --density
      ;;

    netlist)
      # NETLISTS ON THE KIT'S LIBERTY AND THE VIEWS
      for corner in slow fast; do
        case $corner in
          slow) cells=slow_1p08V_125C macros=slow_1p08V_125C ;;
          fast) cells=fast_1p32V_m40C macros=fast_1p32V_m55C ;;
        esac
        for mode in func shift; do
          step "netlist_top_${mode}_$corner" "NETLIST CHECK PASSED" env RAST_CHECK_NETLIST="$top/rast_top.v" \
            RAST_CHECK_TOP=rast_top RAST_CHECK_LIBS="$(corner_libs $cells $macros) $tile/rast_tile_$corner.lib" \
            RAST_CHECK_SPEF="$top/rast_top_$corner.spef" RAST_CHECK_SDC="$top/rast_top_${mode}_$corner.sdc" \
            sta -no_init -no_splash -threads "$threads" -exit "$here/check_netlist.tcl"
        done
        step "netlist_tile_$corner" "NETLIST CHECK PASSED" env RAST_CHECK_NETLIST="$tile/rast_tile.v" \
          RAST_CHECK_TOP=rast_tile RAST_CHECK_LIBS="$platform/lib/sg13g2_stdcell_$cells.lib" \
          RAST_CHECK_SPEF="$tile/rast_tile_$corner.spef" \
          sta -no_init -no_splash -threads "$threads" -exit "$here/check_netlist.tcl"
      done
      lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
      step supplies_top "SUPPLY NETLIST CHECK PASSED" env RAST_CHECK_NETLIST="$top/rast_top.pg.v" RAST_CHECK_TOP=rast_top \
        RAST_CHECK_LEFS="$lefs $srams/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $srams/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $tile/rast_tile.lef" \
        openroad -no_init -exit "$here/check_supplies.tcl"
      step supplies_tile "SUPPLY NETLIST CHECK PASSED" env RAST_CHECK_NETLIST="$tile/rast_tile.pg.v" \
        RAST_CHECK_TOP=rast_tile RAST_CHECK_LEFS="$lefs" openroad -no_init -exit "$here/check_supplies.tcl"
      ;;

    ports)
      # TILE VIEWS
      for corner in slow typ fast; do
        step "views_tile_$corner" "BLOCK VIEW CHECK PASSED" env RAST_CHECK_LEF="$tile/rast_tile.lef" \
          RAST_CHECK_LIB="$tile/rast_tile_$corner.lib" RAST_CHECK_TOP=rast_tile \
          openroad -no_init -exit "$here/check_block_views.tcl"
      done

      # TOP VIEWS IN A WRAPPER, AGAINST THE PORT BUDGETS
      for mode in func shift; do
        for corner in slow fast; do
          budgets=$work/budgets_${mode}_$corner.tcl
          step "budgets_${mode}_$corner" "ports of $mode" python3 "$here/port_budgets.py" \
            --sdc "$top/rast_top_${mode}_$corner.sdc" --clocks "$top/rast_top_clocks.tsv" --mode "$mode" \
            --corner "$corner" --out "$budgets"
          step "ports_${mode}_$corner" "PORT CHECK PASSED" env RAST_CHECK_CORNER="$corner" RAST_MODE="$mode" \
            RAST_CHECK_LEF="$top/rast_top.lef" RAST_CHECK_LIB="$top/rast_top_${mode}_$corner.lib" \
            RAST_CHECK_WRAPPER="$here/rast_top_wrapper.v" RAST_CHECK_BUDGETS="$budgets" \
            RAST_CHECK_REPORT="$work/ports_${mode}_$corner.tsv" openroad -no_init -exit "$here/check_ports.tcl"
        done
      done
      ;;

    arcs_tile)
      # CLOCK-TREE ARCS, MEASURED AGAIN ON THE SIGNED-OFF LAYOUTS
      tile_run=${RAST_HANDOFF_TILE_RUN:-}
      for corner in slow typ fast; do
        step "arcs_tile_$corner" "CLOCK ARC CHECK PASSED" env RAST_CHECK_LEVEL=tile RAST_CHECK_RUN="$tile_run" \
          RAST_CHECK_CORNER="$corner" RAST_CHECK_LIB="$tile/rast_tile_$corner.lib" \
          RAST_CHECK_SDC="$root/flow/sdc/rast_tile.sdc" \
          openroad -no_init -exit -threads "$threads" "$here/check_clock_arcs.tcl"
      done
      ;;

    arcs_top)
      top_run=${RAST_HANDOFF_TOP_RUN:-}
      for mode in func shift; do
        for corner in slow fast; do
          step "arcs_top_${mode}_$corner" "CLOCK ARC CHECK PASSED" env RAST_CHECK_LEVEL=top RAST_CHECK_RUN="$top_run" \
            RAST_CHECK_CORNER="$corner" RAST_CHECK_LIB="$top/rast_top_${mode}_$corner.lib" \
            RAST_CHECK_SDC="$top/rast_top_${mode}_$corner.sdc" RAST_CHECK_TILE_LIB="$tile/rast_tile_$corner.lib" \
            RAST_CHECK_WORK="$work" RAST_MODE="$mode" \
            openroad -no_init -exit -threads "$threads" "$here/check_clock_arcs.tcl"
        done
      done
      ;;

    antenna_tile)
      # ANTENNA VALUES AND PARTIAL AREAS OF BOTH ABSTRACTS AGAINST THE SIGNED-OFF LAYOUTS
      tile_db=${RAST_HANDOFF_TILE_RUN:-}/layout/final.odb
      step antenna_tile "ANTENNA VALUES PASSED" env RAST_ANTENNA_CHECK=1 \
        RAST_ANTENNA_DB="$tile_db" RAST_ANTENNA_LEF="$tile/rast_tile.lef" \
        openroad -python -no_init -exit "$root/scripts/antenna_lef.py"
      step antenna_partial_tile "ANTENNA PARTIAL AREAS PASSED" env RAST_ANTENNA_CHECK=1 \
        RAST_ANTENNA_DB="$tile_db" RAST_ANTENNA_LEF="$tile/rast_tile.lef" \
        openroad -python -no_init -exit "$here/antenna_partial.py"
      ;;

    antenna_top)
      top_db=${RAST_HANDOFF_TOP_RUN:-}/layout/final.odb
      step antenna_top "ANTENNA VALUES PASSED" env RAST_ANTENNA_CHECK=1 \
        RAST_ANTENNA_DB="$top_db" RAST_ANTENNA_LEF="$top/rast_top.lef" \
        openroad -python -no_init -exit "$root/scripts/antenna_lef.py"
      step antenna_partial_top "ANTENNA PARTIAL AREAS PASSED" env RAST_ANTENNA_CHECK=1 \
        RAST_ANTENNA_DB="$top_db" RAST_ANTENNA_LEF="$top/rast_top.lef" \
        openroad -python -no_init -exit "$here/antenna_partial.py"
      ;;

    *)
      echo "FAILED: unknown part $part (gds, netlist, ports, arcs, arcs_tile, arcs_top, antenna, antenna_tile or antenna_top)"
      failed=$((failed + 1))
      ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "HANDOFF CHECK FAILED: $failed steps failed on $handoff"
  exit 1
fi
echo "HANDOFF CHECK PASSED: every view of $handoff read back"
