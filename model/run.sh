#!/bin/sh
# Model checks of the tile protocol and the insertion pipeline, and the throughput figure
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build_dir"
cd "$build_dir"

command -v rumur >/dev/null || { echo "FAIL rumur is not installed (apt package rumur)"; exit 1; }

# build and run one verifier; $2 is the expected outcome, pass or the invariant or assertion that must fail
check() {
    name=$1
    expect=$2
    echo "checking $name"
    rumur --deadlock-detection "$3" --threads "$threads" --output "$name.c" "$name.m"
    cc -O2 -mcx16 -o "$name" "$name.c" -lpthread
    status=0
    timeout "$limit" "./$name" > "$name.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name ran past $limit s"
        exit 1
    fi
    grep -E "states, .* rules fired" "$name.log" || true
    if [ "$expect" = pass ]; then
        if [ "$status" -ne 0 ] || ! grep -q "No error found" "$name.log"; then
            echo "FAIL $name: $(grep -m1 -E 'failed|error' "$name.log" || echo "exit $status")"
            exit 1
        fi
    elif ! grep -q -e "\"$expect\" failed" -e "Assertion failed: .*: $expect\$" "$name.log"; then
        echo "FAIL $name did not fail on \"$expect\""
        exit 1
    fi
    echo "PASS $name"
}

# variants that must fail, so that the checks are seen to work
variant() {
    sed "$3" "$model_dir/$1.m" > "$2.m"
    grep -q "$4" "$2.m" || { echo "FAIL variant $2 was not applied"; exit 1; }
}

cp "$model_dir/protocol.m" protocol.m
cp "$model_dir/insertion.m" insertion.m
variant protocol protocol_strict 's/STRICT_RECOVERY: false/STRICT_RECOVERY: true/' 'STRICT_RECOVERY: true'
variant protocol protocol_early_start 's/(raster_tile\[i\].sent > 0 & /(true \& /' '(true & raster_tile'
variant insertion insertion_one_pending 's/PENDING: 2;/PENDING: 1;/;s/CONTEXTS: 2;/CONTEXTS: 1;/;s/NEXT_READ_REACHABLE: false/NEXT_READ_REACHABLE: true/' 'NEXT_READ_REACHABLE: true'
variant insertion insertion_lost_merge 's/MERGE_WRITES_REMAINING: true/MERGE_WRITES_REMAINING: false/' 'MERGE_WRITES_REMAINING: false'
variant insertion insertion_unguarded_read 's/READ_AHEAD_GUARDED: true/READ_AHEAD_GUARDED: false/' 'READ_AHEAD_GUARDED: false'
variant insertion insertion_bypass_all 's/BYPASS_USES_LISTED: true/BYPASS_USES_LISTED: false/' 'BYPASS_USES_LISTED: false'
variant insertion insertion_next_read_pending 's/NEXT_READ_CHECKS_PENDING: true/NEXT_READ_CHECKS_PENDING: false/' 'NEXT_READ_CHECKS_PENDING: false'
variant insertion insertion_next_read_same_pixel 's/PENDING: 2;/PENDING: 1;/;s/CONTEXTS: 2;/CONTEXTS: 1;/;s/NEXT_READ_REACHABLE: false/NEXT_READ_REACHABLE: true/;s/NEXT_READ_CHECKS_ISSUING: true/NEXT_READ_CHECKS_ISSUING: false/' 'NEXT_READ_CHECKS_ISSUING: false'
variant insertion insertion_read_in_write_cycle 's/COMMANDS_WAIT_FOR_READS: true/COMMANDS_WAIT_FOR_READS: false/' 'COMMANDS_WAIT_FOR_READS: false'
three_pixels='s/PIXELS: 2;/PIXELS: 3;/;s/DEPTHS: 2;/DEPTHS: 1;/;s/NEXT_READ_REACHABLE: false/NEXT_READ_REACHABLE: true/;s/NEXT_READ_BLOCKED_REACHABLE: false/NEXT_READ_BLOCKED_REACHABLE: true/'
variant insertion insertion_three_pixels "$three_pixels" 'NEXT_READ_BLOCKED_REACHABLE: true'
variant insertion insertion_next_read_in_write_cycle "$three_pixels;s/NEXT_READ_CHECKS_PORT: true/NEXT_READ_CHECKS_PORT: false/" 'NEXT_READ_CHECKS_PORT: false'

check protocol pass stuck
check protocol_strict "recovery within one tile" stuck
check protocol_early_start "no protocol error without a fault" stuck
check insertion pass stuttering
check insertion_one_pending pass stuttering
check insertion_lost_merge "each pixel equals sequential insertion in arrival order" stuttering
check insertion_unguarded_read "walk starts from the current head" stuttering
check insertion_bypass_all "every entry on one list or free" stuttering
check insertion_next_read_pending "walk starts from the current head" stuttering
check insertion_next_read_same_pixel "walk starts from the current head" stuttering
check insertion_read_in_write_cycle "walk starts from the current head" stuttering
check insertion_three_pixels pass stuttering
check insertion_next_read_in_write_cycle "walk starts from the current head" stuttering

# throughput on the bench workload, with the plan's costs and with the RTL's
echo "running the throughput model, plan costs"
python3 "$model_dir/throughput.py" --costs plan --tiles 100
echo "running the throughput model, RTL costs, the testbench's 48-tile draw"
python3 "$model_dir/throughput.py" --costs rtl --tiles 48 --exact-mix --seed 1
echo "running the throughput model, RTL costs with the throughput change, the testbench's 48-tile draw"
python3 "$model_dir/throughput.py" --costs rtl --change --tiles 48 --exact-mix --seed 1
