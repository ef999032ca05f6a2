#!/usr/bin/env bash
# usage: tools/mutant_equiv.sh NUMBER [OUT]   (OUT defaults to build/mutant_equiv/NUMBER)
# Exit: 0 when both proofs pass, 1 when one does not, 2 when a step cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."

number=${1:?usage: tools/mutant_equiv.sh NUMBER [OUT]}
mkdir -p build
out=${2:-build/mutant_equiv/$number}
mkdir -p "$out"
# eqcheck refuses paths through links
out=$(realpath "$out")
project=$(pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}

for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || { echo "mutant_equiv: $tool is not installed"; exit 2; }
done
[ -f build/cells/dont_use.txt ] || { echo "mutant_equiv: no build/cells/dont_use.txt (make cells)"; exit 2; }

# MUTATED COPY
python3 scripts/mutants/apply_mutant.py "$number" "$out/copy" || exit 2

# PROOF SCOPE
# The whole design, or one unit whose outputs already hide the mutation (files, clock and an
# active-high synchronous reset given in the mutant's entry).
read -r top clock reset files < <(python3 -c '
import json, sys
entry = [e for e in json.load(open("tests/cases/mutants.json")) if e["number"] == int(sys.argv[1])][0]
proof = entry.get("proof")
if proof is None:
    sys.exit("mutant %s has no proof entry" % sys.argv[1])
print(proof["top"], proof.get("clock", "-"), proof.get("reset", "-"), " ".join(proof.get("files", [])))
' "$number") || exit 2

# LIBRARIES
# The same slow-corner views as the project's equivalence step, macros last.
libraries=()
for vt in LVT RVT SLVT; do
    for lib in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
        case "$lib" in *_FAKE.lib) ;; *) libraries+=("$(realpath "$lib")") ;; esac
    done
done
for macro in fakeram7_2048x39 fakeram7_64x256 fakeram7_128x64; do
    libraries+=("$(realpath "$lib_dir/$macro.lib")")
done
lib_options=()
liberty_list=
for lib in "${libraries[@]}"; do
    lib_options+=(--lib "$lib")
    liberty_list="$liberty_list${liberty_list:+, }'$lib'"
done

# SYNTHESIS OF THE MUTANT
mkdir -p "$out/synth"
[ -n "$files" ] || files=$(cd "$out/copy" && ls rtl/*.v | tr '\n' ' ')
(cd "$out/copy" && SYNTH_OUT="$out/synth" SYNTH_SOURCES="$files" SYNTH_TOP="$top" \
    SYNTH_SDC="$project/constraints/dcmp_flow.sdc" CELLS_DONT_USE="$project/build/cells/dont_use.txt" \
    SYNTH_THREADS=4 gatesyn "$project/tools/synth.tcl" > "$out/synth/synth.log" 2>&1) || {
    tail -n 20 "$out/synth/synth.log"
    echo "mutant_equiv: synthesis of mutant $number failed"
    exit 2
}

# PROOFS
# original: the mutant's netlist against the original RTL; mutant: the same netlist against the
# mutated RTL, which shows that synthesis kept the mutation.
status=0
for side in original mutant; do
    job="$out/$side"
    rm -rf "$job"
    mkdir -p "$job/in"
    if [ "$side" = original ]; then base=$project; else base=$out/copy; fi
    sources=()
    for file in $files; do sources+=("$base/$file"); done
    if [ "$top" = dcmp ]; then
        gatesyn ref --top dcmp "${lib_options[@]}" --remove-port scan_out --findings "$job/in/ref.findings" \
            -o "$job/in/ref.v" "${sources[@]}" > "$job/ref.log" 2>&1 || { tail -n 20 "$job/ref.log"; exit 2; }
        python3 tools/eqcheck/remove_ports.py "$out/synth/dcmp.v" "$job/in/net.v" dcmp scan_out || exit 2
    else
        gatesyn ref --top "$top" "${lib_options[@]}" --findings "$job/in/ref.findings" \
            -o "$job/in/ref.v" "${sources[@]}" > "$job/ref.log" 2>&1 || { tail -n 20 "$job/ref.log"; exit 2; }
        cp "$out/synth/dcmp.v" "$job/in/net.v"
    fi
    cp -r "$out/synth/stages" "$job/in/stages"
    # an x, undriven net or full or parallel case in the RTL lets the netlist take any value there
    if grep -qE "^(x|undriven|full_case|parallel_case) " "$job/in/ref.findings"; then golden_x=dont_care; else golden_x=free; fi
    # the whole design takes the project's own job; a unit has one clock and one reset
    sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
        -e "s|@GOLDEN_X@|$golden_x|" tools/eqcheck/job.yaml.in > "$job/job.yaml"
    if [ "$top" != dcmp ] && [ "$clock" != - ]; then
        sed -i -e "s|'dcmp'|'$top'|g" -e "s|^clock:.*|clock: [$clock]|" -e "/^control_rule:/d" \
            -e "/^constants:/d" -e "s|^reset:.*|reset: {$reset: 1}|" -e "s|^reset_cycles:.*|reset_cycles: 2|" "$job/job.yaml"
    elif [ "$top" != dcmp ]; then
        # a unit without registers is compared output by output, with no clock or reset
        sed -i -e "s|'dcmp'|'$top'|g" -e "s|^mode:.*|mode: strict|" -e "/^clock:/d" -e "/^control_rule:/d" \
            -e "/^constants:/d" -e "/^reset:/d" -e "/^reset_cycles:/d" "$job/job.yaml"
    fi
    (cd "$job" && eqcheck --config job.yaml > run.log 2>&1)
    result=$?
    echo "mutant $number, netlist against the $side RTL: eqcheck exit $result"
    grep -E "Verdict|PASS|FAIL" "$job/run.log" | tail -n 3
    [ "$result" -eq 0 ] || status=1
done

if [ "$status" -eq 0 ]; then echo "mutant $number: equivalent"; else echo "mutant $number: not proved"; fi
exit $status
