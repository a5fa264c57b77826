# Top level, shift mode
set mode shift
source [file join [file dirname [info script]] narita_psw.sdc]
