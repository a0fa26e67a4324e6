// Idle value of the ingest's word index, bound into every nse_ingest.
module word_index_check (
  input logic       clk,
  input logic       rst,
  input logic       idle,         // waiting for a header or discarding
  input logic       commit,
  input logic [3:0] word_index
);

  bit     wrapped = 1'b0;         // word 15 of a tone written since the reset
  longint checked_cycles = 0;
  longint tones = 0;
  longint wrong_cycles = 0;

  always @(posedge clk) begin
    if (!rst && wrapped && idle) begin
      checked_cycles++;
      if (word_index !== 4'd0) begin
        wrong_cycles++;
        if (wrong_cycles <= 3)
          $error("WORD INDEX FAIL: ingest word index is %0d while the ingest is idle, expected 0 (%m, %0t)",
                 word_index, $time);
      end
    end

    if (rst) begin
      wrapped <= 1'b0;
    end else if (commit) begin
      wrapped <= 1'b1;
      tones++;
    end
  end

  // A run whose bind found no ingest prints no such line, and the make target fails it.
  final
    $display("WORD INDEX CHECKED: %0d idle cycles after %0d tones, %0d of them wrong (%m)", checked_cycles, tones,
             wrong_cycles);

endmodule

bind nse_ingest word_index_check u_word_index_check (
  .clk        (clk),
  .rst        (rst),
  .idle       (state == HEADER || state == DISCARD),
  .commit     (commit),
  .word_index (word_index)
);
