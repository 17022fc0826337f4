// Snapshot feed. An issued wave's tag goes out on tile 0's eastward input in
// the first cycle of its slot. A snapshot's four words are read from the
// buffer in cycles 2, 4, 6 and 8 of the slot, and each is held for two cycles
// while its channels leave converted, as elements 0 to 7 in cycles 6 to 13. A
// readout's single word holds the dropped-packet count for the collector.
module snapshot_feed
  import baffin_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic [3:0]               phase,
  input  logic                     phase_last,

  input  logic                     issue,
  input  logic                     issue_readout,
  input  logic                     issue_first,
  input  logic [3:0]               issue_slot,
  input  logic [2:0]               issue_exponent,
  input  logic [6:0]               issue_cell,
  input  logic [2:0]               issue_shift,
  input  logic [8:0]               issue_address,

  output logic                     feed_read,
  output logic [7:0]               feed_read_address,
  output logic                     feed_busy,
  output logic [8:0]               feed_free_address,
  input  logic                     feed_data_valid,
  input  logic [63:0]              read_data,

  output logic                     tag_valid,
  output logic [TAG_BITS-1:0]      tag,
  output logic                     data_valid,
  output logic [RESIDUAL_BITS-1:0] data,

  output logic                     counter_valid,
  output logic [3:0]               counter_slot,
  output logic [15:0]              counter_value
);

  // Reset holds open the gates of flops that have a reset, so that the reset
  // also acts at clock edges when a simulation starts in reset with no edge
  logic resetting;

  assign resetting = ~rst_n;

  // Coarse gate, open from the issue until the last element has left
  logic       feed_clk;
  logic       read_live;
  logic       output_live;
  logic [2:0] pipe_valid;
  logic       word_fresh;
  logic       word_second;

  assign read_live   = feed_busy | (|pipe_valid);
  assign output_live = word_fresh | word_second | data_valid;

  clock_gate u_feed_gate (
    .clk      (clk),
    .enable   (phase_last | read_live | output_live | resetting),
    .test_mode(test_mode),
    .gated_clk(feed_clk)
  );

  // Tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (phase_last) begin
      tag                            <= '0;
      tag[TAG_READOUT_BIT]           <= issue_readout;
      tag[TAG_FIRST_BIT]             <= issue_first;
      tag[TAG_SLOT_LSB +: SLOT_BITS] <= issue_slot;
      tag[TAG_EXPONENT_LSB +: 3]     <= issue_exponent;
      tag[TAG_CELL_LSB +: CELL_BITS] <= issue_cell;
    end
  end

  // Reads
  logic       wave_readout;
  logic [2:0] wave_shift;
  logic [1:0] words_left;
  logic       read_phase;

  assign read_phase        = phase == 4'd1 || phase == 4'd3 || phase == 4'd5 || phase == 4'd7;
  assign feed_read         = feed_busy & read_phase;
  assign feed_read_address = feed_free_address[7:0];

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_busy         <= 1'b0;
      feed_free_address <= 9'd0;
      wave_readout      <= 1'b0;
      wave_shift        <= 3'd0;
      words_left        <= 2'd0;
      counter_slot      <= 4'd0;
    end else begin
      if (issue) begin
        feed_busy         <= 1'b1;
        feed_free_address <= issue_address;
        wave_readout      <= issue_readout;
        wave_shift        <= issue_shift;
        words_left        <= issue_readout ? 2'd0 : 2'd3;
        if (issue_readout) begin
          counter_slot <= issue_slot;
        end
      end else if (feed_read) begin
        feed_free_address <= feed_free_address + 9'd1;
        words_left        <= words_left - 2'd1;
        if (words_left == 2'd0) begin
          feed_busy <= 1'b0;
        end
      end
    end
  end

  // Read pipeline, matching the buffer's three cycles
  logic [2:0]      pipe_counter;
  logic [2:0][2:0] pipe_shift;

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid   <= 3'd0;
      pipe_counter <= 3'd0;
      pipe_shift   <= '0;
    end else begin
      pipe_valid   <= {pipe_valid[1:0], feed_read};
      pipe_counter <= {pipe_counter[1:0], wave_readout};
      pipe_shift   <= {pipe_shift[1:0], wave_shift};
    end
  end

  assign counter_valid = feed_data_valid & pipe_counter[2];
  assign counter_value = read_data[15:0];

  // Word hold
  logic        word_clk;
  logic [63:0] word;
  logic [2:0]  word_shift;
  logic        word_load;

  assign word_load = feed_data_valid & ~pipe_counter[2];

  clock_gate u_word_gate (
    .clk      (feed_clk),
    .enable   (word_load),
    .test_mode(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word       <= read_data;
    word_shift <= pipe_shift[2];
  end

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_fresh  <= 1'b0;
      word_second <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      word_fresh  <= word_load;
      word_second <= word_fresh;
      data_valid  <= word_fresh | word_second;
    end
  end

  // Sample conversion
  function automatic logic [WORD_BITS-1:0] convert(input logic [15:0] part, input logic [2:0] shift);
    logic signed [22:0] scaled;
    logic signed [20:0] quartered;
    scaled    = 23'(signed'(part)) <<< shift;
    quartered = 21'(scaled >>> 2);
    if (quartered > 21'sd524287) begin
      return 20'h7ffff;
    end else if (quartered < -21'sd524288) begin
      return 20'h80000;
    end else begin
      return quartered[19:0];
    end
  endfunction

  logic        element_clk;
  logic [31:0] channel;

  assign channel = word_second ? word[63:32] : word[31:0];

  clock_gate u_element_gate (
    .clk      (feed_clk),
    .enable   (word_fresh | word_second),
    .test_mode(test_mode),
    .gated_clk(element_clk)
  );

  always_ff @(posedge element_clk) begin
    data <= {convert(channel[31:16], word_shift), convert(channel[15:0], word_shift)};
  end

  // Checks are off in scan test and until the reset that follows it, since
  // test mode opens every clock gate and the functional state is free
  logic scan_seen;
  logic checks_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_seen <= 1'b0;
    end else begin
      scan_seen <= scan_seen | test_mode;
    end
  end

  assign checks_off = !rst_n || test_mode || scan_seen;

  // Timing at tile 0
  tag_on_boundary : assert property (@(posedge clk) disable iff (checks_off) tag_valid |-> phase == 4'd0);

  // Samples in exactly cycles c + 6 to c + 13 after a snapshot's tag
  logic update_tag;

  assign update_tag = tag_valid & ~tag[TAG_READOUT_BIT];

  // A reset in between ends the wave, so it is checked for every four cycles
  samples_start : assert property (@(posedge clk) disable iff (checks_off)
    ($past(update_tag, TAG_LEAD) && $past(rst_n, 4)) |-> data_valid);

  for (genvar k = 1; k < 8; k++) begin : g_sample_check
    samples_follow : assert property (@(posedge clk) disable iff (checks_off)
      ($past($past(update_tag, TAG_LEAD), k) && $past(rst_n, 4) && $past(rst_n, 8) && $past($past(rst_n, 6), 6)) |-> data_valid);
  end

  samples_placed : assert property (@(posedge clk) disable iff (checks_off)
    data_valid |-> ($past(update_tag, TAG_LEAD) || $past($past(update_tag, TAG_LEAD), 1) || $past($past(update_tag, TAG_LEAD), 2)
                    || $past($past(update_tag, TAG_LEAD), 3) || $past($past(update_tag, TAG_LEAD), 4)
                    || $past($past(update_tag, TAG_LEAD), 5) || $past($past(update_tag, TAG_LEAD), 6)
                    || $past($past(update_tag, TAG_LEAD), 7)));

endmodule
