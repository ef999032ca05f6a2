#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=rtl
build=build/fault
jobs=4
site_seconds=60
broken_sites=
directed=()
directed_only=()
only=

usage() {
    echo "usage: scripts/fault/run.sh [--break-checker [SITES]] [--rtl DIR] [--jobs N] [--directed [CASE=]REGISTER]... [--directed-only] [--only PATTERN]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --break-checker)
            broken_sites=4
            if [ $# -ge 2 ] && [[ $2 =~ ^[0-8](,[0-8])*$ ]]; then
                broken_sites=$2
                shift
            fi
            ;;
        --rtl) [ $# -ge 2 ] || usage; rtl=$2; shift ;;
        --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
        --directed) [ $# -ge 2 ] || usage; directed+=(--directed "$2"); shift ;;
        --directed-only) directed_only=(--directed-only) ;;
        --only) [ $# -ge 2 ] || usage; only=$2; shift ;;
        *) usage ;;
    esac
    shift
done

# BROKEN CHECKER
# A copy of the RTL with some of the copier's residue comparisons tied off, by check site
# (0 write pointer, 1 source pointer, 2 offset, 3 literal length, 4 match length, 5 to 8 the
# next entry's source pointer, offset, literal length and match length). A flip that only
# that comparison would see must end undetected and be reported as a failure.
if [ -n "$broken_sites" ]; then
    build=build/fault/broken_${broken_sites//,/_}
    rm -rf "$build/rtl"
    mkdir -p "$build"
    cp -r "$rtl" "$build/rtl"
    rtl=$build/rtl
    compare='assign cp_chk_err\[site\] = cp_chk_live\[site\] & (residue != cp_chk_res\[2\*site +: 2\]);'
    if [ "$(grep -c "$compare" "$rtl/dcmp_check.v" || true)" -ne 1 ]; then
        echo "FAIL the copier comparison to tie off was not found in dcmp_check.v"
        exit 1
    fi
    tie=
    for number in ${broken_sites//,/ }; do
        tie="$tie \\& (site != $number)"
    done
    sed -i "s/$compare/assign cp_chk_err[site] = cp_chk_live[site] \\& (residue != cp_chk_res[2*site +: 2])$tie;/" \
        "$rtl/dcmp_check.v"
    grep -q "(site != ${broken_sites##*,});" "$rtl/dcmp_check.v" || { echo "FAIL the tie-off patch did not apply"; exit 1; }
    echo "checker broken: copier check sites $broken_sites tied off in $rtl/dcmp_check.v"
fi

generated=$build/generated
logs=$build/logs
rm -rf "$logs"
mkdir -p "$generated" "$logs"

# SITES AND JOB
python3 scripts/fault/find_sites.py --rtl "$rtl" --out "$generated" "${directed[@]}" "${directed_only[@]}"
python3 scripts/fault/make_job.py --out "$generated"
sites_file=$generated/sites.txt
[ -r "$sites_file" ] || { echo "FAIL site list $sites_file unreadable"; exit 1; }
mapfile -t sites < <(grep -v '^#' "$sites_file" || true)
if [ "${#sites[@]}" -eq 0 ]; then
    echo "FAIL site list $sites_file is empty"
    exit 1
fi

# A subset of the sites, by an extended pattern on their lines in the site list
if [ -n "$only" ]; then
    mapfile -t sites < <(printf '%s\n' "${sites[@]}" | grep -E -- "$only" || true)
    if [ "${#sites[@]}" -eq 0 ]; then
        echo "FAIL no site matches $only"
        exit 1
    fi
    echo "only the ${#sites[@]} sites that match $only"
fi

# BUILD
sources=("$rtl"/model/*.v "$rtl"/*.v)
start=$SECONDS
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module dcmp_fault_tb -I"$generated" -Mdir "$build/obj" -o dcmp_fault_tb \
    "${sources[@]}" tb/fault/dcmp_fault_tb.sv > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "FAIL bench build"
    exit 1
}
echo "built in $((SECONDS - start)) s, ${#sites[@]} sites"

# JOBS WITHOUT A FLIP
# Every job must decode clean before its sites mean anything.
binary=$(realpath "$build/obj/dcmp_fault_tb")
job_count=$(sed -n 's/^localparam int JOBS = \([0-9]*\);$/\1/p' "$generated/job.svh")
[ -n "$job_count" ] || { echo "FAIL no job count in $generated/job.svh"; exit 1; }
for ((job = 0; job < job_count; job++)); do
    verdict=$(cd "$generated" && timeout "$site_seconds" "$binary" +clean "+job=$job" 2>&1 | grep -m 1 '^FAULT ' | sed 's/^FAULT //' || true)
    echo "job $job without a flip: ${verdict:-FAIL no verdict}"
    case "$verdict" in
        PASS*) ;;
        *) echo "FAIL job $job does not decode clean"; exit 1 ;;
    esac
done

# RUNS
# Each site runs in the generated folder, where the job's data files are, under a time limit.
run_site() {
    local index=$1
    local log
    log=$(realpath "$2")/site_$index.log
    local status=0
    (cd "$3" && timeout "$4" "$5" "+site=$index") > "$log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "FAULT FAIL time limit of $4 s reached" >> "$log"
    fi
}
export -f run_site
start=$SECONDS
printf '%s\n' "${sites[@]}" | awk '{print $1}' |
    xargs -P "$jobs" -I{} bash -c 'run_site "$@"' _ {} "$logs" "$generated" "$site_seconds" "$binary"

# REPORT
passed=0
failed=0
summary=$build/summary.txt
: > "$summary"
for line in "${sites[@]}"; do
    read -r index kind module instance register bit <<< "$line"
    verdict=$(grep -m 1 '^FAULT ' "$logs/site_$index.log" 2>/dev/null | sed 's/^FAULT //' || true)
    [ -n "$verdict" ] || verdict="FAIL no verdict: $(tail -n 1 "$logs/site_$index.log" 2>/dev/null || echo 'no log')"
    case "$verdict" in
        PASS*) passed=$((passed + 1)); result=PASS ;;
        *) failed=$((failed + 1)); result=FAIL ;;
    esac
    printf 'site %3d  %-7s %s.%s[%d]  %s\n' "$index" "$kind" "$instance" "$register" "$bit" "$verdict"
    echo "$kind $instance.${register%_q} $result" >> "$summary"
done
echo "ran in $((SECONDS - start)) s"
echo
printf '%-8s %-62s %6s %6s %6s\n' kind register sites passed failed
awk '{
    key = $1 " " $2
    if (!(key in total)) order[++count] = key
    total[key]++
    if ($3 == "PASS") good[key]++
} END {
    for (i = 1; i <= count; i++) {
        split(order[i], part, " ")
        printf "%-8s %-62s %6d %6d %6d\n", part[1], part[2], total[order[i]], good[order[i]], total[order[i]] - good[order[i]]
    }
}' "$summary"
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
