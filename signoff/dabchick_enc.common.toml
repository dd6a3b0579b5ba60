# =============================================================================
# dabchick_enc.common.toml    Sign-off settings shared by both releases
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets in scan shift
# -----------------------------------------------------------------------------

# Shift mode keeps the functional budgets, so that every port stays timed
# while the chains shift.
[[timing.port]]
name     = ["west_*"]
modes    = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["east_*"]
modes     = ["shift"]
output_ns = [0.0, 5.1]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["flag_*"]
modes     = ["shift"]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = ["mbist_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 5.1]

# -----------------------------------------------------------------------------
# Scan and reset ports in the other mode
# -----------------------------------------------------------------------------

# Once stitched, the scan ports are timed in normal operation too. scan_in
# reaches only scan inputs there, and its 2 ns fits the falling-edge flop
# that starts each chain on clk. scan_out follows the last flop of its
# chain and takes the north output budget.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 5.1]

# In scan shift the reset ports drive the reset nets through the bypass,
# launched at the clock edge.
[[timing.port]]
name     = ["rst_n", "cfg_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 0.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# In scan shift test_mode takes the reset ports straight to the reset nets
# around the synchronizers. The tester holds both resets while it shifts.
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, and both resets are held steady while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset port is sampled by a two-stage reset_sync on its own clock, and rst_n also by u_copy_rst_sync on cfg_clk for the copy acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request"]
reason = "the copy request crosses to cfg_clk through sync_2ff u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.acknowledge", "u_cfg_sync.dirty"]
reason = "the copy acknowledge and the pending write cross to clk through sync_2ff u_acknowledge_sync and u_dirty_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.holding"]
reason = "the holding register is loaded before the acknowledge rises and stays still while it is high, and the shadow loads it only on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 29, so writes never store the top two data bits"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The GDS carries the block's metal and Activ fill, so the kit's density
# rules run beside its DRC.
[decks]
density = true

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The workload run codes four tiles, and its window runs from the first
# tile's start to the end of the last stream.
#
# The chip feeds the TopMetal1 straps from TopMetal2 straps that cross them.
# Those are taken as horizontal, one VDD and one VSS every 200 um and 100 um
# apart, twice the block's own strap pitch, so each strap is fed only where
# such a strap would cross it: VDD at y = 100 to 1,700 um and VSS at y = 200
# to 1,600 um.
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
sources.VDD = [
  ["TopMetal1", 80.08, 100.0], ["TopMetal1", 80.08, 300.0], ["TopMetal1", 80.08, 500.0], ["TopMetal1", 80.08, 700.0], ["TopMetal1", 80.08, 900.0], ["TopMetal1", 80.08, 1100.0], ["TopMetal1", 80.08, 1300.0], ["TopMetal1", 80.08, 1500.0], ["TopMetal1", 80.08, 1700.0],
  ["TopMetal1", 180.08, 100.0], ["TopMetal1", 180.08, 300.0], ["TopMetal1", 180.08, 500.0], ["TopMetal1", 180.08, 700.0], ["TopMetal1", 180.08, 900.0], ["TopMetal1", 180.08, 1100.0], ["TopMetal1", 180.08, 1300.0], ["TopMetal1", 180.08, 1500.0], ["TopMetal1", 180.08, 1700.0],
  ["TopMetal1", 280.08, 100.0], ["TopMetal1", 280.08, 300.0], ["TopMetal1", 280.08, 500.0], ["TopMetal1", 280.08, 700.0], ["TopMetal1", 280.08, 900.0], ["TopMetal1", 280.08, 1100.0], ["TopMetal1", 280.08, 1300.0], ["TopMetal1", 280.08, 1500.0], ["TopMetal1", 280.08, 1700.0],
  ["TopMetal1", 380.08, 100.0], ["TopMetal1", 380.08, 300.0], ["TopMetal1", 380.08, 500.0], ["TopMetal1", 380.08, 700.0], ["TopMetal1", 380.08, 900.0], ["TopMetal1", 380.08, 1100.0], ["TopMetal1", 380.08, 1300.0], ["TopMetal1", 380.08, 1500.0], ["TopMetal1", 380.08, 1700.0],
  ["TopMetal1", 480.08, 100.0], ["TopMetal1", 480.08, 300.0], ["TopMetal1", 480.08, 500.0], ["TopMetal1", 480.08, 700.0], ["TopMetal1", 480.08, 900.0], ["TopMetal1", 480.08, 1100.0], ["TopMetal1", 480.08, 1300.0], ["TopMetal1", 480.08, 1500.0], ["TopMetal1", 480.08, 1700.0],
  ["TopMetal1", 580.08, 100.0], ["TopMetal1", 580.08, 300.0], ["TopMetal1", 580.08, 500.0], ["TopMetal1", 580.08, 700.0], ["TopMetal1", 580.08, 900.0], ["TopMetal1", 580.08, 1100.0], ["TopMetal1", 580.08, 1300.0], ["TopMetal1", 580.08, 1500.0], ["TopMetal1", 580.08, 1700.0],
  ["TopMetal1", 680.08, 100.0], ["TopMetal1", 680.08, 300.0], ["TopMetal1", 680.08, 500.0], ["TopMetal1", 680.08, 700.0], ["TopMetal1", 680.08, 900.0], ["TopMetal1", 680.08, 1100.0], ["TopMetal1", 680.08, 1300.0], ["TopMetal1", 680.08, 1500.0], ["TopMetal1", 680.08, 1700.0],
  ["TopMetal1", 780.08, 100.0], ["TopMetal1", 780.08, 300.0], ["TopMetal1", 780.08, 500.0], ["TopMetal1", 780.08, 700.0], ["TopMetal1", 780.08, 900.0], ["TopMetal1", 780.08, 1100.0], ["TopMetal1", 780.08, 1300.0], ["TopMetal1", 780.08, 1500.0], ["TopMetal1", 780.08, 1700.0],
  ["TopMetal1", 880.08, 100.0], ["TopMetal1", 880.08, 300.0], ["TopMetal1", 880.08, 500.0], ["TopMetal1", 880.08, 700.0], ["TopMetal1", 880.08, 900.0], ["TopMetal1", 880.08, 1100.0], ["TopMetal1", 880.08, 1300.0], ["TopMetal1", 880.08, 1500.0], ["TopMetal1", 880.08, 1700.0],
  ["TopMetal1", 980.08, 100.0], ["TopMetal1", 980.08, 300.0], ["TopMetal1", 980.08, 500.0], ["TopMetal1", 980.08, 700.0], ["TopMetal1", 980.08, 900.0], ["TopMetal1", 980.08, 1100.0], ["TopMetal1", 980.08, 1300.0], ["TopMetal1", 980.08, 1500.0], ["TopMetal1", 980.08, 1700.0],
  ["TopMetal1", 1080.08, 100.0], ["TopMetal1", 1080.08, 300.0], ["TopMetal1", 1080.08, 500.0], ["TopMetal1", 1080.08, 700.0], ["TopMetal1", 1080.08, 900.0], ["TopMetal1", 1080.08, 1100.0], ["TopMetal1", 1080.08, 1300.0], ["TopMetal1", 1080.08, 1500.0], ["TopMetal1", 1080.08, 1700.0],
  ["TopMetal1", 1180.08, 100.0], ["TopMetal1", 1180.08, 300.0], ["TopMetal1", 1180.08, 500.0], ["TopMetal1", 1180.08, 700.0], ["TopMetal1", 1180.08, 900.0], ["TopMetal1", 1180.08, 1100.0], ["TopMetal1", 1180.08, 1300.0], ["TopMetal1", 1180.08, 1500.0], ["TopMetal1", 1180.08, 1700.0],
  ["TopMetal1", 1280.08, 100.0], ["TopMetal1", 1280.08, 300.0], ["TopMetal1", 1280.08, 500.0], ["TopMetal1", 1280.08, 700.0], ["TopMetal1", 1280.08, 900.0], ["TopMetal1", 1280.08, 1100.0], ["TopMetal1", 1280.08, 1300.0], ["TopMetal1", 1280.08, 1500.0], ["TopMetal1", 1280.08, 1700.0],
  ["TopMetal1", 1380.08, 100.0], ["TopMetal1", 1380.08, 300.0], ["TopMetal1", 1380.08, 500.0], ["TopMetal1", 1380.08, 700.0], ["TopMetal1", 1380.08, 900.0], ["TopMetal1", 1380.08, 1100.0], ["TopMetal1", 1380.08, 1300.0], ["TopMetal1", 1380.08, 1500.0], ["TopMetal1", 1380.08, 1700.0],
  ["TopMetal1", 1480.08, 100.0], ["TopMetal1", 1480.08, 300.0], ["TopMetal1", 1480.08, 500.0], ["TopMetal1", 1480.08, 700.0], ["TopMetal1", 1480.08, 900.0], ["TopMetal1", 1480.08, 1100.0], ["TopMetal1", 1480.08, 1300.0], ["TopMetal1", 1480.08, 1500.0], ["TopMetal1", 1480.08, 1700.0],
  ["TopMetal1", 1580.08, 100.0], ["TopMetal1", 1580.08, 300.0], ["TopMetal1", 1580.08, 500.0], ["TopMetal1", 1580.08, 700.0], ["TopMetal1", 1580.08, 900.0], ["TopMetal1", 1580.08, 1100.0], ["TopMetal1", 1580.08, 1300.0], ["TopMetal1", 1580.08, 1500.0], ["TopMetal1", 1580.08, 1700.0],
  ["TopMetal1", 1680.08, 100.0], ["TopMetal1", 1680.08, 300.0], ["TopMetal1", 1680.08, 500.0], ["TopMetal1", 1680.08, 700.0], ["TopMetal1", 1680.08, 900.0], ["TopMetal1", 1680.08, 1100.0], ["TopMetal1", 1680.08, 1300.0], ["TopMetal1", 1680.08, 1500.0], ["TopMetal1", 1680.08, 1700.0],
  ["TopMetal1", 1780.08, 100.0], ["TopMetal1", 1780.08, 300.0], ["TopMetal1", 1780.08, 500.0], ["TopMetal1", 1780.08, 700.0], ["TopMetal1", 1780.08, 900.0], ["TopMetal1", 1780.08, 1100.0], ["TopMetal1", 1780.08, 1300.0], ["TopMetal1", 1780.08, 1500.0], ["TopMetal1", 1780.08, 1700.0],
  ["TopMetal1", 1880.08, 100.0], ["TopMetal1", 1880.08, 300.0], ["TopMetal1", 1880.08, 500.0], ["TopMetal1", 1880.08, 700.0], ["TopMetal1", 1880.08, 900.0], ["TopMetal1", 1880.08, 1100.0], ["TopMetal1", 1880.08, 1300.0], ["TopMetal1", 1880.08, 1500.0], ["TopMetal1", 1880.08, 1700.0],
  ["TopMetal1", 1980.08, 100.0], ["TopMetal1", 1980.08, 300.0], ["TopMetal1", 1980.08, 500.0], ["TopMetal1", 1980.08, 700.0], ["TopMetal1", 1980.08, 900.0], ["TopMetal1", 1980.08, 1100.0], ["TopMetal1", 1980.08, 1300.0], ["TopMetal1", 1980.08, 1500.0], ["TopMetal1", 1980.08, 1700.0],
  ["TopMetal1", 2080.08, 100.0], ["TopMetal1", 2080.08, 300.0], ["TopMetal1", 2080.08, 500.0], ["TopMetal1", 2080.08, 700.0], ["TopMetal1", 2080.08, 900.0], ["TopMetal1", 2080.08, 1100.0], ["TopMetal1", 2080.08, 1300.0], ["TopMetal1", 2080.08, 1500.0], ["TopMetal1", 2080.08, 1700.0],
  ["TopMetal1", 2180.08, 100.0], ["TopMetal1", 2180.08, 300.0], ["TopMetal1", 2180.08, 500.0], ["TopMetal1", 2180.08, 700.0], ["TopMetal1", 2180.08, 900.0], ["TopMetal1", 2180.08, 1100.0], ["TopMetal1", 2180.08, 1300.0], ["TopMetal1", 2180.08, 1500.0], ["TopMetal1", 2180.08, 1700.0],
  ["TopMetal1", 2280.08, 100.0], ["TopMetal1", 2280.08, 300.0], ["TopMetal1", 2280.08, 500.0], ["TopMetal1", 2280.08, 700.0], ["TopMetal1", 2280.08, 900.0], ["TopMetal1", 2280.08, 1100.0], ["TopMetal1", 2280.08, 1300.0], ["TopMetal1", 2280.08, 1500.0], ["TopMetal1", 2280.08, 1700.0],
  ["TopMetal1", 2380.08, 100.0], ["TopMetal1", 2380.08, 300.0], ["TopMetal1", 2380.08, 500.0], ["TopMetal1", 2380.08, 700.0], ["TopMetal1", 2380.08, 900.0], ["TopMetal1", 2380.08, 1100.0], ["TopMetal1", 2380.08, 1300.0], ["TopMetal1", 2380.08, 1500.0], ["TopMetal1", 2380.08, 1700.0],
  ["TopMetal1", 2480.08, 100.0], ["TopMetal1", 2480.08, 300.0], ["TopMetal1", 2480.08, 500.0], ["TopMetal1", 2480.08, 700.0], ["TopMetal1", 2480.08, 900.0], ["TopMetal1", 2480.08, 1100.0], ["TopMetal1", 2480.08, 1300.0], ["TopMetal1", 2480.08, 1500.0], ["TopMetal1", 2480.08, 1700.0],
  ["TopMetal1", 2580.08, 100.0], ["TopMetal1", 2580.08, 300.0], ["TopMetal1", 2580.08, 500.0], ["TopMetal1", 2580.08, 700.0], ["TopMetal1", 2580.08, 900.0], ["TopMetal1", 2580.08, 1100.0], ["TopMetal1", 2580.08, 1300.0], ["TopMetal1", 2580.08, 1500.0], ["TopMetal1", 2580.08, 1700.0],
  ["TopMetal1", 2680.08, 100.0], ["TopMetal1", 2680.08, 300.0], ["TopMetal1", 2680.08, 500.0], ["TopMetal1", 2680.08, 700.0], ["TopMetal1", 2680.08, 900.0], ["TopMetal1", 2680.08, 1100.0], ["TopMetal1", 2680.08, 1300.0], ["TopMetal1", 2680.08, 1500.0], ["TopMetal1", 2680.08, 1700.0]
]
sources.VSS = [
  ["TopMetal1", 30.08, 200.0], ["TopMetal1", 30.08, 400.0], ["TopMetal1", 30.08, 600.0], ["TopMetal1", 30.08, 800.0], ["TopMetal1", 30.08, 1000.0], ["TopMetal1", 30.08, 1200.0], ["TopMetal1", 30.08, 1400.0], ["TopMetal1", 30.08, 1600.0],
  ["TopMetal1", 130.08, 200.0], ["TopMetal1", 130.08, 400.0], ["TopMetal1", 130.08, 600.0], ["TopMetal1", 130.08, 800.0], ["TopMetal1", 130.08, 1000.0], ["TopMetal1", 130.08, 1200.0], ["TopMetal1", 130.08, 1400.0], ["TopMetal1", 130.08, 1600.0],
  ["TopMetal1", 230.08, 200.0], ["TopMetal1", 230.08, 400.0], ["TopMetal1", 230.08, 600.0], ["TopMetal1", 230.08, 800.0], ["TopMetal1", 230.08, 1000.0], ["TopMetal1", 230.08, 1200.0], ["TopMetal1", 230.08, 1400.0], ["TopMetal1", 230.08, 1600.0],
  ["TopMetal1", 330.08, 200.0], ["TopMetal1", 330.08, 400.0], ["TopMetal1", 330.08, 600.0], ["TopMetal1", 330.08, 800.0], ["TopMetal1", 330.08, 1000.0], ["TopMetal1", 330.08, 1200.0], ["TopMetal1", 330.08, 1400.0], ["TopMetal1", 330.08, 1600.0],
  ["TopMetal1", 430.08, 200.0], ["TopMetal1", 430.08, 400.0], ["TopMetal1", 430.08, 600.0], ["TopMetal1", 430.08, 800.0], ["TopMetal1", 430.08, 1000.0], ["TopMetal1", 430.08, 1200.0], ["TopMetal1", 430.08, 1400.0], ["TopMetal1", 430.08, 1600.0],
  ["TopMetal1", 530.08, 200.0], ["TopMetal1", 530.08, 400.0], ["TopMetal1", 530.08, 600.0], ["TopMetal1", 530.08, 800.0], ["TopMetal1", 530.08, 1000.0], ["TopMetal1", 530.08, 1200.0], ["TopMetal1", 530.08, 1400.0], ["TopMetal1", 530.08, 1600.0],
  ["TopMetal1", 630.08, 200.0], ["TopMetal1", 630.08, 400.0], ["TopMetal1", 630.08, 600.0], ["TopMetal1", 630.08, 800.0], ["TopMetal1", 630.08, 1000.0], ["TopMetal1", 630.08, 1200.0], ["TopMetal1", 630.08, 1400.0], ["TopMetal1", 630.08, 1600.0],
  ["TopMetal1", 730.08, 200.0], ["TopMetal1", 730.08, 400.0], ["TopMetal1", 730.08, 600.0], ["TopMetal1", 730.08, 800.0], ["TopMetal1", 730.08, 1000.0], ["TopMetal1", 730.08, 1200.0], ["TopMetal1", 730.08, 1400.0], ["TopMetal1", 730.08, 1600.0],
  ["TopMetal1", 830.08, 200.0], ["TopMetal1", 830.08, 400.0], ["TopMetal1", 830.08, 600.0], ["TopMetal1", 830.08, 800.0], ["TopMetal1", 830.08, 1000.0], ["TopMetal1", 830.08, 1200.0], ["TopMetal1", 830.08, 1400.0], ["TopMetal1", 830.08, 1600.0],
  ["TopMetal1", 930.08, 200.0], ["TopMetal1", 930.08, 400.0], ["TopMetal1", 930.08, 600.0], ["TopMetal1", 930.08, 800.0], ["TopMetal1", 930.08, 1000.0], ["TopMetal1", 930.08, 1200.0], ["TopMetal1", 930.08, 1400.0], ["TopMetal1", 930.08, 1600.0],
  ["TopMetal1", 1030.08, 200.0], ["TopMetal1", 1030.08, 400.0], ["TopMetal1", 1030.08, 600.0], ["TopMetal1", 1030.08, 800.0], ["TopMetal1", 1030.08, 1000.0], ["TopMetal1", 1030.08, 1200.0], ["TopMetal1", 1030.08, 1400.0], ["TopMetal1", 1030.08, 1600.0],
  ["TopMetal1", 1130.08, 200.0], ["TopMetal1", 1130.08, 400.0], ["TopMetal1", 1130.08, 600.0], ["TopMetal1", 1130.08, 800.0], ["TopMetal1", 1130.08, 1000.0], ["TopMetal1", 1130.08, 1200.0], ["TopMetal1", 1130.08, 1400.0], ["TopMetal1", 1130.08, 1600.0],
  ["TopMetal1", 1230.08, 200.0], ["TopMetal1", 1230.08, 400.0], ["TopMetal1", 1230.08, 600.0], ["TopMetal1", 1230.08, 800.0], ["TopMetal1", 1230.08, 1000.0], ["TopMetal1", 1230.08, 1200.0], ["TopMetal1", 1230.08, 1400.0], ["TopMetal1", 1230.08, 1600.0],
  ["TopMetal1", 1330.08, 200.0], ["TopMetal1", 1330.08, 400.0], ["TopMetal1", 1330.08, 600.0], ["TopMetal1", 1330.08, 800.0], ["TopMetal1", 1330.08, 1000.0], ["TopMetal1", 1330.08, 1200.0], ["TopMetal1", 1330.08, 1400.0], ["TopMetal1", 1330.08, 1600.0],
  ["TopMetal1", 1430.08, 200.0], ["TopMetal1", 1430.08, 400.0], ["TopMetal1", 1430.08, 600.0], ["TopMetal1", 1430.08, 800.0], ["TopMetal1", 1430.08, 1000.0], ["TopMetal1", 1430.08, 1200.0], ["TopMetal1", 1430.08, 1400.0], ["TopMetal1", 1430.08, 1600.0],
  ["TopMetal1", 1530.08, 200.0], ["TopMetal1", 1530.08, 400.0], ["TopMetal1", 1530.08, 600.0], ["TopMetal1", 1530.08, 800.0], ["TopMetal1", 1530.08, 1000.0], ["TopMetal1", 1530.08, 1200.0], ["TopMetal1", 1530.08, 1400.0], ["TopMetal1", 1530.08, 1600.0],
  ["TopMetal1", 1630.08, 200.0], ["TopMetal1", 1630.08, 400.0], ["TopMetal1", 1630.08, 600.0], ["TopMetal1", 1630.08, 800.0], ["TopMetal1", 1630.08, 1000.0], ["TopMetal1", 1630.08, 1200.0], ["TopMetal1", 1630.08, 1400.0], ["TopMetal1", 1630.08, 1600.0],
  ["TopMetal1", 1730.08, 200.0], ["TopMetal1", 1730.08, 400.0], ["TopMetal1", 1730.08, 600.0], ["TopMetal1", 1730.08, 800.0], ["TopMetal1", 1730.08, 1000.0], ["TopMetal1", 1730.08, 1200.0], ["TopMetal1", 1730.08, 1400.0], ["TopMetal1", 1730.08, 1600.0],
  ["TopMetal1", 1830.08, 200.0], ["TopMetal1", 1830.08, 400.0], ["TopMetal1", 1830.08, 600.0], ["TopMetal1", 1830.08, 800.0], ["TopMetal1", 1830.08, 1000.0], ["TopMetal1", 1830.08, 1200.0], ["TopMetal1", 1830.08, 1400.0], ["TopMetal1", 1830.08, 1600.0],
  ["TopMetal1", 1930.08, 200.0], ["TopMetal1", 1930.08, 400.0], ["TopMetal1", 1930.08, 600.0], ["TopMetal1", 1930.08, 800.0], ["TopMetal1", 1930.08, 1000.0], ["TopMetal1", 1930.08, 1200.0], ["TopMetal1", 1930.08, 1400.0], ["TopMetal1", 1930.08, 1600.0],
  ["TopMetal1", 2030.08, 200.0], ["TopMetal1", 2030.08, 400.0], ["TopMetal1", 2030.08, 600.0], ["TopMetal1", 2030.08, 800.0], ["TopMetal1", 2030.08, 1000.0], ["TopMetal1", 2030.08, 1200.0], ["TopMetal1", 2030.08, 1400.0], ["TopMetal1", 2030.08, 1600.0],
  ["TopMetal1", 2130.08, 200.0], ["TopMetal1", 2130.08, 400.0], ["TopMetal1", 2130.08, 600.0], ["TopMetal1", 2130.08, 800.0], ["TopMetal1", 2130.08, 1000.0], ["TopMetal1", 2130.08, 1200.0], ["TopMetal1", 2130.08, 1400.0], ["TopMetal1", 2130.08, 1600.0],
  ["TopMetal1", 2230.08, 200.0], ["TopMetal1", 2230.08, 400.0], ["TopMetal1", 2230.08, 600.0], ["TopMetal1", 2230.08, 800.0], ["TopMetal1", 2230.08, 1000.0], ["TopMetal1", 2230.08, 1200.0], ["TopMetal1", 2230.08, 1400.0], ["TopMetal1", 2230.08, 1600.0],
  ["TopMetal1", 2330.08, 200.0], ["TopMetal1", 2330.08, 400.0], ["TopMetal1", 2330.08, 600.0], ["TopMetal1", 2330.08, 800.0], ["TopMetal1", 2330.08, 1000.0], ["TopMetal1", 2330.08, 1200.0], ["TopMetal1", 2330.08, 1400.0], ["TopMetal1", 2330.08, 1600.0],
  ["TopMetal1", 2430.08, 200.0], ["TopMetal1", 2430.08, 400.0], ["TopMetal1", 2430.08, 600.0], ["TopMetal1", 2430.08, 800.0], ["TopMetal1", 2430.08, 1000.0], ["TopMetal1", 2430.08, 1200.0], ["TopMetal1", 2430.08, 1400.0], ["TopMetal1", 2430.08, 1600.0],
  ["TopMetal1", 2530.08, 200.0], ["TopMetal1", 2530.08, 400.0], ["TopMetal1", 2530.08, 600.0], ["TopMetal1", 2530.08, 800.0], ["TopMetal1", 2530.08, 1000.0], ["TopMetal1", 2530.08, 1200.0], ["TopMetal1", 2530.08, 1400.0], ["TopMetal1", 2530.08, 1600.0],
  ["TopMetal1", 2630.08, 200.0], ["TopMetal1", 2630.08, 400.0], ["TopMetal1", 2630.08, 600.0], ["TopMetal1", 2630.08, 800.0], ["TopMetal1", 2630.08, 1000.0], ["TopMetal1", 2630.08, 1200.0], ["TopMetal1", 2630.08, 1400.0], ["TopMetal1", 2630.08, 1600.0],
  ["TopMetal1", 2730.08, 200.0], ["TopMetal1", 2730.08, 400.0], ["TopMetal1", 2730.08, 600.0], ["TopMetal1", 2730.08, 800.0], ["TopMetal1", 2730.08, 1000.0], ["TopMetal1", 2730.08, 1200.0], ["TopMetal1", 2730.08, 1400.0], ["TopMetal1", 2730.08, 1600.0]
]
