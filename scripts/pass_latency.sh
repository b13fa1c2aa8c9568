#!/bin/sh
set -e
cd "$(dirname "$0")/.."

work=${BUILD_DIR:-build/pass_latency}
mkdir -p "$work"

# RESULT_DELAY=n delays the observed result stream by n cycles, which must make the check fail
defines=""
if [ -n "$RESULT_DELAY" ]; then
  defines="+define+RESULT_DELAY=$RESULT_DELAY"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN $defines \
  --top-module pass_latency_tb -Mdir "$work/obj" -o pass_latency \
  rtl/kohuhu_pkg.sv rtl/clock_gate.sv rtl/version_tie.sv tb/models/ICGx2_ASAP7_75t_L.v \
  tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v \
  tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
  rtl/swath_buffer.sv rtl/write_unit.sv rtl/read_unit.sv rtl/mask_unit.sv rtl/tile_sequencer.sv \
  rtl/result_unit.sv rtl/lane.sv rtl/register_file.sv rtl/kohuhu_ref.sv \
  scripts/pass_latency_tb.sv > "$work/build.log" 2>&1

status=0
for passes in 2 3; do
  "$work/obj/pass_latency" +passes=$passes > "$work/passes_$passes.log"
  grep -v '^- ' "$work/passes_$passes.log"
  grep -q '^PASS' "$work/passes_$passes.log" || status=1
done
exit $status
