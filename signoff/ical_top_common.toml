# ============================================================================
# ical_top_common.toml   Settings that every top configuration shares
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan, and each tile's scan inputs are rewired from the scan input ports to the end of a top segment"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches end every top scan segment, after the fabric flops and before each tile chain, so that the next flop on another clock or tree takes the bit half a cycle late"

# ----------------------------------------------------------------------------
# Port budgets of the modes that the limits leave open
# ----------------------------------------------------------------------------

# Mode shift: the functional ports keep the budgets of mode func.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "cor_*"
modes = ["shift"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "trim_*"
modes = ["shift"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Crossings between clk and fab_clk, and the asynchronous reset pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.u_cmd_fifo.wr_gray", "u_cfg.u_cmd_fifo.rd_gray", "u_cfg.u_rsp_fifo.wr_gray", "u_cfg.u_rsp_fifo.rd_gray"]
reason = "Gray-coded pointers of the configuration FIFOs: one bit changes per step, and each bit passes a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.u_handshake.request", "u_cfg.u_handshake.echo", "u_cfg.u_handshake.fab_hold"]
reason = "reset handshake of the configuration crossing: each is a level held until the other side has seen it, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_cmd_fifo.memory"]
to     = ["u_cfg.u_exec.entry"]
reason = "command FIFO words, written on fab_clk and read on clk only once the synchronized write pointer shows the word written, so the word is stable when taken"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.u_rsp_fifo.memory"]
to     = ["u_cfg.u_fabric.in_response", "u_cfg.u_fabric.lost", "u_cfg.u_fabric.out_data", "u_cfg.u_fabric.out_last", "u_cfg.u_fabric.outstanding", "u_cfg.u_fabric.response_count"]
reason = "response FIFO words, written on clk and read on fab_clk only once the synchronized write pointer shows the word written, so the word is stable when taken"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync.meta"]
modes  = ["func", "shift"]
reason = "the compute reset pin is asynchronous and enters a two-flop synchronizer on clk ahead of the reset tree, in scan shift as in operation, since test_mode bypasses no reset"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_cfg.u_fab_rst_sync.meta"]
modes  = ["func", "shift"]
reason = "the fabric reset pin is asynchronous and enters a two-flop synchronizer on fab_clk, in scan shift as in operation"
