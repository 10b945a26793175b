include = "signoff/tmem_quadrant.limits.toml"
design = "designs/tmem_quadrant.json"

[files]
synth = "build/tmem_quadrant/synth.v"
odb = "build/tmem_quadrant/final.odb"
gds = "build/tmem_quadrant/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmem_quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmem_quadrant.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# The bench runs the whole block, so it needs the other partition's memory too.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["bcast_count[8]"]
reason = "Ranges are aligned powers of two of at most 256 columns, so a count of 256 wraps to 0 in the low byte and still gives the right last column (col + count - 1). The partition port keeps the interface's nine-bit count."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and the four chains are added in the flow after synthesis. The RTL has the scan ports but no chains."

# PORT BUDGETS
# Partition ports are registered on both sides, except the ready inputs of outgoing streams. Each budget is
# the time outside the partition, from the mean clock arrival at its port registers.
[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "error_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
