library (views_case) {
  time_unit : "1ps";
  cell ("views_case") {
  }
}
