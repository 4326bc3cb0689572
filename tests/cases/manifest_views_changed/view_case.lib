library (view_case) {
  time_unit : "2ns" ;
}
