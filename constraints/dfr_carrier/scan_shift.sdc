# Carrier partition, scan shift
set dfr_mode scan_shift
set dfr_dir [file dirname [info script]]
source [file join $dfr_dir clock.sdc]
source [file join $dfr_dir test.sdc]
source [file join $dfr_dir ports.sdc]
