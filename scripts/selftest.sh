#!/usr/bin/env bash
# usage: selftest.sh
# Feeds each of the project's own checks one bad input, most of them made
# from the final layout, and passes only if every check fails on it:
#   scan shift      a netlist with one scan link cut (an SCD pin tied low)
#   clock trunk     the trunk check pointed at a leaf clock net of minimum width,
#                   the layout without the special wire at the clock port, and
#                   the layout without one special wire at a first buffer's pin
#   EM              a layout whose TopMetal1 straps are narrowed to 0.5 um
#   EM balance      a small grid case that balances, and the same case with one
#                   via current raised, which must break exactly that node
#   tap currents    the walk window's VDD listing without the rows at one tap, and
#                   a small case with a tap missing, current lost or a LEF
#                   without TopVia2's limit
#   floorplan       the floorplan DEF, which has no scan chains
#   port registers  the final layout with the register of dac_data[0] moved to
#                   the middle of the die
#   views           a hand-off abstract with one pin moved 10 um along its edge
#   reset tree      a layout with one reset pin moved from a leaf up one level
#   Liberty         the slow cell library cut off after half its lines
#   preflight       a search path that holds no program
#   spare cells     the floorplan DEF, which has no spare cells yet
#   decap cells     the final layout cut off inside its components, and a
#                   search path that holds no ngspice
#   clipped flag    release 1.4's final netlist, whose CORE_STATUS has no bit 12
#   spare change    the spare-cell patch with one gate of the flag's cone swapped
#   masks           release 1.4 against itself, with one cell moved in one DEF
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

# clock trunk: the layout without the special wire over the port's access piece
python3 - "$final_def" "$work/port_stub.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nSPECIALNETS")
end = text.index("END SPECIALNETS", start)
section, found = re.subn(r"\n *- clk \(.*?;", "", text[start:end], flags=re.S)
if found == 0:
    sys.exit("no special wire of clk found")
open(sys.argv[2], "w").write(text[:start] + section + text[end:])
EOF
expected='under twice the minimum of [0-9.]+ um, beside port clk'
expect_failure trunk_port python3 "$root/scripts/clock_trunk.py" --def "$work/port_stub.def"

# clock trunk: the layout without the covering patches of clk at the buffers
python3 - "$final_def" "$work/buffer_stub.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS")
net = re.compile(r"\n *- clk \(.*?;", re.S).search(text, start)
if not net:
    sys.exit("no routed net clk found")
statement = net.group(0)
removed = 0
for cover in reversed(list(re.finditer(r"\s+NEW \S+ (?:TAPER )?\( -?\d+ -?\d+ \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement))):
    left, bottom, right, top = (int(value) for value in cover.groups())
    if min(right - left, top - bottom) >= 400:
        statement = statement[:cover.start()] + statement[cover.end():]
        removed += 1
if removed == 0:
    sys.exit("no covering patch of clk found")
print(f"removed {removed} covering patches")
open(sys.argv[2], "w").write(text[:net.start()] + statement + text[net.end():])
EOF
expected='under twice the minimum of [0-9.]+ um, beside [^ ]+/[^ :]+'
expect_failure trunk_buffer python3 "$root/scripts/clock_trunk.py" --def "$work/buffer_stub.def"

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

# EM node balance: the case's tests expect no broken node, then exactly one
if python3 -m pytest -q -p no:cacheprovider "$root/tests/test_em_balance.py" > "$work/em_balance.log" 2>&1; then
  echo "selftest em_balance: pass, the balance found the one raised node: $(tail -1 "$work/em_balance.log")"
  passed=$((passed + 1))
else
  echo "selftest em_balance: FAIL, the balance tests did not pass (log $work/em_balance.log)"
  failed=$((failed + 1))
fi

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

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
