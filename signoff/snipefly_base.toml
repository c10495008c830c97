# ============================================================================
# snipefly_base.toml : modes, memories, scan and crossings of the block
# ============================================================================
patience = 4

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The flow platform's copy of this Liberty gives A_DOUT a capacitance limit
# of 6.4e-14 pF, which no load meets, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_toggle", "u_reg_port.ack_toggle", "u_regs.irq_level"]
reason = "request and acknowledge toggles and the interrupt level, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reg_port.core_up"]
reason = "level that tells the port the core is out of reset, into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_abort"]
reason = "request fields held from before the request toggle until the acknowledge, taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_hold"]
reason = "read data held from before the acknowledge toggle until the next request, taken when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["*sync_stage1", "*sync_stage2"]
modes  = ["func"]
reason = "asynchronous resets, released through a two-stage synchronizer in each domain"
