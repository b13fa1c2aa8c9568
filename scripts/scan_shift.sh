#!/bin/sh
set -e
cd "$(dirname "$0")/.."

netlist=$1
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "FAIL: no stitched netlist '$netlist'"
  exit 1
fi
work=${BUILD_DIR:-build/checks/scan_shift/$(basename "$netlist" .v)}
mkdir -p "$work"

# SCAN_DROP=n pulls scan_en low in shift cycle n, which must make the check fail
plusargs=""
if [ -n "$SCAN_DROP" ]; then
  plusargs="+scan_drop=$SCAN_DROP"
fi

# CHAINS
# A chain that does not end at its own scan_out is listed without a length and fails in the simulation.
traced=0
rm -f "$work/chains.txt"
SCAN_NETLIST=$netlist SCAN_CHAINS=$work/chains.txt \
  openroad -no_init -exit -threads 3 scripts/scan_shift.tcl > "$work/chains.log" 2>&1 || traced=1
grep '^chain\|chains hold\|on no chain\|^no scan\|ERROR' "$work/chains.log" || true
if [ ! -s "$work/chains.txt" ]; then
  echo "FAIL: the chains could not be traced"
  exit 1
fi
while read -r chain length inverted; do
  plusargs="$plusargs +length$chain=$length +inverted$chain=$inverted"
done < "$work/chains.txt"

# MODELS
if ! MODEL_NETLIST=$netlist MODEL_FILE=$work/cells.v TMPDIR=/tmp \
  yosys -q -l "$work/cells.log" -c scripts/cell_models.tcl > /dev/null 2>&1; then
  tail -5 "$work/cells.log"
  echo "FAIL: cell models not written"
  exit 1
fi

# SHIFT
if ! iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$work/cells.v" tb/models/*.v "$netlist" scripts/scan_shift_tb.sv > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -20
  echo "FAIL: Icarus did not build the simulation"
  exit 1
fi

status=0
vvp -n "$work/scan_shift.vvp" $plusargs > "$work/run.log" 2>&1 || status=1
cat "$work/run.log"
tail -1 "$work/run.log" | grep -q '^PASS' || status=1
if [ $status -ne 0 ] && ! tail -1 "$work/run.log" | grep -q '^FAIL'; then
  echo "FAIL: the simulation did not finish"
elif [ $status -eq 0 ] && [ $traced -ne 0 ]; then
  echo "FAIL: the chain trace found a fault"
  status=1
fi
exit $status
