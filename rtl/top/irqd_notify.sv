// ============================================================================
// irqd_notify.sv : notify collector and active-state write-back queue
// ============================================================================

module irqd_notify
  import irqd_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             drop,

  // Slice notify ports
  input  logic [3:0]       notify_valid,
  input  logic [3:0][1:0]  notify_op,
  input  logic [3:0][31:0] notify_data,
  output logic [3:0]       notify_credit,
  input  logic [3:0]       update_credit,

  // Active-state write-backs
  output logic             writeback_valid,
  output logic [10:0]      writeback_id,
  output logic             writeback_active,
  input  logic             writeback_take,

  // Register read data and retarget reports
  output logic             read_data_valid,
  output logic [31:0]      read_data,
  output logic             cleared_valid,
  output logic [15:0]      cleared_data,

  // ENDED of a wired ID
  output logic             ended_valid,
  output logic [7:0]       ended_line,

  output logic             idle
);

  // --------------------------------------------------------------------------
  // Slice buffers
  // --------------------------------------------------------------------------
  logic [1:0]  buffer_op   [4][4];
  logic [31:0] buffer_data [4][4];
  logic [3:0][1:0] buffer_head;
  logic [3:0][1:0] buffer_tail;
  logic [3:0][2:0] buffer_count;
  logic [3:0]      buffer_pop;
  logic [3:0][1:0] head_op;
  logic [3:0][31:0] head_data;
  logic [3:0]      head_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int entry = 0; entry < 4; entry++) begin
          buffer_op[slice][entry]   <= '0;
          buffer_data[slice][entry] <= '0;
        end
      end
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (notify_valid[slice]) begin
          buffer_op[slice][buffer_tail[slice]]   <= notify_op[slice];
          buffer_data[slice][buffer_tail[slice]] <= notify_data[slice];
          buffer_tail[slice]                     <= buffer_tail[slice] + 2'd1;
        end
        if (buffer_pop[slice]) begin
          buffer_head[slice] <= buffer_head[slice] + 2'd1;
        end
        buffer_count[slice] <= buffer_count[slice]
                             + {2'd0, notify_valid[slice]}
                             - {2'd0, buffer_pop[slice]};
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      head_valid[slice] = (buffer_count[slice] != 3'd0);
      head_op[slice]    = buffer_op[slice][buffer_head[slice]];
      head_data[slice]  = buffer_data[slice][buffer_head[slice]];
    end
  end

  // --------------------------------------------------------------------------
  // Notify credits
  // --------------------------------------------------------------------------
  // A slice leaves reset after the top, so its four credits are held back
  // until its first update credit shows that it is out of reset. One more is
  // owed for every entry freed.
  logic [3:0]      credit_released;
  logic [3:0]      credit_release;
  logic [3:0][2:0] credit_owed;
  logic [3:0][2:0] credit_available;
  logic [3:0]      credit_send;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_release[slice]   = update_credit[slice] & ~credit_released[slice];
      credit_available[slice] = credit_owed[slice] + (credit_release[slice] ? 3'd4 : 3'd0);
      credit_send[slice]      = (credit_available[slice] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_released <= '0;
      credit_owed     <= '0;
      notify_credit   <= '0;
    end else begin
      credit_released <= credit_released | update_credit;
      notify_credit   <= credit_send;
      for (int slice = 0; slice < 4; slice++) begin
        credit_owed[slice] <= credit_available[slice]
                            + {2'd0, buffer_pop[slice]}
                            - {2'd0, credit_send[slice]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back queue
  // --------------------------------------------------------------------------
  logic [10:0] queue_id [8];
  logic [7:0]  queue_active;
  logic [7:0]  queue_cancelled;
  logic [7:0]  queue_valid;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_pop;
  logic        queue_push;
  logic        push_active;
  logic [10:0] push_id;
  logic        cancel;
  logic [7:0]  cancel_match;
  logic [2:0]  cancel_entry;
  logic        pair_valid;
  logic [2:0]  pair_activated;
  logic [2:0]  pair_ended;
  logic        pair_taken;
  logic        pair_blocks_head;

  assign queue_full  = &queue_valid;
  assign queue_empty = ~|queue_valid;

  // A cancelled entry leaves the head without a table access. The head is
  // held back for a cycle while a cancel of it is being settled.
  assign pair_blocks_head = pair_valid & (pair_activated == queue_head);
  assign writeback_valid  = queue_valid[queue_head] & ~queue_cancelled[queue_head] & ~pair_blocks_head;
  assign writeback_id     = queue_id[queue_head];
  assign writeback_active = queue_active[queue_head];
  assign queue_pop        = queue_valid[queue_head] & (queue_cancelled[queue_head] | writeback_take);

  // --------------------------------------------------------------------------
  // Round robin over slices
  // --------------------------------------------------------------------------
  // The chosen head moves into a register and is worked on a cycle later.
  logic [1:0]  pointer;
  logic [1:0]  chosen;
  logic        chosen_valid;
  logic        current_valid;
  logic [1:0]  current_op;
  logic [31:0] current_data;
  logic [10:0] current_id;
  logic        current_done;
  logic        current_free;

  always_comb begin
    chosen       = pointer;
    chosen_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (head_valid[2'(pointer + 2'(step))]) begin
        chosen       = 2'(pointer + 2'(step));
        chosen_valid = 1'b1;
      end
    end
  end

  // An ACTIVATED or ENDED waits in the register while the queue is full
  assign current_done = current_valid
                      & (drop
                         | (current_op == NOTIFY_READ_DATA)
                         | (current_op == NOTIFY_CLEARED)
                         | ~queue_full);
  assign current_free = ~current_valid | current_done;
  assign current_id   = current_data[10:0];

  always_comb begin
    buffer_pop = '0;
    for (int slice = 0; slice < 4; slice++)
      if (chosen == 2'(slice))
        buffer_pop[slice] = chosen_valid & current_free;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer       <= '0;
      current_valid <= 1'b0;
      current_op    <= '0;
      current_data  <= '0;
    end else if (current_free) begin
      current_valid <= chosen_valid;
      if (chosen_valid) begin
        pointer      <= chosen + 2'd1;
        current_op   <= head_op[chosen];
        current_data <= head_data[chosen];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Processing
  // --------------------------------------------------------------------------
  logic processing;
  logic activated;
  logic ended;

  assign processing = current_done & ~drop;
  assign activated  = processing & (current_op == NOTIFY_ACTIVATED);
  assign ended      = processing & (current_op == NOTIFY_ENDED);

  // An ENDED that finds its ACTIVATED still queued cancels both. The ENDED is
  // queued first and the pair is marked a cycle later, unless the ACTIVATED
  // had its table access granted in the cycle of the search. This keeps the
  // arbiter's grant out of the search.
  always_comb begin
    cancel_match = '0;
    for (int entry = 0; entry < 8; entry++) begin
      cancel_match[entry] = queue_valid[entry]
                          & ~queue_cancelled[entry]
                          & queue_active[entry]
                          & (queue_id[entry] == current_id)
                          & ~(pair_valid & (3'(entry) == pair_activated));
    end
    cancel_entry = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (cancel_match[entry]) begin
        cancel_entry = 3'(entry);
      end
    end
  end

  assign cancel      = ended & (|cancel_match);
  assign queue_push  = activated | ended;
  assign push_active = activated;
  assign push_id     = current_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid     <= 1'b0;
      pair_activated <= '0;
      pair_ended     <= '0;
      pair_taken     <= 1'b0;
    end else begin
      pair_valid     <= cancel;
      pair_activated <= cancel_entry;
      pair_ended     <= queue_tail;
      pair_taken     <= writeback_take & (queue_head == cancel_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        queue_id[entry] <= '0;
      end
      queue_active    <= '0;
      queue_cancelled <= '0;
      queue_valid     <= '0;
      queue_head      <= '0;
      queue_tail      <= '0;
    end else begin
      if (queue_pop) begin
        for (int entry = 0; entry < 8; entry++)
          if (queue_head == 3'(entry))
            queue_valid[entry] <= 1'b0;
        queue_head <= queue_head + 3'd1;
      end

      if (queue_push) begin
        queue_id[queue_tail] <= push_id;
        for (int entry = 0; entry < 8; entry++) begin
          if (queue_tail == 3'(entry)) begin
            queue_active[entry]    <= push_active;
            queue_cancelled[entry] <= 1'b0;
            queue_valid[entry]     <= 1'b1;
          end
        end
        queue_tail <= queue_tail + 3'd1;
      end

      if (pair_valid && !pair_taken) begin
        for (int entry = 0; entry < 8; entry++)
          if (pair_activated == 3'(entry) || pair_ended == 3'(entry))
            queue_cancelled[entry] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data, reports and wired ENDED
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_valid <= 1'b0;
      read_data       <= '0;
      cleared_valid   <= 1'b0;
      cleared_data    <= '0;
      ended_valid     <= 1'b0;
      ended_line      <= '0;
    end else begin
      read_data_valid <= processing & (current_op == NOTIFY_READ_DATA);
      cleared_valid   <= processing & (current_op == NOTIFY_CLEARED);
      ended_valid     <= ended & (current_id[10:8] == 3'd0);
      if (processing) begin
        read_data    <= current_data;
        cleared_data <= current_data[15:0];
        ended_line   <= current_id[7:0];
      end
    end
  end

  assign idle = queue_empty & ~current_valid & (buffer_count == '0);

endmodule
