/* merge case (written by tests/check_merge_models.py from good_func.lib): the func model has no table templates; refused: "no table templates" */
library (case_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("5,4,3",\
 "6,5,4",\
 "7,6,5");
        }
        fall_constraint(template_2) {
 values("8,7,6",\
 "9,8,7",\
 "10,9,8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("20,21,22",\
 "18,19,20",\
 "16,17,18");
        }
        fall_constraint(template_2) {
 values("25,26,27",\
 "23,24,25",\
 "21,22,23");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("-150,-148,-146",\
 "-152,-150,-148",\
 "-154,-152,-150");
        }
        fall_constraint(template_2) {
 values("-150,-148,-146",\
 "-152,-150,-148",\
 "-154,-152,-150");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("30,31,32",\
 "33,34,35",\
 "36,37,38");
        }
        cell_fall(template_1) {
 values("30,31,32",\
 "33,34,35",\
 "36,37,38");
        }
      }
    }
  }
}
