/^    pin("core_rst_n") {$/,/^    }$/{
  /^      max_transition : /a\
      timing() {\
        related_pin : "core_clk";\
        timing_type : setup_rising;\
        rise_constraint(scalar) {\
          values("50");\
        }\
        fall_constraint(scalar) {\
          values("50");\
        }\
      }
}
