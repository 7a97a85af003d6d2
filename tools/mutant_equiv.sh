#!/usr/bin/env bash
# The surviving PEEK-decode mutant of the top (sign-off mutant 15): is it
# equal to the original at the ports, under the interface's input rules?
#
#   tools/mutant_equiv.sh port   eqcheck, rce_input_port against its mutant,
#                                every input free (expected: not equal, at
#                                config_taken)
#   tools/mutant_equiv.sh input  eqcheck, rce_input against its mutant inside
#                                tools/mutant15/rce_input_env.sv
#   tools/mutant_equiv.sh prop   sby (k-induction with yices): the property
#                                of tools/mutant15/rce_input_prop.sv on the
#                                original in the same environment, which
#                                makes the two equal at rce_input's ports
#
# The mutant is the sign-off's 'u_input.u_port.state[1] stuck at 1 in
# state == PEEK, in the logic of u_input.u_port.expect_first' (Yosys's
# $logic_not, pin A, bit 1 of 2), written into a copy of the RTL under
# $MUTANT_DIR; rtl/ is not touched. Each step prints its verdict and exits
# with its tool's status: 0 proved equal, 1 not equal, 2 no answer.
#
# Settings: MUTANT_DIR (build/mutant15), THREADS (3), EQUIV_WALL (seconds
# for eqcheck, 1800), PROP_WALL (seconds for sby, 3600), PROP_DEPTH (steps of
# the global clock, two a core cycle, 20), RESET_CYCLES (40),
# MIN_RESET (cycles the environment holds the core reset pin low at least,
# 32 as the interface says).

set -euo pipefail
step=${1:?usage: tools/mutant_equiv.sh port|input|prop}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-3}
min_reset=${MIN_RESET:-32}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
mkdir -p "${MUTANT_DIR:-$root/build/mutant15}"
# eqcheck refuses a path through a link, so everything runs in the real folder
work=$(realpath "${MUTANT_DIR:-$root/build/mutant15}")

# The mutant, and RTL copies without the concurrent assertions that the
# formal reader refuses (the mutant check reads the RTL without them too)
mkdir -p "$work/rtl"
line='    end else if (state == PEEK) begin'
grep -qxF "$line" "$root/rtl/top/rce_input_port.sv" || { echo "mutant_equiv: the PEEK decode of expect_first is not where it was"; exit 4; }
[ "$(grep -cxF "$line" "$root/rtl/top/rce_input_port.sv")" = 1 ] || { echo "mutant_equiv: the PEEK decode is not unique"; exit 4; }
python3 - "$root/rtl/top/rce_input_port.sv" "$work/rtl/mutant_port.sv" <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
old = "    end else if (state == PEEK) begin\n      expect_first <= 1'b1;"
new = "    end else if ({1'b1, state[0]} == PEEK) begin  // mutant 15: state[1] stuck at 1\n      expect_first <= 1'b1;"
assert text.count(old) == 1, "the decode of expect_first moved"
open(sys.argv[2], "w").write(text.replace(old, new))
SCRIPT
for file in rce_input_port rce_input rce_input_assembly; do
  grep -v "assert property" "$root/rtl/top/$file.sv" > "$work/rtl/$file.sv"
done
sed "s/low_cycles == 6'd31/low_cycles == 6'd$((min_reset - 1))/" "$root/tools/mutant15/rce_input_env.sv" > "$work/rtl/rce_input_env.sv"
echo "mutant_equiv: mutant: $(diff "$root/rtl/top/rce_input_port.sv" "$work/rtl/mutant_port.sv" | grep '^>' | sed 's/^> *//')"
echo "mutant_equiv: core reset held at least $min_reset cycles"

common="$root/rtl/top/rce_pkg.sv $root/rtl/common/rce_clock_gate.sv"
input_rtl="$root/rtl/common/rce_reset_sync.sv $root/rtl/common/rce_sync.sv $common $root/rtl/top/rce_input.sv $root/rtl/top/rce_input_assembly.sv $root/rtl/top/rce_input_config.sv"

# eqcheck: golden from gatesyn ref, candidate as Yosys's gate cells
equiv() {
  local dir=$1 top=$2 golden_files=$3 candidate_files=$4 reset=$5
  rm -rf "$dir"; mkdir -p "$dir/in"; cd "$dir"
  gatesyn ref --top "$top" --lib "$lib" --ignore-assertions --threads "$threads" --findings in/gold.findings \
    -o in/gold.v $golden_files > ref.log 2>&1
  {
    echo "read_liberty -lib $lib"
    echo "read_slang --top $top --single-unit --compat vcs --ignore-timing --ignore-assertions $candidate_files"
    echo "hierarchy -top $top"
    echo "proc"
    echo "opt_dff -nodffe -nosdff"
    echo "flatten"
    echo "opt_clean"
    echo "memory_map"
    echo "techmap"
    echo "setundef -zero"
    echo "dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01"
    echo "opt_clean"
    echo "write_verilog -noattr -noexpr in/cand.v"
  } > gates.ys
  yosys -q gates.ys > yosys.log 2>&1
  {
    echo "input_paths:"
    echo "  - ['in/gold.v', 'in/gold.v.boxes']"
    echo "  - ['in/cand.v', 'in/gold.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$lib']"
    echo "mode: reset"
    echo "reset: {$reset}"
    echo "reset_cycles: ${RESET_CYCLES:-40}"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "fine_cells: both"
    echo "clock: [clk]"
    [ "$top" = rce_input_port ] && echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: ${EQUIV_WALL:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "trace_vcd: 'trace.vcd'"
  } > job.yaml
  echo "mutant_equiv: eqcheck --config $dir/job.yaml"
  local status=0
  eqcheck --config job.yaml > run.log 2>&1 || status=$?
  grep -E "Found difference for|Verdict:" run.log | sed 's/^.*\[eqcheck\] /mutant_equiv: /'
  echo "mutant_equiv: exit $status"
  return $status
}

case "$step" in
  port)
    # rce_input_port alone: its own inputs (open, config_ok, cautious, pop,
    # bist_active) are the parser's, not the interface's, and stay free
    equiv "$work/port" rce_input_port "$common $root/rtl/top/rce_input_port.sv" \
      "$common $work/rtl/mutant_port.sv" "rst_n: 0" ;;
  input)
    equiv "$work/input" rce_input_env "$input_rtl $root/rtl/top/rce_input_port.sv $work/rtl/rce_input_env.sv" \
      "$input_rtl $work/rtl/mutant_port.sv $work/rtl/rce_input_env.sv" "core_rst_req: 1" ;;
  prop)
    # k-induction over the global clock, on which the core clock toggles
    dir="$work/prop"; rm -rf "$dir"; mkdir -p "$dir"; cd "$dir"
    files="$root/rtl/top/rce_pkg.sv $root/rtl/common/rce_clock_gate.sv $root/tb/sram/ICGx2_ASAP7_75t_L.sv
           $root/rtl/common/rce_reset_sync.sv $root/rtl/common/rce_sync.sv $work/rtl/rce_input_port.sv
           $work/rtl/rce_input.sv $work/rtl/rce_input_assembly.sv $root/rtl/top/rce_input_config.sv
           $work/rtl/rce_input_env.sv $root/tools/mutant15/rce_input_prop.sv"
    {
      echo "[options]"
      echo "mode prove"
      echo "depth ${PROP_DEPTH:-20}"
      echo "multiclock on"
      echo ""
      echo "[engines]"
      echo "smtbmc yices"
      echo ""
      echo "[script]"
      echo "read_slang --top rce_input_prop --single-unit --compat vcs --ignore-timing $(for f in $files; do basename "$f"; done | tr '\n' ' ')"
      echo "read_verilog -formal formal_top.v"
      echo "prep -top formal_top"
      echo ""
      echo "[files]"
      for f in $files; do echo "$f"; done
      echo "$root/tools/mutant15/formal_top.v"
    } > prop.sby
    echo "mutant_equiv: sby prop.sby in $dir (k-induction, depth ${PROP_DEPTH:-20}, at most ${PROP_WALL:-3600} s)"
    status=0
    timeout "${PROP_WALL:-3600}" sby -f prop.sby > sby.log 2>&1 || status=$?
    grep -E "summary: (engine|successful|  failed)|DONE" sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] /mutant_equiv: /'
    case $status in
      0) echo "mutant_equiv: property proved"; exit 0 ;;
      2) echo "mutant_equiv: property fails or is not inductive (see $dir/prop/engine_0)"; exit 1 ;;
      *) echo "mutant_equiv: no answer (sby status $status)"; exit 2 ;;
    esac ;;
  *)
    echo "usage: tools/mutant_equiv.sh port|input|prop"; exit 4 ;;
esac
