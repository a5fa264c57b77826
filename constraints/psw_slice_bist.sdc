# Slice, bist mode
set mode bist
source [file join [file dirname [info script]] psw_slice.sdc]
