include = ["signoff/tmem.limits.toml", "signoff/tmem_sources.toml"]

design = "designs/tmem_eco.json"

# The top's own RTL and netlist are those of the closed top, and the quadrants take the ECO's views.
[files]
synth = "build/tmem/synth.v"
odb = "build/tmem_eco/final.odb"
gds = "build/tmem_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmem.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmem.sdc"]

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and the top's four chains are added in the flow after synthesis. The RTL has the scan ports but no chains."

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "The scan inputs reach only the first scan flops' SI pins, inside the partitions and at the top, which capture them only with scan_en high; in func mode scan_en is held low by case analysis."

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous at the pins and reach only the asynchronous clears of their synchronizers (u_rst_sync, u_reg_rst_sync and u_reg_rst_sync_clk)."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "The reset synchronizers stay out of the chains, and both resets are held low from before scan_en falls until two cycles after it, so no release meets a shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.reg_req_q"]
reason = "The registered request enters clk through the two-flop u_regport.u_request_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack"]
reason = "The acknowledge enters reg_clk through the two-flop u_regport.u_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regport.reg_write_q", "u_regport.reg_addr_q", "u_regport.reg_wdata_q"]
reason = "Held by the host from before reg_req until reg_ack, and used in clk only by an access that follows the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
reason = "Held from the access until the next request, and loaded into reg_rdata_q only on the rising edge of the synchronized acknowledge."

# PARTITION VIEWS
# All four quadrants are the ECO quadrant, read from its routed views. The issue partition keeps its closed views.
[[macro]]
name = "tmem_quadrant"
lef = "build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base/tmem_quadrant.lef"
gds = "build/tmem_quadrant_eco/final.gds"
# The ECO quadrant is judged in a run of its own configuration, whose folder is not named after the block.
report = "build/signoff/tmem_quadrant_eco/report.json"
lib = { SS = "build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base/tmem_quadrant_slow.lib", TT = "build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base/tmem_quadrant_typical.lib", FF = "build/flow/tmem_quadrant_eco/results/asap7/tmem_quadrant/base/tmem_quadrant_fast.lib" }

[[macro]]
name = "tmem_issue"
lef = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue.lef"
gds = "build/tmem_issue/final.gds"
lib = { SS = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue_slow.lib", TT = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue_typical.lib", FF = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue_fast.lib" }

# FROZEN LAYOUT
# The closed top with the quadrant abstract replaced in its four placements. The outline, grid, ports, pins and
# every cell's place stay. Hold buffers that the new quadrant views may need at the top are added cells, which
# placement allows.
[frozen]
start = "build/flow/tmem/results/asap7/tmem/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The ECO changes the quadrant's contents behind an unchanged abstract outline and pin set, so the top keeps its floorplan and grid."
