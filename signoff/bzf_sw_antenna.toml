include = "signoff/bzf_sw.limits.toml"
design = "designs/bzf_sw.json"

[files]
synth = "build/bzf_sw/synth.v"
odb = "build/antenna/bzf_sw/final.odb"
gds = "build/antenna/bzf_sw/final.gds"

# release 1.1's routed partition, which the antenna ECO starts from: only
# the two rewired nets' Metal4, Via4 and Metal5 may differ
[frozen]
start = "build/eco/bzf_sw/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[mode]]
name = "func"
sdc = ["constraints/bzf_sw/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bzf_sw/shift.sdc"]

# port budgets, the top's share of the period at each port
[[timing.port]]
name = ["xf_rd_en", "xf_rd_addr", "xf_use", "xf_mix", "xf_c_i", "xf_c_q", "cfg_*", "proc_start", "proc_abort"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["sw_rst_n"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["sw_rst_n"]
modes = ["shift"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["smp_*"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["xf_out_*"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["proc_busy", "proc_done"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low and leaves scan_in open"

# the partition alone at its ports: crossfade reads during processing, and
# aborts and restarts at every cycle of the first gates
[[extra_bench]]
top = "bzf_sw_tb"
files = ["tb/bzf_sw_tb.sv"]
inc = ["tb"]
plusargs = ["+test=contention", "+test=flush"]

# power of the sustained processing alone, the full-rate workload that the
# drop limit is stated at; the run's first half loads coefficients
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# The kit's main rules only, as a release run takes them at this size; the
# extra rules would add about an hour to every run
[decks]
extra_rules = false

# The cell library that the flow reads, the kit's revision 0.1.4. The
# default here would be the flow platform's copy, revision 0.1.3, which
# times the partition's worst path 0.26 ns faster.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# release 1.1's targets, beyond the specification's, kept by this ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.05
