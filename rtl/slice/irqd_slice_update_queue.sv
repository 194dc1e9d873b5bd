// ============================================================================
// irqd_slice_update_queue.sv : update port, input queue and merge stage
// ============================================================================

module irqd_slice_update_queue
  import irqd_pkg::*;
  import irqd_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        sweep_done,

  // Update port
  input  logic        update_valid,
  input  logic [2:0]  update_op,
  input  logic [3:0]  update_core,
  input  logic [10:0] update_id,
  input  logic [15:0] update_data,
  output logic        update_credit,

  // Merge register
  output update_t     merge_first,
  output update_t     merge_second,
  input  logic        merge_consume
);

  localparam int QUEUE_DEPTH = UPDATE_QUEUE_DEPTH;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  update_t port;

  always_ff @(posedge clk) begin
    if (clear)
      port.valid <= 1'b0;
    else
      port.valid <= update_valid;
  end

  always_ff @(posedge clk) begin
    port.op   <= update_op;
    port.core <= update_core;
    port.id   <= update_id;
    port.data <= update_data;
  end

  // --------------------------------------------------------------------------
  // Queue view: stored entries, then the port register
  // --------------------------------------------------------------------------
  update_t [QUEUE_DEPTH-1:0] entry;
  logic [2:0]                count;
  update_t [QUEUE_DEPTH+1:0] line;

  always_comb begin
    for (int i = 0; i <= QUEUE_DEPTH + 1; i++) begin
      if (i < QUEUE_DEPTH && i < int'(count))
        line[i] = entry[i % QUEUE_DEPTH];
      else if (i == int'(count))
        line[i] = port;
      else
        line[i] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------
  function automatic logic same_word(update_t first, update_t second);
    logic first_bit;
    logic second_bit;
    first_bit  = first.op == UPDATE_SET || first.op == UPDATE_CLEAR;
    second_bit = second.op == UPDATE_SET || second.op == UPDATE_CLEAR;
    return first.valid && second.valid && first_bit && second_bit
        && first.core == second.core && first.id[10:7] == second.id[10:7];
  endfunction

  logic       load;
  logic       absorb;
  logic       pair;
  logic [1:0] taken;

  // An update spends one cycle in the queue before the merge stage takes it,
  // so that one arriving in the next cycle can pair with it. A lone SET or
  // CLEAR that waits in the merge register takes in the next update of its
  // word, as if both had been the two oldest entries.
  logic stored;

  assign stored = count != 0;
  assign load   = !merge_first.valid || merge_consume;
  assign absorb = !load && !merge_second.valid && same_word(merge_first, line[0]);
  assign pair   = same_word(line[0], line[1]);

  always_comb begin
    if (load && stored)
      taken = pair ? 2'd2 : 2'd1;
    else if (absorb)
      taken = 2'd1;
    else
      taken = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      merge_first  <= '0;
      merge_second <= '0;
    end else if (load) begin
      merge_first  <= stored ? line[0] : '0;
      merge_second <= (stored && pair) ? line[1] : '0;
    end else if (absorb) begin
      merge_second <= line[0];
    end
  end

  // --------------------------------------------------------------------------
  // Queue update
  // --------------------------------------------------------------------------
  logic [2:0] line_count;

  assign line_count = count + 3'(port.valid);

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      entry <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++)
        entry[i] <= line[i + int'(taken)];
      count <= line_count - 3'(taken);
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Four after each sweep, then one for every update that leaves the queue
  logic [2:0] owed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed          <= '0;
      update_credit <= 1'b0;
    end else begin
      owed          <= owed + 3'(taken) + (sweep_done ? 3'd4 : 3'd0) - 3'(owed != 0);
      update_credit <= owed != 0;
    end
  end

endmodule
