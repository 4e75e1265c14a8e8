# =============================================================================
# link_partition_eco.targets.toml
# Targets of the partition's metal-only ECO (release 1.2)
# =============================================================================

# The ECO wires spare cells only: no cell is added, removed, resized or
# moved, and the rerouted nets are those of the ECO's own list, the nets
# whose pins it moved and those it released from spare pins
# (flow/partition/eco_nets.txt).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 102
