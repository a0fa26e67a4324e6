diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,8 +38,8 @@
       "+test=random +seed=2",
       "+test=stress +seed=3",
       "+test=idle",
-      "+test=reconfigure",
-      "+test=slow"
+      "+test=reconfigure,slow",
+      "+test=drops"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/rtl/nse_output_buffer.sv b/rtl/nse_output_buffer.sv
--- a/rtl/nse_output_buffer.sv
+++ b/rtl/nse_output_buffer.sv
@@ -78,6 +78,14 @@
 
   assign send_status = status_array[send_tone];
 
+  // DROPPED MASKS
+  // A vector is dropped where it was present as received and not kept
+  logic [3:0] foreign_dropped;
+  logic [3:0] own_dropped;
+
+  assign foreign_dropped = send_status[19:16] & ~send_status[30:27];
+  assign own_dropped = send_status[23:20] & ~send_status[34:31];
+
   // SRAM INPUT REGISTERS
   logic [1:0]   write_hit;
   logic [1:0]   read_hit;
@@ -163,7 +171,7 @@
     beat_user <= stage2_status;
     beat_last <= stage2_last;
     if (stage2_status) begin
-      beat_data <= {84'd0, send_status[42:27], 1'b0, send_status[26:0]};
+      beat_data <= {76'd0, own_dropped, foreign_dropped, send_status[42:27], 1'b0, send_status[26:0]};
     end else begin
       beat_data <= sram_read_data[stage2_sram];
     end
diff -ru a/tb/hawthorn_nse_tb.sv b/tb/hawthorn_nse_tb.sv
--- a/tb/hawthorn_nse_tb.sv
+++ b/tb/hawthorn_nse_tb.sv
@@ -97,6 +97,7 @@
   longint last_header_edge = -1;
   int     threshold_equal = 0;       // vectors whose energy equals the threshold
   int     threshold_one_below = 0;   // vectors one below it
+  logic [127:0] status_beats [$];   // every status beat taken
 
   // Bank close, seen from the ingest beats alone
   longint close_edges [$];          // for each tone held, the edge of the beat that closed its bank, or -1
@@ -331,6 +332,8 @@
     if (model.expected.size() == 0)
       fail($sformatf("output beat with no tone outstanding: tuser %b tlast %b data %h",
                      m_axis_tuser, m_axis_tlast, m_axis_tdata));
+    if (m_axis_tuser === 1'b1)
+      check_status(m_axis_tdata);
     tone = model.expected[0];
     data = tone.beat_data(out_beat);
     user = tone.beat_user(out_beat);
@@ -341,6 +344,8 @@
       $display("  seen     tuser %b tlast %b data %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
       fail("output differs from the model");
     end
+    if (out_beat == 0)
+      status_beats.push_back(m_axis_tdata);
     out_beat++;
     if (out_beat == 9) begin
       out_beat = 0;
@@ -355,6 +360,21 @@
     end
   endtask
 
+  // The dropped masks follow from the presence and kept masks of the same beat, whatever the model says
+  function automatic void check_status(logic [127:0] status);
+    logic [3:0] foreign_dropped = status[19:16] & ~status[31:28];
+    logic [3:0] own_dropped = status[23:20] & ~status[35:32];
+
+    if (status[47:44] !== foreign_dropped)
+      fail($sformatf("status of tone %0d: foreign dropped mask %b, presence %b and kept %b give %b", status[11:0],
+                     status[47:44], status[19:16], status[31:28], foreign_dropped));
+    if (status[51:48] !== own_dropped)
+      fail($sformatf("status of tone %0d: own dropped mask %b, presence %b and kept %b give %b", status[11:0],
+                     status[51:48], status[23:20], status[35:32], own_dropped));
+    if (status[127:52] !== '0 || status[27] !== 1'b0 || status[15:12] !== 4'h0)
+      fail($sformatf("status of tone %0d: reserved bits set in %h", status[11:0], status));
+  endfunction
+
   // LATENCY
   function automatic void close_bank();
     for (int index = close_edges.size() - open_tones; index < close_edges.size(); index++)
@@ -1361,6 +1381,87 @@
     check_all_latencies(checked_before, out_before);
   endtask
 
+  // Vector kinds of the drops test, each placed in an element of its own
+  localparam int SLOT_ABSENT = 0;
+  localparam int SLOT_KEPT = 1;     // energy 0.84
+  localparam int SLOT_EQUAL = 2;    // energy 2^27, on the threshold, kept
+  localparam int SLOT_BELOW = 3;    // energy 2^27 - 16383, dropped
+  localparam int SLOT_ZERO = 4;     // present and zero, dropped
+
+  function automatic vector_t element_vector(int element, int kind);
+    vector_t value = '0;
+
+    case (kind)
+      SLOT_KEPT: value[32*element +: 32] = {16'sd18000, 16'sd24000};
+      SLOT_EQUAL: value[32*element +: 32] = {16'sd8192, 16'sd8192};
+      SLOT_BELOW: value[32*element +: 32] = {-16'sd8191, 16'sd8192};
+      default: ;
+    endcase
+    return value;
+  endfunction
+
+  // Present vectors dropped for zero energy and for energy below the threshold in both sets, beside kept and
+  // absent vectors. f_i sits in element i and s_k in element 4 + k, so every inner product between two vectors is
+  // zero and each drop test sees the energy as sent.
+  task automatic test_drops();
+    localparam int TONES = 7;
+    int foreign_kinds [TONES][4] = '{
+      '{SLOT_ZERO, SLOT_KEPT, SLOT_BELOW, SLOT_KEPT},
+      '{SLOT_ABSENT, SLOT_ZERO, SLOT_KEPT, SLOT_ABSENT},
+      '{SLOT_KEPT, SLOT_EQUAL, SLOT_KEPT, SLOT_KEPT},
+      '{SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT},
+      '{SLOT_BELOW, SLOT_ZERO, SLOT_BELOW, SLOT_ZERO},
+      '{SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT, SLOT_BELOW},
+      '{SLOT_ZERO, SLOT_KEPT, SLOT_BELOW, SLOT_KEPT}
+    };
+    int own_kinds [TONES][4] = '{
+      '{SLOT_KEPT, SLOT_BELOW, SLOT_EQUAL, SLOT_ZERO},
+      '{SLOT_BELOW, SLOT_ABSENT, SLOT_ABSENT, SLOT_KEPT},
+      '{SLOT_KEPT, SLOT_KEPT, SLOT_KEPT, SLOT_EQUAL},
+      '{SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT},
+      '{SLOT_ZERO, SLOT_BELOW, SLOT_ZERO, SLOT_BELOW},
+      '{SLOT_ABSENT, SLOT_ZERO, SLOT_ABSENT, SLOT_ABSENT},
+      '{SLOT_KEPT, SLOT_BELOW, SLOT_EQUAL, SLOT_ZERO}
+    };
+
+    // The last tone runs under the reset threshold, which keeps the vectors below 2^27
+    logic [3:0] foreign_dropped [TONES] = '{4'b0101, 4'b0010, 4'b0000, 4'b0000, 4'b1111, 4'b1000, 4'b0001};
+    logic [3:0] own_dropped [TONES] = '{4'b1010, 4'b0001, 4'b0000, 4'b0000, 4'b1111, 4'b0010, 4'b1000};
+    nse_tone tone;
+    logic [127:0] status;
+    int first = status_beats.size();
+
+    ready_mode = READY_HIGH;
+    push_packet(config_packet(40'd1 << 27, {4{16'h8000}}, 1'b0, 0, 0));
+    for (int index = 0; index < TONES; index++) begin
+      tone = new();
+      tone.number = 12'(index);
+      tone.end_of_sounding = index >= TONES - 2;
+      for (int slot = 0; slot < 4; slot++) begin
+        tone.foreign_mask[slot] = foreign_kinds[index][slot] != SLOT_ABSENT;
+        tone.own_mask[slot] = own_kinds[index][slot] != SLOT_ABSENT;
+        tone.foreign[slot] = element_vector(slot, foreign_kinds[index][slot]);
+        tone.own[slot] = element_vector(4 + slot, own_kinds[index][slot]);
+      end
+      if (index == TONES - 1)
+        push_packet(config_packet('0, {4{16'h8000}}, 1'b0, 0, 0));
+      push_packet(tone_packet(tone, 0, 0));
+    end
+    wait_drained(loaded_budget(TONES), "drops");
+
+    if (status_beats.size() - first != TONES)
+      fail($sformatf("%0d status beats in the drops test, not %0d", status_beats.size() - first, TONES));
+    for (int index = 0; index < TONES; index++) begin
+      status = status_beats[first + index];
+      if (status[47:44] !== foreign_dropped[index] || status[51:48] !== own_dropped[index]
+          || status[31:28] !== (status[19:16] & ~foreign_dropped[index])
+          || status[35:32] !== (status[23:20] & ~own_dropped[index]))
+        fail($sformatf("drops tone %0d: dropped %b and %b, kept %b and %b, expected dropped %b and %b", index,
+                       status[47:44], status[51:48], status[31:28], status[35:32], foreign_dropped[index],
+                       own_dropped[index]));
+    end
+  endtask
+
   // MAIN
   task automatic run_test(string name);
     test_name = name;
@@ -1422,6 +1523,10 @@
         cycle_limit = edge_count + 100000;
         test_slow();
       end
+      "drops": begin
+        cycle_limit = edge_count + 10000;
+        test_drops();
+      end
       default:
         fail($sformatf("unknown test '%s'", name));
     endcase
diff -ru a/tb/nse_ref_model.sv b/tb/nse_ref_model.sv
--- a/tb/nse_ref_model.sv
+++ b/tb/nse_ref_model.sv
@@ -262,6 +262,8 @@
       status[35:32] = own_kept;
       status[39:36] = foreign_flag;
       status[43:40] = own_flag;
+      status[47:44] = foreign_mask & ~foreign_kept;
+      status[51:48] = own_mask & ~own_kept;
     endfunction
 
     // Status, then w0 word 0 to w3 word 1
