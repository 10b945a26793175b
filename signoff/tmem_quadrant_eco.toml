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
# make eco-late, which also holds late_load_cycles to its goal.
[[extra_bench]]
top = "tmem_quadrant_copy_tb"
files = ["build/eco/src/tb/tmem_quadrant_copy_tb.sv"]
plusargs = ["+test=copy"]

# The ECO's goal: a load that meets its column complete in a write-back entry is served within 13 cycles.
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
  "_370_",
  "place3278",
  "place3366",
  "place3373",
  "place3374",
  "place3378",
  "place3379",
  "place3380",
  "place3381",
  "place3951",
  "place4212",
  "place4213",
  "place4217",
  "u_load_queue/_0691_",
  "u_load_queue/_0694_",
  "u_load_queue/_0697_",
  "u_load_queue/_0700_",
  "u_load_queue/_0701_",
  "u_load_queue/_0706_",
  "u_load_queue/_0710_",
  "u_load_queue/_0711_",
  "u_load_queue/_0715_",
  "u_load_queue/_0716_",
  "u_load_queue/_0719_",
  "u_load_queue/_0721_",
  "u_load_queue/_0722_",
  "u_load_queue/_0724_",
  "u_load_queue/_0726_",
  "u_load_queue/_0727_",
  "u_load_queue/_0730_",
  "u_load_queue/_0731_",
  "u_load_queue/_0733_",
  "u_load_queue/_0735_",
  "u_load_queue/_0737_",
  "u_load_queue/_0740_",
  "u_load_queue/_0741_",
  "u_load_queue/_0742_",
  "u_load_queue/_0743_",
  "u_load_queue/_0745_",
  "u_load_queue/_0748_",
  "u_load_queue/_0749_",
  "u_load_queue/_0752_",
  "u_load_queue/_0753_",
  "u_load_queue/_0754_",
  "u_load_queue/_0756_",
  "u_load_queue/_0757_",
  "u_load_queue/_0758_",
  "u_load_queue/_0759_",
  "u_load_queue/_0760_",
  "u_load_queue/_0761_",
  "u_load_queue/_0762_",
  "u_load_queue/_0764_",
  "u_load_queue/_0766_",
  "u_load_queue/_0767_",
  "u_load_queue/_0769_",
  "u_load_queue/_0771_",
  "u_load_queue/_0772_",
  "u_load_queue/_0776_",
  "u_load_queue/_0777_",
  "u_load_queue/_0778_",
  "u_load_queue/_0780_",
  "u_load_queue/_0781_",
  "u_load_queue/_0782_",
  "u_load_queue/_0783_",
  "u_load_queue/_0786_",
  "u_load_queue/_0789_",
  "u_load_queue/_0790_",
  "u_load_queue/_0793_",
  "u_load_queue/_0794_",
  "u_load_queue/_0795_",
  "u_load_queue/_0796_",
  "u_load_queue/_0797_",
  "u_load_queue/_0799_",
  "u_load_queue/_0800_",
  "u_load_queue/_0801_",
  "u_load_queue/_0802_",
  "u_load_queue/_0803_",
  "u_load_queue/_0804_",
  "u_load_queue/_0807_",
  "u_load_queue/_0808_",
  "u_load_queue/_0809_",
  "u_load_queue/_0810_",
  "u_load_queue/_0811_",
  "u_load_queue/_0812_",
  "u_load_queue/_0813_",
  "u_load_queue/_0814_",
  "u_load_queue/_0818_",
  "u_load_queue/_0819_",
  "u_load_queue/_0821_",
  "u_load_queue/_0822_",
  "u_load_queue/_0823_",
  "u_load_queue/_0825_",
  "u_load_queue/_0826_",
  "u_load_queue/_0827_",
  "u_load_queue/_0828_",
  "u_load_queue/_0829_",
  "u_load_queue/_0830_",
  "u_load_queue/_0832_",
  "u_load_queue/_0833_",
  "u_load_queue/_0834_",
  "u_load_queue/_0835_",
  "u_load_queue/_0836_",
  "u_load_queue/_0837_",
  "u_load_queue/_0838_",
  "u_load_queue/_0839_",
  "u_load_queue/_0842_",
  "u_load_queue/_0843_",
  "u_load_queue/_0845_",
  "u_load_queue/_0846_",
  "u_load_queue/_0847_",
  "u_load_queue/_0849_",
  "u_load_queue/_0850_",
  "u_load_queue/_0851_",
  "u_load_queue/_0852_",
  "u_load_queue/_0853_",
  "u_load_queue/_0854_",
  "u_load_queue/_0856_",
  "u_load_queue/_0857_",
  "u_load_queue/_0858_",
  "u_load_queue/_0859_",
  "u_load_queue/_0860_",
  "u_load_queue/_0861_",
  "u_load_queue/_0862_",
  "u_load_queue/_0863_",
  "u_load_queue/_0866_",
  "u_load_queue/_0867_",
  "u_load_queue/_0869_",
  "u_load_queue/_0870_",
  "u_load_queue/_0871_",
  "u_load_queue/_0872_",
  "u_load_queue/_0873_",
  "u_load_queue/_0874_",
  "u_load_queue/_0875_",
  "u_load_queue/_0876_",
  "u_load_queue/_0877_",
  "u_load_queue/_0878_",
  "u_load_queue/_0879_",
  "u_load_queue/_0884_",
  "u_load_queue/_0887_",
  "u_load_queue/_0888_",
  "u_load_queue/_0890_",
  "u_load_queue/_0891_",
  "u_load_queue/_0893_",
  "u_load_queue/_0894_",
  "u_load_queue/_0895_",
  "u_load_queue/_0896_",
  "u_load_queue/_0897_",
  "u_load_queue/_0901_",
  "u_load_queue/_0902_",
  "u_load_queue/_0904_",
  "u_load_queue/_0907_",
  "u_load_queue/_0908_",
  "u_load_queue/_0910_",
  "u_load_queue/_0911_",
  "u_load_queue/_0912_",
  "u_load_queue/_0917_",
  "u_load_queue/_0918_",
  "u_load_queue/_0920_",
  "u_load_queue/_0921_",
  "u_load_queue/_0922_",
  "u_load_queue/_0926_",
  "u_load_queue/_0927_",
  "u_load_queue/_0929_",
  "u_load_queue/_0930_",
  "u_load_queue/_0933_",
  "u_load_queue/_0935_",
  "u_load_queue/_0936_",
  "u_load_queue/_0938_",
  "u_load_queue/_0939_",
  "u_load_queue/_0940_",
  "u_load_queue/_0944_",
  "u_load_queue/_0945_",
  "u_load_queue/_0947_",
  "u_load_queue/_0948_",
  "u_load_queue/_0951_",
  "u_load_queue/_0953_",
  "u_load_queue/_0954_",
  "u_load_queue/_0956_",
  "u_load_queue/_0957_",
  "u_load_queue/_0999_",
  "u_load_queue/_1000_",
  "u_load_queue/_1001_",
  "u_load_queue/_1002_",
  "u_load_queue/_1003_",
  "u_load_queue/_1004_",
  "u_load_queue/_1005_",
  "u_load_queue/_1006_",
  "u_load_queue/_1007_",
  "u_load_queue/_1008_",
  "u_load_queue/_1009_",
  "u_load_queue/_1010_",
  "u_load_queue/_1011_",
  "u_load_queue/_1012_",
  "u_load_queue/_1013_",
  "u_load_queue/_1014_",
  "u_load_queue/_1015_",
  "u_load_queue/_1016_",
  "u_load_queue/_1017_",
  "u_load_queue/_1018_",
  "u_load_queue/_1019_",
  "u_load_queue/_1020_",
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
  "u_load_queue/_1233_",
  "u_load_queue/_1234_",
  "u_load_queue/_1235_",
  "u_load_queue/_1236_",
  "u_load_queue/_1237_",
  "u_load_queue/_1238_",
  "u_load_queue/_1239_",
  "u_load_queue/_1252_",
  "u_load_queue/_1256_",
  "u_load_queue/_1257_",
  "u_load_queue/_1259_",
  "u_load_queue/_1260_",
  "u_load_queue/_1288_",
  "u_load_queue/_1289_",
  "u_load_queue/_1290_",
  "u_load_queue/_1291_",
  "u_load_queue/_1292_",
  "u_load_queue/_1293_",
  "u_load_queue/_1294_",
  "u_load_queue/_1295_",
  "u_load_queue/_1296_",
  "u_load_queue/_1297_",
  "u_load_queue/_1298_",
  "u_load_queue/_1299_",
  "u_load_queue/_1300_",
  "u_load_queue/_1301_",
  "u_load_queue/_1302_",
  "u_load_queue/place3673",
  "u_load_queue/place4179",
  "u_load_queue/place4214",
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
  "u_pending/_5637_",
  "u_pending/_5639_",
  "u_pending/_5642_",
  "u_pending/_5643_",
  "u_pending/_5644_",
  "u_pending/_5648_",
  "u_pending/_5651_",
  "u_pending/_5652_",
  "u_pending/_5653_",
  "u_pending/_5654_",
  "u_pending/_5655_",
  "u_pending/_5656_",
  "u_pending/_5657_",
  "u_pending/_5659_",
  "u_pending/_5660_",
  "u_pending/_5661_",
  "u_pending/_5663_",
  "u_pending/_5665_",
  "u_pending/_5666_",
  "u_pending/_5667_",
  "u_pending/_5669_",
  "u_pending/_5670_",
  "u_pending/_5673_",
  "u_pending/_5676_",
  "u_pending/_5677_",
  "u_pending/_5678_",
  "u_pending/_5680_",
  "u_pending/_5683_",
  "u_pending/_5684_",
  "u_pending/_5685_",
  "u_pending/_5687_",
  "u_pending/_5690_",
  "u_pending/_5691_",
  "u_pending/_5693_",
  "u_pending/_5695_",
  "u_pending/_5696_",
  "u_pending/_5698_",
  "u_pending/_5699_",
  "u_pending/_5701_",
  "u_pending/_5702_",
  "u_pending/_5703_",
  "u_pending/_5704_",
  "u_pending/_5705_",
  "u_pending/_5708_",
  "u_pending/_5709_",
  "u_pending/_5710_",
  "u_pending/_5712_",
  "u_pending/_5713_",
  "u_pending/_5714_",
  "u_pending/_5715_",
  "u_pending/_5716_",
  "u_pending/_5717_",
  "u_pending/_5718_",
  "u_pending/_5719_",
  "u_pending/_5720_",
  "u_pending/_5722_",
  "u_pending/_5723_",
  "u_pending/_5724_",
  "u_pending/_5725_",
  "u_pending/_5726_",
  "u_pending/_5727_",
  "u_pending/_5728_",
  "u_pending/_5729_",
  "u_pending/_5730_",
  "u_pending/_5731_",
  "u_pending/_5732_",
  "u_pending/_5733_",
  "u_pending/_5736_",
  "u_pending/_5738_",
  "u_pending/_5739_",
  "u_pending/_5741_",
  "u_pending/_5742_",
  "u_pending/_5743_",
  "u_pending/_5746_",
  "u_pending/_5747_",
  "u_pending/_5748_",
  "u_pending/_5749_",
  "u_pending/_5750_",
  "u_pending/_5753_",
  "u_pending/_5754_",
  "u_pending/_5755_",
  "u_pending/_5756_",
  "u_pending/_5757_",
  "u_pending/_5758_",
  "u_pending/_5759_",
  "u_pending/_5760_",
  "u_pending/_5761_",
  "u_pending/_5762_",
  "u_pending/_5763_",
  "u_pending/_5764_",
  "u_pending/_5766_",
  "u_pending/_5768_",
  "u_pending/_5770_",
  "u_pending/_5771_",
  "u_pending/_5772_",
  "u_pending/_5773_",
  "u_pending/_5774_",
  "u_pending/_5775_",
  "u_pending/_5776_",
  "u_pending/_5777_",
  "u_pending/_5778_",
  "u_pending/_5779_",
  "u_pending/_5780_",
  "u_pending/_5781_",
  "u_pending/_5782_",
  "u_pending/_5783_",
  "u_pending/_5784_",
  "u_pending/_5786_",
  "u_pending/_5788_",
  "u_pending/_5789_",
  "u_pending/_5792_",
  "u_pending/_5793_",
  "u_pending/_5795_",
  "u_pending/_5797_",
  "u_pending/_5798_",
  "u_pending/_5803_",
  "u_pending/_5804_",
  "u_pending/_5805_",
  "u_pending/_5808_",
  "u_pending/_5813_",
  "u_pending/_5814_",
  "u_pending/_5817_",
  "u_pending/_5820_",
  "u_pending/_5821_",
  "u_pending/_5822_",
  "u_pending/_5823_",
  "u_pending/_5825_",
  "u_pending/_5827_",
  "u_pending/_5828_",
  "u_pending/_5833_",
  "u_pending/_5834_",
  "u_pending/_5836_",
  "u_pending/_5838_",
  "u_pending/_5839_",
  "u_pending/_5844_",
  "u_pending/_5845_",
  "u_pending/_5846_",
  "u_pending/_5849_",
  "u_pending/_5855_",
  "u_pending/_5856_",
  "u_pending/_5858_",
  "u_pending/_5859_",
  "u_pending/_5860_",
  "u_pending/_5862_",
  "u_pending/_5864_",
  "u_pending/_5865_",
  "u_pending/_5866_",
  "u_pending/_5867_",
  "u_pending/_5868_",
  "u_pending/_5869_",
  "u_pending/_5870_",
  "u_pending/_5872_",
  "u_pending/_5873_",
  "u_pending/_5875_",
  "u_pending/_5877_",
  "u_pending/_5879_",
  "u_pending/_5880_",
  "u_pending/_5881_",
  "u_pending/_5882_",
  "u_pending/_5883_",
  "u_pending/_5884_",
  "u_pending/_5885_",
  "u_pending/_5886_",
  "u_pending/_5887_",
  "u_pending/_5888_",
  "u_pending/_5889_",
  "u_pending/_5890_",
  "u_pending/_5891_",
  "u_pending/_5892_",
  "u_pending/_5895_",
  "u_pending/_5896_",
  "u_pending/_5897_",
  "u_pending/_5898_",
  "u_pending/_5899_",
  "u_pending/_5900_",
  "u_pending/_5901_",
  "u_pending/_5902_",
  "u_pending/_5903_",
  "u_pending/_5904_",
  "u_pending/_5905_",
  "u_pending/_5906_",
  "u_pending/_5907_",
  "u_pending/_5908_",
  "u_pending/_5909_",
  "u_pending/_5910_",
  "u_pending/_5911_",
  "u_pending/_5912_",
  "u_pending/_5913_",
  "u_pending/_5914_",
  "u_pending/_5915_",
  "u_pending/_5916_",
  "u_pending/_5917_",
  "u_pending/_5918_",
  "u_pending/_5919_",
  "u_pending/_5920_",
  "u_pending/_5921_",
  "u_pending/_5922_",
  "u_pending/_5923_",
  "u_pending/_5924_",
  "u_pending/_5925_",
  "u_pending/_5926_",
  "u_pending/_5927_",
  "u_pending/_5928_",
  "u_pending/_5929_",
  "u_pending/_5930_",
  "u_pending/_5931_",
  "u_pending/_5932_",
  "u_pending/_5933_",
  "u_pending/_5934_",
  "u_pending/_5935_",
  "u_pending/_5936_",
  "u_pending/_5937_",
  "u_pending/_5938_",
  "u_pending/_5939_",
  "u_pending/_5940_",
  "u_pending/_5941_",
  "u_pending/_5942_",
  "u_pending/_5943_",
  "u_pending/_5946_",
  "u_pending/_5949_",
  "u_pending/_5950_",
  "u_pending/_5953_",
  "u_pending/_5956_",
  "u_pending/_5957_",
  "u_pending/_5958_",
  "u_pending/_5959_",
  "u_pending/_5960_",
  "u_pending/_5961_",
  "u_pending/_5962_",
  "u_pending/_5963_",
  "u_pending/_5964_",
  "u_pending/_5965_",
  "u_pending/_5966_",
  "u_pending/_5967_",
  "u_pending/_5968_",
  "u_pending/_5969_",
  "u_pending/_5970_",
  "u_pending/_5971_",
  "u_pending/_5972_",
  "u_pending/_5973_",
  "u_pending/_5974_",
  "u_pending/_5975_",
  "u_pending/_5976_",
  "u_pending/_5977_",
  "u_pending/_5978_",
  "u_pending/_5979_",
  "u_pending/_5980_",
  "u_pending/_5983_",
  "u_pending/_5986_",
  "u_pending/_5987_",
  "u_pending/_5990_",
  "u_pending/_5993_",
  "u_pending/_5994_",
  "u_pending/_5995_",
  "u_pending/_5997_",
  "u_pending/_5999_",
  "u_pending/_6000_",
  "u_pending/_6003_",
  "u_pending/_6004_",
  "u_pending/_6006_",
  "u_pending/_6008_",
  "u_pending/_6009_",
  "u_pending/_6013_",
  "u_pending/_6014_",
  "u_pending/_6015_",
  "u_pending/_6016_",
  "u_pending/_6019_",
  "u_pending/_6022_",
  "u_pending/_6023_",
  "u_pending/_6026_",
  "u_pending/_6029_",
  "u_pending/_6030_",
  "u_pending/_6031_",
  "u_pending/_6032_",
  "u_pending/_6033_",
  "u_pending/_6034_",
  "u_pending/_6035_",
  "u_pending/_6036_",
  "u_pending/_6038_",
  "u_pending/_6040_",
  "u_pending/_6041_",
  "u_pending/_6042_",
  "u_pending/_6044_",
  "u_pending/_6046_",
  "u_pending/_6047_",
  "u_pending/_6050_",
  "u_pending/_6051_",
  "u_pending/_6052_",
  "u_pending/_6053_",
  "u_pending/_6054_",
  "u_pending/_6055_",
  "u_pending/_6058_",
  "u_pending/_6059_",
  "u_pending/_6061_",
  "u_pending/_6062_",
  "u_pending/_6064_",
  "u_pending/_6065_",
  "u_pending/_6066_",
  "u_pending/_6067_",
  "u_pending/_6068_",
  "u_pending/_6071_",
  "u_pending/_6074_",
  "u_pending/_6075_",
  "u_pending/_6078_",
  "u_pending/_6081_",
  "u_pending/_6082_",
  "u_pending/_6083_",
  "u_pending/_6084_",
  "u_pending/_6085_",
  "u_pending/_6086_",
  "u_pending/_6087_",
  "u_pending/_6088_",
  "u_pending/_6089_",
  "u_pending/_6090_",
  "u_pending/_6091_",
  "u_pending/_6092_",
  "u_pending/_6094_",
  "u_pending/_6095_",
  "u_pending/_6096_",
  "u_pending/_6097_",
  "u_pending/_6098_",
  "u_pending/_6099_",
  "u_pending/_6100_",
  "u_pending/_6101_",
  "u_pending/_6102_",
  "u_pending/_6103_",
  "u_pending/_6104_",
  "u_pending/_6105_",
  "u_pending/_6106_",
  "u_pending/_6107_",
  "u_pending/_6108_",
  "u_pending/_6109_",
  "u_pending/_6110_",
  "u_pending/_6111_",
  "u_pending/_6112_",
  "u_pending/_6113_",
  "u_pending/_6114_",
  "u_pending/_6115_",
  "u_pending/_6116_",
  "u_pending/_6117_",
  "u_pending/_6118_",
  "u_pending/_6119_",
  "u_pending/_6120_",
  "u_pending/_6123_",
  "u_pending/_6126_",
  "u_pending/_6127_",
  "u_pending/_6130_",
  "u_pending/_6135_",
  "u_pending/_6136_",
  "u_pending/_6137_",
  "u_pending/_6138_",
  "u_pending/_6139_",
  "u_pending/_6140_",
  "u_pending/_6141_",
  "u_pending/_6142_",
  "u_pending/_6143_",
  "u_pending/_6144_",
  "u_pending/_6145_",
  "u_pending/_6146_",
  "u_pending/_6147_",
  "u_pending/_6148_",
  "u_pending/_6149_",
  "u_pending/_6150_",
  "u_pending/_6151_",
  "u_pending/_6152_",
  "u_pending/_6153_",
  "u_pending/_6156_",
  "u_pending/_6159_",
  "u_pending/_6160_",
  "u_pending/_6163_",
  "u_pending/_6166_",
  "u_pending/_6167_",
  "u_pending/_6168_",
  "u_pending/_6169_",
  "u_pending/_6170_",
  "u_pending/_6171_",
  "u_pending/_6172_",
  "u_pending/_6173_",
  "u_pending/_6174_",
  "u_pending/_6175_",
  "u_pending/_6176_",
  "u_pending/_6177_",
  "u_pending/_6179_",
  "u_pending/_6180_",
  "u_pending/_6181_",
  "u_pending/_6182_",
  "u_pending/_6183_",
  "u_pending/_6184_",
  "u_pending/_6185_",
  "u_pending/_6186_",
  "u_pending/_6187_",
  "u_pending/_6188_",
  "u_pending/_6189_",
  "u_pending/_6190_",
  "u_pending/_6191_",
  "u_pending/_6192_",
  "u_pending/_6193_",
  "u_pending/_6194_",
  "u_pending/_6195_",
  "u_pending/_6196_",
  "u_pending/_6197_",
  "u_pending/_6198_",
  "u_pending/_6199_",
  "u_pending/_6200_",
  "u_pending/_6201_",
  "u_pending/_6202_",
  "u_pending/_6203_",
  "u_pending/_6204_",
  "u_pending/_6205_",
  "u_pending/_6206_",
  "u_pending/_6209_",
  "u_pending/_6212_",
  "u_pending/_6213_",
  "u_pending/_6215_",
  "u_pending/_6218_",
  "u_pending/_6221_",
  "u_pending/_6222_",
  "u_pending/_6224_",
  "u_pending/_6225_",
  "u_pending/_6226_",
  "u_pending/_6227_",
  "u_pending/_6228_",
  "u_pending/_6229_",
  "u_pending/_6230_",
  "u_pending/_6231_",
  "u_pending/_6233_",
  "u_pending/_6234_",
  "u_pending/_6235_",
  "u_pending/_6236_",
  "u_pending/_6237_",
  "u_pending/_6238_",
  "u_pending/_6239_",
  "u_pending/_6240_",
  "u_pending/_6241_",
  "u_pending/_6242_",
  "u_pending/_6244_",
  "u_pending/_6247_",
  "u_pending/_6250_",
  "u_pending/_6251_",
  "u_pending/_6254_",
  "u_pending/_6257_",
  "u_pending/_6258_",
  "u_pending/_6260_",
  "u_pending/_6261_",
  "u_pending/_6263_",
  "u_pending/_6264_",
  "u_pending/_6265_",
  "u_pending/_6266_",
  "u_pending/_6267_",
  "u_pending/_6268_",
  "u_pending/_6269_",
  "u_pending/_6270_",
  "u_pending/_6271_",
  "u_pending/_6272_",
  "u_pending/_6273_",
  "u_pending/_6274_",
  "u_pending/_6275_",
  "u_pending/_6276_",
  "u_pending/_6277_",
  "u_pending/_6278_",
  "u_pending/_6279_",
  "u_pending/_6280_",
  "u_pending/_6281_",
  "u_pending/_6282_",
  "u_pending/_6283_",
  "u_pending/_6285_",
  "u_pending/_6286_",
  "u_pending/_6287_",
  "u_pending/_6289_",
  "u_pending/_6290_",
  "u_pending/_6291_",
  "u_pending/_6292_",
  "u_pending/_6293_",
  "u_pending/_6295_",
  "u_pending/_6296_",
  "u_pending/_6297_",
  "u_pending/_6298_",
  "u_pending/_6299_",
  "u_pending/_6300_",
  "u_pending/_6301_",
  "u_pending/_6302_",
  "u_pending/_6303_",
  "u_pending/_6304_",
  "u_pending/_6305_",
  "u_pending/_6306_",
  "u_pending/_6307_",
  "u_pending/_6308_",
  "u_pending/_6309_",
  "u_pending/_6310_",
  "u_pending/_6311_",
  "u_pending/_6312_",
  "u_pending/_6313_",
  "u_pending/_6314_",
  "u_pending/_6315_",
  "u_pending/_6316_",
  "u_pending/_6317_",
  "u_pending/_6318_",
  "u_pending/_6319_",
  "u_pending/_6320_",
  "u_pending/_6321_",
  "u_pending/_6322_",
  "u_pending/_6323_",
  "u_pending/_6324_",
  "u_pending/_6325_",
  "u_pending/_6326_",
  "u_pending/_6327_",
  "u_pending/_6328_",
  "u_pending/_6329_",
  "u_pending/_6331_",
  "u_pending/_6332_",
  "u_pending/_6333_",
  "u_pending/_6334_",
  "u_pending/_6335_",
  "u_pending/_6336_",
  "u_pending/_6337_",
  "u_pending/_6338_",
  "u_pending/_6339_",
  "u_pending/_6340_",
  "u_pending/_6341_",
  "u_pending/_6342_",
  "u_pending/_6343_",
  "u_pending/_6344_",
  "u_pending/_6345_",
  "u_pending/_6346_",
  "u_pending/_6347_",
  "u_pending/_6349_",
  "u_pending/_6351_",
  "u_pending/_6352_",
  "u_pending/_6353_",
  "u_pending/_6354_",
  "u_pending/_6355_",
  "u_pending/_6356_",
  "u_pending/_6357_",
  "u_pending/_6358_",
  "u_pending/_6359_",
  "u_pending/_6360_",
  "u_pending/_6361_",
  "u_pending/_6362_",
  "u_pending/_6363_",
  "u_pending/_6364_",
  "u_pending/_6365_",
  "u_pending/_6366_",
  "u_pending/_6367_",
  "u_pending/_6368_",
  "u_pending/_6369_",
  "u_pending/_6370_",
  "u_pending/_6371_",
  "u_pending/_6372_",
  "u_pending/_6373_",
  "u_pending/_6374_",
  "u_pending/_6375_",
  "u_pending/_6376_",
  "u_pending/_6377_",
  "u_pending/_6378_",
  "u_pending/_6379_",
  "u_pending/_6380_",
  "u_pending/_6381_",
  "u_pending/_6382_",
  "u_pending/_6383_",
  "u_pending/_6384_",
  "u_pending/_6385_",
  "u_pending/_6386_",
  "u_pending/_6387_",
  "u_pending/_6388_",
  "u_pending/_6389_",
  "u_pending/_6390_",
  "u_pending/_6391_",
  "u_pending/_6392_",
  "u_pending/_6393_",
  "u_pending/_6394_",
  "u_pending/_6395_",
  "u_pending/_6396_",
  "u_pending/_6397_",
  "u_pending/_6398_",
  "u_pending/_6399_",
  "u_pending/_6400_",
  "u_pending/_6401_",
  "u_pending/_6402_",
  "u_pending/_6403_",
  "u_pending/_6404_",
  "u_pending/_6405_",
  "u_pending/_6406_",
  "u_pending/_6407_",
  "u_pending/_6408_",
  "u_pending/_6409_",
  "u_pending/_6410_",
  "u_pending/_6411_",
  "u_pending/_6412_",
  "u_pending/_6413_",
  "u_pending/_6414_",
  "u_pending/_6415_",
  "u_pending/_6416_",
  "u_pending/_6417_",
  "u_pending/_6418_",
  "u_pending/_6419_",
  "u_pending/_6420_",
  "u_pending/_6421_",
  "u_pending/_6422_",
  "u_pending/_6423_",
  "u_pending/_6424_",
  "u_pending/_6425_",
  "u_pending/_6426_",
  "u_pending/_6427_",
  "u_pending/_6428_",
  "u_pending/_6429_",
  "u_pending/_6430_",
  "u_pending/_6431_",
  "u_pending/_6432_",
  "u_pending/_6433_",
  "u_pending/_6434_",
  "u_pending/_6435_",
  "u_pending/_6436_",
  "u_pending/_6437_",
  "u_pending/_6438_",
  "u_pending/_6439_",
  "u_pending/_6440_",
  "u_pending/_6441_",
  "u_pending/_6442_",
  "u_pending/_6443_",
  "u_pending/_6444_",
  "u_pending/_6445_",
  "u_pending/_6446_",
  "u_pending/_6447_",
  "u_pending/_6448_",
  "u_pending/_6449_",
  "u_pending/_6450_",
  "u_pending/_6451_",
  "u_pending/_6452_",
  "u_pending/_6453_",
  "u_pending/_6454_",
  "u_pending/_6455_",
  "u_pending/_6456_",
  "u_pending/_6457_",
  "u_pending/_6458_",
  "u_pending/_6459_",
  "u_pending/_6460_",
  "u_pending/_6461_",
  "u_pending/_6462_",
  "u_pending/_6463_",
  "u_pending/_6464_",
  "u_pending/_6465_",
  "u_pending/_6466_",
  "u_pending/_6467_",
  "u_pending/_6468_",
  "u_pending/_6469_",
  "u_pending/_6470_",
  "u_pending/_6471_",
  "u_pending/_6472_",
  "u_pending/_6473_",
  "u_pending/_6474_",
  "u_pending/_6475_",
  "u_pending/_6476_",
  "u_pending/_6477_",
  "u_pending/_6478_",
  "u_pending/_6479_",
  "u_pending/_6480_",
  "u_pending/_6481_",
  "u_pending/_6483_",
  "u_pending/_6485_",
  "u_pending/_6486_",
  "u_pending/_6487_",
  "u_pending/_6488_",
  "u_pending/_6489_",
  "u_pending/_6490_",
  "u_pending/_6491_",
  "u_pending/_6492_",
  "u_pending/_6493_",
  "u_pending/_6494_",
  "u_pending/_6495_",
  "u_pending/_6496_",
  "u_pending/_6497_",
  "u_pending/_6498_",
  "u_pending/_6499_",
  "u_pending/_6500_",
  "u_pending/_6501_",
  "u_pending/_6502_",
  "u_pending/_6503_",
  "u_pending/_6504_",
  "u_pending/_6505_",
  "u_pending/_6506_",
  "u_pending/_6507_",
  "u_pending/_6508_",
  "u_pending/_6509_",
  "u_pending/_6510_",
  "u_pending/_6511_",
  "u_pending/_6512_",
  "u_pending/_6513_",
  "u_pending/_6514_",
  "u_pending/_6515_",
  "u_pending/_6516_",
  "u_pending/_6517_",
  "u_pending/_6518_",
  "u_pending/_6519_",
  "u_pending/_6520_",
  "u_pending/_6521_",
  "u_pending/_6522_",
  "u_pending/_6523_",
  "u_pending/_6524_",
  "u_pending/_6525_",
  "u_pending/_6526_",
  "u_pending/_6527_",
  "u_pending/_6528_",
  "u_pending/_6529_",
  "u_pending/_6530_",
  "u_pending/_6531_",
  "u_pending/_6532_",
  "u_pending/_6533_",
  "u_pending/_6534_",
  "u_pending/_6535_",
  "u_pending/_6536_",
  "u_pending/_6537_",
  "u_pending/_6538_",
  "u_pending/_6539_",
  "u_pending/_6540_",
  "u_pending/_6543_",
  "u_pending/_6546_",
  "u_pending/_6548_",
  "u_pending/_6552_",
  "u_pending/_6555_",
  "u_pending/_6557_",
  "u_pending/_6558_",
  "u_pending/_6559_",
  "u_pending/_6561_",
  "u_pending/_6562_",
  "u_pending/_6563_",
  "u_pending/_6564_",
  "u_pending/_6566_",
  "u_pending/_6567_",
  "u_pending/_6568_",
  "u_pending/_6571_",
  "u_pending/_6573_",
  "u_pending/_6575_",
  "u_pending/_6576_",
  "u_pending/_6578_",
  "u_pending/_6580_",
  "u_pending/_6581_",
  "u_pending/_6582_",
  "u_pending/_6584_",
  "u_pending/_6585_",
  "u_pending/_6587_",
  "u_pending/_6591_",
  "u_pending/_6592_",
  "u_pending/_6593_",
  "u_pending/_6594_",
  "u_pending/_6596_",
  "u_pending/_6597_",
  "u_pending/_6599_",
  "u_pending/_6601_",
  "u_pending/_6602_",
  "u_pending/_6603_",
  "u_pending/_6605_",
  "u_pending/_6607_",
  "u_pending/_6608_",
  "u_pending/_6609_",
  "u_pending/_6610_",
  "u_pending/_6613_",
  "u_pending/_6614_",
  "u_pending/_6615_",
  "u_pending/_6617_",
  "u_pending/_6618_",
  "u_pending/_6619_",
  "u_pending/_6620_",
  "u_pending/_6622_",
  "u_pending/_6623_",
  "u_pending/_6624_",
  "u_pending/_6625_",
  "u_pending/_6626_",
  "u_pending/_6627_",
  "u_pending/_6628_",
  "u_pending/_6629_",
  "u_pending/_6631_",
  "u_pending/_6632_",
  "u_pending/_6633_",
  "u_pending/_6634_",
  "u_pending/_6635_",
  "u_pending/_6637_",
  "u_pending/_6638_",
  "u_pending/_6639_",
  "u_pending/_6640_",
  "u_pending/_6641_",
  "u_pending/_6642_",
  "u_pending/_6644_",
  "u_pending/_6645_",
  "u_pending/_6647_",
  "u_pending/_6649_",
  "u_pending/_6650_",
  "u_pending/_6651_",
  "u_pending/_6652_",
  "u_pending/_6653_",
  "u_pending/_6654_",
  "u_pending/_6655_",
  "u_pending/_6656_",
  "u_pending/_6657_",
  "u_pending/_6658_",
  "u_pending/_6659_",
  "u_pending/_6660_",
  "u_pending/_6661_",
  "u_pending/_6662_",
  "u_pending/_6664_",
  "u_pending/_6665_",
  "u_pending/_6666_",
  "u_pending/_6668_",
  "u_pending/_6669_",
  "u_pending/_6670_",
  "u_pending/_6671_",
  "u_pending/_6672_",
  "u_pending/_6674_",
  "u_pending/_6675_",
  "u_pending/_6676_",
  "u_pending/_6677_",
  "u_pending/_6678_",
  "u_pending/_6679_",
  "u_pending/_6681_",
  "u_pending/_6682_",
  "u_pending/_6683_",
  "u_pending/_6684_",
  "u_pending/_6685_",
  "u_pending/_6686_",
  "u_pending/_6687_",
  "u_pending/_6688_",
  "u_pending/_6689_",
  "u_pending/_6691_",
  "u_pending/_6693_",
  "u_pending/_6695_",
  "u_pending/_6696_",
  "u_pending/_6697_",
  "u_pending/_6698_",
  "u_pending/_6701_",
  "u_pending/_6702_",
  "u_pending/_6703_",
  "u_pending/_6704_",
  "u_pending/_6705_",
  "u_pending/_6706_",
  "u_pending/_6707_",
  "u_pending/_6708_",
  "u_pending/_6709_",
  "u_pending/_6710_",
  "u_pending/_6711_",
  "u_pending/_6713_",
  "u_pending/_6715_",
  "u_pending/_6716_",
  "u_pending/_6717_",
  "u_pending/_6718_",
  "u_pending/_6719_",
  "u_pending/_6720_",
  "u_pending/_6721_",
  "u_pending/_6722_",
  "u_pending/_6723_",
  "u_pending/_6724_",
  "u_pending/_6725_",
  "u_pending/_6726_",
  "u_pending/_6727_",
  "u_pending/_6728_",
  "u_pending/_6729_",
  "u_pending/_6730_",
  "u_pending/_6731_",
  "u_pending/_6732_",
  "u_pending/_6735_",
  "u_pending/_6737_",
  "u_pending/_6738_",
  "u_pending/_6739_",
  "u_pending/_6740_",
  "u_pending/_6741_",
  "u_pending/_6742_",
  "u_pending/_6743_",
  "u_pending/_6744_",
  "u_pending/_6745_",
  "u_pending/_6746_",
  "u_pending/_6748_",
  "u_pending/_6749_",
  "u_pending/_6751_",
  "u_pending/_6752_",
  "u_pending/_6753_",
  "u_pending/_6754_",
  "u_pending/_6755_",
  "u_pending/_6756_",
  "u_pending/_6757_",
  "u_pending/_6758_",
  "u_pending/_6759_",
  "u_pending/_6760_",
  "u_pending/_6761_",
  "u_pending/_6762_",
  "u_pending/_6763_",
  "u_pending/_6764_",
  "u_pending/_6765_",
  "u_pending/_6766_",
  "u_pending/_6767_",
  "u_pending/_6768_",
  "u_pending/_6769_",
  "u_pending/_6770_",
  "u_pending/_6771_",
  "u_pending/_6772_",
  "u_pending/_6773_",
  "u_pending/_6774_",
  "u_pending/_6775_",
  "u_pending/_6776_",
  "u_pending/_6777_",
  "u_pending/_6778_",
  "u_pending/_6779_",
  "u_pending/_6780_",
  "u_pending/_6781_",
  "u_pending/_6782_",
  "u_pending/_6783_",
  "u_pending/_6784_",
  "u_pending/_6785_",
  "u_pending/_6786_",
  "u_pending/_6787_",
  "u_pending/_6788_",
  "u_pending/_6789_",
  "u_pending/_6790_",
  "u_pending/_6791_",
  "u_pending/_6792_",
  "u_pending/_6793_",
  "u_pending/_6794_",
  "u_pending/_6795_",
  "u_pending/_6796_",
  "u_pending/_6797_",
  "u_pending/_6798_",
  "u_pending/_6799_",
  "u_pending/_6800_",
  "u_pending/_6801_",
  "u_pending/_6802_",
  "u_pending/_6803_",
  "u_pending/_6804_",
  "u_pending/_6805_",
  "u_pending/_6806_",
  "u_pending/_6807_",
  "u_pending/_6808_",
  "u_pending/_6809_",
  "u_pending/_6810_",
  "u_pending/_6811_",
  "u_pending/_6812_",
  "u_pending/_6813_",
  "u_pending/_6814_",
  "u_pending/_6815_",
  "u_pending/_6816_",
  "u_pending/_6817_",
  "u_pending/_6818_",
  "u_pending/_6819_",
  "u_pending/_6820_",
  "u_pending/_6821_",
  "u_pending/_6822_",
  "u_pending/_6823_",
  "u_pending/_6824_",
  "u_pending/_6825_",
  "u_pending/_6826_",
  "u_pending/_6827_",
  "u_pending/_6828_",
  "u_pending/_6829_",
  "u_pending/_6830_",
  "u_pending/_6831_",
  "u_pending/_6832_",
  "u_pending/_6833_",
  "u_pending/_6834_",
  "u_pending/_6835_",
  "u_pending/_6836_",
  "u_pending/_6837_",
  "u_pending/_6838_",
  "u_pending/_6839_",
  "u_pending/_6840_",
  "u_pending/_6841_",
  "u_pending/_6842_",
  "u_pending/_6843_",
  "u_pending/_6844_",
  "u_pending/_6845_",
  "u_pending/_6846_",
  "u_pending/_6847_",
  "u_pending/_6848_",
  "u_pending/_6849_",
  "u_pending/_6850_",
  "u_pending/_6851_",
  "u_pending/_6852_",
  "u_pending/_6853_",
  "u_pending/_6854_",
  "u_pending/_6855_",
  "u_pending/_6856_",
  "u_pending/_6857_",
  "u_pending/_6858_",
  "u_pending/_6859_",
  "u_pending/_6860_",
  "u_pending/_6861_",
  "u_pending/_6862_",
  "u_pending/_6863_",
  "u_pending/_6864_",
  "u_pending/_6865_",
  "u_pending/_6866_",
  "u_pending/_6867_",
  "u_pending/_6868_",
  "u_pending/_6869_",
  "u_pending/_6870_",
  "u_pending/_6871_",
  "u_pending/_6872_",
  "u_pending/_6873_",
  "u_pending/_6874_",
  "u_pending/_6875_",
  "u_pending/_6876_",
  "u_pending/_6877_",
  "u_pending/_6878_",
  "u_pending/_6879_",
  "u_pending/_6880_",
  "u_pending/_6881_",
  "u_pending/_6882_",
  "u_pending/_6883_",
  "u_pending/_6884_",
  "u_pending/_6885_",
  "u_pending/_6886_",
  "u_pending/_6887_",
  "u_pending/_6888_",
  "u_pending/_6889_",
  "u_pending/_6890_",
  "u_pending/_6891_",
  "u_pending/_6892_",
  "u_pending/_6893_",
  "u_pending/_6894_",
  "u_pending/_6895_",
  "u_pending/_6896_",
  "u_pending/_6897_",
  "u_pending/_6898_",
  "u_pending/_6899_",
  "u_pending/_6900_",
  "u_pending/_6901_",
  "u_pending/_6902_",
  "u_pending/_6903_",
  "u_pending/_6904_",
  "u_pending/_6905_",
  "u_pending/_6906_",
  "u_pending/_6907_",
  "u_pending/_6908_",
  "u_pending/_6909_",
  "u_pending/_6910_",
  "u_pending/_6911_",
  "u_pending/_6912_",
  "u_pending/_6913_",
  "u_pending/_6914_",
  "u_pending/_6915_",
  "u_pending/_6916_",
  "u_pending/_6917_",
  "u_pending/_6918_",
  "u_pending/_6919_",
  "u_pending/_6920_",
  "u_pending/_6921_",
  "u_pending/_6922_",
  "u_pending/_6923_",
  "u_pending/_6924_",
  "u_pending/_6925_",
  "u_pending/_6926_",
  "u_pending/_6927_",
  "u_pending/_6928_",
  "u_pending/_6929_",
  "u_pending/_6930_",
  "u_pending/_6931_",
  "u_pending/_6932_",
  "u_pending/_6933_",
  "u_pending/_6934_",
  "u_pending/_6935_",
  "u_pending/_6936_",
  "u_pending/_6937_",
  "u_pending/_6938_",
  "u_pending/_6939_",
  "u_pending/_6940_",
  "u_pending/_6941_",
  "u_pending/_6942_",
  "u_pending/_6943_",
  "u_pending/_6944_",
  "u_pending/_6945_",
  "u_pending/_6946_",
  "u_pending/_6947_",
  "u_pending/_6948_",
  "u_pending/_6949_",
  "u_pending/_6950_",
  "u_pending/_6951_",
  "u_pending/_6952_",
  "u_pending/_6953_",
  "u_pending/_6954_",
  "u_pending/_6955_",
  "u_pending/_6956_",
  "u_pending/_6957_",
  "u_pending/_6958_",
  "u_pending/_6959_",
  "u_pending/_6960_",
  "u_pending/_6961_",
  "u_pending/_6962_",
  "u_pending/_6963_",
  "u_pending/_6964_",
  "u_pending/_6965_",
  "u_pending/_6966_",
  "u_pending/_6967_",
  "u_pending/_6968_",
  "u_pending/_6969_",
  "u_pending/_6970_",
  "u_pending/_6971_",
  "u_pending/_6972_",
  "u_pending/_6973_",
  "u_pending/_6974_",
  "u_pending/_6975_",
  "u_pending/_6976_",
  "u_pending/_6977_",
  "u_pending/_6978_",
  "u_pending/_6979_",
  "u_pending/_6980_",
  "u_pending/_6981_",
  "u_pending/_6982_",
  "u_pending/_6983_",
  "u_pending/_6984_",
  "u_pending/_6985_",
  "u_pending/_6986_",
  "u_pending/_6987_",
  "u_pending/_6988_",
  "u_pending/_6989_",
  "u_pending/_6990_",
  "u_pending/_6991_",
  "u_pending/_6992_",
  "u_pending/_6993_",
  "u_pending/_6994_",
  "u_pending/_6995_",
  "u_pending/_6996_",
  "u_pending/_6997_",
  "u_pending/_6998_",
  "u_pending/_6999_",
  "u_pending/_7000_",
  "u_pending/_7001_",
  "u_pending/_7002_",
  "u_pending/_7003_",
  "u_pending/_7004_",
  "u_pending/_7005_",
  "u_pending/_7006_",
  "u_pending/_7007_",
  "u_pending/_7008_",
  "u_pending/_7009_",
  "u_pending/_7010_",
  "u_pending/_7011_",
  "u_pending/_7012_",
  "u_pending/_7013_",
  "u_pending/_7014_",
  "u_pending/_7015_",
  "u_pending/_7016_",
  "u_pending/_7017_",
  "u_pending/_7018_",
  "u_pending/_7019_",
  "u_pending/_7020_",
  "u_pending/_7021_",
  "u_pending/_7022_",
  "u_pending/_7023_",
  "u_pending/_7024_",
  "u_pending/_7025_",
  "u_pending/_7026_",
  "u_pending/_7027_",
  "u_pending/_7028_",
  "u_pending/_7029_",
  "u_pending/_7030_",
  "u_pending/_7031_",
  "u_pending/_7032_",
  "u_pending/_7033_",
  "u_pending/_7034_",
  "u_pending/_7035_",
  "u_pending/_7036_",
  "u_pending/_7037_",
  "u_pending/_7038_",
  "u_pending/_7039_",
  "u_pending/_7040_",
  "u_pending/_7041_",
  "u_pending/_7042_",
  "u_pending/_7043_",
  "u_pending/_7044_",
  "u_pending/_7045_",
  "u_pending/_7046_",
  "u_pending/_7047_",
  "u_pending/_7048_",
  "u_pending/_7049_",
  "u_pending/_7050_",
  "u_pending/_7051_",
  "u_pending/_7052_",
  "u_pending/_7053_",
  "u_pending/_7054_",
  "u_pending/_7055_",
  "u_pending/_7056_",
  "u_pending/_7057_",
  "u_pending/_7058_",
  "u_pending/_7059_",
  "u_pending/_7060_",
  "u_pending/_7061_",
  "u_pending/_7062_",
  "u_pending/_7063_",
  "u_pending/_7064_",
  "u_pending/_7065_",
  "u_pending/_7066_",
  "u_pending/_7067_",
  "u_pending/_7068_",
  "u_pending/_7069_",
  "u_pending/_7070_",
  "u_pending/_7071_",
  "u_pending/_7072_",
  "u_pending/_7073_",
  "u_pending/_7074_",
  "u_pending/_7075_",
  "u_pending/_7076_",
  "u_pending/_7077_",
  "u_pending/_7078_",
  "u_pending/_7079_",
  "u_pending/_7080_",
  "u_pending/_7081_",
  "u_pending/_7082_",
  "u_pending/_7083_",
  "u_pending/_7084_",
  "u_pending/_7085_",
  "u_pending/place3295",
  "u_pending/place3296",
  "u_pending/place3297",
  "u_pending/place3298",
  "u_pending/place3299",
  "u_pending/place3300",
  "u_pending/place3301",
  "u_pending/place3302",
  "u_pending/place3303",
  "u_pending/place3304",
  "u_pending/place3305",
  "u_pending/place3322",
  "u_pending/place3323",
  "u_pending/place3367",
  "u_pending/place3368",
  "u_pending/place3369",
  "u_pending/place3370",
  "u_pending/place3371",
  "u_pending/place3372",
  "u_pending/place3375",
  "u_pending/place3376",
  "u_pending/place3377",
  "u_pending/place3626",
  "u_pending/place3627",
  "u_pending/place3628",
  "u_pending/place3629",
  "u_pending/place3630",
  "u_pending/place3631",
  "u_pending/place3653",
  "u_pending/place3654",
  "u_pending/place3655",
  "u_pending/place3656",
  "u_pending/place3657",
  "u_pending/place3658",
  "u_pending/place3659",
  "u_pending/place3660",
  "u_pending/place3661",
  "u_pending/place3662",
  "u_pending/place3663",
  "u_pending/place3664",
  "u_pending/place3665",
  "u_pending/place3666",
  "u_pending/place3667",
  "u_pending/place3696",
  "u_pending/place3697",
  "u_pending/place3698",
  "u_pending/place3699",
  "u_pending/place3700",
  "u_pending/place3701",
  "u_pending/place3702",
  "u_pending/place3703",
  "u_pending/place3704",
  "u_pending/place3705",
  "u_pending/place3706",
  "u_pending/place3707",
  "u_pending/place3708",
  "u_pending/place3709",
  "u_pending/place3710",
  "u_pending/place3711",
  "u_pending/place3712",
  "u_pending/place3790",
  "u_pending/place3791",
  "u_pending/place3810",
  "u_pending/place3812",
  "u_pending/place3814",
  "u_pending/place3815",
  "u_pending/place3816",
  "u_pending/place3817",
  "u_pending/place3818",
  "u_pending/place3820",
  "u_pending/place3949",
  "u_pending/place3950",
  "u_writeback/_544_",
  "u_writeback/_545_",
  "u_writeback/_546_",
  "u_writeback/_648_",
  "u_writeback/_649_",
  "u_writeback/_650_",
]
