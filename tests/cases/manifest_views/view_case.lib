library (view_case) {
  time_unit : "1ns" ;
}
