#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

level="${1:?level: partition or top}"
netlist="${2:?netlist of the level}"
case "$level" in
    partition) module=lds_partition ;;
    top) module=lds_top ;;
    *) echo "SCAN ERROR unknown level $level"; exit 2 ;;
esac
partition_netlist="${3:-build/signoff/lds_partition/layout/final.v}"
out="${SCAN_BUILD:-build/checks/scan_$level}"
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"

# INPUTS
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "SCAN ERROR $tool is not installed"; exit 1; }
done
inputs=("$netlist" tb/models/fakeram7_256x32.v tb/models/fakeregfile_64x64.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [ "$level" = top ]; then
    inputs+=("$partition_netlist")
fi
for file in "${inputs[@]}"; do
    [ -s "$file" ] || { echo "SCAN ERROR missing $file"; exit 1; }
done
mkdir -p "$out"

# CHAINS FROM THE NETLIST
python3 tests/scan/scan_chains.py --level "$level" --netlist "$netlist" --partition-netlist "$partition_netlist" \
    --cells "$cells" --models tb/models --expected "$out/expected.hex" | tee "$out/chains.txt"
grep -q "^traced" "$out/chains.txt" || exit 1
chains=$(wc -l < "$out/expected.hex")

# SIMULATION NETLISTS
# The kit models only the regular threshold voltage, and every flavor behaves alike. Scan flops go through a
# wrapper that gives them a clock-to-output delay.
to_simulation() {
    sed -E -e 's/^( *)SDFHx[0-9]+_ASAP7_75t_(R|L|SL) /\1scan_shift_flop /' \
        -e 's/^( *)([A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1\2R /' "$1" > "$2"
}
to_simulation "$netlist" "$out/$module.v"
sources=("$out/$module.v")
if [ "$level" = top ]; then
    to_simulation "$partition_netlist" "$out/lds_partition.v"
    sources+=("$out/lds_partition.v")
fi

# COMPILE AND RUN
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    -P scan_shift_tb.TOP_LEVEL=$([ "$level" = top ] && echo 1 || echo 0) -P scan_shift_tb.CHAINS="$chains" \
    tests/scan/scan_shift_tb.v tests/scan/scan_shift_flop.v "${sources[@]}" tb/models/*.v \
    "$cells"/asap7sc7p5t_*.v "$cells/empty.v" 2> "$out/compile.log" || { tail -n 20 "$out/compile.log"; echo "SCAN ERROR compile"; exit 1; }

status=0
timeout 900 vvp -n "$out/scan_shift.vvp" +expected="$out/expected.hex" > "$out/scan_shift.log" || status=$?
grep -E "^(chain|SCAN)" "$out/scan_shift.log" || true
if [ "$status" -ne 0 ]; then
    echo "SCAN ERROR simulation stopped with status $status"
    exit 1
fi
grep -q "^SCAN PASS" "$out/scan_shift.log"
