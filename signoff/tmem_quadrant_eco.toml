include = "signoff/tmem_quadrant.limits.toml"
design = "designs/tmem_quadrant_eco.json"

[files]
synth = "build/tmem_quadrant_eco/synth.v"
odb = "build/tmem_quadrant_eco/final.odb"
gds = "build/tmem_quadrant_eco/final.gds"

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

# LATE LOAD
# Loads that meet their column complete in a write-back entry, driven at the quadrant's own pins, where the
# bank write can lose its slot to a read. The forced cases of the late-change monitor are not listed here
# because the monitor forces names inside the quadrant that the mutated netlist does not have. They run in
# make eco-late.
[[extra_bench]]
top = "tmem_quadrant_copy_tb"
files = ["build/eco/src/tb/tmem_quadrant_copy_tb.sv"]
plusargs = ["+test=copy"]

# The ECO's goal: a load that meets its column complete in a write-back entry is served within 13 cycles. The
# main bench's pin-level cases, which follow its errors run, print the figure.
[[goal]]
figure = "bench_max_late_load_cycles"
max = 13

# FROZEN LAYOUT
# The closed quadrant. The ECO adds cells and rewires the changed registers' inputs, so logic, netlist and clock
# tree differ. Ports, pin shapes and order, outline and every kept cell's place stay. The except list below is
# written by 'make eco-except' from the ECO's own lists.
[frozen]
start = "build/flow/tmem_quadrant/results/asap7/tmem_quadrant/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Removed: gates and buffers of the old input cones of the changed registers, hold buffers among them, which drive nothing once the patched cones are connected. Every other start cell keeps its place and size, and may differ in threshold flavour only."
except = [
  "_320_",
  "_321_",
  "_323_",
  "_324_",
  "_325_",
  "_327_",
  "_328_",
  "_329_",
  "_331_",
  "_332_",
  "_333_",
  "_335_",
  "_336_",
  "_337_",
  "_339_",
  "_340_",
  "_341_",
  "_363_",
  "_365_",
  "_367_",
  "_368_",
  "_369_",
  "_370_",
  "_371_",
  "place3278",
  "u_load_queue/_0691_",
  "u_load_queue/_0879_",
  "u_load_queue/_1000_",
  "u_load_queue/_1001_",
  "u_load_queue/_1002_",
  "u_load_queue/_1003_",
  "u_load_queue/_1004_",
  "u_load_queue/_1005_",
  "u_load_queue/_1021_",
  "u_load_queue/_1022_",
  "u_load_queue/_1023_",
  "u_load_queue/_1024_",
  "u_load_queue/_1025_",
  "u_load_queue/_1026_",
  "u_load_queue/_1027_",
  "u_load_queue/_1028_",
  "u_load_queue/_1029_",
  "u_load_queue/_1030_",
  "u_load_queue/_1031_",
  "u_load_queue/_1032_",
  "u_load_queue/_1033_",
  "u_load_queue/_1034_",
  "u_load_queue/_1035_",
  "u_load_queue/_1036_",
  "u_load_queue/_1037_",
  "u_load_queue/_1038_",
  "u_load_queue/_1039_",
  "u_load_queue/_1040_",
  "u_load_queue/_1041_",
  "u_load_queue/_1042_",
  "u_load_queue/_1043_",
  "u_load_queue/_1044_",
  "u_load_queue/_1045_",
  "u_load_queue/_1046_",
  "u_load_queue/_1047_",
  "u_load_queue/_1048_",
  "u_load_queue/_1049_",
  "u_load_queue/_1232_",
  "u_load_queue/_1234_",
  "u_load_queue/_1235_",
  "u_load_queue/_1236_",
  "u_load_queue/_1237_",
  "u_load_queue/_1238_",
  "u_load_queue/_1239_",
  "u_load_queue/_1288_",
  "u_load_queue/_1289_",
  "u_load_queue/_1290_",
  "u_load_queue/_1293_",
  "u_load_queue/_1298_",
  "u_load_queue/_1299_",
  "u_load_queue/_1300_",
  "u_load_queue/_1301_",
  "u_load_queue/_1302_",
  "u_load_stream/_671_",
  "u_load_stream/_672_",
  "u_load_stream/_682_",
  "u_load_stream/_683_",
  "u_load_stream/_691_",
  "u_load_stream/_692_",
  "u_load_stream/_694_",
  "u_load_stream/_695_",
  "u_load_stream/_697_",
  "u_load_stream/_698_",
  "u_load_stream/_700_",
  "u_load_stream/_701_",
  "u_load_stream/_703_",
  "u_load_stream/_704_",
  "u_load_stream/_706_",
  "u_load_stream/_707_",
  "u_load_stream/_709_",
  "u_load_stream/_711_",
  "u_load_stream/_712_",
  "u_load_stream/_713_",
  "u_load_stream/_714_",
  "u_load_stream/_715_",
  "u_load_stream/_716_",
  "u_load_stream/_717_",
  "u_load_stream/_718_",
  "u_load_stream/_719_",
  "u_load_stream/_720_",
  "u_load_stream/_748_",
  "u_load_stream/_755_",
  "u_load_stream/_756_",
  "u_load_stream/_757_",
  "u_load_stream/_758_",
  "u_load_stream/_764_",
  "u_load_stream/_765_",
  "u_load_stream/_767_",
  "u_load_stream/_768_",
  "u_load_stream/_769_",
  "u_load_stream/_770_",
  "u_mma_queue/_3169_",
  "u_mma_queue/_3170_",
  "u_mma_queue/_3171_",
  "u_mma_queue/_3172_",
  "u_mma_queue/_3173_",
  "u_mma_queue/_3174_",
  "u_mma_queue/_3175_",
  "u_mma_queue/_3176_",
  "u_mma_queue/_3177_",
  "u_mma_queue/_3178_",
  "u_mma_queue/_3179_",
  "u_mma_queue/_3180_",
  "u_mma_queue/_3181_",
  "u_mma_queue/_3182_",
  "u_mma_queue/_3183_",
  "u_mma_queue/_3184_",
  "u_mma_queue/_3185_",
  "u_mma_queue/_3583_",
  "u_mma_queue/_3584_",
  "u_mma_queue/_3585_",
  "u_mma_queue/_3586_",
  "u_pending/_5643_",
  "u_pending/_5644_",
  "u_pending/_5652_",
  "u_pending/_5655_",
  "u_pending/_5656_",
  "u_pending/_5657_",
  "u_pending/_5660_",
  "u_pending/_6187_",
  "u_pending/_6188_",
  "u_pending/_6526_",
  "u_pending/_6529_",
  "u_pending/_6530_",
  "u_pending/_6531_",
  "u_pending/_6532_",
  "u_pending/_6533_",
  "u_pending/_6535_",
  "u_pending/_6536_",
  "u_pending/_6537_",
  "u_pending/_6538_",
  "u_pending/_6539_",
  "u_pending/_6540_",
  "u_pending/_7084_",
  "u_pending/_7085_",
  "u_writeback/_544_",
  "u_writeback/_545_",
  "u_writeback/_546_",
  "u_writeback/_648_",
  "u_writeback/_649_",
  "u_writeback/_650_",
]
