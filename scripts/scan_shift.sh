#!/usr/bin/env bash
# Scan shift simulation in Icarus:
#   scripts/scan_shift.sh OUT_DIR LEVEL CHAINS.txt NETLIST.v [PARTITION_CHAINS.txt PARTITION_NETLIST.v]
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh OUT_DIR npb_port|npb_top CHAINS.txt NETLIST.v [PARTITION_CHAINS.txt PARTITION_NETLIST.v]"
out=${1:?$usage}
level=${2:?$usage}
chains=${3:?$usage}
netlist=${4:?$usage}
partition_chains=${5:-}
partition_netlist=${6:-}
timeout_seconds=${SCAN_TIMEOUT:-7200}
mkdir -p "$out"

for file in "$chains" "$netlist" $partition_chains $partition_netlist; do
  [ -s "$file" ] || { echo "SCAN FAIL: no file $file"; exit 1; }
done
case $level in
  npb_port) defines=(-DSCAN_LEVEL_PORT) ;;
  npb_top)
    defines=()
    [ -n "$partition_netlist" ] || { echo "SCAN FAIL: the top needs the partition's chains and netlist"; exit 1; }
    ;;
  *) echo "$usage"; exit 1 ;;
esac

# Chains into the testbench
tclsh scripts/scan_shift.tcl "$chains" "$out/scan_chains.svh" $partition_chains

# Build and run
models=$(scripts/kit_models.sh "$out/models") || { echo "SCAN FAIL: no kit models"; exit 1; }
sources=($models tb/cells/fakeram7_256x256.sv tb/cells/fakeram_256x64.sv "$netlist" $partition_netlist scripts/scan_shift_tb.sv)
if ! iverilog -g2012 "${defines[@]}" -I "$out" -o "$out/scan_shift.vvp" -s npb_scan_shift_tb "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -i error "$out/build.log" | head -20
  echo "SCAN FAIL: the simulation did not build"
  exit 1
fi
status=0
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 || status=$?

# Verdict
grep -v -e '^VCD' -e '\$finish' -e 'shift edges$' "$out/scan_shift.log" | head -40
if [ $status -eq 124 ]; then
  echo "SCAN FAIL: no verdict within $timeout_seconds s"
  exit 1
fi
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' "$out/scan_shift.log" || [ "$(grep '^SCAN' "$out/scan_shift.log" | tail -n 1 | cut -d: -f1)" != "SCAN PASS" ]; then
  echo "failed, see $out/scan_shift.log"
  exit 1
fi
