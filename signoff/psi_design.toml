# Memories, scan and crossings of the imager, for the configurations of both grades

# Memories
# The platform's copy of the SRAM Liberty limits the outputs to a load that no
# net meets, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and chains are inserted after the floorplan and stitched after global placement"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack", "u_config.cfg_want", "u_config.stat_req", "u_ring_node.cfg_req", "u_ring_node.stat_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes and the core's request for a set, each into a psi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_data"]
reason = "the applied set is held from before the request rises until the acknowledge returns; the core loads its bank only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.stat_data"]
reason = "the status word is held from before the request rises until the acknowledge returns; the ring loads it only on the synchronized request"

# Resets: asserted at any time, released through a two-flop synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, released through psi_reset_sync in their own clock"
