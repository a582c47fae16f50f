# Ruidoso sign-off configuration

include = "signoff/ruidoso.limits.toml"
design = "design.json"
patience = 3

# The tester raises the four scan clocks at fixed offsets within each cycle
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/ruidoso/synth.v"
def = "build/ruidoso/final.def"
gds = "build/ruidoso/final.gds"

# Pad cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Board load on output pads
[[timing.macro_pin]]
name = ["g_e1_pad*u_tx_data/pad", "u_pad_e1_tx_clk/pad", "u_pad_rmii_tx_en/pad", "u_pad_rmii_txd*/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty limit of about 2.1 pF, but within its delay tables, which reach 15 pF"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Reset in test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the tester drives rst_n straight to every flop, past the bypassed synchronizers, and moves it only while the scan clocks are stopped"

# Reset in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin that asserts at any time and releases through one reset synchronizer per domain"

# E1 receive pins
[[crossing]]
scheme = "synchroniser"
from = ["e1_rx_clk", "e1_rx_data"]
gated_by = ["test_mode"]
reason = "line clock and data are asynchronous to every core clock and enter two-flop synchronizers; the test pins are gated by test_mode ahead of them"

# RMII FIFO pointers and open flags
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.write_gray", "u_core.u_rx_fifo.read_gray", "u_core.u_tx_fifo.write_gray", "u_core.u_tx_fifo.read_gray",
        "u_core.u_rx_fifo.write_alive", "u_core.u_rx_fifo.read_alive", "u_core.u_tx_fifo.write_alive", "u_core.u_tx_fifo.read_alive"]
reason = "Gray-coded pointers, which change one bit at a time, and the flags that open each end once the other side is out of reset, each into a two-flop synchronizer"

# RMII FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.memory", "u_core.u_tx_fifo.memory"]
reason = "a word is read only after the synchronized write pointer shows it written, and is not written again until the synchronized read pointer has passed it"

# Soft reset requests into the RMII domain
[[crossing]]
scheme = "reset"
from = ["u_core.u_config_regs.datapath_reset_request", "u_core.u_config_regs.rmii_reset_request"]
reason = "configuration bits of the core that assert the RMII domain's reset, which releases through that domain's reset synchronizer"

# Scan stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the chains leave through the test_mode muxes of e1_tx_data[7:0]"

# Static drop, fed at the five core VDD and VSS pad pairs of the ring
[power]
mode = "func"

# Release 2.0: power at the sustained workload, with clock gates
[[goal]]
figure = "power_mw"
max = 60.0

# Pad ring views beside the kit's cells, so that the layout export knows the pad cells,
# corners, fillers and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's extra DRC rules run once on each base layer, in a run of their own (make extra_drc),
# because on the 3,145 um die one of their decks ran over two hours on one core.
[decks]
extra_rules = false
