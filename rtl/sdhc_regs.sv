// Configuration packet decoder, register file and interrupts of both slots.
module sdhc_regs #(
  parameter int LANE_FIFO_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst,

  // configuration request and response channels
  input  logic              cfg_req_valid,
  output logic              cfg_req_ready,
  input  logic [31:0]       cfg_req_data,
  input  logic              cfg_req_last,
  output logic              cfg_rsp_valid,
  input  logic              cfg_rsp_ready,
  output logic [31:0]       cfg_rsp_data,
  output logic              cfg_rsp_last,
  output logic [1:0]        cfg_irq,

  // slot status, already in the core domain
  input  logic [1:0]        link_ready,
  input  logic [1:0]        rate_is_full,
  input  logic [1:0]        host_owns,
  input  logic [1:0][3:0]   tx_window_gray,

  // ADMA status and events
  input  logic [1:0]        busy,
  input  logic [1:0]        aborting,
  input  logic [1:0]        cmd_open,
  input  logic [1:0]        evt_xfer_done,
  input  logic [1:0]        evt_cmd_done,
  input  logic [1:0]        evt_error,
  input  logic [1:0]        evt_aborted,
  input  logic [1:0][7:0]   err_set,       // ERR_STATUS bit order
  input  logic [1:0][5:0]   resp_index,    // valid with evt_cmd_done
  input  logic [1:0][31:0]  resp_status,
  input  logic [1:0][15:0]  blocks_done,

  // controls to the slots and ADMA engines
  output logic [1:0]        ctrl_enable,
  output logic [1:0]        ctrl_rate_full,
  output logic [1:0]        ctrl_full_duplex,
  output logic [1:0]        start,
  output logic [1:0][63:0]  desc_addr,
  output logic [1:0]        dcmd_valid,
  output logic [1:0][5:0]   dcmd_index,
  output logic [1:0][31:0]  dcmd_arg,
  output logic [1:0]        dcmd_resp,
  output logic [1:0]        abort_req
);

  localparam logic [31:0] ID_VALUE = 32'h5D4C_0001;
  localparam logic [31:0] CAPS_VALUE = {20'd0, 4'd2, 8'(LANE_FIFO_DEPTH)};

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // slot register offsets, in 32-bit words
  localparam int R_CTRL = 0;
  localparam int R_STATUS = 1;
  localparam int R_INT_STATUS = 2;
  localparam int R_INT_ENABLE = 3;
  localparam int R_ERR_STATUS = 4;
  localparam int R_DESC_LO = 5;
  localparam int R_DESC_HI = 6;
  localparam int R_START = 7;
  localparam int R_CMD_ARG = 8;
  localparam int R_CMD = 9;
  localparam int R_RESP_STATUS = 10;
  localparam int R_RESP_INDEX = 11;
  localparam int R_XFER_BLOCKS = 12;
  localparam int SLOT_REGS = 13;

  typedef enum logic [2:0] {
    S_HEAD,
    S_DATA,
    S_DECODE,
    S_ACCESS,
    S_RESPOND
  } state_t;

  state_t state;

  // REQUEST CAPTURE
  logic        req_ready_q;
  logic [31:2] header;
  logic [31:0] wdata;
  logic        data_seen;
  logic        extra_seen;
  logic        req_take;
  logic        req_done;

  assign cfg_req_ready = req_ready_q;
  assign req_take = cfg_req_valid & req_ready_q;
  assign req_done = req_take & cfg_req_last;

  always_ff @(posedge clk) begin
    if (req_take && state == S_HEAD) begin
      header <= cfg_req_data[31:2];
    end
    if (req_take && state == S_DATA && !data_seen) begin
      wdata <= cfg_req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_seen <= 1'b0;
      extra_seen <= 1'b0;
    end else if (req_take && state == S_HEAD) begin
      data_seen <= 1'b0;
      extra_seen <= 1'b0;
    end else if (req_take && state == S_DATA) begin
      data_seen <= 1'b1;
      extra_seen <= data_seen;
    end
  end

  // DECODE
  logic [1:0]  opcode;
  logic [9:0]  word_addr;
  logic        is_read;
  logic        is_write;
  logic        format_ok;

  assign opcode = header[31:30];
  assign word_addr = header[11:2];
  assign is_read = opcode == OP_READ;
  assign is_write = opcode == OP_WRITE;
  assign format_ok = (header[23:12] == 12'd0) & ((is_read & !data_seen) | (is_write & data_seen & !extra_seen));

  logic [1:0]                    slot_hit;
  logic [1:0][SLOT_REGS-1:0]     slot_sel_d;
  logic                          id_sel_d;
  logic                          caps_sel_d;
  logic                          irq_sel_d;

  always_comb begin
    id_sel_d = word_addr == 10'h000;
    caps_sel_d = word_addr == 10'h001;
    irq_sel_d = word_addr == 10'h002;
    for (int s = 0; s < 2; s++) begin
      slot_hit[s] = word_addr[9:6] == 4'(s + 1);
      for (int r = 0; r < SLOT_REGS; r++) begin
        slot_sel_d[s][r] = slot_hit[s] & (word_addr[5:0] == 6'(r));
      end
    end
  end

  logic                          read_q;
  logic                          write_q;
  logic                          format_ok_q;
  logic                          mapped_q;
  logic [1:0][SLOT_REGS-1:0]     slot_sel;
  logic                          id_sel;
  logic                          caps_sel;
  logic                          irq_sel;

  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      read_q <= is_read;
      write_q <= is_write & format_ok;
      format_ok_q <= format_ok;
      mapped_q <= id_sel_d | caps_sel_d | irq_sel_d | (|slot_sel_d);
      slot_sel <= slot_sel_d;
      id_sel <= id_sel_d;
      caps_sel <= caps_sel_d;
      irq_sel <= irq_sel_d;
    end
  end

  // SLOT STATUS INPUTS
  logic [1:0]        link_ready_q;
  logic [1:0]        link_ready_d2;
  logic [1:0]        link_seen;
  logic [1:0]        rate_is_full_q;
  logic [1:0]        host_owns_q;
  logic [1:0][3:0]   tx_windows_q;
  logic [1:0][15:0]  xfer_blocks_q;
  logic [1:0]        busy_q;
  logic [1:0]        aborting_q;
  logic [1:0]        cmd_open_q;
  logic [1:0]        xfer_done_q;
  logic [1:0]        cmd_done_q;
  logic [1:0]        error_q;
  logic [1:0]        aborted_q;
  logic [1:0][7:0]   err_bits_q;
  logic [1:0][5:0]   rsp_index_q;
  logic [1:0][31:0]  rsp_status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready_q <= '0;
      link_ready_d2 <= '0;
      busy_q <= '0;
      aborting_q <= '0;
      cmd_open_q <= '0;
      xfer_done_q <= '0;
      cmd_done_q <= '0;
      error_q <= '0;
      aborted_q <= '0;
      err_bits_q <= '0;
    end else begin
      link_ready_q <= link_ready;
      link_ready_d2 <= link_ready_q;
      busy_q <= busy;
      aborting_q <= aborting;
      cmd_open_q <= cmd_open;
      xfer_done_q <= evt_xfer_done;
      cmd_done_q <= evt_cmd_done;
      error_q <= evt_error;
      aborted_q <= evt_aborted;
      err_bits_q <= err_set;
    end
  end

  always_ff @(posedge clk) begin
    rate_is_full_q <= rate_is_full;
    host_owns_q <= host_owns;
    xfer_blocks_q <= blocks_done;
    rsp_index_q <= resp_index;
    rsp_status_q <= resp_status;
    for (int s = 0; s < 2; s++) begin
      tx_windows_q[s][3] <= tx_window_gray[s][3];
      tx_windows_q[s][2] <= ^tx_window_gray[s][3:2];
      tx_windows_q[s][1] <= ^tx_window_gray[s][3:1];
      tx_windows_q[s][0] <= ^tx_window_gray[s][3:0];
    end
  end

  // The engine is held in reset when its link drops, and this unit reports the abort instead.
  logic [1:0] link_drop;
  logic [1:0] link_return;

  assign link_drop = link_ready_d2 & ~link_ready_q;
  assign link_return = ~link_ready_d2 & link_ready_q & link_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_seen <= '0;
    end else begin
      link_seen <= link_seen | link_ready_q;
    end
  end

  // Cover the cycles between a launch and the engine's busy flag reaching this unit.
  logic [1:0][1:0] launch_guard;
  logic [1:0]      engaged;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      engaged[s] = busy_q[s] | (launch_guard[s] != 2'd0);
    end
  end

  // REGISTER FILE
  logic [1:0]        enable_q;
  logic [1:0]        rate_full_q;
  logic [1:0]        full_duplex_q;
  logic [1:0]        abort_pending;
  logic [1:0][4:0]   int_status;
  logic [1:0][4:0]   int_enable;
  logic [1:0][7:0]   err_status;
  logic [1:0][31:4]  desc_lo;
  logic [1:0][31:0]  desc_hi;
  logic [1:0][31:0]  cmd_arg;
  logic [1:0][31:0]  resp_status_reg;
  logic [1:0][5:0]   resp_index_reg;

  logic [1:0]        ctrl_conflict;
  logic [1:0]        launch_blocked;
  logic [1:0]        cmd_accepted;
  logic [1:0]        slot_slverr;
  logic [1:0]        we_ctrl;
  logic [1:0]        we_int_status;
  logic [1:0]        we_int_enable;
  logic [1:0]        we_err_status;
  logic [1:0]        we_desc_lo;
  logic [1:0]        we_desc_hi;
  logic [1:0]        we_start;
  logic [1:0]        we_cmd_arg;
  logic [1:0]        we_cmd;

  // Clearing ENABLE is refused while the engine is active too, because the gated link clock would stop
  // under the abort handshake.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ctrl_conflict[s] = (engaged[s] & ((wdata[1] != rate_full_q[s]) | (wdata[2] != full_duplex_q[s])))
                       | ((engaged[s] | aborting_q[s]) & enable_q[s] & !wdata[0]);
      launch_blocked[s] = !link_ready_q[s] | !enable_q[s] | engaged[s] | aborting_q[s];
      // The launch guard also covers a CMD written in a data phase until cmd_open has dropped here.
      cmd_accepted[s] = !launch_blocked[s]
                      | (link_ready_q[s] & enable_q[s] & !aborting_q[s] & cmd_open_q[s] & (launch_guard[s] == 2'd0));
      slot_slverr[s] = write_q & ((slot_sel[s][R_CTRL] & ctrl_conflict[s])
                                | (slot_sel[s][R_START] & launch_blocked[s])
                                | (slot_sel[s][R_CMD] & !cmd_accepted[s]));
      we_ctrl[s] = state == S_ACCESS && write_q && slot_sel[s][R_CTRL] && !ctrl_conflict[s];
      we_int_status[s] = state == S_ACCESS && write_q && slot_sel[s][R_INT_STATUS];
      we_int_enable[s] = state == S_ACCESS && write_q && slot_sel[s][R_INT_ENABLE];
      we_err_status[s] = state == S_ACCESS && write_q && slot_sel[s][R_ERR_STATUS];
      we_desc_lo[s] = state == S_ACCESS && write_q && slot_sel[s][R_DESC_LO];
      we_desc_hi[s] = state == S_ACCESS && write_q && slot_sel[s][R_DESC_HI];
      we_start[s] = state == S_ACCESS && write_q && slot_sel[s][R_START] && !launch_blocked[s];
      we_cmd_arg[s] = state == S_ACCESS && write_q && slot_sel[s][R_CMD_ARG];
      we_cmd[s] = state == S_ACCESS && write_q && slot_sel[s][R_CMD] && cmd_accepted[s];
    end
  end

  // control and launch
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      rate_full_q <= '1;
      full_duplex_q <= '0;
      abort_pending <= '0;
      start <= '0;
      dcmd_valid <= '0;
      abort_req <= '0;
      launch_guard <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        start[s] <= we_start[s] & wdata[0];
        dcmd_valid[s] <= we_cmd[s];
        abort_req[s] <= we_ctrl[s] & wdata[3] & engaged[s];

        if (we_ctrl[s]) begin
          enable_q[s] <= wdata[0];
          rate_full_q[s] <= wdata[1];
          full_duplex_q[s] <= wdata[2];
        end

        if (we_ctrl[s] && wdata[3] && engaged[s]) begin
          abort_pending[s] <= 1'b1;
        end else if ((!engaged[s] && !aborting_q[s]) || link_drop[s]) begin
          abort_pending[s] <= 1'b0;
        end

        if ((we_start[s] && wdata[0]) || we_cmd[s]) begin
          launch_guard[s] <= 2'd3;
        end else if (launch_guard[s] != 2'd0) begin
          launch_guard[s] <= launch_guard[s] - 2'd1;
        end
      end
    end
  end

  // Hardware sets win over a W1C in the same cycle.
  logic [1:0][4:0] int_set;
  logic [1:0][4:0] int_clear;
  logic [1:0][7:0] err_clear;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      int_set[s][0] = xfer_done_q[s];
      int_set[s][1] = cmd_done_q[s];
      int_set[s][2] = error_q[s];
      int_set[s][3] = aborted_q[s] | (link_drop[s] & busy_q[s]);
      int_set[s][4] = link_return[s];
      int_clear[s] = we_int_status[s] ? wdata[4:0] : 5'd0;
      err_clear[s] = we_err_status[s] ? wdata[7:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      int_status <= '0;
      int_enable <= '0;
      err_status <= '0;
      desc_lo <= '0;
      desc_hi <= '0;
      cmd_arg <= '0;
      resp_status_reg <= '0;
      resp_index_reg <= '0;
      cfg_irq <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        int_status[s] <= (int_status[s] & ~int_clear[s]) | int_set[s];
        err_status[s] <= (err_status[s] & ~err_clear[s]) | err_bits_q[s];
        cfg_irq[s] <= |(int_status[s] & int_enable[s]);

        if (we_int_enable[s]) begin
          int_enable[s] <= wdata[4:0];
        end
        if (we_desc_lo[s]) begin
          desc_lo[s] <= wdata[31:4];
        end
        if (we_desc_hi[s]) begin
          desc_hi[s] <= wdata;
        end
        if (we_cmd_arg[s]) begin
          cmd_arg[s] <= wdata;
        end
        if (cmd_done_q[s]) begin
          resp_status_reg[s] <= rsp_status_q[s];
          resp_index_reg[s] <= rsp_index_q[s];
        end
      end
    end
  end

  // Direct command fields are held from the CMD write until the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      dcmd_index <= '0;
      dcmd_resp <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (we_cmd[s]) begin
          dcmd_index[s] <= wdata[5:0];
          dcmd_resp[s] <= wdata[6];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ctrl_enable[s] = enable_q[s];
      ctrl_rate_full[s] = rate_full_q[s];
      ctrl_full_duplex[s] = full_duplex_q[s];
      desc_addr[s] = {desc_hi[s], desc_lo[s], 4'd0};
      dcmd_arg[s] = cmd_arg[s];
    end
  end

  // READ MUX
  logic [1:0][SLOT_REGS-1:0][31:0] slot_value;
  logic [31:0]                     read_value;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_value[s][R_CTRL] = {28'd0, abort_pending[s], full_duplex_q[s], rate_full_q[s], enable_q[s]};
      slot_value[s][R_STATUS] = {20'd0, tx_windows_q[s], 2'd0, cmd_accepted[s], aborting_q[s], host_owns_q[s], rate_is_full_q[s],
                                 busy_q[s], link_ready_q[s]};
      slot_value[s][R_INT_STATUS] = {27'd0, int_status[s]};
      slot_value[s][R_INT_ENABLE] = {27'd0, int_enable[s]};
      slot_value[s][R_ERR_STATUS] = {24'd0, err_status[s]};
      slot_value[s][R_DESC_LO] = {desc_lo[s], 4'd0};
      slot_value[s][R_DESC_HI] = desc_hi[s];
      slot_value[s][R_START] = 32'd0;
      slot_value[s][R_CMD_ARG] = cmd_arg[s];
      slot_value[s][R_CMD] = 32'd0;
      slot_value[s][R_RESP_STATUS] = resp_status_reg[s];
      slot_value[s][R_RESP_INDEX] = {26'd0, resp_index_reg[s]};
      slot_value[s][R_XFER_BLOCKS] = {16'd0, xfer_blocks_q[s]};
    end

    read_value = ({32{id_sel}} & ID_VALUE) | ({32{caps_sel}} & CAPS_VALUE) | ({32{irq_sel}} & {30'd0, cfg_irq});
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < SLOT_REGS; r++) begin
        read_value = read_value | ({32{slot_sel[s][r]}} & slot_value[s][r]);
      end
    end
  end

  // RESPONSE
  logic [1:0]  status;
  logic [31:0] read_data;

  always_comb begin
    if (!format_ok_q) begin
      status = RESP_SLVERR;
    end else if (!mapped_q) begin
      status = RESP_DECERR;
    end else if (|slot_slverr) begin
      status = RESP_SLVERR;
    end else begin
      status = RESP_OKAY;
    end
  end

  logic rsp_take;

  assign rsp_take = cfg_rsp_valid & cfg_rsp_ready;

  always_ff @(posedge clk) begin
    if (state == S_ACCESS) begin
      read_data <= (format_ok_q & mapped_q & read_q) ? read_value : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_last <= 1'b0;
      cfg_rsp_data <= '0;
    end else if (state == S_ACCESS) begin
      cfg_rsp_valid <= 1'b1;
      cfg_rsp_last <= !read_q;
      cfg_rsp_data <= {header[31:24], 22'd0, status};
    end else if (rsp_take && !cfg_rsp_last) begin
      cfg_rsp_last <= 1'b1;
      cfg_rsp_data <= read_data;
    end else if (rsp_take) begin
      cfg_rsp_valid <= 1'b0;
    end
  end

  // REQUEST SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_HEAD;
      req_ready_q <= 1'b0;
    end else begin
      case (state)
        S_HEAD: begin
          req_ready_q <= 1'b1;
          if (req_done) begin
            state <= S_DECODE;
            req_ready_q <= 1'b0;
          end else if (req_take) begin
            state <= S_DATA;
          end
        end
        S_DATA: begin
          if (req_done) begin
            state <= S_DECODE;
            req_ready_q <= 1'b0;
          end
        end
        S_DECODE: begin
          state <= S_ACCESS;
        end
        S_ACCESS: begin
          state <= S_RESPOND;
        end
        default: begin
          if (rsp_take && cfg_rsp_last) begin
            state <= S_HEAD;
            req_ready_q <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
