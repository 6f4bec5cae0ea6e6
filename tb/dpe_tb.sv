// Self-checking top-level testbench of Dunstable-DPE

`timescale 1ns / 1ps

// Poll a condition once a cycle, failing after a limit
`define WAIT_UNTIL(condition, limit, what) \
  do begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (limit)) begin \
      tick(); \
      waited++; \
    end \
    check(condition, $sformatf("%s within %0d cycles", what, limit)); \
  end while (0)

module dpe_tb;

  import dpe_ref_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic fw_clk = 0;
  logic rst_n = 1;
  logic fw_rst_n = 1;
  realtime clk_period = 8.333;
  realtime fw_offset;
  int unsigned seed = 1;
  string run_name = "workload";
  string test;

  // Ports of the block
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic [31:0] ready_map;
  logic        host_cmd_valid;
  logic        host_cmd_ready;
  logic [4:0]  host_cmd_task;
  logic        host_cmd_write;
  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [31:0] host_rd_data;
  logic        host_rd_last;
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [31:0] host_wr_data;
  logic        host_wr_last;
  logic        die_req_valid;
  logic        die_req_ready;
  logic [47:0] die_req_data;
  logic        fill0_valid;
  logic        fill0_ready;
  logic [63:0] fill0_data;
  logic [4:0]  fill0_line;
  logic [1:0]  fill0_sector;
  logic        fill0_last;
  logic        fill1_valid;
  logic        fill1_ready;
  logic [63:0] fill1_data;
  logic [4:0]  fill1_line;
  logic [1:0]  fill1_sector;
  logic        fill1_last;
  logic        drain0_valid;
  logic        drain0_ready;
  logic [63:0] drain0_data;
  logic [4:0]  drain0_line;
  logic [1:0]  drain0_sector;
  logic        drain0_last;
  logic        drain1_valid;
  logic        drain1_ready;
  logic [63:0] drain1_data;
  logic [4:0]  drain1_line;
  logic [1:0]  drain1_sector;
  logic        drain1_last;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_err;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [8:0]  scan_in = 0;
  logic [8:0]  scan_out;

  dpe dut (.*);

  // Neighbours
  dpe_decoder_model u_decoder (
    .clk, .rst_n, .desc_valid, .desc_ready, .desc_data
  );

  dpe_sd_model u_sd (
    .clk, .rst_n, .host_cmd_valid, .host_cmd_ready, .host_cmd_task, .host_cmd_write,
    .host_rd_valid, .host_rd_ready, .host_rd_data, .host_rd_last,
    .host_wr_valid, .host_wr_ready, .host_wr_data, .host_wr_last, .ready_map
  );

  dpe_flash_model u_flash (
    .clk, .rst_n, .die_req_valid, .die_req_ready, .die_req_data,
    .fill0_valid, .fill0_ready, .fill0_data, .fill0_line, .fill0_sector, .fill0_last,
    .fill1_valid, .fill1_ready, .fill1_data, .fill1_line, .fill1_sector, .fill1_last,
    .drain0_valid, .drain0_ready, .drain0_data, .drain0_line, .drain0_sector, .drain0_last,
    .drain1_valid, .drain1_ready, .drain1_data, .drain1_line, .drain1_sector, .drain1_last
  );

  dpe_cpu_model u_cpu (
    .fw_clk, .fw_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata
  );

  // Output streams keep valid and data until the transfer
  dpe_hold_check #(.WIDTH(33), .NAME("host_rd")) u_host_rd_hold (
    .clk, .rst_n, .valid(host_rd_valid), .ready(host_rd_ready), .data({host_rd_last, host_rd_data})
  );

  dpe_hold_check #(.WIDTH(48), .NAME("die_req")) u_die_req_hold (
    .clk, .rst_n, .valid(die_req_valid), .ready(die_req_ready), .data(die_req_data)
  );

  dpe_hold_check #(.WIDTH(72), .NAME("drain0")) u_drain0_hold (
    .clk, .rst_n, .valid(drain0_valid), .ready(drain0_ready),
    .data({drain0_last, drain0_sector, drain0_line, drain0_data})
  );

  dpe_hold_check #(.WIDTH(72), .NAME("drain1")) u_drain1_hold (
    .clk, .rst_n, .valid(drain1_valid), .ready(drain1_ready),
    .data({drain1_last, drain1_sector, drain1_line, drain1_data})
  );

  // Edge counts, advanced between rising edges so that every model sees one value per edge
  always @(negedge clk)
    cycle <= cycle + 1;

  always @(negedge fw_clk)
    fw_cycle <= fw_cycle + 1;

  // Reset history
  always @(negedge rst_n) begin
    core_low_start.push_back($realtime);
    core_low_end.push_back(1.0e18);
    core_reset();
    core_in_reset = 1;
  end

  always @(posedge rst_n) begin
    core_low_end[core_low_end.size() - 1] = $realtime;
    core_in_reset = 0;
  end

  // Core ports during reset and in the first edges after it
  int edges_after_release = 0;

  function automatic bit core_ports_quiet();
    return !desc_ready && !host_cmd_ready && !host_rd_valid && !host_wr_ready && !die_req_valid
           && !fill0_ready && !fill1_ready && !drain0_valid && !drain1_valid && ready_map == 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_after_release = 0;
      check(core_ports_quiet(), "a ready or valid output of a core port is high during reset");
    end else if (edges_after_release < 4) begin
      edges_after_release++;
      if (edges_after_release == 1)
        release_cycle = cycle;
      if (edges_after_release <= 3)
        check(core_ports_quiet(), $sformatf("a core port is ready or valid at edge %0d after reset",
                                            edges_after_release));
      else
        check(desc_ready && host_cmd_ready && fill0_ready && fill1_ready,
              "desc, host_cmd or fill ports not ready in the first cycle after reset");
    end
  end

  // Port trace for debugging, +trace_from=N +trace_to=M in clk cycles
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk)
    if (cycle >= trace_from && cycle <= trace_to) begin
      if (desc_valid && desc_ready)
        $display("%0d desc %016h", cycle, desc_data);
      if (host_cmd_valid && host_cmd_ready)
        $display("%0d host_cmd task %0d write %0d", cycle, host_cmd_task, host_cmd_write);
      if (die_req_valid && die_req_ready)
        $display("%0d die_req %012h", cycle, die_req_data);
      if (fill0_valid || fill1_valid || !fill0_ready || !fill1_ready)
        $display("%0d fill0 v%0d r%0d e%0d s%0d l%0d  fill1 v%0d r%0d e%0d s%0d l%0d", cycle, fill0_valid, fill0_ready,
                 fill0_line, fill0_sector, fill0_last, fill1_valid, fill1_ready, fill1_line, fill1_sector, fill1_last);
      if (drain0_valid || drain1_valid)
        $display("%0d drain0 v%0d r%0d e%0d s%0d l%0d  drain1 v%0d r%0d e%0d s%0d l%0d", cycle, drain0_valid,
                 drain0_ready, drain0_line, drain0_sector, drain0_last, drain1_valid, drain1_ready, drain1_line,
                 drain1_sector, drain1_last);
      if (host_rd_valid || host_wr_valid)
        $display("%0d host_rd v%0d r%0d l%0d  host_wr v%0d r%0d l%0d", cycle, host_rd_valid, host_rd_ready,
                 host_rd_last, host_wr_valid, host_wr_ready, host_wr_last);
      $display("%0d ready_map %08h host_cmd_ready %0d desc_ready %0d", cycle, ready_map, host_cmd_ready, desc_ready);
    end

  // Common steps of the test sequences

  function automatic void step(string name);
    step_name = {test, ": ", name};
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic fw_tick(int count = 1);
    repeat (count) @(negedge fw_clk);
  endtask

  function automatic void push_descriptor(int t, bit write, logic [31:0] first, int count,
                                          logic [9:0] reserved = 0);
    desc_requests.push_back({reserved, write, t[4:0], count[15:0], first});
    desc_pushed++;
  endfunction

  task automatic wait_descriptors();
    int waited;
    int start_epoch;
    waited = 0;
    start_epoch = epoch;
    while (desc_handshakes != desc_pushed && epoch == start_epoch && waited < 400) begin
      tick();
      waited++;
    end
    if (epoch == start_epoch)
      check(desc_handshakes == desc_pushed, "descriptor not taken within 400 cycles");
  endtask

  task automatic queue_task(int t, bit write, logic [31:0] first, int count);
    push_descriptor(t, write, first, count, 10'(random_word()));
    wait_descriptors();
  endtask

  task automatic wait_ready(int t, int limit = 6000);
    int waited;
    int start_epoch;
    waited = 0;
    start_epoch = epoch;
    while (!ready_sampled[t] && epoch == start_epoch && waited < limit) begin
      tick();
      waited++;
    end
    if (epoch == start_epoch)
      check(ready_sampled[t], $sformatf("task %0d not ready within %0d cycles", t, limit));
  endtask

  function automatic command_request push_command(int t, bit write);
    command_request request;
    request = new();
    request.task_number = t;
    request.write = write;
    command_requests.push_back(request);
    return request;
  endfunction

  task automatic finish_command(command_request request, int limit = 30000);
    int waited;
    int start_epoch;
    waited = 0;
    start_epoch = epoch;
    while (!request.done && epoch == start_epoch && waited < 400) begin
      tick();
      waited++;
    end
    if (epoch != start_epoch)
      return;
    check(request.done, $sformatf("command for task %0d not taken within 400 cycles", request.task_number));
    while (request.accepted && !request.complete && epoch == start_epoch && waited < limit) begin
      tick();
      waited++;
    end
    if (epoch == start_epoch && request.accepted)
      check(request.complete, $sformatf("task %0d did not complete within %0d cycles", request.task_number, limit));
  endtask

  task automatic command(int t, bit write, output bit accepted);
    command_request request;
    request = push_command(t, write);
    finish_command(request);
    accepted = request.accepted;
  endtask

  task automatic execute(int t);
    bit accepted;
    int start_epoch;
    start_epoch = epoch;
    command(t, task_write[t], accepted);
    if (epoch == start_epoch)
      check(accepted, $sformatf("command for ready task %0d rejected", t));
  endtask

  task automatic expect_reject(int t, bit write);
    bit accepted;
    command(t, write, accepted);
    check(!accepted, $sformatf("command for task %0d (write %0d) accepted, expected a reject", t, write));
  endtask

  task automatic read_task(int t, logic [31:0] first, int count);
    queue_task(t, 0, first, count);
    wait_ready(t);
    execute(t);
  endtask

  task automatic write_task(int t, logic [31:0] first, int count);
    queue_task(t, 1, first, count);
    wait_ready(t);
    execute(t);
  endtask

  function automatic int free_task();
    int candidates [$];
    for (int t = 0; t < TASKS; t++)
      if (!task_queued[t] && !task_executing[t])
        candidates.push_back(t);
    if (candidates.size() == 0)
      return NONE;
    return candidates[random_word() % candidates.size()];
  endfunction

  function automatic int ready_task();
    int candidates [$];
    for (int t = 0; t < TASKS; t++)
      if (ready_sampled[t] && task_queued[t] && !task_executing[t])
        candidates.push_back(t);
    if (candidates.size() == 0)
      return NONE;
    return candidates[random_word() % candidates.size()];
  endfunction

  function automatic int other_free_task(int taken);
    int t;
    do
      t = free_task();
    while (t == taken);
    return t;
  endfunction

  // Run queued tasks as they become ready until none is left
  task automatic run_ready_tasks();
    while (queued_tasks() != 0) begin
      int t;
      t = ready_task();
      if (t != NONE)
        execute(t);
      else begin
        `WAIT_UNTIL(ready_task() != NONE, 8000, "a queued task becoming ready");
        if (ready_task() == NONE)
          break;
      end
    end
  endtask

  // Run every task of a batch once it is ready, and empty the batch
  task automatic run_batch(ref int batch [$]);
    foreach (batch[i]) begin
      wait_ready(batch[i]);
      execute(batch[i]);
    end
    batch.delete();
  endtask

  // Register accesses
  function automatic register_access push_register(bit write, logic [7:0] address, logic [31:0] wdata = 0,
                                                   bit check_value = 0, logic [31:0] expected = 0, int hold = 0);
    register_access access;
    access = new();
    access.write = write;
    access.address = address;
    access.wdata = wdata;
    access.check_value = check_value;
    access.expected_value = expected;
    access.hold_cycles = hold;
    register_requests.push_back(access);
    return access;
  endfunction

  task automatic wait_register(register_access access);
    int waited;
    waited = 0;
    while (!access.done && waited < 2000) begin
      fw_tick();
      waited++;
    end
    check(access.done, $sformatf("register access to 0x%02h did not complete", access.address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    register_access access;
    access = push_register(0, address);
    wait_register(access);
    value = access.rdata;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    wait_register(push_register(0, address, 0, 1, expected));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    wait_register(push_register(1, address, value));
  endtask

  function automatic int ready_first_lines();
    bit seen [logic [29:0]];
    for (int t = 0; t < TASKS; t++)
      if (ready_sampled[t] && task_queued[t] && !task_write[t])
        seen[task_start[t][31:2]] = 1;
    return seen.size();
  endfunction

  function automatic void judge_status(logic [31:0] status);
    check(status[5:0] == queued_tasks() && status[24] == host_busy,
          $sformatf("STATUS 0x%08h: %0d tasks queued, executing %0d", status, queued_tasks(), host_busy));
    check(status[13:8] >= ready_first_lines() && status[13:8] + status[21:16] <= LINES,
          $sformatf("STATUS 0x%08h: pinned and free lines out of range", status));
    if (status[5:0] == 0)
      check(status[13:8] == 0, $sformatf("STATUS 0x%08h: lines pinned with no task queued", status));
    if (!status[24])
      check(status[13:8] <= LINES - 2, $sformatf("STATUS 0x%08h: more than %0d lines pinned with no task executing",
                                                 status, LINES - 2));
  endfunction

  task automatic check_status();
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    judge_status(status);
  endtask

  // Registers and counters in a quiet state, all requested at once
  task automatic check_registers(bit after_reset = 0);
    register_access status;
    quiesce(1);
    if (after_reset)
      void'(push_register(0, ADDR_STATUS, 0, 1, STATUS_RESET));
    void'(push_register(0, ADDR_ID));
    void'(push_register(0, ADDR_CONFIG));
    void'(push_register(0, ADDR_HIT_COUNT, 0, 1, expected_hits));
    void'(push_register(0, ADDR_MISS_COUNT));
    void'(push_register(0, ADDR_LINE_READS, 0, 1, expected_line_reads));
    void'(push_register(0, ADDR_PROGRAMS, 0, 1, expected_programs));
    void'(push_register(0, ADDR_STRAY_FILL_BEATS, 0, 1, expected_stray));
    void'(push_register(0, ADDR_DESC_REJECTS, 0, 1, expected_desc_rejects));
    void'(push_register(0, ADDR_CMD_REJECTS, 0, 1, expected_cmd_rejects));
    void'(push_register(0, ADDR_WRITE_LAST_ERRORS, 0, 1, expected_write_last_errors));
    void'(push_register(0, ADDR_QUEUED_MAP, 0, 1, queued_map()));
    void'(push_register(0, ADDR_READY_MAP));
    status = push_register(0, ADDR_STATUS);
    wait_register(status);
    judge_status(status.rdata);
  endtask

  task automatic check_reset_registers();
    check_registers(1);
  endtask

  task automatic quiesce(bit tasks_allowed = 0, int limit = 40000);
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < 40 && waited < limit) begin
      tick();
      waited++;
      if (traffic_quiet(tasks_allowed) && (tasks_allowed || host_data_programmed())
          && cycle - last_die_req_cycle > 40)
        calm++;
      else
        calm = 0;
    end
    check(calm >= 40, "traffic did not settle");
  endtask

  // Reset pulses at the spec's minimum lengths, asserted between clock edges
  task automatic pulse_core_reset(realtime length = CORE_RESET_MIN);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic pulse_fw_reset(realtime length = FW_RESET_MIN);
    fw_rst_n = 0;
    #(length);
    fw_rst_n = 1;
  endtask

  // A positive skew starts the firmware reset later, a negative one the core reset
  task automatic pulse_both_resets(realtime skew);
    fork
      begin
        if (skew < 0)
          #(-skew);
        pulse_core_reset();
      end
      begin
        if (skew > 0)
          #(skew);
        pulse_fw_reset();
      end
    join
  endtask

  task automatic jitter();
    #(real'(random_range(100, 8000)) / 1000.0);
  endtask

  // Random traffic over a region of lines
  logic [29:0] region_line;
  int region_lines = 48;
  int write_percent = 35;
  int max_read_sectors = 12;
  int max_write_sectors = 6;
  int queue_depth = 10;
  bit reject_traffic = 1;

  function automatic logic [31:0] region_block(int count);
    return {region_line, 2'b00} + random_range(0, region_lines * 4 - count);
  endfunction

  task automatic producer(longint stop);
    int start_epoch;
    start_epoch = epoch;
    while (cycle < stop && epoch == start_epoch) begin
      if (queued_tasks() < queue_depth && desc_pushed == desc_handshakes) begin
        int t;
        t = free_task();
        if (t != NONE) begin
          bit write;
          int count;
          write = chance(write_percent);
          count = random_range(1, write ? max_write_sectors : max_read_sectors);
          push_descriptor(t, write, region_block(count), count, 10'(random_word()));
          if (reject_traffic && chance(4))
            push_descriptor(t, chance(50), region_block(1), 1);
          else if (reject_traffic && chance(3) && free_task() != NONE)
            push_descriptor(free_task(), 0, region_block(1), 0);
        end
      end
      tick(random_range(1, 6));
    end
  endtask

  task automatic consumer(longint stop);
    int start_epoch;
    longint idle_since;
    start_epoch = epoch;
    idle_since = cycle;
    while (epoch == start_epoch && (cycle < stop || queued_tasks() != 0 || desc_pushed != desc_handshakes)) begin
      int t;
      bit accepted;
      t = ready_task();
      if (t != NONE) begin
        if (reject_traffic && chance(4))
          expect_reject(t, !task_write[t]);
        else if (reject_traffic && chance(2) && free_task() != NONE)
          command(free_task(), 0, accepted);
        else
          execute(t);
        idle_since = cycle;
      end else begin
        tick();
        if (queued_tasks() != 0 && cycle - idle_since > 10000) begin
          check(0, "queued tasks but none ready for 10000 cycles");
          break;
        end
      end
    end
  endtask

  task automatic traffic(int duration);
    longint stop;
    stop = cycle + duration;
    fork
      producer(stop);
      consumer(stop);
    join
  endtask

  // Lines that no earlier step of the run has touched, spread over the whole address space so that
  // every tag bit toggles. Each call reserves aligned groups of 16 lines, away from the traffic region.
  bit line_group_used [logic [25:0]];

  function automatic bit groups_free(logic [25:0] first, int groups);
    for (int g = 0; g < groups; g++)
      if (line_group_used.exists(first + g) || first + g == 26'h3FF_FFFF || (first + g) >> 8 == region_line[29:12])
        return 0;
    return 1;
  endfunction

  function automatic logic [29:0] fresh_line(int groups = 1);
    logic [25:0] first;
    do
      first = 26'(random_word());
    while (!groups_free(first, groups));
    for (int g = 0; g < groups; g++)
      line_group_used[first + g] = 1;
    return {first, 4'd0};
  endfunction

  // Queue one-sector read tasks on new lines with their fills held until two lines share a bank
  task automatic same_bank_pair(output int task_a, output int task_b);
    int tasks_used [$];
    task_a = NONE;
    task_b = NONE;
    while (task_a == NONE && tasks_used.size() < 14) begin
      int t;
      logic [29:0] line;
      int entry;
      line = fresh_line();
      hold_line[line] = 1;
      t = free_task();
      queue_task(t, 0, {line, 2'b00}, 1);
      `WAIT_UNTIL(line_read_count.exists(line), 400, "line read for a queued read task");
      entry = entry_of_line(line);
      foreach (tasks_used[i])
        if (entry != NONE && entry_of_line(task_start[tasks_used[i]][31:2]) == (entry ^ 1)) begin
          task_a = tasks_used[i];
          task_b = t;
        end
      tasks_used.push_back(t);
    end
    check(task_a != NONE, "no two lines allocated in one bank");

    // Let the other lines fill and run their tasks
    foreach (tasks_used[i])
      if (tasks_used[i] != task_a && tasks_used[i] != task_b)
        hold_line.delete(task_start[tasks_used[i]][31:2]);
    foreach (tasks_used[i])
      if (tasks_used[i] != task_a && tasks_used[i] != task_b) begin
        wait_ready(tasks_used[i]);
        execute(tasks_used[i]);
      end
  endtask

  task automatic release_line(int t);
    hold_line.delete(task_start[t][31:2]);
  endtask

  // Test sequences

  task automatic test_workload();
    step("sustained mix of read and write tasks");
    cpu_polling = 1;
    host_wr_gap_percent = 4;
    die_req_stall_percent = 10;
    // Drain beats are taken slower than the host writes, so a second line stages while the first drains
    drain_stall_percent = 60;
    fill_gap_percent = 3;
    write_percent = 40;
    max_write_sectors = 12;
    fork
      traffic(26000);
      neighbour_pauses(26000, 1200);
    join
    quiesce();
    cpu_polling = 0;
    check_registers();
    check(hit_latency_samples > 0 && sector_samples > 0, "workload gave no contention-free hit to measure");
    $display("activity: fill beats %0d and %0d, drain beats %0d and %0d, line reads %0d, programs %0d",
             fill_beats_seen[0], fill_beats_seen[1], drain_beats_seen[0], drain_beats_seen[1], expected_line_reads,
             expected_programs);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE sector_cycles %0d", sector_cycles_max);
  endtask

  // The host pauses both streams now and then, mid-sector
  task automatic neighbour_pauses(int duration, int spacing);
    longint stop;
    int start_epoch;
    stop = cycle + duration;
    start_epoch = epoch;
    while (cycle < stop && epoch == start_epoch) begin
      tick(random_range(spacing / 2, spacing));
      rd_pause_sector = ANY_SECTOR;
      rd_pause_beat = random_range(1, 126);
      rd_pause_cycles = random_range(10, 200);
      wr_pause_sector = ANY_SECTOR;
      wr_pause_beat = random_range(1, 126);
      wr_pause_cycles = random_range(10, 200);
    end
    rd_pause_sector = NONE;
    wr_pause_sector = NONE;
  endtask

  task automatic test_ports();
    logic [31:0] value;
    logic [29:0] line;
    int t;
    int entry;
    command_request request;
    int unsigned misses;
    int unsigned beats;
    logic [7:0] unmapped [8];
    logic [7:0] read_only [14];

    step("registers after reset, unmapped addresses and read-only registers");
    check_reset_registers();
    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h44, 8'h48, 8'h7C, 8'h80, 8'hFC};
    foreach (unmapped[i])
      read_register(unmapped[i], value);
    read_register(ADDR_COUNTER_CLEAR, value);
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_READY_MAP, ADDR_QUEUED_MAP, ADDR_HIT_COUNT, ADDR_MISS_COUNT,
                  ADDR_LINE_READS, ADDR_PROGRAMS, ADDR_STRAY_FILL_BEATS, ADDR_DESC_REJECTS, ADDR_CMD_REJECTS,
                  ADDR_WRITE_LAST_ERRORS, 8'h14, 8'hC0};
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    check_reset_registers();
    write_register(ADDR_CONFIG, 32'hFFFF_FFF5);
    read_register(ADDR_CONFIG, value);
    read_register(8'h07, value);
    read_register(8'h03, value);
    write_register(8'h06, 32'h0000_000B);
    read_register(ADDR_CONFIG, value);

    step("descriptors: reserved bits ignored, task in use and count 0 rejected");
    push_descriptor(3, 1, 32'h0000_1000, 2, 10'h3FF);
    wait_descriptors();
    wait_ready(3);
    queue_task(3, 0, 32'h0000_2000, 5);
    queue_task(4, 1, 32'h0000_3000, 0);
    check_registers();

    step("host commands: task not queued, wrong direction, task not ready");
    expect_reject(5, 0);
    expect_reject(3, 0);
    line = fresh_line();
    hold_line[line] = 1;
    queue_task(6, 0, {line, 2'b01}, 3);
    `WAIT_UNTIL(line_read_count.exists(line), 400, "line read for task 6");
    tick(20);
    expect_reject(6, 0);
    expect_reject(6, 1);
    hold_line.delete(line);
    wait_ready(6);
    execute(6);

    step("a descriptor and a command for its task in one cycle");
    push_descriptor(7, 1, 32'h0000_4000, 1);
    request = push_command(7, 1);
    finish_command(request);
    check(!request.accepted && request.handshake_cycle == last_desc_cycle,
          "command in the descriptor's cycle not rejected at the same edge");
    wait_ready(7);
    execute(7);
    execute(3);
    check_registers();

    step("read and write tasks from every sector offset, crossing lines");
    for (int offset = 0; offset < 4; offset++)
      read_task(free_task(), {fresh_line(), offset[1:0]}, 1 + 2 * offset);
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] first;
      line = fresh_line();
      first = {line, offset[1:0]};
      write_task(free_task(), first, 1 + 2 * offset);
      for (int read_offset = 0; read_offset < 4; read_offset++)
        read_task(free_task(), {line, read_offset[1:0]}, 2 + read_offset);
    end

    step("host write beats with host_wr_last out of place");
    host_wr_last_error_percent = 3;
    write_task(free_task(), {fresh_line(), 2'b10}, 4);
    host_wr_last_error_percent = 0;

    step("stray sectors into valid sectors of a pinned clean line, both streams in one cycle");
    line = fresh_line();
    t = free_task();
    queue_task(t, 0, {line, 2'b10}, 2);
    wait_ready(t);
    entry = entry_of_line(line);
    check(entry != NONE, "entry of a ready line unknown");
    if (entry != NONE) begin
      inject_stray(0, entry, 2, FLASH_BEATS, 1);
      inject_stray(1, entry, 0, FLASH_BEATS, 2);
      quiesce(1);
    end
    execute(t);
    check_registers();

    step("a stray run without fill_last, then a requested sector on the same stream");
    quiesce();
    line = fresh_line();
    force_stream[line] = 0;
    beats = fill_beats_seen[0];
    inject_stray_run(0, LINES - 1, 1, 17, 5);
    `WAIT_UNTIL(fill_beats_seen[0] == beats + 17, 2000, "stray run on fill0");
    read_task(free_task(), {line, 2'b00}, 4);
    force_stream.delete(line);
    check_registers();

    step("prefetch off: one line at a time, and misses counted");
    write_register(ADDR_CONFIG, 32'h0);
    read_register(ADDR_MISS_COUNT, misses);
    read_task(free_task(), {fresh_line(), 2'b00}, 12);
    read_register(ADDR_MISS_COUNT, value);
    check(value >= misses + 2, "a three-line read with prefetch off counted fewer than two misses");
    write_register(ADDR_CONFIG, 32'hF);
    read_task(free_task(), {fresh_line(), 2'b11}, 22);
    write_register(ADDR_CONFIG, 32'hA);

    step("counter clear, then counting from zero");
    quiesce();
    check_registers();
    write_register(ADDR_COUNTER_CLEAR, 32'h1234_5678);
    check_registers();
    read_task(free_task(), {fresh_line(), 2'b01}, 2);
    write_task(free_task(), {fresh_line(), 2'b00}, 1);
    expect_reject(free_task(), 1);
    queue_task(free_task(), 0, 32'h0000_5000, 0);
    quiesce();
    check_registers();

    step("the last line of the block address space, and a task of 65535 blocks cut by a reset");
    read_task(free_task(), 32'hFFFF_FFFC, 4);
    t = free_task();
    queue_task(t, 0, 32'hFFFF_0000, 65535);
    wait_ready(t);
    beats = host_rd_beats;
    request = push_command(t, 0);
    `WAIT_UNTIL(host_rd_beats >= beats + 3 * HOST_BEATS + 20, 3000, "streaming of a long task");
    check_status();
    expect_register(ADDR_QUEUED_MAP, queued_map());
    queue_task(t, 1, 32'h0000_6000, 1);
    expect_register(ADDR_DESC_REJECTS, expected_desc_rejects);
    tick(random_range(0, 50));
    jitter();
    pulse_core_reset();
    tick(8);
    check_reset_registers();
  endtask

  task automatic test_collide();
    command_request request;
    int batch [$];
    int task_a;
    int task_b;
    int t;
    int writer;
    logic [29:0] line;
    logic [29:0] other;
    int unsigned beats;
    int unsigned overlaps;

    step("two read tasks on one line share it, and it stays pinned until both have run");
    line = fresh_line();
    task_a = free_task();
    queue_task(task_a, 0, {line, 2'b01}, 2);
    task_b = free_task();
    queue_task(task_b, 0, {line, 2'b00}, 4);
    wait_ready(task_a);
    wait_ready(task_b);
    execute(task_a);
    for (int round = 0; round < 4; round++) begin
      int batch [$];
      for (int i = 0; i < 7; i++) begin
        t = free_task();
        queue_task(t, 0, {fresh_line(), 2'b00}, 1);
        batch.push_back(t);
      end
      foreach (batch[i]) begin
        wait_ready(batch[i]);
        execute(batch[i]);
      end
    end
    check(ready_sampled[task_b], "second task on a shared line lost its ready bit");
    execute(task_b);
    check(line_read_count[line] == 1, $sformatf("shared line read %0d times", line_read_count[line]));

    step("a host write to a filling line waits until the line is clean");
    line = fresh_line();
    hold_line[line] = 1;
    t = free_task();
    queue_task(t, 0, {line, 2'b00}, 4);
    `WAIT_UNTIL(line_read_count.exists(line), 400, "line read of the held line");
    writer = free_task();
    queue_task(writer, 1, {line, 2'b10}, 1);
    wait_ready(writer);
    beats = host_wr_beats;
    request_write_and_hold(writer, 300);
    check(host_wr_beats == beats, "host write to a filling line accepted beats");
    hold_line.delete(line);
    `WAIT_UNTIL(!host_busy, 4000, "write to a filling line after the fill");
    wait_ready(t);
    execute(t);

    step("a host write to a draining line waits for the drain, then drains again");
    // Drains are held only after one-sector writes, since a line may drain between the sectors of a task
    line = fresh_line();
    drain_hold = 1;
    write_task(free_task(), {line, 2'b00}, 1);
    `WAIT_UNTIL(line_programmed(line), 400, "program command of a written line");
    writer = free_task();
    queue_task(writer, 1, {line, 2'b00}, 2);
    wait_ready(writer);
    beats = host_wr_beats;
    request_write_and_hold(writer, 300);
    check(host_wr_beats == beats, "host write to a draining line accepted beats");
    drain_hold = 0;
    `WAIT_UNTIL(!host_busy, 4000, "write to a draining line after the drain");
    quiesce();
    read_task(free_task(), {line, 2'b00}, 4);

    step("reads of staged and draining sectors hit, with the program held back");
    line = fresh_line();
    drain_hold = 1;
    write_task(free_task(), {line, 2'b01}, 1);
    t = free_task();
    queue_task(t, 0, {line, 2'b01}, 1);
    wait_ready(t, 2000);
    if (ready_sampled[t]) begin
      execute(t);
      check(line_programmed(line), "drain of the read line no longer held");
    end
    drain_hold = 0;
    if (task_queued[t]) begin
      wait_ready(t);
      execute(t);
    end
    quiesce();

    step("a read that misses in a staged line: drain first, then only the missing sectors");
    line = fresh_line();
    drain_hold = 1;
    write_task(free_task(), {line, 2'b01}, 1);
    t = free_task();
    queue_task(t, 0, {line, 2'b00}, 4);
    tick(300);
    check(!line_read_count.exists(line), "line read of a staged line before its drain");
    check(!ready_sampled[t], "read task ready while its first sector is missing from a staged line");
    stray_next_partial = 1;
    drain_hold = 0;
    wait_ready(t);
    check(line_read_count.exists(line) && line_read_mask[line] == 4'b1101,
          "refill of a drained line did not ask for exactly the missing sectors");
    execute(t);
    stray_next_partial = 0;

    step("a stray copy of a landed sector while its line is still filling");
    duplicate_next_fill = 1;
    read_task(free_task(), {fresh_line(), 2'b00}, 4);
    check(!duplicate_next_fill, "duplicate sector was not sent");

    step("a fill and a host read in one bank");
    same_bank_pair(task_a, task_b);
    release_line(task_a);
    wait_ready(task_a);
    overlaps = fill_host_overlaps;
    fill_gap_percent = 30;
    request_read_releasing(task_a, task_b);
    fill_gap_percent = 0;
    check(fill_host_overlaps > overlaps, "no fill beat met a host read in one bank");
    wait_ready(task_b);
    execute(task_b);

    step("two fill streams in one bank");
    same_bank_pair(task_a, task_b);
    route_line(task_start[task_a][31:2], 0);
    route_line(task_start[task_b][31:2], 1);
    overlaps = fill1_stalls;
    release_line(task_a);
    release_line(task_b);
    wait_ready(task_a);
    wait_ready(task_b);
    check(fill1_stalls > overlaps, "fill1 was never held back by fill0 in one bank");
    execute(task_a);
    execute(task_b);

    step("a drain read and a host read in one bank");
    same_bank_pair(task_a, task_b);
    release_line(task_a);
    release_line(task_b);
    wait_ready(task_a);
    wait_ready(task_b);
    drain_hold = 1;
    other = task_start[task_b][31:2];
    write_task(free_task(), {other, 2'b00}, 1);
    `WAIT_UNTIL(line_programmed(other), 400, "program of the partner line");
    overlaps = drain_host_overlaps;
    request_read_releasing_drain(task_a);
    check(drain_host_overlaps > overlaps, "no drain beat met a host read in one bank");
    execute(task_b);
    quiesce();

    step("a sector write paused by the host: no drain until the sector is complete");
    line = fresh_line();
    wr_pause_sector = 1;
    wr_pause_beat = 64;
    wr_pause_cycles = 400;
    write_task(free_task(), {line, 2'b00}, 3);
    wr_pause_sector = 0;
    wr_pause_beat = 100;
    wr_pause_cycles = 300;
    write_task(free_task(), {fresh_line(), 2'b10}, 2);
    wr_pause_sector = NONE;
    quiesce();
    read_task(free_task(), {line, 2'b00}, 4);

    step("model counterexample 2: a read of a draining line with a sector missing");
    line = fresh_line();
    drain_hold = 1;
    write_task(free_task(), {line, 2'b00}, 1);
    `WAIT_UNTIL(line_programmed(line), 400, "program of the written line");
    t = free_task();
    queue_task(t, 0, {line, 2'b00}, 2);
    tick(200);
    request = ready_sampled[t] ? push_command(t, 0) : null;
    tick(200);
    drain_hold = 0;
    if (request == null) begin
      wait_ready(t);
      request = push_command(t, 0);
    end
    finish_command(request);
    check(request.complete, "read of a drained line with a missing sector did not complete");
    check(line_read_mask.exists(line) && line_read_mask[line] == 4'b1110,
          "refill after the drain did not ask for exactly the missing sectors");

    step("model confirmation C1: two allocations in consecutive cycles");
    task_a = free_task();
    push_descriptor(task_a, 0, {fresh_line(), 2'b00}, 1);
    task_b = other_free_task(task_a);
    push_descriptor(task_b, 0, {fresh_line(), 2'b00}, 1);
    wait_descriptors();
    batch.push_back(task_a);
    batch.push_back(task_b);
    run_batch(batch);

    step("a staged sector rewritten and paused while both drain engines come free");
    // Two held drains keep both engines busy, so the written line stays staged until the rewrite starts
    drain_hold = 1;
    write_task(free_task(), {fresh_line(), 2'b00}, 1);
    write_task(free_task(), {fresh_line(), 2'b00}, 1);
    line = fresh_line();
    write_task(free_task(), {line, 2'b00}, 2);
    check(!line_programmed(line), "line drained while both drain engines were busy");
    writer = free_task();
    queue_task(writer, 1, {line, 2'b00}, 2);
    wait_ready(writer);
    wr_pause_sector = 0;
    wr_pause_beat = 64;
    wr_pause_cycles = 500;
    request = push_command(writer, 1);
    `WAIT_UNTIL(wr_pausing, 400, "rewrite paused in mid-sector");
    drain_hold = 0;
    finish_command(request);
    wr_pause_sector = NONE;
    quiesce();
    read_task(free_task(), {line, 2'b00}, 2);

    check_registers();
  endtask

  function automatic bit line_programmed(logic [29:0] line);
    foreach (programs[i])
      if (programs[i].line == line && !programs[i].complete)
        return 1;
    return 0;
  endfunction

  // Command a write task and give it a number of cycles
  task automatic request_write_and_hold(int t, int cycles);
    command_request request;
    request = push_command(t, 1);
    `WAIT_UNTIL(request.done, 400, "write command taken");
    check(request.accepted, "write command rejected");
    tick(cycles);
  endtask

  // Run a read task and release the partner line's fill during its stream
  task automatic request_read_releasing(int reader, int partner);
    command_request request;
    request = push_command(reader, 0);
    `WAIT_UNTIL(request.done, 400, "read command taken");
    release_line(partner);
    finish_command(request);
  endtask

  task automatic request_read_releasing_drain(int reader);
    command_request request;
    request = push_command(reader, 0);
    `WAIT_UNTIL(request.done, 400, "read command taken");
    drain_hold = 0;
    finish_command(request);
  endtask

  task automatic test_latency();
    int t;
    int background [$];
    int unsigned target;
    step("hit latency with the task SRAM and directory contended");
    for (int round = 0; round < 24; round++) begin
      int offset;
      command_request request;
      t = free_task();
      queue_task(t, 0, {fresh_line(), 2'b00}, 6);
      wait_ready(t);
      quiesce(1);

      // Fills pause while the first sector streams, so the bank stays free
      fill_pause = 1;
      offset = round % 6 - 2;
      if (offset <= 0) begin
        background.push_back(free_task());
        push_descriptor(background[$], 0, {fresh_line(), 2'b00}, 5);
        tick(-offset);
        request = push_command(t, 0);
      end else begin
        request = push_command(t, 0);
        tick(offset);
        background.push_back(free_task());
        push_descriptor(background[$], 0, {fresh_line(), 2'b00}, 5);
      end
      `WAIT_UNTIL(request.done, 400, "read command taken");
      target = host_rd_beats + HOST_BEATS;
      `WAIT_UNTIL(host_rd_beats >= target, 2000, "first sector streamed");
      fill_pause = 0;
      finish_command(request);

      if (background.size() >= 4) begin
        foreach (background[i]) begin
          wait_ready(background[i]);
          execute(background[i]);
        end
        background.delete();
      end
    end
    foreach (background[i]) begin
      wait_ready(background[i]);
      execute(background[i]);
    end
    check(hit_latency_samples >= 20, $sformatf("only %0d contention-free hits measured", hit_latency_samples));
    check(sector_samples >= 20, $sformatf("only %0d contention-free sectors measured", sector_samples));
    quiesce();
    check_registers();
  endtask

  task automatic test_evict();
    logic [29:0] lines [24];
    int allocation_start [2];
    int unsigned programs_before;
    int age_order [$];
    step("write a line, evict it, read it back");
    write_register(ADDR_CONFIG, 32'h0);
    for (int round = 0; round < 4; round++) begin
      logic [29:0] line;
      longint written;
      line = fresh_line();
      drain_stall_percent = round % 2 ? 70 : 0;
      write_task(free_task(), {line, 2'b00} + round % 3, 4 - round % 3);
      written = cycle;

      // Fill the buffer with other lines
      for (int batch = 0; batch < 4; batch++) begin
        int readers [$];
        for (int i = 0; i < 7; i++) begin
          readers.push_back(free_task());
          queue_task(readers[$], 0, {fresh_line(), 2'b11}, 1);
        end
        foreach (readers[i]) begin
          wait_ready(readers[i]);
          execute(readers[i]);
        end
      end
      read_task(free_task(), {line, 2'b00}, 4);
      check(line_read_count.exists(line) && line_read_cycle[line] > written,
            "written line was not evicted and read back from flash");
    end
    drain_stall_percent = 0;

    step("every entry: allocation order, a second task on each resident line, a write hit and a staged hit");
    quiesce();
    for (int round = 0; round < 2; round++) begin
      allocation_start[round] = line_read_entries.size();
      for (int batch = 0; batch < 3; batch++) begin
        int first_tasks [$];
        int second_tasks [$];
        for (int i = 0; i < 8; i++) begin
          lines[batch * 8 + i] = fresh_line();
          first_tasks.push_back(free_task());
          queue_task(first_tasks[$], 0, {lines[batch * 8 + i], 2'(random_word())}, 1);
        end
        foreach (first_tasks[i])
          wait_ready(first_tasks[i]);
        for (int i = 0; i < 8; i++) begin
          second_tasks.push_back(free_task());
          queue_task(second_tasks[$], 0, {lines[batch * 8 + i], 2'(random_word())}, 1);
        end
        foreach (second_tasks[i])
          wait_ready(second_tasks[i]);
        for (int i = 0; i < 8; i++)
          check(line_read_count[lines[batch * 8 + i]] == 1,
                $sformatf("line 0x%08h read again for a second task while pinned", lines[batch * 8 + i]));
        foreach (first_tasks[i]) begin
          execute(first_tasks[i]);
          execute(second_tasks[i]);
        end
      end
    end

    // With every entry clean and unpinned, the second round's lines take the entries in the order in
    // which the first round brought its lines in
    check(line_read_entries.size() == allocation_start[1] + LINES && allocation_start[1] == allocation_start[0] + LINES,
          "each new line of the allocation rounds was not read exactly once");
    if (line_read_entries.size() == allocation_start[1] + LINES) begin
      bit used [int];
      for (int i = 0; i < LINES; i++) begin
        used[line_read_entries[allocation_start[0] + i]] = 1;
        check(line_read_entries[allocation_start[1] + i] == line_read_entries[allocation_start[0] + i],
              $sformatf("allocation %0d took entry %0d, the least recently allocated clean entry is %0d", i,
                        line_read_entries[allocation_start[1] + i], line_read_entries[allocation_start[0] + i]));
      end
      check(used.size() == LINES, "24 allocations in a row did not use every entry");
    end

    // Drains are held, so each written sector stays in a STAGED or DRAINING line for the read. Half
    // the lines at a time, so that clean lines stay free for any allocation.
    programs_before = expected_programs;
    for (int half = 0; half < 2; half++) begin
      drain_hold = 1;
      for (int i = half * 12; i < half * 12 + 12; i++) begin
        int reader;
        write_task(free_task(), {lines[i], 2'(i)}, 1);
        reader = free_task();
        queue_task(reader, 0, {lines[i], 2'(i)}, 1);
        wait_ready(reader, 2000);
        execute(reader);
      end
      drain_hold = 0;
      quiesce();
    end
    check(expected_programs == programs_before + LINES, $sformatf("%0d program commands for the %0d written lines",
                                                                  expected_programs - programs_before, LINES));

    // A write-allocated sector is valid once written, so its read needs no drain. The 24 new lines
    // take every entry and evict the lines written above.
    step("every entry: a write-allocated sector read back before its drain");
    for (int half = 0; half < 2; half++) begin
      drain_hold = 1;
      for (int i = 0; i < 12; i++) begin
        logic [29:0] line;
        int reader;
        line = fresh_line();
        write_task(free_task(), {line, 2'(i)}, 1);
        reader = free_task();
        queue_task(reader, 0, {line, 2'(i)}, 1);
        wait_ready(reader, 2000);
        execute(reader);
      end
      drain_hold = 0;
      quiesce();
    end

    step("every entry: written lines read back from flash after their eviction");
    for (int i = 0; i < LINES; i++) begin
      int reads;
      reads = line_read_count[lines[i]];
      read_task(free_task(), {lines[i], 2'(i)}, 1);
      check(line_read_count[lines[i]] == reads + 1,
            $sformatf("written line 0x%08h not read again from flash after its eviction", lines[i]));
    end
    quiesce();

    // Every line but three is pinned, so each new line must take the oldest of those three. The
    // line released after each allocation is drawn at random, so that many pairs of entries meet
    // as the oldest two.
    step("victim choice among three unpinned lines, 21 pinned");
    begin
      int pin_task [int];
      for (int i = line_read_entries.size() - LINES; i < line_read_entries.size(); i++)
        age_order.push_back(line_read_entries[i]);
      for (int i = 3; i < LINES; i++) begin
        pin_task[age_order[i]] = free_task();
        queue_task(pin_task[age_order[i]], 0, {entry_line[age_order[i]], 2'b11}, 1);
      end
      foreach (pin_task[e])
        wait_ready(pin_task[e], 2000);

      for (int round = 0; round < LINES; round++) begin
        int expected;
        int taken;
        int reader;
        int released;
        int pinned [$];
        logic [29:0] line;
        expected = NONE;
        for (int i = 0; i < LINES && expected == NONE; i++)
          if (!pin_task.exists(age_order[i]))
            expected = age_order[i];

        line = fresh_line();
        reader = free_task();
        queue_task(reader, 0, {line, 2'b11}, 1);
        wait_ready(reader, 2000);
        taken = entry_of_line(line);
        check(taken == expected, $sformatf("new line took entry %0d, the least recently allocated unpinned one is %0d",
                                           taken, expected));
        if (taken == NONE)
          break;
        for (int i = 0; i < age_order.size(); i++)
          if (age_order[i] == taken)
            age_order.delete(i);
        age_order.push_back(taken);
        pin_task[taken] = reader;

        foreach (pin_task[e])
          pinned.push_back(e);
        released = pinned[random_word() % pinned.size()];
        execute(pin_task[released]);
        pin_task.delete(released);
      end
      run_ready_tasks();
      quiesce();
    end

    victim_pairs(age_order);

    step("mixed traffic over a region larger than the buffer, prefetch off");
    region_line = fresh_line(3);
    region_lines = 40;
    write_percent = 50;
    traffic(5000);
    quiesce();
    check_registers();
  endtask

  // The two least recently allocated entries among the open ones
  function automatic void oldest_two(int age_order [$], bit open [LINES], output int first, output int second);
    first = NONE;
    second = NONE;
    foreach (age_order[i])
      if (open[age_order[i]]) begin
        if (first == NONE)
          first = age_order[i];
        else if (second == NONE)
          second = age_order[i];
      end
  endfunction

  // Every ordered pair of entries as the two oldest candidates of an allocation. With 21 lines
  // pinned, a new line takes the oldest of the three open entries, whose order the bench follows
  // in age_order. Each round then releases one pinned line, chosen so that the next two rounds
  // meet pairs not yet met where it can, and ends once all 552 pairs have been met.
  task automatic victim_pairs(ref int age_order [$]);
    int pin_task [int];
    bit open [LINES];
    bit met [LINES][LINES];
    int pairs;
    int rounds;
    step("victim choice for every ordered pair of entries as the two oldest unpinned ones");
    for (int i = 0; i < LINES; i++)
      open[age_order[i]] = i < 3;
    for (int i = 3; i < LINES; i++) begin
      pin_task[age_order[i]] = free_task();
      queue_task(pin_task[age_order[i]], 0, {entry_line[age_order[i]], 2'b10}, 1);
    end
    foreach (pin_task[e])
      wait_ready(pin_task[e], 2000);

    pairs = 0;
    rounds = 0;
    while (pairs < LINES * (LINES - 1) && rounds < 1200) begin
      int oldest;
      int second;
      int taken;
      int reader;
      int freed;
      int best_score;
      int best [$];
      logic [29:0] line;

      // allocation
      oldest_two(age_order, open, oldest, second);
      line = fresh_line();
      reader = free_task();
      queue_task(reader, 0, {line, 2'b00}, 1);
      `WAIT_UNTIL(line_read_count.exists(line), 400, "line read for a new line");
      taken = entry_of_line(line);
      check(taken == oldest, $sformatf("new line took entry %0d, the oldest two unpinned entries are %0d and %0d",
                                       taken, oldest, second));
      if (taken != oldest)
        break;
      if (!met[oldest][second])
        pairs++;
      met[oldest][second] = 1;
      rounds++;
      for (int i = 0; i < age_order.size(); i++)
        if (age_order[i] == taken)
          age_order.delete(i);
      age_order.push_back(taken);
      open[taken] = 0;
      pin_task[taken] = reader;

      // release, looking two rounds ahead
      best_score = -1;
      foreach (pin_task[d]) begin
        int score;
        int first_next;
        int second_next;
        int after [$];
        if (d == taken)
          continue;
        open[d] = 1;
        oldest_two(age_order, open, first_next, second_next);
        score = met[first_next][second_next] ? 0 : 2;
        after = age_order;
        for (int i = 0; i < after.size(); i++)
          if (after[i] == first_next)
            after.delete(i);
        after.push_back(first_next);
        open[first_next] = 0;
        foreach (pin_task[other]) begin
          int first_later;
          int second_later;
          if (other == d || other == taken || score % 2 == 1)
            continue;
          open[other] = 1;
          oldest_two(after, open, first_later, second_later);
          if (!met[first_later][second_later] && !(first_later == first_next && second_later == second_next))
            score++;
          open[other] = 0;
        end
        if (d != first_next) begin
          open[first_next] = 1;
          open[d] = 0;
        end else begin
          open[d] = 0;
        end
        if (score > best_score) begin
          best_score = score;
          best.delete();
        end
        if (score == best_score)
          best.push_back(d);
      end
      freed = best[random_word() % best.size()];
      wait_ready(pin_task[freed], 2000);
      execute(pin_task[freed]);
      pin_task.delete(freed);
      open[freed] = 1;
    end
    check(pairs == LINES * (LINES - 1), $sformatf("%0d of the %0d ordered pairs of entries met as the oldest two in %0d rounds",
                                                  pairs, LINES * (LINES - 1), rounds));
    run_ready_tasks();
    quiesce();
  endtask

  task automatic core_reset_round(int kind);
    int start_epoch;
    int t;
    command_request request;
    int stray_beats;

    start_epoch = epoch;
    write_percent = kind == 1 || kind == 3 || kind == 4 ? 70 : 35;
    step($sformatf("core reset in mid-%s", kind == 0 ? "fill" : kind == 1 ? "drain" : kind == 2 ? "host read"
                   : kind == 3 ? "host write" : "fill with a fill1 beat waiting in the edge buffer"));
    fork
      traffic(20000);
      begin
        case (kind)
          0: `WAIT_UNTIL(fill_progress[0] > 20 || fill_progress[1] > 20, 12000, "a fill in mid-sector");
          1: `WAIT_UNTIL(drain_progress[0] > 30 || drain_progress[1] > 30, 12000, "a drain in mid-sector");
          2: `WAIT_UNTIL(host_busy && !task_write[current_executing()] && host_rd_beats % HOST_BEATS > 40,
                      12000, "a host read in mid-sector");
          3: `WAIT_UNTIL(host_busy && task_write[current_executing()] && host_wr_beats % HOST_BEATS > 40,
                      12000, "a host write in mid-sector");
          default: `WAIT_UNTIL(rst_n && edges_after_release == 4 && !fill1_ready, 12000,
                            "fill1 back-pressured with a second beat taken");
        endcase

        // A low fill1_ready means that the edge buffer holds its second beat, so the reset must
        // come before the next edge to catch it there
        if (kind != 4)
          jitter();
        rst_n = 0;
        #(CORE_RESET_MIN);

        // Every core port is offered a transfer from the first edge after the reset
        t = random_range(0, TASKS - 1);
        push_descriptor(t, 1, {fresh_line(), 2'b00}, 1);
        request = push_command(t, 1);
        stray_beats = random_range(1, 8);
        inject_stray(0, random_range(0, LINES - 1), 1, stray_beats, 3);
        inject_stray(1, random_range(0, LINES - 1), 2, stray_beats, 4);
        rst_n = 1;
      end
    join
    tick(8);
    step("first cycle after a core reset");
    check(last_desc_cycle == release_cycle + 3 && request.done && request.handshake_cycle == release_cycle + 3
          && fill_first_beat_cycle[0] == release_cycle + 3 && fill_first_beat_cycle[1] == release_cycle + 3,
          "core ports did not take their transfers in the first cycle after reset");
    check(!request.accepted, "command in its descriptor's cycle accepted after reset");
    quiesce(1);
    check_registers();
    execute(t);
    step("traffic after a core reset");
    traffic(1500);
    quiesce();
    check_registers();
  endtask

  function automatic int current_executing();
    for (int t = 0; t < TASKS; t++)
      if (task_executing[t])
        return t;
    return 0;
  endfunction

  task automatic test_core_reset();
    fill_gap_percent = 20;
    drain_stall_percent = 30;
    host_rd_stall_percent = 10;
    region_lines = 40;
    for (int round = 0; round < 8; round++)
      core_reset_round(round % 4);
    core_reset_round(4);
  endtask

  task automatic test_fw_reset();
    step("firmware resets in mid-traffic");
    write_register(ADDR_CONFIG, 32'h5);
    cpu_polling = 1;
    fork
      traffic(9000);
      for (int i = 0; i < 10; i++) begin
        tick(random_range(300, 800));
        jitter();
        pulse_fw_reset();
      end
    join
    cpu_polling = 0;
    quiesce();
    check_registers();

    step("a firmware reset at each offset of an access, then a new access at once");
    for (int offset = 0; offset < 64; offset++) begin
      register_access aborted;
      register_access next;
      logic [3:0] previous;
      logic [3:0] written;
      previous = config_value;
      written = 4'(random_word());
      aborted = new();
      aborted.write = offset % 4 != 0;
      aborted.address = aborted.write ? ADDR_CONFIG : ADDR_ID;
      aborted.wdata = {28'd0, written};
      register_requests.push_back(aborted);
      `WAIT_UNTIL(cpu_phase != 0, 40, "register request raised");
      tick(offset / 2);
      #(offset % 2 ? clk_period / 2 : 0.0);
      jitter();
      fw_rst_n = 0;
      #(FW_RESET_MIN);
      fw_rst_n = 1;
      if (!aborted.done || aborted.aborted) begin
        next = new();
        next.address = ADDR_CONFIG;
        next.any_value = 1;
        register_requests.push_back(next);
        `WAIT_UNTIL(next.done, 600, "first access after a firmware reset");
        check(!next.err && (next.rdata == previous || aborted.write && next.rdata == written),
              $sformatf("CONFIG 0x%08h after a firmware reset, expected 0x%0h or 0x%0h", next.rdata, previous, written));
        config_value = next.rdata[3:0];
      end
      `WAIT_UNTIL(cpu_phase == 0 && register_requests.size() == 0, 100, "register port idle");
    end
    check_registers();
  endtask

  task automatic test_reg_reset();
    traffic(1500);
    quiesce();

    step("core reset in each phase of the handshake: raised, waiting, acknowledged, released");
    for (int phase = 0; phase < 8; phase++)
      for (int write = 0; write < 2; write++) begin
        register_access access;
        access = new();
        access.write = write;
        access.address = write ? ADDR_CONFIG : ADDR_ID;
        access.wdata = 32'h3;
        access.hold_cycles = phase >= 6 ? 3 : 0;
        register_requests.push_back(access);
        `WAIT_UNTIL(cpu_phase != 0, 40, "register request raised");
        case (phase)
          0, 1, 2, 3, 4, 5: fw_tick(phase);
          6: `WAIT_UNTIL(cpu_phase == 2, 60, "register acknowledge");
          default: begin
            `WAIT_UNTIL(cpu_phase == 2, 60, "register acknowledge");
            `WAIT_UNTIL(cpu_phase == 3, 60, "register request dropped");
          end
        endcase
        jitter();
        fork
          pulse_core_reset();
          begin
            #(2 * FW_PERIOD);
            void'(push_register(0, ADDR_ID));
            wait_register(push_register(1, ADDR_CONFIG, 7));
          end
        join
        `WAIT_UNTIL(access.done, 100, "register access across a core reset");
        wait_register(push_register(0, ADDR_STATUS));
        fw_tick(6);
        expect_register(ADDR_CONFIG, 32'hA);
        check_reset_registers();
      end

    step("core reset, then both resets, at each clk offset of a crossing");
    for (int both = 0; both < 2; both++)
      for (int offset = 0; offset < 40; offset++) begin
        register_access access;
        access = new();
        access.write = offset % 3 == 1;
        access.address = access.write ? ADDR_CONFIG : (offset % 3 == 0 ? ADDR_ID : ADDR_CONFIG);
        access.wdata = 32'h6;
        register_requests.push_back(access);
        `WAIT_UNTIL(cpu_phase != 0, 40, "register request raised");
        tick(offset);
        jitter();
        if (both)
          pulse_both_resets(real'(random_range(0, 30000)) / 1000.0 - 15.0);
        else
          pulse_core_reset();
        `WAIT_UNTIL(access.done, 100, "register access across a reset");
        expect_register(ADDR_CONFIG, 32'hA);
      end
    check_reset_registers();
  endtask

  task automatic test_both_resets();
    cpu_polling = 1;
    host_rd_stall_percent = 10;
    drain_stall_percent = 20;
    for (int round = 0; round < 4; round++) begin
      step($sformatf("both resets from a random state, round %0d", round));
      fork
        traffic(6000);
        begin
          tick(random_range(800, 3000));
          jitter();
          pulse_both_resets(real'(random_range(0, 40000)) / 1000.0 - 20.0);
        end
      join
      cpu_polling = 0;
      tick(8);
      `WAIT_UNTIL(cpu_phase == 0, 200, "register port idle");
      check_reset_registers();
      cpu_polling = 1;
      traffic(800);
      quiesce();
    end
    cpu_polling = 0;
    `WAIT_UNTIL(cpu_phase == 0, 200, "register port idle");
    check_registers();
  endtask

  task automatic test_backpressure();
    step("back-pressure on every stream");
    write_register(ADDR_CONFIG, 32'hF);
    host_rd_stall_percent = 40;
    host_wr_gap_percent = 30;
    die_req_stall_percent = 60;
    drain_stall_percent = 50;
    fill_gap_percent = 30;
    read_latency_min = 10;
    read_latency_max = 120;
    cpu_polling = 1;
    fork
      traffic(14000);
      neighbour_pauses(14000, 800);
    join
    cpu_polling = 0;
    quiesce();
    check_registers();
  endtask

  task automatic test_full();
    int long_task;
    int singles [$];
    int ready_lines;

    step("a long read that misses while the buffer is full of promised lines");
    long_task = free_task();
    queue_task(long_task, 0, {fresh_line(), 2'b00}, 16);
    wait_ready(long_task);
    for (int i = 0; i < 26; i++) begin
      singles.push_back(free_task());
      queue_task(singles[$], 0, {fresh_line(), 2'b01}, 1);
    end
    quiesce(1);
    ready_lines = ready_first_lines();
    check(ready_lines <= LINES - 2, $sformatf("%0d lines promised to waiting tasks", ready_lines));
    check_status();
    write_task(free_task(), {fresh_line(), 2'b00}, 4);
    execute(long_task);
    run_ready_tasks();
    quiesce();
    check_registers();

    step("a full task queue: 25 reads and 7 writes of two lines each");
    for (int i = 0; i < TASKS; i++) begin
      int offset;
      offset = random_range(0, 3);
      push_descriptor(i, i >= 25, {fresh_line(), offset[1:0]}, 8 - offset - random_range(0, 3));
      wait_descriptors();
    end
    queue_task(random_range(0, TASKS - 1), 0, {fresh_line(), 2'b00}, 1);
    check(queued_tasks() == TASKS, "task queue not full");
    check_registers();
    run_ready_tasks();
    quiesce();
    check_registers();
  endtask

  // Cases from the protocol models' findings (DR-14 to DR-19)

  task automatic read_pinned(output int pinned);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    pinned = status[13:8];
  endtask

  // With die_req held, one-sector read tasks on new lines fill the die queue. An allocation that
  // finds no room takes no pin, so the pinned count in STATUS stops at the number of requests the
  // block can hold, which is what the bench calls the queue depth.
  task automatic hold_die_requests(int count, ref int batch [$]);
    die_req_hold = 1;
    for (int i = 0; i < count; i++) begin
      batch.push_back(free_task());
      queue_task(batch[$], 0, {fresh_line(), 2'b00}, 1);
    end
    tick(150);
  endtask

  task automatic release_die_requests(ref int batch [$]);
    die_req_hold = 0;
    die_req_credit = 0;
    run_batch(batch);
  endtask

  task automatic measure_queue_depth(output int depth);
    int batch [$];
    step("die queue depth from the pinned count, with die_req held");
    quiesce();
    hold_die_requests(10, batch);
    read_pinned(depth);
    check(depth >= 1 && depth < 10, $sformatf("%0d lines pinned by 10 waiting allocations with die_req held", depth));
    if (depth < 1 || depth >= 10)
      depth = 4;
    $display("%s: die queue depth %0d", test, depth);
    release_die_requests(batch);
    quiesce();
  endtask

  // A written sector, drained, leaves its line CLEAN with the other three sectors missing
  task automatic drained_partial_line(output logic [29:0] line, input logic [1:0] sector);
    line = fresh_line();
    write_task(free_task(), {line, sector}, 1);
    quiesce();
  endtask

  task automatic check_refill_mask(logic [29:0] line, logic [3:0] missing);
    check(line_read_mask.exists(line) && line_read_mask[line] == missing,
          $sformatf("refill of line 0x%08h asked for sectors %04b, expected %04b", line,
                    line_read_mask.exists(line) ? line_read_mask[line] : 4'b0000, missing));
  endtask

  task automatic test_refill_full_queue();
    int batch [$];
    int depth;
    int pinned;
    int reader;
    logic [29:0] line;

    measure_queue_depth(depth);

    // Rounds 0 and 1 fill the queue exactly, rounds 2 and 3 leave one allocation waiting beside
    // the refill. Odd rounds read from the written sector, which is valid but still needs the refill.
    for (int round = 0; round < 4; round++) begin
      step($sformatf("refill of a drained line while the die queue is full, round %0d", round));
      drained_partial_line(line, 2'b00);
      hold_die_requests(depth + round / 2, batch);
      reader = free_task();
      queue_task(reader, 0, {line, round % 2 ? 2'b00 : 2'b01}, 2);
      tick(200);
      read_pinned(pinned);
      check(pinned == depth, $sformatf("%0d lines pinned with the die queue full of %0d requests", pinned, depth));
      check(!ready_sampled[reader], "read task ready on a line whose refill found the die queue full");
      release_die_requests(batch);
      wait_ready(reader);
      check_refill_mask(line, 4'b1110);
      execute(reader);
      quiesce();
    end

    step("refill with four read tasks waiting on held die requests");
    drained_partial_line(line, 2'b00);
    hold_die_requests(4, batch);
    reader = free_task();
    queue_task(reader, 0, {line, 2'b01}, 1);
    tick(50);
    release_die_requests(batch);
    wait_ready(reader);
    check_refill_mask(line, 4'b1110);
    execute(reader);
    quiesce();
    check_registers();
  endtask

  task automatic test_shared_promise();
    int singles [$];
    int sharers [$];
    int long_task;
    int writer;
    int pinned;
    logic [29:0] line;
    command_request request;
    int unsigned beats;

    step("21 promised lines and a read task held in the first of its three pinned lines");
    for (int i = 0; i < LINES - 3; i++) begin
      singles.push_back(free_task());
      queue_task(singles[$], 0, {fresh_line(), 2'b00}, 1);
    end
    foreach (singles[i])
      wait_ready(singles[i]);
    long_task = free_task();
    line = fresh_line();
    queue_task(long_task, 0, {line, 2'b00}, 12);
    wait_ready(long_task);
    beats = host_rd_beats;
    request = push_command(long_task, 0);
    `WAIT_UNTIL(host_rd_beats > beats, 400, "first beat of the long task");
    rd_hold = 1;

    // The executing task pins the lines ahead of it up to the prefetch depth, so all 24 are pinned
    pinned = 0;
    for (int i = 0; i < 40 && pinned != LINES; i++)
      read_pinned(pinned);
    check(pinned == LINES, $sformatf("%0d lines pinned with 21 promises and an executing task at depth 2", pinned));

    step("promises on lines that only the executing task holds are refused");
    for (int i = 0; i < 3; i++) begin
      sharers.push_back(free_task());
      queue_task(sharers[$], 0, {30'(line + i), 2'b00}, 1);
    end
    tick(300);
    foreach (sharers[i])
      check(!ready_sampled[sharers[i]], $sformatf("task %0d became ready with every entry pinned", sharers[i]));
    rd_hold = 0;
    finish_command(request);

    step("once the executing task is done, promises hold at most 22 lines and a write finds a line");
    quiesce(1);
    check_status();
    writer = free_task();
    queue_task(writer, 1, {fresh_line(), 2'b00}, 1);
    wait_ready(writer);
    request = push_command(writer, 1);
    finish_command(request, 2000);

    // A write that found no line hangs the host streams, so a core reset clears the way
    if (host_busy) begin
      jitter();
      pulse_core_reset();
      tick(8);
    end
    run_ready_tasks();
    quiesce();
    check_registers();
  endtask

  task automatic test_drain_write_race();
    int batch [$];
    int depth;
    int first;
    int second;
    logic [29:0] line;
    command_request request;
    command_request follower;

    step("a second write to a line commanded 0 to 3 cycles after the first write completes");
    for (int delay = 0; delay < 4; delay++) begin
      line = fresh_line();
      first = free_task();
      queue_task(first, 1, {line, 2'b00}, 1);
      second = free_task();
      queue_task(second, 1, {line, 2'b01}, 1);
      wait_ready(second);
      request = push_command(first, 1);
      if (delay == 0)
        follower = push_command(second, 1);
      `WAIT_UNTIL(request.complete, 2000, "first write task");
      if (delay > 0) begin
        tick(delay - 1);
        follower = push_command(second, 1);
      end
      finish_command(follower);
      quiesce();
      read_task(free_task(), {line, 2'b00}, 2);
    end

    measure_queue_depth(depth);

    // The written line waits for room in the die queue to drain. Releasing die_req at each offset
    // from the second write's command moves the drain start across that write's lookup.
    for (int offset = -4; offset <= 8; offset++) begin
      step($sformatf("drain start as die_req is released %0d cycles after a second write's command", offset));
      line = fresh_line();
      hold_die_requests(depth, batch);
      write_task(free_task(), {line, 2'b00}, 1);
      second = free_task();
      queue_task(second, 1, {line, offset % 2 ? 2'b01 : 2'b00}, 1);
      wait_ready(second);
      if (offset < 0) begin
        die_req_hold = 0;
        tick(-offset);
        request = push_command(second, 1);
      end else begin
        request = push_command(second, 1);
        tick(offset);
        die_req_hold = 0;
      end
      finish_command(request);
      release_die_requests(batch);
      quiesce();
      read_task(free_task(), {line, 2'b00}, 2);
    end
    check_registers();
  endtask

  task automatic test_refill_drain_slot();
    int batch [$];
    int depth;
    int reader;
    int writer;
    logic [29:0] line;
    logic [29:0] staged;
    command_request request;
    int unsigned beats;

    step("a refill queued around the last beat of a write that will drain, three requests held");
    for (int offset = -2; offset <= 3; offset++) begin
      drained_partial_line(line, 2'b00);
      hold_die_requests(3, batch);
      staged = fresh_line();
      writer = free_task();
      queue_task(writer, 1, {staged, 2'b00}, 1);
      wait_ready(writer);
      beats = host_wr_beats;
      request = push_command(writer, 1);
      `WAIT_UNTIL(host_wr_beats >= beats + HOST_BEATS + (offset < 0 ? offset : 0), 2000, "host write beats");
      if (offset > 0)
        tick(offset);
      reader = other_free_task(writer);
      push_descriptor(reader, 0, {line, 2'b01}, 1);
      tick(50);
      die_req_hold = 0;
      wait_descriptors();
      finish_command(request);
      release_die_requests(batch);
      wait_ready(reader);
      execute(reader);
      check_refill_mask(line, 4'b1110);
      quiesce();
    end

    measure_queue_depth(depth);

    // One read task at prefetch depth 7 that wants a line more than the queue holds keeps it
    // full, so the prefetcher looks up every few cycles, for that task's next line or for the
    // refill of a drained line. One request is let through at each offset from the last beat of
    // a write whose line then wants to drain, so the drain start meets those lookups at a single
    // free slot. A lost request shows as a refill that never lands, a write never programmed, or
    // a pinned line of the long task that was never read. A core reset then clears the long task.
    for (int round = 0; round < 8; round++) begin
      int filler;
      int offset;
      int pinned;
      int filler_reads;
      logic [29:0] filler_line;
      offset = round % 8 - 3;
      step($sformatf("one die queue slot freed %0d cycles after the last beat of a write, lookups waiting", offset));
      write_register(ADDR_CONFIG, 32'hF);
      drained_partial_line(line, 2'b00);
      die_req_hold = 1;
      filler_line = fresh_line();
      filler = free_task();
      queue_task(filler, 0, {filler_line, 2'b11}, 4 * (depth - 1) + 2);
      tick(150);
      reader = free_task();
      queue_task(reader, 0, {line, 2'b01}, 1);
      staged = fresh_line();
      writer = free_task();
      queue_task(writer, 1, {staged, 2'b00}, 1);
      wait_ready(writer);
      beats = host_wr_beats;
      request = push_command(writer, 1);
      `WAIT_UNTIL(host_wr_beats >= beats + HOST_BEATS + (offset < 0 ? offset : 0), 2000, "host write beats");
      if (offset > 0)
        tick(offset);
      die_req_credit = 1;
      tick(100);
      die_req_hold = 0;
      die_req_credit = 0;
      finish_command(request);
      wait_ready(reader);
      check_refill_mask(line, 4'b1110);
      quiesce(1);
      check(host_data_programmed(), "host data left unprogrammed after a contested die queue slot");
      filler_reads = 0;
      for (int i = 0; i <= depth; i++)
        if (line_read_count.exists(30'(filler_line + i)))
          filler_reads++;
      read_pinned(pinned);
      check(pinned == filler_reads + 1, $sformatf("%0d lines pinned, %0d read for the long task and one refilled",
                                                  pinned, filler_reads));
      execute(reader);
      `WAIT_UNTIL(cpu_phase == 0 && register_requests.size() == 0, 200, "register port idle");
      jitter();
      pulse_core_reset();
      tick(8);
    end

    // The executing task asks for its next lines every few cycles. It starts with prefetch off,
    // so it holds only its first line, and is held there by the host while the queue is full and
    // a written line waits to drain. Prefetch then goes to depth 7, and one request is let
    // through at a different cycle of those lookups in each round. An allocation that shares the
    // drain start's cycle and loses its line read leaves the task waiting for that line for ever.
    for (int round = 0; round < 10; round++) begin
      int batch [$];
      int long_task;
      int unsigned first_beats;
      command_request reading;
      step($sformatf("one die queue slot freed while the executing task asks for lines and a write waits to drain, round %0d",
                     round));
      write_register(ADDR_CONFIG, 32'h0);
      long_task = free_task();
      queue_task(long_task, 0, {fresh_line(), 2'b00}, 16);
      wait_ready(long_task);
      hold_die_requests(depth, batch);
      staged = fresh_line();
      write_task(free_task(), {staged, 2'b00}, 1);
      first_beats = host_rd_beats;
      reading = push_command(long_task, 0);
      `WAIT_UNTIL(host_rd_beats > first_beats, 400, "first beat of the executing task");
      rd_hold = 1;
      write_register(ADDR_CONFIG, 32'hF);
      tick(10 + round);
      die_req_credit = 1;
      tick(60);
      rd_hold = 0;
      die_req_hold = 0;
      die_req_credit = 0;
      finish_command(reading, 6000);
      run_batch(batch);
      quiesce();
    end
    check_registers();
  endtask

  task automatic test_depth_one();
    int tasks [$];
    write_register(ADDR_CONFIG, 32'h9);

    step("22 read tasks of two lines at prefetch depth 1 all become ready");
    for (int i = 0; i < LINES - 2; i++) begin
      tasks.push_back(free_task());
      queue_task(tasks[$], 0, {fresh_line(), 2'b11}, 5);
    end
    foreach (tasks[i])
      wait_ready(tasks[i], 4000);
    run_batch(tasks);
    quiesce();

    step("26 read tasks of two lines at prefetch depth 1, offered back to back, all run");
    for (int i = 0; i < LINES + 2; i++) begin
      tasks.push_back(free_task());
      push_descriptor(tasks[$], 0, {fresh_line(), 2'b11}, 2);
    end
    wait_descriptors();
    `WAIT_UNTIL(ready_first_lines() != 0, 4000, "a ready task among 26 waiting at prefetch depth 1");
    run_ready_tasks();
    check(queued_tasks() == 0, "read tasks at prefetch depth 1 left waiting with none ready");
    tasks.delete();
    write_register(ADDR_CONFIG, 32'hA);
    quiesce();
    check_registers();
  endtask

  // Each task number in turn waits in the prefetcher's rotation beside two tasks on either side
  // whose fills are held, so those four are visited again and again without becoming ready
  task automatic test_round_robin();
    step("every task number becomes ready while its neighbours wait on held fills");
    for (int probe = 0; probe < TASKS; probe++) begin
      int neighbours [$];
      int offsets [4] = '{-2, -1, 1, 2};
      foreach (offsets[i]) begin
        logic [29:0] line;
        neighbours.push_back((probe + offsets[i] + TASKS) % TASKS);
        line = fresh_line();
        hold_line[line] = 1;
        queue_task(neighbours[$], 0, {line, 2'b00}, 1);
      end
      tick(40);
      queue_task(probe, 0, {fresh_line(), 2'b00}, 1);
      wait_ready(probe, 600);
      foreach (neighbours[i])
        check(!ready_sampled[neighbours[i]], $sformatf("task %0d ready with its fill held", neighbours[i]));
      foreach (neighbours[i])
        release_line(neighbours[i]);
      execute(probe);
      run_batch(neighbours);
    end
    quiesce();
    check_registers();
  endtask

  // Every entry takes a four-sector write into its clean line, and a second write task to the
  // same line follows as soon as the first completes. The host pauses before some sectors, so a
  // sector's write lookup meets the previous sector's completion at several offsets.
  task automatic test_write_hits();
    logic [29:0] lines [LINES];
    bit taken [int];

    step("24 new lines take every entry");
    write_register(ADDR_CONFIG, 32'h0);
    for (int batch = 0; batch < 3; batch++) begin
      int readers [$];
      for (int i = 0; i < 8; i++) begin
        lines[batch * 8 + i] = fresh_line();
        readers.push_back(free_task());
        queue_task(readers[$], 0, {lines[batch * 8 + i], 2'b00}, 1);
      end
      run_batch(readers);
    end
    foreach (lines[i])
      taken[entry_of_line(lines[i])] = 1;
    check(taken.size() == LINES && !taken.exists(NONE), "24 new lines did not take 24 entries");

    step("every entry: two write tasks in a row into its clean line");
    for (int i = 0; i < LINES; i++) begin
      int first;
      int second;
      command_request request;
      command_request follower;
      first = free_task();
      queue_task(first, 1, {lines[i], 2'b00}, 4);
      second = free_task();
      queue_task(second, 1, {lines[i], 2'b01}, 2);
      wait_ready(second);
      wr_pause_sector = 1 + i % 3;
      wr_pause_beat = 0;
      wr_pause_cycles = i % 5;
      request = push_command(first, 1);
      follower = push_command(second, 1);
      finish_command(request);
      finish_command(follower);
      wr_pause_sector = NONE;
    end
    quiesce();

    step("every entry: both writes read back from the buffer");
    for (int i = 0; i < LINES; i++)
      read_task(free_task(), {lines[i], 2'b00}, 4);
    write_register(ADDR_CONFIG, 32'hA);
    quiesce();
    check_registers();
  endtask

  // Run control

  // Neighbour and traffic settings as at the start of a run
  task automatic default_settings();
    host_rd_stall_percent = 0;
    host_wr_gap_percent = 0;
    host_wr_last_error_percent = 0;
    die_req_stall_percent = 0;
    drain_stall_percent = 0;
    fill_gap_percent = 0;
    read_latency_min = 4;
    read_latency_max = 24;
    rd_pause_sector = NONE;
    wr_pause_sector = NONE;
    drain_hold = 0;
    die_req_hold = 0;
    die_req_credit = 0;
    rd_hold = 0;
    fill_pause = 0;
    hold_line.delete();
    force_stream.delete();
    duplicate_next_fill = 0;
    stray_next_partial = 0;
    cpu_polling = 0;
    region_lines = 48;
    write_percent = 35;
    max_read_sectors = 12;
    max_write_sectors = 6;
    queue_depth = 10;
    reject_traffic = 1;
  endtask

  // The next test of a run starts from a core reset with the neighbours back at their defaults
  task automatic next_test();
    default_settings();
    `WAIT_UNTIL(cpu_phase == 0 && register_requests.size() == 0, 200, "register port idle between tests");
    jitter();
    pulse_core_reset();
    tick(8);
  endtask

  function automatic longint test_cycles(string name);
    case (name)
      "workload": return 35000;
      "ports": return 29000;
      "collide": return 30000;
      "latency": return 50000;
      "evict": return 243000;
      "core_reset": return 83000;
      "fw_reset", "reg_reset": return 20000;
      "both_resets": return 45000;
      "backpressure": return 27000;
      "full": return 45000;
      "refill_full_queue": return 20000;
      "shared_promise": return 12000;
      "drain_write_race": return 40000;
      "refill_drain_slot": return 85000;
      "depth_one": return 36000;
      "round_robin": return 50000;
      "write_hits": return 50000;
      default: return 10000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "ports": test_ports();
      "collide": test_collide();
      "latency": test_latency();
      "evict": test_evict();
      "core_reset": test_core_reset();
      "fw_reset": test_fw_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "backpressure": test_backpressure();
      "full": test_full();
      "refill_full_queue": test_refill_full_queue();
      "shared_promise": test_shared_promise();
      "drain_write_race": test_drain_write_race();
      "refill_drain_slot": test_refill_drain_slot();
      "depth_one": test_depth_one();
      "round_robin": test_round_robin();
      "write_hits": test_write_hits();
      default: check(0, $sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    $display("test=%s seed=%0d: %0d checks passed, %0d failed, %0d clk cycles, %0d read and %0d write tasks, %0d hit latencies, %0d read and %0d write sector spans measured",
             run_name, seed, passed, failed, cycle, read_tasks_done, write_tasks_done, hit_latency_samples,
             sector_samples, write_spans);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    longint watchdog_cycles;
    string tests [$];
    int mark;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    seed_random(seed);
    initialize();
    region_line = {18'(random_word()), 12'h000};
    fw_offset = real'(1100 + (seed * 5347) % 14000) / 1000.0;

    // A run names one test or several joined by '+'
    mark = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == "+") begin
        tests.push_back(run_name.substr(mark, i - 1));
        mark = i + 1;
      end
    test = tests[0];

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(fw_offset);
        forever #(FW_PERIOD / 2) fw_clk = ~fw_clk;
      end
    join_none

    // A run that outlasts its usual length by half is stuck, so a fault ends it at once
    watchdog_cycles = 0;
    foreach (tests[i])
      watchdog_cycles += test_cycles(tests[i]);
    watchdog_cycles = watchdog_cycles * 3 / 2;
    fork
      begin
        #(watchdog_cycles * clk_period);
        check(0, $sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    // Both resets from time zero, released at an odd offset
    #0.5;
    rst_n = 0;
    fw_rst_n = 0;
    #(FW_RESET_MIN + 3.1);
    fw_rst_n = 1;
    #(CORE_RESET_MIN);
    rst_n = 1;
    tick(6);

    foreach (tests[i]) begin
      longint first_cycle;
      test = tests[i];
      if (i > 0)
        next_test();
      first_cycle = cycle;
      run_test(test);
      $display("test=%s: %0d clk cycles", test, cycle - first_cycle);
    end
    finish_run();
  end

endmodule
