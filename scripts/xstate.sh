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

# A case that cannot run still reports every output and every macro pin, so
# a missing line is never taken for a pass.
fail_case() {
    local label=$1 reason=$2 name found
    echo "FAIL $label run: $reason" > "$work/$label.result"
    while IFS= read -r name; do
        found=$(awk -v fail="FAIL $label $name: " 'index($0, fail) == 1' "$work/$label.prefail" 2> /dev/null)
        echo "${found:-FAIL $label $name: not run}" >> "$work/$label.result"
    done < "$work/$label.names"
}

# MACRO INSTANCES
# Paths are those of the RTL, which the netlists keep as flattened names.
top_macros=(
    "u_fetch.u_pop_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist"
    "u_fetch.u_desc_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist"
    "u_fetch.u_desc_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist"
)
lane_macros=()
for pair in 0 1; do
    for bank in 0 1; do
        lane_macros+=("u_accumulate.g_pair[$pair].u_pair.g_bank[$bank].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist")
    done
done
lanes="u_lane0 u_lane1 u_lane2 u_lane3"

# CONTROL PINS
# Every scalar input of the kit model is checked. The enables below must be
# among them for each port of the macro, else the pin is reported missing.
required="MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN"

control_pins() {
    local cell=$1 model=$memories/$1.v ports=A port name inputs
    case $cell in
        *_2P_*) ports="A B" ;;
    esac
    inputs=$(sed -n 's/^[[:space:]]*input[[:space:]]\{1,\}\([A-Z0-9_]\{1,\}\)[[:space:]]*;.*/\1/p' "$model" 2> /dev/null)
    for port in $ports; do
        for name in $required; do
            if printf '%s\n' $inputs | grep -qx "${port}_$name"; then
                echo "pin ${port}_$name"
            else
                echo "missing ${port}_$name"
            fi
        done
        for name in $inputs; do
            case " $required " in
                *" ${name#"${port}"_} "*) ;;
                *) [ "${name#"${port}"_}" != "$name" ] && echo "pin $name" ;;
            esac
        done
    done
}

# One line for each macro instance of a netlist: its name without the escape,
# its cell and the pins that have a connection.
netlist_macros() {
    awk '
        NF == 3 && $1 ~ /^RM_IHPSG13_/ && $3 == "(" {
            instance = $2
            sub(/^\\/, "", instance)
            line = instance " " $1
            inside = 1
            next
        }
        inside && /^[ \t]*\.[A-Za-z0-9_]+\(/ && !/^[ \t]*\.[A-Za-z0-9_]+\([ \t]*\)/ {
            pin = $0
            sub(/^[ \t]*\./, "", pin)
            sub(/\(.*/, "", pin)
            line = line " " pin
        }
        inside && /^[ \t]*\);/ {
            print line
            inside = 0
        }
    ' "$1"
}

# Writes the result names of a case, the probe list that the bench includes,
# and a FAIL line for each pin that cannot be probed.
macro_probes() {
    local label=$1 folder=$work/$1 probes=$work/$1.probes prefail=$work/$1.prefail
    local level entry instance cell kind pin path name reference found netlist listed line prefix prefixes rest
    local unlisted=""
    mkdir -p "$folder"
    printf '%s\n' $outputs > "$work/$label.names"
    : > "$probes"
    : > "$prefail"
    [ "$label" = netlist ] && echo macro_instances >> "$work/$label.names"

    for level in nufenen_pcg pcg_lane; do
        netlist=$top_netlist
        listed=("${top_macros[@]}")
        prefixes=""
        if [ $level = pcg_lane ]; then
            netlist=$lane_netlist
            listed=("${lane_macros[@]}")
            prefixes=$lanes
        fi
        found=""
        if [ "$label" = netlist ]; then
            found=$(netlist_macros "$netlist" 2> /dev/null)
        fi

        for prefix in ${prefixes:-.}; do
            for entry in "${listed[@]}"; do
                instance=${entry% *}
                cell=${entry#* }
                while read -r kind pin; do
                    path=$instance
                    [ "$prefix" != . ] && path=$prefix.$instance
                    name=$path.$pin
                    echo "$name" >> "$work/$label.names"
                    if [ "$kind" = missing ]; then
                        echo "FAIL $label $name: no input $pin in $memories/$cell.v" >> "$prefail"
                        continue
                    fi
                    if [ "$label" = rtl ]; then
                        echo "$name dut.$path.$pin" >> "$probes"
                        continue
                    fi
                    line=$(printf '%s\n' "$found" | awk -v name="$instance" '$1 == name')
                    if [ -z "$line" ]; then
                        echo "FAIL $label $name: no instance $instance in $netlist" >> "$prefail"
                    elif [ "$(echo "$line" | awk '{ print $2 }')" != "$cell" ]; then
                        echo "FAIL $label $name: $instance is $(echo "$line" | awk '{ print $2 }') in $netlist, $cell expected" >> "$prefail"
                    elif ! echo "$line" | awk -v pin="$pin" '{ for (i = 3; i <= NF; i++) if ($i == pin) exit 0; exit 1 }'; then
                        echo "FAIL $label $name: pin not connected in $netlist" >> "$prefail"
                    else
                        reference="\\$instance .$pin"
                        [ "$prefix" != . ] && reference="$prefix.$reference"
                        echo "$name dut.$reference" >> "$probes"
                    fi
                done < <(control_pins "$cell")
            done
        done

        # Macros that the list leaves out would go unchecked.
        if [ "$label" = netlist ]; then
            while read -r instance cell rest; do
                [ -n "$instance" ] || continue
                if ! printf '%s\n' "${listed[@]}" | grep -qxF "$instance $cell"; then
                    unlisted="$unlisted${unlisted:+, }$cell $instance in $netlist"
                fi
            done <<< "$found"
            [ -n "$found" ] || unlisted="$unlisted${unlisted:+, }no macro instance in $netlist"
        fi
    done
    if [ "$label" = netlist ]; then
        if [ -n "$unlisted" ]; then
            echo "FAIL $label macro_instances: not in the list of this check: $unlisted" >> "$prefail"
        else
            echo "PASS $label macro_instances: ${#top_macros[@]} in $top_netlist and ${#lane_macros[@]} in $lane_netlist, as listed" >> "$prefail"
        fi
    fi

    # BENCH INCLUDE
    local count index=0
    count=$(grep -c . "$probes")
    {
        echo "localparam int MACRO_PINS = $count;"
        echo "wire macro_pins [MACRO_PINS];"
        echo "string macro_names [MACRO_PINS];"
        while read -r name reference; do
            echo "assign macro_pins[$index] = $reference;"
            index=$((index + 1))
        done < "$probes"
        echo "initial begin"
        index=0
        while read -r name reference; do
            echo "  macro_names[$index] = \"$name\";"
            index=$((index + 1))
        done < "$probes"
        echo "end"
    } > "$folder/xstate_macro_pins.svh"
    [ "$count" -gt 0 ]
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
    timeout "$limit_seconds" iverilog -g2012 -s xstate_tb -I "$work/$label" -o "$work/$label.vvp" "${sources[@]}" \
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
    # Pins that could not be probed carry the script's own line.
    local result=$work/$label.result
    local line found name
    : > "$result"
    while IFS= read -r line; do
        case $line in
            "PASS $label "* | "FAIL $label "* | "INFO $label "*) ;;
            *'$finish called at'*) ;;
            *) echo "FAIL $label run: unexpected output: $line" >> "$result" ;;
        esac
    done < "$work/$label.sim.log"
    while IFS= read -r name; do
        found=$(awk -v pass="PASS $label $name: " -v fail="FAIL $label $name: " \
            'index($0, pass) == 1 || index($0, fail) == 1' "$work/$label.prefail" "$work/$label.sim.log")
        case $(printf '%s\n' "$found" | grep -c .) in
            1) echo "$found" >> "$result" ;;
            0) echo "FAIL $label $name: no result from the bench" >> "$result" ;;
            *) echo "FAIL $label $name: more than one result" >> "$result" ;;
        esac
    done < "$work/$label.names"
    grep "^INFO $label " "$work/$label.sim.log" >> "$result"
}

# CASES
# The package goes first and the other files follow in name order.
rtl_files=("$rtl_dir/pcg_pkg.sv")
rtl_files+=($(ls "$rtl_dir"/common/*.sv "$rtl_dir"/lane/*.sv "$rtl_dir"/top/*.sv 2> /dev/null | sort))

(
    if macro_probes rtl; then
        run_case rtl "${rtl_files[@]}"
    else
        fail_case rtl "no macro pin to probe"
    fi
) &

(
    macro_probes netlist || { fail_case netlist "no macro pin to probe"; exit; }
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
