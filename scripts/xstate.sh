#!/usr/bin/env bash
set -uo pipefail

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$PWD/$1" ;;
    esac
}

rtl_dir=rtl
top_netlist=build/nufenen_pcg/1_synth.v
lane_netlist=build/pcg_lane/1_synth.v
work=""

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$(absolute "$2"); shift 2 ;;
        --top-netlist) top_netlist=$(absolute "$2"); shift 2 ;;
        --lane-netlist) lane_netlist=$(absolute "$2"); shift 2 ;;
        --work) work=$(absolute "$2"); shift 2 ;;
        *)
            echo "usage: $0 [--rtl DIR] [--top-netlist FILE] [--lane-netlist FILE] [--work DIR]"
            echo "FAIL arguments: unknown option $1"
            exit 2
            ;;
    esac
done

cd "$(dirname "$0")/.." || exit 1
started=$SECONDS

if [ -z "$work" ]; then
    work=$(mktemp -d "${TMPDIR:-/tmp}/xstate.XXXXXX") || { echo "FAIL setup: no work folder"; exit 1; }
    trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work" || { echo "FAIL setup: cannot make $work"; exit 1; }

# KIT MODELS
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memories=$kit/sg13g2_sram/verilog
kit_files=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

# RESULT LINES
outputs="spike_ready reg_ack reg_error drain_ready drain_rvalid drain_idle bist_done bist_fail"
outputs="$outputs pcg_lane.desc_credit pcg_lane.drain_ready pcg_lane.drain_rvalid pcg_lane.bist_fail clear"

# A case that cannot run still reports every output, so a missing line is
# never taken for a pass.
fail_case() {
    local label=$1 reason=$2
    echo "FAIL $label run: $reason" > "$work/$label.result"
    for name in $outputs; do
        echo "FAIL $label $name: not run" >> "$work/$label.result"
    done
}

# The netlists in the build folder are used only while their synthesis
# stamp matches the sources in the tree.
netlist_current() {
    local level=$1 netlist=$2 stamp=build/stamps/synth_$1
    [ -s "$netlist" ] || { echo "missing file $netlist"; return 1; }
    [ "$netlist" = "build/$level/1_synth.v" ] || return 0
    [ -f "$stamp" ] || { echo "no stamp $stamp"; return 1; }
    local sources
    sources=$( (echo rtl/pcg_pkg.sv flow/synth.tcl; ls rtl/common/*.sv rtl/lane/*.sv
        [ "$level" = nufenen_pcg ] && ls rtl/top/*.sv) | tr ' ' '\n' | sort)
    if [ "$sources" != "$(awk '{ print $2 }' "$stamp" | sort)" ] \
        || ! sha256sum --check --quiet "$stamp" > /dev/null 2>&1; then
        echo "$netlist does not match its sources (make synth)"
        return 1
    fi
    if [ "$netlist" -ot "$stamp" ]; then
        echo "$netlist is older than $stamp (make synth)"
        return 1
    fi
}

bench=tb/xstate_tb.sv
limit_seconds=300

run_case() {
    local label=$1
    shift
    local sources=("${kit_files[@]}" "$@" "$bench")
    local file

    for tool in iverilog vvp timeout; do
        command -v "$tool" > /dev/null || { fail_case "$label" "missing tool $tool"; return; }
    done
    for file in "${sources[@]}"; do
        [ -s "$file" ] || { fail_case "$label" "missing file $file"; return; }
    done

    # COMPILE
    # The cell models carry a timescale, so they go first and the netlists
    # and RTL behind them take the same one.
    timeout "$limit_seconds" iverilog -g2012 -s xstate_tb -o "$work/$label.vvp" "${sources[@]}" \
        > "$work/$label.compile.log" 2>&1
    local status=$?

    # Only two messages are accepted, both known limits of the simulator: it
    # skips the conditional paths of the kit's specify blocks, and it makes
    # an always_comb sensitive to whole vectors.
    local message
    message=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
        -e 'sorry: constant selects in always_\* processes are not fully supported' \
        "$work/$label.compile.log" | head -n 1)
    if [ $status -ne 0 ]; then
        fail_case "$label" "compile exit $status: $message"
        return
    fi
    if [ -n "$message" ]; then
        fail_case "$label" "compile message: $message"
        return
    fi

    # SIMULATE
    timeout "$limit_seconds" vvp -n "$work/$label.vvp" "+label=$label" > "$work/$label.sim.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        fail_case "$label" "simulation exit $status: $(grep -v -m 1 -E '^(PASS|FAIL|INFO) ' "$work/$label.sim.log")"
        return
    fi

    # RESULTS
    local result=$work/$label.result
    local line found
    : > "$result"
    while IFS= read -r line; do
        case $line in
            "PASS $label "* | "FAIL $label "* | "INFO $label "*) ;;
            *'$finish called at'*) ;;
            *) echo "FAIL $label run: unexpected output: $line" >> "$result" ;;
        esac
    done < "$work/$label.sim.log"
    for name in $outputs; do
        found=$(grep -E "^(PASS|FAIL) $label ${name//./\\.}: " "$work/$label.sim.log")
        case $(printf '%s\n' "$found" | grep -c .) in
            1) echo "$found" >> "$result" ;;
            0) echo "FAIL $label $name: no result from the bench" >> "$result" ;;
            *) echo "FAIL $label $name: more than one result from the bench" >> "$result" ;;
        esac
    done
    grep "^INFO $label " "$work/$label.sim.log" >> "$result"
}

# CASES
# The package goes first and the other files follow in name order.
rtl_files=("$rtl_dir/pcg_pkg.sv")
rtl_files+=($(ls "$rtl_dir"/common/*.sv "$rtl_dir"/lane/*.sv "$rtl_dir"/top/*.sv 2> /dev/null | sort))

run_case rtl "${rtl_files[@]}" &

(
    stale=""
    for level in nufenen_pcg pcg_lane; do
        netlist=$top_netlist
        [ $level = pcg_lane ] && netlist=$lane_netlist
        reason=$(netlist_current $level "$netlist") || stale="$stale${stale:+, }$reason"
    done
    if [ -n "$stale" ]; then
        fail_case netlist "$stale"
    else
        run_case netlist "$top_netlist" "$lane_netlist"
    fi
) &
wait

# SUMMARY
failed=0
for label in rtl netlist; do
    if [ -s "$work/$label.result" ]; then
        cat "$work/$label.result"
        count=$(grep -c '^FAIL' "$work/$label.result")
    else
        echo "FAIL $label run: no result"
        count=1
    fi
    passed=$(grep -c '^PASS' "$work/$label.result" 2> /dev/null)
    echo "SUMMARY $label: ${passed:-0} passed, $count failed"
    failed=$((failed + count))
done
verdict=PASS
[ $failed -eq 0 ] || verdict=FAIL
echo "SUMMARY xstate: $verdict, $failed failed, $((SECONDS - started)) s"
[ $failed -eq 0 ]
