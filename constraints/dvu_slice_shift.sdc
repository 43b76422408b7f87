# Zealandia-DVU slice, scan shift mode
set dvu_mode shift
source [file join [file dirname [info script]] dvu_slice_common.tcl]
