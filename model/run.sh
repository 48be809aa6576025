#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model}
limit=300                       # seconds for all runs of one model
failed=0
mkdir -p "$work"

for tool in rumur cc python3; do
    if ! command -v $tool >/dev/null; then
        echo "MODEL FAIL: $tool not found"
        exit 1
    fi
done

# model variant with constants set, NAME=VALUE
variant() {
    local source=$1 name=$2
    shift 2
    local script=()
    for setting in "$@"; do
        script+=(-e "s/^\(  ${setting%%=*}: \)[a-z0-9]*;/\1${setting#*=};/")
    done
    sed "${script[@]}" "$here/$source" > "$work/$name.m"
    for setting in "$@"; do
        if ! grep -q "^  ${setting%%=*}: ${setting#*=};" "$work/$name.m"; then
            echo "MODEL FAIL: $name: constant ${setting%%=*} not found"
            return 1
        fi
    done
    rumur --colour off --threads 2 --deadlock-detection "$deadlock" \
        "$work/$name.m" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1 &&
        cc -O2 -mcx16 "$work/$name.c" -o "$work/$name" -lpthread
}

# expect is "pass" or a pattern that the first error must match
check() {
    local name=$1 expect=$2 left=$((limit - SECONDS))
    if [ $left -le 0 ]; then
        echo "MODEL FAIL: $name not run, time limit reached"
        failed=1
        return
    fi
    timeout $left "$work/$name" > "$work/$name.log" 2>&1
    local status=$?
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$work/$name.log")
    if [ $status -eq 124 ]; then
        echo "MODEL FAIL: $name ran past the time limit"
        failed=1
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            echo "model pass: $name: $states"
        else
            echo "MODEL FAIL: $name: $(grep -m1 -A2 'error trace for' "$work/$name.log" | tail -1)$(grep -m1 'not hit' "$work/$name.log")"
            failed=1
        fi
    else
        if [ $status -ne 0 ] && grep -A2 'error trace for' "$work/$name.log" | grep -Eq "$expect"; then
            echo "model counterexample as expected: $name: $(grep -m1 -A2 'error trace for' "$work/$name.log" | tail -1 | sed 's/^\s*//')"
        else
            echo "MODEL FAIL: $name did not give the expected counterexample ($expect)"
            failed=1
        fi
    fi
}

# MESSAGE MODEL
SECONDS=0
deadlock=stuck
variant lds_messages.m messages_data PROGRAM=2 || failed=1
check messages_data pass
variant lds_messages.m messages_queues PROGRAM=4 ALL_LANES=false || failed=1
check messages_queues pass
variant lds_messages.m messages_no_sequencer_rule PROGRAM=4 ALL_LANES=false SEQUENCER_RULE=false || failed=1
check messages_no_sequencer_rule 'deadlock'
variant lds_messages.m messages_no_bank_busy PROGRAM=2 BANK_BUSY_RULE=false || failed=1
check messages_no_bank_busy 'atomic write'
echo "message model: ${SECONDS}s"

# PIPELINE MODEL
SECONDS=0
deadlock=off
variant lds_pipeline.m pipeline_reset BIST_RUNS=0 || failed=1
check pipeline_reset pass
variant lds_pipeline.m pipeline_bist RESETS=0 || failed=1
check pipeline_bist pass
variant lds_pipeline.m pipeline_no_bank_busy RESETS=0 BIST_RUNS=0 BANK_BUSY_RULE=false || failed=1
check pipeline_no_bank_busy 'atomic write'
variant lds_pipeline.m pipeline_lane_register_write RESETS=0 BIST_RUNS=0 BANK_REGISTER_WRITE=false || failed=1
check pipeline_lane_register_write 'in-order execution'
variant lds_pipeline.m pipeline_no_clamp RESETS=0 BIST_RUNS=0 CLAMP_RULE=false || failed=1
check pipeline_no_clamp 'holds an entry|not free'
variant lds_pipeline.m pipeline_no_reload_wait RESETS=0 BIST_RUNS=0 RELOAD_RULE=false || failed=1
check pipeline_no_reload_wait 'watermark|in-order execution'
variant lds_pipeline.m pipeline_no_discard ALL_LANES=false RESETS=0 DISCARD_RULE=false || failed=1
check pipeline_no_discard 'BIST entry drains'
echo "pipeline model: ${SECONDS}s"

# REFERENCE MODEL
if python3 "$here/lds_ref.py" --self-test > "$work/lds_ref.log" 2>&1; then
    echo "model pass: lds_ref self-test"
else
    echo "MODEL FAIL: lds_ref self-test"
    failed=1
fi
if python3 "$here/lds_ref.py" --self-test --wrong > "$work/lds_ref_wrong.log" 2>&1; then
    echo "MODEL FAIL: lds_ref self-test passed a wrong expectation"
    failed=1
else
    echo "model counterexample as expected: lds_ref self-test with --wrong"
fi

if [ $failed -ne 0 ]; then
    echo "MODEL FAIL"
    exit 1
fi
echo "MODEL PASS"
