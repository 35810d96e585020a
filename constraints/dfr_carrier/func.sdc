# Carrier partition, functional mode
set dfr_mode func
set dfr_dir [file dirname [info script]]
source [file join $dfr_dir clock.sdc]
source [file join $dfr_dir test.sdc]
source [file join $dfr_dir ports.sdc]
