// Flash manager model: die requests, fill and drain streams, sparse flash image

`timescale 1ns / 1ps

module dpe_flash_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        die_req_valid,
  output logic        die_req_ready,
  input  logic [47:0] die_req_data,
  output logic        fill0_valid,
  input  logic        fill0_ready,
  output logic [63:0] fill0_data,
  output logic [4:0]  fill0_line,
  output logic [1:0]  fill0_sector,
  output logic        fill0_last,
  output logic        fill1_valid,
  input  logic        fill1_ready,
  output logic [63:0] fill1_data,
  output logic [4:0]  fill1_line,
  output logic [1:0]  fill1_sector,
  output logic        fill1_last,
  input  logic        drain0_valid,
  output logic        drain0_ready,
  input  logic [63:0] drain0_data,
  input  logic [4:0]  drain0_line,
  input  logic [1:0]  drain0_sector,
  input  logic        drain0_last,
  input  logic        drain1_valid,
  output logic        drain1_ready,
  input  logic [63:0] drain1_data,
  input  logic [4:0]  drain1_line,
  input  logic [1:0]  drain1_sector,
  input  logic        drain1_last
);

  import dpe_ref_pkg::*;

  localparam int STALL_WINDOW = 6;
  localparam int RECENT_BEATS = 4;

  // Flash contents, by block and word; absent words hold the initial pattern
  logic [63:0] image [logic [37:0]];

  function automatic logic [63:0] flash_word(logic [31:0] block, int word);
    logic [37:0] key;
    key = {block, word[5:0]};
    return image.exists(key) ? image[key] : data_word(block, word, 0);
  endfunction

  die_request die_queue [4][$];
  fill_job fill_current [2];
  int fill_beat [2];
  int fill_gap [2];
  logic fill_valid_q [2];
  logic [63:0] fill_data_q [2];
  logic [4:0] fill_line_q [2];
  logic [1:0] fill_sector_q [2];
  logic fill_last_q [2];
  logic drain_ready_q [2];
  program_record drain_program [2];
  bit drain_offer_checked [2];
  int fill_recent_banks [2][$];

  logic fill_ready_in [2];
  logic drain_valid_in [2];
  logic [63:0] drain_data_in [2];
  logic [4:0] drain_line_in [2];
  logic [1:0] drain_sector_in [2];
  logic drain_last_in [2];

  assign fill0_valid = fill_valid_q[0];
  assign fill0_data = fill_data_q[0];
  assign fill0_line = fill_line_q[0];
  assign fill0_sector = fill_sector_q[0];
  assign fill0_last = fill_last_q[0];
  assign fill1_valid = fill_valid_q[1];
  assign fill1_data = fill_data_q[1];
  assign fill1_line = fill_line_q[1];
  assign fill1_sector = fill_sector_q[1];
  assign fill1_last = fill_last_q[1];
  assign drain0_ready = drain_ready_q[0];
  assign drain1_ready = drain_ready_q[1];

  assign fill_ready_in[0] = fill0_ready;
  assign fill_ready_in[1] = fill1_ready;
  assign drain_valid_in[0] = drain0_valid;
  assign drain_valid_in[1] = drain1_valid;
  assign drain_data_in[0] = drain0_data;
  assign drain_data_in[1] = drain1_data;
  assign drain_line_in[0] = drain0_line;
  assign drain_line_in[1] = drain1_line;
  assign drain_sector_in[0] = drain0_sector;
  assign drain_sector_in[1] = drain1_sector;
  assign drain_last_in[0] = drain0_last;
  assign drain_last_in[1] = drain1_last;

  function automatic bit fill_conflict(int stream, int bank);
    if (stream == 1 && fill_stream_bank_last[0][bank] >= cycle - STALL_WINDOW)
      return 1;
    return HIT_UNDER_FILL && host_bank_last[bank] >= cycle - STALL_WINDOW;
  endfunction

  function automatic program_record waiting_program(int entry);
    foreach (programs[i])
      if (!programs[i].complete && programs[i].stream == NONE && programs[i].entry == entry
          && programs[i].issue_cycle < cycle)
        return programs[i];
    return null;
  endfunction

  function automatic fill_job new_sector_job(int entry, logic [29:0] line, int sector, int stream);
    fill_job job;
    job = new();
    job.entry = entry;
    job.line = line;
    job.sector = sector[1:0];
    job.stream = stream;
    for (int w = 0; w < FLASH_BEATS; w++)
      job.data[w] = flash_word({line, sector[1:0]}, w);
    return job;
  endfunction

  function automatic int pick_stream(logic [29:0] line);
    if (force_stream.exists(line))
      return force_stream[line];
    return random_word() % 2;
  endfunction

  // A line read reaches the head of its die: its data are taken from flash now
  function automatic void serve_line_read(die_request request);
    int order [$];
    fill_job job;
    for (int s = 0; s < 4; s++)
      if (request.mask[s])
        order.push_back(s);
    order.shuffle();

    if (stray_next_partial && request.mask != 4'hF) begin
      int spare;
      spare = 0;
      while (request.mask[spare])
        spare++;
      inject_stray(0, request.entry, spare, FLASH_BEATS, int'(cycle));
      stray_next_partial = 0;
    end

    if (duplicate_next_fill && order.size() >= 2) begin
      fill_jobs.push_back(new_sector_job(request.entry, request.line, order[0], 0));
      inject_stray(0, request.entry, order[0], FLASH_BEATS, int'(cycle) + 1);
      fill_jobs[$].pre_gap = 24;
      for (int i = 1; i < order.size(); i++)
        fill_jobs.push_back(new_sector_job(request.entry, request.line, order[i], 0));
      duplicate_next_fill = 0;
      return;
    end

    foreach (order[i]) begin
      job = new_sector_job(request.entry, request.line, order[i], pick_stream(request.line));
      fill_jobs.push_back(job);
    end
  endfunction

  function automatic fill_job next_job(int stream);
    fill_job job;
    if (fill_pause)
      return null;
    foreach (fill_jobs[i])
      if (fill_jobs[i].stream == stream && (fill_jobs[i].stray || !hold_line.exists(fill_jobs[i].line))) begin
        job = fill_jobs[i];
        fill_jobs.delete(i);
        return job;
      end
    return null;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      die_req_ready <= 0;
      for (int k = 0; k < 2; k++) begin
        fill_valid_q[k] <= 0;
        fill_data_q[k] <= 0;
        fill_line_q[k] <= 0;
        fill_sector_q[k] <= 0;
        fill_last_q[k] <= 0;
        drain_ready_q[k] <= 0;
        fill_current[k] = null;
        fill_beat[k] = 0;
        fill_gap[k] = 0;
        drain_program[k] = null;
        drain_offer_checked[k] = 0;
      end
      for (int d = 0; d < 4; d++)
        die_queue[d].delete();
      fill_recent_banks[0].delete();
      fill_recent_banks[1].delete();
      fill_streams_idle = 1;
    end else begin

      // Drain beats
      for (int k = 0; k < 2; k++) begin
        if (drain_valid_in[k]) begin
          program_record record;
          record = drain_program[k];
          if (record == null)
            record = waiting_program(drain_line_in[k]);
          if (!drain_offer_checked[k])
            check(record != null, $sformatf("drain%0d offers entry %0d with no program command accepted before it",
                                            k, drain_line_in[k]));
          drain_offer_checked[k] = 1;
          if (drain_ready_q[k] && record != null) begin
            int sector;
            logic [31:0] block;
            drain_program[k] = record;
            record.stream = k;
            sector = record.sector_at(record.slot);
            block = {record.line, sector[1:0]};
            drain_bank_last[record.entry / 2] = cycle;
            drain_beats_seen[k]++;
            if (host_read_bank == record.entry / 2)
              drain_host_overlaps++;
            if (!verify(drain_line_in[k] == record.entry && drain_sector_in[k] == sector
                        && drain_last_in[k] == (record.beat == FLASH_BEATS - 1)))
              report($sformatf("drain%0d beat %0d: entry %0d sector %0d last %0d, program expects entry %0d sector %0d",
                               k, record.beat, drain_line_in[k], drain_sector_in[k], drain_last_in[k],
                               record.entry, sector));
            if (!verify(drain_data_in[k] == data_word(block, record.beat, record.generation[sector])))
              report($sformatf("drain%0d data of block 0x%08h word %0d: 0x%016h, expected 0x%016h", k, block,
                               record.beat, drain_data_in[k],
                               data_word(block, record.beat, record.generation[sector])));
            record.data[sector][record.beat] = drain_data_in[k];
            record.beat++;
            if (record.beat == FLASH_BEATS) begin
              record.beat = 0;
              record.slot++;
            end
            if (record.slot == record.sectors()) begin
              for (int s = 0; s < 4; s++)
                if (record.mask[s])
                  for (int w = 0; w < FLASH_BEATS; w++)
                    image[{record.line, s[1:0], w[5:0]}] = record.data[s][w];
              program_completed(record, cycle);
              drain_program[k] = null;
              drain_offer_checked[k] = 0;
            end
          end
        end else if (drain_program[k] == null) begin
          drain_offer_checked[k] = 0;
        end
      end

      // Die requests
      if (die_req_valid && die_req_ready) begin
        die_request request;
        request = new();
        request.is_program = die_req_data[47];
        request.line = die_req_data[44:15];
        request.entry = die_req_data[14:10];
        request.mask = die_req_data[9:6];
        last_die_req_cycle = cycle;
        if (die_req_hold && die_req_credit > 0)
          die_req_credit--;
        check(die_req_data[46:45] == die_req_data[16:15] && die_req_data[5:0] == 0
              && request.entry < LINES && request.mask != 0,
              $sformatf("die request 0x%012h: die field, reserved bits, entry or mask out of format", die_req_data));
        if (request.is_program)
          request.record = program_issued(request.line, request.entry, request.mask, cycle);
        else begin
          line_read_issued(request.line, request.entry, request.mask, cycle);
          request.ready_cycle = cycle + random_range(read_latency_min, read_latency_max);
        end
        die_queue[die_req_data[46:45]].push_back(request);
      end

      // Fill beats
      for (int k = 0; k < 2; k++)
        if (fill_valid_q[k] && fill_ready_in[k]) begin
          fill_job job;
          int bank;
          job = fill_current[k];
          bank = job.entry / 2;
          fill_bank_last[bank] = cycle;
          fill_any_last = cycle;
          fill_stream_bank_last[k][bank] = cycle;
          fill_recent_banks[k].push_back(bank);
          if (fill_recent_banks[k].size() > RECENT_BEATS)
            void'(fill_recent_banks[k].pop_front());
          fill_beats_seen[k]++;
          if (fill_first_beat_cycle[k] == NEVER)
            fill_first_beat_cycle[k] = cycle;
          if (host_read_bank == bank)
            fill_host_overlaps++;
          if (job.stray)
            expected_stray++;
          fill_beat[k]++;
          if (fill_beat[k] == job.beats) begin
            if (!job.stray)
              fill_landed(job.entry, job.sector, cycle);
            fill_current[k] = null;
          end else if (chance(fill_gap_percent)) begin
            fill_gap[k] = random_range(1, 3);
          end
        end

      // Fill ready: fill0 always and fill1 only while fill0 writes the bank of a beat that fill1
      // holds. In dpe_huf either can also fall after losing its bank to a host read.
      if (ports_live())
        for (int k = 0; k < 2; k++)
          if (!fill_ready_in[k]) begin
            bit conflict;
            conflict = 0;
            if (k == 1)
              fill1_stalls++;
            foreach (fill_recent_banks[k][i])
              if (fill_conflict(k, fill_recent_banks[k][i]))
                conflict = 1;
            if (fill_current[k] != null && fill_conflict(k, fill_current[k].entry / 2))
              conflict = 1;
            if (HIT_UNDER_FILL)
              check(conflict, $sformatf("fill%0d_ready low without a fill0 write or host read in its bank", k));
            else
              check(conflict, k == 0 ? "fill0_ready low out of reset" : "fill1_ready low without a fill0 write to its bank");
          end

      // Die service, in order for each die
      for (int d = 0; d < 4; d++)
        if (die_queue[d].size() != 0) begin
          die_request head;
          head = die_queue[d][0];
          if (head.is_program) begin
            if (head.record.complete)
              void'(die_queue[d].pop_front());
          end else if (cycle >= head.ready_cycle) begin
            serve_line_read(head);
            void'(die_queue[d].pop_front());
          end
        end

      foreach (programs[i])
        if (!programs[i].complete)
          program_bank_last[programs[i].entry / 2] = cycle;
      purge_programs();

      // Next beats
      for (int k = 0; k < 2; k++) begin
        if (fill_current[k] == null) begin
          fill_current[k] = next_job(k);
          fill_beat[k] = 0;
          if (fill_current[k] != null)
            fill_gap[k] = fill_current[k].pre_gap;
        end
        if (fill_current[k] != null && fill_gap[k] == 0) begin
          fill_job job;
          job = fill_current[k];
          fill_valid_q[k] <= 1;
          fill_data_q[k] <= job.data[job.first_word + fill_beat[k]];
          fill_line_q[k] <= job.entry[4:0];
          fill_sector_q[k] <= job.sector;
          fill_last_q[k] <= job.first_word + fill_beat[k] == FLASH_BEATS - 1;
        end else begin
          fill_valid_q[k] <= 0;
          if (fill_gap[k] > 0)
            fill_gap[k]--;
        end
        drain_ready_q[k] <= !drain_hold && !chance(drain_stall_percent);
      end
      fill_streams_idle = fill_current[0] == null && fill_current[1] == null;
      for (int k = 0; k < 2; k++) begin
        fill_progress[k] = fill_current[k] == null ? NONE : fill_beat[k];
        drain_progress[k] = drain_program[k] == null ? NONE : drain_program[k].slot * FLASH_BEATS + drain_program[k].beat;
      end
      // While held, die_req_credit lets that many requests through one at a time
      die_req_ready <= (!die_req_hold || die_req_credit > 0) && !chance(die_req_stall_percent);
    end
  end

endmodule
