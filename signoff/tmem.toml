include = ["signoff/tmem.limits.toml", "signoff/tmem_sources.toml", "signoff/tmem_views_$views.toml"]

design = "designs/tmem.json"

# The partitions' views: "routed" reads the views that the flow writes from the routed partitions, and "none"
# treats the partitions as black boxes with their RTL's ports, for an early check before any partition is hardened.
[vars]
views = "routed"

[files]
synth = "build/tmem/synth.v"
odb = "build/tmem/final.odb"
gds = "build/tmem/final.gds"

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
