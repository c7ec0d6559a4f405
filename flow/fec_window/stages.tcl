# Stage settings of the window partition

# Capacity kept back on each layer in global routing
set layer_adjustments {M2 0.15 M3 0.1 M4 0.1 M5 0.1 M6 0.1}

# Hold margin of the repairs, in ps. The banks ask 50 ps of hold at every
# corner, and flat timing reads hold inside a block a few ps worse than the
# block alone.
set hold_margin 10

# Setup margin of the repairs, in ps. Sign-off read an input from the decoders
# into a write buffer entry 10 ps worse than the flow did (setup -2.1 ps where
# the flow read +8 ps), with the window at +2.6 ps after routing, so the
# repairs keep 10 ps in hand.
set setup_margin 10
