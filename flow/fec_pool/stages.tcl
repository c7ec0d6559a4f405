# Stage settings of the top

# Capacity kept back on each layer in global routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Hold margin of the repairs, in ps. The partitions are timed by their views
# here, and flat timing reads a few ps worse.
set hold_margin 10
