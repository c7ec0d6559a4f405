# Columns and rows of the top's outline, shared by the partitions' pin plans.
# Partition origins sit on the 0.144 um grid that the M3 and M5 tracks of both
# levels share. A mirrored copy needs its far edge at 0.126 um modulo 0.144 um
# instead (see flow/tracks.tcl), so the east column ends there.

set edge_margin 5.04
set decoder_width 247.104
set decoder_pin_end [expr {$decoder_width - 2.16}]
set west_column_x $edge_margin
set east_column_far_edge 511.182
set east_column_x [expr {$east_column_far_edge - $decoder_width}]
set center_x [expr {($west_column_x + $decoder_width + $east_column_x) / 2}]
set pool_width 516.24
set channel_width 12.0

# The window is one row high. Its crossbar nets cross the bank columns
# between the hub and the bank groups, where the banks leave only the rows
# between them to M2 and M4: at 77.76 um about 2,000 nets met 1,540 tracks
# there, so the row is 95.04 um high, and the decoder columns are wider and
# lower to keep the outline near 1.6:1. The band between the window and the
# north decoders holds the sensor and top logic, and the north decoders'
# buses cross it.
set window_height 95.04
set top_band 41.0

# Decoder partition k: column and orientation
set decoder_place {
  0 {west R0}
  1 {east MY}
  2 {west MX}
  3 {east R180}
}

# The window is centered on the center channel, so that its hub lies under
# the four pin fields
proc window_origin_x {window_width} {
  expr {0.144 * round(($::center_x - $window_width / 2) / 0.144)}
}
