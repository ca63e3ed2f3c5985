# Top l1d_top
# Power and IR drop run once for each workload:
#   signoff run signoff/l1d_top.toml                                 back-to-back loads and stores
#   signoff run signoff/l1d_top.toml -D variant=shift -D run=shift -D "period= +period_ns=40.0"
#                                                                    scan shift at 40 ns, half the flops toggling
include = "signoff/l1d_top.limits.toml"
design = "design.json"
name = "l1d_top-$variant"
# Longer tool time-outs for the top, with its four hardened partitions
patience = 3

[vars]
variant = "func"
run = "workload"
period = ""
# folder of the final layout; -D layout=FOLDER judges a copy kept elsewhere
layout = "build/l1d_top"
# folder of the partition's timing views; -D way_views=FOLDER judges other views
way_views = "build/l1d_way/views"

[files]
synth = "build/l1d_top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/l1d_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l1d_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/l1d_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/l1d_top.sdc"]

# Shift group clocks, one from each clock mux of the stagger
[[timing.clock]]
name = ["clk_g*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# In shift the port budgets keep their functional shares of the shift period.
[[timing.port]]
name = ["ls_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["bus_*", "icf_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rp_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "l1d_way"
lef = "$way_views/l1d_way.lef"
gds = "build/l1d_way/final.gds"
lib = { slow = "$way_views/l1d_way_slow.lib", typical = "$way_views/l1d_way_typ.lib", fast = "$way_views/l1d_way_fast.lib" }
report = "build/signoff/l1d_way-$variant/report.json"

# The partition's views as committed for the hand-off (make views-copy)
[[rebuilt]]
committed = "views/l1d_way.lef"
built = "$way_views/l1d_way.lef"

[[rebuilt]]
committed = "views/l1d_way_*.lib"
built = "$way_views/l1d_way_*.lib"

# Resets
# In test mode both synchronizers are bypassed, so those modes have entries of their own.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, asserted at any time and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.released"]
modes = ["func", "mbist"]
reason = "the core reset also clears the register port's view of the clk domain, through a reset synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "request level from reg_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "payload held from the request's rise until its answer, and read only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.answer"]
reason = "answer level from clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data"]
reason = "read data loaded with the answer's rise and taken into rp_rdata only once the synchronized answer is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's flops into the scan chains after synthesis: behind the partition segments and the entry latches of chains 8 and 9, which the RTL's scan entry stages (u_scan_ports) join to scan_in, and into the scan inputs of the exit flops that drive scan_out"

# Feed points are the chip's five TopMetal2 taps per rail: two on the north edge, two on the south edge
# and one central, at a quarter, three quarters and half of the width, each on the nearest strap of
# its rail. They follow the frozen outline of 2701.92 um by 1808.10 um and its 60 um strap pitch.
[power]
mode = "$variant"
workload = "test=$run$period"
from_ns = "${run}_start_ns"
to_ns = "${run}_end_ns"
sources.VDD = [["TopMetal2", 675.48, 1791.34], ["TopMetal2", 2026.44, 1791.34], ["TopMetal2", 675.48, 51.34], ["TopMetal2", 2026.44, 51.34], ["TopMetal2", 1350.96, 891.34]]
sources.VSS = [["TopMetal2", 675.48, 1761.34], ["TopMetal2", 2026.44, 1761.34], ["TopMetal2", 675.48, 21.34], ["TopMetal2", 2026.44, 21.34], ["TopMetal2", 1350.96, 921.34]]

# The top's bench with the SRAM model taps (tests/inject): flips of 1 to 8 bits written into the data, check and
# tag SRAMs by physical row and bit, stuck cells and upsets during BIST (tb/l1d_tb.sv, test=upsets)
[[extra_bench]]
top = "l1d_tb"
files = ["tests/inject/l1d_code_ref.sv", "tests/inject/l1d_sram_tap.sv", "tb/l1d_ref_model.sv", "tb/l1d_tb.sv"]
defines = ["L1D_SRAM_UPSETS"]
plusargs = ["+test=upsets"]

[[allow]]
what = "constant_output"
names = ["rp_rdata[25]", "rp_rdata[26]", "rp_rdata[27]", "rp_rdata[28]", "rp_rdata[29]", "rp_rdata[30]", "rp_rdata[31]"]
reason = "no register of the register port has bits above 24, so these read bits are tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_scan_ports.*"]
reason = "lockup latches of the scan chains, where a chain passes into a stagger group that clocks later: the flow's behind the segments of u_way0 and u_way1, and the RTL's scan entry stages into u_way1, u_way2, u_way3 and the top"
