#!/usr/bin/env bash
# Four-state output check in Icarus: scripts/xcheck.sh OUT_DIR [NETLIST.v ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/xcheck.sh OUT_DIR [NETLIST.v ...]}
shift
netlists=("$@")
timeout_seconds=${XCHECK_TIMEOUT:-900}
mkdir -p "$out"

# Sources
if [ ${#netlists[@]} -eq 0 ]; then
  sources=(rtl/npb_pkg.sv $(ls rtl/*.sv | grep -v '/npb_pkg.sv$') tb/cells/*.sv)
else
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
  done
  models=$(scripts/kit_models.sh "$out/models") || { echo "XCHECK FAIL: no kit models"; exit 1; }
  sources=($models tb/cells/fakeram7_256x256.sv tb/cells/fakeram_256x64.sv "${netlists[@]}")
fi
sources+=(scripts/xcheck_tb.sv ${XCHECK_EXTRA:-})

# Build and run
roots=(-s npb_xcheck_tb)
for root in ${XCHECK_ROOTS:-}; do
  roots+=(-s "$root")
done
if ! iverilog -g2012 -o "$out/xcheck.vvp" "${roots[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -i error "$out/build.log" | head -20
  echo "XCHECK FAIL: the simulation did not build"
  exit 1
fi
status=0
timeout "$timeout_seconds" vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?

# Verdict
# The RTL's immediate assertions print ERROR lines, which fail the run as well.
grep '^XCHECK FAIL [0-9]' "$out/xcheck.log" | head -10 || true
grep -e '^XCHECK FAIL:' -e '^XCHECK PASS' -e '^cycles' "$out/xcheck.log" || true
if [ $status -eq 124 ]; then
  echo "XCHECK FAIL: no verdict within $timeout_seconds s"
  exit 1
fi
if [ $status -ne 0 ] || grep -q -e '^ERROR' -e 'XCHECK FAIL' "$out/xcheck.log" \
    || [ "$(grep '^XCHECK' "$out/xcheck.log" | tail -n 1 | cut -d: -f1)" != "XCHECK PASS" ]; then
  grep -m 5 '^ERROR' "$out/xcheck.log" || true
  echo "failed, see $out/xcheck.log"
  exit 1
fi
