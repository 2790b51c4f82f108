# RVT logic Liberty of each loaded corner, for the cells that the ECO stage's hold swaps bring in
foreach corner $corners {
  set tag [dict get {ss SS ff FF tt TT} $corner]
  foreach group {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_RVT_${tag}_nldm_*.lib]
    if {[llength $files] != 1} {
      error "no single RVT $group Liberty for corner $corner in $::env(LIB_DIR)"
    }
    read_liberty -corner $corner [lindex $files 0]
  }
}
