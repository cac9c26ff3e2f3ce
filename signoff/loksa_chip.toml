# ============================================================================
# loksa_chip.toml            sign-off configuration of the chip
# ============================================================================

include = "signoff/loksa_chip.limits.toml"
design  = "design.json"

# 75,000 cells and a 2.84 mm die take several times the stock tool time-outs
patience = 4

# The flow's build folder that is judged; another run's can be named with
# -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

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
# Ports
# ----------------------------------------------------------------------------

# The board's clock driver at CLK is of drive 8, the strongest the
# specification allows, and every other input is driven as by the board's
# buffer that the constraints name
[[timing.port]]
name   = ["CLK"]
driver = "sg13g2_buf_8"

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The specification's 10 pF board load on every output lies above the output
# pads' own Liberty limits (max_capacitance 2.1 to 6.5 pF over the corners,
# max_transition 1.2 ns), though inside their delay tables, which end at
# 15 pF. The pads' outside pins are held to the tables' range instead.
[[timing.macro_pin]]
name   = ["u_pad_SPI_MISO/pad", "u_pad_SPI_IRQ/pad", "u_pad_TX_CODE/pad", "u_pad_TX_GATE/pad",
          "u_pad_TX_BEAM_0/pad", "u_pad_TX_BEAM_1/pad", "u_pad_TX_BLANK/pad", "u_pad_ENS_READY/pad",
          "u_pad_SCAN_OUT_0/pad", "u_pad_SCAN_OUT_1/pad", "u_pad_SCAN_OUT_2/pad", "u_pad_SCAN_OUT_3/pad"]
reason = "the board's 10 pF, set by the specification, exceeds the output pads' Liberty limits but lies within their tables"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Corners, with the I/O cells' views
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["SYNC_IN"]
to     = ["u_core.u_sync_in.meta"]
reason = "SYNC_IN is asynchronous by specification and enters through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smp.write_gray", "u_core.u_smp.read_gray", "u_core.u_smp.lost_gray"]
reason = "Gray-coded FIFO pointers and lost-word count, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle", "u_core.u_spi.response_toggle"]
reason = "toggles of the SPI request and reply handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.cfg_pending", "u_core.u_regs.held_copy[15]", "u_core.u_regs.irq"]
reason = "status levels shown in the SPI status byte, sampled by SCK edges"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_smp.fifo_word"]
to     = ["u_core.u_smp.word"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.hold_kind", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_wdata"]
reason = "the request holding register is taken after its toggle has passed the synchronizer, and stays until the next frame"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.response_word"]
to     = ["u_core.u_spi.shift_out"]
reason = "the reply word is loaded after its toggle has passed the synchronizer, and stays until the next reply"

# The SPI shift logic has no free-running clock to synchronize a reset with.
# RST_N clears it directly; the host keeps SCK low from before RST_N rises
# until at least 50 ns after (interface specification, section 1.3), so the
# release needs no synchronizer.
[[crossing]]
scheme = "other"
from   = ["RST_N"]
to     = ["u_core.u_spi.*"]
modes  = ["func"]
reason = "SCK is held low around the release of RST_N by the host rules, so the SPI flops see no clock edge near it"

[[crossing]]
scheme = "reset"
from   = ["RST_N", "u_core.u_rst_core.stage[1]", "u_core.u_spi.core_soft_rst", "u_core.u_spi.smp_soft_rst", "u_core.u_smp.core_alive", "u_core.u_smp.smp_alive"]
modes  = ["func"]
reason = "RST_N and the soft resets reach other domains only through reset_sync, and the FIFO sides see each other's reset through a synchronizer"

# ----------------------------------------------------------------------------
# Scan, added on the placed database
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { SCAN_EN = 0 }
ports  = ["SCAN_IN*", "SCAN_OUT*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database: every scan flop's scan input is rewired, lockup latches are added and the chain tails drive the SCAN_OUT gates"

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, RESET_B tied high) where a chain changes clock or leaves the falling-edge MISO flop; they feed only scan inputs"
