#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
work=${2:-build/checks/scan}
threads=${THREADS:-8}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
seed=${SEED:-1}
top=${TOP:-pimc}

fail() {
    echo "scan_sim: FAIL $*"
    exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "netlist $netlist not found"
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work" || fail "cannot make $work"
echo "scan_sim: netlist $netlist, work folder $work"

# Write models of the cells that the netlist uses
models=()
for flavour in RVT LVT SLVT; do
    models+=(--lib "$platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*")
done
python3 scripts/liberty_models.py --netlist "$netlist" "${models[@]}" \
    --skip fakeregfile_64x64 --skip fakeram7_64x256 --skip fakeram7_64x21 --out "$work/cells.v.new" \
    || fail "cell models"

# Trace the chains for the lengths and inversions that the testbench expects
python3 scripts/scan_shift_sim.py --netlist "$netlist" --top "$top" --out "$work/scan_chains.svh.new" || fail "chain trace"

# Keep generated files that did not change, so that their age does not force a new build
for generated in "$work/cells.v" "$work/scan_chains.svh"; do
    cmp -s "$generated.new" "$generated" && rm "$generated.new" || mv "$generated.new" "$generated"
done

# Build the testbench, again only when an input is newer than the binary
binary=$work/obj/Vscan_shift_sim
sources=("$work/cells.v" models/fakeregfile_64x64.v models/fakeram7_64x256.v models/fakeram7_64x21.v
    "$netlist" scripts/scan_shift_sim.sv)
stale=1
if [ -x "$binary" ]; then
    stale=0
    for source in "${sources[@]}" "$work/scan_chains.svh"; do
        [ "$source" -nt "$binary" ] && stale=1
    done
fi
if [ "$stale" -eq 1 ]; then
    echo "scan_sim: building the testbench with Verilator, which takes about five minutes"
    rm -rf "$work/obj"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_sim \
        -DSCAN_TOP="$top" -I"$work" --x-initial unique --x-assign unique --build-jobs "$threads" -Mdir "$work/obj" \
        "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
fi

# Shift from a random start state
"$binary" +verilator+rand+reset+2 +verilator+seed+"$seed" +no_macro_collision_check > "$work/run.log" 2>&1
status=$?
grep "^scan_sim:" "$work/run.log"
if [ "$status" -ne 0 ] || [ "$(grep '^scan_sim:' "$work/run.log" | tail -1)" != "scan_sim: PASS" ]; then
    tail -5 "$work/run.log"
    fail "simulation exit $status, see $work/run.log"
fi
