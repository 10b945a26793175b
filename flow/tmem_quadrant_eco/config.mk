# SYNTHESIS
# The frozen quadrant's settings, with VERILOG_FILES given on make's command line (the patched copy).
include flow/tmem_quadrant/config.mk

# ECO SOURCES
export ECO_FROZEN_RESULTS = build/flow/tmem_quadrant/results/asap7/tmem_quadrant/base
export ECO_FROZEN_ODB = $(ECO_FROZEN_RESULTS)/6_final.odb
export ECO_FROZEN_SYNTH = $(ECO_FROZEN_RESULTS)/1_synth.odb

