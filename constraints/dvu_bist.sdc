# Zealandia-DVU top, memory BIST mode, timed as functional with the controllers running
set dvu_mode bist
source [file join [file dirname [info script]] dvu_common.tcl]
