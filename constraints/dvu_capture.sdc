# Zealandia-DVU top, scan capture mode
set dvu_mode capture
source [file join [file dirname [info script]] dvu_common.tcl]
