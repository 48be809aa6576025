#!/usr/bin/env bash
# Every check that runs on each landing, in four parallel streams.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

# FUNCTION STREAMS
top_function_stream() {
    signoff run signoff/lds_top.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_top_function &&
    make xcheck &&
    make reload-check
}

partition_function_stream() {
    signoff run signoff/lds_partition.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_partition_function
}

# PARTITION STREAM
partition_stream() {
    make partition-place &&
    signoff run signoff/lds_partition.toml --early build/partition/3_place.odb -j 4 --out build/signoff/ci_partition_early &&
    make floorplan-check &&
    make supply-check
}

# TOP STREAM
# The top is synthesized against a stand-in abstract of the partition's ports, so it
# does not wait for the partition stream.
top_stream() {
    mkdir -p build/ci/no_partition &&
    make top-synth TOP_PARTITION_BUILD=build/ci/no_partition &&
    signoff run signoff/lds_top.toml --early build/top/1_synth.v -j 4 --out build/signoff/ci_top_early &&
    make read-legs-check
}

top_function_stream >"$log/top_function.log" 2>&1 &
top_function_pid=$!
partition_function_stream >"$log/partition_function.log" 2>&1 &
partition_function_pid=$!
partition_stream >"$log/partition.log" 2>&1 &
partition_pid=$!
top_stream >"$log/top.log" 2>&1 &
top_pid=$!

status=0
for stream in top_function partition_function partition top; do
    pid_name="${stream}_pid"
    if wait "${!pid_name}"; then
        echo "PASS $stream"
    else
        echo "FAIL $stream"
        status=1
    fi
    tail -n 40 "$log/$stream.log"
done

# VERDICTS
grep -h "^SIGNOFF" "$log"/*.log || true
exit $status
