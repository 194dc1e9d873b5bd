// ============================================================================
// irqd_translate.sv : message translation through the two tables
// ============================================================================

module irqd_translate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,

  // Message FIFO read side
  input  logic        fifo_empty,
  input  logic [29:0] fifo_data,
  output logic        fifo_pop,

  // Table SRAMs, one address and write word for both banks
  output logic [1:0]  table_ce,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table0_read_data,
  input  logic [31:0] table1_read_data,

  // Initialization sweep
  input  logic        sweep_active,
  input  logic [10:0] sweep_address,

  // Register access
  input  logic        register_valid,
  input  logic        register_write,
  input  logic [8:0]  register_index,
  input  logic [31:0] register_write_data,
  output logic        register_done,
  output logic [31:0] register_read_data,

  // Translated messages
  output logic        message_valid,
  output logic [10:0] message_id,
  input  logic        message_take,

  // Reject counter
  input  logic        reject_clear,
  output logic [15:0] reject_count,
  output logic        idle
);

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------
  logic        fifo_in_range;
  logic [19:0] fifo_tag;
  logic [8:0]  fifo_index;
  logic        issue;
  logic        sweep_write;
  logic [2:0]  queue_count;
  logic        read_pending;

  assign fifo_in_range = fifo_data[29];
  assign fifo_tag      = fifo_data[28:9];
  assign fifo_index    = fifo_data[8:0];

  // Room is kept for the read in flight, so a read is never lost
  assign issue = enable
               & ~fifo_empty
               & ~register_valid
               & ~sweep_active
               & ({1'b0, queue_count} + {3'd0, read_pending} < 4'd4);

  assign fifo_pop    = issue;
  assign sweep_write = sweep_active & (sweep_address[10:8] == 3'd0);

  always_comb begin
    table_ce         = 2'b00;
    table_write      = 1'b0;
    table_address    = fifo_index[7:0];
    table_write_data = register_write_data;
    if (sweep_active) begin
      table_ce         = {2{sweep_write}};
      table_write      = 1'b1;
      table_address    = sweep_address[7:0];
      table_write_data = '0;
    end else if (register_valid) begin
      table_ce[0]   = ~register_index[8];
      table_ce[1]   = register_index[8];
      table_write   = register_write;
      table_address = register_index[7:0];
    end else if (issue) begin
      table_ce[0] = ~fifo_index[8];
      table_ce[1] = fifo_index[8];
    end
  end

  // --------------------------------------------------------------------------
  // Read in flight
  // --------------------------------------------------------------------------
  logic        read_bank;
  logic        read_in_range;
  logic [19:0] read_tag;
  logic        register_pending;
  logic        register_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending     <= 1'b0;
      read_bank        <= 1'b0;
      read_in_range    <= 1'b0;
      read_tag         <= '0;
      register_pending <= 1'b0;
      register_bank    <= 1'b0;
    end else begin
      read_pending     <= issue;
      register_pending <= register_valid & ~register_write & ~sweep_active;
      if (issue) begin
        read_bank     <= fifo_index[8];
        read_in_range <= fifo_in_range;
        read_tag      <= fifo_tag;
      end
      if (register_valid) begin
        register_bank <= register_index[8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag check
  // --------------------------------------------------------------------------
  logic [31:0] entry;
  logic        hit;
  logic        reject;

  assign entry  = read_bank ? table1_read_data : table0_read_data;
  assign hit    = read_pending & read_in_range & entry[31] & (entry[19:0] == read_tag);
  assign reject = read_pending & ~hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reject_count <= '0;
    end else if (reject_clear) begin
      reject_count <= '0;
    end else if (reject && (reject_count != 16'hFFFF)) begin
      reject_count <= reject_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Translated message queue
  // --------------------------------------------------------------------------
  logic [10:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_pop;

  assign message_valid = (queue_count != 3'd0);
  assign message_id    = queue[queue_head];
  assign queue_pop     = message_valid & message_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int entry_index = 0; entry_index < 4; entry_index++) begin
        queue[entry_index] <= '0;
      end
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (hit) begin
        queue[queue_tail] <= entry[30:20];
        queue_tail        <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, hit} - {2'd0, queue_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Register response
  // --------------------------------------------------------------------------
  // A write ends at once, a read a cycle later with the word
  logic [31:0] read_word;

  assign read_word = register_bank ? table1_read_data : table0_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      register_done      <= 1'b0;
      register_read_data <= '0;
    end else begin
      register_done <= (register_valid & register_write) | register_pending;
      if (register_pending) begin
        register_read_data <= read_word;
      end
    end
  end

  assign idle = ~read_pending & (queue_count == 3'd0);

endmodule
