#!/bin/sh
# lane unit bench: vectors from the model, then the simulator for each lane position (LANE:LANES)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/lane}
mkdir -p "$build"
status=0
for position in ${POSITIONS:-0:2 1:2 3:4 0:1}; do
  lane=${position%:*}
  lanes=${position#*:}
  name=${lane}_${lanes}
  vectors=$build/vectors_$name.hex
  python3 "$root/tests/unit/lane/vectors.py" --lane "$lane" --lanes "$lanes" "$vectors"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_lane -GLANE="$lane" -GLANES="$lanes" -GVECTORS="\"$vectors\"" \
    --Mdir "$build/obj_$name" -o tb_lane \
    "$root/rtl/vdsp_pkg.sv" "$root/rtl/vdsp_bfly.sv" "$root/rtl/vdsp_cmac.sv" "$root/rtl/vdsp_lane.sv" \
    "$root/tests/unit/lane/tb_lane.sv" > "$build/build_$name.log" 2>&1 || { cat "$build/build_$name.log"; exit 1; }
  "$build/obj_$name/tb_lane" > "$build/run_$name.log" 2>&1 || true
  tail -n 25 "$build/run_$name.log"
  grep -q '^PASS' "$build/run_$name.log" || status=1
done
exit $status
