module bpa_mbist
  import bpa_pkg::*;
#(
  parameter int MEMS = 4,
  parameter int PORTS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic bist_en,
  output logic [PORTS-1:0] bist_men,
  output logic [PORTS-1:0] bist_wen,
  output logic [PORTS-1:0] bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  input  logic [PORTS-1:0][MEMS-1:0][DATA_W-1:0] bist_dout,
  output logic done,
  output logic fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    EXIT,
    FINISHED
  } state_t;

  state_t state;
  logic [2:0] element;
  logic [ADDR_W-1:0] address;
  logic second_op;
  logic port;

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic two_ops;
  logic write_op;
  logic descending;
  logic last_address;
  logic last_op;
  logic last_element;
  logic last_port;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign write_op = (element == 3'd0) || second_op;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == ADDR_W'(WORDS - 1));
  assign last_op = !two_ops || second_op;
  assign last_element = (element == 3'd5);
  assign last_port = (port == 1'(PORTS - 1));

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
      port <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          state <= MARCH;
        end

        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;

            if (!last_address) begin
              address <= descending ? address - ADDR_W'(1) : address + ADDR_W'(1);
            end else begin
              // the next element starts where this one ended when the direction turns
              if (element != 3'd2 && element != 3'd4) begin
                address <= descending ? address - ADDR_W'(1) : address + ADDR_W'(1);
              end

              if (!last_element) begin
                element <= element + 3'd1;
              end else begin
                element <= 3'd0;

                if (last_port) begin
                  state <= LEAVE;
                end else begin
                  port <= 1'b1;
                end
              end
            end
          end
        end

        LEAVE: begin
          state <= EXIT;
        end

        EXIT: begin
          state <= FINISHED;
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // macro controls
  // bist_en comes from its own flop because the macros switch their clock input on it
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (state == IDLE && start) begin
      bist_en <= 1'b1;
    end else if (state == LEAVE) begin
      bist_en <= 1'b0;
    end
  end

  assign running = (state == MARCH);
  assign bist_addr = address;
  assign bist_din = {DATA_W{element[0]}};
  assign done = (state == FINISHED);

  for (genvar p = 0; p < PORTS; p++) begin : g_control
    assign bist_men[p] = running && (port == 1'(p));
    assign bist_wen[p] = running && (port == 1'(p)) && write_op;
    assign bist_ren[p] = running && (port == 1'(p)) && !write_op;
  end

  // read compare pipeline
  // edge 1 reads the macro, edge 2 registers its data, edge 3 records a mismatch
  logic [PORTS-1:0] read_issued;
  logic [PORTS-1:0] read_returned;
  logic expect_issued;
  logic expect_returned;
  logic [PORTS-1:0][MEMS-1:0][DATA_W-1:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_returned <= '0;
      expect_issued <= 1'b0;
      expect_returned <= 1'b0;
    end else begin
      read_issued <= bist_ren;
      read_returned <= read_issued;
      expect_issued <= !element[0];
      expect_returned <= expect_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bist_dout;
  end

  logic [PORTS-1:0][MEMS-1:0] differs;
  logic mismatch;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar m = 0; m < MEMS; m++) begin : g_memory
      assign differs[p][m] = read_returned[p] && (read_data[p][m] != {DATA_W{expect_returned}});
    end
  end

  assign mismatch = |differs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
