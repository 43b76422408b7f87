# Zealandia-DVU top, functional mode
set dvu_mode func
source [file join [file dirname [info script]] dvu_common.tcl]
