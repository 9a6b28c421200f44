# TRACKS AND PINS
# The platform's configuration fixes the track script, so the M6 reservation is made here,
# after the platform's tracks and before the pins.
source $::env(ULSC_SCRIPTS)/tile_tracks.tcl
source $::env(ULSC_SCRIPTS)/tile_pins.tcl
