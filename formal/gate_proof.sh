#!/usr/bin/env bash
# Clock request proof of one line engine

set -uo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: gate_proof.sh ROOT ENGINE [STALE_REGISTER...]" >&2
    exit 2
fi
root=$1
engine=$2
shift 2
stale=("$@")
harness=${engine%_engine}_gate
work=$root/build/formal
status=0

mkdir -p "$work"
cd "$root/formal" || { echo "gate: FAIL $engine, no folder $root/formal"; exit 1; }

# Read the engine's sources from its proof's file list
sources=$(sed -n 's#^\.\./\(rtl/.*\.sv\)$#../\1#p' "$harness.sby")
if [[ -z $sources ]]; then
    echo "gate: FAIL $engine, no RTL sources in $harness.sby"
    exit 1
fi

# Elaborate the engine and list its registers
echo "gate: $engine, elaborating"
if ! yosys -q -l "../build/formal/$engine.yosys.log" -p "read_slang -j 1 --ignore-assertions $(echo $sources) --top $engine; \
    hierarchy -top $engine; proc; flatten; setattr -set keep 1 t:\$*ff t:\$*ffe; opt_clean; write_json ../build/formal/$engine.json"; then
    echo "gate: FAIL $engine, elaboration failed"
    exit 1
fi
stale_list=$(IFS=,; echo "${stale[*]}")
if ! python3 held_registers.py "../build/formal/$engine.json" "$(echo "$sources" | grep "/$engine.sv$")" "$engine" \
    "../build/formal/${engine}_held.svh" --stale "$stale_list"; then
    echo "gate: FAIL $engine, register list"
    exit 1
fi

# Run one task of the proof, and keep its log
run_task() {
    local task=$1
    local started
    started=$(date +%s)
    echo "gate: $engine, task $task"
    sby -f -d "../build/formal/${engine}_$task" "$harness.sby" "$task" > "../build/formal/${engine}_$task.log" 2>&1
    task_status=$?
    task_seconds=$(( $(date +%s) - started ))
    task_log=../build/formal/${engine}_$task.log
}

# Reach a gated cycle on an enabled link
run_task cover
if [[ $task_status -eq 0 ]] && grep -q "DONE (PASS" "$task_log"; then
    echo "gate: $engine cover, gated cycle reached in $task_seconds s"
else
    echo "gate: FAIL $engine cover, no gated cycle reached, see $task_log"
    status=1
fi

# Prove that every other register and output holds without a clock request
run_task held
if [[ $task_status -eq 0 ]] && grep -q "DONE (PASS" "$task_log"; then
    echo "gate: $engine held proof, every register and output but the stale ones held, proved by PDR in $task_seconds s"
elif grep -q "failed assertion" "$task_log"; then
    grep -o "failed assertion [^ ]*_held .* step [0-9]*" "$task_log" | sort -u | while read -r _ _ name _ _ _ step; do
        echo "gate: FAIL $engine held proof, ${name##*.} fails at step $step, see $task_log"
    done
    status=1
else
    echo "gate: FAIL $engine held proof, undecided after $task_seconds s, see $task_log"
    status=1
fi

# Confirm each stale register, and that none has become held
if [[ ${#stale[@]} -gt 0 ]]; then
    run_task stale
    for name in "${stale[@]}"; do
        step=$(grep -o "failed assertion [^ ]*\.${name}_held .* step [0-9]*" "$task_log" | grep -o "[0-9]*$" | sort -n | head -1)
        if [[ -n $step ]]; then
            echo "gate: $engine, $name changes without a clock request (listed stale, step $step), left to the output proof"
            continue
        elif grep -q "DONE (FAIL\|DONE (PASS" "$task_log"; then
            echo "gate: FAIL $engine, $name is listed as stale but held, so remove it from the list"
        else
            echo "gate: FAIL $engine, stale task undecided after $task_seconds s, see $task_log"
        fi
        status=1
    done
fi

if [[ $status -eq 0 ]]; then
    echo "gate: pass $engine"
fi
exit $status
