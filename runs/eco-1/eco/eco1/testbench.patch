--- a/tb/peacock_tb.sv
+++ b/tb/peacock_tb.sv
@@ -160,7 +160,7 @@
     string directory;
     data = new();
     data.name = name;
-    directory = {"tests/cases/", name, "/"};
+    directory = {"build/eco1/tests/cases/", name, "/"};
     foreach (job_words[i]) begin
       job_words[i] = 'x;
     end
@@ -901,6 +901,60 @@
     ring_wait_all();
   endtask
 
+  task automatic test_final_flag();
+    CaseData data;
+    StreamJob stream;
+    TranscriptPolicy policy;
+    longint accepted;
+    watchdog_ns = 300_000;
+
+    // length 11 with the final word held
+    data = load_case("workload");
+    load_tables(data);
+    policy = new();
+    policy.hold_round = data.n;
+    stream = new(data);
+    start_job(data, stream, policy);
+    while (!u_transcript.showing(data.n)) @(posedge clk);
+    repeat (2000) @(posedge clk);
+    u_transcript.hold_released = 1;
+    finish_job(data, 1);
+
+    // a tlast abort with the last final word still on round_data, then a full job
+    data = load_case("len4");
+    load_tables(data);
+    stream = new(data);
+    stream.drain_beats = 30;
+    stream.tlast_mode = TLAST_MISSING;
+    stream.error_block = 1;
+    policy = new();
+    start_job(data, stream, policy);
+    while (!u_stream.error_seen) @(posedge clk);
+    u_transcript.disarm();
+    while (u_stream.running) @(posedge clk);
+    expect_read(ADDR_ERROR, {29'h0, ERROR_STREAM}, 32'hFFFF_FFFF, "ERROR after a tlast error");
+    u_stream.end_drain_check();
+    expect_access(KIND_WRITE, ADDR_ERROR, 32'h7, STATUS_DONE, "ERROR clear");
+    u_stream.disarm();
+    run_job(data);
+
+    // back to back: the next start is posted in the cycle that the final word is taken
+    stream = new(data);
+    policy = new();
+    start_job(data, stream, policy);
+    while (!u_transcript.finished()) @(posedge clk);
+    finish_job(data, 1);
+    accepted = u_transcript.accept_cycle[data.n];
+    run_job(data);
+    $display("back to back: first beat of the second job %0d cycles after the final word of the first",
+             u_stream.first_accept[0] - accepted);
+
+    // rst_n with the final word waiting, then the job after it
+    reset_during(data, 5);
+    run_job(data);
+    check_idle_registers();
+  endtask
+
   // rst_n in mid-traffic, then the job after it
   task automatic reset_during(CaseData data, int scenario);
     StreamJob stream;
@@ -914,6 +968,7 @@
       1: pauses = '{512 + 300};
       2: policy.hold_round = 2;
       3: policy.hold_challenge = 1;
+      5: policy.hold_round = data.n;
       default: policy.hold_round = 0;
     endcase
     start_job(data, stream, policy, pauses);
@@ -924,6 +979,7 @@
       end
       2: while (!u_transcript.showing(2)) @(posedge clk);
       3: while (!u_transcript.awaiting(1)) @(posedge clk);
+      5: while (!u_transcript.showing(data.n)) @(posedge clk);
       default: begin
         while (!stream_fold_done) @(posedge clk);
         repeat ($urandom_range(30)) @(posedge clk);
@@ -1130,6 +1186,7 @@
       "reset_clk":    test_reset_clk();
       "reset_ring":   test_reset_ring();
       "reset_both":   test_reset_both();
+      "final_flag":   test_final_flag();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/peacock_transcript.sv
+++ b/tb/peacock_transcript.sv
@@ -129,6 +129,10 @@
               rise_cycle[word_index] = cycle;
               shown_word = round_data;
               words_checked++;
+              if (round_data[95] !== (word_index == n)) begin
+                fail($sformatf("%s word %0d has the final flag %b, expected %b",
+                               job.name, word_index, round_data[95], word_index == n));
+              end
               if (round_data !== job.round_word[word_index]) begin
                 fail($sformatf("%s word %0d is %024h, expected %024h", job.name, word_index, round_data, job.round_word[word_index]));
               end
@@ -141,6 +145,8 @@
             end
             if (round_valid !== 1'b1) begin
               fail($sformatf("round_valid dropped before word %0d was accepted", word_index));
+            end else if (round_data[95] !== shown_word[95]) begin
+              fail($sformatf("the final flag of word %0d changed before the word was accepted", word_index));
             end else if (round_data !== shown_word) begin
               fail($sformatf("round_data changed before word %0d was accepted", word_index));
             end
