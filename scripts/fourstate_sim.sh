#!/usr/bin/env bash
# Four-state simulation of the final netlist

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: fourstate_sim.sh [--odb DATABASE] DATABASE.odb|NETLIST.v [CASE.txn]"
odb=
if [ "${1:-}" = --odb ]; then
  odb=${2:-}
  shift 2
fi
design=${1:-}
case_file=${2:-$root/tests/cases/fourstate.txn}
out=${FOURSTATE_OUT:-$root/build/own/fourstate}
limit=${FOURSTATE_TIMEOUT:-1200}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "fourstate_sim: $*"
  echo "fourstate_sim: FAIL"
  exit 1
}

absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout openroad; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -d "$cells" ] || fail "no cell models at $cells"
[ -n "$design" ] && [ -f "$design" ] || fail "no design '$design' ($usage)"
[ -f "$case_file" ] || fail "no case $case_file"
design=$(absolute "$design")
case_file=$(absolute "$case_file")
mkdir -p "$out" || fail "cannot create $out"
out=$(absolute "$out")
rm -f "$out"/sim.vvp "$out"/sim.log "$out"/fourstate_region.svh "$out"/fourstate.stim "$out"/gate_mutant.txt
start=$SECONDS

# Write the netlist of a database, or find the database of a netlist
# The supply of each cell, which decides what the rail takes down, is read from the database.
case $design in
  *.odb)
    odb=$design
    netlist=$out/netlist_from_db.v
    echo "fourstate_sim: writing the netlist of $odb"
    python3 -c '
import sys
sys.path.insert(0, sys.argv[1])
import check_clamps
check_clamps.netlist_from_odb(sys.argv[2], sys.argv[3])
' "$root/scripts" "$odb" "$netlist" || fail "openroad could not write the netlist of $odb"
    ;;
  *.v)
    netlist=$design
    [ -n "$odb" ] || odb=${design%.v}.odb
    ;;
  *)
    fail "$design is neither a database nor a netlist ($usage)"
    ;;
esac
[ -f "$odb" ] || fail "no database $odb for $netlist"
odb=$(absolute "$odb")
echo "fourstate_sim: netlist $netlist"
echo "fourstate_sim: database $odb"

# Check that the expected outcome is the model's
echo "fourstate_sim: checking ${case_file%.txn}.expect against the reference model"
(cd "$root" && python3 -m model.txn --check "$case_file") || fail "expected outcome is stale or unreadable"

# Write the stimulus in plain numbers
# Count the rail-ups that the case asks for, so that a bench that skips a power cycle cannot pass.
echo "fourstate_sim: writing the stimulus"
power_ups=$(python3 - "$root" "$case_file" "$out/fourstate.stim" <<'EOF'
import sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
from model.txn import parse

case = Path(sys.argv[2])
lines = []
power_on = False
power_ups = 0
for directive in parse(case.read_text()):
    if directive.name == "token":
        token = directive.token
        lines.append("token %d %d %s %d" % (token.tag, token.bitmap, " ".join(str(w) for w in token.weights), token.seed))
    elif directive.name == "wait":
        lines.append("wait %d" % directive.cycles)
    elif directive.name in ("power_on", "power_off"):
        lines.append(directive.name)
        power_ups += directive.name == "power_on" and not power_on
        power_on = directive.name == "power_on"
    else:
        sys.exit("%s is not used in a four-state case" % directive.name)
for raw in case.with_suffix(".expect").read_text().splitlines():
    words = raw.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "result":
        lines.append("result %s %x %s" % (words[1], int(words[2], 16), " ".join(words[3:])))
    elif words[0] == "counters":
        lines.append(raw)
    else:
        sys.exit("unknown expect line: %s" % raw)
Path(sys.argv[3]).write_text("\n".join(lines) + "\n")
print(power_ups)
EOF
) || fail "cannot convert the case"
[ "${power_ups:-0}" -ge 1 ] 2>/dev/null || fail "the case never powers the combine side up"
echo "fourstate_sim: the case powers the combine side up $power_ups times"

# Write the region's tasks from the netlist and the database
echo "fourstate_sim: finding the cells on VDD_CMB, the clamps, their register and the region clock gate"
python3 - "$root" "$netlist" "$odb" "$out/fourstate_region.svh" "$out/gate_mutant.txt" <<'EOF' || fail "cannot describe the region"
import argparse
import os
import re
import sys
from pathlib import Path

root, netlist_path, odb_path, target, gate_target = sys.argv[1:6]
sys.path.insert(0, str(Path(root) / "scripts"))
import check_clamps

ON_SUPPLY = "VDD"
OFF_SUPPLY = "VDD_CMB"


def say(text):
    print(f"fourstate_sim: {text}", flush=True)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def reference(name, pin):
    return "dut." + ".".join(escape(part) for part in netlist.cells[name]["path"]) + "." + pin


def pins_of(name, direction):
    return sorted({pin for pin, kind, net in netlist.cells[name]["pins"] if kind == direction})


platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
liberty = check_clamps.read_liberty(check_clamps.liberty_files(str(platform)))
netlist = check_clamps.read_netlist(netlist_path, "kwango_moe", liberty)
odb = check_clamps.read_odb(odb_path)
missing = [name for name in netlist.cells if name not in odb["insts"]]
if missing:
    sys.exit(f"{len(missing)} netlist cells are not in the database, first {missing[0]}")
switched = check_clamps.switched_cells(netlist, odb, OFF_SUPPLY)
if not switched:
    sys.exit(f"no cell is on {OFF_SUPPLY}")
hierarchy = {name for name in netlist.cells if check_clamps.in_region_by_name(name, "u_cmb")}
strays = sorted(hierarchy - switched)
if strays:
    sys.exit(f"{len(strays)} cells under u_cmb are not on {OFF_SUPPLY}, first {strays[0]}")

# Sort the region's cells
srams = [name for name in sorted(switched) if odb["insts"][name]["macro"]]
flops = [name for name in sorted(switched) if name not in srams and netlist.cells[name]["view"]["sequential"]]
others = [name for name in sorted(switched) if name not in flops and name not in srams]
if not flops or not srams:
    sys.exit(f"{len(flops)} flops and {len(srams)} SRAMs on {OFF_SUPPLY}")
sram_shapes = {}
for name in srams:
    match = re.search(r"_(\d+)x(\d+)$", netlist.cells[name]["master"])
    if not match:
        sys.exit(f"cannot read the size of {netlist.cells[name]['master']}")
    sram_shapes[name] = (int(match.group(1)), int(match.group(2)))

# Find what the always-on side reads from the region
switched_nets = {net for name in switched for pin, kind, net in netlist.cells[name]["pins"] if kind == "output"}
readers = []
for name in sorted(netlist.cells):
    if name in switched:
        continue
    inputs = sorted({pin for pin, kind, net in netlist.cells[name]["pins"] if kind == "input" and net in switched_nets})
    if inputs:
        readers.append((name, inputs, pins_of(name, "output")))
ports = sorted(bit for net, (bit, direction) in netlist.ports.items() if direction == "output" and net in switched_nets)

# Tell the clamp outputs that reach only scan_out, through buffers, since no reset clears a chain's last flop
all_loads = {}
for name, cell in netlist.cells.items():
    for pin, kind, net in cell["pins"]:
        if kind == "input":
            all_loads.setdefault(net, []).append(name)
output_ports = {net: bit for net, (bit, direction) in netlist.ports.items() if direction == "output"}


def scan_only(net):
    ends = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in output_ports:
            ends.append(output_ports[current])
        for name in all_loads.get(current, []):
            if not check_clamps.is_repeater(netlist.cells[name]["view"]):
                return False
            pending += [other for pin, kind, other in netlist.cells[name]["pins"] if kind == "output"]
    return bool(ends) and all(bit.startswith("scan_out[") for bit in ends)


scan_outputs = {(name, pin) for name, inputs, outputs in readers for pin in outputs
                if scan_only([net for other, kind, net in netlist.cells[name]["pins"] if other == pin][0])}

# Find the clamp register and the region clock gate
settings = argparse.Namespace(region="u_cmb", group="CMB", always_on_supply=ON_SUPPLY, switched_supply=OFF_SUPPLY,
                              bypass_port=["scan_mode", "pmu_cmb_ack"], control_unit="u_pwr_ctrl")
registers = check_clamps.analyse(netlist, odb, settings)["registers"]
if len(registers) != 1:
    sys.exit(f"the clamps are held by {len(registers)} registers, not one")
register = registers[0]
gates = [name for name in sorted(netlist.cells) if name not in switched and netlist.cells[name]["view"]["clock_gate"]
         and any(load in switched for pin, kind, net in netlist.cells[name]["pins"] if kind == "output"
                 for load in all_loads.get(net, []))]
if len(gates) != 1:
    sys.exit(f"{len(gates)} always-on clock gates feed the region, not one")
gate = gates[0]

# Write the tasks
forces = [reference(name, pin) for name in flops + srams + others for pin in pins_of(name, "output")]
gates_in_region = [name for name in flops if netlist.cells[name]["view"]["clock_gate"]]
registers_in_region = [name for name in flops if name not in gates_in_region]
if not gates_in_region or not registers_in_region:
    sys.exit(f"{len(registers_in_region)} flops and {len(gates_in_region)} clock gates on {OFF_SUPPLY}")
for name in gates_in_region:
    if not netlist.cells[name]["master"].startswith("ICG"):
        sys.exit(f"clock gate {name} is a {netlist.cells[name]['master']}, whose latch the bench cannot read")
flop_outputs = [(name, reference(name, pin)) for name in registers_in_region for pin in pins_of(name, "output")]
sram_outputs = [(reference(name, pin), sram_shapes[name][1]) for name in srams for pin in pins_of(name, "output")]
lines = [
    f"// Generated by scripts/fourstate_sim.sh from {os.path.basename(netlist_path)} and {os.path.basename(odb_path)}",
    "",
    f"localparam int REGION_CELLS = {len(switched)};",
    f"localparam int REGION_OUTPUTS = {len(forces)};",
    f"localparam int REGION_FLOPS = {len(flop_outputs)};",
    f"localparam int REGION_GATES = {len(gates_in_region)};",
    f"localparam int REGION_SRAMS = {len(srams)};",
    f"localparam int REGION_SRAM_BITS = {sum(width for path, width in sram_outputs)};",
    f"localparam int REGION_OTHER_OUTPUTS = {len(forces) - len(flops) - len(sram_outputs)};",
    f"localparam int CLAMP_OUTPUTS = {sum(len(outputs) for name, inputs, outputs in readers) + len(ports)};",
    f"localparam int CLAMP_INPUTS = {sum(len(inputs) for name, inputs, outputs in readers) + len(ports)};",
    f"localparam int CLAMP_SCAN_OUTPUTS = {len(scan_outputs)};",
    f"`define CLAMP_REGISTER {reference(register, pins_of(register, 'output')[0])}",
    f"`define REGION_CLOCK {reference(gate, pins_of(gate, 'output')[0])}",
    "",
    "task automatic region_force();",
]
lines += [f"  force {path} = 'x;" for path in forces]
lines += ["endtask", "", "task automatic region_release();"]
lines += [f"  release {path};" for path in forces]
lines += ["endtask", "", "task automatic region_deposit();"]

# Toggle each flop's and gate latch's timing-check notifier, which puts its state at X in the kit's model
for name in flops:
    notifier = reference(name, "notifier")
    lines.append(f"  {notifier} = ({notifier} !== 1'b1);")
for name in srams:
    rows = sram_shapes[name][0]
    lines.append(f"  for (int row = 0; row < {rows}; row++)")
    lines.append(f"    {reference(name, 'memory')}[row] = 'x;")
    for pin in pins_of(name, "output"):
        lines.append(f"  {reference(name, pin)} = 'x;")
lines += ["endtask", "", "task automatic region_count_unknown(output int flops, output int sram_bits);",
          "  flops = 0;", "  sram_bits = 0;"]
lines += [f"  flops += $isunknown({path});" for name, path in flop_outputs]
for path, width in sram_outputs:
    lines.append(f"  for (int index = 0; index < {width}; index++)")
    lines.append(f"    sram_bits += $isunknown({path}[index]);")
lines += ["endtask", "", "task automatic region_name_known();", "  int shown = 0;"]
for name, path in flop_outputs:
    lines.append(f"  if (!$isunknown({path}) && shown++ < 4)")
    lines.append(f"    $display(\"fourstate:   flop %s is %b\", \"{name}\", {path});")
for path, width in sram_outputs:
    lines.append(f"  if (!$isunknown({path}) && shown++ < 4)")
    lines.append(f"    $display(\"fourstate:   SRAM output %s is %b\", \"{path.replace(chr(92), '')}\", {path});")
lines += ["endtask", ""]

# Judge each gate latch against its own pins
# A latch that is transparent holds no state, so it may be known only while its clock is low and only at the value
# of ENA or SE, which the power controller and the always-on front end drive during power-up.
lines += ["task automatic region_check_gates(output int known, output int stray);", "  known = 0;", "  stray = 0;"]
for name in gates_in_region:
    latch = reference(name, "int_fwire_IQ")
    cell = reference(name, "")[:-1]
    follows = f"({cell}.CLK === 1'b0 && {latch} === ({cell}.ENA | {cell}.SE))"
    lines.append(f"  known += !$isunknown({latch});")
    lines.append(f"  stray += (!$isunknown({latch}) && !{follows});")
lines += ["endtask", "", "task automatic region_name_gates();", "  int shown = 0;"]
for name in gates_in_region:
    latch = reference(name, "int_fwire_IQ")
    cell = reference(name, "")[:-1]
    lines.append(f"  if (!$isunknown({latch}) && !({cell}.CLK === 1'b0 && {latch} === ({cell}.ENA | {cell}.SE))"
                 f" && shown++ < 4)")
    lines.append(f"    $display(\"fourstate:   gate latch %s is %b with CLK %b, ENA %b, SE %b\", \"{name}\", {latch},"
                 f" {cell}.CLK, {cell}.ENA, {cell}.SE);")
lines += ["endtask", "", "task automatic region_check_clamps(output int held, output int known, output int unknown);",
          "  held = 0;", "  known = 0;", "  unknown = 0;"]
for name, inputs, outputs in readers:
    for pin in outputs:
        lines.append(f"  held += ({reference(name, pin)} === 1'b0);")
        if (name, pin) not in scan_outputs:
            lines.append(f"  known += !$isunknown({reference(name, pin)});")
    for pin in inputs:
        lines.append(f"  unknown += $isunknown({reference(name, pin)});")
for bit in ports:
    path = "dut." + bit
    lines.append(f"  held += ({path} === 1'b0);")
    lines.append(f"  known += !$isunknown({path});")
    lines.append(f"  unknown += $isunknown({path});")
lines += ["endtask", "", "task automatic region_name_clamps(input bit rail_off);", "  int shown = 0;"]
for name, inputs, outputs in readers:
    for pin in outputs:
        path = reference(name, pin)
        unknown = "1'b0" if (name, pin) in scan_outputs else f"$isunknown({path})"
        lines.append(f"  if (({unknown} || (rail_off && {path} !== 1'b0)) && shown++ < 4)")
        lines.append(f"    $display(\"fourstate:   clamp output %s is %b\", \"{name}.{pin}\", {path});")
for bit in ports:
    path = "dut." + bit
    lines.append(f"  if (($isunknown({path}) || (rail_off && {path} !== 1'b0)) && shown++ < 4)")
    lines.append(f"    $display(\"fourstate:   port %s is %b\", \"{bit}\", {path});")
lines += ["endtask"]
Path(target).write_text("\n".join(lines) + "\n")

# Pick a region clock gate whose enable comes from the always-on side
# Such a latch is known at power-up, so a fault in its clock can show.
drivers = {net: name for name, cell in netlist.cells.items() for pin, kind, net in cell["pins"] if kind == "output"}


def enable_source(name):
    net = [net for pin, kind, net in netlist.cells[name]["pins"] if pin == "ENA"][0]
    while net in drivers and check_clamps.is_repeater(netlist.cells[drivers[net]]["view"]):
        net = [other for pin, kind, other in netlist.cells[drivers[net]]["pins"] if kind == "input"][0]
    return drivers.get(net)


sources = {name: enable_source(name) for name in gates_in_region}
candidates = [name for name in gates_in_region if sources[name] is not None and sources[name] not in switched
              and len(netlist.cells[name]["path"]) == 1]
Path(gate_target).write_text("".join(f"{name} {sources[name]}\n" for name in candidates[:1]))

say(f"{len(switched)} cells on {OFF_SUPPLY}: {len(hierarchy)} under u_cmb and {len(switched - hierarchy)} that the flow "
    f"added for the region")
say(f"{len(registers_in_region)} flops, {len(gates_in_region)} clock gates, {len(srams)} SRAMs "
    f"({sum(width for path, width in sram_outputs)} output bits), {len(others)} other cells")
for name in srams:
    say(f"SRAM {name} ({netlist.cells[name]['master']})")
say(f"{len(forces)} outputs to force while the rail is off")
say(f"{len(readers)} always-on cells and {len(ports)} ports read the region, "
    f"{len(scan_outputs)} of them only for scan_out")
say(f"clamp register {register}, region clock gate {gate}")
say(f"{len(candidates)} of {len(gates_in_region)} region clock gates take their enable from always-on cells")
EOF

# Compile and run one netlist
# Every threshold flavour is simulated with the RVT model, which has the same function. Icarus reads no concurrent
# assertion, so those in the RTL are left to the main bench.
simulate() {
  local source=$1
  local folder=$2
  local show=$3
  local status
  local verdict
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source" > "$folder/netlist.v" || return 1
  echo "fourstate_sim: compiling $source with the kit's cell models"
  iverilog -g2012 -gsupported-assertions -o "$folder/sim.vvp" -s kw_fourstate_tb -I "$out" \
    "$root/tests/fourstate/kw_fourstate_tb.sv" "$folder/netlist.v" "$root"/sim/macros/*.sv \
    "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v \
    "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/empty.v > "$folder/compile.log" 2>&1
  status=$?
  grep -v "sorry: ifnone with an edge-sensitive path\|warning: Timing checks are not supported" "$folder/compile.log" | head -20
  if [ $status -ne 0 ]; then
    echo "fourstate_sim: iverilog failed, see $folder/compile.log"
    return 1
  fi
  echo "fourstate_sim: running (time-out ${limit} s)"
  if [ "$show" = show ]; then
    timeout "$limit" vvp -n "$folder/sim.vvp" "+stim=$out/fourstate.stim" 2>&1 | tee "$folder/sim.log"
  else
    timeout "$limit" vvp -n "$folder/sim.vvp" "+stim=$out/fourstate.stim" > "$folder/sim.log" 2>&1
  fi
  status=$?
  if [ $status -eq 124 ]; then
    echo "fourstate_sim: simulation timed out after $limit s"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "fourstate_sim: vvp exited with $status"
    return 1
  fi
  verdict=$(grep -x "fourstate: \(PASS\|FAIL\)" "$folder/sim.log" | tail -n 1)
  [ "$verdict" = "fourstate: PASS" ]
}

# Run the netlist and check that every power cycle of the case took place
simulate "$netlist" "$out" show
status=$?
rail_ups=$(grep -c "^fourstate: rail on at cycle" "$out/sim.log" 2>/dev/null)
openings=$(grep -c "^fourstate: clamps opened at cycle" "$out/sim.log" 2>/dev/null)
echo "fourstate_sim: rail on ${rail_ups:-0} times and clamps opened ${openings:-0} times, the case asks for $power_ups"
if [ "${rail_ups:-0}" != "$power_ups" ] || [ "${openings:-0}" != "$power_ups" ]; then
  status=1
fi
main_seconds=$((SECONDS - start))
if [ $status -eq 0 ]; then
  echo "fourstate_sim: netlist passes in $main_seconds s"
else
  echo "fourstate_sim: netlist fails in $main_seconds s, see the logs in $out"
fi

# Run a broken copy of the netlist and expect the listed errors
expect_caught() {
  local folder=$1
  local message
  shift
  simulate "$folder/mutant.v" "$folder" quiet && return 1
  grep "^fourstate: ERROR\|^fourstate: [0-9]* errors\|^fourstate: \(PASS\|FAIL\)" "$folder/sim.log" 2>/dev/null | head -8
  for message in "$@"; do
    grep -qF "$message" "$folder/sim.log" 2>/dev/null || return 1
  done
}

# Open the result valid clamp
mutant=$out/mutant
rm -rf "$mutant"
mkdir -p "$mutant"
echo "fourstate_sim: self-test, tying B of the res_valid clamp high in a copy of the netlist"
python3 - "$netlist" "$mutant/mutant.v" <<'EOF' || fail "cannot make the mutant"
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(\\?u_clamp_res_valid\.g_bit\[0\]\.u_and\s*\([^;]*?\.B\s*\()[^)]*\)"
text, count = re.subn(pattern, r"\g<1>1'b1)", text, count=1, flags=re.S)
if count != 1:
    sys.exit("the res_valid clamp is not in the netlist")
open(sys.argv[2], "w").write(text)
EOF
if expect_caught "$mutant" "clamp outputs are not held at 0" "src_out_valid is unknown"; then
  echo "fourstate_sim: self-test PASS (the open clamp was caught)"
  selftest=0
else
  echo "fourstate_sim: self-test FAIL (the open clamp was not caught)"
  selftest=1
fi

# Clock one region reset flop from clk
# The flop then loads its reset value before the region clock starts, as a region register set by an always-on
# signal would, and must be reported as known state.
unclocked=$out/mutant_clock
rm -rf "$unclocked"
mkdir -p "$unclocked"
echo "fourstate_sim: self-test, clocking u_ret_rx.write_pointer[0] from clk in a copy of the netlist"
python3 - "$netlist" "$unclocked/mutant.v" <<'EOF' || fail "cannot make the mutant"
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(\\u_cmb/u_ret_rx\.write_pointer\[0\]\$_SDFFE_PP0P_\s*\([^;]*?\.CLK\s*\()[^)]*\)"
text, count = re.subn(pattern, r"\g<1>clk)", text, count=1, flags=re.S)
if count != 1:
    sys.exit("the flop u_cmb/u_ret_rx.write_pointer[0] is not in the netlist")
open(sys.argv[2], "w").write(text)
EOF
if expect_caught "$unclocked" "are known before the first region clock edge" \
   "flop u_cmb/u_ret_rx.write_pointer[0]"; then
  echo "fourstate_sim: self-test PASS (the flop known before the region clock was caught)"
else
  echo "fourstate_sim: self-test FAIL (the flop known before the region clock was not caught)"
  selftest=1
fi

# Clock one region clock gate from pclk
# The latch then takes its always-on enable while pclk is low and holds it while pclk is high, before the region
# clock has started, as a gate hooked to the wrong clock net would.
gated=$out/mutant_gate
rm -rf "$gated"
mkdir -p "$gated"
read -r gate_name gate_source < "$out/gate_mutant.txt"
if [ -z "${gate_name:-}" ]; then
  echo "fourstate_sim: no region clock gate takes its enable from always-on cells, so the gate self-test cannot run"
  echo "fourstate_sim: self-test FAIL (the gate latch known against its pins was not caught)"
  selftest=1
else
  echo "fourstate_sim: self-test, clocking gate $gate_name (enable from $gate_source) from pclk in a copy of the netlist"
  python3 - "$netlist" "$gated/mutant.v" "$gate_name" <<'EOF' || fail "cannot make the mutant"
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(\s\\?" + re.escape(sys.argv[3]) + r"\s*\([^;]*?\.CLK\s*\()[^)]*\)"
text, count = re.subn(pattern, r"\g<1>pclk)", text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"the clock gate {sys.argv[3]} is not in the netlist")
open(sys.argv[2], "w").write(text)
EOF
  if expect_caught "$gated" "clock gate latches are known before the first region clock edge" \
     "gate latch $gate_name is"; then
    echo "fourstate_sim: self-test PASS (the gate latch known against its pins was caught)"
  else
    echo "fourstate_sim: self-test FAIL (the gate latch known against its pins was not caught)"
    selftest=1
  fi
fi
echo "fourstate_sim: $((SECONDS - start)) s in all"

[ $status -eq 0 ] || fail "the netlist did not pass"
[ $selftest -eq 0 ] || fail "a self-test did not fail as it must"
echo "fourstate_sim: PASS"
