# ------------------------------------------------------------------
# zaurak_tpf.toml
# Sign-off configuration of the zaurak_tpf level
# ------------------------------------------------------------------

include  = "signoff/zaurak_tpf.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/zaurak_tpf/synth/zaurak_tpf.v"
def   = "build/zaurak_tpf/7_final.def"
gds   = "build/zaurak_tpf/7_final.gds"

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
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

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

# Scan ports are held still by the tester in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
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
