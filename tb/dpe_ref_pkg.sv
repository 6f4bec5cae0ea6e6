// Reference model and shared state of the Dunstable-DPE testbench

`timescale 1ns / 1ps

package dpe_ref_pkg;

  // Stepping under test: 1 for dpe, 2 for dpe_huf (hit under fill)
  localparam int STEPPING = 1;
  localparam bit HIT_UNDER_FILL = STEPPING >= 2;

  localparam int LINES = 24;
  localparam int BANKS = LINES / 2;
  localparam int TASKS = 32;
  localparam int HOST_BEATS = 128;
  localparam int FLASH_BEATS = 64;
  localparam int NONE = -1;
  localparam int ANY_SECTOR = -2;
  localparam longint NEVER = -1000000;

  // Register map
  localparam logic [31:0] ID_VALUE = HIT_UNDER_FILL ? 32'h44504532 : 32'h44504531;
  localparam logic [3:0] CONFIG_RESET = 4'hA;
  localparam logic [31:0] STATUS_RESET = 32'h00180000;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_READY_MAP = 8'h0C;
  localparam logic [7:0] ADDR_QUEUED_MAP = 8'h10;
  localparam logic [7:0] ADDR_HIT_COUNT = 8'h20;
  localparam logic [7:0] ADDR_MISS_COUNT = 8'h24;
  localparam logic [7:0] ADDR_LINE_READS = 8'h28;
  localparam logic [7:0] ADDR_PROGRAMS = 8'h2C;
  localparam logic [7:0] ADDR_STRAY_FILL_BEATS = 8'h30;
  localparam logic [7:0] ADDR_DESC_REJECTS = 8'h34;
  localparam logic [7:0] ADDR_CMD_REJECTS = 8'h38;
  localparam logic [7:0] ADDR_WRITE_LAST_ERRORS = 8'h3C;
  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h40;

  // Timing of the spec's resets and clocks, in ns
  localparam realtime FW_PERIOD = 16.667;
  localparam realtime CORE_RESET_MIN = 8 * FW_PERIOD;
  localparam realtime FW_RESET_MIN = 4 * FW_PERIOD;

  // Run bookkeeping
  longint cycle = 0;
  longint fw_cycle = 0;
  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned reports = 0;
  int epoch = 0;
  string step_name = "reset";
  bit core_in_reset = 1;
  longint release_cycle = NEVER;

  // Core ports accept transfers from the fourth edge after rst_n rises
  function automatic bit ports_live();
    return !core_in_reset && release_cycle != NEVER && cycle >= release_cycle + 3;
  endfunction

  function automatic void report(string message);
    reports++;
    if (reports <= 60)
      $display("ERROR cycle %0d (%0.1f ns) %s: %s", cycle, $realtime, step_name, message);
    else if (reports == 61)
      $display("ERROR further errors not printed");
  endfunction

  function automatic bit verify(bit ok);
    if (ok)
      passed++;
    else
      failed++;
    return ok;
  endfunction

  function automatic void check(bit ok, string message);
    if (!verify(ok))
      report(message);
  endfunction

  // Pseudo-random numbers, own generator so that runs repeat exactly
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hff51afd7ed558ccd;
    value = value ^ (value >> 33);
    value = value * 64'hc4ceb9fe1a85ec53;
    return value ^ (value >> 33);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = mix({32'h5eed5eed, seed}) | 64'h1;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  // Sector data. Generation 0 is the initial flash contents.
  function automatic logic [63:0] data_word(logic [31:0] block, int word, int unsigned generation);
    return mix({block, generation[25:0], word[5:0]});
  endfunction

  function automatic logic [31:0] host_word(logic [31:0] block, int beat, int unsigned generation);
    logic [63:0] word;
    word = data_word(block, beat / 2, generation);
    return beat % 2 ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [63:0] garbage_word(int salt, int word);
    return mix({32'hbad0da7a, salt[15:0], 10'd0, word[5:0]});
  endfunction

  function automatic logic [29:0] line_of(logic [31:0] block);
    return block[31:2];
  endfunction

  // Generation held by flash, by the latest program command, and by the host's view
  int unsigned flash_generation [logic [31:0]];
  int unsigned issued_generation [logic [31:0]];
  int unsigned host_generation [logic [31:0]];
  int unsigned next_generation = 1;

  function automatic int unsigned flash_gen(logic [31:0] block);
    return flash_generation.exists(block) ? flash_generation[block] : 0;
  endfunction

  function automatic int unsigned issued_gen(logic [31:0] block);
    return issued_generation.exists(block) ? issued_generation[block] : flash_gen(block);
  endfunction

  function automatic int unsigned host_gen(logic [31:0] block);
    return host_generation.exists(block) ? host_generation[block] : flash_gen(block);
  endfunction

  function automatic int unsigned new_generation();
    next_generation++;
    return next_generation;
  endfunction

  // Configuration and counters as the spec fixes them
  logic [3:0] config_value = CONFIG_RESET;
  int unsigned expected_hits = 0;
  int unsigned expected_line_reads = 0;
  int unsigned expected_programs = 0;
  int unsigned expected_stray = 0;
  int unsigned expected_desc_rejects = 0;
  int unsigned expected_cmd_rejects = 0;
  int unsigned expected_write_last_errors = 0;

  function automatic int unsigned prefetch_lines();
    return config_value[3] ? config_value[2:0] : 0;
  endfunction

  // Task table as seen from the ports
  bit task_queued [TASKS];
  bit task_executing [TASKS];
  bit task_write [TASKS];
  logic [31:0] task_start [TASKS];
  int unsigned task_count [TASKS];
  longint task_queued_cycle [TASKS];
  longint task_ready_cycle [TASKS];
  bit task_ready_seen [TASKS];
  bit task_write_late [TASKS];
  longint task_accept_cycle [TASKS];

  function automatic int queued_tasks();
    int total;
    total = 0;
    for (int t = 0; t < TASKS; t++)
      total += task_queued[t];
    return total;
  endfunction

  function automatic logic [31:0] queued_map();
    logic [31:0] map;
    for (int t = 0; t < TASKS; t++)
      map[t] = task_queued[t];
    return map;
  endfunction

  function automatic int line_count(int t);
    return int'((longint'(task_start[t]) + task_count[t] - 1) / 4 - task_start[t] / 4) + 1;
  endfunction

  // Lines that a line read may ask for, grown as the spec allows
  bit line_allowed [logic [29:0]];

  function automatic void allow_lines(int t, int last_index);
    for (int index = 0; index <= last_index && index < line_count(t); index++)
      line_allowed[task_start[t][31:2] + index] = 1;
  endfunction

  // A change of CONFIG lets each waiting read task fetch to its new depth, and the executing one
  // to the new depth beyond the line the host is in
  int exec_line_index = 0;

  function automatic void depth_changed();
    for (int t = 0; t < TASKS; t++)
      if (task_queued[t] && !task_write[t])
        allow_lines(t, (task_executing[t] ? exec_line_index + 1 : 0) + prefetch_lines());
  endfunction

  // Buffer entries as seen on die_req and the fill and drain streams
  bit entry_known [LINES];
  logic [29:0] entry_line [LINES];
  logic [3:0] entry_fill_pending [LINES];
  longint entry_fill_issue_cycle [LINES];
  longint entry_fill_done_cycle [LINES];
  longint line_read_cycle [logic [29:0]];
  bit block_present [logic [31:0]];

  class program_record;
    int entry;
    logic [29:0] line;
    logic [3:0] mask;
    int unsigned generation [4];
    longint issue_cycle;
    int stream = NONE;
    int slot = 0;
    int beat = 0;
    bit complete = 0;
    longint complete_cycle = 0;
    logic [63:0] data [4][FLASH_BEATS];

    function int sector_at(int index);
      int seen;
      seen = 0;
      for (int s = 0; s < 4; s++)
        if (mask[s]) begin
          if (seen == index)
            return s;
          seen++;
        end
      return NONE;
    endfunction

    function int sectors();
      return $countones(mask);
    endfunction
  endclass

  program_record programs [$];

  class die_request;
    bit is_program;
    logic [29:0] line;
    int entry;
    logic [3:0] mask;
    longint ready_cycle;
    program_record record;
  endclass

  longint last_die_req_cycle = NEVER;

  function automatic int entry_of_line(logic [29:0] line);
    for (int e = 0; e < LINES; e++)
      if (entry_known[e] && entry_line[e] == line)
        return e;
    return NONE;
  endfunction

  function automatic bit entry_filling(int e, longint at);
    return entry_fill_issue_cycle[e] < at
           && (entry_fill_pending[e] != 0 || entry_fill_done_cycle[e] >= at);
  endfunction

  function automatic bit program_open(program_record record, longint at);
    return record.issue_cycle < at && (!record.complete || record.complete_cycle >= at);
  endfunction

  function automatic bit entry_draining(int e, longint at);
    foreach (programs[i])
      if (programs[i].entry == e && program_open(programs[i], at))
        return 1;
    return 0;
  endfunction

  function automatic void purge_programs();
    while (programs.size() > 0 && programs[0].complete && programs[0].complete_cycle < cycle - 64)
      void'(programs.pop_front());
  endfunction

  function automatic void forget_line(logic [29:0] line, int keep);
    for (int e = 0; e < LINES; e++)
      if (e != keep && entry_known[e] && entry_line[e] == line)
        entry_known[e] = 0;
  endfunction

  // Host sector writes in progress, for the drain rule
  bit write_open = 0;
  logic [29:0] write_open_line;
  longint write_open_first;
  logic [29:0] write_closed_line;
  longint write_closed_first = NEVER;
  longint write_closed_last = NEVER;

  function automatic bit write_in_progress(logic [29:0] line, longint at);
    if (write_open && write_open_line == line && write_open_first < at)
      return 1;
    return write_closed_line == line && write_closed_first < at && write_closed_last >= at;
  endfunction

  // Bank activity, for deciding which hits are contention-free
  longint fill_bank_last [BANKS];
  longint fill_stream_bank_last [2][BANKS];
  longint drain_bank_last [BANKS];
  longint program_bank_last [BANKS];
  longint host_bank_last [BANKS];
  longint host_rd_stall_last = NEVER;
  longint host_wr_gap_last = NEVER;
  longint fill_any_last = NEVER;
  int unsigned write_spans = 0;
  int unsigned hit_latency_max = 0;
  int unsigned hit_latency_samples = 0;
  int unsigned sector_cycles_max = 0;
  int unsigned sector_samples = 0;
  int unsigned fill_span_max = 0;
  int unsigned fill_span_samples = 0;

  function automatic bit bank_quiet(int bank, longint from, bit count_drains);
    if (fill_bank_last[bank] >= from)
      return 0;
    if (count_drains && (drain_bank_last[bank] >= from || program_bank_last[bank] >= from))
      return 0;
    return 1;
  endfunction

  // Overlaps seen by the bench, for the collision runs
  int unsigned fill_host_overlaps = 0;
  int unsigned fill1_stalls = 0;
  int unsigned drain_host_overlaps = 0;
  int host_read_bank = NONE;

  // Traffic requests from the test sequence to the neighbour models
  logic [63:0] desc_requests [$];
  int unsigned desc_pushed = 0;
  int unsigned desc_handshakes = 0;
  longint last_desc_cycle = NEVER;

  class command_request;
    int task_number;
    bit write;
    bit done = 0;
    bit accepted = 0;
    bit complete = 0;
    longint handshake_cycle = 0;
  endclass

  command_request command_requests [$];
  logic [31:0] ready_sampled = 0;
  bit host_busy = 0;
  int unsigned read_tasks_done = 0;
  int unsigned write_tasks_done = 0;

  // Neighbour behaviour, set by the test sequence
  int unsigned host_rd_stall_percent = 0;
  int unsigned host_wr_gap_percent = 0;
  int unsigned host_wr_last_error_percent = 0;
  int unsigned die_req_stall_percent = 0;
  int unsigned drain_stall_percent = 0;
  int unsigned fill_gap_percent = 0;
  int unsigned read_latency_min = 4;
  int unsigned read_latency_max = 24;
  int rd_pause_sector = NONE;
  int rd_pause_beat = 0;
  int rd_pause_cycles = 0;
  int wr_pause_sector = NONE;
  int wr_pause_beat = 0;
  int wr_pause_cycles = 0;
  bit wr_pausing = 0;
  bit drain_hold = 0;
  bit die_req_hold = 0;
  int die_req_credit = 0;
  bit rd_hold = 0;
  bit fill_pause = 0;
  bit hold_line [logic [29:0]];
  int force_stream [logic [29:0]];
  bit duplicate_next_fill = 0;
  bit stray_next_partial = 0;
  bit fill_streams_idle = 1;
  int unsigned fill_beats_seen [2];
  int unsigned drain_beats_seen [2];
  longint fill_first_beat_cycle [2];
  int fill_progress [2];
  int drain_progress [2];
  int unsigned host_rd_beats = 0;
  int unsigned host_wr_beats = 0;
  int unsigned line_read_count [logic [29:0]];
  logic [3:0] line_read_mask [logic [29:0]];
  int line_read_entries [$];

  class fill_job;
    int entry;
    logic [29:0] line;
    logic [1:0] sector;
    int stream;
    int first_word = 0;
    int beats = FLASH_BEATS;
    bit stray = 0;
    int pre_gap = 0;
    logic [63:0] data [FLASH_BEATS];
  endclass

  fill_job fill_jobs [$];

  // Move the waiting sectors of a line to one fill stream
  function automatic void route_line(logic [29:0] line, int stream);
    foreach (fill_jobs[i])
      if (!fill_jobs[i].stray && fill_jobs[i].line == line)
        fill_jobs[i].stream = stream;
  endfunction

  function automatic void inject_stray(int stream, int entry, int sector, int beats, int salt);
    fill_job job;
    job = new();
    job.entry = entry;
    job.line = 0;
    job.sector = sector[1:0];
    job.stream = stream;
    job.first_word = FLASH_BEATS - beats;
    job.beats = beats;
    job.stray = 1;
    for (int w = 0; w < FLASH_BEATS; w++)
      job.data[w] = garbage_word(salt, w);
    fill_jobs.push_back(job);
  endfunction

  // A stray run of the first beats of a sector, which ends without fill_last
  function automatic void inject_stray_run(int stream, int entry, int sector, int beats, int salt);
    inject_stray(stream, entry, sector, beats, salt);
    fill_jobs[$].first_word = 0;
  endfunction

  // Register accesses on the firmware clock
  class register_access;
    bit write;
    logic [7:0] address;
    logic [31:0] wdata;
    int hold_cycles = 0;
    bit check_value = 0;
    logic [31:0] expected_value = 0;
    bit done = 0;
    bit aborted = 0;
    logic [31:0] rdata = 0;
    bit err = 0;
    realtime request_time = 0;
    realtime ack_time = 0;
    longint request_cycle = 0;
    longint ack_cycle = 0;
    bit after_fw_reset = 0;
    bit any_value = 0;
  endclass

  register_access register_requests [$];
  register_access register_current;
  int cpu_phase = 0;
  bit cpu_polling = 0;

  // Core reset history, for judging register accesses that meet a reset
  realtime core_low_start [$];
  realtime core_low_end [$];

  function automatic bit core_low_somewhere(realtime from, realtime to);
    foreach (core_low_start[i])
      if (core_low_start[i] <= to && core_low_end[i] > from)
        return 1;
    return 0;
  endfunction

  function automatic bit core_low_throughout(realtime from, realtime to);
    foreach (core_low_start[i])
      if (core_low_start[i] <= from && core_low_end[i] >= to)
        return 1;
    return 0;
  endfunction

  function automatic bit core_fall_between(realtime from, realtime to);
    foreach (core_low_start[i])
      if (core_low_start[i] > from && core_low_start[i] <= to)
        return 1;
    return 0;
  endfunction

  function automatic realtime core_fall_after(realtime from);
    foreach (core_low_start[i])
      if (core_low_start[i] > from)
        return core_low_start[i];
    return 1.0e18;
  endfunction

  // Counters read during traffic never go down between clears
  logic [31:0] counter_seen [8];

  function automatic void forget_counters();
    for (int i = 0; i < 8; i++)
      counter_seen[i] = 0;
  endfunction

  // Recent values of the ready_map port, for judging READY_MAP reads
  realtime ready_map_times [$];
  logic [31:0] ready_map_values [$];

  function automatic void ready_map_changed(logic [31:0] map);
    ready_map_times.push_back($realtime);
    ready_map_values.push_back(map);
    if (ready_map_times.size() > 64) begin
      void'(ready_map_times.pop_front());
      void'(ready_map_values.pop_front());
    end
  endfunction

  // The copy may trail the port by a few core cycles, so the window opens before the request
  function automatic bit ready_map_seen(logic [31:0] value, realtime from, realtime to);
    for (int i = ready_map_times.size() - 1; i >= 0; i--) begin
      if (ready_map_times[i] <= to && ready_map_values[i] == value)
        return 1;
      if (ready_map_times[i] < from)
        return 0;
    end
    return value == 0;
  endfunction

  // Expected outcome of a register access without a reset
  function automatic bit register_mapped(logic [7:0] address, bit write);
    case (address[7:2])
      6'h00, 6'h02, 6'h03, 6'h04, 6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F:
        return !write;
      6'h01:
        return 1;
      6'h10:
        return write;
      default:
        return 0;
    endcase
  endfunction

  function automatic void judge_register(register_access access);
    bit normal_ok;
    bit reset_ok;
    bit exact;
    logic [31:0] expected;
    bit must_reset;
    bit must_normal;
    realtime start;
    realtime finish;
    string what;

    start = access.request_time;
    finish = access.ack_time;
    must_reset = core_low_throughout(start - 3 * FW_PERIOD, start + FW_PERIOD)
                 || (finish - 4 * FW_PERIOD > start + FW_PERIOD
                     && core_low_somewhere(start + FW_PERIOD, finish - 4 * FW_PERIOD));
    must_normal = !core_low_somewhere(start - 5 * FW_PERIOD, finish);

    exact = !access.write && !access.any_value;
    expected = access.expected_value;
    if (!register_mapped(access.address, access.write))
      expected = 0;
    else if (access.address[7:2] == 6'h00)
      expected = ID_VALUE;
    else if (access.address[7:2] == 6'h01)
      expected = {28'd0, config_value};
    else
      exact = exact && access.check_value;
    normal_ok = access.err == !register_mapped(access.address, access.write) && (!exact || access.rdata == expected);
    if (!access.write && !access.err && access.address[7:2] == 6'h03) begin
      exact = 0;
      normal_ok = ready_map_seen(access.rdata, start - 32.0, finish);
    end
    if (!access.write && !access.err && access.address[7:2] == 6'h02)
      normal_ok = normal_ok && access.rdata[5:0] <= TASKS && access.rdata[13:8] + access.rdata[21:16] <= LINES;
    if (!access.write && !access.err && access.address[7:5] == 3'b001 && !core_fall_between(start, $realtime)) begin
      normal_ok = normal_ok && access.rdata >= counter_seen[access.address[4:2]];
      if (normal_ok)
        counter_seen[access.address[4:2]] = access.rdata;
    end
    reset_ok = access.err && (access.write || access.rdata == 0);

    what = $sformatf("register %s 0x%02h: err %0d rdata 0x%08h", access.write ? "write" : "read",
                     access.address, access.err, access.rdata);
    if (must_reset)
      check(reset_ok, {what, ", expected the reset outcome (reg_err, read data 0)"});
    else if (must_normal)
      check(normal_ok, $sformatf("%s, expected err %0d%s", what, !register_mapped(access.address, access.write),
                                 exact ? $sformatf(" data 0x%08h", expected) : ""));
    else
      check(normal_ok || reset_ok, {what, ", neither the normal nor the reset outcome"});

    // A write lands unless a core reset has begun since it was issued
    if (access.write && !access.err && !core_fall_between(start, $realtime)) begin
      if (access.address[7:2] == 6'h01) begin
        config_value = access.wdata[3:0];
        depth_changed();
      end
      if (access.address[7:2] == 6'h10)
        clear_counters();
    end
  endfunction

  function automatic void clear_counters();
    forget_counters();
    expected_hits = 0;
    expected_line_reads = 0;
    expected_programs = 0;
    expected_stray = 0;
    expected_desc_rejects = 0;
    expected_cmd_rejects = 0;
    expected_write_last_errors = 0;
  endfunction

  // Core reset: every task, the directory and the counters go, flash keeps what was programmed
  function automatic void core_reset();
    epoch++;
    config_value = CONFIG_RESET;
    clear_counters();
    for (int t = 0; t < TASKS; t++) begin
      task_queued[t] = 0;
      task_executing[t] = 0;
      task_ready_seen[t] = 0;
      task_write_late[t] = 0;
    end
    for (int e = 0; e < LINES; e++) begin
      entry_known[e] = 0;
      entry_fill_pending[e] = 0;
      entry_fill_issue_cycle[e] = NEVER;
      entry_fill_done_cycle[e] = NEVER;
    end
    host_generation.delete();
    issued_generation.delete();
    block_present.delete();
    line_allowed.delete();
    line_read_cycle.delete();
    programs.delete();
    fill_jobs.delete();
    desc_requests.delete();
    desc_pushed = desc_handshakes;
    command_requests.delete();
    write_open = 0;
    write_closed_first = NEVER;
    write_closed_last = NEVER;
    ready_sampled = 0;
    host_busy = 0;
    fill_streams_idle = 1;
    fill_first_beat_cycle[0] = NEVER;
    fill_first_beat_cycle[1] = NEVER;
    fill_progress[0] = NONE;
    fill_progress[1] = NONE;
    drain_progress[0] = NONE;
    drain_progress[1] = NONE;
    release_cycle = NEVER;
  endfunction

  function automatic void initialize();
    core_reset();
    for (int b = 0; b < BANKS; b++) begin
      fill_bank_last[b] = NEVER;
      fill_stream_bank_last[0][b] = NEVER;
      fill_stream_bank_last[1][b] = NEVER;
      drain_bank_last[b] = NEVER;
      program_bank_last[b] = NEVER;
      host_bank_last[b] = NEVER;
    end
    fill_beats_seen[0] = 0;
    fill_beats_seen[1] = 0;
    drain_beats_seen[0] = 0;
    drain_beats_seen[1] = 0;
  endfunction

  // Descriptor handshake
  function automatic void descriptor_accepted(logic [63:0] descriptor, longint at);
    int t;
    t = descriptor[52:48];
    last_desc_cycle = at;
    desc_handshakes++;
    if (descriptor[47:32] == 0 || task_queued[t]) begin
      expected_desc_rejects++;
      return;
    end
    task_queued[t] = 1;
    task_executing[t] = 0;
    task_write[t] = descriptor[53];
    task_start[t] = descriptor[31:0];
    task_count[t] = descriptor[47:32];
    task_queued_cycle[t] = at;
    task_ready_seen[t] = 0;
    task_write_late[t] = 0;
    if (!descriptor[53])
      allow_lines(t, prefetch_lines());
  endfunction

  // Host command handshake: the task must be ready and of the same direction
  function automatic bit command_accepted(int t, bit write, bit ready, longint at);
    if (!ready || task_write[t] != write || !task_queued[t] || task_executing[t]) begin
      expected_cmd_rejects++;
      return 0;
    end
    task_executing[t] = 1;
    task_accept_cycle[t] = at;
    exec_line_index = 0;
    if (!write)
      allow_lines(t, 1 + prefetch_lines());
    return 1;
  endfunction

  function automatic void task_completed(int t);
    task_queued[t] = 0;
    task_executing[t] = 0;
    task_ready_seen[t] = 0;
  endfunction

  // A read task may become ready once its first sector has landed or been written, and in dpe
  // never while the line is filling. The ready bit seen at edge at was decided before edge at - 1,
  // and a line read seen at edge at - 2 or later may come from that same lookup of a clean line.
  function automatic bit first_sector_servable(int t, longint at);
    logic [31:0] block;
    block = task_start[t];
    if (!block_present.exists(block))
      return 0;
    for (int e = 0; e < LINES; e++)
      if (HIT_UNDER_FILL && entry_known[e] && entry_line[e] == block[31:2] && entry_fill_pending[e][block[1:0]])
        return 0;
    if (HIT_UNDER_FILL)
      return 1;
    for (int e = 0; e < LINES; e++)
      if (entry_known[e] && entry_line[e] == block[31:2] && entry_fill_issue_cycle[e] <= at - 3
          && (entry_fill_pending[e] != 0 || entry_fill_done_cycle[e] >= at - 1))
        return 0;
    return 1;
  endfunction

  // Die requests
  function automatic void line_read_issued(logic [29:0] line, int e, logic [3:0] mask, longint at);
    expected_line_reads++;
    check(line_allowed.exists(line),
          $sformatf("line read of line 0x%08h that no queued or executing read task needs yet", line));
    for (int s = 0; s < 4; s++) begin
      logic [31:0] block;
      block = {line, s[1:0]};
      check(host_gen(block) == issued_gen(block),
            $sformatf("line read of line 0x%08h before the program of its host data in sector %0d", line, s));
    end
    if (e >= LINES)
      return;
    check(!entry_filling(e, at + 1), $sformatf("line read to entry %0d while it is still filling", e));
    check(!entry_draining(e, at + 1), $sformatf("line read to entry %0d while it is draining", e));
    for (int other = 0; other < LINES; other++)
      if (other != e && entry_known[other] && entry_line[other] == line)
        check(!entry_filling(other, at + 1) && !entry_draining(other, at + 1),
              $sformatf("line 0x%08h read into entry %0d while entry %0d holds it", line, e, other));
    forget_line(line, e);
    entry_known[e] = 1;
    entry_line[e] = line;
    entry_fill_pending[e] = mask;
    entry_fill_issue_cycle[e] = at;
    line_read_cycle[line] = at;
    line_read_count[line] = line_read_count.exists(line) ? line_read_count[line] + 1 : 1;
    line_read_mask[line] = mask;
    line_read_entries.push_back(e);
  endfunction

  function automatic program_record program_issued(logic [29:0] line, int e, logic [3:0] mask, longint at);
    program_record record;
    expected_programs++;
    record = new();
    record.entry = e;
    record.line = line;
    record.mask = mask;
    record.issue_cycle = at;
    check(!write_in_progress(line, at),
          $sformatf("program of line 0x%08h while a host sector write to it is in progress", line));
    for (int s = 0; s < 4; s++)
      if (mask[s]) begin
        logic [31:0] block;
        block = {line, s[1:0]};
        check(host_gen(block) != issued_gen(block),
              $sformatf("program of line 0x%08h sector %0d, which holds no new host data", line, s));
        record.generation[s] = host_gen(block);
        issued_generation[block] = host_gen(block);
      end
    if (e < LINES) begin
      check(!entry_filling(e, at + 1), $sformatf("program from entry %0d while it is filling", e));
      check(!entry_draining(e, at + 1), $sformatf("second program from entry %0d before its drain ended", e));
      for (int other = 0; other < LINES; other++)
        if (other != e && entry_known[other] && entry_line[other] == line)
          check(!entry_filling(other, at + 1) && !entry_draining(other, at + 1),
                $sformatf("line 0x%08h programmed from entry %0d while entry %0d holds it", line, e, other));
      forget_line(line, e);
      entry_known[e] = 1;
      entry_line[e] = line;
    end
    programs.push_back(record);
    return record;
  endfunction

  function automatic void program_completed(program_record record, longint at);
    record.complete = 1;
    record.complete_cycle = at;
    for (int s = 0; s < 4; s++)
      if (record.mask[s])
        flash_generation[{record.line, s[1:0]}] = record.generation[s];
  endfunction

  function automatic void fill_landed(int e, int sector, longint at);
    check(entry_fill_pending[e][sector], $sformatf("fill of entry %0d sector %0d that was not pending", e, sector));
    entry_fill_pending[e][sector] = 0;
    block_present[{entry_line[e], sector[1:0]}] = 1;
    if (entry_fill_pending[e] == 0)
      entry_fill_done_cycle[e] = at;
  endfunction

  // Host sector writes
  function automatic void write_beat_accepted(logic [29:0] line, bit first, longint at);
    if (first) begin
      write_open = 1;
      write_open_line = line;
      write_open_first = at;
    end
    for (int e = 0; e < LINES; e++)
      if (entry_known[e] && entry_line[e] == line)
        if (!verify(!entry_filling(e, at) && !entry_draining(e, at)))
          report($sformatf("host write beat accepted while line 0x%08h is filling or draining", line));
  endfunction

  function automatic void write_sector_closed(logic [31:0] block, int unsigned generation, longint at);
    write_open = 0;
    write_closed_line = block[31:2];
    write_closed_first = write_open_first;
    write_closed_last = at;
    host_generation[block] = generation;
    block_present[block] = 1;
    // A write may have allocated another entry, so the line's entry is learnt again from die_req
    for (int e = 0; e < LINES; e++)
      if (entry_known[e] && entry_line[e] == block[31:2] && !entry_filling(e, at + 1) && !entry_draining(e, at + 1))
        entry_known[e] = 0;
  endfunction

  // Quiet state: no task, no die request, fill or drain outstanding
  function automatic bit traffic_quiet(bit tasks_allowed);
    if ((queued_tasks() != 0 && !tasks_allowed) || host_busy || desc_requests.size() != 0
        || command_requests.size() != 0 || desc_pushed != desc_handshakes)
      return 0;
    if (fill_jobs.size() != 0 || !fill_streams_idle)
      return 0;
    foreach (programs[i])
      if (!programs[i].complete)
        return 0;
    for (int e = 0; e < LINES; e++)
      if (entry_fill_pending[e] != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit host_data_programmed();
    foreach (host_generation[block])
      if (host_generation[block] != flash_gen(block))
        return 0;
    return 1;
  endfunction

endpackage
