# ====================================================================
# bbf.common.toml : sign-off settings shared by both revisions
# ====================================================================

# ====================================================================
# Modes
# ====================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbf_shift.sdc"]

# ====================================================================
# Macros
# ====================================================================
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ====================================================================
# Scan insertion
# ====================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after global placement"

# ====================================================================
# Clock-domain crossings
# ====================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_regbank.acknowledge", "u_sequencer.ready"]
reason = "the four-phase request and acknowledge and the core's ready status, each through two flip-flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset, asynchronous at the port, released through a synchronizer in the core domain; the AHB domain sees it only through the synchronized ready and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_address", "u_bridge.hold_write", "u_bridge.hold_write_data"]
reason = "held by the bridge from before the request rises until the acknowledge is seen, and used in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regbank.read_data", "u_regbank.access_error"]
reason = "held by the core from before the acknowledge rises until the next request, and taken by the bridge only on the synchronized acknowledge"

# ====================================================================
# Netlist structure
# ====================================================================
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are treated alike, and IDLE and BUSY alike, so only htrans[1] decides"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 15"

# ====================================================================
# Release margin
# ====================================================================

# Setup margin of release 1.2 on the flow platform's cell Liberty, which
# sign-off reads. check-margin holds the same margin on the kit's newer
# revision.
[[goal]]
figure = "setup_slack_ns"
min = 0.05

# Placed standard-cell area of release 1.1 (run r20), which the area
# recovery of release 1.3 must not exceed
[[goal]]
figure = "cell_area_um2"
max = 879549
