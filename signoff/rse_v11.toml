# ======================================================================
# rse_v11.toml  sign-off configuration of release 1.1
# ======================================================================

include = "signoff/rse.limits.toml"
name    = "rse-v11"
design  = "build/v11/design.json"

# cfg_clk is divided from core_clk by the chip and timed with it.
related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.1 is the counter saturation ECO on the final layout that
# make signoff has built from the current tree (variant eco), written as
# variant v11 of the same build (specification, section 13). Its
# reference netlist is the flow's synthesis of the patched RTL.
[vars]
flow    = "build/rse"
variant = "v11"

[files]
synth = "$flow/results/ihp-sg13g2/rse/v11/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/rse/$variant/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/rse/$variant/6_final.gds"

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Everything but the counters' step logic stays as that layout left it.
# The ECO removes no cell of it, and the fill that it lifts around its
# gates is not counted by the check, so nothing is excepted
# (an except that matches no change fails).
[frozen]
start  = "$flow/results/ihp-sg13g2/rse/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the counters' saturation gates on free sites and moves no cell"

# The ECO's own targets, derived in the specification, section 13.5
[[goal]]
figure = "cells_added"
max    = 1275

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4060

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rse_shift.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------

# Clock, reset and test inputs carry no budget but the common driver.
[[timing.port]]
name    = ["core_clk", "cfg_clk", "rx_clk*", "*_rst*_n", "scan_en", "test_mode"]
driver  = "sg13g2_buf_4"
load_ff = 20

# The scan ports are given 40% of the core period in functional mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# While shifting, the tester strobes every functional port at 40% of the
# 20 ns shift period.
[[timing.port]]
name      = ["lane*", "radio_*", "bb_*", "axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the only writable fields are QUOTA bits 9:0, and a counter is cleared by any write whatever its data"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.write_gray", "u_lane*.read_gray", "u_lane*.overflow_rx"]
reason = "lane FIFO Gray pointers and the sticky overflow flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.entry*.data"]
reason = "lane FIFO words, read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "cfg_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
reason = "raw resets, asserted at any time and released through reset synchronizers"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains are stitched in the layout"

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

# The design is far over 10,000 cells, so the kit's extra rules are left
# out as a release run leaves them out; the main rules all run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The chip's TopMetal2 straps run east to west, each net every 200 um,
# VDD at y = 50 + 200k um and VSS at y = 150 + 200k um. The block is fed
# where they cross its TopMetal1 straps. flow/power_sources.tcl lists
# the crossings from the floorplan database; the lists below are its
# output for the floorplan of run trial4 (make power-sources writes them
# to build/rse/power_sources.toml for the current floorplan).
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1",   66.78,   50.00], ["TopMetal1",  142.38,   50.00], ["TopMetal1",  217.98,   50.00], ["TopMetal1",  293.58,   50.00],
    ["TopMetal1",  369.18,   50.00], ["TopMetal1",  444.78,   50.00], ["TopMetal1",  520.38,   50.00], ["TopMetal1",  595.98,   50.00],
    ["TopMetal1",  671.58,   50.00], ["TopMetal1",  747.18,   50.00], ["TopMetal1",  822.78,   50.00], ["TopMetal1",  898.38,   50.00],
    ["TopMetal1",  973.98,   50.00], ["TopMetal1", 1049.58,   50.00], ["TopMetal1", 1125.18,   50.00], ["TopMetal1", 1200.78,   50.00],
    ["TopMetal1", 1276.38,   50.00], ["TopMetal1", 1351.98,   50.00], ["TopMetal1", 1427.58,   50.00], ["TopMetal1", 1503.18,   50.00],
    ["TopMetal1", 1578.78,   50.00], ["TopMetal1", 1654.38,   50.00], ["TopMetal1", 1729.98,   50.00], ["TopMetal1", 1805.58,   50.00],
    ["TopMetal1", 1881.18,   50.00], ["TopMetal1", 1956.78,   50.00], ["TopMetal1", 2032.38,   50.00], ["TopMetal1", 2107.98,   50.00],
    ["TopMetal1", 2183.58,   50.00], ["TopMetal1", 2259.18,   50.00], ["TopMetal1", 2334.78,   50.00], ["TopMetal1", 2410.38,   50.00],
    ["TopMetal1", 2485.98,   50.00], ["TopMetal1", 2561.58,   50.00], ["TopMetal1", 2637.18,   50.00], ["TopMetal1", 2712.78,   50.00],
    ["TopMetal1", 2788.38,   50.00], ["TopMetal1", 2863.98,   50.00], ["TopMetal1", 2939.58,   50.00], ["TopMetal1", 3015.18,   50.00],
    ["TopMetal1", 3090.78,   50.00], ["TopMetal1", 3166.38,   50.00], ["TopMetal1", 3241.98,   50.00], ["TopMetal1", 3317.58,   50.00],
    ["TopMetal1", 3393.18,   50.00], ["TopMetal1", 3468.78,   50.00], ["TopMetal1", 3544.38,   50.00], ["TopMetal1", 3619.98,   50.00],
    ["TopMetal1", 3695.58,   50.00], ["TopMetal1", 3771.18,   50.00], ["TopMetal1", 3846.78,   50.00], ["TopMetal1", 3922.38,   50.00],
    ["TopMetal1", 3997.98,   50.00],
    ["TopMetal1",   66.78,  250.00], ["TopMetal1",  142.38,  250.00], ["TopMetal1",  217.98,  250.00], ["TopMetal1",  293.58,  250.00],
    ["TopMetal1",  369.18,  250.00], ["TopMetal1",  444.78,  250.00], ["TopMetal1",  520.38,  250.00], ["TopMetal1",  595.98,  250.00],
    ["TopMetal1",  671.58,  250.00], ["TopMetal1",  747.18,  250.00], ["TopMetal1",  822.78,  250.00], ["TopMetal1",  898.38,  250.00],
    ["TopMetal1",  973.98,  250.00], ["TopMetal1", 1049.58,  250.00], ["TopMetal1", 1125.18,  250.00], ["TopMetal1", 1200.78,  250.00],
    ["TopMetal1", 1276.38,  250.00], ["TopMetal1", 1351.98,  250.00], ["TopMetal1", 1427.58,  250.00], ["TopMetal1", 1503.18,  250.00],
    ["TopMetal1", 1578.78,  250.00], ["TopMetal1", 1654.38,  250.00], ["TopMetal1", 1729.98,  250.00], ["TopMetal1", 1805.58,  250.00],
    ["TopMetal1", 1881.18,  250.00], ["TopMetal1", 1956.78,  250.00], ["TopMetal1", 2032.38,  250.00], ["TopMetal1", 2107.98,  250.00],
    ["TopMetal1", 2183.58,  250.00], ["TopMetal1", 2259.18,  250.00], ["TopMetal1", 2334.78,  250.00], ["TopMetal1", 2410.38,  250.00],
    ["TopMetal1", 2485.98,  250.00], ["TopMetal1", 2561.58,  250.00], ["TopMetal1", 2637.18,  250.00], ["TopMetal1", 2712.78,  250.00],
    ["TopMetal1", 2788.38,  250.00], ["TopMetal1", 2863.98,  250.00], ["TopMetal1", 2939.58,  250.00], ["TopMetal1", 3015.18,  250.00],
    ["TopMetal1", 3090.78,  250.00], ["TopMetal1", 3166.38,  250.00], ["TopMetal1", 3241.98,  250.00], ["TopMetal1", 3317.58,  250.00],
    ["TopMetal1", 3393.18,  250.00], ["TopMetal1", 3468.78,  250.00], ["TopMetal1", 3544.38,  250.00], ["TopMetal1", 3619.98,  250.00],
    ["TopMetal1", 3695.58,  250.00], ["TopMetal1", 3771.18,  250.00], ["TopMetal1", 3846.78,  250.00], ["TopMetal1", 3922.38,  250.00],
    ["TopMetal1", 3997.98,  250.00],
    ["TopMetal1",   66.78,  450.00], ["TopMetal1",  142.38,  450.00], ["TopMetal1",  217.98,  450.00], ["TopMetal1",  293.58,  450.00],
    ["TopMetal1",  369.18,  450.00], ["TopMetal1",  444.78,  450.00], ["TopMetal1",  520.38,  450.00], ["TopMetal1",  595.98,  450.00],
    ["TopMetal1",  671.58,  450.00], ["TopMetal1",  747.18,  450.00], ["TopMetal1",  822.78,  450.00], ["TopMetal1",  898.38,  450.00],
    ["TopMetal1",  973.98,  450.00], ["TopMetal1", 1049.58,  450.00], ["TopMetal1", 1125.18,  450.00], ["TopMetal1", 1200.78,  450.00],
    ["TopMetal1", 1276.38,  450.00], ["TopMetal1", 1351.98,  450.00], ["TopMetal1", 1427.58,  450.00], ["TopMetal1", 1503.18,  450.00],
    ["TopMetal1", 1578.78,  450.00], ["TopMetal1", 1654.38,  450.00], ["TopMetal1", 1729.98,  450.00], ["TopMetal1", 1805.58,  450.00],
    ["TopMetal1", 1881.18,  450.00], ["TopMetal1", 1956.78,  450.00], ["TopMetal1", 2032.38,  450.00], ["TopMetal1", 2107.98,  450.00],
    ["TopMetal1", 2183.58,  450.00], ["TopMetal1", 2259.18,  450.00], ["TopMetal1", 2334.78,  450.00], ["TopMetal1", 2410.38,  450.00],
    ["TopMetal1", 2485.98,  450.00], ["TopMetal1", 2561.58,  450.00], ["TopMetal1", 2637.18,  450.00], ["TopMetal1", 2712.78,  450.00],
    ["TopMetal1", 2788.38,  450.00], ["TopMetal1", 2863.98,  450.00], ["TopMetal1", 2939.58,  450.00], ["TopMetal1", 3015.18,  450.00],
    ["TopMetal1", 3090.78,  450.00], ["TopMetal1", 3166.38,  450.00], ["TopMetal1", 3241.98,  450.00], ["TopMetal1", 3317.58,  450.00],
    ["TopMetal1", 3393.18,  450.00], ["TopMetal1", 3468.78,  450.00], ["TopMetal1", 3544.38,  450.00], ["TopMetal1", 3619.98,  450.00],
    ["TopMetal1", 3695.58,  450.00], ["TopMetal1", 3771.18,  450.00], ["TopMetal1", 3846.78,  450.00], ["TopMetal1", 3922.38,  450.00],
    ["TopMetal1", 3997.98,  450.00],
    ["TopMetal1",   66.78,  650.00], ["TopMetal1",  142.38,  650.00], ["TopMetal1",  217.98,  650.00], ["TopMetal1",  293.58,  650.00],
    ["TopMetal1",  369.18,  650.00], ["TopMetal1",  444.78,  650.00], ["TopMetal1",  520.38,  650.00], ["TopMetal1",  595.98,  650.00],
    ["TopMetal1",  671.58,  650.00], ["TopMetal1",  747.18,  650.00], ["TopMetal1",  822.78,  650.00], ["TopMetal1",  898.38,  650.00],
    ["TopMetal1",  973.98,  650.00], ["TopMetal1", 1049.58,  650.00], ["TopMetal1", 1125.18,  650.00], ["TopMetal1", 1200.78,  650.00],
    ["TopMetal1", 1276.38,  650.00], ["TopMetal1", 1351.98,  650.00], ["TopMetal1", 1427.58,  650.00], ["TopMetal1", 1503.18,  650.00],
    ["TopMetal1", 1578.78,  650.00], ["TopMetal1", 1654.38,  650.00], ["TopMetal1", 1729.98,  650.00], ["TopMetal1", 1805.58,  650.00],
    ["TopMetal1", 1881.18,  650.00], ["TopMetal1", 1956.78,  650.00], ["TopMetal1", 2032.38,  650.00], ["TopMetal1", 2107.98,  650.00],
    ["TopMetal1", 2183.58,  650.00], ["TopMetal1", 2259.18,  650.00], ["TopMetal1", 2334.78,  650.00], ["TopMetal1", 2410.38,  650.00],
    ["TopMetal1", 2485.98,  650.00], ["TopMetal1", 2561.58,  650.00], ["TopMetal1", 2637.18,  650.00], ["TopMetal1", 2712.78,  650.00],
    ["TopMetal1", 2788.38,  650.00], ["TopMetal1", 2863.98,  650.00], ["TopMetal1", 2939.58,  650.00], ["TopMetal1", 3015.18,  650.00],
    ["TopMetal1", 3090.78,  650.00], ["TopMetal1", 3166.38,  650.00], ["TopMetal1", 3241.98,  650.00], ["TopMetal1", 3317.58,  650.00],
    ["TopMetal1", 3393.18,  650.00], ["TopMetal1", 3468.78,  650.00], ["TopMetal1", 3544.38,  650.00], ["TopMetal1", 3619.98,  650.00],
    ["TopMetal1", 3695.58,  650.00], ["TopMetal1", 3771.18,  650.00], ["TopMetal1", 3846.78,  650.00], ["TopMetal1", 3922.38,  650.00],
    ["TopMetal1", 3997.98,  650.00],
    ["TopMetal1",   66.78,  850.00], ["TopMetal1",  142.38,  850.00], ["TopMetal1",  217.98,  850.00], ["TopMetal1",  293.58,  850.00],
    ["TopMetal1",  369.18,  850.00], ["TopMetal1",  444.78,  850.00], ["TopMetal1",  520.38,  850.00], ["TopMetal1",  595.98,  850.00],
    ["TopMetal1",  671.58,  850.00], ["TopMetal1",  747.18,  850.00], ["TopMetal1",  822.78,  850.00], ["TopMetal1",  898.38,  850.00],
    ["TopMetal1",  973.98,  850.00], ["TopMetal1", 1049.58,  850.00], ["TopMetal1", 1125.18,  850.00], ["TopMetal1", 1200.78,  850.00],
    ["TopMetal1", 1276.38,  850.00], ["TopMetal1", 1351.98,  850.00], ["TopMetal1", 1427.58,  850.00], ["TopMetal1", 1503.18,  850.00],
    ["TopMetal1", 1578.78,  850.00], ["TopMetal1", 1654.38,  850.00], ["TopMetal1", 1729.98,  850.00], ["TopMetal1", 1805.58,  850.00],
    ["TopMetal1", 1881.18,  850.00], ["TopMetal1", 1956.78,  850.00], ["TopMetal1", 2032.38,  850.00], ["TopMetal1", 2107.98,  850.00],
    ["TopMetal1", 2183.58,  850.00], ["TopMetal1", 2259.18,  850.00], ["TopMetal1", 2334.78,  850.00], ["TopMetal1", 2410.38,  850.00],
    ["TopMetal1", 2485.98,  850.00], ["TopMetal1", 2561.58,  850.00], ["TopMetal1", 2637.18,  850.00], ["TopMetal1", 2712.78,  850.00],
    ["TopMetal1", 2788.38,  850.00], ["TopMetal1", 2863.98,  850.00], ["TopMetal1", 2939.58,  850.00], ["TopMetal1", 3015.18,  850.00],
    ["TopMetal1", 3090.78,  850.00], ["TopMetal1", 3166.38,  850.00], ["TopMetal1", 3241.98,  850.00], ["TopMetal1", 3317.58,  850.00],
    ["TopMetal1", 3393.18,  850.00], ["TopMetal1", 3468.78,  850.00], ["TopMetal1", 3544.38,  850.00], ["TopMetal1", 3619.98,  850.00],
    ["TopMetal1", 3695.58,  850.00], ["TopMetal1", 3771.18,  850.00], ["TopMetal1", 3846.78,  850.00], ["TopMetal1", 3922.38,  850.00],
    ["TopMetal1", 3997.98,  850.00],
    ["TopMetal1",   66.78, 1050.00], ["TopMetal1",  142.38, 1050.00], ["TopMetal1",  217.98, 1050.00], ["TopMetal1",  293.58, 1050.00],
    ["TopMetal1",  369.18, 1050.00], ["TopMetal1",  444.78, 1050.00], ["TopMetal1",  520.38, 1050.00], ["TopMetal1",  595.98, 1050.00],
    ["TopMetal1",  671.58, 1050.00], ["TopMetal1",  747.18, 1050.00], ["TopMetal1",  822.78, 1050.00], ["TopMetal1",  898.38, 1050.00],
    ["TopMetal1",  973.98, 1050.00], ["TopMetal1", 1049.58, 1050.00], ["TopMetal1", 1125.18, 1050.00], ["TopMetal1", 1200.78, 1050.00],
    ["TopMetal1", 1276.38, 1050.00], ["TopMetal1", 1351.98, 1050.00], ["TopMetal1", 1427.58, 1050.00], ["TopMetal1", 1503.18, 1050.00],
    ["TopMetal1", 1578.78, 1050.00], ["TopMetal1", 1654.38, 1050.00], ["TopMetal1", 1729.98, 1050.00], ["TopMetal1", 1805.58, 1050.00],
    ["TopMetal1", 1881.18, 1050.00], ["TopMetal1", 1956.78, 1050.00], ["TopMetal1", 2032.38, 1050.00], ["TopMetal1", 2107.98, 1050.00],
    ["TopMetal1", 2183.58, 1050.00], ["TopMetal1", 2259.18, 1050.00], ["TopMetal1", 2334.78, 1050.00], ["TopMetal1", 2410.38, 1050.00],
    ["TopMetal1", 2485.98, 1050.00], ["TopMetal1", 2561.58, 1050.00], ["TopMetal1", 2637.18, 1050.00], ["TopMetal1", 2712.78, 1050.00],
    ["TopMetal1", 2788.38, 1050.00], ["TopMetal1", 2863.98, 1050.00], ["TopMetal1", 2939.58, 1050.00], ["TopMetal1", 3015.18, 1050.00],
    ["TopMetal1", 3090.78, 1050.00], ["TopMetal1", 3166.38, 1050.00], ["TopMetal1", 3241.98, 1050.00], ["TopMetal1", 3317.58, 1050.00],
    ["TopMetal1", 3393.18, 1050.00], ["TopMetal1", 3468.78, 1050.00], ["TopMetal1", 3544.38, 1050.00], ["TopMetal1", 3619.98, 1050.00],
    ["TopMetal1", 3695.58, 1050.00], ["TopMetal1", 3771.18, 1050.00], ["TopMetal1", 3846.78, 1050.00], ["TopMetal1", 3922.38, 1050.00],
    ["TopMetal1", 3997.98, 1050.00],
    ["TopMetal1",   66.78, 1250.00], ["TopMetal1",  142.38, 1250.00], ["TopMetal1",  217.98, 1250.00], ["TopMetal1",  293.58, 1250.00],
    ["TopMetal1",  369.18, 1250.00], ["TopMetal1",  444.78, 1250.00], ["TopMetal1",  520.38, 1250.00], ["TopMetal1",  595.98, 1250.00],
    ["TopMetal1",  671.58, 1250.00], ["TopMetal1",  747.18, 1250.00], ["TopMetal1",  822.78, 1250.00], ["TopMetal1",  898.38, 1250.00],
    ["TopMetal1",  973.98, 1250.00], ["TopMetal1", 1049.58, 1250.00], ["TopMetal1", 1125.18, 1250.00], ["TopMetal1", 1200.78, 1250.00],
    ["TopMetal1", 1276.38, 1250.00], ["TopMetal1", 1351.98, 1250.00], ["TopMetal1", 1427.58, 1250.00], ["TopMetal1", 1503.18, 1250.00],
    ["TopMetal1", 1578.78, 1250.00], ["TopMetal1", 1654.38, 1250.00], ["TopMetal1", 1729.98, 1250.00], ["TopMetal1", 1805.58, 1250.00],
    ["TopMetal1", 1881.18, 1250.00], ["TopMetal1", 1956.78, 1250.00], ["TopMetal1", 2032.38, 1250.00], ["TopMetal1", 2107.98, 1250.00],
    ["TopMetal1", 2183.58, 1250.00], ["TopMetal1", 2259.18, 1250.00], ["TopMetal1", 2334.78, 1250.00], ["TopMetal1", 2410.38, 1250.00],
    ["TopMetal1", 2485.98, 1250.00], ["TopMetal1", 2561.58, 1250.00], ["TopMetal1", 2637.18, 1250.00], ["TopMetal1", 2712.78, 1250.00],
    ["TopMetal1", 2788.38, 1250.00], ["TopMetal1", 2863.98, 1250.00], ["TopMetal1", 2939.58, 1250.00], ["TopMetal1", 3015.18, 1250.00],
    ["TopMetal1", 3090.78, 1250.00], ["TopMetal1", 3166.38, 1250.00], ["TopMetal1", 3241.98, 1250.00], ["TopMetal1", 3317.58, 1250.00],
    ["TopMetal1", 3393.18, 1250.00], ["TopMetal1", 3468.78, 1250.00], ["TopMetal1", 3544.38, 1250.00], ["TopMetal1", 3619.98, 1250.00],
    ["TopMetal1", 3695.58, 1250.00], ["TopMetal1", 3771.18, 1250.00], ["TopMetal1", 3846.78, 1250.00], ["TopMetal1", 3922.38, 1250.00],
    ["TopMetal1", 3997.98, 1250.00],
]
sources.VSS = [
    ["TopMetal1",   28.98,  150.00], ["TopMetal1",  104.58,  150.00], ["TopMetal1",  180.18,  150.00], ["TopMetal1",  255.78,  150.00],
    ["TopMetal1",  331.38,  150.00], ["TopMetal1",  406.98,  150.00], ["TopMetal1",  482.58,  150.00], ["TopMetal1",  558.18,  150.00],
    ["TopMetal1",  633.78,  150.00], ["TopMetal1",  709.38,  150.00], ["TopMetal1",  784.98,  150.00], ["TopMetal1",  860.58,  150.00],
    ["TopMetal1",  936.18,  150.00], ["TopMetal1", 1011.78,  150.00], ["TopMetal1", 1087.38,  150.00], ["TopMetal1", 1162.98,  150.00],
    ["TopMetal1", 1238.58,  150.00], ["TopMetal1", 1314.18,  150.00], ["TopMetal1", 1389.78,  150.00], ["TopMetal1", 1465.38,  150.00],
    ["TopMetal1", 1540.98,  150.00], ["TopMetal1", 1616.58,  150.00], ["TopMetal1", 1692.18,  150.00], ["TopMetal1", 1767.78,  150.00],
    ["TopMetal1", 1843.38,  150.00], ["TopMetal1", 1918.98,  150.00], ["TopMetal1", 1994.58,  150.00], ["TopMetal1", 2070.18,  150.00],
    ["TopMetal1", 2145.78,  150.00], ["TopMetal1", 2221.38,  150.00], ["TopMetal1", 2296.98,  150.00], ["TopMetal1", 2372.58,  150.00],
    ["TopMetal1", 2448.18,  150.00], ["TopMetal1", 2523.78,  150.00], ["TopMetal1", 2599.38,  150.00], ["TopMetal1", 2674.98,  150.00],
    ["TopMetal1", 2750.58,  150.00], ["TopMetal1", 2826.18,  150.00], ["TopMetal1", 2901.78,  150.00], ["TopMetal1", 2977.38,  150.00],
    ["TopMetal1", 3052.98,  150.00], ["TopMetal1", 3128.58,  150.00], ["TopMetal1", 3204.18,  150.00], ["TopMetal1", 3279.78,  150.00],
    ["TopMetal1", 3355.38,  150.00], ["TopMetal1", 3430.98,  150.00], ["TopMetal1", 3506.58,  150.00], ["TopMetal1", 3582.18,  150.00],
    ["TopMetal1", 3657.78,  150.00], ["TopMetal1", 3733.38,  150.00], ["TopMetal1", 3808.98,  150.00], ["TopMetal1", 3884.58,  150.00],
    ["TopMetal1", 3960.18,  150.00],
    ["TopMetal1",   28.98,  350.00], ["TopMetal1",  104.58,  350.00], ["TopMetal1",  180.18,  350.00], ["TopMetal1",  255.78,  350.00],
    ["TopMetal1",  331.38,  350.00], ["TopMetal1",  406.98,  350.00], ["TopMetal1",  482.58,  350.00], ["TopMetal1",  558.18,  350.00],
    ["TopMetal1",  633.78,  350.00], ["TopMetal1",  709.38,  350.00], ["TopMetal1",  784.98,  350.00], ["TopMetal1",  860.58,  350.00],
    ["TopMetal1",  936.18,  350.00], ["TopMetal1", 1011.78,  350.00], ["TopMetal1", 1087.38,  350.00], ["TopMetal1", 1162.98,  350.00],
    ["TopMetal1", 1238.58,  350.00], ["TopMetal1", 1314.18,  350.00], ["TopMetal1", 1389.78,  350.00], ["TopMetal1", 1465.38,  350.00],
    ["TopMetal1", 1540.98,  350.00], ["TopMetal1", 1616.58,  350.00], ["TopMetal1", 1692.18,  350.00], ["TopMetal1", 1767.78,  350.00],
    ["TopMetal1", 1843.38,  350.00], ["TopMetal1", 1918.98,  350.00], ["TopMetal1", 1994.58,  350.00], ["TopMetal1", 2070.18,  350.00],
    ["TopMetal1", 2145.78,  350.00], ["TopMetal1", 2221.38,  350.00], ["TopMetal1", 2296.98,  350.00], ["TopMetal1", 2372.58,  350.00],
    ["TopMetal1", 2448.18,  350.00], ["TopMetal1", 2523.78,  350.00], ["TopMetal1", 2599.38,  350.00], ["TopMetal1", 2674.98,  350.00],
    ["TopMetal1", 2750.58,  350.00], ["TopMetal1", 2826.18,  350.00], ["TopMetal1", 2901.78,  350.00], ["TopMetal1", 2977.38,  350.00],
    ["TopMetal1", 3052.98,  350.00], ["TopMetal1", 3128.58,  350.00], ["TopMetal1", 3204.18,  350.00], ["TopMetal1", 3279.78,  350.00],
    ["TopMetal1", 3355.38,  350.00], ["TopMetal1", 3430.98,  350.00], ["TopMetal1", 3506.58,  350.00], ["TopMetal1", 3582.18,  350.00],
    ["TopMetal1", 3657.78,  350.00], ["TopMetal1", 3733.38,  350.00], ["TopMetal1", 3808.98,  350.00], ["TopMetal1", 3884.58,  350.00],
    ["TopMetal1", 3960.18,  350.00],
    ["TopMetal1",   28.98,  550.00], ["TopMetal1",  104.58,  550.00], ["TopMetal1",  180.18,  550.00], ["TopMetal1",  255.78,  550.00],
    ["TopMetal1",  331.38,  550.00], ["TopMetal1",  406.98,  550.00], ["TopMetal1",  482.58,  550.00], ["TopMetal1",  558.18,  550.00],
    ["TopMetal1",  633.78,  550.00], ["TopMetal1",  709.38,  550.00], ["TopMetal1",  784.98,  550.00], ["TopMetal1",  860.58,  550.00],
    ["TopMetal1",  936.18,  550.00], ["TopMetal1", 1011.78,  550.00], ["TopMetal1", 1087.38,  550.00], ["TopMetal1", 1162.98,  550.00],
    ["TopMetal1", 1238.58,  550.00], ["TopMetal1", 1314.18,  550.00], ["TopMetal1", 1389.78,  550.00], ["TopMetal1", 1465.38,  550.00],
    ["TopMetal1", 1540.98,  550.00], ["TopMetal1", 1616.58,  550.00], ["TopMetal1", 1692.18,  550.00], ["TopMetal1", 1767.78,  550.00],
    ["TopMetal1", 1843.38,  550.00], ["TopMetal1", 1918.98,  550.00], ["TopMetal1", 1994.58,  550.00], ["TopMetal1", 2070.18,  550.00],
    ["TopMetal1", 2145.78,  550.00], ["TopMetal1", 2221.38,  550.00], ["TopMetal1", 2296.98,  550.00], ["TopMetal1", 2372.58,  550.00],
    ["TopMetal1", 2448.18,  550.00], ["TopMetal1", 2523.78,  550.00], ["TopMetal1", 2599.38,  550.00], ["TopMetal1", 2674.98,  550.00],
    ["TopMetal1", 2750.58,  550.00], ["TopMetal1", 2826.18,  550.00], ["TopMetal1", 2901.78,  550.00], ["TopMetal1", 2977.38,  550.00],
    ["TopMetal1", 3052.98,  550.00], ["TopMetal1", 3128.58,  550.00], ["TopMetal1", 3204.18,  550.00], ["TopMetal1", 3279.78,  550.00],
    ["TopMetal1", 3355.38,  550.00], ["TopMetal1", 3430.98,  550.00], ["TopMetal1", 3506.58,  550.00], ["TopMetal1", 3582.18,  550.00],
    ["TopMetal1", 3657.78,  550.00], ["TopMetal1", 3733.38,  550.00], ["TopMetal1", 3808.98,  550.00], ["TopMetal1", 3884.58,  550.00],
    ["TopMetal1", 3960.18,  550.00],
    ["TopMetal1",   28.98,  750.00], ["TopMetal1",  104.58,  750.00], ["TopMetal1",  180.18,  750.00], ["TopMetal1",  255.78,  750.00],
    ["TopMetal1",  331.38,  750.00], ["TopMetal1",  406.98,  750.00], ["TopMetal1",  482.58,  750.00], ["TopMetal1",  558.18,  750.00],
    ["TopMetal1",  633.78,  750.00], ["TopMetal1",  709.38,  750.00], ["TopMetal1",  784.98,  750.00], ["TopMetal1",  860.58,  750.00],
    ["TopMetal1",  936.18,  750.00], ["TopMetal1", 1011.78,  750.00], ["TopMetal1", 1087.38,  750.00], ["TopMetal1", 1162.98,  750.00],
    ["TopMetal1", 1238.58,  750.00], ["TopMetal1", 1314.18,  750.00], ["TopMetal1", 1389.78,  750.00], ["TopMetal1", 1465.38,  750.00],
    ["TopMetal1", 1540.98,  750.00], ["TopMetal1", 1616.58,  750.00], ["TopMetal1", 1692.18,  750.00], ["TopMetal1", 1767.78,  750.00],
    ["TopMetal1", 1843.38,  750.00], ["TopMetal1", 1918.98,  750.00], ["TopMetal1", 1994.58,  750.00], ["TopMetal1", 2070.18,  750.00],
    ["TopMetal1", 2145.78,  750.00], ["TopMetal1", 2221.38,  750.00], ["TopMetal1", 2296.98,  750.00], ["TopMetal1", 2372.58,  750.00],
    ["TopMetal1", 2448.18,  750.00], ["TopMetal1", 2523.78,  750.00], ["TopMetal1", 2599.38,  750.00], ["TopMetal1", 2674.98,  750.00],
    ["TopMetal1", 2750.58,  750.00], ["TopMetal1", 2826.18,  750.00], ["TopMetal1", 2901.78,  750.00], ["TopMetal1", 2977.38,  750.00],
    ["TopMetal1", 3052.98,  750.00], ["TopMetal1", 3128.58,  750.00], ["TopMetal1", 3204.18,  750.00], ["TopMetal1", 3279.78,  750.00],
    ["TopMetal1", 3355.38,  750.00], ["TopMetal1", 3430.98,  750.00], ["TopMetal1", 3506.58,  750.00], ["TopMetal1", 3582.18,  750.00],
    ["TopMetal1", 3657.78,  750.00], ["TopMetal1", 3733.38,  750.00], ["TopMetal1", 3808.98,  750.00], ["TopMetal1", 3884.58,  750.00],
    ["TopMetal1", 3960.18,  750.00],
    ["TopMetal1",   28.98,  950.00], ["TopMetal1",  104.58,  950.00], ["TopMetal1",  180.18,  950.00], ["TopMetal1",  255.78,  950.00],
    ["TopMetal1",  331.38,  950.00], ["TopMetal1",  406.98,  950.00], ["TopMetal1",  482.58,  950.00], ["TopMetal1",  558.18,  950.00],
    ["TopMetal1",  633.78,  950.00], ["TopMetal1",  709.38,  950.00], ["TopMetal1",  784.98,  950.00], ["TopMetal1",  860.58,  950.00],
    ["TopMetal1",  936.18,  950.00], ["TopMetal1", 1011.78,  950.00], ["TopMetal1", 1087.38,  950.00], ["TopMetal1", 1162.98,  950.00],
    ["TopMetal1", 1238.58,  950.00], ["TopMetal1", 1314.18,  950.00], ["TopMetal1", 1389.78,  950.00], ["TopMetal1", 1465.38,  950.00],
    ["TopMetal1", 1540.98,  950.00], ["TopMetal1", 1616.58,  950.00], ["TopMetal1", 1692.18,  950.00], ["TopMetal1", 1767.78,  950.00],
    ["TopMetal1", 1843.38,  950.00], ["TopMetal1", 1918.98,  950.00], ["TopMetal1", 1994.58,  950.00], ["TopMetal1", 2070.18,  950.00],
    ["TopMetal1", 2145.78,  950.00], ["TopMetal1", 2221.38,  950.00], ["TopMetal1", 2296.98,  950.00], ["TopMetal1", 2372.58,  950.00],
    ["TopMetal1", 2448.18,  950.00], ["TopMetal1", 2523.78,  950.00], ["TopMetal1", 2599.38,  950.00], ["TopMetal1", 2674.98,  950.00],
    ["TopMetal1", 2750.58,  950.00], ["TopMetal1", 2826.18,  950.00], ["TopMetal1", 2901.78,  950.00], ["TopMetal1", 2977.38,  950.00],
    ["TopMetal1", 3052.98,  950.00], ["TopMetal1", 3128.58,  950.00], ["TopMetal1", 3204.18,  950.00], ["TopMetal1", 3279.78,  950.00],
    ["TopMetal1", 3355.38,  950.00], ["TopMetal1", 3430.98,  950.00], ["TopMetal1", 3506.58,  950.00], ["TopMetal1", 3582.18,  950.00],
    ["TopMetal1", 3657.78,  950.00], ["TopMetal1", 3733.38,  950.00], ["TopMetal1", 3808.98,  950.00], ["TopMetal1", 3884.58,  950.00],
    ["TopMetal1", 3960.18,  950.00],
    ["TopMetal1",   28.98, 1150.00], ["TopMetal1",  104.58, 1150.00], ["TopMetal1",  180.18, 1150.00], ["TopMetal1",  255.78, 1150.00],
    ["TopMetal1",  331.38, 1150.00], ["TopMetal1",  406.98, 1150.00], ["TopMetal1",  482.58, 1150.00], ["TopMetal1",  558.18, 1150.00],
    ["TopMetal1",  633.78, 1150.00], ["TopMetal1",  709.38, 1150.00], ["TopMetal1",  784.98, 1150.00], ["TopMetal1",  860.58, 1150.00],
    ["TopMetal1",  936.18, 1150.00], ["TopMetal1", 1011.78, 1150.00], ["TopMetal1", 1087.38, 1150.00], ["TopMetal1", 1162.98, 1150.00],
    ["TopMetal1", 1238.58, 1150.00], ["TopMetal1", 1314.18, 1150.00], ["TopMetal1", 1389.78, 1150.00], ["TopMetal1", 1465.38, 1150.00],
    ["TopMetal1", 1540.98, 1150.00], ["TopMetal1", 1616.58, 1150.00], ["TopMetal1", 1692.18, 1150.00], ["TopMetal1", 1767.78, 1150.00],
    ["TopMetal1", 1843.38, 1150.00], ["TopMetal1", 1918.98, 1150.00], ["TopMetal1", 1994.58, 1150.00], ["TopMetal1", 2070.18, 1150.00],
    ["TopMetal1", 2145.78, 1150.00], ["TopMetal1", 2221.38, 1150.00], ["TopMetal1", 2296.98, 1150.00], ["TopMetal1", 2372.58, 1150.00],
    ["TopMetal1", 2448.18, 1150.00], ["TopMetal1", 2523.78, 1150.00], ["TopMetal1", 2599.38, 1150.00], ["TopMetal1", 2674.98, 1150.00],
    ["TopMetal1", 2750.58, 1150.00], ["TopMetal1", 2826.18, 1150.00], ["TopMetal1", 2901.78, 1150.00], ["TopMetal1", 2977.38, 1150.00],
    ["TopMetal1", 3052.98, 1150.00], ["TopMetal1", 3128.58, 1150.00], ["TopMetal1", 3204.18, 1150.00], ["TopMetal1", 3279.78, 1150.00],
    ["TopMetal1", 3355.38, 1150.00], ["TopMetal1", 3430.98, 1150.00], ["TopMetal1", 3506.58, 1150.00], ["TopMetal1", 3582.18, 1150.00],
    ["TopMetal1", 3657.78, 1150.00], ["TopMetal1", 3733.38, 1150.00], ["TopMetal1", 3808.98, 1150.00], ["TopMetal1", 3884.58, 1150.00],
    ["TopMetal1", 3960.18, 1150.00],
    ["TopMetal1",   28.98, 1350.00], ["TopMetal1",  104.58, 1350.00], ["TopMetal1",  180.18, 1350.00], ["TopMetal1",  255.78, 1350.00],
    ["TopMetal1",  331.38, 1350.00], ["TopMetal1",  406.98, 1350.00], ["TopMetal1",  482.58, 1350.00], ["TopMetal1",  558.18, 1350.00],
    ["TopMetal1",  633.78, 1350.00], ["TopMetal1",  709.38, 1350.00], ["TopMetal1",  784.98, 1350.00], ["TopMetal1",  860.58, 1350.00],
    ["TopMetal1",  936.18, 1350.00], ["TopMetal1", 1011.78, 1350.00], ["TopMetal1", 1087.38, 1350.00], ["TopMetal1", 1162.98, 1350.00],
    ["TopMetal1", 1238.58, 1350.00], ["TopMetal1", 1314.18, 1350.00], ["TopMetal1", 1389.78, 1350.00], ["TopMetal1", 1465.38, 1350.00],
    ["TopMetal1", 1540.98, 1350.00], ["TopMetal1", 1616.58, 1350.00], ["TopMetal1", 1692.18, 1350.00], ["TopMetal1", 1767.78, 1350.00],
    ["TopMetal1", 1843.38, 1350.00], ["TopMetal1", 1918.98, 1350.00], ["TopMetal1", 1994.58, 1350.00], ["TopMetal1", 2070.18, 1350.00],
    ["TopMetal1", 2145.78, 1350.00], ["TopMetal1", 2221.38, 1350.00], ["TopMetal1", 2296.98, 1350.00], ["TopMetal1", 2372.58, 1350.00],
    ["TopMetal1", 2448.18, 1350.00], ["TopMetal1", 2523.78, 1350.00], ["TopMetal1", 2599.38, 1350.00], ["TopMetal1", 2674.98, 1350.00],
    ["TopMetal1", 2750.58, 1350.00], ["TopMetal1", 2826.18, 1350.00], ["TopMetal1", 2901.78, 1350.00], ["TopMetal1", 2977.38, 1350.00],
    ["TopMetal1", 3052.98, 1350.00], ["TopMetal1", 3128.58, 1350.00], ["TopMetal1", 3204.18, 1350.00], ["TopMetal1", 3279.78, 1350.00],
    ["TopMetal1", 3355.38, 1350.00], ["TopMetal1", 3430.98, 1350.00], ["TopMetal1", 3506.58, 1350.00], ["TopMetal1", 3582.18, 1350.00],
    ["TopMetal1", 3657.78, 1350.00], ["TopMetal1", 3733.38, 1350.00], ["TopMetal1", 3808.98, 1350.00], ["TopMetal1", 3884.58, 1350.00],
    ["TopMetal1", 3960.18, 1350.00],
]
