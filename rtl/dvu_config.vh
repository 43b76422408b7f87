// Scan engines per slice, set from the trial synthesis
`define DVU_ENGINES 4
