include = "signoff/sbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sbc/synth.v"
odb = "build/sbc/final.odb"
gds = "build/sbc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# hresetn is released on an hclk edge by the system and is timed as an AHB input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, asynchronous resets and the static test inputs: driver only
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# shift: every port gets 40% of the scan period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[extra_bench]]
top = "sbc_test_mode_tb"
files = ["tb/sbc_test_mode_tb.sv"]
plusargs = ["+test=scan_clock"]

# scan lockup latches, open while the launching clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, added by the scan stitching"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single word transfers: bursts and protection are not used, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY (Interface, AHB-Lite slave)"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocks.u_core_reset_sync.first_stage", "u_regs.u_sync.first_stage"]
reason = "core reset into the core reset synchronizer, and into the hclk synchronizer that raises CORE_DOWN"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_clocks.u_link_reset_sync.first_stage"]
reason = "stream reset into its link_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "cfg_ack", "map_req", "map_ack", "coef_req", "coef_ack", "swap_req", "swap_ack", "status_req", "status_ack", "div4_reset",
    "flush_req", "flush_ack", "link_flush_req"]
gated_by = ["core_reset", "div2_reset", "div4_reset", "link_reset", "u_packer.flush_state", "u_stream.link_state"]
reason = "four-phase handshake levels and the core-down level, two flip-flops in the receiving domain, cleared by its own reset (Specification, Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_packer.write_pointer_gray", "length_pointer_gray", "read_pointer_gray", "length_read_gray"]
gated_by = ["div4_reset", "link_reset", "u_packer.flush_state", "u_stream.link_state"]
reason = "Gray pointers of the output buffer and its length FIFO, stepping by one, two flip-flops in the reading domain, cleared while the buffer is flushed (Specification, Output buffer and stream)"

[[crossing]]
scheme = "qualified"
from = ["cfg_bias", "cfg_budget", "cfg_gain", "cfg_target", "cfg_active_set"]
reason = "configuration held in hclk during the cfg handshake and taken by the core side after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["coef_addr", "coef_wdata", "coef_write"]
reason = "coefficient access held in hclk during the coef handshake and taken by the window after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["coef_rdata"]
reason = "coefficient read data held by the window until the hclk side has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["map_addr", "map_wdata", "map_write"]
reason = "map write held in hclk during the map handshake and written by allocation after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["map_rdata"]
reason = "map read data held by allocation until the hclk side has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["status_frames", "status_dropped", "status_overruns", "status_fill", "status_events", "status_active_set"]
reason = "status copies held by allocation during the status handshake and taken by hclk after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["frame_lengths"]
reason = "length FIFO words, read on link_clk only behind the synchronized Gray write pointer of the length FIFO"

# hand-off views: the committed LEF and Liberty, with the Liberty models' early views, equal the ones that make views
# builds from the final layout
[[rebuilt]]
committed = "views/sbc.lef"
built = "build/sbc/views/sbc.lef"

[[rebuilt]]
committed = "views/sbc_func_ss.lib"
built = "build/sbc/views/sbc_func_ss.lib"

[[rebuilt]]
committed = "views/sbc_func_ff.lib"
built = "build/sbc/views/sbc_func_ff.lib"

[[rebuilt]]
committed = "views/sbc_shift_ss.lib"
built = "build/sbc/views/sbc_shift_ss.lib"

[[rebuilt]]
committed = "views/sbc_shift_ff.lib"
built = "build/sbc/views/sbc_shift_ff.lib"

[[rebuilt]]
committed = "views/sbc_func_ss_early.lib"
built = "build/sbc/views/sbc_func_ss_early.lib"

[[rebuilt]]
committed = "views/sbc_func_ff_early.lib"
built = "build/sbc/views/sbc_func_ff_early.lib"

[[rebuilt]]
committed = "views/sbc_shift_ss_early.lib"
built = "build/sbc/views/sbc_shift_ss_early.lib"

[[rebuilt]]
committed = "views/sbc_shift_ff_early.lib"
built = "build/sbc/views/sbc_shift_ff_early.lib"
