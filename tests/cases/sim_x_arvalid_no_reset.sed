/^ *if (rst) begin$/,/^ *end else begin$/{
  /^ *m_axi_arvalid <= 1'b0;$/d
}
