#!/usr/bin/env bash
# Kit cell models for the project's own netlist runs in Icarus: scripts/kit_models.sh OUT_DIR
# Prints the model files, one a line.
set -euo pipefail

out=${1:?usage: scripts/kit_models.sh OUT_DIR}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit gives models of its RVT cells only. The LVT and SLVT cells have the same function, so
# they get renamed copies. The primitives inside are guarded by defines and load once.
# Flop and latch outputs get 20 ps, so that in a netlist without delays every clock edge,
# however many buffers and gates it passed, lands before the data that it launches.
found=0
for model in "$kit_models"/asap7sc7p5t_*_RVT_*.v; do
  [ -s "$model" ] || continue
  found=1
  for vt in R L SL; do
    copy=$out/$(basename "$model" .v | sed "s/_RVT_/_${vt}VT_/").v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
        -e 's/^\tbuf (\(QN\?\), int_fwire_\(IQN\?\));/\tbuf #(0.02) (\1, int_fwire_\2);/' "$model" > "$copy"
    echo "$copy"
  done
done
if [ $found -eq 0 ]; then
  echo "no kit models in $kit_models" >&2
  exit 1
fi
