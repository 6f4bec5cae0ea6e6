--- a/tb/dpe_flash_model.sv
+++ b/tb/dpe_flash_model.sv
@@ -135,6 +135,12 @@
       if (request.mask[s])
         order.push_back(s);
     order.shuffle();
+    if (lead_sector.exists(request.line) && request.mask[lead_sector[request.line]]) begin
+      for (int i = 0; i < order.size(); i++)
+        if (order[i] == lead_sector[request.line])
+          order.delete(i);
+      order.push_front(lead_sector[request.line]);
+    end
 
     if (stray_next_partial && request.mask != 4'hF) begin
       int spare;
@@ -157,6 +163,7 @@
 
     foreach (order[i]) begin
       job = new_sector_job(request.entry, request.line, order[i], pick_stream(request.line));
+      job.trailing = lead_sector.exists(request.line) && i > 0;
       fill_jobs.push_back(job);
     end
   endfunction
@@ -166,7 +173,8 @@
     if (fill_pause)
       return null;
     foreach (fill_jobs[i])
-      if (fill_jobs[i].stream == stream && (fill_jobs[i].stray || !hold_line.exists(fill_jobs[i].line))) begin
+      if (fill_jobs[i].stream == stream && (fill_jobs[i].stray || !hold_line.exists(fill_jobs[i].line))
+          && !(fill_jobs[i].trailing && hold_rest.exists(fill_jobs[i].line))) begin
         job = fill_jobs[i];
         fill_jobs.delete(i);
         return job;
@@ -282,6 +290,7 @@
           fill_bank_last[bank] = cycle;
           fill_any_last = cycle;
           fill_stream_bank_last[k][bank] = cycle;
+          fill_bank_beats[bank]++;
           fill_recent_banks[k].push_back(bank);
           if (fill_recent_banks[k].size() > RECENT_BEATS)
             void'(fill_recent_banks[k].pop_front());
@@ -311,6 +320,8 @@
             conflict = 0;
             if (k == 1)
               fill1_stalls++;
+            else
+              fill0_stalls++;
             foreach (fill_recent_banks[k][i])
               if (fill_conflict(k, fill_recent_banks[k][i]))
                 conflict = 1;
--- a/tb/dpe_ref_pkg.sv
+++ b/tb/dpe_ref_pkg.sv
@@ -5,7 +5,7 @@
 package dpe_ref_pkg;
 
   // Stepping under test: 1 for dpe, 2 for dpe_huf (hit under fill)
-  localparam int STEPPING = 1;
+  localparam int STEPPING = 2;
   localparam bit HIT_UNDER_FILL = STEPPING >= 2;
 
   localparam int LINES = 24;
@@ -341,6 +341,9 @@
   // Overlaps seen by the bench, for the collision runs
   int unsigned fill_host_overlaps = 0;
   int unsigned fill1_stalls = 0;
+  int unsigned fill0_stalls = 0;
+  int unsigned fill_bank_beats [BANKS];
+  int unsigned last_latency = 0;
   int unsigned drain_host_overlaps = 0;
   int host_read_bank = NONE;
 
@@ -389,6 +392,8 @@
   bit hold_line [logic [29:0]];
   int force_stream [logic [29:0]];
   bit duplicate_next_fill = 0;
+  int lead_sector [logic [29:0]];
+  bit hold_rest [logic [29:0]];
   bit stray_next_partial = 0;
   bit fill_streams_idle = 1;
   int unsigned fill_beats_seen [2];
@@ -411,6 +416,7 @@
     int beats = FLASH_BEATS;
     bit stray = 0;
     int pre_gap = 0;
+    bit trailing = 0;
     logic [63:0] data [FLASH_BEATS];
   endclass
 
--- a/tb/dpe_sd_model.sv
+++ b/tb/dpe_sd_model.sv
@@ -113,6 +113,7 @@
     // First beat of the task: latency of a contention-free hit
     if (beat == 0) begin
       logic [29:0] line;
+      last_latency = cycle - command_cycle;
       line = start[31:2];
       entry = entry_of_line(line);
       if (host_rd_stall_last <= command_cycle && entry != NONE && bank_quiet(entry / 2, command_cycle - 8, 1)
--- a/tb/dpe_tb.sv
+++ b/tb/dpe_tb.sv
@@ -774,6 +774,10 @@
     entry = entry_of_line(line);
     check(entry != NONE, "entry of a ready line unknown");
     if (entry != NONE) begin
+      // The task is ready once its first sector has landed, so the rest of its line may still be
+      // on the fill streams. A copy of a sector sent before that sector is written is a fill.
+      `WAIT_UNTIL(entry_fill_pending[entry] == 0 && fill_any_last < cycle - 4, 2000,
+                  "line filled and fill streams idle");
       inject_stray(0, entry, 2, FLASH_BEATS, 1);
       inject_stray(1, entry, 0, FLASH_BEATS, 2);
       quiesce(1);
@@ -2174,6 +2178,197 @@
     check_registers();
   endtask
 
+  // Hit under fill (dpe_huf)
+
+  // A read task on a new line whose sector comes first, the line's other sectors held back
+  task automatic queue_lead_sector(output int t, output logic [29:0] line, input logic [1:0] sector,
+                                   input int count);
+    line = fresh_line();
+    lead_sector[line] = sector;
+    hold_rest[line] = 1;
+    t = free_task();
+    queue_task(t, 0, {line, sector}, count);
+    wait_ready(t);
+    check(entry_of_line(line) != NONE && entry_fill_pending[entry_of_line(line)] != 0,
+          $sformatf("task %0d became ready only once its line had filled", t));
+  endtask
+
+  task automatic test_fill_stream();
+    int t;
+    int bank;
+    logic [29:0] line;
+    command_request request;
+    int unsigned beats;
+    int unsigned fills;
+    step("a sector streamed from its filling line while the line's other sectors fill into the bank");
+    for (int round = 0; round < 8; round++) begin
+      queue_lead_sector(t, line, 2'(round), 1);
+      bank = entry_of_line(line) / 2;
+      beats = host_rd_beats;
+      request = push_command(t, 0);
+      `WAIT_UNTIL(request.done, 400, "read command taken");
+      hold_rest.delete(line);
+      `WAIT_UNTIL(host_rd_beats > beats, 400, "first beat of the sector");
+      fills = fill_bank_beats[bank];
+      `WAIT_UNTIL(host_rd_beats == beats + HOST_BEATS, 400, "last beat of the sector");
+      // The fill engines' edge buffers hold two beats, so the port count can trail the bank's fill
+      // grants by two
+      check(fill_bank_beats[bank] - fills >= HOST_BEATS / 2 - 3,
+            $sformatf("%0d fill beats into bank %0d while the host streamed 128 beats from it",
+                      fill_bank_beats[bank] - fills, bank));
+      finish_command(request);
+    end
+    check(fill_span_samples >= 8, $sformatf("only %0d sectors streamed beside a fill", fill_span_samples));
+    quiesce();
+    check_registers();
+    $display("FIGURE sector_cycles %0d", fill_span_max);
+  endtask
+
+  task automatic test_landed_hit();
+    int t;
+    logic [29:0] line;
+    command_request request;
+    int unsigned samples;
+    step("a hit on the landed sector of a filling line, the rest of the line held");
+    for (int round = 0; round < 8; round++) begin
+      queue_lead_sector(t, line, 2'(round), 2);
+      `WAIT_UNTIL(fill_any_last < cycle - 10, 1000, "earlier fills finished");
+      samples = hit_latency_samples;
+      last_latency = 0;
+      request = push_command(t, 0);
+      `WAIT_UNTIL(last_latency != 0, 400, "first beat of the hit");
+      check(hit_latency_samples == samples + 1 && last_latency == 7,
+            $sformatf("hit on a landed sector of a filling line took %0d cycles", last_latency));
+      hold_rest.delete(line);
+      finish_command(request);
+    end
+
+    step("a hit on the landed sector of a filling line as the rest of the line fills into its bank");
+    for (int round = 0; round < 8; round++) begin
+      queue_lead_sector(t, line, 2'(round), 1);
+      hold_rest.delete(line);
+      tick(round % 4);
+      last_latency = 0;
+      request = push_command(t, 0);
+      `WAIT_UNTIL(last_latency != 0, 400, "first beat of the hit");
+      finish_command(request);
+      check(last_latency == 7 || last_latency == 8,
+            $sformatf("hit beside a fill into its bank took %0d cycles, expected 7 or 8", last_latency));
+    end
+    quiesce();
+    check_registers();
+  endtask
+
+  task automatic test_unlanded_read();
+    int t;
+    logic [29:0] line;
+    command_request request;
+    int unsigned beats;
+    step("a read that reaches a sector of its filling line that has not landed waits, then goes on");
+    for (int round = 0; round < 6; round++) begin
+      queue_lead_sector(t, line, 2'(round % 3), 2);
+      beats = host_rd_beats;
+      request = push_command(t, 0);
+      `WAIT_UNTIL(host_rd_beats == beats + HOST_BEATS, 600, "first sector streamed");
+      for (int i = 0; i < 100 + 20 * round; i++) begin
+        tick();
+        check(!host_rd_valid, "host_rd_valid high before the next sector has landed");
+      end
+      check(host_rd_beats == beats + HOST_BEATS, "a beat of a sector that has not landed was taken");
+      hold_rest.delete(line);
+      finish_command(request);
+    end
+
+    step("the next sector lands while the first one streams");
+    for (int round = 0; round < 4; round++) begin
+      queue_lead_sector(t, line, 2'(round % 2), 3);
+      beats = host_rd_beats;
+      request = push_command(t, 0);
+      `WAIT_UNTIL(host_rd_beats >= beats + 16 * (round + 1), 600, "first sector streaming");
+      hold_rest.delete(line);
+      finish_command(request);
+    end
+    quiesce();
+    check_registers();
+  endtask
+
+  // One bank's two entries: the host reads a clean line while the other line fills on one stream,
+  // then on both streams
+  task automatic test_alternation();
+    int task_a;
+    int task_b;
+    int reader;
+    int bank;
+    logic [29:0] line;
+    command_request request;
+    int unsigned beats;
+    int unsigned fills;
+    int unsigned stalls;
+    for (int round = 0; round < 2; round++) begin
+      step($sformatf("host reads of one entry while the bank's other entry fills on %s",
+                     round == 0 ? "fill0 alone" : "both streams"));
+      same_bank_pair(task_a, task_b);
+      line = task_start[task_a][31:2];
+      bank = entry_of_line(line) / 2;
+      release_line(task_a);
+      wait_ready(task_a);
+      `WAIT_UNTIL(entry_fill_pending[entry_of_line(line)] == 0, 2000, "first line filled");
+      reader = free_task();
+      queue_task(reader, 0, {line, 2'b00}, 4);
+      wait_ready(reader);
+      if (round == 0)
+        route_line(task_start[task_b][31:2], 0);
+      beats = host_rd_beats;
+      stalls = fill0_stalls + fill1_stalls;
+      request = push_command(reader, 0);
+      `WAIT_UNTIL(request.done, 400, "read command taken");
+      release_line(task_b);
+      `WAIT_UNTIL(host_rd_beats > beats, 400, "first host beat");
+      fills = fill_bank_beats[bank];
+      `WAIT_UNTIL(host_rd_beats == beats + 2 * HOST_BEATS, 800, "two sectors streamed");
+      check(fill_bank_beats[bank] - fills >= HOST_BEATS - 3,
+            $sformatf("%0d fill beats into bank %0d while the host streamed two sectors from it",
+                      fill_bank_beats[bank] - fills, bank));
+      check(fill0_stalls + fill1_stalls > stalls, "no fill beat waited for a host read in its bank");
+      finish_command(request);
+      execute(task_a);
+      wait_ready(task_b);
+      execute(task_b);
+      quiesce();
+    end
+    check_registers();
+  endtask
+
+  task automatic test_fill_reset();
+    int t;
+    logic [29:0] line;
+    command_request request;
+    int unsigned reads;
+    for (int round = 0; round < 4; round++) begin
+      step($sformatf("core reset in the middle of a hit under fill, round %0d", round));
+      queue_lead_sector(t, line, 2'(round), 4 - round);
+      request = push_command(t, 0);
+      `WAIT_UNTIL(request.done, 400, "read command taken");
+      hold_rest.delete(line);
+      `WAIT_UNTIL(host_rd_beats % HOST_BEATS > 20 + 25 * round && (fill_progress[0] > 0 || fill_progress[1] > 0), 600,
+                  "a sector streaming beside its line's fill");
+      jitter();
+      pulse_core_reset();
+      tick(8);
+      check_reset_registers();
+
+      step("after the reset, the line is read from flash again and its sectors hit as they land");
+      reads = line_read_count[line];
+      t = free_task();
+      queue_task(t, 0, {line, 2'(round)}, 4 - round);
+      wait_ready(t);
+      check(line_read_count[line] == reads + 1, "line served after a core reset without a new line read");
+      execute(t);
+      quiesce();
+      check_registers();
+    end
+  endtask
+
   // Run control
 
   // Neighbour and traffic settings as at the start of a run
@@ -2194,6 +2389,8 @@
     rd_hold = 0;
     fill_pause = 0;
     hold_line.delete();
+    lead_sector.delete();
+    hold_rest.delete();
     force_stream.delete();
     duplicate_next_fill = 0;
     stray_next_partial = 0;
@@ -2234,6 +2431,11 @@
       "depth_one": return 36000;
       "round_robin": return 50000;
       "write_hits": return 50000;
+      "fill_stream": return 8000;
+      "landed_hit": return 12000;
+      "unlanded_read": return 10000;
+      "alternation": return 12000;
+      "fill_reset": return 15000;
       default: return 10000;
     endcase
   endfunction
@@ -2258,6 +2460,11 @@
       "depth_one": test_depth_one();
       "round_robin": test_round_robin();
       "write_hits": test_write_hits();
+      "fill_stream": test_fill_stream();
+      "landed_hit": test_landed_hit();
+      "unlanded_read": test_unlanded_read();
+      "alternation": test_alternation();
+      "fill_reset": test_fill_reset();
       default: check(0, $sformatf("unknown test %s", name));
     endcase
   endtask
