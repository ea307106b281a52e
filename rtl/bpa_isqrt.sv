module bpa_isqrt
  import bpa_isqrt_pkg::*;
#(
  parameter int IN_W = 34
) (
  input  logic                  clk,
  input  logic                  advance,
  input  logic [IN_W-1:0]       radicand,
  output logic [(IN_W+1)/2-1:0] root
);

  localparam int ROOT_W = (IN_W + 1) / 2;
  localparam int LATENCY = isqrt_latency(IN_W);
  localparam int FIRST_BITS = ROOT_W - 2 * (LATENCY - 1);

  function automatic bit ends_stage(int n);
    return (n >= FIRST_BITS) && ((n - FIRST_BITS) % 2 == 0);
  endfunction

  // digit recurrence, one root bit per iteration
  // iteration n leaves an n-bit root and a remainder below 2^(n+1)
  for (genvar n = 1; n <= ROOT_W; n++) begin : g_iteration
    logic [ROOT_W-1:0]   root_in;
    logic [ROOT_W:0]     remainder_in;
    logic [2*ROOT_W-1:0] rest_in;
    logic [ROOT_W-1:0]   root_out;
    logic [ROOT_W:0]     remainder_out;
    logic [2*ROOT_W-1:0] rest_out;
    logic [n+1:0]        current;
    logic [n+1:0]        trial;
    logic [n+2:0]        difference;
    logic                fits;

    if (n == 1) begin : g_first
      assign root_in = '0;
      assign remainder_in = '0;
      assign rest_in = (2 * ROOT_W)'(radicand);
    end else begin : g_next
      assign root_in = g_iteration[n-1].root_out;
      assign remainder_in = g_iteration[n-1].remainder_out;
      assign rest_in = g_iteration[n-1].rest_out;
    end

    assign current = {remainder_in[n-1:0], rest_in[2*(ROOT_W-n)+1 -: 2]};
    assign trial = {root_in[n-1:0], 2'b01};

    // From the 12th root bit on, two chained iterations do not fit a cycle.
    // The second one then forms both outcomes of the previous root bit from
    // the previous inputs and selects by that bit.
    if (n >= 12 && !ends_stage(n - 1)) begin : g_speculate
      localparam int W = n + 4;
      logic [W-1:0] extended;
      logic [W-1:0] base;
      logic [W-1:0] if_fit;
      logic [W-1:0] if_not;
      logic         fits_before;

      assign fits_before = g_iteration[n-1].fits;
      assign extended = W'({g_iteration[n-1].current, rest_in[2*(ROOT_W-n)+1 -: 2]});
      assign base = W'(g_iteration[n-1].root_in[n-2:0]);
      assign if_fit = extended - (base << 4) - (base << 3) - W'(9);
      assign if_not = extended - (base << 3) - W'(1);
      assign difference = fits_before ? if_fit[n+2:0] : if_not[n+2:0];
      assign fits = fits_before ? !if_fit[W-1] : !if_not[W-1];
    end else begin : g_direct
      assign difference = {1'b0, current} - {1'b0, trial};
      assign fits = !difference[n+2];
    end

    logic [ROOT_W-1:0]   root_next;
    logic [ROOT_W:0]     remainder_next;

    assign root_next = {root_in[ROOT_W-2:0], fits};
    assign remainder_next = (ROOT_W + 1)'(fits ? difference[n:0] : current[n:0]);

    // stage register after every second iteration
    if (ends_stage(n)) begin : g_register
      logic [ROOT_W-1:0]   root_q;
      logic [ROOT_W:0]     remainder_q;
      logic [2*ROOT_W-1:0] rest_q;

      always_ff @(posedge clk) begin
        if (advance) begin
          root_q <= root_next;
          remainder_q <= remainder_next;
          rest_q <= rest_in;
        end
      end

      assign root_out = root_q;
      assign remainder_out = remainder_q;
      assign rest_out = rest_q;
    end else begin : g_pass
      assign root_out = root_next;
      assign remainder_out = remainder_next;
      assign rest_out = rest_in;
    end
  end

  assign root = g_iteration[ROOT_W].root_out;

endmodule
