# =============================================================================
# panel_tx_eco.targets.toml
# Targets of the top in release 1.2
# =============================================================================

# The top's own layout stays as release 1.1 left it: no cell added, removed,
# resized or moved, and no net routed again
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
max    = 0
