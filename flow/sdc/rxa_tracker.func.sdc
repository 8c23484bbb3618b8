set sdc_mode func
source [file join [file dirname [info script]] rxa_tracker.sdc]
