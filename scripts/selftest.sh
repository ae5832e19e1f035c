#!/usr/bin/env bash
# usage: selftest.sh
# Feeds each of the project's own checks one bad input, most of them made
# from the final layout, and passes only if every check fails on it:
#   scan shift      a netlist with one scan link cut (an SCD pin tied low)
#   clock trunk     the trunk check pointed at a leaf clock net of minimum width,
#                   and for each clock port the layout without the special wire
#                   at the port and without the covering patches at its first
#                   buffers' pins
#   EM              a layout whose TopMetal1 straps are narrowed to 0.5 um
#   EM rails        a layout whose Metal1 rails are narrowed to 0.2 um
#   tap currents    the walk window's VDD listing without the rows at one tap, and
#                   a small case with a tap missing, current lost or a LEF
#                   without TopVia2's limit
#   floorplan       the floorplan DEF, which has no scan chains
#   port registers  the final layout with the register of dac_data[0] moved to
#                   the middle of the die
#   views           a hand-off abstract with one pin moved 10 um along its edge
#   reset tree      a layout with one reset pin moved from a leaf up one level
#   clock plan      a plan and insertion reference taken from the layout's own
#                   figures, which must pass, then the plan with one macro's
#                   offset moved 0.5 ns, one macro left out and one made up, the
#                   reference moved 0.1 ns, and the layout with one clock pin of
#                   a macro moved onto the clock port's net
#   Liberty         the slow cell library cut off after half its lines
#   preflight       a search path that holds no program
#   spare cells     the floorplan DEF, which has no spare cells yet
#   decap cells     the final layout cut off inside its components, and a
#                   search path that holds no ngspice
#   clipped flag    release 1.4's final netlist, whose CORE_STATUS has no bit 12
#   spare change    the spare-cell patch with one gate of the flag's cone swapped
#   masks           release 1.4 against itself, with one cell moved in one DEF
#   pins            the list of release 1.5's pins with one pin moved 0.42 um
#   supply straps   release 1.4 against a copy with a notch in the TopMetal1
#                   under one tap, and its taps against a configuration with
#                   one tap moved to the next strap
#   release figures the walk window's sign-off report without one hold slack
# Each bad input is written under build/selftest/; the committed files and the
# build's results are not touched.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/selftest
flow=$root/build/flow
final_def=${SELFTEST_DEF:-$flow/final.def}
final_netlist=${SELFTEST_NETLIST:-$flow/final.v}
final_gds=${SELFTEST_GDS:-$flow/final.gds}
views=${SELFTEST_VIEWS:-$root/build/views}
walk_window=${SELFTEST_WALK:-$root/build/signoff/brioude_cal}
search_window=${SELFTEST_SEARCH:-$root/build/signoff/search}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
expect_failure() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "selftest $name: FAIL, the check passed a bad input (log $work/$name.log)"
    failed=$((failed + 1))
  elif grep -qE "$expected" "$work/$name.log"; then
    echo "selftest $name: pass, the check failed as it should: $(grep -m 1 -E "$expected" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "selftest $name: FAIL, the check failed without its expected finding '$expected' (log $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Liberty: the platform's slow cell library cut off after half its lines
platform_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
kit_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if [ -f "$platform_lib" ]; then
  head -n $(( $(wc -l < "$platform_lib") / 2 )) "$platform_lib" > "$work/cut.lib"
fi
expected='compare_liberty: FAIL, .*cut.lib:[0-9]+: '
expect_failure liberty python3 "$root/scripts/compare_liberty.py" --pair slow_1p08V_125C "$work/cut.lib" "$kit_lib"

# preflight: the programs and modules looked for on an empty search path
mkdir -p "$work/empty_path"
expected='^  program python3$'
expect_failure preflight env PATH="$work/empty_path" /bin/bash "$root/scripts/preflight.sh" --programs "python3 signoff" --modules numpy

release_netlist=$root/build/release-1.4/brioude_cal-1.4.v
for file in "$final_netlist" "$final_def" "$flow/floorplan.def" "$views/brioude_cal.lef" "$release_netlist"; do
  if [ ! -f "$file" ]; then
    echo "selftest: $file is missing"
    echo "selftest: $passed passed, $((failed + 1)) failed"
    exit 1
  fi
done

# scan: the first flop whose scan input comes from a chain's net gets a
# constant instead. A spare's scan input is on its tie net, off the chains.
python3 - "$final_netlist" "$work/cut_chain.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"\.SCD\((?!1'b|spare_g)[^)]+\)", text)
if not match:
    sys.exit("no scan input found")
open(sys.argv[2], "w").write(text[:match.start()] + ".SCD(1'b0)" + text[match.end():])
EOF
expected='FAIL|failed'
expect_failure scan python3 "$root/scripts/scan_shift.py" "$work/cut_chain.v"

# clock trunk: a leaf net of the tree has no non-default rule and minimum width
leaf=$(grep -oE '^ *- clknet_leaf_[^ ]+' "$final_def" | head -1 | awk '{print $2}')
expected='FAIL|no non-default rule|minimum'
expect_failure trunk python3 "$root/scripts/clock_trunk.py" --def "$final_def" --net "${leaf:-missing_net}" --clock clk

# clock trunks: the layout without the special wire over each port's access piece
for port in clk ring_clk; do
python3 - "$final_def" "$work/port_stub_$port.def" "$port" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nSPECIALNETS")
end = text.index("END SPECIALNETS", start)
section, found = re.subn(r"\n *- %s \(.*?;" % re.escape(sys.argv[3]), "", text[start:end], flags=re.S)
if found == 0:
    sys.exit(f"no special wire of {sys.argv[3]} found")
open(sys.argv[2], "w").write(text[:start] + section + text[end:])
EOF
expected="under twice the minimum of [0-9.]+ um, beside port $port"
expect_failure "trunk_port_$port" python3 "$root/scripts/clock_trunk.py" --def "$work/port_stub_$port.def"
done

# clock trunks: the layout without the covering patches of each port's net at its buffers
for port in clk ring_clk; do
python3 - "$final_def" "$work/buffer_stub_$port.def" "$port" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS")
net = re.compile(r"\n *- %s \(.*?;" % re.escape(sys.argv[3]), re.S).search(text, start)
if not net:
    sys.exit(f"no routed net {sys.argv[3]} found")
statement = net.group(0)
removed = 0
for cover in reversed(list(re.finditer(r"\s+NEW \S+ (?:TAPER )?\( -?\d+ -?\d+ \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement))):
    left, bottom, right, top = (int(value) for value in cover.groups())
    if min(right - left, top - bottom) >= 400:
        statement = statement[:cover.start()] + statement[cover.end():]
        removed += 1
if removed == 0:
    sys.exit(f"no covering patch of {sys.argv[3]} found")
print(f"removed {removed} covering patches")
open(sys.argv[2], "w").write(text[:net.start()] + statement + text[net.end():])
EOF
expected="$port [A-Za-z0-9]+ (wire|patch) of .* under twice the minimum of [0-9.]+ um, beside [^ ]+/[^ :]+"
expect_failure "trunk_buffer_$port" python3 "$root/scripts/clock_trunk.py" --def "$work/buffer_stub_$port.def"
done

# EM: every TopMetal1 strap of the supply nets narrowed from its width to 0.5 um
python3 - "$final_def" "$work/narrow_straps.def" <<'EOF'
import re
import sys
section = False
count = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            section = False
        if section:
            line, found = re.subn(r"(\b(?:ROUTED|NEW) TopMetal1 )(\d+)( \+ SHAPE STRIPE)", r"\g<1>500\3", line)
            count += found
        target.write(line)
if count == 0:
    sys.exit("no TopMetal1 strap found")
print(f"{count} straps narrowed")
EOF
expected='(VDD|VSS) TopMetal1 +[1-9][0-9]{2,}\.[0-9]% of the limit'
expect_failure em python3 "$root/scripts/em_check.py" --def "$work/narrow_straps.def" --window walk="$walk_window" \
  --window search="$search_window" --no-note

# EM: every Metal1 rail of the supply nets narrowed from its width to 0.2 um
python3 - "$final_def" "$work/narrow_rails.def" <<'EOF'
import re
import sys
section = False
count = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            section = False
        if section:
            line, found = re.subn(r"(\b(?:ROUTED|NEW) Metal1 )(\d+)( \+ SHAPE FOLLOWPIN)", r"\g<1>200\3", line)
            count += found
        target.write(line)
if count == 0:
    sys.exit("no Metal1 rail found")
print(f"{count} rails narrowed")
EOF
expected='(VDD|VSS) Metal1 +[1-9][0-9]{2,}\.[0-9]% of the limit'
expect_failure em_rails python3 "$root/scripts/em_check.py" --def "$work/narrow_rails.def" --window walk="$walk_window" \
  --window search="$search_window" --no-note

# tap currents: the walk window with the VDD listing's rows at the first VDD tap left out
mkdir -p "$work/tap_window/ir"
ln -sf "$walk_window/report.json" "$work/tap_window/report.json"
for file in VDD.log VSS.log VSS.current.csv; do
  ln -sf "$walk_window/ir/$file" "$work/tap_window/ir/$file"
done
python3 - "$walk_window/ir/VDD.current.csv" "$work/tap_window/ir/VDD.current.csv" "$root/signoff/brioude_cal.toml" <<'EOF'
import sys
import tomllib
layer, x, y = tomllib.load(open(sys.argv[3], "rb"))["power"]["sources"]["VDD"][0]
def near(words):
    return words[0] == layer and abs(float(words[1]) - x) <= 5.005 and abs(float(words[2]) - y) <= 5.005
dropped = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    target.write(next(source))
    for line in source:
        words = line.split(",")
        if near(words[0:3]) or near(words[3:6]):
            dropped += 1
            continue
        target.write(line)
if dropped == 0:
    sys.exit("no row at the first VDD tap found")
print(f"{dropped} rows left out")
EOF
expected='tap_currents: FAIL, walk window: no node of the listing lies in the 10 um square of VDD tap south west'
expect_failure tap_currents python3 "$root/scripts/tap_currents.py" --window walk="$work/tap_window"

# tap currents: the small case's tests expect each bad input to fail
if python3 -m pytest -q -p no:cacheprovider "$root/tests/test_tap_currents.py" > "$work/tap_cases.log" 2>&1; then
  echo "selftest tap_cases: pass, every bad case failed as it should: $(tail -1 "$work/tap_cases.log")"
  passed=$((passed + 1))
else
  echo "selftest tap_cases: FAIL, the tap current tests did not pass (log $work/tap_cases.log)"
  failed=$((failed + 1))
fi

# floorplan and scan targets: the floorplan DEF, before placement and scan
expected='^FAIL scan_chains'
expect_failure targets env CHECK_DEF="$flow/floorplan.def" $PNR_RUN -log "$work/targets_run.log" "$root/scripts/check_floorplan.tcl"

# port registers: the register behind dac_data[0] moved to the die's middle
python3 - "$final_def" "$work/moved_register.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
line = re.compile(r"^(    - u_dac_output\.dac_data\\\[0\\\]\S* \S+ \+ PLACED \( )\d+ \d+( \).*)$", re.M)
moved, count = line.subn(r"\g<1>1300000 850000\2", text)
if count != 1:
    sys.exit(f"{count} placements of the dac_data[0] register found")
open(sys.argv[2], "w").write(moved)
EOF
expected='^FAIL port_registers'
expect_failure port_registers env CHECK_DEF="$work/moved_register.def" $PNR_RUN -log "$work/port_registers_run.log" "$root/scripts/check_floorplan.tcl"

# views: the abstract's seq_valid pin 10 um north of its place in the layout
python3 - "$views/brioude_cal.lef" "$work/moved_pin.lef" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN seq_valid\n.*?^  END seq_valid\n", text, re.M | re.S)
box = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0)) if pin else None
if not box:
    sys.exit("no seq_valid pin found")
left, bottom, right, top = (float(value) for value in box.groups())
moved = f"RECT  {left:.3f} {bottom + 10:.3f} {right:.3f} {top + 10:.3f} ;"
block = pin.group(0)[:box.start()] + moved + pin.group(0)[box.end():]
open(sys.argv[2], "w").write(text[:pin.start()] + block + text[pin.end():])
EOF
expected='FAIL lef pin seq_valid'
expect_failure views python3 "$root/scripts/check_views.py" --only layout --lef "$work/moved_pin.lef" --views "$views" \
  --def "$final_def" --final-gds "$final_gds" --netlist "$final_netlist"

# reset tree: one reset pin of a leaf moved up to a buffer of the second level
python3 - "$final_def" "$work/reset_depth.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS")
nets = text[start:]
leaf = re.search(r"\n *- reset_tree_net_l1_1 .*?;", nets, re.S)
upper = re.search(r"\n *- reset_tree_net_l2_1 .*?;", nets, re.S)
pin = re.search(r"\( (\S+) RESET_B \)", leaf.group(0)) if leaf and upper else None
if not pin:
    sys.exit("no reset pin of a leaf found")
nets = nets.replace(leaf.group(0), leaf.group(0).replace(pin.group(0), "", 1), 1)
nets = nets.replace(upper.group(0), upper.group(0).replace("( reset_tree_l2_1 X )", "( reset_tree_l2_1 X ) " + pin.group(0), 1), 1)
open(sys.argv[2], "w").write(text[:start] + nets)
EOF
expected='FAIL: the core.s reset pins sit at depths'
expect_failure reset_tree env RESET_REPORT_CORNER=typ_1p20V_25C RESET_REPORT_DEF="$work/reset_depth.def" RESULTS_DIR="$work" \
  $PNR_RUN -log "$work/reset_tree_run.log" "$root/scripts/reset_report.tcl"

# clock plan: every run is the functional mode at the slow corner on wires
# estimated from placement, because the extractor refuses a layout whose moved
# pin has left its metal
mkdir -p "$work/clock/reports"
python3 - "$final_def" "$work/moved_clock_pin.def" > "$work/moved_clock_pin.txt" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS")
end = text.index("\nEND NETS", start)
nets = text[start:end]
statements = {match.group(1): match.group(0) for match in re.finditer(r"\n *- (\S+) .*?;", nets, re.S)}
clock_pins = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
macros = {}
for net, statement in statements.items():
    for instance, pin in re.findall(r"\( (\S+u_macro) (\S+) \)", statement):
        if pin in clock_pins:
            macros.setdefault(instance, []).append((clock_pins.index(pin), net))
shared = [name for name in sorted(macros) if len(macros[name]) > 1 and len({net for index, net in macros[name]}) == 1]
if not shared or "clk" not in statements:
    sys.exit("no macro with all its clock pins on one net, or no net clk")
instance = shared[0]
index, net = max(macros[instance])
connection = f"( {instance} {clock_pins[index]} )"
nets = nets.replace(statements[net], statements[net].replace(" " + connection, "", 1), 1)
nets = nets.replace(statements["clk"], statements["clk"].replace("( PIN clk )", "( PIN clk ) " + connection, 1), 1)
open(sys.argv[2], "w").write(text[:start] + nets + text[end:])
print(re.escape(instance.replace("\\", "")), clock_pins[index])
EOF
read -r moved_macro moved_pin < "$work/moved_clock_pin.txt"

cat > "$work/clock/def_to_db.tcl" <<'EOF'
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $library_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $library_dir/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(SELFTEST_DEF_IN)
write_db $::env(SELFTEST_DB_OUT)
EOF
def_to_db() {
  env SELFTEST_DEF_IN="$1" SELFTEST_DB_OUT="$2" $PNR_RUN -log "$2.log" "$work/clock/def_to_db.tcl" > "$2.out" 2>&1
}
def_to_db "$final_def" "$work/clock/final.odb"
def_to_db "$work/moved_clock_pin.def" "$work/clock/moved_clock_pin.odb"

clock_run() {
  local database=$1
  shift
  env CLOCK_REPORT_MODE=func CLOCK_REPORT_CORNER=slow_1p08V_125C RESULTS_DIR="$work/clock" CLOCK_REPORT_DB="$database" \
    CLOCK_REPORT_PLAN= CLOCK_REPORT_INSERTION= CLOCK_REPORT_INSERTION_TOLERANCE= "$@" \
    $PNR_RUN -log "$work/clock/run.log" "$root/scripts/clock_report.tcl"
}
clock_run "$work/clock/final.odb" > "$work/clock_measure.log" 2>&1

# the plan keeps the committed tolerances, widened for the pins to the
# layout's own widest spread, since release 1.5 drives one macro's pins from
# several nets
python3 - "$work/clock_measure.log" "$root/flow/macro_clock_plan.tcl" "$work/clock" > "$work/clock/changed_macro.txt" <<'EOF'
import re
import sys
log, committed, folder = sys.argv[1:4]
offsets = {}
spread = 0.0
means = {}
for line in open(log):
    macro = re.match(r"clock_report \S+ \S+ macro (\S+) clock pins .*\(spread ([0-9.]+)\).*, offset (-?[0-9.]+) ns", line)
    tree = re.match(r"clock_report \S+ \S+ (core_registers|ring_clk) .* mean ([0-9.]+)", line)
    if macro:
        offsets[macro.group(1)] = float(macro.group(3))
        spread = max(spread, float(macro.group(2)))
    elif tree:
        means[tree.group(1)] = float(tree.group(2))
if not offsets or len(means) != 2:
    sys.exit(f"{log}: no macro offsets or tree insertion found")
plan = [f"source {{{committed}}}", "set macro_clock_offsets [dict create \\"]
plan += [f"  {{{name}}} {offset:.3f} \\" for name, offset in offsets.items()]
plan += ["]", f"set macro_clock_pin_tolerance [expr {{max($macro_clock_pin_tolerance, {spread + 0.001:.3f})}}]"]
changed = next(iter(offsets))
variants = {
    "good": [],
    "offset": [f"dict set macro_clock_offsets {{{changed}}} {offsets[changed] + 0.5:.3f}"],
    "unplanned": [f"dict unset macro_clock_offsets {{{changed}}}"],
    "absent": ["dict set macro_clock_offsets {u_lane4.u_snl.g_wide.u_macro} 0.800"],
}
for name, lines in variants.items():
    open(f"{folder}/{name}_plan.tcl", "w").write("\n".join(plan + lines) + "\n")
# typ and fast repeat the slow figure, as only the slow session runs
for name, shift in (("good", 0.0), ("moved", 0.1)):
    clk = means["core_registers"] + shift
    ring = means["ring_clk"]
    open(f"{folder}/{name}_reference.txt", "w").write(
        f"clk slow {clk:.3f} typ {clk:.3f} fast {clk:.3f} ring_clk slow {ring:.3f} typ {ring:.3f} fast {ring:.3f}\n")
print(re.escape(changed))
EOF
changed_macro=$(cat "$work/clock/changed_macro.txt")
good_reference=$(cat "$work/clock/good_reference.txt" 2>/dev/null)

if clock_run "$work/clock/final.odb" CLOCK_REPORT_PLAN="$work/clock/good_plan.tcl" CLOCK_REPORT_INSERTION="$good_reference" \
  > "$work/clock_good.log" 2>&1 && grep -q 'insertion ring_clk' "$work/clock_good.log"; then
  echo "selftest clock_good: pass, the layout's own plan and insertion pass: $(grep -m 1 'insertion clk' "$work/clock_good.log")"
  passed=$((passed + 1))
else
  echo "selftest clock_good: FAIL, the layout's own plan and insertion did not pass (log $work/clock_good.log)"
  failed=$((failed + 1))
fi

expected="FAIL: $changed_macro offset -?[0-9.]+ ns, -0\.[0-9]+ from the plan's"
expect_failure clock_offset clock_run "$work/clock/final.odb" CLOCK_REPORT_PLAN="$work/clock/offset_plan.tcl"

expected="FAIL: $changed_macro is in the layout but not in the plan"
expect_failure clock_unplanned clock_run "$work/clock/final.odb" CLOCK_REPORT_PLAN="$work/clock/unplanned_plan.tcl"

expected='FAIL: u_lane4.u_snl.g_wide.u_macro is planned but not in the layout'
expect_failure clock_absent clock_run "$work/clock/final.odb" CLOCK_REPORT_PLAN="$work/clock/absent_plan.tcl"

expected='FAIL: clk mean insertion [0-9.]+ ns, -0\.[0-9]+ from the reference'
expect_failure clock_insertion clock_run "$work/clock/final.odb" \
  CLOCK_REPORT_INSERTION="$(cat "$work/clock/moved_reference.txt" 2>/dev/null)"

expected="FAIL: $moved_macro clock pins [0-9.]+ ns apart \\($moved_macro/$moved_pin to"
expect_failure clock_pin clock_run "$work/clock/moved_clock_pin.odb" CLOCK_REPORT_PLAN="$work/clock/good_plan.tcl"

# spare cells: the floorplan DEF, made before the spares are placed
expected='FAIL: .* holds no spare cells'
expect_failure spare_cells python3 "$root/scripts/spare_cells.py" --def "$flow/floorplan.def" 1350 850

# decap cells: the final layout cut off halfway through its components, then
# the cells' simulation with no ngspice to run
python3 - "$final_def" "$work/cut_components.def" <<'EOF'
import sys
lines = open(sys.argv[1]).readlines()
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
open(sys.argv[2], "w").writelines(lines[:(start + end) // 2])
EOF
expected='decap_report: FAIL, .* ends inside its COMPONENTS section'
expect_failure decap_cut python3 "$root/scripts/decap_report.py" --def "$work/cut_components.def" --work "$work/decap_cut" --power-mw 100

mkdir -p "$work/no_ngspice_path"
interpreter=$(python3 -c 'import sys; print(sys.executable)')
expected='decap_report: FAIL, ngspice is not on the search path'
expect_failure decap_ngspice env PATH="$work/no_ngspice_path" "$interpreter" "$root/scripts/decap_report.py" --def "$final_def" \
  --work "$work/decap_ngspice" --power-mw 100

# clipped flag: release 1.4 plays the clipped words but never reports them
expected='^FAIL at [0-9]+ ns: CORE_STATUS bit 12 is 0 after clipped words'
expect_failure clip env CLIP_SIM_WORK="$work/clip_sim" "$root/scripts/clip_netlist.sh" "$release_netlist"

# spare-cell change: the patch with one gate of the clipped flag's cone swapped,
# which the cone's check must refuse before any layout is touched
release_dir=$root/build/release-1.4
sed 's/^nand lanes_clipped /nor lanes_clipped /' "$root/eco/release_1_5_spares.patch" > "$work/wrong_gate.patch"
expected='eco_map: FAIL, the patch.s D input of u_control.clipped differs'
expect_failure eco_patch python3 "$root/scripts/eco_map.py" --lib "$platform_lib" --old "$release_netlist" \
  --def "$release_dir/brioude_cal-1.4.def" --new "$root/build/synth15/brioude_cal.v" --patch "$work/wrong_gate.patch" --out "$work/eco_patch"

# masks: release 1.4 against itself, with one cell of the second DEF moved
python3 - "$release_dir/brioude_cal-1.4.def" "$work/moved_cell.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(- spare_g01_nand0 sg13g2_nand2_1 \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
open(sys.argv[2], "w").write(text)
EOF
expected='mask_diff: DEF COMPONENTS DIFFER'
expect_failure masks python3 "$root/scripts/mask_diff.py" --before "$release_dir/brioude_cal-1.4.gds" --after "$release_dir/brioude_cal-1.4.gds" \
  --top brioude_cal --before-def "$release_dir/brioude_cal-1.4.def" --after-def "$work/moved_cell.def"

# supply straps: a 2 um notch in the TopMetal1 beside the first VDD tap, then
# that tap moved onto the VSS strap 25 um east in a copy of the configuration
python3 - "$release_dir/brioude_cal-1.4.gds" "$root/signoff/brioude_cal.toml" "$work/notched_strap.gds" "$work/moved_tap.toml" <<'EOF'
import re
import sys
import tomllib
import klayout.db as kdb
source, config, notched, moved = sys.argv[1:]
with open(config, "rb") as handle:
    layer, x, y = tomllib.load(handle)["power"]["sources"]["VDD"][0]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("brioude_cal")
index = layout.find_layer(126, 0)
scale = layout.dbu
notch = kdb.Box(round((x + 2) / scale), round((y - 1) / scale), round((x + 4) / scale), round((y + 1) / scale))
shapes = kdb.Region(top.shapes(index)) - kdb.Region(notch)
top.shapes(index).clear()
top.shapes(index).insert(shapes)
layout.write(notched)
text, count = re.subn(rf'(sources\.VDD = \[\["{layer}", ){x}, ', rf"\g<1>{x + 25:.2f}, ", open(config).read())
if count != 1:
    sys.exit("no first VDD tap found in the configuration")
open(moved, "w").write(text)
EOF
expected='^mask_diff: VDD tap \([0-9.]+, [0-9.]+\) TopMetal1: .* DIFFER by'
expect_failure supply_straps python3 "$root/scripts/mask_diff.py" --before "$release_dir/brioude_cal-1.4.gds" \
  --after "$work/notched_strap.gds" --top brioude_cal --taps "$root/signoff/brioude_cal.toml" "$root/signoff/brioude_cal.toml" \
  --layer TopMetal1
expected='^mask_diff: taps of VDD: .*: DIFFER'
expect_failure supply_taps python3 "$root/scripts/mask_diff.py" --before "$release_dir/brioude_cal-1.4.gds" \
  --after "$release_dir/brioude_cal-1.4.gds" --top brioude_cal --taps "$root/signoff/brioude_cal.toml" "$work/moved_tap.toml" \
  --layer TopMetal1

# pins: the final layout's pins against the list of release 1.5's, with one pin moved 0.42 um
awk '/-pin_name \{seq_valid\}/ { match($0, /-location \{[0-9.]+ [0-9.]+\}/); split(substr($0, RSTART + 11, RLENGTH - 12), xy, " ");
    sub(/-location \{[0-9.]+ [0-9.]+\}/, sprintf("-location {%.3f %.3f}", xy[1], xy[2] + 0.42)) } { print }' \
  "$root/flow/release_1_5_pins.tcl" > "$work/moved_pin.tcl"
expected='^pins-check: FAIL'
expect_failure pins python3 "$root/scripts/pins_from_def.py" "$final_def" --check "$work/moved_pin.tcl"

# release figures: the walk window's sign-off report without the bist hold slack at the fast corner
mkdir -p "$work/release_figures"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["hold_slack_bist_fast_1p32V_m40C_ns"]; json.dump(report, open(sys.argv[2], "w"))' \
  "$walk_window/report.json" "$work/release_figures/report.json"
expected='^release_figures: FAIL, .* has no figure hold_slack_bist_fast_1p32V_m40C_ns'
expect_failure release_figures python3 "$root/scripts/release_figures.py" --run missing_hold "$work/release_figures"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
