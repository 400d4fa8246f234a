include = "signoff/dfe_engine.limits.toml"
design = "build/eco/designs/dfe_engine.json"
patience = 3

[files]
synth = "build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco_synth/1_2_yosys.v"
odb = "build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco/6_final.odb"
gds = "build/dfe_engine/results/ihp-sg13g2/dfe_engine/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the bench runs the engine inside the chip, so the top's memories and pads are read too
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# partition pins, registered on both sides of the boundary
[[timing.port]]
name = "*"
input_ns = [0.3, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 5.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/dfe_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_engine.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# The ECO changes connections only, on the base with spares. The detailed router reroutes untouched
# neighbours too, on every signal metal up to Metal5, so those metals and their vias may change and only
# the top metals stay frozen with the base layers
[frozen]
start = "build/dfe_engine/results/ihp-sg13g2/dfe_engine/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 metal-only ECO on the base layers with spares"

# release 1.2 power target, at most about 2% over release 1.1's 13.98 mW on the workload at typical, for the spares and the ECO
[[goal]]
figure = "power_mw"
max = 14.3
