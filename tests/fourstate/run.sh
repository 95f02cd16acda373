#!/bin/bash
# usage: SIMULATE='simulator command ending in its file-list option' run.sh OUT_DIR SOURCE...
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:?output folder}
shift
[ $# -gt 0 ] || { echo "fourstate: no design sources" >&2; exit 1; }
[ -n "${SIMULATE:-}" ] || { echo "fourstate: SIMULATE is not set" >&2; exit 1; }
for source in "$@"; do
  [ -r "$source" ] || { echo "fourstate: missing input $source" >&2; exit 1; }
done

mkdir -p "$out"
rm -f "$out/sim.log"
printf '%s\n' "$@" "$here/fourstate_tb.sv" > "$out/files.f"

status=0
timeout "${SIM_TIMEOUT:-900}" $SIMULATE "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "fourstate: FAIL, the simulation timed out; see $out/sim.log"
  exit 1
fi
grep -h "fourstate:" "$out/sim.log" | head -n 25 || true
if [ "$status" -ne 0 ] || ! grep -q "fourstate: PASS" "$out/sim.log" || grep -q "fourstate: FAIL" "$out/sim.log"; then
  echo "fourstate: FAIL (exit $status); see $out/sim.log"
  tail -n 5 "$out/sim.log"
  exit 1
fi
