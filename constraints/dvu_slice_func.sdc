# Zealandia-DVU slice, functional mode
set dvu_mode func
source [file join [file dirname [info script]] dvu_slice_common.tcl]
