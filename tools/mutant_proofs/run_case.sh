#!/bin/bash
# run_case.sh OUT TOP RESET_CYCLES PATCH GATE_LIB PDR_S BMC_FRAMES EXPECT DATA FILES...
# DATA is a comma-separated list of data register patterns for miter.py --data, or - for none
set -eo pipefail
out=$1; top=$2; cycles=$3; patch_file=$4; gate_lib=$5; pdr_s=$6; bmc_frames=$7; expect=$8; data=$9
shift 9
here=$(dirname "$0")

rm -rf "$out" && mkdir -p "$out/mutant"
cp -r rtl "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < "$patch_file"

# golden and mutant, with the lanes, the exponent unit and the row sum as boxes
for design in gold gate; do
    files=()
    for file in "$@"; do
        if [ $design = gate ] && [ -f "$out/mutant/$file" ]; then files+=("$out/mutant/$file"); else files+=("$file"); fi
    done
    yosys -q -l "$out/$design.log" -p "read_liberty -lib $gate_lib; read_slang --keep-hierarchy --top $top -G RESET_CYCLES=$cycles ${files[*]}; hierarchy -top $top; blackbox attn_lane\$* attn_exponent\$* attn_rowsum\$*; proc; flatten; delete t:\$scopeinfo; opt_clean; memory; opt -fast; techmap; opt -fast; dffunmap; setundef -zero; opt_clean; write_json $out/$design.json" > /dev/null
done

data_options=()
if [ "$data" != - ]; then
    IFS=, read -ra patterns <<< "$data"
    for pattern in "${patterns[@]}"; do data_options+=(--data "$pattern"); done
fi
python3 "$here/miter.py" --gold "$out/gold.json" --gate "$out/gate.json" --top "$top" "${data_options[@]}" \
    -o "$out/miter.json" | tee "$out/miter.log"
yosys -q -l "$out/aiger.log" -p "read_json $out/miter.json; hierarchy -top miter; aigmap; opt_clean; write_aiger -zinit -map $out/miter.aim $out/miter.aig" > /dev/null 2>&1

# a proof runs property directed reachability; a failing case looks for the counterexample by bounded search
if [ "$expect" = proved ]; then
    engine="pdr -T $pdr_s"
else
    engine="bmc3 -F $bmc_frames"
fi
yosys-abc -c "read_aiger $out/miter.aig; print_stats; strash; scorr; print_stats; $engine" > "$out/prover.log" 2>&1 || true
grep -v "^Warning" "$out/prover.log" | tail -n 4

if grep -q "^Property proved" "$out/prover.log"; then
    verdict=proved
elif grep -q "was asserted in frame" "$out/prover.log"; then
    verdict=counterexample
else
    verdict=undecided
fi
echo "$verdict" > "$out/verdict"
if [ "$verdict" != "$expect" ]; then
    echo "$(basename "$out"): $verdict, expected $expect"
    exit 1
fi
echo "$(basename "$out"): $verdict as expected"
