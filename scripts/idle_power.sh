#!/usr/bin/env bash
# Idle power check

set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

results=build/root_gate/pbs/flow/results/asap7/pbs/base
database=${1:-${POWER_ODB:-$results/6_final.odb}}
netlist=${2:-${POWER_NETLIST:-}}
source_root=${POWER_SOURCE:-.}
work=${POWER_WORK:-build/power}
limit_pct=${IDLE_LIMIT_PCT:-15}
annotation_min_pct=${ANNOTATION_MIN_PCT:-90}
idle_vcd=${POWER_IDLE_VCD:-}
workload_vcd=${POWER_WORKLOAD_VCD:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON:-python3}
scope=pbs_tb/dut
sim_timeout=600

say() {
    echo "idle-power: $*"
}

fail() {
    echo "idle-power: FAIL: $*"
    exit 1
}

for tool in verilator openroad "$python" timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$source_root/design.json" "$source_root/tb/pbs_tb.sv" tests/power/pbs_power_dump.sv \
    tests/power/pbs_power_probe.sv tests/power/pbs_power_cells.sv tests/power/pbs_power.vlt scripts/idle_power.tcl; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Copy the database
# The flow can replace its results during a run, so every step reads this copy.
[ -r "$database" ] || fail "cannot read database $database"
cp "$database" "$work/design.odb"
say "database $database copied to $work/design.odb"

# Take the activity of an earlier run when both files are given
if [ -n "$idle_vcd" ] || [ -n "$workload_vcd" ]; then
    [ -n "$idle_vcd" ] && [ -n "$workload_vcd" ] || fail "POWER_IDLE_VCD and POWER_WORKLOAD_VCD go together"
    say "taking the activity from $idle_vcd (idle) and $workload_vcd (workload)"
    idle_window="given"
    workload_window="given"
else
    sim=$work/sim
    mkdir -p "$sim"

    # Write the netlist of the copy
    if [ -z "$netlist" ]; then
        netlist=$work/design.v
        say "writing $netlist"
        echo "read_db $work/design.odb" > "$work/write_netlist.tcl"
        echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
        nice -n 10 openroad -threads 4 -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
            fail "write_verilog failed, log in $work/write_netlist.log"
    fi
    [ -s "$netlist" ] || fail "cannot read netlist $netlist"

    # Rename the nets that share a name with an instance
    # The clock taps drive nets of their own name, which Verilator refuses in
    # one module, so the simulation copy gives those nets a suffix.
    awk '
        function replace(text, from, to,    position, out) {
            out = ""
            while ((position = index(text, from)) > 0) {
                out = out substr(text, 1, position - 1) to
                text = substr(text, position + length(from))
            }
            return out text
        }
        FNR == NR {
            if ($1 == "wire") {
                name = ($NF == ";") ? $(NF - 1) : $NF
                sub(/;$/, "", name)
                wires[name] = 1
            } else if (NF >= 2 && $1 !~ /^(module|input|output|inout|assign|endmodule)$/ && $3 ~ /^\(/) {
                instances[$2] = 1
            }
            next
        }
        FNR == 1 {
            for (name in wires)
                if (name in instances)
                    clashes[name] = 1
        }
        {
            for (name in clashes) {
                $0 = replace($0, "(" name ")", "(" name "_net)")
                if ($1 == "wire" && ($2 == name ";" || $NF == name ";"))
                    $0 = replace($0, name ";", name "_net;")
            }
            print
        }
    ' "$netlist" "$netlist" > "$sim/netlist.v"
    say "netlist $netlist, $(grep -c '_ASAP7_75t_' "$sim/netlist.v") cells"

    # Collect the models of the cells in use
    # The kit's models are RVT only, so each is copied under the LVT and SLVT
    # names, which have the same function. The sequential cells are taken from
    # tests/power/pbs_power_cells.sv instead of the kit.
    verilator -E -P tests/power/pbs_power_cells.sv | grep -oE 'module [A-Za-z0-9_]+' | awk '{print $2}' |
        sort -u > "$sim/own_cells.txt"
    models=$platform/verilog/stdcell
    for flavour in R L SL; do
        for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
            "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v; do
            [ -r "$file" ] || fail "cannot read $file"
            sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$flavour/" "$file"
        done
    done | awk '
        FNR == NR { skip[$1] = 1; next }
        /^module / { name = $2; sub(/[ (;].*/, "", name); inside = 1; keep = !(name in skip) }
        !inside || keep { print }
        /^endmodule/ { inside = 0 }
    ' "$sim/own_cells.txt" - > "$sim/asap7_cells.v"
    grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$sim/netlist.v" | awk '{print $1}' | sort -u > "$sim/used_cells.txt"
    missing=$(cat "$sim/own_cells.txt" <(grep -oE '^module [A-Za-z0-9_]+' "$sim/asap7_cells.v" | awk '{print $2}') |
        sort -u | comm -13 - "$sim/used_cells.txt" | tr '\n' ' ')
    [ -z "$missing" ] || fail "no model for $missing"
    say "$(wc -l < "$sim/used_cells.txt") cell types, each with a model"

    # Read the bench settings
    mapfile -t rtl_files < <("$python" -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$source_root")
    workload_args=$("$python" -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1] + "/design.json"))["bench"]["plusargs"] if run.split()[0].split("=")[1].split(",")[0] == "workload"))' "$source_root") ||
        fail "design.json has no run that starts with the workload test"
    idle_args=$("$python" -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1] + "/design.json"))["bench"]["plusargs"] if run.split()[0].split("=")[1].split(",")[0] == "idle"))' "$source_root") ||
        fail "design.json has no run that starts with the idle test"
    period_ns=$("$python" -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1] + "/design.json"))["clocks"] if clock["port"] == "clk_dfe"))' "$source_root")
    cases=$source_root/tests/cases
    verilator_flags=(--binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
        --x-initial unique --x-assign unique)

    # Find the windows on the RTL
    # The stimulus is cycle-identical in both runs, so the root gate's enable
    # and the traffic are taken where the hierarchy is visible.
    start=$SECONDS
    say "compiling the RTL with the window probe"
    nice -n 10 verilator "${verilator_flags[@]}" -I"$source_root/rtl" --Mdir "$work/rtl_obj" -o probe \
        "$source_root/tb/pbs_tb.sv" tests/power/pbs_power_probe.sv "${rtl_files[@]}" "$source_root"/rtl/macro_models/*.sv \
        -v tests/power/pbs_power_cells.sv > "$work/rtl_build.log" 2>&1 || fail "RTL compile failed, log in $work/rtl_build.log"
    for run in workload idle; do
        args=${run}_args
        say "RTL run $run: ${!args}"
        # shellcheck disable=SC2086
        timeout $sim_timeout nice -n 10 "$work/rtl_obj/probe" +verilator+rand+reset+2 ${!args} +cases="$cases" \
            > "$work/rtl_$run.log" 2>&1 || fail "RTL run $run failed, log in $work/rtl_$run.log"
        grep -q '^BENCH PASS' "$work/rtl_$run.log" || fail "RTL run $run did not pass, log in $work/rtl_$run.log"
    done
    say "RTL runs done in $((SECONDS - start)) s"

    # Take the workload window over the longest stretch of full traffic
    workload_window=$(awk '/^PROBE full_traffic/ {print $6, $8}' "$work/rtl_workload.log")
    [ -n "$workload_window" ] || fail "no full traffic in the workload run"
    say "workload window $workload_window ns, samples entering and leaving both paths"

    # Take the idle window over the closed root gate around the bench's idle marks
    # The gated clock makes its last fall half a period after the enable drops,
    # so the window opens one clk_dfe period after it.
    idle_window=$(awk -v period="$period_ns" '
        /^FIGURE idle_start_ns/ { mark_start = $3 }
        /^FIGURE idle_end_ns/ { mark_end = $3 }
        /^PROBE gate_enable 0/ { low_from = $5 }
        /^PROBE gate_enable 1/ && low_from != "" {
            if (mark_start != "" && mark_end != "" && low_from <= mark_start && $5 >= mark_end && window == "")
                window = sprintf("%.3f %.3f", low_from + period, $5)
            low_from = ""
        }
        END { print window }
    ' "$work/rtl_idle.log")
    [ -n "$idle_window" ] || fail "no closed root gate covers the idle marks of the idle run"
    say "idle window $idle_window ns, root gate enable low"

    # Compile the netlist with the dump window
    start=$SECONDS
    say "compiling the netlist (a few minutes)"
    nice -n 10 verilator "${verilator_flags[@]}" --trace-vcd --trace-underscore --Mdir "$sim/obj" -o netlist_sim \
        tests/power/pbs_power.vlt "$source_root/tb/pbs_tb.sv" tests/power/pbs_power_dump.sv "$sim/netlist.v" "$source_root"/rtl/macro_models/*.sv \
        -v "$sim/asap7_cells.v" -v tests/power/pbs_power_cells.sv > "$sim/build.log" 2>&1 ||
        fail "netlist compile failed, log in $sim/build.log"
    say "netlist compiled in $((SECONDS - start)) s"

    # Dump each window
    for run in workload idle; do
        args=${run}_args
        window=${run}_window
        read -r dump_start dump_end <<< "${!window}"
        vcd=$work/$run.vcd
        rm -f "$vcd"
        start=$SECONDS
        say "netlist run $run: ${!args}, dump $dump_start to $dump_end ns"
        # shellcheck disable=SC2086
        timeout $sim_timeout nice -n 10 "$sim/obj/netlist_sim" +verilator+rand+reset+2 ${!args} +cases="$cases" \
            +dump_file="$vcd" +dump_start_ns="$dump_start" +dump_end_ns="$dump_end" > "$work/netlist_$run.log" 2>&1 ||
            fail "netlist run $run failed, log in $work/netlist_$run.log"
        if grep -qE '^(MISMATCH|BENCH FAIL|DUMP FAIL)' "$work/netlist_$run.log"; then
            grep -m 5 -E '^(MISMATCH|BENCH FAIL|DUMP FAIL)' "$work/netlist_$run.log"
            fail "netlist run $run disagrees with the bench, log in $work/netlist_$run.log"
        fi
        grep -q '^DUMP END' "$work/netlist_$run.log" || fail "netlist run $run ended before its window did"
        [ -s "$vcd" ] || fail "netlist run $run wrote no $vcd"
        say "netlist run $run done in $((SECONDS - start)) s, $(du -m "$vcd" | cut -f1) MB of activity"
    done
    idle_vcd=$work/idle.vcd
    workload_vcd=$work/workload.vcd
fi

# Report the power of each window
for run in workload idle; do
    vcd=${run}_vcd
    start=$SECONDS
    say "power of the $run window at SS"
    POWER_ODB=$work/design.odb POWER_VCD=${!vcd} POWER_WINDOW=$run POWER_SCOPE=$scope PBS_ROOT=$root \
        nice -n 10 openroad -threads 4 -no_init -no_splash -exit scripts/idle_power.tcl > "$work/power_$run.log" 2>&1 ||
        { grep '^FAIL' "$work/power_$run.log" || true; fail "power of the $run window failed, log in $work/power_$run.log"; }
    grep -E '^power: |^Annotated' "$work/power_$run.log" | sed 's/^/idle-power: /'
    grep -q "^power_figure $run " "$work/power_$run.log" || fail "no figure for the $run window, log in $work/power_$run.log"
    say "power of the $run window done in $((SECONDS - start)) s"
done

# Compare the windows
status=0
awk -v limit="$limit_pct" -v annotation_min="$annotation_min_pct" \
    -v idle_window="$idle_window" -v workload_window="$workload_window" '
    /^power_figure/ {
        for (field = 3; field < NF; field += 2)
            figure[$2, $field] = $(field + 1)
    }
    function verdict(ok) {
        if (!ok)
            failures++
        return ok ? "PASS" : "FAIL"
    }
    END {
        printf "idle-power: %-8s %-22s %12s %12s %10s %10s %14s\n", "window", "ns", "std_cell_mw", "leakage_mw", "macro_mw", "annotated", "root_gate_mhz"
        printf "idle-power: %-8s %-22s %12.4f %12.4f %10.4f %9.1f%% %14.1f\n", "workload", workload_window,
            figure["workload", "std_cell_mw"], figure["workload", "leakage_mw"], figure["workload", "macro_mw"],
            figure["workload", "annotated_pct"], figure["workload", "root_gate_mhz"]
        printf "idle-power: %-8s %-22s %12.4f %12.4f %10.4f %9.1f%% %14.1f\n", "idle", idle_window,
            figure["idle", "std_cell_mw"], figure["idle", "leakage_mw"], figure["idle", "macro_mw"],
            figure["idle", "annotated_pct"], figure["idle", "root_gate_mhz"]
        workload_mw = figure["workload", "std_cell_mw"]
        if (workload_mw <= 0) {
            print "idle-power: workload power is zero"
            exit 1
        }
        ratio = 100.0 * figure["idle", "std_cell_mw"] / workload_mw
        printf "idle-power: idle_ratio_pct %.2f limit %s %s\n", ratio, limit, verdict(ratio <= limit)
        for (run = 1; run <= 2; run++) {
            name = run == 1 ? "workload" : "idle"
            printf "idle-power: %s_annotated_pct %.2f minimum %s %s\n", name, figure[name, "annotated_pct"], annotation_min,
                verdict(figure[name, "annotated_pct"] >= annotation_min)
        }
        printf "idle-power: idle_root_gate_mhz %.1f limit 0 %s\n", figure["idle", "root_gate_mhz"],
            verdict(figure["idle", "root_gate_mhz"] == 0)
        printf "idle-power: workload_root_gate_mhz %.1f must be above 0 %s\n", figure["workload", "root_gate_mhz"],
            verdict(figure["workload", "root_gate_mhz"] > 0)
        exit failures > 0
    }
' "$work/power_workload.log" "$work/power_idle.log" || status=1

if [ "$status" -ne 0 ]; then
    echo "IDLE POWER FAIL"
    exit 1
fi
echo "IDLE POWER PASS"
