#!/usr/bin/env bash
# Line edge proof of the receive engine

set -uo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: edge_proof.sh ROOT" >&2
    exit 2
fi
root=$1
status=0

mkdir -p "$root/build/formal"
cd "$root/formal" || { echo "edge: FAIL e1_rx_engine, no folder $root/formal"; exit 1; }

# Run one task of the proof, and keep its log
run_task() {
    local task=$1
    local started
    started=$(date +%s)
    echo "edge: e1_rx_engine, task $task"
    sby -f -d "../build/formal/e1_rx_edge_$task" e1_rx_edge.sby "$task" > "../build/formal/e1_rx_edge_$task.log" 2>&1
    task_seconds=$(( $(date +%s) - started ))
    task_log=../build/formal/e1_rx_edge_$task.log
}

# Reach a bit after a release with the line clock high on an enabled link
run_task cover
step=$(grep -o "reached cover statement .* step [0-9]*" "$task_log" | grep -o "[0-9]*$" | head -1)
if grep -q "DONE (PASS" "$task_log" && [[ -n $step ]]; then
    echo "edge: e1_rx_engine cover, bit taken after a release with the line clock high, at step $step"
else
    echo "edge: FAIL e1_rx_engine cover, no bit after a release with the line clock high, see $task_log"
    status=1
fi

# Prove that each bit has its own real line clock edge
run_task prove
if grep -q "DONE (PASS" "$task_log"; then
    echo "edge: e1_rx_engine, a bit exactly two cycles after each real line clock edge, proved by PDR in $task_seconds s"
elif grep -q "failed assertion" "$task_log"; then
    grep -o "failed assertion [^ ]* .* step [0-9]*" "$task_log" | sort -u | while read -r _ _ name _ _ _ step; do
        echo "edge: FAIL e1_rx_engine, ${name##*.} at step $step, see $task_log"
    done
    status=1
else
    echo "edge: FAIL e1_rx_engine, proof undecided after $task_seconds s, see $task_log"
    status=1
fi

if [[ $status -eq 0 ]]; then
    echo "edge: pass e1_rx_engine"
fi
exit $status
