#!/bin/bash
# ---------------------------------------------------------------------------
# run_all.sh   Every reading session of revb-05, two at a time
# ---------------------------------------------------------------------------
set -u
here=$(cd "$(dirname "$0")" && pwd)
export PROJECT_ROOT=${PROJECT_ROOT:-$(cd "$here/../.." && pwd)}
work=${READINGS_WORK:-$PROJECT_ROOT/build/revb/readings}
mkdir -p "$work"

session() {
    local level=$1 mode=$2 corner=$3 tasks=$4
    local prefix=$work/${level}_${mode}_${corner}
    LEVEL=$level MODE=$mode CORNER=$corner TASKS="$tasks" OUT_PREFIX=$prefix \
        openroad -no_splash -no_init -threads 4 -exit "$here/run_level.tcl" > "$prefix.log" 2>&1
    echo "$level $mode $corner: exit $? $(tail -1 "$prefix.log")"
}

pairs=(
    "dpd_top func SS hold_paths memory_pins"   "dpd_top func FF hold_paths memory_pins"
    "dpd_top func TT"                          "dpd_top shift SS scan_hops"
    "dpd_top shift TT scan_hops"               "dpd_top shift FF scan_hops hold_paths"
    "dpd_channel func SS memory_pins"          "dpd_channel func FF memory_pins"
    "dpd_channel func TT"                      "dpd_channel shift SS scan_hops"
    "dpd_channel shift TT scan_hops"           "dpd_channel shift FF scan_hops"
)
for ((at = 0; at < ${#pairs[@]}; at += 2)); do
    for entry in "${pairs[at]}" "${pairs[at + 1]}"; do
        read -r level mode corner tasks <<< "$entry"
        session "$level" "$mode" "$corner" "${tasks:-}" &
    done
    wait
done
