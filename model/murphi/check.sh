#!/usr/bin/env bash
# usage: check.sh MODEL.m RUN_DIR NAME EXPECT [SWITCH=value ...]
# EXPECT is "pass" or the text that the failing run must report
set -uo pipefail

model=$1
dir=$2
name=$3
expect=$4
shift 4
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$dir"
cp "$model" "$dir/$name.m"
for setting in "$@"; do
    switch=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $switch: " "$dir/$name.m" || { echo "$name: FAIL, no switch $switch in $model"; exit 1; }
    sed -i "s/^  $switch: .*;/  $switch: $value;/" "$dir/$name.m"
done

# failing runs use one thread unless told otherwise, so that the trace is a shortest one
if [ "$expect" != pass ]; then
    threads=${MODEL_FAIL_THREADS:-1}
fi

rumur --threads "$threads" --deadlock-detection stuck -o "$dir/$name.c" "$dir/$name.m" > "$dir/$name.rumur.log" 2>&1 \
    || { echo "$name: FAIL, rumur did not generate the verifier"; cat "$dir/$name.rumur.log"; exit 1; }
cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread > "$dir/$name.cc.log" 2>&1 \
    || { echo "$name: FAIL, the verifier did not compile"; cat "$dir/$name.cc.log"; exit 1; }

start=$(date +%s)
timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$dir/$name.log" | tail -1 | awk '{print $1, $2}')

if [ $status -eq 124 ]; then
    echo "$name: FAIL, time-out after $limit s"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$dir/$name.log"; then
        echo "$name: pass, $states in $seconds s"
        exit 0
    fi
    echo "$name: FAIL, see $dir/$name.log"
    grep -m3 -E "failed|violated|deadlock|error" "$dir/$name.log"
    exit 1
fi
if [ $status -ne 0 ] && grep -qF "$expect" "$dir/$name.log"; then
    echo "$name: fails as it must ($expect) after $seconds s"
    exit 0
fi
echo "$name: FAIL, expected \"$expect\" (exit $status), see $dir/$name.log"
exit 1
