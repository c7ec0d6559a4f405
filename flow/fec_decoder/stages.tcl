# Stage settings of the decoder partition

# Capacity kept back on each layer in global routing. The first route (0.25
# on every layer) used 30 to 49% of each layer and overflowed only in a
# horizontal band just west of the pin field, where the stream nets leave it
# along the south edge, so the horizontal layers keep back less there.
set layer_adjustments {M2 0.25 M3 0.2 M4 0.1 M5 0.2 M6 0.1}

# Hold margin of the repairs, in ps. The banks ask 50 ps of hold at every
# corner, and flat timing reads hold inside a block a few ps worse than the
# block alone.
set hold_margin 10

# Setup margin of the repairs, in ps
set setup_margin 0
