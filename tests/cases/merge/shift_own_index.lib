/* merge case (written by tests/check_merge_models.py from good_shift.lib): the shift model's setup rise_constraint at d has constrained-pin transitions of its own; refused: "tables have different indices of their own" */
library (case_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80");
    index_2("1,4,16");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,80");
    index_2("0,20,80");
  }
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
 "7,6,6.5");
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
          index_2("0,40,160");
 values("20,21,22",\
 "18,23,20",\
 "16,17,18");
        }
        fall_constraint(template_2) {
 values("24,26,27",\
 "23,24,25",\
 "21,22,23");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-25,-26,-27",\
 "-23,-24,-25",\
 "-21,-22,-23");
        }
        fall_constraint(template_2) {
 values("2,1,0",\
 "4,3,2",\
 "6,5,4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("347,348,349",\
 "345,346,347",\
 "343,344,345");
        }
        fall_constraint(template_2) {
 values("340,341,342",\
 "338,339,340",\
 "336,337,338");
        }
      }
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
