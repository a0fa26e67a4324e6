// Two feedback banks of SRAMs with their tone information and configuration copies.
module nse_feedback_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ingest side
  output logic [1:0]   bank_free,
  input  logic         write_enable,
  input  logic         write_bank,
  input  logic         write_own,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         bank_start,
  input  logic         commit,
  input  logic [4:0]   commit_slot,
  input  logic [11:0]  commit_number,
  input  logic [3:0]   commit_foreign_mask,
  input  logic [3:0]   commit_own_mask,
  input  logic         commit_end,
  input  logic         commit_length_error,
  input  logic         bank_close,
  input  logic [39:0]  threshold,
  input  logic [63:0]  amplitude,

  // solver side
  output logic         tone_valid,
  output logic [11:0]  tone_number,
  output logic [3:0]   tone_foreign_mask,
  output logic [3:0]   tone_own_mask,
  output logic         tone_end,
  output logic         tone_length_error,
  output logic [39:0]  tone_threshold,
  output logic [63:0]  tone_amplitude,
  input  logic         tone_pop,
  input  logic         feedback_read,
  input  logic         feedback_read_own,
  input  logic [2:0]   feedback_read_word,
  output logic [127:0] feedback_read_data
);

  // COMMIT REGISTERS
  // Commits and closes are registered once, so the decode of the tone
  // information array starts from registers. They land on the same edge as
  // the tone's last word in its SRAM.
  logic        commit_reg;
  logic        close_reg;
  logic        commit_bank;
  logic [4:0]  commit_slot_reg;
  logic [21:0] commit_info;        // {length error, end, own mask, foreign mask, number}

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_reg <= 1'b0;
      close_reg <= 1'b0;
    end else begin
      commit_reg <= commit;
      close_reg <= bank_close;
    end
  end

  always_ff @(posedge clk) begin
    commit_bank <= write_bank;
    commit_slot_reg <= commit_slot;
    commit_info <= {commit_length_error, commit_end, commit_own_mask, commit_foreign_mask, commit_number};
  end

  // BANK OWNERSHIP
  logic [1:0] closed;              // set while the solver owns the bank
  logic [1:0] release_timer [2];
  logic [4:0] last_slot [2];
  logic       read_bank;
  logic [4:0] read_slot;
  logic       last_pop;

  assign bank_free = ~closed;
  assign last_pop = tone_pop & (read_slot == last_slot[read_bank]);

  always_ff @(posedge clk) begin
    if (commit_reg) begin
      last_slot[commit_bank] <= commit_slot_reg;
    end
  end

  // A bank goes back to the ingest four cycles after the pop of its last
  // tone, so the solver's reads in flight finish before the first write.
  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 2'b00;
      release_timer[0] <= 2'd0;
      release_timer[1] <= 2'd0;
      read_bank <= 1'b0;
      read_slot <= 5'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (release_timer[index] != 2'd0) begin
          release_timer[index] <= release_timer[index] - 2'd1;
        end
        if (release_timer[index] == 2'd1) begin
          closed[index] <= 1'b0;
        end
      end
      if (close_reg) begin
        closed[commit_bank] <= 1'b1;
      end
      if (last_pop) begin
        release_timer[read_bank] <= 2'd3;
        read_bank <= ~read_bank;
        read_slot <= 5'd0;
      end else if (tone_pop) begin
        read_slot <= read_slot + 5'd1;
      end
    end
  end

  // TONE INFORMATION
  // An entry has no hold multiplexer, because its clock gate opens only on
  // the commit that writes it.
  logic [21:0] stored_info [64];   // {length error, end, own mask, foreign mask, number}

  for (genvar index = 0; index < 64; index++) begin : tone_info
    logic        enable;
    logic        entry_clk;
    logic [21:0] bits;

    assign enable = commit_reg && {commit_bank, commit_slot_reg} == 6'(index);

    nse_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= commit_info;
    end

    assign stored_info[index] = bits;
  end

  // BANK CONFIGURATION
  logic [39:0] bank_threshold [2];
  logic [63:0] bank_amplitude [2];

  always_ff @(posedge clk) begin
    if (bank_start) begin
      bank_threshold[write_bank] <= threshold;
      bank_amplitude[write_bank] <= amplitude;
    end
  end

  // tone_valid lags the read pointer by a cycle, inside the two cycles after
  // a pop that the solver ignores.
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= closed[read_bank];
    end
  end

  assign {tone_length_error, tone_end, tone_own_mask, tone_foreign_mask, tone_number}
         = stored_info[{read_bank, read_slot}];
  assign tone_threshold = bank_threshold[read_bank];
  assign tone_amplitude = bank_amplitude[read_bank];

  // SRAM INPUT REGISTERS
  // index {bank, own}: bank 0 foreign, bank 0 own, bank 1 foreign, bank 1 own
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   sram_enable;
  logic [3:0]   sram_write;
  logic [7:0]   sram_address [4];
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_hit[index] = write_enable & ({write_bank, write_own} == 2'(index));
      read_hit[index] = feedback_read & ({read_bank, feedback_read_own} == 2'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 4'd0;
    end else begin
      sram_enable <= write_hit | read_hit;
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= write_hit;
    sram_write_data <= write_data;
    for (int index = 0; index < 4; index++) begin
      sram_address[index] <= write_hit[index] ? write_address : {read_slot, feedback_read_word};
    end
  end

  // SRAMS
  nse_sram u_bank0_foreign (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[0])
  );

  nse_sram u_bank0_own (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[1])
  );

  nse_sram u_bank1_foreign (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[2])
  );

  nse_sram u_bank1_own (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[3])
  );

  // READ DATA REGISTER
  logic [1:0] select_stage1;
  logic [1:0] select_stage2;

  always_ff @(posedge clk) begin
    select_stage1 <= {read_bank, feedback_read_own};
    select_stage2 <= select_stage1;
    feedback_read_data <= sram_read_data[select_stage2];
  end

endmodule
