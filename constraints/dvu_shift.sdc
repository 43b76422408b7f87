# Zealandia-DVU top, scan shift mode
set dvu_mode shift
source [file join [file dirname [info script]] dvu_common.tcl]
