# Slice, shift mode
set mode shift
source [file join [file dirname [info script]] psw_slice.sdc]
