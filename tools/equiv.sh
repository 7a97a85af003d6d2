#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL

set -euo pipefail
: "${EQUIV_TOP:?}" "${EQUIV_NETLIST:?}" "${EQUIV_DIR:?}" "${EQUIV_RTL:?}" "${EQUIV_LIBS:?}" "${EQUIV_CLOCKS:?}"
threads=${THREADS:-4}

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
netlist=$(realpath "$EQUIV_NETLIST")
rtl=()
for file in $EQUIV_RTL; do
  rtl+=("$(realpath "$file")")
done
lib_args=()
libs=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
  libs+=("'$(realpath "$lib")'")
done
parameter_args=()
for parameter in ${EQUIV_PARAMETERS:-}; do
  parameter_args+=(-G "$parameter")
done
remove_args=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove_args+=(--remove-port "$port")
done
cd "$work"
rm -f in/* job.yaml report.json eqcheck.log

# Reference of the RTL, without the ports that scan adds
echo "equiv: reference of $EQUIV_TOP from ${#rtl[@]} RTL files"
gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" "${parameter_args[@]}" "${remove_args[@]}" --ignore-assertions \
  --threads "$threads" --findings in/ref.findings -o in/ref.v "${rtl[@]}"
grep -vE '^(wire|module|file|memory|box) ' in/ref.findings | sed 's/^/equiv: finding: /' || true

# Netlist without the same ports
echo "equiv: netlist $EQUIV_NETLIST"
python3 - "$netlist" in/net.v ${EQUIV_REMOVE_PORTS:-} <<'SCRIPT'
import re
import sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head, separator, body = text.partition(");")
for port in ports:
    head, count = re.subn(rf",\s*{re.escape(port)}\b", "", head, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                             lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"equiv: the netlist has no output port {port}")
open(target, "w").write(head + separator + body)
SCRIPT

# Job
# Registers are paired freely and the netlist's power-up may be any of the
# RTL's, because the layout adds buffers and keeps no start values.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}" | sed "s/,/, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $EQUIV_CLOCKS | sed "s/ /, /g")]"
  [ -n "${EQUIV_CONSTANTS:-}" ] && echo "constants: {$(echo $EQUIV_CONSTANTS | sed 's/ /, /g; s/=/: /g')}"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_WALL:-900}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

echo "equiv: eqcheck --config $work/job.yaml"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict:" run.log | sed 's/^.*\[eqcheck\] /equiv: /'
echo "equiv: exit $status"
exit $status
