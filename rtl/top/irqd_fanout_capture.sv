// ============================================================================
// irqd_fanout_capture.sv : update capture register above a slice
// ============================================================================

module irqd_fanout_capture
  import irqd_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Bus
  input  logic        bus_valid,
  input  logic        bus_recompute,
  input  logic [2:0]  bus_op,
  input  logic [3:0]  bus_core,
  input  logic [10:0] bus_id,
  input  logic [15:0] bus_data,

  // Slice update port
  output logic        update_valid,
  output logic [2:0]  update_op,
  output logic [3:0]  update_core,
  output logic [10:0] update_id,
  output logic [15:0] update_data
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_op    <= '0;
      update_core  <= '0;
      update_id    <= '0;
      update_data  <= '0;
    end else begin
      update_valid <= bus_valid;
      if (bus_valid) begin
        update_op                   <= bus_op;
        update_core                 <= bus_core;
        update_id                   <= bus_id;
        update_data                 <= bus_data;
        update_data[DATA_RECOMPUTE] <= bus_recompute;
      end
    end
  end

endmodule
