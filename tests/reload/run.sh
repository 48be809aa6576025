#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${1:-build/reload}"
shift || true
mkdir -p "$out"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module lds_reload_tb --Mdir "$out/obj" -o reload -j 2 \
    --MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Itb -Irtl \
    rtl/*.v tb/models/*.v tb/lds_tb.sv tests/reload/lds_reload_tb.sv > "$out/build.log" 2>&1 ||
    { tail -n 20 "$out/build.log"; echo "RELOAD CHECK FAIL no build"; exit 1; }

# RUN
if [ $# -eq 0 ]; then
    set -- +test=reset_reload
fi
"$out/obj/reload" +verilator+seed+1 "$@" +period_ns=1 > "$out/reload.log" 2>&1 || true
grep -E "^ERROR|^BENCH|^RELOAD|^reload monitor" "$out/reload.log"
grep -q "^BENCH PASS" "$out/reload.log" && ! grep -q "^BENCH FAIL" "$out/reload.log" && grep -qx "RELOAD CHECK PASS" "$out/reload.log"
