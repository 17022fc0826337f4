// Element sequencer of a rotation tile. Each row tag starts a timing chain
// that issues the row's factor reads 3 cycles after the tag, its operations
// 7 cycles after the tag and the next row's tag ROW_DELAY cycles after it.
// Row tags from the west are A-block rows. Row tags from the east are B-block
// rows, whose taps sit later on the chain by the westward delay. Writes come
// from the write-back as its words complete.
module tile_sequencer
  import baffin_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [1:0]                     tile_index,
  input  logic [1:0]                     west_delay,

  input  logic [1:0]                     tag_valid,
  input  logic [TAG_BITS-1:0]            tag [2],

  input  logic                           write_go,
  input  logic                           write_row,
  input  logic [2:0]                     write_word,

  output logic [3:0]                     elements_a,
  output logic [3:0]                     elements_b,
  output logic [2:0]                     first_word_b,

  output logic                           op_valid_q,
  output logic                           op_boundary_q,
  output logic                           op_row_q,
  output logic [3:0]                     op_source_q,
  output logic                           op_half_q,
  output logic                           op_first_q,
  output logic [2:0]                     op_exponent_q,
  output logic                           read_capture_q,
  output logic                           word_load_q,

  output logic                           eastward_out_tag_valid,
  output logic [TAG_BITS-1:0]            eastward_out_tag,
  output logic                           westward_out_tag_valid,
  output logic [TAG_BITS-1:0]            westward_out_tag,

  output logic                           factor_request,
  output logic                           factor_write,
  output logic                           factor_readout,
  output logic [SLOT_BITS-1:0]           factor_slot,
  output logic [2:0]                     factor_word,
  output logic [FACTOR_ADDRESS_BITS-1:0] factor_address
);

  localparam int EXIT = ENGINE_LATENCY;
  localparam int WRITE_TAP = EXIT - (ENGINE_LATENCY - 2 * MICRO_ROTATIONS - 10);
  localparam int CHAIN = EXIT + 3;
  localparam int OP_START = TAG_LEAD - 2;
  localparam int QUEUE = (ROW_DELAY + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int POINTER_BITS = $clog2(QUEUE);

  function automatic logic [FACTOR_ADDRESS_BITS-1:0] cell_base(input logic [CELL_BITS-1:0] cell_number);
    return FACTOR_ADDRESS_BITS'(cell_number) * FACTOR_ADDRESS_BITS'(WORDS_PER_CELL);
  endfunction

  // Row sizes of this tile
  logic [2:0] words [2];
  logic [3:0] elements [2];

  assign elements[0] = 4'd8 - {2'b00, tile_index};
  assign elements[1] = {2'b00, tile_index} + 4'd1;
  assign words[0]    = tile_index[1] ? 3'd3 : 3'd4;
  assign words[1]    = tile_index[1] ? 3'd2 : 3'd1;

  assign elements_a   = elements[0];
  assign elements_b   = elements[1];
  assign first_word_b = words[0];

  // Per row direction: context, timing chain and tag queue
  logic [TAG_BITS-1:0] context_q [2];
  logic [FACTOR_ADDRESS_BITS-1:0] base_q [2];
  logic [TAG_BITS-1:0] head [2];
  logic [1:0]          read_go;
  logic [1:0]          read_number [2];
  logic [1:0]          op_start;
  logic [1:0]          tag_exit;
  logic [1:0]          write_tag_load;

  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic sequence_clk;
    logic context_clk;

    unit_clock #(
      .DEPTH(CHAIN)
    ) u_sequence_clock (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .start    (tag_valid[d]),
      .unit_clk (sequence_clk)
    );

    clock_gate u_context_gate (
      .clk      (sequence_clk),
      .enable   (tag_valid[d]),
      .test_mode(test_mode),
      .gated_clk(context_clk)
    );

    logic [TAG_BITS-1:0] row_context_q;
    logic [FACTOR_ADDRESS_BITS-1:0] row_base_q;
    logic [CHAIN-1:0]    row_chain_q;

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_context_q <= '0;
        row_base_q    <= '0;
      end else begin
        row_context_q <= tag[d];
        row_base_q    <= cell_base(tag[d][TAG_CELL_LSB +: CELL_BITS]);
      end
    end

    always_ff @(posedge sequence_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_chain_q <= '0;
      end else begin
        row_chain_q <= {row_chain_q[CHAIN-2:0], tag_valid[d]};
      end
    end

    assign context_q[d] = row_context_q;
    assign base_q[d]    = row_base_q;

    // Chain taps, later by the westward delay for B-block rows
    logic [1:0]       offset;
    logic [EXIT:0]    tap;

    assign offset = (d == 0) ? 2'd0 : west_delay;
    assign tap = (offset == 2'd0) ? row_chain_q[EXIT:0]
               : (offset == 2'd1) ? row_chain_q[EXIT+1:1]
               :                    row_chain_q[EXIT+2:2];

    // Reads of the row's words every other cycle
    logic wanted;
    logic [3:0] read_slots;

    assign wanted = context_q[d][TAG_READOUT_BIT] || !context_q[d][TAG_FIRST_BIT];
    assign read_slots = {tap[6] && (words[d] > 3'd3),
                         tap[4] && (words[d] > 3'd2),
                         tap[2] && (words[d] > 3'd1),
                         tap[0]};
    assign read_go[d] = wanted && (read_slots != '0);

    always_comb begin
      read_number[d] = 2'd0;
      for (int m = 1; m < 4; m++) begin
        if (read_slots[m]) begin
          read_number[d] = 2'(m);
        end
      end
    end

    assign op_start[d] = tap[OP_START] && !context_q[d][TAG_READOUT_BIT];
    assign tag_exit[d] = tap[EXIT];
    assign write_tag_load[d] = tap[WRITE_TAP];

    // Tags in flight, oldest first
    logic [QUEUE-1:0][TAG_BITS-1:0] queue;
    logic [QUEUE-1:0]        write_select_q;
    logic [POINTER_BITS-1:0] read_pointer_q;

    for (genvar e = 0; e < QUEUE; e++) begin : g_entry
      logic                entry_clk;
      logic [TAG_BITS-1:0] entry_q;

      clock_gate u_entry_gate (
        .clk      (sequence_clk),
        .enable   (tag_valid[d] && write_select_q[e]),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= tag[d];
      end

      assign queue[e] = entry_q;
    end

    always_ff @(posedge sequence_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select_q <= QUEUE'(1);
        read_pointer_q <= '0;
      end else begin
        if (tag_valid[d]) begin
          write_select_q <= {write_select_q[QUEUE-2:0], write_select_q[QUEUE-1]};
        end
        if (tag_exit[d]) begin
          read_pointer_q <= (read_pointer_q == POINTER_BITS'(QUEUE - 1)) ? '0 : read_pointer_q + 1'b1;
        end
      end
    end

    always_comb begin
      head[d] = queue[0];
      for (int e = 1; e < QUEUE; e++) begin
        if (read_pointer_q == POINTER_BITS'(e)) begin
          head[d] = queue[e];
        end
      end
    end
  end

  // Next row's tags
  logic east_tag_clk;
  logic west_tag_clk;

  clock_gate u_east_tag_gate (
    .clk      (clk),
    .enable   (tag_exit[0]),
    .test_mode(test_mode),
    .gated_clk(east_tag_clk)
  );

  clock_gate u_west_tag_gate (
    .clk      (clk),
    .enable   (tag_exit[1]),
    .test_mode(test_mode),
    .gated_clk(west_tag_clk)
  );

  always_ff @(posedge east_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      eastward_out_tag <= '0;
    end else begin
      eastward_out_tag <= head[0];
    end
  end

  always_ff @(posedge west_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      westward_out_tag <= '0;
    end else begin
      westward_out_tag <= head[1];
    end
  end

  // The row's write-back starts before its tag leaves when the engine has
  // fewer stages than the padded latency, so the cell of the write-back is
  // taken from the queue head at its own tap.
  logic east_write_clk;
  logic west_write_clk;
  logic [FACTOR_ADDRESS_BITS-1:0] east_write_base_q;
  logic [FACTOR_ADDRESS_BITS-1:0] west_write_base_q;
  logic east_write_readout_q;
  logic west_write_readout_q;

  clock_gate u_east_write_gate (
    .clk      (clk),
    .enable   (write_tag_load[0]),
    .test_mode(test_mode),
    .gated_clk(east_write_clk)
  );

  clock_gate u_west_write_gate (
    .clk      (clk),
    .enable   (write_tag_load[1]),
    .test_mode(test_mode),
    .gated_clk(west_write_clk)
  );

  always_ff @(posedge east_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_write_base_q    <= '0;
      east_write_readout_q <= 1'b0;
    end else begin
      east_write_base_q    <= cell_base(head[0][TAG_CELL_LSB +: CELL_BITS]);
      east_write_readout_q <= head[0][TAG_READOUT_BIT];
    end
  end

  always_ff @(posedge west_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_write_base_q    <= '0;
      west_write_readout_q <= 1'b0;
    end else begin
      west_write_base_q    <= cell_base(head[1][TAG_CELL_LSB +: CELL_BITS]);
      west_write_readout_q <= head[1][TAG_READOUT_BIT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eastward_out_tag_valid <= 1'b0;
      westward_out_tag_valid <= 1'b0;
    end else begin
      eastward_out_tag_valid <= tag_exit[0];
      westward_out_tag_valid <= tag_exit[1];
    end
  end

  // Operations, one per cycle from the boundary element on
  logic       op_valid_next;
  logic       op_boundary_next;
  logic       op_row_next;
  logic       op_half_next;
  logic       op_first_next;
  logic [2:0] op_index_q;
  logic [2:0] op_remaining_q;
  logic       op_start_row;

  assign op_start_row     = !op_start[0];
  assign op_valid_next    = (op_start != '0) || (op_remaining_q != '0);
  assign op_boundary_next = op_start != '0;
  assign op_row_next      = (op_start != '0) ? op_start_row : op_row_q;
  assign op_half_next     = (op_start == '0) && !op_index_q[0];
  assign op_first_next    = (op_start != '0) ? context_q[op_start_row][TAG_FIRST_BIT] : op_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q     <= 1'b0;
      op_boundary_q  <= 1'b0;
      op_row_q       <= 1'b0;
      op_source_q    <= '0;
      op_half_q      <= 1'b0;
      op_first_q     <= 1'b0;
      op_exponent_q  <= '0;
      op_index_q     <= '0;
      op_remaining_q <= '0;
    end else begin
      op_valid_q    <= op_valid_next;
      op_boundary_q <= op_boundary_next;
      op_row_q      <= op_row_next;
      op_source_q   <= !op_valid_next ? 4'd0
                     : op_row_next  ? 4'(2) << west_delay
                     :                4'd1;
      op_half_q     <= op_half_next;
      op_first_q    <= op_first_next;
      if (op_start != '0) begin
        op_exponent_q  <= context_q[op_start_row][TAG_EXPONENT_LSB +: 3];
        op_index_q     <= '0;
        op_remaining_q <= 3'(elements[op_start_row] - 4'd1);
      end else if (op_remaining_q != '0) begin
        op_index_q     <= op_index_q + 3'd1;
        op_remaining_q <= op_remaining_q - 3'd1;
      end
    end
  end

  // Factor memory accesses
  logic                           read_row;
  logic [TAG_BITS-1:0]            read_tag;
  logic [2:0]                     read_word;
  logic                           access_go;
  logic [FACTOR_ADDRESS_BITS-1:0] access_base;
  logic [2:0]                     access_word;
  logic [3:0]                     read_pipe_q;

  assign read_row    = !read_go[0];
  assign read_tag    = context_q[read_row];
  assign read_word   = (read_row ? words[0] : 3'd0) + {1'b0, read_number[read_row]};
  assign access_go   = (read_go != '0) || write_go;
  assign access_base = (read_go != '0) ? base_q[read_row]
                     : write_row       ? west_write_base_q
                     :                   east_write_base_q;
  assign access_word = (read_go != '0) ? read_word : write_word;

  // The access decision is too deep for a clock gate enable, so these
  // registers hold their value through an ordinary load enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_address <= '0;
      factor_slot    <= '0;
      factor_word    <= '0;
    end else if (access_go) begin
      factor_address <= access_base + FACTOR_ADDRESS_BITS'(access_word);
      factor_slot    <= (read_go != '0) ? read_tag[TAG_SLOT_LSB +: SLOT_BITS] : '0;
      factor_word    <= access_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_request <= 1'b0;
      factor_write   <= 1'b0;
      factor_readout <= 1'b0;
      read_pipe_q    <= '0;
    end else begin
      factor_request <= access_go;
      factor_write   <= (read_go == '0) && write_go;
      factor_readout <= (read_go != '0) && read_tag[TAG_READOUT_BIT];
      read_pipe_q    <= {read_pipe_q[2:0], (read_go != '0) && !read_tag[TAG_READOUT_BIT]};
    end
  end

  // Read word into the tile's input register two edges after the memory
  // read, and into the operand stage's word register one edge later
  assign read_capture_q = read_pipe_q[2];
  assign word_load_q    = read_pipe_q[3];

  // Checks
  logic [3:0] phase_q;
  logic [3:0] east_phase;
  logic [3:0] west_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= (phase_q == 4'(SLOT_CYCLES - 1)) ? '0 : phase_q + 4'd1;
    end
  end

  // Frame phase of a registered tag, one cycle after the pins
  assign east_phase = tile_index[0] ? 4'd6 : 4'd1;
  always_comb begin
    case (tile_index)
      2'd0:    west_phase = 4'd9;
      2'd1:    west_phase = 4'd2;
      2'd2:    west_phase = 4'd7;
      default: west_phase = 4'd1;
    endcase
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

  // Sampled at the clock, so that a random start state before the first
  // reset edge is not judged
  always @(posedge clk) begin
    if (!checks_off) begin
      assert (!tag_valid[0] || phase_q == east_phase)
        else $error("row tag from the west off its frame phase");
      assert (!tag_valid[1] || phase_q == west_phase)
        else $error("row tag from the east off its frame phase");
      assert (!((read_go != '0) && write_go))
        else $error("factor read and write in one cycle");
      assert (read_go != 2'b11)
        else $error("reads of both rows in one cycle");
      assert (!write_go || !(write_row ? west_write_readout_q : east_write_readout_q))
        else $error("write-back during a readout");
      assert (!word_load_q || (op_valid_next && !op_half_next))
        else $error("factor word without its operation");
      assert (!(op_valid_next && !op_half_next && !op_first_next) || word_load_q)
        else $error("operation without its factor word");
    end
  end

endmodule
