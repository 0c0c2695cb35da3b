/* Test input of scripts/liberty_units.py: a quoted limit in farads */
library (libunits_good) {
  capacitive_load_unit (1,pf) ;
  cell (CELL) {
    pin (Q) {
      direction : output ;
      max_capacitance : "6.4e-14" ;
    }
    pin (D) {
      direction : input ;
      max_capacitance : 0.064 ;
    }
  }
}
