// Two copies of the ingest on the same inputs, the second one mutated.
module word_index_miter (
  input logic         clk,
  input logic         rst,
  input logic         port_rst,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tuser,
  input logic         s_axis_tvalid,
  input logic         s_axis_tlast,
  input logic [1:0]   bank_free
);

  // COPIES
  logic         design_tready,    mutant_tready;
  logic         design_enable,    mutant_enable;
  logic         design_bank,      mutant_bank;
  logic         design_own,       mutant_own;
  logic [7:0]   design_address,   mutant_address;
  logic [127:0] design_data,      mutant_data;
  logic         design_start,     mutant_start;
  logic         design_commit,    mutant_commit;
  logic [4:0]   design_slot,      mutant_slot;
  logic [11:0]  design_number,    mutant_number;
  logic [3:0]   design_foreign,   mutant_foreign;
  logic [3:0]   design_own_mask,  mutant_own_mask;
  logic         design_end,       mutant_end;
  logic         design_error,     mutant_error;
  logic         design_close,     mutant_close;
  logic [39:0]  design_threshold, mutant_threshold;
  logic [63:0]  design_amplitude, mutant_amplitude;

  nse_ingest u_design (
    .clk                 (clk),
    .rst                 (rst),
    .port_rst            (port_rst),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (design_tready),
    .bank_free           (bank_free),
    .write_enable        (design_enable),
    .write_bank          (design_bank),
    .write_own           (design_own),
    .write_address       (design_address),
    .write_data          (design_data),
    .bank_start          (design_start),
    .commit              (design_commit),
    .commit_slot         (design_slot),
    .commit_number       (design_number),
    .commit_foreign_mask (design_foreign),
    .commit_own_mask     (design_own_mask),
    .commit_end          (design_end),
    .commit_length_error (design_error),
    .bank_close          (design_close),
    .threshold           (design_threshold),
    .amplitude           (design_amplitude)
  );

  nse_ingest_mutant u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .port_rst            (port_rst),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (mutant_tready),
    .bank_free           (bank_free),
    .write_enable        (mutant_enable),
    .write_bank          (mutant_bank),
    .write_own           (mutant_own),
    .write_address       (mutant_address),
    .write_data          (mutant_data),
    .bank_start          (mutant_start),
    .commit              (mutant_commit),
    .commit_slot         (mutant_slot),
    .commit_number       (mutant_number),
    .commit_foreign_mask (mutant_foreign),
    .commit_own_mask     (mutant_own_mask),
    .commit_end          (mutant_end),
    .commit_length_error (mutant_error),
    .bank_close          (mutant_close),
    .threshold           (mutant_threshold),
    .amplitude           (mutant_amplitude)
  );

  // START STATE
  // Both copies start from one arbitrary state, reset or not. The induction step leaves first free, which only
  // adds this assumption to some of its traces.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (u_mutant.input_data == u_design.input_data);
      assume (u_mutant.input_user == u_design.input_user);
      assume (u_mutant.input_last == u_design.input_last);
      assume (u_mutant.input_tvalid == u_design.input_tvalid);
      assume (u_mutant.ready_delayed == u_design.ready_delayed);
      assume (u_mutant.skid_beat[0] == u_design.skid_beat[0]);
      assume (u_mutant.skid_beat[1] == u_design.skid_beat[1]);
      assume (u_mutant.skid_count == u_design.skid_count);
      assume (u_mutant.state == u_design.state);
      assume (u_mutant.bank == u_design.bank);
      assume (u_mutant.slot == u_design.slot);
      assume (u_mutant.word_index == u_design.word_index);
      assume (u_mutant.packet_ended == u_design.packet_ended);
      assume (u_mutant.length_error == u_design.length_error);
      assume (u_mutant.tone_number == u_design.tone_number);
      assume (u_mutant.foreign_mask == u_design.foreign_mask);
      assume (u_mutant.own_mask == u_design.own_mask);
      assume (u_mutant.sounding_end == u_design.sounding_end);
      assume (u_mutant.threshold == u_design.threshold);
      assume (u_mutant.amplitude == u_design.amplitude);
      assume (u_mutant.s_axis_tready == u_design.s_axis_tready);
    end
  end

  // OUTPUTS
  // The feedback buffer reads write_own, write_address and write_data only for a write.
  always_comb begin
    assert (mutant_tready == design_tready);
    assert (mutant_enable == design_enable);
    assert (mutant_bank == design_bank);
    assert (!design_enable || mutant_own == design_own);
    assert (!design_enable || mutant_address == design_address);
    assert (!design_enable || mutant_data == design_data);
    assert (mutant_start == design_start);
    assert (mutant_commit == design_commit);
    assert (mutant_slot == design_slot);
    assert (mutant_number == design_number);
    assert (mutant_foreign == design_foreign);
    assert (mutant_own_mask == design_own_mask);
    assert (mutant_end == design_end);
    assert (mutant_error == design_error);
    assert (mutant_close == design_close);
    assert (mutant_threshold == design_threshold);
    assert (mutant_amplitude == design_amplitude);
  end

  // STATE
  // Every register but the word index is equal, and the word index differs at most in bit 2 and only while no
  // tone is filling. These make the output assertions inductive.
  localparam logic [1:0] DISCARD = 2'd0;   // encodings of the ingest's state_t
  localparam logic [1:0] HEADER = 2'd1;

  logic filling;

  assign filling = u_design.state != DISCARD && u_design.state != HEADER;

  always_comb begin
    assert (u_mutant.input_data == u_design.input_data);
    assert (u_mutant.input_user == u_design.input_user);
    assert (u_mutant.input_last == u_design.input_last);
    assert (u_mutant.input_tvalid == u_design.input_tvalid);
    assert (u_mutant.ready_delayed == u_design.ready_delayed);
    assert (u_mutant.skid_beat[0] == u_design.skid_beat[0]);
    assert (u_mutant.skid_beat[1] == u_design.skid_beat[1]);
    assert (u_mutant.skid_count == u_design.skid_count);
    assert (u_mutant.state == u_design.state);
    assert (u_mutant.bank == u_design.bank);
    assert (u_mutant.slot == u_design.slot);
    assert (!filling || u_mutant.word_index == u_design.word_index);
    assert ({u_mutant.word_index[3], u_mutant.word_index[1:0]} == {u_design.word_index[3], u_design.word_index[1:0]});
    assert (u_mutant.packet_ended == u_design.packet_ended);
    assert (u_mutant.length_error == u_design.length_error);
    assert (u_mutant.tone_number == u_design.tone_number);
    assert (u_mutant.foreign_mask == u_design.foreign_mask);
    assert (u_mutant.own_mask == u_design.own_mask);
    assert (u_mutant.sounding_end == u_design.sounding_end);
    assert (u_mutant.s_axis_tready == u_design.s_axis_tready);
  end

endmodule
