# Slice, func mode
set mode func
source [file join [file dirname [info script]] psw_slice.sdc]
