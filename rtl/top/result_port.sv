// Result port. Complete packet slots are sent in allocation order, 21 beats
// each, read from the readout buffer when the port is free of collector
// writes. Words land in a four-entry queue behind the buffer's capture
// register and leave through the output registers. Reads stop while the queue
// and the reads in flight would hold more than four words, and a slot is
// freed when its last beat is taken.
module result_port
  import baffin_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [PACKET_SLOTS-1:0] complete,
  output logic                    complete_clear,
  output logic [SLOT_BITS-1:0]    complete_clear_slot,

  output logic                    result_read,
  output logic [7:0]              result_read_address,
  input  logic                    result_read_grant,
  input  logic [63:0]             read_data,

  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [63:0]             result_data,
  output logic                    result_last,

  output logic                    slot_free
);

  localparam int QUEUE_DEPTH = 4;

  // Reset holds open the gates of flops that have a reset, so that the reset
  // also acts at clock edges when a simulation starts in reset with no edge
  logic resetting;

  assign resetting = ~rst_n;

  // Reads
  logic [SLOT_BITS-1:0] send_slot;
  logic [4:0]           beat;
  logic                 final_beat;
  logic [2:0]           pipe_valid;
  logic [2:0]           pipe_last;
  logic [2:0]           queue_count;
  logic [2:0]           words_held;

  logic send_complete;

  always_comb begin
    send_complete = 1'b0;
    for (int s = 0; s < PACKET_SLOTS; s++) begin
      if (send_slot == SLOT_BITS'(s)) begin
        send_complete = complete[s];
      end
    end
  end

  assign final_beat          = beat == 5'(PACKET_WORDS - 1);
  assign words_held          = 3'(pipe_valid[0]) + 3'(pipe_valid[1]) + 3'(pipe_valid[2]) + queue_count;
  assign result_read         = send_complete && words_held < 3'(QUEUE_DEPTH);
  assign result_read_address = 8'(send_slot) * 8'(PACKET_WORDS) + 8'(beat);
  assign complete_clear      = result_read_grant & final_beat;
  assign complete_clear_slot = send_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_slot  <= '0;
      beat       <= 5'd0;
      pipe_valid <= 3'd0;
      pipe_last  <= 3'd0;
    end else begin
      if (result_read_grant) begin
        if (final_beat) begin
          beat      <= 5'd0;
          send_slot <= (send_slot == SLOT_BITS'(PACKET_SLOTS - 1)) ? '0 : send_slot + 1'b1;
        end else begin
          beat <= beat + 5'd1;
        end
      end
      pipe_valid <= {pipe_valid[1:0], result_read_grant};
      pipe_last  <= {pipe_last[1:0], final_beat};
    end
  end

  // Word queue
  logic [QUEUE_DEPTH-1:0]       entry_free;
  logic [QUEUE_DEPTH-1:0][63:0] entry_data;
  logic [QUEUE_DEPTH-1:0]       entry_last;
  logic [1:0]                   queue_read;
  logic                         queue_nonempty;
  logic                         output_load;
  logic                         queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (pipe_valid[2] & entry_free[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [63:0] data_held;
    logic        last_held;

    always_ff @(posedge entry_clk) begin
      data_held <= read_data;
      last_held <= pipe_last[2];
    end

    assign entry_data[i] = data_held;
    assign entry_last[i] = last_held;
  end

  assign queue_nonempty = queue_count != 3'd0;
  assign output_load    = !result_valid || result_ready;
  assign queue_pop      = output_load && queue_nonempty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_free  <= QUEUE_DEPTH'(1);
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (pipe_valid[2]) begin
        entry_free <= {entry_free[QUEUE_DEPTH-2:0], entry_free[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(pipe_valid[2]) - 3'(queue_pop);
    end
  end

  // Output registers
  logic output_clk;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (queue_nonempty | resetting),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= 64'd0;
    end else if (queue_pop) begin
      result_data <= entry_data[queue_read];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      slot_free    <= 1'b0;
    end else begin
      if (output_load) begin
        result_valid <= queue_nonempty;
        result_last  <= queue_nonempty & entry_last[queue_read];
      end
      slot_free <= result_valid & result_ready & result_last;
    end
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

  queue_bounded : assert property (@(posedge clk) disable iff (checks_off) pipe_valid[2] |-> (queue_count < 3'(QUEUE_DEPTH) || queue_pop));
  beat_held     : assert property (@(posedge clk) disable iff (checks_off)
    (result_valid && !result_ready) |=> (result_valid && $stable(result_data) && $stable(result_last)));

endmodule
