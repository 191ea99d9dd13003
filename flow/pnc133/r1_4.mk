R14_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(R14_DIR)/config.mk

# FLOORPLAN
# The clock gates of synthesis take scan_en as their test enable, after the scan flops are swapped.
export POST_FLOORPLAN_TCL = $(R14_DIR)/scan_r1_4.tcl



# POST-ROUTE ECO
# The trunk's head keeps its half drive but stays at its place: with the gates of synthesis the tree
# came out 49, 36 and 18 ps late against release 1.2 with the head moved, and moving it had added
# 31, 19 and 10 ps in release 1.3.
export ECO_CELL_PLACES =

# The insertion delay is the latest register's clock arrival. In the routed tree of this release it
# was 1.968, 1.237 and 0.837 ns at slow, typical and fast against 1.2's 1.901, 1.197 and 0.822 ns,
# while the mean arrival was 1.854 ns at slow: about 80 registers at slow lay over the window, on
# branches that the tree builder had slowed with buffers of drive 1 and 2 or loaded buffers of drive
# 8 (clock-tree check of the slow corner, its latest registers traced to the root). The buffers
# below were chosen one at a time on the routed parasitics, each the one on the latest register's
# path whose new size brought the latest arrival down the most at slow, then checked at typical:
# the latest arrival at slow fell to 1.905 ns. Two branches beside the rotator's gate go down to
# drive 2 and 8, which unloads the net that clocks that gate.
export ECO_CELL_SIZES = core_clk_trunk_buf_0 sg13g2_buf_8 \
                        clkbuf_5_10__f_core_clk_tree sg13g2_buf_16 \
                        clkbuf_7_18__f_core_clk_tree sg13g2_buf_4 \
                        clkbuf_8_2__f_core_clk_tree sg13g2_buf_4 \
                        clkbuf_leaf_11_core_clk_tree sg13g2_buf_16 \
                        clkbuf_leaf_39_core_clk_tree sg13g2_buf_16 \
                        clkbuf_7_5__f_core_clk_tree sg13g2_buf_4 \
                        clkbuf_leaf_9_core_clk_tree sg13g2_buf_16 \
                        clkbuf_leaf_58_core_clk_tree sg13g2_buf_4 \
                        clkbuf_5_6__f_core_clk_tree sg13g2_buf_16 \
                        clkbuf_4_1_0_core_clk_tree sg13g2_buf_2 \
                        clkbuf_5_1_0_core_clk_tree sg13g2_buf_16 \
                        clkbuf_4_9__f_core_clk_tree sg13g2_buf_16

# The rotator's clock gate of the RTL drives a balanced tree over most of the die, 0.58 ns deep at
# typical. With the sizes above its registers were the latest at every corner (1.905, 1.221 and
# 0.836 ns), and no size on their path brought them earlier. The gate's clock pin moves from the buffer that the tree builder
# gave it, whose long net reaches four other branches, to a drive-2 buffer of its own beside that
# buffer, fed from the same net as that buffer.
export ECO_CLOCK_TAPS = u_rotator.u_clock_gate.u_cell CLK clkbuf_leaf_0_core_clk_tree sg13g2_buf_2 735 790
