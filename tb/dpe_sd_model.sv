// SD interface model: host commands, host read and write streams, ready map

`timescale 1ns / 1ps

module dpe_sd_model (
  input  logic        clk,
  input  logic        rst_n,
  output logic        host_cmd_valid,
  input  logic        host_cmd_ready,
  output logic [4:0]  host_cmd_task,
  output logic        host_cmd_write,
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [31:0] host_rd_data,
  input  logic        host_rd_last,
  output logic        host_wr_valid,
  input  logic        host_wr_ready,
  output logic [31:0] host_wr_data,
  output logic        host_wr_last,
  input  logic [31:0] ready_map
);

  import dpe_ref_pkg::*;

  localparam int IDLE = 0;
  localparam int OFFER = 1;
  localparam int REJECTED = 2;
  localparam int READING = 3;
  localparam int WRITING = 4;
  localparam int FINISHING = 5;

  // A read completes on its last beat, a write once its last word is in the buffer
  localparam int READ_DONE_LIMIT = 4;
  localparam int WRITE_DONE_LIMIT = 2000;

  int phase;
  command_request request;
  int current_task;
  logic [31:0] start;
  longint command_cycle;
  int unsigned total_beats;
  int unsigned beat;
  longint last_beat_cycle;
  longint sector_first_cycle;
  int sector_bank;
  int unsigned sector_generation;
  int generation_sector;
  int rd_pause_left;
  int wr_pause_left;
  bit finish_reported;
  logic [31:0] previous_map;

  function automatic void sample_ready_map();
    for (int t = 0; t < TASKS; t++) begin
      if (ready_map[t] && !previous_map[t]) begin
        if (!verify(task_queued[t] && !task_executing[t] && !task_ready_seen[t]))
          report($sformatf("ready bit of task %0d rose while the task is not queued and waiting", t));
        else if (task_write[t])
          check(cycle - 1 - task_queued_cycle[t] >= 1 && cycle - 1 - task_queued_cycle[t] <= 4,
                $sformatf("write task %0d ready %0d cycles after its descriptor, expected 1 to 4", t,
                          cycle - 1 - task_queued_cycle[t]));
        else
          check(first_sector_servable(t, cycle),
                $sformatf("read task %0d ready before block 0x%08h is in the buffer", t, task_start[t]));
        task_ready_seen[t] = 1;
        task_ready_cycle[t] = cycle - 1;
      end

      if (!ready_map[t] && previous_map[t])
        check(task_executing[t] && cycle == task_accept_cycle[t] + 2,
              $sformatf("ready bit of task %0d fell other than on the edge after its command", t));

      if (ready_map[t] && task_executing[t])
        check(cycle == task_accept_cycle[t] + 1,
              $sformatf("ready bit of task %0d still high after its command was accepted", t));

      if (task_queued[t] && task_write[t] && !task_executing[t] && !task_ready_seen[t] && !ready_map[t]
          && cycle - 1 - task_queued_cycle[t] > 4 && !task_write_late[t]) begin
        task_write_late[t] = 1;
        check(0, $sformatf("write task %0d not ready 4 cycles after its descriptor", t));
      end
    end
    if (ready_map != previous_map)
      ready_map_changed(ready_map);
    previous_map = ready_map;
    ready_sampled = ready_map;
  endfunction

  // Host read beats against the reference
  function automatic void read_beat();
    logic [31:0] block;
    logic [31:0] expected;
    int sector_beat;
    int entry;
    block = start + beat / HOST_BEATS;
    sector_beat = beat % HOST_BEATS;
    expected = host_word(block, sector_beat, host_gen(block));
    if (!verify(host_rd_data == expected && host_rd_last == (sector_beat == HOST_BEATS - 1)))
      report($sformatf("task %0d beat %0d (block 0x%08h beat %0d): data 0x%08h last %0d, expected 0x%08h last %0d",
                       current_task, beat, block, sector_beat, host_rd_data, host_rd_last, expected,
                       sector_beat == HOST_BEATS - 1));

    if (sector_beat == 0) begin
      sector_first_cycle = cycle;
      entry = entry_of_line(block[31:2]);
      sector_bank = entry == NONE ? NONE : entry / 2;
      check(entry == NONE || !entry_fill_pending[entry][block[1:0]],
            $sformatf("task %0d: block 0x%08h streamed before its fill landed", current_task, block));
      exec_line_index = int'(block[31:2] - start[31:2]);
      allow_lines(current_task, exec_line_index + 1 + prefetch_lines());
    end

    // First beat of the task: latency of a contention-free hit
    if (beat == 0) begin
      logic [29:0] line;
      line = start[31:2];
      entry = entry_of_line(line);
      if (host_rd_stall_last <= command_cycle && entry != NONE && bank_quiet(entry / 2, command_cycle - 8, 1)
          && (HIT_UNDER_FILL || entry_fill_pending[entry] == 0)
          && !(line_read_cycle.exists(line) && line_read_cycle[line] >= task_ready_cycle[current_task])) begin
        int unsigned latency;
        latency = cycle - command_cycle;
        check(latency == 7, $sformatf("task %0d: contention-free hit took %0d cycles from host_cmd to host_rd",
                                      current_task, latency));
        hit_latency_samples++;
        if (latency > hit_latency_max)
          hit_latency_max = latency;
      end
    end

    // Last beat of a sector: span of a contention-free hit sector. In dpe_huf the host and a fill
    // take turns at the bank, so a sector beside a fill must stream in 128 cycles too.
    if (sector_beat == HOST_BEATS - 1) begin
      expected_hits++;
      if (host_rd_stall_last < sector_first_cycle && sector_bank != NONE
          && (HIT_UNDER_FILL || bank_quiet(sector_bank, sector_first_cycle - 8, 0))) begin
        int unsigned span;
        span = cycle - sector_first_cycle + 1;
        check(span == HOST_BEATS, $sformatf("task %0d block 0x%08h: contention-free sector took %0d cycles",
                                            current_task, block, span));
        sector_samples++;
        if (span > sector_cycles_max)
          sector_cycles_max = span;
        if (fill_bank_last[sector_bank] >= sector_first_cycle) begin
          fill_span_samples++;
          if (span > fill_span_max)
            fill_span_max = span;
        end
      end
    end

    if (rd_pause_sector == ANY_SECTOR ? (beat + 1) % HOST_BEATS == rd_pause_beat
        : rd_pause_sector != NONE && beat + 1 == rd_pause_sector * HOST_BEATS + rd_pause_beat) begin
      rd_pause_left = rd_pause_cycles;
      rd_pause_sector = NONE;
    end
    beat++;
    read_target_bank();
  endfunction

  // Banks of the sector being streamed and of the next one, which the engine reads ahead
  function automatic void mark_host_banks();
    for (int ahead = 0; ahead < 2; ahead++) begin
      int entry;
      entry = entry_of_line(start[31:2] + (start[1:0] + beat / HOST_BEATS + ahead) / 4);
      if (entry != NONE)
        host_bank_last[entry / 2] = cycle;
    end
  endfunction

  // Bank of the next sector the executing read task needs, waiting or streaming
  function automatic void read_target_bank();
    int entry;
    entry = entry_of_line(start[31:2] + (start[1:0] + beat / HOST_BEATS) / 4);
    host_read_bank = entry == NONE ? NONE : entry / 2;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cmd_valid <= 0;
      host_cmd_task <= 0;
      host_cmd_write <= 0;
      host_rd_ready <= 0;
      host_wr_valid <= 0;
      host_wr_data <= 0;
      host_wr_last <= 0;
      phase = IDLE;
      request = null;
      if (previous_map != 0)
        ready_map_changed(0);
      previous_map = 0;
      rd_pause_left = 0;
      wr_pause_left = 0;
      wr_pausing = 0;
      host_read_bank = NONE;
    end else begin
      sample_ready_map();
      if (!host_rd_ready)
        host_rd_stall_last = cycle;

      if (host_rd_valid && phase != READING)
        check(0, "host_rd_valid high with no read task executing");

      case (phase)
        IDLE: begin
          if (ports_live())
            check(host_cmd_ready, "host_cmd_ready low with no task executing");
          if (command_requests.size() != 0) begin
            request = command_requests.pop_front();
            host_cmd_valid <= 1;
            host_cmd_task <= request.task_number[4:0];
            host_cmd_write <= request.write;
            phase = OFFER;
          end
        end

        OFFER: begin
          if (host_cmd_valid && host_cmd_ready) begin
            current_task = request.task_number;
            command_cycle = cycle;
            request.done = 1;
            request.handshake_cycle = cycle;
            request.accepted = command_accepted(current_task, request.write, ready_map[current_task], cycle);
            host_cmd_valid <= 0;
            if (!request.accepted)
              phase = REJECTED;
            else begin
              host_busy = 1;
              start = task_start[current_task];
              total_beats = task_count[current_task] * HOST_BEATS;
              beat = 0;
              if (!request.write)
                read_target_bank();
              generation_sector = NONE;
              finish_reported = 0;
              phase = request.write ? WRITING : READING;
            end
          end
        end

        REJECTED: begin
          if (cycle == command_cycle + 2) begin
            check(host_cmd_ready, "host_cmd_ready not high again after a rejected command");
            phase = IDLE;
          end
        end

        READING: begin
          check(!host_cmd_ready, $sformatf("host_cmd_ready high while read task %0d executes", current_task));
          mark_host_banks();
          if (host_rd_valid && host_rd_ready) begin
            host_rd_beats++;
            read_beat();
            if (beat == total_beats) begin
              last_beat_cycle = cycle;
              host_read_bank = NONE;
              phase = FINISHING;
            end
          end
        end

        WRITING: begin
          check(!host_cmd_ready, $sformatf("host_cmd_ready high while write task %0d executes", current_task));
          if (host_wr_valid && host_wr_ready) begin
            logic [31:0] block;
            int sector_beat;
            block = start + beat / HOST_BEATS;
            sector_beat = beat % HOST_BEATS;
            host_wr_beats++;
            write_beat_accepted(block[31:2], sector_beat == 0, cycle);
            if (host_wr_last != (sector_beat == HOST_BEATS - 1))
              expected_write_last_errors++;
            if (sector_beat == 0)
              sector_first_cycle = cycle;
            if (sector_beat == HOST_BEATS - 1) begin
              write_sector_closed(block, sector_generation, cycle);

              // Offered every cycle with no fill in flight: one beat a cycle
              if (host_wr_gap_last < sector_first_cycle && fill_any_last < sector_first_cycle - 8) begin
                write_spans++;
                check(cycle - sector_first_cycle + 1 == HOST_BEATS,
                      $sformatf("task %0d block 0x%08h: host write sector took %0d cycles", current_task, block,
                                cycle - sector_first_cycle + 1));
              end
            end
            beat++;
            if (beat == total_beats) begin
              last_beat_cycle = cycle;
              phase = FINISHING;
            end
          end
        end

        FINISHING: begin
          if (host_cmd_ready) begin
            if (request.write)
              write_tasks_done++;
            else
              read_tasks_done++;
            task_completed(current_task);
            request.complete = 1;
            host_busy = 0;
            phase = IDLE;
          end else if (!finish_reported
                       && cycle - last_beat_cycle > (request.write ? WRITE_DONE_LIMIT : READ_DONE_LIMIT)) begin
            finish_reported = 1;
            check(0, $sformatf("host_cmd_ready not high %0d cycles after the last beat of task %0d",
                               cycle - last_beat_cycle, current_task));
          end
        end

        default: phase = IDLE;
      endcase

      // Host read ready, independent of valid
      if (rd_pause_left > 0) begin
        rd_pause_left--;
        host_rd_ready <= 0;
      end else
        host_rd_ready <= !rd_hold && !chance(host_rd_stall_percent);

      // Host write beats, with gaps and pauses only between transfers
      if (phase == WRITING && !(host_wr_valid && !host_wr_ready)) begin
        bit send;
        if (wr_pause_sector == ANY_SECTOR ? beat % HOST_BEATS == wr_pause_beat
            : wr_pause_sector != NONE && beat == wr_pause_sector * HOST_BEATS + wr_pause_beat) begin
          wr_pause_left = wr_pause_cycles;
          wr_pause_sector = NONE;
        end
        if (wr_pause_left > 0) begin
          wr_pause_left--;
          wr_pausing = 1;
          send = 0;
        end else begin
          wr_pausing = 0;
          send = !chance(host_wr_gap_percent);
        end
        if (send) begin
          logic [31:0] block;
          int sector_beat;
          logic last;
          block = start + beat / HOST_BEATS;
          sector_beat = beat % HOST_BEATS;
          if (int'(beat / HOST_BEATS) != generation_sector) begin
            generation_sector = beat / HOST_BEATS;
            sector_generation = new_generation();
          end
          last = sector_beat == HOST_BEATS - 1;
          if (chance(host_wr_last_error_percent))
            last = !last;
          host_wr_valid <= 1;
          host_wr_data <= host_word(block, sector_beat, sector_generation);
          host_wr_last <= last;
        end else begin
          host_wr_valid <= 0;
          host_wr_gap_last = cycle + 1;
        end
      end else if (phase != WRITING)
        host_wr_valid <= 0;
    end
  end

endmodule
