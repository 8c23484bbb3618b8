set sdc_mode shift
source [file join [file dirname [info script]] rxa_tracker.sdc]
