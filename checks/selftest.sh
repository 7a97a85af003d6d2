#!/usr/bin/env bash
# Self-test of the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
WORK=$BUILD/checks/selftest
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LEF_DIR=$FLOW_HOME/platforms/asap7/lef
MESSAGES=${FLOW_MESSAGES:-tools/flow_messages.txt}
TILE_DEF=${TILE_DEF:-$BUILD/rce_tile/5_place.def}
TILE_LOGS=${TILE_LOGS:-$BUILD/rce_tile/logs}
TOP_DEF=${TOP_DEF:-$(ls $BUILD/rce_top/5_place.def $BUILD/top/5_place.def $BUILD/top/2_floorplan.def 2>/dev/null | head -n 1)}
TOP_TILE_LEF=${TOP_TILE_LEF:-$(ls $BUILD/rce_top/views/rce_tile.lef $BUILD/top/views/rce_tile.lef 2>/dev/null | head -n 1)}
RUN_FLOW=${RUN_FLOW:-1}
TILE_NETLIST=${TILE_NETLIST:-$BUILD/rce_tile/5_place.v}
TILE_PLACED_DB=${TILE_PLACED_DB:-$BUILD/rce_tile/5_place.odb}
TILE_CTS_DB=${TILE_CTS_DB:-$BUILD/rce_tile/6_cts.odb}
TOP_IR_REPORT=${TOP_IR_REPORT:-$BUILD/rce_top/reports/ir.txt}

# Take a tool command from the tools' make include unless the environment gives it
tool_command() {
  make --no-print-directory -s -f tools/tools.mk -f <(printf 'show:\n\t@echo $(%s)\n' "$1") show THREADS=4 2>/dev/null
}
PNR_RUN=${PNR_RUN:-$(tool_command PNR_RUN)}
SIM_CHECK=${SIM_CHECK:-$(tool_command SIM_CHECK)}

rm -rf "$WORK"
mkdir -p "$WORK"
LAYOUTS=$WORK/layouts
CELL_LEFS=(--lef "$LEF_DIR/asap7_tech_1x_201209.lef" --lef "$LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef"
           --lef "$LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef")
SRAM_LEFS=(--lef "$LEF_DIR/fakeram7_64x256.lef" --lef "$LEF_DIR/fakeram_256x64.lef" --lef "$LEF_DIR/fakeram7_256x32.lef")
TOP_LEFS=("${CELL_LEFS[@]}" --lef "$LAYOUTS/rce_tile.lef" "${SRAM_LEFS[@]}")
REAL_TOP_LEFS=("${CELL_LEFS[@]}" --lef "$TOP_TILE_LEF" "${SRAM_LEFS[@]}")
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
corner_libs() {
  ls $LIB_DIR/asap7sc7p5t_*_{LVT,SLVT}_$1_nldm_*.lib* 2>/dev/null | grep -v FAKE | tr '\n' ' '
}
CHECKS=checks
passed=0
failed=0

# Run one check and compare its verdict with the expected one
# expect PASS|FAIL "text of the fault" name command...
expect() {
  local want=$1 text=$2 name=$3
  shift 3
  local log=$WORK/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$log")
  local good=0
  if [ "$want" = PASS ]; then
    [ $status -eq 0 ] && [[ $last == "CHECK PASS "* ]] && good=1
  else
    [ $status -ne 0 ] && [[ $last == "CHECK FAIL "* ]] && grep -qF -- "$text" "$log" && good=1
  fi
  if [ $good -eq 1 ]; then
    passed=$((passed + 1))
    echo "ok    $name: $last"
  else
    failed=$((failed + 1))
    echo "WRONG $name: expected $want${text:+ with \"$text\"}, exit $status: $last"
  fi
}

# Write a faulty copy of a DEF
fault() {
  python3 $CHECKS/selftest_layouts.py fault "$@" | sed 's/^/      /'
}

echo "== layouts"
python3 $CHECKS/selftest_layouts.py generate "$LAYOUTS" | sed 's/^/      /'

echo "== floorplan targets, tile"
FLOORPLAN=(python3 $CHECKS/floorplan_targets.py "${CELL_LEFS[@]}")
expect PASS "" tile_good "${FLOORPLAN[@]}" --level rce_tile --def "$LAYOUTS/rce_tile.def"
expect PASS "" tile_routed_good "${FLOORPLAN[@]}" --level rce_tile --def "$LAYOUTS/rce_tile_routed.def"
for source in "$LAYOUTS/rce_tile.def" "$TILE_DEF"; do
  [ -f "$source" ] || { echo "      no $source, its faulty copies are skipped"; continue; }
  tag=$([ "$source" = "$TILE_DEF" ] && echo real || echo small)
  fault cell-in-notch "$source" "$WORK/${tag}_cell_in_notch.def"
  expect FAIL "cells lie in the notch" ${tag}_tile_cell_in_notch "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_cell_in_notch.def"
  fault pin-north "$source" "$WORK/${tag}_pin_north.def"
  expect FAIL "not on the south edge east of the notch" ${tag}_tile_pin_north "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_pin_north.def"
  fault row-in-notch "$source" "$WORK/${tag}_row_in_notch.def"
  expect FAIL "rows reach into the notch" ${tag}_tile_row_in_notch "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_row_in_notch.def"
  fault wire-in-notch "$source" "$WORK/${tag}_wire_in_notch.def"
  expect FAIL "lie in the notch, such as VDD" ${tag}_tile_wire_in_notch "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_wire_in_notch.def"
  fault tall-die "$source" "$WORK/${tag}_tall_die.def"
  expect FAIL "die height is 81.080 um" ${tag}_tile_tall_die "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_tall_die.def"
  fault crowded "$source" "$WORK/${tag}_crowded.def"
  expect FAIL "placed utilization" ${tag}_tile_crowded "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_crowded.def"
  fault sparse "$source" "$WORK/${tag}_sparse.def"
  expect FAIL "wider than its cells need" ${tag}_tile_sparse "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/${tag}_sparse.def"
done
fault sparse "$LAYOUTS/rce_tile_routed.def" "$WORK/routed_sparse.def"
expect FAIL "is below 57.50%, so the tile is wider" tile_routed_sparse "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/routed_sparse.def"
fault wire-m7 "$LAYOUTS/rce_tile_routed.def" "$WORK/routed_m7.def"
expect FAIL "signal wires on M7, above M6" tile_routed_m7 "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/routed_m7.def"
sed 's/^set routing_layers .*/set routing_layers M2-M7/' flow/rce_tile.tcl > "$WORK/rce_tile_m7.tcl"
expect FAIL "routing_layers reaches M7, above M6" tile_settings_m7 "${FLOORPLAN[@]}" --level rce_tile \
  --def "$LAYOUTS/rce_tile.def" --settings "$WORK/rce_tile_m7.tcl"
expect FAIL "cannot run" tile_missing_def "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/no_such.def"
sed '0,/^COMPONENTS/s//FLOORPLAN 12 ;\nCOMPONENTS/' "$LAYOUTS/rce_tile.def" > "$WORK/unreadable.def"
expect FAIL "unknown statement FLOORPLAN" tile_unreadable "${FLOORPLAN[@]}" --level rce_tile --def "$WORK/unreadable.def"

echo "== floorplan targets, top"
TOP_FLOORPLAN=(python3 $CHECKS/floorplan_targets.py "${TOP_LEFS[@]}" --level rce_top)
expect PASS "" top_good "${TOP_FLOORPLAN[@]}" --def "$LAYOUTS/rce_top.def"
sources=("$LAYOUTS/rce_top.def")
if [ -n "$TOP_DEF" ] && [ -f "$TOP_DEF" ] && [ -f "$TOP_TILE_LEF" ]; then
  sources+=("$TOP_DEF")
else
  echo "      no placed or floorplanned top with its tile LEF, so only the small top is used"
fi
for source in "${sources[@]}"; do
  if [ "$source" = "$LAYOUTS/rce_top.def" ]; then
    tag=small
    command=("${TOP_FLOORPLAN[@]}")
  else
    tag=real
    command=(python3 $CHECKS/floorplan_targets.py "${REAL_TOP_LEFS[@]}" --level rce_top --allow-unplaced)
  fi
  fault macro-rotated "$source" "$WORK/${tag}_macro_rotated.def"
  expect FAIL "is S, not N (R0) or FN (MY)" ${tag}_top_macro_rotated "${command[@]}" --def "$WORK/${tag}_macro_rotated.def"
  fault tile-unmirrored "$source" "$WORK/${tag}_tile_unmirrored.def"
  expect FAIL "are not FS" ${tag}_top_tile_unmirrored "${command[@]}" --def "$WORK/${tag}_tile_unmirrored.def"
  fault wide-channel "$source" "$WORK/${tag}_wide_channel.def"
  expect FAIL "channel between u_tile2 and u_tile3" ${tag}_top_wide_channel "${command[@]}" --def "$WORK/${tag}_wide_channel.def"
  fault pin-wrong-edge "$source" "$WORK/${tag}_pin_wrong_edge.def"
  expect FAIL "not on the west edge" ${tag}_top_pin_wrong_edge "${command[@]}" --def "$WORK/${tag}_pin_wrong_edge.def"
done
fault notch-cell-astray "$LAYOUTS/rce_top.def" "$WORK/notch_cell_astray.def"
expect FAIL "notch stage cells are outside their notch" top_notch_cell_astray "${TOP_FLOORPLAN[@]}" --def "$WORK/notch_cell_astray.def"
fault cell-in-tile "$LAYOUTS/rce_top.def" "$WORK/cell_in_tile.def"
expect FAIL "top cells lie in a tile's L outline" top_cell_in_tile "${TOP_FLOORPLAN[@]}" --def "$WORK/cell_in_tile.def"
sed 's/^set edge_ver_layers .*/set edge_ver_layers {M3 M5 M8}/' flow/top_settings.tcl > "$WORK/top_settings_m8.tcl" 2>/dev/null
expect FAIL "edge_ver_layers reaches M8, above M7" top_settings_m8 "${TOP_FLOORPLAN[@]}" \
  --def "$LAYOUTS/rce_top.def" --settings "$WORK/top_settings_m8.tcl"

echo "== scan chains"
SCAN=(python3 $CHECKS/scan_chains.py "${TOP_LEFS[@]}")
expect PASS "" scan_tile_good "${SCAN[@]}" --level rce_tile --def "$LAYOUTS/rce_tile.def"
expect PASS "" scan_top_good "${SCAN[@]}" --level rce_top --def "$LAYOUTS/rce_top.def" --block "rce_tile=$LAYOUTS/rce_tile.def"
expect FAIL "chain 0 holds 401 flops, more than 400" scan_401 "${SCAN[@]}" --level rce_tile --def "$LAYOUTS/rce_tile_chain401.def"
fault sync-end "$LAYOUTS/rce_tile.def" "$WORK/sync_end.def"
expect FAIL "chain 3 ends on the synchronizer's first stage" scan_sync_end "${SCAN[@]}" --level rce_tile --def "$WORK/sync_end.def"
fault two-clocks "$LAYOUTS/rce_top.def" "$WORK/top_two_clocks.def"
expect FAIL "spans the clock domains core_clk, fabric_clk" scan_top_two_clocks "${SCAN[@]}" --level rce_top \
  --def "$WORK/top_two_clocks.def" --block "rce_tile=$LAYOUTS/rce_tile.def"
if [ -f "$TILE_DEF" ]; then
  expect PASS "" scan_real_tile "${SCAN[@]}" --level rce_tile --def "$TILE_DEF"
  fault long-chain "$TILE_DEF" "$WORK/long_chain.def"
  expect FAIL "more than 400" scan_real_long_chain "${SCAN[@]}" --level rce_tile --def "$WORK/long_chain.def"
  fault swapped-outputs "$TILE_DEF" "$WORK/swapped_outputs.def"
  expect FAIL "chain 0 ends at scan_out[1], not scan_out[0]" scan_real_swapped "${SCAN[@]}" --level rce_tile --def "$WORK/swapped_outputs.def"
  fault two-clocks "$TILE_DEF" "$WORK/two_clocks.def"
  expect FAIL "spans the clock domains core_clk, rst_n" scan_real_two_clocks "${SCAN[@]}" --level rce_tile --def "$WORK/two_clocks.def"
fi

echo "== SLVT share"
SLVT=(python3 $CHECKS/slvt_share.py "${TOP_LEFS[@]}")
expect PASS "" slvt_good "${SLVT[@]}" --def "$LAYOUTS/rce_tile.def" --def "$LAYOUTS/rce_top.def"
for source in "$LAYOUTS/rce_tile.def" "$TILE_DEF"; do
  [ -f "$source" ] || continue
  tag=$([ "$source" = "$TILE_DEF" ] && echo real || echo small)
  fault slvt "$source" "$WORK/${tag}_slvt.def"
  expect FAIL "rce_tile: SLVT share" ${tag}_slvt_tile "${SLVT[@]}" --def "$WORK/${tag}_slvt.def"
done
fault slvt "$LAYOUTS/rce_top.def" "$WORK/top_slvt.def"
expect FAIL "rce_top: SLVT share" slvt_top "${SLVT[@]}" --def "$LAYOUTS/rce_tile.def" --def "$WORK/top_slvt.def"

echo "== flow logs"
LOGS=(python3 $CHECKS/flow_logs.py --messages "$MESSAGES")
if [ -d "$TILE_LOGS" ]; then
  expect PASS "" logs_real "${LOGS[@]}" "$TILE_LOGS"/*.log
fi
for kind in unconstrained unmatched macro supply; do
  mkdir -p "$WORK/logs_$kind"
  printf 'stage start\n' > "$WORK/logs_$kind/stage.log"
  grep "^example $kind " "$MESSAGES" 2>/dev/null | cut -d' ' -f3- >> "$WORK/logs_$kind/stage.log"
  case $kind in
    unconstrained) text="unconstrained endpoints" ;;
    unmatched) text="constraints that match nothing" ;;
    macro) text="illegal macro or cell placement" ;;
    supply) text="unconnected supply" ;;
  esac
  expect FAIL "the logs report $text" logs_$kind "${LOGS[@]}" "$WORK/logs_$kind/stage.log"
done
expect FAIL "cannot run" logs_missing "${LOGS[@]}" "$WORK/no_such.log"

# Run the tile flow with constraints that name ports it lacks and give no delays
if [ "$RUN_FLOW" = 1 ]; then
  cat > "$WORK/bad.sdc" <<'EOF'
create_clock -name core_clk -period 909 [get_ports core_clk]
set_false_path -from [get_ports no_such_port]
EOF
  echo "      running the tile flow to placement with $WORK/bad.sdc"
  make --no-print-directory BUILD="$WORK/flow" TILE_SDC="$WORK/bad.sdc" place-tile > "$WORK/flow.log" 2>&1
  echo "      flow exit $?, logs in $WORK/flow/rce_tile/logs"
  expect FAIL "the logs report constraints that match nothing" logs_bad_flow "${LOGS[@]}" "$WORK"/flow/rce_tile/logs/*.log
fi

echo "== scan shift"
if [ -z "$SIM_CHECK" ]; then
  echo "      FAIL: no SIM_CHECK in tools/tools.mk or the environment, so the simulations cannot run"
  failed=$((failed + 1))
elif [ -f "$TILE_DEF" ] && [ -f "$TILE_NETLIST" ]; then
  SHIFT=(python3 $CHECKS/scan_shift.py --simulator "$SIM_CHECK" --level rce_tile --def "$TILE_DEF" "${CELL_LEFS[@]}"
         --model tb/sram/ICGx2_ASAP7_75t_L.sv)
  expect PASS "" shift_real_tile "${SHIFT[@]}" --netlist "$TILE_NETLIST" --work "$WORK/shift_good"
  fault swapped-si "$TILE_NETLIST" "$WORK/swapped_si.v"
  expect FAIL "flops: scan_out[" shift_swapped_si "${SHIFT[@]}" --netlist "$WORK/swapped_si.v" \
    --work "$WORK/shift_swapped"
  expect FAIL "cannot run" shift_missing_netlist "${SHIFT[@]}" --netlist "$WORK/no_such.v" --work "$WORK/shift_missing"
else
  echo "      no $TILE_DEF with its netlist, so the shift is left out"
fi

echo "== unknown outputs after reset"
if [ -n "$SIM_CHECK" ]; then
  XCHECK=(python3 $CHECKS/xcheck_reset.py --simulator "$SIM_CHECK" --design designs/rce_top.json
          --model tb/sram/AO22x1_ASAP7_75t_L.sv --model tb/sram/ICGx2_ASAP7_75t_L.sv --model tb/sram/fakeram7_64x256.sv --model tb/sram/fakeram_256x64.sv
          --model tb/sram/fakeram7_256x32.sv)
  expect PASS "" xcheck_rtl "${XCHECK[@]}" --work "$WORK/xcheck_good"
  # Drop the output stage's reset, so that its outputs start unknown
  mkdir -p "$WORK/no_reset"
  sed '0,/out_valid <= 1.b0;/{//d}' rtl/top/rce_encoder.sv > "$WORK/no_reset/rce_encoder.sv"
  expect FAIL "is x at" xcheck_no_reset "${XCHECK[@]}" --replace "rtl/top/rce_encoder.sv=$WORK/no_reset/rce_encoder.sv" \
    --work "$WORK/xcheck_no_reset"
fi

echo "== clock tree"
if [ -z "$PNR_RUN" ]; then
  echo "      no layout tool command, so the clock tree is left out"
elif [ -f "$TILE_CTS_DB" ] && [ -f "$TILE_PLACED_DB" ]; then
  CLOCK_ENV=(DESIGN=rce_tile SDC=constraints/rce_tile_func.sdc TECH_LEF=$LEF_DIR/asap7_tech_1x_201209.lef
             "CELL_LEFS=$LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef"
             "SS_LIBS=$(corner_libs SS)" "FF_LIBS=$(corner_libs FF)" PLATFORM_DIR=$FLOW_HOME/platforms/asap7)
  expect PASS "" clock_tile env "${CLOCK_ENV[@]}" DB="$TILE_CTS_DB" $PNR_RUN $CHECKS/clock_tree.tcl
  expect FAIL "core_clk has no tree" clock_tile_placed env "${CLOCK_ENV[@]}" DB="$TILE_PLACED_DB" $PNR_RUN $CHECKS/clock_tree.tcl
else
  echo "      no $TILE_CTS_DB, so the clock tree is left out"
fi

echo "== flat timing"
if [ -n "$PNR_RUN" ]; then
  expect FAIL "cannot run: no file" flat_missing_netlist env TOP_NETLIST="$WORK/no_such.v" TILE_NETLIST="$WORK/no_such.v" \
    TOP_SPEF="$WORK/no_such.spef" TILE_SPEF="$WORK/no_such.spef" LIBS=none CORNER=SS MODE=func \
    SDC=constraints/rce_top_func.sdc $PNR_RUN $CHECKS/flat_timing.tcl
  expect FAIL "CORNER is not set" flat_no_corner env TOP_NETLIST="$WORK/no_such.v" MODE=func \
    $PNR_RUN $CHECKS/flat_timing.tcl
fi

echo "== hand-off timing against the sign-off"
# A made-up level whose sign-off timed func at SS, and read-backs that meet
# it, miss it by 2 ps, lack a file or face another layout
HANDOFF_WORK=$WORK/handoff
mkdir -p "$HANDOFF_WORK"
printf 'DESIGN small ;\nEND DESIGN\n' > "$HANDOFF_WORK/small.def"
printf 'DESIGN other ;\nEND DESIGN\n' > "$HANDOFF_WORK/other.def"
python3 - "$HANDOFF_WORK" <<'PYTHON'
import hashlib, json, sys
work = sys.argv[1]
digest = hashlib.sha256(open(f"{work}/small.def", "rb").read()).hexdigest()
items = [{"name": "setup/func/SS", "status": "pass", "text": "0.1745 ns (at least 0), a to b"},
         {"name": "output_setup/func/SS", "status": "pass", "text": "0.2010 ns (at least 0), b to out"},
         {"name": "hold/func/SS", "status": "pass", "text": "0.030412 ns (at least 0), a to b"},
         {"name": "output_hold/func/SS", "status": "pass", "text": "0.067852 ns (at least 0), b to out"}]
report = {"checks": {"slack": {"status": "pass", "items": items}}, "inputs": {"build/small/8_finish.def": digest}}
json.dump(report, open(f"{work}/report.json", "w"))
PYTHON
printf 'setup 174.9000\noutput_setup 201.0000\nhold 30.4100\noutput_hold 67.8000\nrecovery 800.0000\n' > "$HANDOFF_WORK/met.txt"
printf 'setup 176.5000\noutput_setup 201.0000\nhold 30.4100\noutput_hold 67.8000\n' > "$HANDOFF_WORK/off.txt"
HANDOFF_COMPARE=(python3 flow/handoff_compare.py --level small "$HANDOFF_WORK/report.json")
expect PASS "" handoff_met "${HANDOFF_COMPARE[@]}" "$HANDOFF_WORK/small.def" --result small func ss "$HANDOFF_WORK/met.txt"
expect FAIL "setup slack 176.500 ps against the sign-off's 174.500 ps, +2.000 ps apart" handoff_off \
  "${HANDOFF_COMPARE[@]}" "$HANDOFF_WORK/small.def" --result small func ss "$HANDOFF_WORK/off.txt"
expect FAIL "judged another layout" handoff_other_layout \
  "${HANDOFF_COMPARE[@]}" "$HANDOFF_WORK/other.def" --result small func ss "$HANDOFF_WORK/met.txt"
expect FAIL "has no setup slack" handoff_no_mode "${HANDOFF_COMPARE[@]}" "$HANDOFF_WORK/small.def" \
  --result small shift ss "$HANDOFF_WORK/met.txt"
expect FAIL "cannot run" handoff_missing_result "${HANDOFF_COMPARE[@]}" "$HANDOFF_WORK/small.def" \
  --result small func ss "$HANDOFF_WORK/no_such.txt"

echo "== IR drop at the tile placements"
IR=(python3 $CHECKS/ir_placements.py --top-def "$LAYOUTS/rce_top.def")
{
  for rail in VDD VSS; do
    echo "$rail: worst drop 6.00 mV (0.86% of 700 mV), budget 13.30 mV: met"
    for tile in 0 1 2 3 4 5 6 7; do
      echo "  u_tile$tile: 4.0$tile mV at its pins, 2 $rail bumps over it"
    done
  done
} > "$WORK/ir.txt"

# Write a sign-off report with an IR figure and the power of a bench run
signoff_report() {
  printf '{"verdict": "PASS", "figures": {"ir_drop_pct": %s, "power_mw": 10.0}, "checks": {"power": {"items": [{"name": "total", "text": "10.0 mW on the run %s, mode func, corner TT"}], "notes": []}}}\n' "$2" "$3" > "$1"
}
signoff_report "$WORK/tile_report.json" 0.45 test=peak
expect PASS "" ir_small "${IR[@]}" --top-report "$WORK/ir.txt" --tile-signoff "$WORK/tile_report.json"
sed 's/u_tile5: 4.05 mV at its pins, 2 VSS/u_tile5: 14.05 mV at its pins, 2 VSS/' "$WORK/ir.txt" > "$WORK/ir_high.txt"
expect FAIL "u_tile5 VSS: 21.50 mV at 1.25 times peak power is 3.07% of 700 mV, over 3.0%" ir_high \
  "${IR[@]}" --top-report "$WORK/ir_high.txt" --tile-signoff "$WORK/tile_report.json"
grep -v "u_tile7: 4.07 mV at its pins, 2 VDD" "$WORK/ir.txt" > "$WORK/ir_short.txt"
expect FAIL "gives no VDD drop for u_tile7" ir_missing_tile "${IR[@]}" --top-report "$WORK/ir_short.txt" \
  --tile-signoff "$WORK/tile_report.json"
printf '{"verdict": "FAIL", "figures": {}, "checks": {}}\n' > "$WORK/tile_report_no_ir.json"
expect FAIL "has no figure ir_drop_pct" ir_no_tile_figure "${IR[@]}" --top-report "$WORK/ir.txt" \
  --tile-signoff "$WORK/tile_report_no_ir.json"
grep -v "u_tile3 " "$LAYOUTS/rce_top.def" > "$WORK/ir_no_tile3.def"
expect FAIL "has no placement for u_tile3" ir_missing_placement "${IR[@]}" --top-def "$WORK/ir_no_tile3.def" \
  --top-report "$WORK/ir.txt" --tile-signoff "$WORK/tile_report.json"
mkdir -p "$WORK/ir_voltages"
for rail in VDD VSS; do
  {
    echo "Instance,Terminal,Layer,X location,Y location,Voltage"
    echo "FILLER_0_1,$rail,M1,1.0,1.0,$([ $rail = VDD ] && echo 0.695 || echo 0.004)"
    for tile in 0 1 2 3 4 5 6 7; do
      echo "u_tile$tile,$rail,M1,40.0,40.0,$([ $rail = VDD ] && echo 0.696 || echo 0.003)"
    done
  } > "$WORK/ir_voltages/$rail.voltage.csv"
done
signoff_report "$WORK/top_report.json" 1.2 +test=peak
expect PASS "" ir_voltages_small "${IR[@]}" --top-voltages "$WORK/ir_voltages" --top-signoff "$WORK/top_report.json" \
  --tile-signoff "$WORK/tile_report.json"
signoff_report "$WORK/top_report_workload.json" 1.2 test=workload
expect FAIL "rests on the run test=workload, not on the peak load test=peak" ir_not_peak "${IR[@]}" \
  --top-voltages "$WORK/ir_voltages" --top-signoff "$WORK/top_report_workload.json" --tile-signoff "$WORK/tile_report.json"
printf '{"verdict": "PARTIAL", "figures": {"ir_drop_pct": 1.2}, "checks": {}}\n' > "$WORK/top_report_no_power.json"
expect FAIL "has no power figure" ir_no_power "${IR[@]}" --top-voltages "$WORK/ir_voltages" \
  --top-signoff "$WORK/top_report_no_power.json" --tile-signoff "$WORK/tile_report.json"
mkdir -p "$WORK/ir_voltages_one_rail"
cp "$WORK/ir_voltages/VDD.voltage.csv" "$WORK/ir_voltages_one_rail/"
expect FAIL "VSS.voltage.csv" ir_voltages_no_vss "${IR[@]}" --top-voltages "$WORK/ir_voltages_one_rail" \
  --top-signoff "$WORK/top_report.json" --tile-signoff "$WORK/tile_report.json"
mkdir -p "$WORK/ir_voltages_high"
cp "$WORK/ir_voltages/VSS.voltage.csv" "$WORK/ir_voltages_high/"
sed 's/^u_tile6,VDD,M1,40.0,40.0,0.696$/u_tile6,VDD,M1,40.0,40.0,0.681/' "$WORK/ir_voltages/VDD.voltage.csv" \
  > "$WORK/ir_voltages_high/VDD.voltage.csv"
expect FAIL "u_tile6 VDD: 27.69 mV at 1.25 times peak power is 3.96% of 700 mV, over 3.0%" ir_voltages_high \
  "${IR[@]}" --top-voltages "$WORK/ir_voltages_high" --top-signoff "$WORK/top_report.json" \
  --tile-signoff "$WORK/tile_report.json"
mkdir -p "$WORK/ir_voltages_bad"
cp "$WORK/ir_voltages/VSS.voltage.csv" "$WORK/ir_voltages_bad/"
printf 'Instance,Voltage\nu_tile0\n' > "$WORK/ir_voltages_bad/VDD.voltage.csv"
expect FAIL "cannot read" ir_voltages_unreadable "${IR[@]}" --top-voltages "$WORK/ir_voltages_bad" \
  --top-signoff "$WORK/top_report.json" --tile-signoff "$WORK/tile_report.json"
if [ -n "$PNR_RUN" ] && [ -f "$TOP_IR_REPORT" ] && [ -f "$TILE_PLACED_DB" ] && [ -n "$TOP_DEF" ]; then
  expect PASS "" ir_real env "TT_LIBS=$(corner_libs TT)" python3 $CHECKS/ir_placements.py --top-def "$TOP_DEF" \
    --top-report "$TOP_IR_REPORT" --tile-db "$TILE_PLACED_DB" --pnr "$PNR_RUN" --work "$WORK/ir_real"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
