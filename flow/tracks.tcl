# Routing tracks of the kit, but M5 starts at 0.015 um. With that offset a
# partition's M3 and M5 pins land on the top's tracks in mirrored copies too,
# when the copy's far edge lies at 0.126 um modulo 0.144 um.
source $platform/openRoad/make_tracks.tcl

set m5 [[ord::get_db_tech] findLayer M5]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m5]
make_tracks M5 -x_offset 0.015 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
