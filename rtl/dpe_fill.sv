// Fill engine: writes the beats of one fill stream into the line buffer.
// Beats leave the edge skid buffer into a write request register, which holds each word until its
// bank grants it. A beat is written only when its entry is FILLING and its sector still wanted,
// otherwise it is dropped and counted. The last word of a sector reports the sector as landed.
// The word count moves on the beats of a sector under way only, so a stray run of any length,
// with or without fill_last, leaves the next sector's words where they belong.

module dpe_fill #(
  parameter int INDEX = 0,
  parameter int LINES = 24
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic [63:0]        fill_data,
  input  logic [4:0]         fill_line,
  input  logic [1:0]         fill_sector,
  input  logic               fill_last,

  input  logic [LINES-1:0]   entry_filling,
  input  logic [LINES*4-1:0] entry_wanted,

  output logic               wr_req,
  output logic [3:0]         wr_bank,
  output logic [8:0]         wr_addr,
  output logic [63:0]        wr_data,
  input  logic               wr_gnt,

  output logic               landed_valid,
  output logic [4:0]         landed_entry,
  output logic [1:0]         landed_sector,
  output logic               stray_beat
);

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [4:0]  beat_line;
  logic [1:0]  beat_sector;
  logic        beat_last;
  logic        beat_wanted;
  logic        beat_stray;
  logic        beat_take;
  logic        request_free;
  logic [5:0]  word;
  logic        request_last;

  dpe_skid #(
    .WIDTH (72)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   ({fill_data, fill_line, fill_sector, fill_last}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_data, beat_line, beat_sector, beat_last})
  );

  // stray check against the directory
  always_comb begin
    beat_wanted = 1'b0;
    for (int e = 0; e < LINES; e++) begin
      if (beat_line == 5'(e)) begin
        beat_wanted = entry_filling[e] & entry_wanted[4*e + int'(beat_sector)];
      end
    end
  end

  assign beat_stray   = ~beat_wanted;
  assign request_free = ~wr_req | wr_gnt;
  assign beat_ready   = request_free | beat_stray;
  assign beat_take    = beat_valid & beat_ready;

  // word within the sector: a sector starts with a wanted beat and ends with fill_last, so a stray
  // beat at word 0 leaves the count alone, and the stray tail of a sector that the other stream
  // landed first still counts up to its last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 6'd0;
    end else if (beat_take & (beat_wanted | (word != 6'd0))) begin
      word <= beat_last ? 6'd0 : word + 6'd1;
    end
  end

  // write request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else if (request_free) begin
      wr_req <= beat_valid & beat_wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free & beat_valid & beat_wanted) begin
      wr_bank       <= beat_line[4:1];
      wr_addr       <= {beat_line[0], beat_sector, word};
      wr_data       <= beat_data;
      request_last  <= beat_last;
    end
    if (wr_req & wr_gnt & request_last) begin
      landed_entry  <= {wr_bank, wr_addr[8]};
      landed_sector <= wr_addr[7:6];
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
      stray_beat   <= 1'b0;
    end else begin
      landed_valid <= wr_req & wr_gnt & request_last;
      stray_beat   <= beat_valid & beat_stray;
    end
  end

endmodule
