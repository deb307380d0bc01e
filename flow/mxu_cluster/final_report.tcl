# the platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the tree hook names the staging SRAMs' clock nets and buffers after the
# escaped macro names, and the SPEF reader refuses the escaped underscores
# that this leaves (clk_u_staging_g_bank\_0\__u_bank_u_macro)
set renamed 0
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {\\ {}} $name]
    incr renamed
  }
}
puts "final_report: $renamed names without escaped underscores"
