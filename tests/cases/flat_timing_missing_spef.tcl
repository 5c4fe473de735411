# the partition's parasitics are missing, so flat timing must fail before it times anything
set ::env(BLOCK_SPEF) [file join [file dirname $::env(BLOCK_SPEF)] missing.spef]
source signoff/flat_timing.tcl
