include = "signoff/interlocka.limits.toml"
design = "build/eco/design.json"
patience = 4

# engine views and build folder of the top, for the ECO's layouts
[vars]
engine_views = "build/dfe_engine/abstract_eco"
top_build = "build/interlocka"

[files]
synth = "$top_build/results/ihp-sg13g2/interlocka/eco_synth/1_2_yosys.v"
odb = "$top_build/results/ihp-sg13g2/interlocka/eco/6_final.odb"
gds = "$top_build/results/ihp-sg13g2/interlocka/eco/6_final_filled.gds"

# pad cells by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dfe_engine"
lef = "$engine_views/dfe_engine.lef"
gds = "build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco/6_final.gds"
lib = { slow = "$engine_views/dfe_engine_slow.lib", typical = "$engine_views/dfe_engine_typ.lib", fast = "$engine_views/dfe_engine_fast.lib" }

# test and status ports, with the tester's budgets of the SDC
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [3.0, 3.0]

[[timing.port]]
name = ["scan_out*", "status*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["smp_*", "out_ready", "scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [12.0, 12.0]

[[timing.port]]
name = ["out_*", "scan_out*", "status*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# every port: board driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# the board's 10 pF lies beyond the output pads' Liberty limits but within their tables
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_0/pad", "u_pad_out_data_1/pad", "u_pad_out_data_2/pad", "u_pad_out_data_3/pad", "u_pad_out_data_4/pad", "u_pad_out_data_5/pad", "u_pad_out_data_6/pad", "u_pad_out_data_7/pad", "u_pad_out_valid/pad", "u_pad_out_sop/pad", "u_pad_status_0/pad", "u_pad_status_1/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "output pads drive the 10 pF board load, which their delay tables cover to 15 pF while the pin limit is 2.1 pF"

# the two status registers are clocked from the clock tap, ahead of the tree, because the output pads into
# the 10 pF board load leave no room for the tree's insertion within the status ports' 1 ns budget
[[timing.offset]]
name = ["u_pkt_ctrl.busy$_DFF_PN0_", "u_pkt_ctrl.error$_DFFE_PN0P_"]
reason = "status registers clocked from the clock tap so that the status ports meet their output budget"

# modes
[[mode]]
name = "func"
sdc = ["constraints/interlocka.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/interlocka.sdc"]

# lockup latches that the flow adds to the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch, after each engine and before the sample domain; reset tied inactive"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray", "u_cdc_fifo.write_pointer[4]"]
reason = "Gray-coded write pointer of the sample FIFO into the core domain; synthesis merged the pointer's top bit with the equal Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.storage"]
to = ["u_cdc_fifo.read_data"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_rst.u_core_reset_sync.stage1", "u_clk_rst.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts at once and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the sample domain's reset is released from the synchronized core reset, through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so rst_n reaches every register directly; the tester holds it steady through shift and capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# The ECO changes connections only, on the base with spares. The detailed router reroutes untouched
# neighbours too, on every signal metal up to Metal5, so those metals and their vias may change and only
# the top metals stay frozen with the base layers
[frozen]
start = "$top_build/results/ihp-sg13g2/interlocka/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 metal-only ECO on the base layers with spares"

# release 1.2 power target, at most about 2% over release 1.1's 42.17 mW on the workload at typical, for the spares and the ECO
[[goal]]
figure = "power_mw"
max = 43.0
