#!/bin/bash
# usage: SIMULATE='simulator command ending in its file-list option' \
#        scan_shift_sim.sh NETLIST CHAIN_REPORT OUT_DIR MODEL...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
chains=${2:?chain report}
out=${3:?output folder}
shift 3
[ -n "${SIMULATE:-}" ] || { echo "scan: SIMULATE is not set" >&2; exit 1; }
for input in "$netlist" "$chains" "$@"; do
  [ -r "$input" ] || { echo "scan: missing input $input" >&2; exit 1; }
done

# chain N length L first ... last ..., and the links that cross clock domains
lengths=$(awk '
  /^chain [0-9]+ length [0-9]+ / { print "+scan_length_" $2 "=" $4; count++; next }
  /^crossing chain [0-9]+ from .+ to .+/ { next }
  NF { print "scan: line not understood: " $0 > "/dev/stderr"; bad = 1 }
  END { if (bad || count != 5) { if (!bad) print "scan: " count " chains in the report, 5 expected" > "/dev/stderr"; exit 1 } }
' "$chains") || exit 1

mkdir -p "$out"
rm -f "$out/sim.log"
printf '%s\n' "$@" "$netlist" "$root/tests/scan/scan_shift_tb.sv" $lengths > "$out/files.f"

status=0
timeout "${SIM_TIMEOUT:-1800}" $SIMULATE "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "scan: FAIL, the simulation timed out; see $out/sim.log"
  exit 1
fi
grep -h "scan:" "$out/sim.log" | head -n 40 || true
if [ "$status" -ne 0 ] || ! grep -q "scan: PASS" "$out/sim.log" || grep -q "scan: FAIL" "$out/sim.log"; then
  echo "scan: FAIL (exit $status); see $out/sim.log"
  tail -n 5 "$out/sim.log"
  exit 1
fi
