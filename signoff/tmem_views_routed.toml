# The routed partitions' views as the top's flow reads them.
[[macro]]
name = "tmem_quadrant"
lef = "build/flow/tmem_quadrant/results/asap7/tmem_quadrant/base/tmem_quadrant.lef"
gds = "build/tmem_quadrant/final.gds"
lib = { SS = "build/flow/tmem_quadrant/results/asap7/tmem_quadrant/base/tmem_quadrant_slow.lib", TT = "build/flow/tmem_quadrant/results/asap7/tmem_quadrant/base/tmem_quadrant_typical.lib", FF = "build/flow/tmem_quadrant/results/asap7/tmem_quadrant/base/tmem_quadrant_fast.lib" }

[[macro]]
name = "tmem_issue"
lef = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue.lef"
gds = "build/tmem_issue/final.gds"
lib = { SS = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue_slow.lib", TT = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue_typical.lib", FF = "build/flow/tmem_issue/results/asap7/tmem_issue/base/tmem_issue_fast.lib" }

