// Output buffer of two SRAMs holding up to 64 solved tones and their status.
module nse_output_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // solver side
  output logic         result_ready,
  input  logic         result_write,
  input  logic [2:0]   result_word,
  input  logic [127:0] result_data,
  input  logic         result_commit,
  input  logic [43:0]  result_status,

  // stream side
  input  logic         beat_request,
  output logic         beat_accept,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_user,
  output logic         beat_last
);

  // TONE POINTERS
  logic [5:0] write_tone;          // SRAM write_tone[0], words from 8 x write_tone[5:1]
  logic [5:0] send_tone;
  logic       status_sent;         // status beat of send_tone requested, words follow
  logic [2:0] send_word;
  logic [6:0] waiting;             // committed tones not yet fully requested
  logic [6:0] waiting_next;
  logic       send_last;
  logic       read_conflict;

  assign send_last = status_sent & (send_word == 3'd7);

  // The solver's write goes first, and a word read to the same SRAM waits a cycle
  assign read_conflict = status_sent & result_write & (write_tone[0] == send_tone[0]);
  assign beat_accept = beat_request & (waiting != 7'd0) & ~read_conflict;
  assign waiting_next = waiting + 7'(result_commit) - 7'(beat_accept & send_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tone <= 6'd0;
      send_tone <= 6'd0;
      status_sent <= 1'b0;
      send_word <= 3'd0;
      waiting <= 7'd0;
      result_ready <= 1'b0;
    end else begin
      if (result_commit) begin
        write_tone <= write_tone + 6'd1;
      end
      if (beat_accept) begin
        if (!status_sent) begin
          status_sent <= 1'b1;
        end else begin
          send_word <= send_word + 3'd1;
          if (send_last) begin
            status_sent <= 1'b0;
            send_tone <= send_tone + 6'd1;
          end
        end
      end
      waiting <= waiting_next;
      result_ready <= (waiting_next != 7'd64);
    end
  end

  // STATUS ARRAY
  // Bit 27 of the status is reserved and sent as zero, so it is not stored.
  // An entry has no hold multiplexer, because its clock gate opens only on
  // the commit that writes it.
  logic [42:0] stored_status [64];
  logic [42:0] send_status;

  for (genvar index = 0; index < 64; index++) begin : status_array
    logic        enable;
    logic        entry_clk;
    logic [42:0] bits;

    assign enable = result_commit && write_tone == 6'(index);

    nse_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= {result_status[43:28], result_status[26:0]};
    end

    assign stored_status[index] = bits;
  end

  assign send_status = stored_status[send_tone];

  // DROPPED MASKS
  // A vector is dropped where it was present as received and not kept
  logic [3:0] foreign_dropped;
  logic [3:0] own_dropped;

  assign foreign_dropped = send_status[19:16] & ~send_status[30:27];
  assign own_dropped = send_status[23:20] & ~send_status[34:31];

  // SRAM INPUT REGISTERS
  logic [1:0]   write_hit;
  logic [1:0]   read_hit;
  logic [1:0]   sram_enable;
  logic [1:0]   sram_write;
  logic [7:0]   sram_address [2];
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      write_hit[index] = result_write & (write_tone[0] == 1'(index));
      read_hit[index] = beat_accept & status_sent & (send_tone[0] == 1'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 2'd0;
    end else begin
      sram_enable <= write_hit | read_hit;
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= write_hit;
    sram_write_data <= result_data;
    for (int index = 0; index < 2; index++) begin
      sram_address[index] <= write_hit[index] ? {write_tone[5:1], result_word} : {send_tone[5:1], send_word};
    end
  end

  // SRAMS
  nse_sram u_sram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[0])
  );

  nse_sram u_sram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[1])
  );

  // READ PIPELINE
  logic stage1_valid;
  logic stage1_status;
  logic stage1_last;
  logic stage1_sram;
  logic stage2_valid;
  logic stage2_status;
  logic stage2_last;
  logic stage2_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_accept;
      stage2_valid <= stage1_valid;
      beat_valid <= stage2_valid;
    end
  end

  // The status beat reads send_status two cycles after its request. send_tone
  // cannot have moved by then, because it moves only after the eighth word.
  always_ff @(posedge clk) begin
    stage1_status <= ~status_sent;
    stage1_last <= send_last;
    stage1_sram <= send_tone[0];
    stage2_status <= stage1_status;
    stage2_last <= stage1_last;
    stage2_sram <= stage1_sram;
    beat_user <= stage2_status;
    beat_last <= stage2_last;
    if (stage2_status) begin
      beat_data <= {76'd0, own_dropped, foreign_dropped, send_status[42:27], 1'b0, send_status[26:0]};
    end else begin
      beat_data <= sram_read_data[stage2_sram];
    end
  end

endmodule
