include = "signoff/tmem_issue.limits.toml"
design = "designs/tmem_issue.json"

[files]
synth = "build/tmem_issue/synth.v"
odb = "build/tmem_issue/final.odb"
gds = "build/tmem_issue/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmem_issue.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmem_issue.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The bench runs the whole block, so it needs the other partition's memory too.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# NETLIST FACTS
[[allow]]
what = "unread_input"
names = ["done_tag*"]
reason = "A quadrant reports its MMA ranges and its loads done in the order in which it received them, so the in-flight table retires the head of that quadrant's queue of the reported kind. The tag is read only by the table's assertions, which check that it names that head; synthesis keeps no logic for it."

[[allow]]
what = "constant_output"
names = ["status_inflight_count[5]"]
reason = "The count is six bits wide for the largest in-flight table of the specification (48 entries). With INFLIGHT_DEPTH of 16 it never exceeds 16, so its top bit stays 0."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and the four chains are added in the flow after synthesis. The RTL has the scan ports but no chains."

# PORT BUDGETS
# Partition ports are registered on both sides, except the descriptors into decode and the ready inputs of
# outgoing streams. Each budget is the time outside the partition, from the mean clock arrival at its port
# registers.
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
name = "status_*"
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
input_ns = [0.0, 0.150]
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
