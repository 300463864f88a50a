# Settings that every level of the SpFi chip shares. It names no design, so
# that a level after a functional ECO can name its patched copy.
# Every tool's time-out times four: a whole run reads a 4.36 x 2.0 mm die flat
patience = 4

# The flow's result folder and the stage whose database and GDS are judged,
# which -D result=FOLDER and -D stage=NAME replace. The ECO stage's own
# extraction reads the final stage's database.
[vars]
result = "build/flow"
stage = "7_eco"

# The ECO stage's database and GDS, which the flow makes from the final one
[files]
synth = "$result/1_synth.v"
odb = "$result/$stage.odb"
gds = "$result/$stage.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells
# leaves them. In the sixth pass five of their six parts ran clean and the
# sixth had not finished after 2 h 40 min (runs/pass6.rst).
[decks]
extra_rules = false

# Pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PHY black box
[[macro]]
name = "serdes_phy"
lef = "views/serdes_phy.lef"
gds = "build/views/serdes_phy.gds"
lib = { slow = "views/serdes_phy_slow.lib", typical = "views/serdes_phy_typ.lib", fast = "views/serdes_phy_fast.lib" }
model = ["views/serdes_phy_model.sv"]

# PHY lines and refclk pass through analog pads
[[timing.analog_port]]
name = ["phy_txp*", "phy_txn*", "phy_rxp*", "phy_rxn*", "phy_refclk_p", "phy_refclk_n"]
reason = "SerDes lines and reference clock of the PHY, carried by sg13g2_IOPadAnalog with no digital timing"

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_hout_data_*/pad", "u_pad_hout_valid/pad", "u_pad_hout_clk/pad", "u_pad_hin_ready/pad"]
reason = "the host board load is 10 pF, above the 16 mA pad's Liberty limit of 2.1 pF and within its tables, which reach 15 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the SPI master's board load is 5 pF, above the 4 mA pad's Liberty limit of 0.66 pF and within its tables, which reach 10 pF"

# Scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan-out muxes at hout_data[7:0] are added after floorplanning"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock domain's tree to another"

# Ports that the specification's limits leave open
[[timing.port]]
name = ["clk_core", "spi_sclk", "rst_n"]
driver = "sg13g2_buf_8"

# SPI mode 0 at 10 MHz: the master changes its outputs within 20 ns after the falling edge and samples
# spi_miso with 15 ns of setup and 5 ns of hold about the rising edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [-5.0, 15.0]
load_ff = 5000

# The SPI master and its interrupt input sit close to the chip
[[timing.port]]
name = "irq"
load_ff = 5000

# Tester budgets in the scan modes: inputs change 2 to 10 ns after the rising edge of clk_core,
# and outputs are strobed from 30 ns to the next edge
[[timing.port]]
name = ["hin_data*", "hin_valid", "hout_ready", "rst_n", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["hout_data*", "hout_valid", "hin_ready"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000

# hout_clk is clk_core inverted in the scan modes, behind the host output tree and its 16 mA pad:
# the tester strobes it high from 32 ns to the next edge (SpFi chip integration notes, Test)
[[timing.port]]
name = "hout_clk"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 10000

[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.port]]
name = ["hin_clk", "hout_refclk"]
modes = ["shift", "capture"]
driver = "sg13g2_buf_8"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released by each domain's own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset_sync muxes pass the rst_n pad to every flop, and the tester drives it as an input timed at 40 ns"

[[crossing]]
scheme = "reset"
from = ["*u_reset_ctrl.hin_state", "*u_reset_ctrl.hout_state", "*u_reset_ctrl.phy_released"]
reason = "request levels of the host-in, host-out and PHY reset handshakes, which clear the other domain's reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset_ctrl.u_hin_sync.stage2", "*u_reset_ctrl.u_hout_sync.stage2", "*u_reset_ctrl.u_phy_sync.stage2"]
reason = "acknowledgements of the reset handshakes, taken back into clk_core as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy/ready"]
to = ["*u_reset_ctrl.u_ready_sync*"]
reason = "the PHY's ready, a level asynchronous to every clock"

[[crossing]]
scheme = "other"
from = ["u_phy/ready"]
to = ["*u_reset_ctrl.phy_released"]
reason = "a fall of ready clears phy_released at once, so that a pulse shorter than a clock period still resets the phy_clk domain. phy_released is set again only from the synchronized ready, and it is synchronized itself before use"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.rd_gray", "*u_fifo.rd_gray*_Q", "*u_fifo.rd_binary", "*u_fifo.u_wr_gray_sync.d"]
reason = "Gray-coded pointers of the host and lane FIFOs. Synthesis names some by the synchronizer's input and merges the top Gray bit with the equal top bit of the binary count, and a flop whose output the ECO buffers goes by its instance name"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.entry_data*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from = ["*u_reset_ctrl.u_core_sync.stage2*"]
to = ["*u_lane_rx.u_fifo.g_entry*.u_gate.u_cell.SCE"]
reason = "the core reset opens the lane receive FIFO's entry clock gates through their test enable, as it does every clk_core gate. The phy_clk side takes it as a level through the gate's own latch, which passes it only while the clock is low, so the gated clock cannot be cut short"

[[crossing]]
scheme = "synchroniser"
from = ["*u_hin_port.lost_gray", "*u_hin_port.lost_count"]
reason = "Gray count of halfwords lost to a full host-in FIFO, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["hout_ready"]
reason = "the host's ready, an asynchronous level"

[[crossing]]
scheme = "synchroniser"
from = ["*lanes_aligned"]
reason = "lane alignment level, taken into phy_clk to choose the start-up pattern"

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave.request", "*u_spi_slave.read_done"]
reason = "request and read acknowledgement levels of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["*u_spi_slave.read_transfer", "*u_spi_slave.address", "*u_spi_slave.mosi_shift", "*u_spi_slave.mosi_byte", "*reg_read_data"]
reason = "command, address and data held while the SPI handshake crosses, each taken only on a synchronized request or acknowledgement"
