#!/usr/bin/env bash
# Idle and partial-load power

set -uo pipefail

build=${BUILD_DIR:-build/sailingship_ce}
work=$build/power
report=$build/reports/power.txt
threads=${NUM_THREADS:-2}
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs="workload idle partial"
mkdir -p "$work" "$build/reports"
rm -f "$report" "$work"/*.saif
for run in $runs; do
    rm -f "$work/$run.log"
done

fail() {
    echo "FAIL power: $*"
    echo "FAIL power: $*" >> "$report"
    exit 1
}

# Take the final netlist when there is one
if [[ -f $build/final/final.odb && -f $build/views/${DESIGN:-sailingship_ce}.v ]]; then
    netlist=$build/views/${DESIGN:-sailingship_ce}.v
    stage="final netlist"
elif [[ -f $build/synth/synth.v ]]; then
    netlist=$build/synth/synth.v
    stage="synthesized netlist, an estimate without clock tree or wires"
else
    fail "no netlist in $build/final or $build/synth"
fi
echo "power: simulating $netlist ($stage)"
for file in tb/sailingship_ce_tb.sv tests/power/power_tb.sv tests/reset_x/sg13g2_slgcp_1.v; do
    [[ -f $file ]] || fail "missing input $file"
done

# Write the cell models from Liberty
# Liberty gives the clock gate no function, so it takes the behavioural model of the reset check.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $TYP_STDCELL_LIB; write_verilog -noattr $work/cells.v" \
    || fail "yosys could not read $TYP_STDCELL_LIB"

# Give the netlist the bench's vector ports
# Synthesis splits every port into bits, so the netlist is renamed and wrapped in a module with the RTL ports.
python3 - "$netlist" "$work/netlist.v" <<'PYTHON' || fail "cannot wrap $netlist"
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module sailingship_ce\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
body = text[header.end():]
declared = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\\\S+|\w+)", body, re.M)
directions = dict((name, kind) for kind, high, name in declared)
ranges = dict((name, int(high) + 1) for kind, high, name in declared if high)

# Group the bit ports into vectors
widths = {}
for port in ports:
    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
    name = bit.group(1) if bit else port
    widths.setdefault(name, [directions[port], ranges.get(port, 0), bit is not None or port in ranges])
    if bit:
        widths[name][1] = max(widths[name][1], int(bit.group(2)) + 1)

declarations = []
for name, (direction, width, vector) in widths.items():
    declarations.append(f"    {direction} logic {f'[{width - 1}:0] ' if vector else ''}{name}")
connections = []
for port in ports:
    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
    connections.append(f"        .{port} ({bit.group(1)}[{bit.group(2)}])" if bit else f"        .{port} ({port})")

wrapper = ["module sailingship_ce (", ",\n".join(declarations), ");", "    sailingship_ce_netlist netlist (",
           ",\n".join(connections), "    );", "endmodule", ""]
renamed = text[:header.start()] + "module sailingship_ce_netlist(" + header.group(1) + ");" + body
open(target, "w").write(renamed + "\n" + "\n".join(wrapper))
PYTHON

# Build the bench on the netlist
# Verilator leaves names that begin with an underscore out of the activity file unless told, and most nets of
# the netlist have such names. Split the trace code, because one function per netlist takes the C++ compiler
# far longer than many small ones.
cat > "$work/trace.vlt" <<'CONFIG'
`verilator_config
tracing_off -file "*/sailingship_ce_tb.sv"
tracing_off -file "*_core_behavioral_*"
CONFIG
command=(verilator --binary --timing --trace-saif --trace-underscore -fno-inline --output-split 20000
    --output-split-cfuncs 2000 --output-split-ctrace 2000 -j "$threads" --build-jobs "$threads"
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps --top-module power_tb -CFLAGS -O1
    --Mdir "$work/obj" "$work/trace.vlt" tests/power/power_tb.sv tb/sailingship_ce_tb.sv "$work/cells.v"
    tests/reset_x/sg13g2_slgcp_1.v "$work/netlist.v"
    "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Use the bench again when its command is the same and it is newer than every source
sources="$netlist tb/sailingship_ce_tb.sv tests/power/power_tb.sv tests/reset_x/sg13g2_slgcp_1.v"
stamp=$work/obj/command.txt
if [[ -x $work/obj/Vpower_tb && -f $stamp && $(cat "$stamp") == "${command[*]}" && -z $(find $sources -newer "$stamp") ]]; then
    echo "power: the gate-level bench in $work/obj is up to date"
else
    echo "power: building the gate-level bench under Verilator"
    rm -rf "$work/obj"
    "${command[@]}" > "$work/verilator.log" 2>&1 \
        || { tail -20 "$work/verilator.log"; fail "Verilator could not build the bench, see $work/verilator.log"; }
    echo "${command[*]}" > "$stamp"
    grep "Walltime" "$work/verilator.log" | sed "s/^/  /"
fi

# Run the three loads and keep their activity
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
windows=""
for run in $runs; do
    echo "power: running +test=$run"
    "$work/obj/Vpower_tb" +test=$run +activity="$work/$run.full.saif" +period_ns="$period" > "$work/$run.log" 2>&1
    status=$?
    grep -E "^(POWER|FIGURE|BENCH)" "$work/$run.log" | sed "s/^/  /"
    [[ $status -eq 0 ]] || fail "run $run stopped with status $status, see $work/$run.log"
    grep -q "BENCH FAIL" "$work/$run.log" && fail "run $run failed on the netlist, see $work/$run.log"
    grep -qx "BENCH PASS" "$work/$run.log" || fail "run $run has no BENCH PASS, see $work/$run.log"
    start=$(sed -n 's/^POWER window_start_ns //p' "$work/$run.log")
    [[ -n $start && -s $work/$run.full.saif ]] || fail "run $run wrote no activity"

    # Move the activity onto the pins, over the window
    # Verilator writes each net once, in the netlist scope, and the cell scopes that share it are left out, so
    # every pin takes the activity of its net here. Verilator counts toggles from the $dumpvars call but books
    # the time before it as 0, and it ignores $dumpoff, so the window runs from the first composite to the end.
    python3 - "$work/$run.full.saif" "$netlist" "$start" "$work/$run.saif" > "$work/$run.window" <<'PYTHON' \
        || fail "cannot convert the activity of run $run"
import re
import sys

saif_file, netlist_file, start_ns, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]


def plain(name):
    return name.replace("\\", "").strip()


# Read the nets of the netlist scope
text = open(saif_file).read()
scale = {"1ps": 1e-3, "1ns": 1.0}[re.search(r"\(TIMESCALE\s*(\w+)\s*\)", text).group(1).replace(" ", "")]
start = round(start_ns / scale)
duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1)) - start
scope = text.index("(INSTANCE netlist")
nets_end = text.index("(INSTANCE", scope + 1)
activity = {}
for name, low, high, count in re.findall(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*?\(TC (\d+)\)\)", text[scope:nets_end]):
    activity[plain(name)] = (max(0, int(low) - start), int(high), int(count))
if not activity:
    sys.exit("no nets in the netlist scope")

# Read the pins of every instance
netlist = open(netlist_file).read()
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
instances = []
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    if cell in keywords:
        continue
    pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
    instances.append((plain(name), [(pin, plain(net)) for pin, net in pins if net]))
header = re.search(r"module sailingship_ce\s*\((.*?)\);", netlist, re.S).group(1)
ports = [plain(port) for port in header.split(",")]


def entry(pin, net):
    low, high, count = activity[net]
    return f"({pin} (T0 {low}) (T1 {high}) (TX 0) (TC {count}))"


# Write one entry per pin
found = 0
lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", f"(TIMESCALE 1 {'ps' if scale < 1 else 'ns'})",
         f"(DURATION {duration})", "(INSTANCE sailingship_ce", "(NET"]
for port in ports:
    bits = [port] if port in activity else [net for net in activity if re.fullmatch(re.escape(port) + r"\[\d+\]", net)]
    lines += [entry(bit, bit) for bit in bits]
lines.append(")")
for name, pins in instances:
    known = [(pin, net) for pin, net in pins if net in activity]
    found += len(known)
    if known:
        lines.append(f"(INSTANCE {name} (NET " + " ".join(entry(pin, net) for pin, net in known) + "))")
lines += [")", ")", ""]
open(target, "w").write("\n".join(lines))
print(f"{start_ns:.1f} {(duration + start) * scale:.1f} {len(activity)} {found}")
PYTHON
    read -r window_start window_end nets pins < "$work/$run.window"
    echo "  window $window_start ns to $window_end ns, $nets nets, $pins instance pins"
    windows+="$run $window_start $window_end "
done

# Analyse power on the same netlist
echo "power: reading the activity into OpenROAD"
POWER_NETLIST=$netlist POWER_STAGE=$stage POWER_RUNS=$runs POWER_WINDOWS=$windows \
    openroad -exit -no_init -no_splash -threads "$threads" scripts/check_power.tcl 2>&1 | tee "$work/openroad.log"
status=${PIPESTATUS[0]}
[[ -f $report ]] || fail "OpenROAD wrote no report, see $work/openroad.log"
[[ $status -eq 0 ]] || exit 1
