// ============================================================================
// dcf_pacer.sv
// Pops both sample FIFOs together and numbers each pair
// ============================================================================

module dcf_pacer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        not_empty_a,
  input  logic        not_empty_b,
  output logic        pop,
  output logic [15:0] n
);

  logic [2:0] since_pop;
  logic       due;

  // A pop is combinational on both not_empty flags, so a sample reset that
  // empties the FIFOs in the pop cycle also withdraws the strobe.
  assign pop = due & not_empty_a & not_empty_b;

  // spacing of at least 8 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_pop <= 3'd0;
      due       <= 1'b1;
    end else if (pop) begin
      since_pop <= 3'd1;
      due       <= 1'b0;
    end else if (!due) begin
      since_pop <= since_pop + 3'd1;
      due       <= (since_pop == 3'd7);
    end
  end

  // pair index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n <= 16'd0;
    end else if (pop) begin
      n <= n + 16'd1;
    end
  end

endmodule
