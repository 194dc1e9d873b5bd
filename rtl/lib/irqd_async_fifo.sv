// ============================================================================
// irqd_async_fifo.sv : eight-entry asynchronous FIFO, Gray pointers
// ============================================================================

module irqd_async_fifo #(
  parameter int WIDTH = 8
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // Read side
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] storage [DEPTH];
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_gray_synced;
  logic             write_enable;

  assign write_enable      = write_valid & ~write_full;
  assign write_binary_next = write_binary + 4'd1;
  assign write_full        = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        storage[entry] <= '0;
      end
    end else if (write_enable) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;

  assign read_empty       = (read_gray == write_gray_synced);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Entries are stable while the synchronized write pointer shows them
  assign read_data = storage[read_binary[2:0]];

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------
  irqd_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  irqd_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

endmodule
