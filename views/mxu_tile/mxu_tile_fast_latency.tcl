# Generated file: mean clock arrival at the registers of mxu_tile at fast, written by flow/views.tcl (make views); the copy in views/ is refreshed by make views-commit. Do not edit.
set tile_latency(fast) 159.4
