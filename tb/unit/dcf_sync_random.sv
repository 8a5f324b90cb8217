// ============================================================================
// dcf_sync_random.sv
// Synchronizer model with random resolution of late inputs
// ============================================================================

`timescale 1ns/1ps

// Stands in for rtl/dcf_sync.sv in the sample FIFO testbench. An input that
// changed less than WINDOW_NS before the edge is taken at its old or its new
// value at random, as a metastable first stage may resolve either way. A
// reset released that close to the edge leaves the first stage at 0 or lets
// it load, at random.
module dcf_sync #(
  parameter real WINDOW_NS = 2.0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic    first_stage;
  logic    old_value;
  realtime changed_at;
  realtime released_at;

  initial begin
    changed_at  = -1000.0;
    released_at = -1000.0;
    old_value   = data_in;
  end

  always @(posedge rst_n) begin
    released_at = $realtime;
  end

  always @(data_in) begin
    old_value  = ~data_in;
    changed_at = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      data_out    <= 1'b0;
    end else begin
      if ($realtime - changed_at < WINDOW_NS && $urandom_range(1) == 1) begin
        first_stage <= old_value;
      end else if ($realtime - released_at < WINDOW_NS && $urandom_range(1) == 1) begin
        first_stage <= 1'b0;
      end else begin
        first_stage <= data_in;
      end
      data_out <= first_stage;
    end
  end

endmodule
