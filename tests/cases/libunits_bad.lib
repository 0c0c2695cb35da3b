/* Test input of scripts/liberty_units.py: a quoted limit in not a number */
library (libunits_bad) {
  capacitive_load_unit (1,pf) ;
  cell (CELL) {
    pin (Q) {
      direction : output ;
      max_capacitance : "0.064pf" ;
    }
    pin (D) {
      direction : input ;
      max_capacitance : 0.064 ;
    }
  }
}
