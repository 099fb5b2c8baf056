#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD:-$root/build/fabric/unit}
mkdir -p "$work"
cd "$root"

sed "s#^#$root/#" rtl/files.f > "$work/files.f"
echo "$root/tests/models/fakeram7_256x32.sv" >> "$work/files.f"
echo "$root/tests/models/ICGx2_ASAP7_75t_L.sv" >> "$work/files.f"

build() {
  rm -rf "$work/$1.$2"
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -GLANES=$2 \
    --top-module "$1" -f "$work/files.f" "tests/unit/fabric/$1.sv" --Mdir "$work/$1.$2" -o tb > "$work/$1.$2.log" 2>&1
}

build tb_loopback 2
timeout 600 "$work/tb_loopback.2/tb"

for lanes in 1 2 4; do
  python3 -m tests.unit.fabric.make_script --lanes $lanes "$work/script.$lanes.txt"
  build tb_script $lanes
  timeout 600 "$work/tb_script.$lanes/tb" +script="$work/script.$lanes.txt"
done
