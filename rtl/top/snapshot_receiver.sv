// Snapshot receiver. Port beats are registered first and framed in the next
// cycle, where the drop rules and the dropped-packet counter act. Good words
// go through a four-entry write queue into the snapshot buffer, whose reads
// take precedence, and a packet's tag rides on its last word. A snapshot's
// words are written as they arrive and the write address is wound back if
// the packet is dropped later. Value bit 16 of configuration register 0
// selects whether the dropped-packet counter saturates or wraps.
module snapshot_receiver
  import baffin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        snapshot_valid,
  output logic        snapshot_ready,
  input  logic [63:0] snapshot_data,
  input  logic        snapshot_first,
  input  logic        snapshot_last,

  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        write_tag_push,
  output logic [8:0]  write_tag,
  input  logic        write_grant,

  input  logic [8:0]  free_pointer,
  input  logic        tag_pop,

  output logic        wave_allocate
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    HUNT,
    IDLE,
    OPEN,
    DISCARD
  } frame_state_t;

  // Reset holds open the gates of flops that have a reset, so that the reset
  // also acts at clock edges when a simulation starts in reset with no edge
  logic resetting;

  assign resetting = ~rst_n;

  // Port registers
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_clk;

  // The beat registers load only an accepted beat, so an idle port with
  // changing data does not toggle them
  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (snapshot_valid & snapshot_ready),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= snapshot_valid & snapshot_ready;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data  <= snapshot_data;
    beat_first <= snapshot_first;
    beat_last  <= snapshot_last;
  end

  // Header fields
  logic [3:0]  header_type;
  logic [3:0]  header_register;
  logic [7:0]  header_cell;
  logic [3:0]  header_exponent;
  logic        cell_in_range;
  logic        exponent_in_range;
  logic        header_good;

  assign header_type       = beat_data[63:60];
  assign header_register   = beat_data[59:56];
  assign header_cell       = beat_data[55:48];
  assign header_exponent   = beat_data[3:0];
  assign cell_in_range     = header_cell < 8'(CELL_COUNT);
  assign exponent_in_range = (header_exponent >= 4'd4) && (header_exponent <= 4'd10);

  always_comb begin
    case (header_type)
      PACKET_SNAPSHOT: header_good = cell_in_range & ~beat_last;
      PACKET_READOUT:  header_good = cell_in_range & beat_last;
      PACKET_CONFIGURATION: begin
        case (header_register)
          REGISTER_EXPONENT:    header_good = beat_last & exponent_in_range;
          REGISTER_NOISE:       header_good = beat_last;
          REGISTER_CLEAR:       header_good = beat_last & cell_in_range;
          REGISTER_INPUT_SHIFT: header_good = beat_last & cell_in_range;
          default:              header_good = 1'b0;
        endcase
      end
      default: header_good = 1'b0;
    endcase
  end

  // Framing
  frame_state_t state;
  frame_state_t state_next;
  logic [2:0]   beat_count;
  logic [2:0]   beat_count_next;
  logic [6:0]   packet_cell;
  logic [8:0]   write_pointer;
  logic [8:0]   write_pointer_next;
  logic [8:0]   base_pointer;
  logic [8:0]   packet_start;
  logic [15:0]  dropped;
  logic [15:0]  dropped_before;
  logic [15:0]  dropped_next;
  logic         abort_drop;
  logic         new_drop;
  logic         push;
  logic [63:0]  push_data;
  logic         push_tag;
  logic [8:0]   push_tag_value;

  assign abort_drop = beat_valid & beat_first & (state == OPEN);

  // An open snapshot is given up on a header, and its words with it
  assign base_pointer = (beat_first && state == OPEN) ? packet_start : write_pointer;

  always_comb begin
    state_next         = state;
    beat_count_next    = beat_count;
    write_pointer_next = write_pointer;
    new_drop           = 1'b0;
    push               = 1'b0;
    push_data          = beat_data;
    push_tag           = 1'b0;
    push_tag_value     = {header_type[1:0], header_cell[6:0]};

    if (beat_valid) begin
      if (beat_first) begin
        write_pointer_next = base_pointer;
        if (!header_good) begin
          new_drop   = 1'b1;
          state_next = beat_last ? IDLE : DISCARD;
        end else if (header_type == PACKET_SNAPSHOT) begin
          state_next      = OPEN;
          beat_count_next = 3'd1;
        end else begin
          state_next         = IDLE;
          push               = 1'b1;
          push_tag           = 1'b1;
          write_pointer_next = base_pointer + 9'd1;
          if (header_type == PACKET_READOUT) begin
            push_data = {48'd0, dropped_before};
          end
        end
      end else begin
        case (state)
          IDLE: begin
            new_drop   = 1'b1;
            state_next = beat_last ? IDLE : DISCARD;
          end
          DISCARD: begin
            if (beat_last) begin
              state_next = IDLE;
            end
          end
          OPEN: begin
            if (beat_count == 3'd4) begin
              if (beat_last) begin
                push               = 1'b1;
                push_tag           = 1'b1;
                write_pointer_next = write_pointer + 9'd1;
                state_next         = IDLE;
              end else begin
                new_drop           = 1'b1;
                write_pointer_next = packet_start;
                state_next         = DISCARD;
              end
            end else if (beat_last) begin
              new_drop           = 1'b1;
              write_pointer_next = packet_start;
              state_next         = IDLE;
            end else begin
              push               = 1'b1;
              write_pointer_next = write_pointer + 9'd1;
              beat_count_next    = beat_count + 3'd1;
            end
          end
          default: begin
          end
        endcase
      end
      if (state == OPEN && !beat_first) begin
        push_tag_value = {PACKET_SNAPSHOT[1:0], packet_cell};
      end
    end
  end

  // Counter mode, value bit 16 of configuration register 0: 0 saturates the
  // dropped-packet counter at 65535, 1 counts modulo 2^16. A good register-0
  // write loads it at the edge that ends its beat's framing cycle, so drops
  // counted in that cycle (a packet that its header cuts) use the old mode.
  logic counter_mode;
  logic mode_load;
  logic mode_clk;

  assign mode_load = beat_valid & beat_first & header_good & (header_type == PACKET_CONFIGURATION) &
                     (header_register == REGISTER_EXPONENT);

  clock_gate u_mode_gate (
    .clk      (clk),
    .enable   (mode_load | resetting),
    .test_mode(test_mode),
    .gated_clk(mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_mode <= 1'b0;
    end else begin
      counter_mode <= beat_data[16];
    end
  end

  // Dropped-packet counter, saturating in mode 0 and wrapping in mode 1
  always_comb begin
    dropped_before = dropped;
    if (abort_drop && (counter_mode || dropped != 16'hffff)) begin
      dropped_before = dropped + 16'd1;
    end
    dropped_next = dropped_before;
    if (new_drop && (counter_mode || dropped_before != 16'hffff)) begin
      dropped_next = dropped_before + 16'd1;
    end
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk      (clk),
    .enable   (beat_valid | resetting),
    .test_mode(test_mode),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HUNT;
      beat_count    <= 3'd0;
      packet_cell   <= 7'd0;
      write_pointer <= 9'd0;
      packet_start  <= 9'd0;
      dropped       <= 16'd0;
    end else begin
      state         <= state_next;
      beat_count    <= beat_count_next;
      write_pointer <= write_pointer_next;
      dropped       <= dropped_next;
      if (beat_valid && beat_first) begin
        packet_cell  <= header_cell[6:0];
        packet_start <= write_pointer_next;
      end
    end
  end

  // Write queue
  logic [QUEUE_DEPTH-1:0]       queue_slot;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_address;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_tag_push;
  logic [QUEUE_DEPTH-1:0][8:0]  queue_tag;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    // The free entry is filled on every beat and only counts once pushed
    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (beat_valid & queue_slot[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [7:0]  address_held;
    logic [63:0] data_held;
    logic        tag_push_held;
    logic [8:0]  tag_held;

    always_ff @(posedge entry_clk) begin
      address_held  <= base_pointer[7:0];
      data_held     <= push_data;
      tag_push_held <= push_tag;
      tag_held      <= push_tag_value;
    end

    assign queue_address[i]  = address_held;
    assign queue_data[i]     = data_held;
    assign queue_tag_push[i] = tag_push_held;
    assign queue_tag[i]      = tag_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_slot  <= QUEUE_DEPTH'(1);
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_slot <= {queue_slot[QUEUE_DEPTH-2:0], queue_slot[QUEUE_DEPTH-1]};
      end
      if (write_grant) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(write_grant);
    end
  end

  assign write_valid    = queue_count != 3'd0;
  assign write_address  = queue_address[queue_read];
  assign write_data     = queue_data[queue_read];
  assign write_tag_push = queue_tag_push[queue_read];
  assign write_tag      = queue_tag[queue_read];

  // Ready
  // Two beats can still land after a decision here, one in the port register
  // and one taken at the same edge, so each limit keeps room for them.
  logic [6:0] tags_allocated;
  logic [8:0] words_allocated;
  logic       tag_allocate;

  assign tag_allocate    = push & push_tag;

  // A snapshot's or readout's tag, which wakes the tiles' clocks
  assign wave_allocate   = tag_allocate & (push_tag_value[8:7] != PACKET_CONFIGURATION[1:0]);
  assign words_allocated = write_pointer - free_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_allocated <= 7'd0;
      snapshot_ready <= 1'b0;
    end else begin
      tags_allocated <= tags_allocated + 7'(tag_allocate) - 7'(tag_pop);
      snapshot_ready <= (queue_count <= 3'd1) && (tags_allocated <= 7'd61) && (words_allocated <= 9'd253);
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

  write_queue_bounded : assert property (@(posedge clk) disable iff (checks_off) push |-> queue_count < 3'(QUEUE_DEPTH));
  tag_queue_bounded   : assert property (@(posedge clk) disable iff (checks_off) tags_allocated <= 7'd64);
  buffer_bounded      : assert property (@(posedge clk) disable iff (checks_off) words_allocated <= 9'd256);

endmodule
