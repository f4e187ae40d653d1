set mode func
source [file join [file dirname [info script]] slice.sdc]
