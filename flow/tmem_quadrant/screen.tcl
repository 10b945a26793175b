source flow/lib/floorplan.tcl

# The density screen keeps a fifth of each slice channel free for the write-back bypass that lands there after
# closure. It is added after the macro placer, which counts a partial blockage as a full one, and it binds global
# placement only. After that it is marked soft, because the detailed placer takes a partial blockage as a full one.
foreach bank [macros_of fakeram_256x128] {
  create_blockage -region [slice_channel $bank] -max_density 80
}
