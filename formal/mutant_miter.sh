#!/usr/bin/env bash
# Mutant miter of one module

set -uo pipefail

if [[ $# -lt 1 ]]; then
    echo "usage: mutant_miter.sh NAME [SECONDS, or 0 to build the miters alone]" >&2
    echo "exit: 0 proved equal, 1 counterexample at the outputs, 2 no answer" >&2
    exit 2
fi
name=$1
limit=${2:-1200}
work=build/formal/mutant_$name

# Keep the temporary folder short, because abc can hang under a long one
export TMPDIR=/tmp

# Write the mutant copy and the wrappers
rm -rf "$work"
mkdir -p "$work"
if ! python3 formal/mutants.py "$name" "$work"; then
    echo "miter: FAIL $name, no mutant copy"
    exit 2
fi
setting() {
    python3 -c "import json, sys; value = json.load(open('$work/mutant.json'))['$1']; \
print(' '.join(value) if isinstance(value, list) else value)"
}
module=$(setting module)
top=$(setting top)
lanes=$(setting lanes)
sources=$(setting sources)
gated=$(setting gated)
harness=()
if [[ $top != "$module" ]]; then
    harness=("$(setting harness)" "$work/${top}_mutant.sv")
fi

# Cut the memories out of both copies: their pins become outputs and their read data inputs,
# which both copies share. Only the first miter compares the pins, so only it proves equality.
{ sed -n '/^module/,/^);/p' rtl/sram_2p_512x32.sv; printf '\nendmodule\n'; } > "$work/sram_2p_512x32.sv"

# Leave the clock gate cell empty, so that its pins stay in the netlist
printf 'module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);\nendmodule\n' \
    > "$work/sg13g2_slgcp_1.sv"

echo "miter: $name, reading $top"
# shellcheck disable=SC2086
if ! yosys -q -l "$work/read.log" -p "
    read_slang -j 1 --ignore-assertions --empty-blackboxes rtl/iwf_pkg.sv $work/sram_2p_512x32.sv \
        $work/sg13g2_slgcp_1.sv $sources rtl/$module.sv $work/${module}_mutant.sv ${harness[*]} $work/seen.sv \
        --top ${top}_seen --top ${top}_mutant_seen
    proc
    expose -evert t:sram_2p_512x32
    $([[ $gated == True ]] && echo 'flatten -nocleanup; opt_clean')
    write_rtlil $work/cut.il"; then
    echo "miter: FAIL $name, reading failed, see $work/read.log"
    exit 2
fi

# Clock each flop behind a gate with the free clock and the gate's enable, since the proof
# steps every flop in every cycle and would otherwise ignore the gate
if [[ $gated == True ]]; then
    if ! python3 formal/gated_flops.py "$work/cut.il" "$work/cut.il"; then
        echo "miter: FAIL $name, no gated flops"
        exit 2
    fi
fi

echo "miter: $name, building the miters of $top"
if ! yosys -q -l "$work/miter.log" -p "
    read_rtlil $work/cut.il
    design -save cut
    miter -equiv -flatten -make_assert -make_outputs ${top}_seen ${top}_mutant_seen miter
    hierarchy -top miter
    write_rtlil $work/pins.il
    design -load cut
    delete -output w:*.u_sram.*
    miter -equiv -flatten -make_assert -make_outputs ${top}_seen ${top}_mutant_seen miter
    hierarchy -top miter
    write_rtlil $work/outputs.il"; then
    echo "miter: FAIL $name, miter build failed, see $work/miter.log"
    exit 2
fi

if [[ $limit -eq 0 ]]; then
    echo "miter: $name, miters built in $work"
    exit 0
fi

# Run PDR on one miter from the reset state, which is all zeros in these modules
prove() {
    local miter=$1
    cat > "$work/$miter.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil $miter.il
setundef -init -zero
prep -top miter

[files]
$work/$miter.il
EOF
    local started
    started=$(date +%s)
    timeout "$limit" sby -f -d "$work/$miter" "$work/$miter.sby" > "$work/$miter.log" 2>&1
    seconds=$(( $(date +%s) - started ))
    if grep -q "DONE (PASS" "$work/$miter.log"; then
        result=pass
    elif grep -q "DONE (FAIL" "$work/$miter.log" && [[ -f $work/$miter/engine_0/trace.vcd ]]; then
        result=fail
    else
        result=none
    fi
}

# Prove the outputs and the memory pins equal
echo "miter: $name, proving the outputs and memory pins equal (limit $limit s)"
prove pins
case $result in
    pass)
        echo "miter: $name proved equal at the outputs and memory pins by PDR in $seconds s"
        exit 0 ;;
    none)
        echo "miter: FAIL $name, no answer after $seconds s, see $work/pins.log"
        exit 2 ;;
esac
echo "miter: $name differs at the outputs or memory pins ($seconds s)"

# Find a difference at the outputs alone
echo "miter: $name, searching for a difference at the outputs"
prove outputs
case $result in
    pass)
        echo "miter: FAIL $name differs only at the memory pins, proved equal at the outputs in $seconds s"
        exit 2 ;;
    none)
        echo "miter: FAIL $name, no answer at the outputs after $seconds s, see $work/outputs.log"
        exit 2 ;;
esac
echo "miter: $name differs at the outputs, counterexample in $seconds s"
# shellcheck disable=SC2086
python3 formal/miter_trace.py "$work/outputs/engine_0/trace.vcd" --lanes $lanes | tee "$work/trace.txt"
exit 1
