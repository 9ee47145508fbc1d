# hazard_engine sign-off: the top with its four hardened strips
include = "signoff/hazard_engine.limits.toml"
design = "designs/hazard_engine.json"
# The flat decks read four strips and the top: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/hazard_engine/results/ihp-sg13g2/hazard_engine/base/1_2_yosys.v"
odb = "build/hazard_engine/final.odb"
gds = "build/hazard_engine/final.gds"

[[macro]]
name = "hazard_strip"
lef = "build/hazard_strip/views/hazard_strip.lef"
gds = "build/hazard_strip/final.gds"
lib = { slow = "build/hazard_strip/views/hazard_strip_slow.lib", typical = "build/hazard_strip/views/hazard_strip_typ.lib", fast = "build/hazard_strip/views/hazard_strip_fast.lib" }

# The strips' memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/hazard_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/hazard_engine.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL has the ports, with scan_out driven low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin asserts the reset asynchronously and reset_synchronizer releases it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the pin drives every reset directly past the synchronizer, and the tester holds it high through shift"
