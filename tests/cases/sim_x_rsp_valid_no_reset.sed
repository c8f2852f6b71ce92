/^ *if (rst) begin$/,/^ *end else/{
  /^ *cfg_rsp_valid <= 1'b0;$/d
}
