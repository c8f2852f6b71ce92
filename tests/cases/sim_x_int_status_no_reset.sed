/^ *if (rst) begin$/,/^ *end else begin$/{
  /^ *int_status <= '0;$/d
}
