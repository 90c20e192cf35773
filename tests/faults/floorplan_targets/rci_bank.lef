# deliberate bad input for scripts/floorplan_targets.tcl: a stand-in for the
# bank's abstract, 1,000 um square and without pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rci_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000 BY 1000 ;
END rci_bank

END LIBRARY
