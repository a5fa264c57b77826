# Top level, bist mode
set mode bist
source [file join [file dirname [info script]] narita_psw.sdc]
