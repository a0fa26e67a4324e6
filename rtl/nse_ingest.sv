// Ingest stream slave that parses packets and fills the feedback banks.
module nse_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,   // one edge ahead of rst

  // stream slave
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // bank writes
  input  logic [1:0]   bank_free,
  output logic         write_enable,
  output logic         write_bank,
  output logic         write_own,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // bank start, tone commit and bank close, all for write_bank
  output logic         bank_start,
  output logic         commit,
  output logic [4:0]   commit_slot,
  output logic [11:0]  commit_number,
  output logic [3:0]   commit_foreign_mask,
  output logic [3:0]   commit_own_mask,
  output logic         commit_end,
  output logic         commit_length_error,
  output logic         bank_close,

  // current configuration
  output logic [39:0]  threshold,
  output logic [63:0]  amplitude
);

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    FILL
  } state_t;

  // INPUT REGISTERS
  logic [127:0] input_data;
  logic         input_user;
  logic         input_last;
  logic         input_tvalid;
  logic         ready_delayed;   // s_axis_tready in the cycle the beat was offered
  logic         input_valid;

  always_ff @(posedge clk) begin
    input_data    <= s_axis_tdata;
    input_user    <= s_axis_tuser;
    input_last    <= s_axis_tlast;
    input_tvalid  <= s_axis_tvalid;
    ready_delayed <= s_axis_tready;
  end

  assign input_valid = input_tvalid & ready_delayed;

  // SKID BUFFER
  // The packet logic reads the head entry straight from its register.
  localparam int SKID_DEPTH = 2;

  logic [129:0] skid_beat [SKID_DEPTH];   // {last, user, data}
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [1:0]   push_index;
  logic         take;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_user;
  logic         head_last;

  assign head_valid = (skid_count != 2'd0);
  assign {head_last, head_user, head_data} = skid_beat[0];

  assign push_index = skid_count - 2'(take);
  assign skid_count_next = skid_count + 2'(input_valid) - 2'(take);

  always_ff @(posedge clk) begin
    for (int index = 0; index < SKID_DEPTH - 1; index++) begin
      if (take) begin
        skid_beat[index] <= skid_beat[index + 1];
      end
    end
    for (int index = 0; index < SKID_DEPTH; index++) begin
      if (input_valid && (push_index == 2'(index))) begin
        skid_beat[index] <= {input_last, input_user, input_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // PACKET STATE
  state_t      state;
  state_t      state_next;
  logic [11:0] tone_number;
  logic [3:0]  foreign_mask;
  logic [3:0]  own_mask;
  logic        sounding_end;
  logic        length_error;
  logic        length_error_next;
  logic        packet_ended;        // TLAST of the tone's packet has been taken
  logic        packet_ended_next;
  logic [3:0]  word_index;          // 2v+h, own vectors from 8
  logic [3:0]  word_index_next;
  logic        bank;
  logic        bank_next;
  logic [4:0]  slot;
  logic [4:0]  slot_next;
  logic        header_load;
  logic        config_load;
  logic [7:0]  present_mask;
  logic [3:0]  following_word;
  logic        need_beat;
  logic        bank_wait;
  logic        zero_fill_next;

  assign present_mask = {own_mask, foreign_mask};
  assign following_word = word_index + 4'd1;
  assign need_beat = present_mask[word_index[3:1]] & ~packet_ended;
  assign bank_wait = (slot == 5'd0) & ~bank_free[bank];

  always_comb begin
    state_next = state;
    word_index_next = word_index;
    packet_ended_next = packet_ended;
    length_error_next = length_error;
    bank_next = bank;
    slot_next = slot;
    take = 1'b0;
    header_load = 1'b0;
    config_load = 1'b0;
    write_enable = 1'b0;
    commit = 1'b0;
    bank_close = 1'b0;
    zero_fill_next = 1'b0;

    case (state)
      DISCARD: begin
        take = head_valid;
        if (head_valid && head_last) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        if (head_valid && !bank_wait) begin
          take = 1'b1;
          if (head_user) begin
            // configuration packet, bit 63 is the no-op
            if (!head_data[63]) begin
              config_load = 1'b1;
              bank_close = (slot != 5'd0);
            end
            if (!head_last) begin
              state_next = DISCARD;
            end
          end else begin
            header_load = 1'b1;
            word_index_next = 4'd0;
            packet_ended_next = head_last;
            length_error_next = 1'b0;
            zero_fill_next = ~head_data[16] | head_last;
            state_next = FILL;
          end
        end
      end

      default: begin  // FILL
        write_enable = ~need_beat | head_valid;
        take = need_beat & head_valid;
        if (present_mask[word_index[3:1]] && packet_ended) begin
          length_error_next = 1'b1;
        end
        if (take && head_last) begin
          packet_ended_next = 1'b1;
        end
        if (write_enable) begin
          word_index_next = following_word;
          zero_fill_next = ~present_mask[following_word[3:1]] | packet_ended_next;
          if (word_index == 4'd15) begin
            zero_fill_next = 1'b0;
            commit = 1'b1;
            bank_close = (slot == 5'd31) | sounding_end;
            if (!packet_ended_next) begin
              length_error_next = 1'b1;
              state_next = DISCARD;
            end else begin
              state_next = HEADER;
            end
          end
        end
      end
    endcase

    if (bank_close) begin
      bank_next = ~bank;
      slot_next = 5'd0;
    end else if (commit) begin
      slot_next = slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
      bank <= 1'b0;
      slot <= 5'd0;
    end else begin
      state <= state_next;
      bank <= bank_next;
      slot <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= word_index_next;
    packet_ended <= packet_ended_next;
    length_error <= length_error_next;
    if (header_load) begin
      tone_number <= head_data[11:0];
      foreign_mask <= head_data[19:16];
      own_mask <= head_data[23:20];
      sounding_end <= head_data[24];
    end
  end

  // CURRENT CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 40'd0;
      amplitude <= {4{16'h8000}};
    end else if (config_load) begin
      threshold <= head_data[39:0];
      amplitude <= head_data[127:64];
    end
  end

  // READY
  // Ready is registered, so it is computed from the next state and is low in
  // exactly the cycles that write zero fill or wait for a bank. Those are the
  // only cycles in which the packet logic leaves a head beat in the skid
  // buffer, so two entries hold the head and the beat that was already on
  // its way when ready fell.
  logic bank_wait_next;
  logic ready_next;

  assign bank_wait_next = (state_next == HEADER) & (slot_next == 5'd0) & ~bank_free[bank_next];
  assign ready_next = ~zero_fill_next & ~bank_wait_next;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // BANK WRITE
  assign write_bank = bank;
  assign write_own = word_index[3];
  assign write_address = {slot, word_index[2:0]};
  assign write_data = need_beat ? head_data : 128'd0;

  assign bank_start = header_load & (slot == 5'd0);
  assign commit_slot = slot;
  assign commit_number = tone_number;
  assign commit_foreign_mask = foreign_mask;
  assign commit_own_mask = own_mask;
  assign commit_end = sounding_end;
  assign commit_length_error = length_error_next;

endmodule
