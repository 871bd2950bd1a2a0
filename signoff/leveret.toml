# The design and its files come from the revision's own file (signoff run ... -D variant=wpp); the run is named leveret-base or leveret-wpp.
include = ["signoff/leveret.limits.toml", "signoff/power.toml", "signoff/$variant.toml"]
name = "leveret-$variant"
# About 150,000 cells after repair: every tool gets four times its usual time.
patience = 4

[vars]
variant = "base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS OUTSIDE THE STREAMS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_stc.stc_gray", "u_stc.stc_running"]
reason = "program-clock count in Gray code and its running flag, one two-flop synchronizer per bit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_stc_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_stc_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers, so that the tester drives every flop's reset"
