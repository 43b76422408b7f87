# Zealandia-DVU slice, scan capture mode
set dvu_mode capture
source [file join [file dirname [info script]] dvu_slice_common.tcl]
