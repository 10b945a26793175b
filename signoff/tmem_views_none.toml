# The partitions before they are hardened: their RTL's ports and no arcs, as an early check allows.
[[macro]]
name = "tmem_quadrant"

[[macro]]
name = "tmem_issue"
