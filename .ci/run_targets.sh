#!/usr/bin/env bash
# runs make targets in lanes side by side, goes on after a failure, and ends with a count
# Words: lane=NAME starts a lane, whose steps run in order; after=STEP waits for a step of another lane,
# and skips the rest of the lane if that step failed; VAR=VALUE and -OPTION are passed to make for the
# lane's later steps; any other word is a target. A list without lane= is one lane.
set -u

logs=build/ci/logs
state=$(mktemp -d)
trap 'rm -rf "$state"' EXIT
trap 'kill $(jobs -p) 2>/dev/null; exit 130' INT TERM
mkdir -p "$logs"
origin=$(date +%s)
TIMEFORMAT='%U %S'
echo "=== CI on $(nproc) cores, load $(cut -d' ' -f1-3 /proc/loadavg)"

# lanes
lanes=()
names=()
steps=()
current=-1
for word in "$@"; do
    case "$word" in
        lane=*)
            current=$((current + 1))
            names[current]=${word#lane=}
            lanes[current]=""
            ;;
        *)
            if [ "$current" -lt 0 ]; then
                current=0
                names[0]=main
                lanes[0]=""
            fi
            lanes[current]+="$word "
            case "$word" in
                after=* | *=* | -*) ;;
                *) steps+=("$word") ;;
            esac
            ;;
    esac
done

# every awaited step must be one of the steps, and no step may run twice, since its log and result
# are kept by name
for lane in "${lanes[@]}"; do
    for word in $lane; do
        case "$word" in
            after=*)
                wanted=${word#after=}
                found=0
                for step in "${steps[@]}"; do [ "$step" = "$wanted" ] && found=1; done
                [ "$found" -eq 1 ] || { echo "CI plan: $word names no step"; exit 2; }
                ;;
        esac
    done
done
duplicates=$(printf '%s\n' "${steps[@]}" | sort | uniq -d)
[ -z "$duplicates" ] || { echo "CI plan: steps listed twice: $duplicates"; exit 2; }

# output of steps that run side by side is printed whole, a step at a time
say() {
    {
        flock 9
        cat
    } 9> "$state/print.lock"
}

run_lane() {
    local name=$1
    shift
    local args=() word start end status cpu
    local blocked=""
    for word in "$@"; do
        case "$word" in
            after=*)
                local wanted=${word#after=}
                until [ -f "$state/$wanted.result" ]; do sleep 2; done
                if [ "$(cut -d' ' -f1 "$state/$wanted.result")" != passed ]; then
                    blocked=$wanted
                fi
                ;;
            *=* | -*)
                args+=("$word")
                ;;
            *)
                start=$(date +%s)
                if [ -n "$blocked" ]; then
                    echo "not-run 0 $((start - origin)) $name 0" > "$state/$word.result"
                    echo "=== $word NOT RUN, since $blocked failed" | say
                    continue
                fi
                echo "=== $word started at +$((start - origin)) s in lane $name: make ${args[*]+${args[*]} }$word" | say
                if { time make --no-print-directory "${args[@]}" "$word" > "$logs/$word.log" 2>&1; } 2> "$state/$word.cpu"; then
                    status=passed
                else
                    status=FAILED
                fi
                end=$(date +%s)
                cpu=$(awk '{printf "%.0f", $1 + $2}' "$state/$word.cpu")
                echo "$status $((end - start)) $((start - origin)) $name $cpu" > "$state/$word.result"
                {
                    echo "=== $word"
                    cat "$logs/$word.log"
                    echo "=== $word $status in $((end - start)) s"
                } | say
                ;;
        esac
    done
}

for index in "${!lanes[@]}"; do
    # shellcheck disable=SC2086
    run_lane "${names[index]}" ${lanes[index]} &
done
wait

# summary, in the order of the plan
passed=0
failed=0
failed_names=()
{
    echo
    printf '%-28s %-16s %8s %8s %8s  %s\n' step lane start_s time_s cpu_s result
    for step in "${steps[@]}"; do
        if [ -f "$state/$step.result" ]; then
            read -r status seconds offset lane cpu < "$state/$step.result"
        else
            status=lost seconds=0 offset=0 lane=? cpu=0
        fi
        printf '%-28s %-16s %8s %8s %8s  %s\n' "$step" "$lane" "$offset" "$seconds" "$cpu" "$status"
    done
    echo "wall time $(( $(date +%s) - origin )) s, load $(cut -d' ' -f1-3 /proc/loadavg)"
} | tee "$logs/summary.txt"
for step in "${steps[@]}"; do
    if [ -f "$state/$step.result" ] && [ "$(cut -d' ' -f1 "$state/$step.result")" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_names+=("$step")
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
