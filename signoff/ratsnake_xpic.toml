include = "signoff/ratsnake_xpic.limits.toml"
design = "designs/ratsnake_xpic.json"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ratsnake_xpic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratsnake_xpic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "xpic_polarization"
lef = "build/polarization/abstract/xpic_polarization.lef"
gds = "build/polarization/final.gds"
lib = { slow = "build/polarization/abstract/xpic_polarization_slow.lib", typical = "build/polarization/abstract/xpic_polarization_typ.lib", fast = "build/polarization/abstract/xpic_polarization_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement; the RTL ties scan_out[9:8] low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["*lost_gray*"]
reason = "Gray lost-word counters read into core_clk"
