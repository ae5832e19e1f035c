include = "signoff/brioude_cal_140.limits.toml"
design = "design_140.json"

# The workload window that power and drop read: the walk, whose power is the
# higher of the two; make signoff runs the search window as well.
[vars]
window = "walk"

[files]
synth = "build/synth-1.6/brioude_cal.v"
def = "build/flow-1.6/final.def"
gds = "build/flow-1.6/final.gds"

# the 140 MHz grade drops into release 1.5's outline with its pins where they are
[frozen]
start = "build/release-1.5/brioude_cal-1.5.def"
keep = ["pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/brioude_cal_140_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brioude_cal_140_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brioude_cal_140_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "request level of the four-phase handshake, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack", "u_control.ready"]
reason = "acknowledge level and core ready, two flops each on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_bundle"]
reason = "command bundle held while req is up; the core captures it after the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_control.reply"]
reason = "reply bundle held while ack is up; the ring captures it after the synchronized ack"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the resets are controllable from the pins"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en low"

# register copies that a reading of the RTL joins
[[retimed]]
registers = ["u_correlator.capture_copy", "u_correlator.restart_copy"]
reason = "the correlator keeps six copies of the capture sample and restart mark, one for each group of four units; they are equal only from reset, and a reading of the RTL that joins equal registers makes them one, so the sums they feed rest on the random runs"

# the constraints' transition limit on data and fanout limit, which they must set
[timing]
max_slew_ns = 0.64
max_fanout = 8

# converter ports count from the clock pin
[[timing.offset]]
name = ["u_dac_output.dac_data*", "u_dac_output.dac_valid*", "u_adc_capture.sample*"]
reason = "converter port registers hang on their own short branch from the clk port, because the converter budgets count from the clock pin and leave under 3 ns inside the block; the final netlist names each bit's register with the synthesis cell suffix (dac_data[0]$_DFF_PP0_), so the names end in *, which matches these 81 registers only"

# six taps per rail from the chip's TopMetal2, written by scripts/power_taps.py from the layout
[power]
mode = "func"
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
sources.VDD = [["TopMetal1", 455.08, 425.25], ["TopMetal1", 1355.08, 425.25], ["TopMetal1", 2255.08, 425.25], ["TopMetal1", 455.08, 1275.75], ["TopMetal1", 1355.08, 1275.75], ["TopMetal1", 2255.08, 1275.75]]
sources.VSS = [["TopMetal1", 430.08, 425.25], ["TopMetal1", 1330.08, 425.25], ["TopMetal1", 2230.08, 425.25], ["TopMetal1", 430.08, 1275.75], ["TopMetal1", 1330.08, 1275.75], ["TopMetal1", 2230.08, 1275.75]]
