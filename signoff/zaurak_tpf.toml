# ------------------------------------------------------------------
# zaurak_tpf.toml
# Sign-off configuration of the zaurak_tpf level
# ------------------------------------------------------------------

include  = ["signoff/zaurak_tpf.limits.toml", "signoff/zaurak_tpf.sources.toml"]
design   = "design.json"
# The constraint audit traces each of the 2,141 ports alone, in both
# modes, which takes hours at this size
patience = 6

[vars]
workload   = "workload"
layout_def = "build/zaurak_tpf/7_final.def"
layout_gds = "build/zaurak_tpf/7_final.gds"

[files]
synth = "build/zaurak_tpf/synth/zaurak_tpf.v"
def   = "$layout_def"
gds   = "$layout_gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/zaurak_tpf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zaurak_tpf.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# The bump feed points are in the included zaurak_tpf.sources.toml.
# Each macro counts at the specification's estimate for an access every
# cycle: macro_mw is that estimate less the macro's own Liberty power in
# the full-load run (the least over its instances), never below zero.
[power]
workload = "test=$workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Liberty power in the full-load run of run 16 (mW, least and most
# over the instances): 256x128 0.13 to 3.00, 256x32 1.56, 256x34 2.64 to
# 2.80, 32x46 1.45 to 1.47, 64x64 2.94 to 2.97. Only the row-data macros
# stay below their estimate of 4.0 mW; the other four types add nothing.
[power.macro_mw]
fakeram_256x128   = 3.87

# ------------------------------------------------------------------
# Ports that the specification's budgets leave out
# ------------------------------------------------------------------
# Clocks and resets: asynchronous resets are bounded by set_max_delay
# from a zero input delay; clocks need only their driver.
[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pclk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "presetn"
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan ports are held still by the tester in the functional mode, with
# a nominal 100 ps outside the block
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Shift mode: the tester's budget on every port, at 10 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_awsize", "axi_awburst", "axi_wstrb", "axi_arsize", "axi_arburst"]
reason = "every burst of this master moves full 32-byte beats with INCR addressing"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every read and write starts on a 32-byte beat boundary (rows of 32 bytes, log lines of 64)"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]",
          "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]",
          "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts are one beat (a row) or two beats (a log line), so only bit 0 of the length moves"

[[allow]]
what   = "constant_output"
names  = ["axi_awid[1]", "axi_awid[2]", "axi_awid[3]"]
reason = "writes use AWID 0 (evictions) and 1 (log lines) alone"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the byte offset within a word is ignored"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.meta"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_prst_sync.meta"]
modes  = ["func"]
reason = "presetn is asynchronous at the pin and reaches only the pclk domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack", "u_regs.status_ready"]
reason = "the APB request and acknowledge of the four-phase handshake and the clk domain's ready level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "address, write data and direction are held stable while the request is high, and the clk side takes them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "read data and error are held stable while the acknowledge is high, and the pclk side takes them only after its synchronized acknowledge rises"
