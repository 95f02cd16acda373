#!/bin/bash
# usage: SIMULATE='simulator command ending in its file-list option' resets_run.sh OUT_DIR NETLIST MODEL... [+PLUSARG...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
tests=$(dirname "$here")
repository=$(dirname "$tests")
out=${1:?output folder}
netlist=${2:?netlist}
shift 2
[ -n "${SIMULATE:-}" ] || { echo "resets_run: SIMULATE is not set" >&2; exit 1; }
sources=()
plusargs=()
for argument in "$netlist" "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    *) [ -r "$argument" ] || { echo "resets_run: missing input $argument" >&2; exit 1; }
       sources+=("$(cd "$(dirname "$argument")" && pwd)/$(basename "$argument")") ;;
  esac
done

# clock gate cells of the netlist, each of which the bound check must report
gates=$(grep -c '^ *sg13g2_slgcp_1 ' "$netlist" || true)
[ "$gates" -gt 0 ] || { echo "resets_run: FAIL, no clock gate cell in $netlist"; exit 1; }

mkdir -p "$out"
rm -f "$out/sim.log"
ln -sfn "$tests" "$out/tests"
{ cat "$repository/tb/files.f"; printf '%s\n' "${sources[@]}" "$here/gate_enable_check.sv"; } > "$out/files.f"

status=0
(cd "$out" && timeout "${SIM_TIMEOUT:-3000}" $SIMULATE files.f +test=resets +period_ns=8.68 "${plusargs[@]}" > sim.log 2>&1) || status=$?
log="$out/sim.log"
[ "$status" -ne 124 ] || { echo "resets_run: FAIL, the simulation timed out; see $log"; exit 1; }

watched=$(grep -c "gate enable: watching" "$log" || true)
reported=$(grep -c "gate enable: .* edges, .* unknown" "$log" || true)
unknown=$(grep -c "gate enable: .* enable is" "$log" || true)
bench=$(grep -E "^(BENCH PASS|BENCH FAIL)" "$log" | tail -n 1 || true)
grep -m 5 "ns ERROR" "$log" || true
grep -m 5 "gate enable: .* enable is" "$log" | sed 's/^ERROR: [^ ]* //' || true
echo "resets_run: ${bench:-no verdict}, exit $status, clock gates $gates in the netlist, $watched watched, $reported reported, $unknown with an unknown enable"
if [ "$status" -ne 0 ] || [ "$bench" != "BENCH PASS" ] || [ "$watched" -ne "$gates" ] || [ "$reported" -ne "$gates" ] || [ "$unknown" -ne 0 ]; then
  echo "resets_run: FAIL; see $log"
  exit 1
fi
echo "resets_run: PASS"
