# Top level, func mode
set mode func
source [file join [file dirname [info script]] narita_psw.sdc]
