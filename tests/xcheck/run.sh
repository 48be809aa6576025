#!/usr/bin/env bash
# Four-state simulation of lds_top: no control output may be unknown after reset.
# Usage: tests/xcheck/run.sh BUILD_DIR [plusargs...]
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${1:-build/xcheck}"
shift || true
mkdir -p "$out"

cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

iverilog -g2012 -o "$out/xcheck.vvp" -I rtl -s lds_xcheck_tb \
    tests/xcheck/lds_xcheck_tb.v rtl/*.v tb/models/*.v "$cells"

vvp -n "$out/xcheck.vvp" "$@" > "$out/xcheck.log"
grep -E "^unknown|^XCHECK" "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log"
