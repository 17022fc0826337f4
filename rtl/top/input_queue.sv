// Input queue. The snapshot buffer holds the packets' words and a flop array
// beside it holds one tag per packet (type and cell). The buffer has a single
// port, so its access is chosen here each cycle: the feed's reads first, then
// the configuration reads, then the receiver's writes. Read data comes back
// three cycles after the choice, marked with its owner.
module input_queue
  import baffin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        write_tag_push,
  input  logic [8:0]  write_tag,
  output logic        write_grant,
  output logic [8:0]  free_pointer,

  input  logic        feed_read,
  input  logic [7:0]  feed_read_address,
  input  logic        feed_busy,
  input  logic [8:0]  feed_free_address,
  output logic        feed_data_valid,

  input  logic        configuration_read,
  output logic        configuration_read_grant,
  output logic        configuration_data_valid,

  output logic [63:0] read_data,

  output logic        head_valid,
  output logic [8:0]  head_tag,
  output logic [8:0]  head_address,
  input  logic        head_pop
);

  localparam int TAG_ENTRIES = 64;

  // Reset holds open the gates of flops that have a reset, so that the reset
  // also acts at clock edges when a simulation starts in reset with no edge
  logic resetting;

  assign resetting = ~rst_n;

  // Port choice
  logic feed_grant;

  assign feed_grant               = feed_read;
  assign configuration_read_grant = configuration_read & ~feed_read;
  assign write_grant              = write_valid & ~feed_read & ~configuration_read;

  logic        memory_request;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [2:0]  feed_owner;
  logic [2:0]  configuration_owner;
  logic        write_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request      <= 1'b0;
      memory_write        <= 1'b0;
      memory_address      <= 8'd0;
      feed_owner          <= 3'd0;
      configuration_owner <= 3'd0;
    end else begin
      memory_request      <= feed_grant | configuration_read_grant | write_grant;
      memory_write        <= write_grant;
      memory_address      <= feed_grant ? feed_read_address
                           : configuration_read_grant ? head_address[7:0]
                           : write_address;
      feed_owner          <= {feed_owner[1:0], feed_grant};
      configuration_owner <= {configuration_owner[1:0], configuration_read_grant};
    end
  end

  clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (write_valid),
    .test_mode(test_mode),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    memory_write_data <= write_data;
  end

  assign feed_data_valid          = feed_owner[2];
  assign configuration_data_valid = configuration_owner[2];

  buffer_memory u_snapshot_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .request   (memory_request),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (read_data)
  );

  // Tag array
  // A tag is written one cycle after its word is granted, so that each
  // entry's clock gate is enabled straight from registers.
  logic                          tag_write;
  logic [8:0]                    tag_value;
  logic [TAG_ENTRIES-1:0]        tag_slot;
  logic [TAG_ENTRIES-1:0][8:0]   tag_entry;
  logic [5:0]                    tag_read;
  logic [6:0]                    tag_count;
  logic                          tag_value_clk;
  logic                          tag_slot_clk;
  logic                          head_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= write_grant & write_tag_push;
    end
  end

  clock_gate u_tag_value_gate (
    .clk      (clk),
    .enable   (write_valid),
    .test_mode(test_mode),
    .gated_clk(tag_value_clk)
  );

  always_ff @(posedge tag_value_clk) begin
    tag_value <= write_tag;
  end

  clock_gate u_tag_slot_gate (
    .clk      (clk),
    .enable   (tag_write | resetting),
    .test_mode(test_mode),
    .gated_clk(tag_slot_clk)
  );

  always_ff @(posedge tag_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_slot <= TAG_ENTRIES'(1);
    end else begin
      tag_slot <= {tag_slot[TAG_ENTRIES-2:0], tag_slot[TAG_ENTRIES-1]};
    end
  end

  for (genvar i = 0; i < TAG_ENTRIES; i++) begin : g_tag
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (tag_write & tag_slot[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [8:0] tag_held;

    always_ff @(posedge entry_clk) begin
      tag_held <= tag_value;
    end

    assign tag_entry[i] = tag_held;
  end

  // Head
  assign head_load = (!head_valid || head_pop) && tag_count != 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read     <= 6'd0;
      tag_count    <= 7'd0;
      head_valid   <= 1'b0;
      head_tag     <= 9'd0;
      head_address <= 9'd0;
    end else begin
      tag_count <= tag_count + 7'(tag_write) - 7'(head_load);
      if (head_load) begin
        tag_read <= tag_read + 6'd1;
        head_tag <= tag_entry[tag_read];
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
      if (head_pop) begin
        head_address <= head_address + ((head_tag[8:7] == PACKET_SNAPSHOT[1:0]) ? 9'd4 : 9'd1);
      end
    end
  end

  // Words are free up to the first one that is still to be read
  assign free_pointer = feed_busy ? feed_free_address : head_address;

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

  one_access     : assert property (@(posedge clk) disable iff (checks_off) $onehot0({feed_grant, configuration_read_grant, write_grant}));
  pop_valid_head : assert property (@(posedge clk) disable iff (checks_off) head_pop |-> head_valid);
  tags_bounded   : assert property (@(posedge clk) disable iff (checks_off) tag_count <= 7'(TAG_ENTRIES));

endmodule
