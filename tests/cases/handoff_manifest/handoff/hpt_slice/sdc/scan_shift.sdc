set mode scan_shift
source [file join [file dirname [info script]] slice.sdc]
