# ----------------------------------------------------------------------------
# pre_final.tcl : notch obstructions and strap resistance for the final report
# ----------------------------------------------------------------------------

# The notch is blocked on every layer by obstructions that the database
# reserves for itself, and the flow deletes every obstruction before it
# writes the DEF, which stops on those (ODB-1111). They are released here.
# The final database, written ahead of the deletion, keeps them.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
utl::info FLW 751 "pre_final.tcl: $released notch obstructions released for the DEF"

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
