#!/bin/sh
set -e
cd "$(dirname "$0")/.."

netlist=$1
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL: no netlist $netlist"
    exit 1
  fi
  work=${BUILD_DIR:-build/checks/four_state/$(basename "$netlist" .v)}
else
  work=${BUILD_DIR:-build/checks/four_state/rtl}
fi
mkdir -p "$work"

# RESET_CYCLES=0 leaves both resets high from the start, which must make the check fail
defines=""
if [ -n "$RESET_CYCLES" ]; then
  defines="-DRESET_CYCLES=$RESET_CYCLES"
fi

# DESIGN
# The netlist's cells get functional models from Liberty, the macros and the clock gate the project's own.
if [ -n "$netlist" ]; then
  if ! MODEL_NETLIST=$netlist MODEL_FILE=$work/cells.v TMPDIR=/tmp \
    yosys -q -l "$work/cells.log" -c scripts/cell_models.tcl > /dev/null 2>&1; then
    tail -5 "$work/cells.log"
    echo "FAIL: cell models not written"
    exit 1
  fi
  sources="$work/cells.v tb/models/*.v $netlist"
else
  sources="$(jq -r '.files[]' design.json) tb/models/*.v"
fi

# SIMULATION
if ! iverilog -g2012 $defines -s four_state_tb -o "$work/four_state.vvp" \
  $sources scripts/four_state_tb.sv > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -20
  echo "FAIL: Icarus did not build the simulation"
  exit 1
fi

status=0
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || status=1
tail -25 "$work/run.log"
tail -1 "$work/run.log" | grep -q '^PASS' || status=1
if [ $status -ne 0 ] && ! tail -1 "$work/run.log" | grep -q '^FAIL'; then
  echo "FAIL: the simulation did not finish"
fi
exit $status
