`timescale 1ns/1ps

package bergamot_sdhc_tb_models;
  import bergamot_sdhc_tb_pkg::*;

  // LINK PARTNER
  class card_model;
    int          slot;
    logic [9:0]  tx_sym0;
    logic [9:0]  tx_sym1;
    logic [1:0]  lane_dir;
    logic [9:0]  rx0 = 10'h17C;
    logic [9:0]  rx1 = 10'h17C;

    // TYPES
    typedef struct packed {
      logic       raw;     // send code as it is
      logic [9:0] code;
      logic       k;
      logic [7:0] value;
    } lane_symbol_t;

    typedef struct packed {
      lane_symbol_t lane0;
      lane_symbol_t lane1;
      logic [2:0]   mark;
    } word_t;

    localparam logic [2:0] MARK_NONE  = 3'd0;
    localparam logic [2:0] MARK_GRANT = 3'd1;
    localparam logic [2:0] MARK_TIMED = 3'd2;  // grant that answers a request, for the latency
    localparam logic [2:0] MARK_READ  = 3'd3;
    localparam logic [2:0] MARK_RES   = 3'd4;

    typedef enum int {OWN_HOST, OWN_CARD, OWN_RETURNING} owner_t;

    typedef struct {
      logic [5:0]  index;
      logic [31:0] argument;
      logic [7:0]  flags;
      int          blocks;
      longint      cycle;
    } command_t;

    typedef struct {
      logic [5:0]  index;
      logic [31:0] status;
      longint      due;
    } response_t;

    typedef struct {
      longint cycle;
      bit     timed;
    } grant_t;

    typedef struct {
      int     blocks;
      longint clocks;
      int     symbols;
      real    nanoseconds;
      real    line_mbps;
      real    payload_mbps;
    } window_t;

    // SETTINGS
    bit     full_duplex = 0;
    int     grant_policy = 0;         // 0 on FCREQ, 1 eager, 2 withheld, 3 on FCREQ and again at each window's SOP
    int     withhold_fcreqs = 0;      // FCREQs left unanswered before policy 0 grants
    int     grant_delay_min = 1;
    int     grant_delay_max = 6;
    int     response_delay_min = 2;
    int     response_delay_max = 12;
    int     read_delay_min = 1;
    int     read_delay_max = 8;
    int     turnaround_extra_max = 3; // half duplex: clocks beyond the earliest allowed start
    int     return_hold_max = 3;      // half duplex: clocks before handing the lanes back
    int     return_hold_extra = 0;
    bit     check_dir = 1;
    bit     host_enabled = 0;      // the host's link runs only while its slot is enabled
    bit     trace = 0;
    bit     abort_expected = 0;
    bit     respond [64];
    bit     mute = 0;              // answers no command, data commands included

    // Injection requests, each used once
    bit     inject_res_crc7 = 0;
    bit     inject_res_crc16 = 0;
    bit     inject_res_bad_symbol = 0;
    int     inject_data_crc16_block = -1;
    int     inject_data_bad_symbol_block = -1;
    bit     inject_double_grant = 0;

    // STATE
    longint cycle = 0;
    bit     tx_positive [2];
    bit     rx_positive [2];
    bit     rx_locked [2];
    longint grace_until = 0;
    owner_t owner = OWN_HOST;
    longint own_from = 0;
    longint hold_until = 0;
    longint host_dirsw_cycle = -10;
    longint card_dirsw_cycle = -10;
    bit     dir_synced = 0;
    bit     sent_since_own = 0;

    bit          in_packet = 0;
    byte unsigned packet [$];
    bit          packet_bad = 0;
    longint      packet_sop_cycle = 0;
    realtime     packet_sop_time = 0;

    bit      in_window = 0;
    bit      expect_sop = 0;
    int      window_size = 0;
    int      window_count = 0;
    longint  window_sop_cycle = 0;
    realtime window_sop_time = 0;

    bit           write_active = 0;
    int           write_total = 0;
    int           write_done = 0;
    byte unsigned write_expected [$];
    byte unsigned write_stream [$];
    int           credits = 0;
    bit           grant_pending = 0;
    longint       grant_due = 0;
    bit           grant_after_request = 0;
    grant_t       grants_out [$];
    longint       window_end_cycle = -1;
    bit           fcreq_every_turn = 0;
    bit           turn_fcreq = 0;

    bit           read_active = 0;
    int           read_total = 0;
    int           read_queued = 0;
    byte unsigned read_data [$];
    byte unsigned read_stream [$];
    bit           read_pending = 0;
    longint       read_due = 0;
    bit           sending_read = 0;

    response_t    responses [$];
    word_t        transmit_queue [$];

    // RESULTS
    command_t commands [$];
    window_t  windows [$];
    int       latencies [$];
    int       fcreq_count = 0;
    int       grants_sent = 0;
    int       host_grant_count = 0;
    int       data_packets = 0;
    int       broken_packets = 0;
    int       responses_sent = 0;
    int       responses_out = 0;
    int       read_windows_cut = 0;
    int       read_packets_out = 0;
    int       write_transfers = 0;
    int       read_windows_sent = 0;
    int       host_dirsw_count = 0;
    int       mismatches = 0;

    tb_random rng;

    function new(int which);
      int seed = 1;
      slot = which;
      void'($value$plusargs("seed=%d", seed));
      rng = new(seed * 7 + which + 101);
      trace = $test$plusargs("trace_cards");
      foreach (respond[i])
        respond[i] = (i != 0);
    endfunction

    function string name();
      return $sformatf("card%0d", slot);
    endfunction

    function void fail(string text);
      tb_error($sformatf("%s: %s", name(), text));
    endfunction

    // TEST CONTROLS
    function void set_duplex(bit full);
      full_duplex = full;
      owner = OWN_HOST;
      rx_locked[0] = 0;
      rx_locked[1] = 0;
      dir_synced = 0;
      grace_until = cycle + 16;
      transmit_queue = {};
    endfunction

    function void expect_write(byte unsigned data [$]);
      foreach (data[i])
        write_stream.push_back(data[i]);
    endfunction

    function void provide_read(byte unsigned data [$]);
      foreach (data[i])
        read_stream.push_back(data[i]);
    endfunction

    function void clear_streams();
      write_stream = {};
      read_stream = {};
    endfunction

    // Forget transfer state after an abort; queued symbols still go out so packets stay whole.
    function void clear_transfer();
      write_active = 0;
      credits = 0;
      grants_out = {};
      read_active = 0;
      read_pending = 0;
      grant_pending = 0;
      in_window = 0;
      expect_sop = 0;
      responses = {};
      fcreq_every_turn = 0;
    endfunction

    function void send_grant_now(bit timed = 0);
      word_t word = control_word(K_FCRDY);
      if (trace)
        $display("[%0t] %s: FCRDY queued", $time, name());
      word.mark = timed ? MARK_TIMED : MARK_GRANT;
      transmit_queue.push_back(word);
      credits++;
      grants_sent++;
      fcreq_every_turn = 0;
    endfunction

    // A second grant that the host must drop, so it carries no credit
    function void send_extra_grant();
      word_t word = control_word(K_FCRDY);
      transmit_queue.push_back(word);
      grants_sent++;
    endfunction

    // The rest of a read window after the packet on the wire
    function void cut_read_window();
      word_t kept [$];
      bit keep = sending_read;
      bit cut = 0;
      foreach (transmit_queue[i]) begin
        if (transmit_queue[i].mark != MARK_READ) begin
          kept.push_back(transmit_queue[i]);
        end else if (keep) begin
          kept.push_back(transmit_queue[i]);
          if (transmit_queue[i].lane1.k && transmit_queue[i].lane1.value == K_EOP)
            keep = 0;
        end else begin
          cut = 1;
        end
      end
      transmit_queue = kept;
      if (cut)
        read_windows_cut++;
    endfunction

    function void send_unexpected_data();
      byte unsigned body [$];
      body = {PKT_DATA, 8'h01, 8'h00, 8'h00};
      for (int i = 0; i < BLOCK_BYTES; i++)
        body.push_back(byte'(i));
      append_crc(body);
      queue_packet(body, -1);
    endfunction

    function void send_unexpected_response();
      byte unsigned body [$];
      byte unsigned token [$];
      response_token(6'd13, 32'h0000_0900, token);
      body = {PKT_RES, 8'h00, 8'h00, 8'h00};
      foreach (token[i])
        body.push_back(token[i]);
      append_crc(body);
      queue_packet(body, -1);
    endfunction

    function bit idle();
      return transmit_queue.size() == 0 && !in_packet && !in_window && responses.size() == 0 &&
             !read_pending && !grant_pending;
    endfunction

    // WORD BUILDING
    function lane_symbol_t data_symbol(byte unsigned value);
      lane_symbol_t symbol = '0;
      symbol.value = value;
      return symbol;
    endfunction

    function lane_symbol_t control_symbol(byte unsigned value);
      lane_symbol_t symbol = '0;
      symbol.k = 1;
      symbol.value = value;
      return symbol;
    endfunction

    function word_t control_word(byte unsigned value);
      word_t word = '0;
      word.lane0 = control_symbol(full_duplex ? K_IDL : value);
      word.lane1 = control_symbol(value);
      return word;
    endfunction

    // A bad symbol is a neutral 10-bit pattern that no code uses, so the disparity stays in step.
    function void queue_packet(byte unsigned body [$], int bad_index, logic [2:0] mark = MARK_NONE);
      word_t word;
      word = control_word(K_SOP);
      word.mark = mark;
      transmit_queue.push_back(word);
      if (full_duplex) begin
        foreach (body[i]) begin
          word = '0;
          word.lane0 = control_symbol(K_IDL);
          word.lane1 = data_symbol(body[i]);
          word.mark = mark;
          if (i == bad_index) begin
            word.lane1.raw = 1;
            word.lane1.code = 10'b0000011111;
          end
          transmit_queue.push_back(word);
        end
      end else begin
        if (body.size() % 2 != 0)
          fail("odd packet length built");
        for (int i = 0; i < body.size(); i += 2) begin
          word = '0;
          word.lane0 = data_symbol(body[i]);
          word.lane1 = data_symbol(body[i + 1]);
          word.mark = mark;
          if (i == bad_index || i + 1 == bad_index) begin
            word.lane0.raw = 1;
            word.lane0.code = 10'b0000011111;
          end
          transmit_queue.push_back(word);
        end
      end
      word = control_word(K_EOP);
      word.mark = mark;
      transmit_queue.push_back(word);
    endfunction

    function void queue_response(response_t response);
      byte unsigned body [$];
      byte unsigned token [$];
      int bad_index = -1;
      response_token(response.index, response.status, token);
      if (inject_res_crc7) begin
        token[5] = token[5] ^ 8'h10;
        inject_res_crc7 = 0;
      end
      body = {PKT_RES, 8'h00, 8'h00, 8'h00};
      foreach (token[i])
        body.push_back(token[i]);
      append_crc(body);
      if (inject_res_crc16) begin
        body[body.size() - 1] = body[body.size() - 1] ^ 8'h01;
        inject_res_crc16 = 0;
      end
      if (inject_res_bad_symbol) begin
        bad_index = 6;
        inject_res_bad_symbol = 0;
      end
      queue_packet(body, bad_index, MARK_RES);
      responses_sent++;
      if (trace)
        $display("[%0t] %s: RES%0d queued", $time, name(), response.index);
    endfunction

    function void queue_read_window();
      int blocks = read_total - read_queued;
      if (blocks > WINDOW_BLOCKS)
        blocks = WINDOW_BLOCKS;
      for (int b = 0; b < blocks; b++) begin
        byte unsigned body [$];
        int block = read_queued + b;
        int bad_index = -1;
        body = {PKT_DATA, (b == blocks - 1) ? 8'h01 : 8'h00, 8'(block >> 8), 8'(block)};
        for (int i = 0; i < BLOCK_BYTES; i++)
          body.push_back(read_data[block * BLOCK_BYTES + i]);
        append_crc(body);
        if (block == inject_data_crc16_block) begin
          body[body.size() - 2] = body[body.size() - 2] ^ 8'h80;
          inject_data_crc16_block = -1;
        end
        if (block == inject_data_bad_symbol_block) begin
          bad_index = 100;
          inject_data_bad_symbol_block = -1;
        end
        queue_packet(body, bad_index, MARK_READ);
      end
      read_queued += blocks;
      read_windows_sent++;
      if (trace)
        $display("[%0t] %s: read window of %0d blocks queued", $time, name(), blocks);
      if (read_queued >= read_total)
        read_active = 0;
    endfunction

    // LINK RESET
    function void reset_link();
      tx_positive[0] = 0;
      tx_positive[1] = 0;
      rx_positive[0] = 0;
      rx_positive[1] = 0;
      rx_locked[0] = 0;
      rx_locked[1] = 0;
      grace_until = cycle + 24;
      owner = OWN_HOST;
      dir_synced = 0;
      sent_since_own = 0;
      in_packet = 0;
      packet = {};
      credits = 0;
      transmit_queue = {};
      sending_read = 0;
      clear_transfer();
    endfunction

    // RECEIVE
    function void finish_window();
      window_t window;
      window.blocks = window_size;
      window.clocks = cycle - window_sop_cycle + 1;
      window.symbols = int'(window.clocks) * (full_duplex ? 1 : 2);
      window.nanoseconds = (window.clocks > 1) ?
          (($realtime - window_sop_time) * real'(window.clocks) / real'(window.clocks - 1)) : 0.0;
      window.line_mbps = (window.nanoseconds > 0.0) ? real'(window.symbols) * 1000.0 / window.nanoseconds : 0.0;
      window.payload_mbps = (window.nanoseconds > 0.0) ?
          real'(window_size * BLOCK_BYTES) * 1000.0 / window.nanoseconds : 0.0;
      windows.push_back(window);
      window_end_cycle = cycle;
      in_window = 0;
      expect_sop = 0;
    endfunction

    function void handle_command();
      command_t command;
      byte unsigned token [$];
      bit data_follows;
      bit write;
      response_t response;

      if (packet.size() != 12) begin
        fail($sformatf("command packet of %0d bytes", packet.size()));
        return;
      end
      if (in_window)
        fail("command packet inside a window");
      command.flags = packet[1];
      command.blocks = {packet[2], packet[3]};
      command.index = packet[4][5:0];
      command.argument = {packet[5], packet[6], packet[7], packet[8]};
      command.cycle = cycle;
      command_token(command.index, command.argument, token);
      if (packet[4][7:6] != 2'b01)
        fail($sformatf("command token starts %02x", packet[4]));
      if (packet[9] != token[5])
        fail($sformatf("command CRC7 byte %02x, expected %02x", packet[9], token[5]));
      if (command.flags[7:2] != 0)
        fail($sformatf("command flags %02x", command.flags));
      data_follows = command.flags[0];
      write = command.flags[1];
      if (!data_follows && (write || command.blocks != 0))
        fail($sformatf("command without data has flags %02x and %0d blocks", command.flags, command.blocks));
      if (data_follows && command.blocks == 0)
        fail("data command with no blocks");
      commands.push_back(command);
      if (trace)
        $display("[%0t] %s: CMD%0d arg %h flags %h blocks %0d", $time, name(), command.index, command.argument,
                 command.flags, command.blocks);

      if (responses.size() != 0)
        fail($sformatf("CMD%0d while the response to CMD%0d is owed", command.index, responses[0].index));

      // Every command ends the card's transfer, with its grants and the rest of a read window
      if (data_follows && (write_active || read_active) && !abort_expected)
        fail("data command while a transfer is open");
      cut_read_window();
      clear_transfer();

      if (data_follows && write) begin
        write_active = 1;
        write_total = command.blocks;
        write_done = 0;
        in_window = 0;
        expect_sop = 0;
        if (write_stream.size() < write_total * BLOCK_BYTES)
          fail($sformatf("write of %0d blocks, bench holds %0d bytes", write_total, write_stream.size()));
        // Popped rather than sliced, because one simulator returns the last element for a slice starting at the size
        write_expected = {};
        while (write_expected.size() < write_total * BLOCK_BYTES && write_stream.size() != 0)
          write_expected.push_back(write_stream.pop_front());
      end
      if (data_follows && !write) begin
        read_active = 1;
        read_total = command.blocks;
        read_queued = 0;
        if (read_stream.size() < read_total * BLOCK_BYTES)
          fail($sformatf("read of %0d blocks, bench holds %0d bytes", read_total, read_stream.size()));
        read_data = {};
        while (read_data.size() < read_total * BLOCK_BYTES && read_stream.size() != 0)
          read_data.push_back(read_stream.pop_front());
      end
      if (!mute && (respond[command.index] || data_follows)) begin
        response.index = command.index;
        response.status = card_status(command.index, command.argument);
        response.due = cycle + rng.range(response_delay_min, response_delay_max);
        responses.push_back(response);
      end
    endfunction

    function void handle_data();
      int expected_last;
      int block;
      int bad = 0;

      if (!write_active) begin
        if (abort_expected)
          broken_packets++;
        else
          fail("data packet from the host with no write open");
        return;
      end
      if (!in_window) begin
        if (credits <= 0 && !abort_expected)
          fail("window sent without a grant");
        credits--;
        if (grants_out.size() != 0) begin
          grant_t grant = grants_out.pop_front();
          longint from = grant.cycle > window_end_cycle ? grant.cycle : window_end_cycle;
          // A grant held through the previous window counts from that window's last EOP
          if (grant.timed && full_duplex)
            latencies.push_back(int'(packet_sop_cycle - from));
        end
        in_window = 1;
        window_size = write_total - write_done;
        if (window_size > WINDOW_BLOCKS)
          window_size = WINDOW_BLOCKS;
        window_count = 0;
        window_sop_cycle = packet_sop_cycle;
        window_sop_time = packet_sop_time;
      end
      if (packet.size() != BLOCK_BYTES + 6) begin
        fail($sformatf("data packet of %0d bytes", packet.size()));
        return;
      end
      expected_last = (window_count == window_size - 1);
      block = {packet[2], packet[3]};
      if (packet[1] != 8'(expected_last))
        fail($sformatf("block %0d: byte 1 is %02x, expected %02x", block, packet[1], expected_last));
      if (block != write_done)
        fail($sformatf("block number %0d, expected %0d", block, write_done));
      for (int i = 0; i < BLOCK_BYTES; i++) begin
        if (packet[4 + i] != write_expected[write_done * BLOCK_BYTES + i]) begin
          if (bad == 0)
            fail($sformatf("block %0d byte %0d is %02x, expected %02x (bytes %0d..: %02x %02x %02x %02x, expected %02x %02x %02x %02x)",
                           write_done, i, packet[4 + i], write_expected[write_done * BLOCK_BYTES + i], i,
                           packet[4 + i], packet[5 + i], packet[6 + i], packet[7 + i],
                           write_expected[write_done * BLOCK_BYTES + i], write_expected[write_done * BLOCK_BYTES + i + 1],
                           write_expected[write_done * BLOCK_BYTES + i + 2], write_expected[write_done * BLOCK_BYTES + i + 3]));
          bad++;
        end
      end
      mismatches += bad;
      data_packets++;
      write_done++;
      window_count++;
      if (window_count == window_size) begin
        finish_window();
        if (write_done == write_total) begin
          write_active = 0;
          write_transfers++;
        end else if (grant_policy == 1) begin
          grant_pending = 1;
          grant_due = cycle + rng.range(grant_delay_min, grant_delay_max);
        end
      end else begin
        expect_sop = 1;
      end
    endfunction

    function void finish_packet();
      int size = packet.size();
      logic [15:0] crc;
      in_packet = 0;
      if (packet_bad || size < 6) begin
        if (abort_expected) begin
          broken_packets++;
          in_window = 0;
          expect_sop = 0;
        end else begin
          fail($sformatf("malformed packet of %0d bytes from the host", size));
        end
        return;
      end
      if (!full_duplex && size % 2 != 0)
        fail($sformatf("odd packet length %0d in half duplex", size));
      crc = crc16_queue(packet, size - 2);
      if (crc != {packet[size - 2], packet[size - 1]}) begin
        if (abort_expected) begin
          broken_packets++;
          in_window = 0;
          expect_sop = 0;
        end else begin
          fail($sformatf("packet type %02x: CRC-16 %02x%02x, expected %04x", packet[0], packet[size - 2],
                         packet[size - 1], crc));
        end
        return;
      end
      if (packet[0] == PKT_CMD)
        handle_command();
      else if (packet[0] == PKT_DATA)
        handle_data();
      else
        fail($sformatf("packet type %02x from the host", packet[0]));
    endfunction

    function void handle_control(byte unsigned value);
      if (in_packet) begin
        if (value == K_EOP) begin
          finish_packet();
        end else begin
          packet_bad = 1;
          if (!abort_expected)
            fail($sformatf("%s inside a packet", symbol_name(1, value)));
        end
        return;
      end
      if (expect_sop && value != K_SOP) begin
        fail($sformatf("%s between the packets of a window", symbol_name(1, value)));
        expect_sop = 0;
        in_window = 0;
      end
      if (trace && value != K_IDL && value != K_SOP)
        $display("[%0t] %s: host sends %s", $time, name(), symbol_name(1, value));
      case (value)
        K_IDL: ;
        K_SOP: begin
          in_packet = 1;
          packet = {};
          packet_bad = 0;
          packet_sop_cycle = cycle;
          packet_sop_time = $realtime;
          if (grant_policy == 3 && write_active && !in_window && !expect_sop && credits > 0 &&
              write_total - write_done > WINDOW_BLOCKS && !grant_pending) begin
            grant_pending = 1;
            grant_due = cycle;
            grant_after_request = 1;
          end
          expect_sop = 0;
        end
        K_FCREQ: begin
          fcreq_count++;
          turn_fcreq = 1;
          if (!write_active && !abort_expected)
            fail("FCREQ with no write open");
          if (grant_policy == 3 && credits > 0)
            fail("FCREQ while the host holds a grant");
          if (write_active && withhold_fcreqs > 0) begin
            withhold_fcreqs--;
            fcreq_every_turn = 1;
          end else if (write_active && grant_policy != 2 && !grant_pending) begin
            credits = 0;
            grants_out = {};
            grant_pending = 1;
            grant_due = cycle + rng.range(grant_delay_min, grant_delay_max);
            grant_after_request = 1;
          end
        end
        K_FCRDY: begin
          host_grant_count++;
          if (!read_active || read_pending) begin
            if (!abort_expected)
              fail("FCRDY from the host with no read window owed");
          end else begin
            read_pending = 1;
            read_due = cycle + rng.range(read_delay_min, read_delay_max);
          end
        end
        K_DIRSW: begin
          host_dirsw_count++;
          if (full_duplex) begin
            fail("DIRSW in full duplex");
          end else begin
            if (fcreq_every_turn && !turn_fcreq && write_active)
              fail("host turn without FCREQ while its window waits for a grant");
            turn_fcreq = 0;
            owner = OWN_CARD;
            host_dirsw_cycle = cycle;
            own_from = cycle + 2 + rng.range(0, turnaround_extra_max);
            hold_until = own_from + rng.range(0, return_hold_max) + return_hold_extra;
            sent_since_own = 0;
          end
        end
        default: fail($sformatf("%s outside a packet", symbol_name(1, value)));
      endcase
    endfunction

    function void handle_byte(byte unsigned value);
      if (in_packet) begin
        packet.push_back(value);
        return;
      end
      if (cycle > grace_until)
        fail($sformatf("data byte %02x outside a packet", value));
    endfunction

    // 0 symbol, 1 nothing usable
    function int receive_lane(int lane, logic [9:0] code, output bit k, output byte unsigned value);
      int status;
      if (!rx_locked[lane]) begin
        if (acquire_8b10b(code, rx_positive[lane], k, value)) begin
          rx_locked[lane] = 1;
          return 0;
        end
        return 1;
      end
      status = decode_8b10b(code, rx_positive[lane], k, value);
      if (status == 0)
        return 0;
      if (in_packet) begin
        packet_bad = 1;
        if (!abort_expected)
          fail($sformatf("lane %0d: %s %03x inside a packet", lane, status == 1 ? "illegal code" : "disparity error", code));
        return 1;
      end
      if (cycle > grace_until)
        fail($sformatf("lane %0d: %s %03x", lane, status == 1 ? "illegal code" : "disparity error", code));
      rx_locked[lane] = 0;
      return 1;
    endfunction

    function void receive();
      bit k0;
      bit k1;
      byte unsigned value0;
      byte unsigned value1;
      int status0;
      int status1;

      if (!host_enabled) begin
        rx_locked[0] = 0;
        rx_locked[1] = 0;
        dir_synced = 0;
        grace_until = cycle + 16;
        return;
      end

      if (full_duplex) begin
        if (!dir_synced && lane_dir === 2'b01)
          dir_synced = 1;
        if (dir_synced && check_dir && lane_dir !== 2'b01)
          fail($sformatf("lane_dir %b in full duplex", lane_dir));
        status0 = receive_lane(0, tx_sym0, k0, value0);
        if (status0 != 0)
          return;
        if (k0)
          handle_control(value0);
        else
          handle_byte(value0);
        return;
      end

      case (owner)
        OWN_CARD: begin
          if (cycle == host_dirsw_cycle + 1 && check_dir && lane_dir !== 2'b00)
            fail($sformatf("lane_dir %b in the clock after DIRSW", lane_dir));
          if (cycle > host_dirsw_cycle + 1 && check_dir && lane_dir !== 2'b00)
            fail($sformatf("lane_dir %b while the card owns the lanes", lane_dir));
          return;
        end
        OWN_RETURNING: begin
          if (cycle <= card_dirsw_cycle || lane_dir === 2'b00) begin
            if (check_dir && lane_dir !== 2'b00)
              fail($sformatf("host took the lanes (%b) before the card's DIRSW reached it", lane_dir));
            return;
          end
          if (lane_dir !== 2'b11) begin
            if (check_dir)
              fail($sformatf("lane_dir %b while the host takes the lanes", lane_dir));
            return;
          end
          owner = OWN_HOST;
          rx_locked[0] = 0;
          rx_locked[1] = 0;
          grace_until = cycle + 4;
        end
        default: ;
      endcase

      if (!dir_synced) begin
        if (lane_dir === 2'b11)
          dir_synced = 1;
        else
          return;
      end
      if (check_dir && lane_dir !== 2'b11) begin
        fail($sformatf("lane_dir %b while the host owns the lanes", lane_dir));
        return;
      end
      status0 = receive_lane(0, tx_sym0, k0, value0);
      status1 = receive_lane(1, tx_sym1, k1, value1);
      if (status0 != 0 || status1 != 0)
        return;
      if (k0 || k1) begin
        if (!(k0 && k1 && value0 == value1)) begin
          if (cycle > grace_until || in_packet)
            fail($sformatf("lanes carry %s and %s in one clock", symbol_name(k0, value0), symbol_name(k1, value1)));
          return;
        end
        handle_control(value0);
      end else begin
        handle_byte(value0);
        handle_byte(value1);
      end
    endfunction

    // SCHEDULE
    function bit obligations();
      return responses.size() != 0 || read_pending || grant_pending;
    endfunction

    function void schedule();
      if (responses.size() != 0 && cycle >= responses[0].due) begin
        queue_response(responses.pop_front());
        if (write_active && grant_policy == 1 && credits <= 0 && !in_window && !grant_pending) begin
          grant_pending = 1;
          grant_due = cycle + rng.range(grant_delay_min, grant_delay_max);
          grant_after_request = 0;
        end
      end
      if (grant_pending && cycle >= grant_due && responses.size() == 0) begin
        send_grant_now(grant_after_request);
        if (inject_double_grant) begin
          send_extra_grant();
          inject_double_grant = 0;
        end
        grant_pending = 0;
      end
      if (read_pending && cycle >= read_due) begin
        queue_read_window();
        read_pending = 0;
      end
    endfunction

    // TRANSMIT
    function logic [9:0] encode_lane(int lane, lane_symbol_t symbol);
      if (symbol.raw)
        return symbol.code;
      return encode_8b10b(symbol.value, symbol.k, tx_positive[lane]);
    endfunction

    function void transmit();
      word_t word = control_word(K_IDL);
      bit have = 0;

      if (full_duplex) begin
        if (transmit_queue.size() != 0) begin
          word = transmit_queue.pop_front();
          have = 1;
        end
      end else if (owner == OWN_CARD && cycle >= own_from) begin
        if (transmit_queue.size() != 0) begin
          word = transmit_queue.pop_front();
          have = 1;
          sent_since_own = 1;
        end else if (!obligations() && cycle >= hold_until) begin
          word = control_word(K_DIRSW);
          if (trace)
            $display("[%0t] %s: DIRSW", $time, name());
          have = 1;
          owner = OWN_RETURNING;
          card_dirsw_cycle = cycle;
        end
      end
      if (have && (word.mark == MARK_GRANT || word.mark == MARK_TIMED)) begin
        grant_t grant;
        grant.cycle = cycle;
        grant.timed = word.mark == MARK_TIMED;
        grants_out.push_back(grant);
      end
      if (have && word.mark == MARK_READ) begin
        sending_read = !(word.lane1.k && word.lane1.value == K_EOP);
        if (!sending_read)
          read_packets_out++;
      end
      if (have && word.mark == MARK_RES && word.lane1.k && word.lane1.value == K_EOP)
        responses_out++;
      rx0 = encode_lane(0, word.lane0);
      rx1 = encode_lane(1, word.lane1);
    endfunction

    // WORD CLOCK
    function void step(logic reset_n, logic [9:0] host_sym0, logic [9:0] host_sym1, logic [1:0] host_dir);
      cycle++;
      tx_sym0 = host_sym0;
      tx_sym1 = host_sym1;
      lane_dir = host_dir;
      if (reset_n !== 1'b1) begin
        reset_link();
        rx0 = 10'h17C;
        rx1 = 10'h17C;
        return;
      end
      receive();
      schedule();
      transmit();
    endfunction
  endclass

  // MEMORY BEHIND THE AXI PORT
  class axi_memory;
    typedef struct {
      int          slot;
      int          kind;      // 0 descriptors, 1 data read, 2 data write
      logic [63:0] low;
      logic [63:0] high;
    } region_t;

    typedef struct {
      logic [63:0] low;
      logic [63:0] high;
      bit          write;
    } error_range_t;

    // SETTINGS
    int      ar_ready_percent = 70;
    int      r_valid_percent = 85;
    int      aw_ready_percent = 70;
    int      w_ready_percent = 80;
    int      b_delay_max = 6;
    longint  hold_ar_until = 0;
    longint  hold_r_until = 0;
    longint  hold_aw_until = 0;
    longint  hold_w_until = 0;
    longint  hold_b_until = 0;
    logic [63:0] stall_read_address = '1;
    int      stall_read_cycles = 0;
    bit      check_regions = 1;
    region_t regions [$];
    error_range_t error_ranges [$];

    // STATE
    longint cycle = 0;
    logic [127:0] memory [logic [59:0]];
    tb_random rng;

    // RESULTS
    int read_bursts = 0;
    int write_bursts = 0;
    int slot_write_bursts [2];
    int slot_read_bursts [2];
    int descriptor_bursts = 0;
    int longest_read = 0;
    int longest_write = 0;
    int bursts_of_256 = 0;
    int read_beats = 0;
    int write_beats = 0;
    int rready_gaps = 0;
    int read_errors_sent = 0;
    int write_errors_sent = 0;
    int zero_strobe_beats = 0;

    function new();
      int seed = 1;
      void'($value$plusargs("seed=%d", seed));
      rng = new(seed * 13 + 7);
    endfunction

    // MEMORY ACCESS
    function byte unsigned read_byte(logic [63:0] address);
      logic [127:0] word;
      if (!memory.exists(address[63:4]))
        return background_byte(address);
      word = memory[address[63:4]];
      return word[address[3:0] * 8 +: 8];
    endfunction

    function logic [127:0] read_word(logic [63:0] address);
      logic [127:0] word;
      if (memory.exists(address[63:4]))
        return memory[address[63:4]];
      for (int i = 0; i < 16; i++)
        word[i * 8 +: 8] = background_byte({address[63:4], 4'(i)});
      return word;
    endfunction

    function void write_byte(logic [63:0] address, byte unsigned value);
      logic [127:0] word = read_word({address[63:4], 4'h0});
      word[address[3:0] * 8 +: 8] = value;
      memory[address[63:4]] = word;
    endfunction

    function void write_bytes(logic [63:0] address, byte unsigned data [$]);
      foreach (data[i])
        write_byte(address + 64'(i), data[i]);
    endfunction

    function void write_word64(logic [63:0] address, logic [63:0] value);
      for (int i = 0; i < 8; i++)
        write_byte(address + 64'(i), value[i * 8 +: 8]);
    endfunction

    function void read_bytes(logic [63:0] address, int count, ref byte unsigned data [$]);
      for (int i = 0; i < count; i++)
        data.push_back(read_byte(address + 64'(i)));
    endfunction

    function void add_region(int slot, int kind, logic [63:0] low, logic [63:0] high);
      region_t region;
      region.slot = slot;
      region.kind = kind;
      region.low = low;
      region.high = high;
      regions.push_back(region);
    endfunction

    function void add_error_range(logic [63:0] low, logic [63:0] high, bit write);
      error_range_t range;
      range.low = low;
      range.high = high;
      range.write = write;
      error_ranges.push_back(range);
    endfunction

    function logic [1:0] response_for(logic [63:0] address, int beats, bit write);
      foreach (error_ranges[i])
        if (error_ranges[i].write == write && address < error_ranges[i].high &&
            address + 64'(beats * 16) > error_ranges[i].low)
          return RSP_SLVERR;
      return RSP_OKAY;
    endfunction

    // BURST CHECKS
    function void check_burst(string channel, logic [3:0] id, logic [63:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
      int beats = int'(length) + 1;
      int kind;
      bit found = 0;
      if (size != 3'b100)
        tb_error($sformatf("axi: %s size %0d", channel, size));
      if (burst != 2'b01)
        tb_error($sformatf("axi: %s burst type %0d", channel, burst));
      if (cache != 4'b0011)
        tb_error($sformatf("axi: %s cache %b", channel, cache));
      if (prot != 3'b000)
        tb_error($sformatf("axi: %s prot %b", channel, prot));
      if (address[3:0] != 0)
        tb_error($sformatf("axi: %s address %h not 16-byte aligned", channel, address));
      if (int'(address[11:0]) + beats * 16 > 4096)
        tb_error($sformatf("axi: %s burst at %h of %0d beats crosses 4 KB", channel, address, beats));
      if (id[3:2] != 0)
        tb_error($sformatf("axi: %s id %b", channel, id));
      if (channel == "AW" && id[1])
        tb_error("axi: write burst with the descriptor id bit");
      if (id[1] && beats > 8)
        tb_error($sformatf("axi: descriptor fetch of %0d beats", beats));
      kind = id[1] ? 0 : (channel == "AW" ? 2 : 1);
      if (!check_regions)
        return;
      foreach (regions[i])
        if (regions[i].slot == int'(id[0]) && regions[i].kind == kind && address >= regions[i].low &&
            address + 64'(beats * 16) <= regions[i].high)
          found = 1;
      if (!found)
        tb_error($sformatf("axi: %s id %0d burst at %h of %0d beats is outside every buffer of that slot and kind",
                           channel, id, address, beats));
    endfunction
  endclass

  // MODEL HANDLES
  card_model cards [2];
  axi_memory memory;

endpackage
