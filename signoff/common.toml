# WHAT BOTH GRADES SHARE
# The memories, crossings, scan insertion and power workload of the block, which pnc (115 MHz,
# signoff/pnc.toml) and pnc133 (133.3 MHz, signoff/pnc133.toml) both include. Paths and lists that
# follow one grade's implementation stay in that grade's file.

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"   # trace banks

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"   # sweep-phase estimate

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # kernel store

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"   # residual phase

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"   # output I and Q

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_b.wr_gray", "u_fifo_b.rd_gray"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, each bit through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.mem", "u_fifo_b.mem"]
modes = ["func"]
reason = "FIFO words, read by the core only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released by a reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins clear the flops directly, and the tester holds them released through shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops by scan flops and stitches the eight chains after global placement"

# POWER
[power]
workload = "test=workload"

