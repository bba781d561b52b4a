// ============================================================================
// p0f_tb_source.sv: valid/ready stream source of the testbench
// ============================================================================

`timescale 1ns/1ps

module p0f_tb_source #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8192
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  // Loaded and steered by the testbench top
  logic [WIDTH-1:0] words [DEPTH];
  int count       = 0;
  int limit       = 0;
  int accepted    = 0;
  int gap_percent = 0;

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  // Sender, reset together with the block
  always @(posedge clk) begin
    int next;
    if (!rst_n) begin
      valid    <= 1'b0;
      data     <= '0;
      accepted <= 0;
    end else begin
      next = accepted + int'(valid && ready);
      accepted <= next;
      if (valid && !ready) begin
        valid <= 1'b1;
      end else if (next < count && next < limit && int'($urandom_range(99)) >= gap_percent) begin
        valid <= 1'b1;
        data  <= words[next];
      end else begin
        valid <= 1'b0;
        data  <= '0;
      end
    end
  end

endmodule
