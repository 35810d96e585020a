# Deframer top, functional mode
set dfr_mode func
set dfr_dir [file dirname [info script]]
source [file join $dfr_dir clocks.sdc]
source [file join $dfr_dir test.sdc]
source [file join $dfr_dir core_ports.sdc]
source [file join $dfr_dir ahb.sdc]
source [file join $dfr_dir tap.sdc]
source [file join $dfr_dir scan.sdc]
source [file join $dfr_dir crossings.sdc]
