# Routing tracks

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Move the M5 tracks to an offset of 15 nm, an odd multiple of 3 nm like the M3 tracks'
# 9 nm. A lane placed both in R0 and in R180 can then have its M3 and M5 pins on the
# top's tracks in both orientations, which no offset allows with the platform's 12 nm.
set layer [[[ord::get_db] getTech] findLayer M5]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
make_tracks M5 -x_offset 0.015 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
