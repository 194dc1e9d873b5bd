// ============================================================================
// irqd_fanout.sv : update launch, queue and slice credits
// ============================================================================

module irqd_fanout
  import irqd_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Decoded update
  input  logic        update_valid,
  input  update_t     update,

  // Slice credits
  input  logic [3:0]  slice_credit,
  input  logic        credit_reset,

  // Update bus
  output logic [3:0]  bus_valid,
  output logic [3:0]  bus_recompute,
  output logic [2:0]  bus_op,
  output logic [3:0]  bus_core,
  output logic [10:0] bus_id,
  output logic [15:0] bus_data,

  // State
  output logic        launch,
  output logic        idle
);

  // --------------------------------------------------------------------------
  // Launch queue
  // --------------------------------------------------------------------------
  update_t    queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       queue_empty;
  update_t    candidate;
  logic       candidate_valid;
  logic [2:0] launch_count;
  logic       push;
  logic       pop;

  assign queue_empty     = (launch_count == 3'd0);
  assign candidate       = queue_empty ? update : queue[queue_head];
  assign candidate_valid = ~queue_empty | update_valid;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic [3:0]      candidate_slices;
  logic [3:0][2:0] credit;
  logic [3:0]      has_credit;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      has_credit[slice] = (credit[slice] != 3'd0);
    end
  end

  assign candidate_slices = candidate.slices;

  // A PRIORITY waits until all four slices hold a credit
  assign launch = candidate_valid & ((candidate.slices & ~has_credit) == 4'd0);
  assign pop    = launch & ~queue_empty;
  assign push   = update_valid & ~(queue_empty & launch);

  always_ff @(posedge clk) begin
    if (!reset_n || credit_reset) begin
      credit <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= credit[slice]
                       + {2'd0, slice_credit[slice]}
                       - {2'd0, launch & candidate_slices[slice]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
      queue_head   <= '0;
      queue_tail   <= '0;
      launch_count <= '0;
    end else begin
      if (push) begin
        queue[queue_tail] <= update;
        queue_tail        <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      launch_count <= launch_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid     <= '0;
      bus_recompute <= '0;
      bus_op        <= '0;
      bus_core      <= '0;
      bus_id        <= '0;
      bus_data      <= '0;
    end else begin
      bus_valid <= launch ? candidate.slices : 4'd0;
      if (launch) begin
        bus_recompute <= candidate.recompute;
        bus_op        <= candidate.op;
        bus_core      <= candidate.core;
        bus_id        <= candidate.id;
        bus_data      <= candidate.data;
      end
    end
  end

  logic [3:0] credit_full;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_full[slice] = (credit[slice] == 3'd4);
    end
  end

  assign idle = queue_empty & (bus_valid == 4'd0) & (&credit_full);

endmodule
