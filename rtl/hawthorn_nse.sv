// Top level of the Hawthorn-NSE null-steering solver.
module hawthorn_nse #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // feedback and configuration packets
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // result packets
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // sample bus pass-through
  input  logic [287:0] sample_bus_in,
  output logic [287:0] sample_bus_out,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET TREE
  // Two register stages after the synchronizer. The units take reset from the
  // second, on the fourth edge after rst_n is sampled low until the third
  // after it is sampled high. The stream handshake registers clear from the
  // first stage, one edge earlier at both ends, so no transfer completes at
  // an edge at which the logic behind its port takes its reset values. The
  // copies share the fan-out and must not be merged by synthesis.
  logic reset_sync;
  logic port_reset;
  logic ingest_reset;
  logic feedback_reset;
  logic solver_reset;
  logic output_buffer_reset;
  logic output_stream_reset;

  nse_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_sync (reset_sync)
  );

  always_ff @(posedge clk) begin
    port_reset <= reset_sync;
  end

  always_ff @(posedge clk) begin
    ingest_reset <= port_reset;
    feedback_reset <= port_reset;
    solver_reset <= port_reset;
    output_buffer_reset <= port_reset;
    output_stream_reset <= port_reset;
  end

  // INGEST
  logic [1:0]   bank_free;
  logic         write_enable;
  logic         write_bank;
  logic         write_own;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         bank_start;
  logic         commit;
  logic [4:0]   commit_slot;
  logic [11:0]  commit_number;
  logic [3:0]   commit_foreign_mask;
  logic [3:0]   commit_own_mask;
  logic         commit_end;
  logic         commit_length_error;
  logic         bank_close;
  logic [39:0]  threshold;
  logic [63:0]  amplitude;

  nse_ingest u_ingest (
    .clk                 (clk),
    .rst                 (ingest_reset),
    .port_rst            (port_reset),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .bank_free           (bank_free),
    .write_enable        (write_enable),
    .write_bank          (write_bank),
    .write_own           (write_own),
    .write_address       (write_address),
    .write_data          (write_data),
    .bank_start          (bank_start),
    .commit              (commit),
    .commit_slot         (commit_slot),
    .commit_number       (commit_number),
    .commit_foreign_mask (commit_foreign_mask),
    .commit_own_mask     (commit_own_mask),
    .commit_end          (commit_end),
    .commit_length_error (commit_length_error),
    .bank_close          (bank_close),
    .threshold           (threshold),
    .amplitude           (amplitude)
  );

  // FEEDBACK BANKS
  logic         tone_valid;
  logic [11:0]  tone_number;
  logic [3:0]   tone_foreign_mask;
  logic [3:0]   tone_own_mask;
  logic         tone_end;
  logic         tone_length_error;
  logic [39:0]  tone_threshold;
  logic [63:0]  tone_amplitude;
  logic         tone_pop;
  logic         feedback_read;
  logic         feedback_read_own;
  logic [2:0]   feedback_read_word;
  logic [127:0] feedback_read_data;

  nse_feedback_buffer u_feedback (
    .clk                 (clk),
    .rst                 (feedback_reset),
    .scan_en             (scan_en),
    .bank_free           (bank_free),
    .write_enable        (write_enable),
    .write_bank          (write_bank),
    .write_own           (write_own),
    .write_address       (write_address),
    .write_data          (write_data),
    .bank_start          (bank_start),
    .commit              (commit),
    .commit_slot         (commit_slot),
    .commit_number       (commit_number),
    .commit_foreign_mask (commit_foreign_mask),
    .commit_own_mask     (commit_own_mask),
    .commit_end          (commit_end),
    .commit_length_error (commit_length_error),
    .bank_close          (bank_close),
    .threshold           (threshold),
    .amplitude           (amplitude),
    .tone_valid          (tone_valid),
    .tone_number         (tone_number),
    .tone_foreign_mask   (tone_foreign_mask),
    .tone_own_mask       (tone_own_mask),
    .tone_end            (tone_end),
    .tone_length_error   (tone_length_error),
    .tone_threshold      (tone_threshold),
    .tone_amplitude      (tone_amplitude),
    .tone_pop            (tone_pop),
    .feedback_read       (feedback_read),
    .feedback_read_own   (feedback_read_own),
    .feedback_read_word  (feedback_read_word),
    .feedback_read_data  (feedback_read_data)
  );

  // SOLVER
  logic         result_ready;
  logic         result_write;
  logic [2:0]   result_word;
  logic [127:0] result_data;
  logic         result_commit;
  logic [43:0]  result_status;

  nse_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk                (clk),
    .rst                (solver_reset),
    .scan_en            (scan_en),
    .tone_valid         (tone_valid),
    .tone_number        (tone_number),
    .tone_foreign_mask  (tone_foreign_mask),
    .tone_own_mask      (tone_own_mask),
    .tone_end           (tone_end),
    .tone_length_error  (tone_length_error),
    .tone_threshold     (tone_threshold),
    .tone_amplitude     (tone_amplitude),
    .tone_pop           (tone_pop),
    .feedback_read      (feedback_read),
    .feedback_read_own  (feedback_read_own),
    .feedback_read_word (feedback_read_word),
    .feedback_read_data (feedback_read_data),
    .result_ready       (result_ready),
    .result_write       (result_write),
    .result_word        (result_word),
    .result_data        (result_data),
    .result_commit      (result_commit),
    .result_status      (result_status)
  );

  // OUTPUT BUFFER AND STREAM
  logic         beat_request;
  logic         beat_accept;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_user;
  logic         beat_last;

  nse_output_buffer u_output_buffer (
    .clk           (clk),
    .rst           (output_buffer_reset),
    .scan_en       (scan_en),
    .result_ready  (result_ready),
    .result_write  (result_write),
    .result_word   (result_word),
    .result_data   (result_data),
    .result_commit (result_commit),
    .result_status (result_status),
    .beat_request  (beat_request),
    .beat_accept   (beat_accept),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last)
  );

  nse_output_stream u_output_stream (
    .clk           (clk),
    .rst           (output_stream_reset),
    .port_rst      (port_reset),
    .beat_request  (beat_request),
    .beat_accept   (beat_accept),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // PASS-THROUGH
  nse_passthrough u_passthrough (
    .clk        (clk),
    .sample_in  (sample_bus_in),
    .sample_out (sample_bus_out)
  );

  // CHECKS
  // A transfer on either stream must complete at an edge at which the unit behind the port runs normally.
  ingest_transfer_outside_reset: assert property (@(posedge clk)
    s_axis_tvalid && s_axis_tready |-> !ingest_reset);

  output_transfer_outside_reset: assert property (@(posedge clk)
    m_axis_tvalid && m_axis_tready |-> !output_stream_reset);

  // SCAN
  // scan_in is left open and scan_out tied low until the chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
