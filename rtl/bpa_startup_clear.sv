module bpa_startup_clear
  import bpa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_mode,
  output logic              clear_valid,
  output logic [ADDR_W-1:0] clear_addr,
  output logic              clear_done
);

  // bist_mode reaches here through the input register, so the first cycle
  // after reset only arms the clear
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      clear_valid <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      armed <= 1'b1;

      if (armed && !clear_valid && !clear_done && !bist_mode) begin
        clear_valid <= 1'b1;
      end

      if (clear_valid) begin
        clear_addr <= clear_addr + ADDR_W'(1);
        if (clear_addr == ADDR_W'(WORDS - 1)) begin
          clear_valid <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

endmodule
