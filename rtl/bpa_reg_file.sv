module bpa_reg_file
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // accesses from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // status
  input  logic                ready,
  input  logic                scattering,
  input  logic                retiring,
  input  logic                bist_done,
  input  logic                bist_fail,
  input  logic [3:0]          pending,
  input  logic [COLUMN_W-1:0] base,

  // events
  input  logic                chirp_complete,
  input  logic [TAG_W-1:0]    complete_tag,
  input  logic                drop,
  input  logic                column_written,
  input  logic                scroll_lost,

  // control
  output logic                accept_enable,
  output logic                auto_scroll,
  output logic [COLUMN_W-1:0] lead,
  output logic                scroll_request,
  output logic                irq,

  // active set
  output logic [COORD_W-1:0]  active_r0,
  output logic [COORD_W-1:0]  active_y0,
  output logic [1:0]          active_pitch,
  output logic [COORD_W-1:0]  active_dcol,
  output logic [BIN_W-1:0]    active_first,
  output logic [COUNT_W-1:0]  active_count,
  output logic [PHASE_W-1:0]  active_phase,
  output logic [PHASE_W-1:0]  active_step
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_SCROLL     = 8'h05;
  localparam logic [7:0] ADDR_BASE       = 8'h06;
  localparam logic [7:0] ADDR_LEAD       = 8'h07;
  localparam logic [7:0] ADDR_CHIRPS     = 8'h08;
  localparam logic [7:0] ADDR_LAST_TAG   = 8'h09;
  localparam logic [7:0] ADDR_RETIRES    = 8'h0A;
  localparam logic [7:0] ADDR_R0         = 8'h10;
  localparam logic [7:0] ADDR_Y0         = 8'h11;
  localparam logic [7:0] ADDR_PITCH      = 8'h12;
  localparam logic [7:0] ADDR_DCOL       = 8'h13;
  localparam logic [7:0] ADDR_WINDOW     = 8'h14;
  localparam logic [7:0] ADDR_PHI0       = 8'h15;
  localparam logic [7:0] ADDR_DPHI       = 8'h16;
  localparam logic [7:0] ADDR_COMMIT     = 8'h17;

  localparam logic [COORD_W-1:0] RESET_R0 = COORD_W'(64);
  localparam logic [COORD_W-1:0] RESET_DCOL = COORD_W'(256);
  localparam logic [COUNT_W-1:0] RESET_COUNT = COUNT_W'(128);
  localparam logic [COLUMN_W-1:0] RESET_LEAD = COLUMN_W'(32);

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [15:0] chirps;
  logic [15:0] drops;
  logic [TAG_W-1:0] last_tag;
  logic [15:0] retires;
  logic [COORD_W-1:0] r0;
  logic [COORD_W-1:0] y0;
  logic [1:0] pitch;
  logic [COORD_W-1:0] dcol;
  logic [BIN_W-1:0] window_first;
  logic [COUNT_W-1:0] window_count;
  logic [PHASE_W-1:0] phi0;
  logic [PHASE_W-1:0] dphi;

  logic write;
  logic [3:0] irq_event;

  assign write = access_valid && access_write;
  assign irq_event = {scroll_lost, column_written, drop, chirp_complete};

  // written registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      auto_scroll <= 1'b0;
      irq_enable <= 4'd0;
      lead <= RESET_LEAD;
      r0 <= RESET_R0;
      y0 <= '0;
      pitch <= 2'd0;
      dcol <= RESET_DCOL;
      window_first <= '0;
      window_count <= RESET_COUNT;
      phi0 <= '0;
      dphi <= '0;
    end else if (write) begin
      case (access_addr)
        ADDR_CTRL: begin
          accept_enable <= access_wdata[0];
          auto_scroll <= access_wdata[1];
        end
        ADDR_IRQ_ENABLE: irq_enable <= access_wdata[3:0];
        ADDR_LEAD: lead <= access_wdata[COLUMN_W-1:0];
        ADDR_R0: r0 <= access_wdata[COORD_W-1:0];
        ADDR_Y0: y0 <= access_wdata[COORD_W-1:0];
        ADDR_PITCH: pitch <= access_wdata[1:0];
        ADDR_DCOL: dcol <= access_wdata[COORD_W-1:0];
        ADDR_WINDOW: begin
          window_first <= access_wdata[BIN_W-1:0];
          window_count <= access_wdata[16 +: COUNT_W];
        end
        ADDR_PHI0: phi0 <= access_wdata[PHASE_W-1:0];
        ADDR_DPHI: dphi <= access_wdata[PHASE_W-1:0];
        default: begin
        end
      endcase
    end
  end

  // active set
  // a pitch code of 3 is taken as 2 here, so the partitions never see it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_r0 <= RESET_R0;
      active_y0 <= '0;
      active_pitch <= 2'd0;
      active_dcol <= RESET_DCOL;
      active_first <= '0;
      active_count <= RESET_COUNT;
      active_phase <= '0;
      active_step <= '0;
    end else if (write && access_addr == ADDR_COMMIT) begin
      active_r0 <= r0;
      active_y0 <= y0;
      active_pitch <= {pitch[1], pitch[0] && !pitch[1]};
      active_dcol <= dcol;
      active_first <= window_first;
      active_count <= window_count;
      active_phase <= phi0;
      active_step <= dphi;
    end
  end

  // events and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq <= 1'b0;
      scroll_request <= 1'b0;
      chirps <= '0;
      drops <= '0;
      last_tag <= '0;
      retires <= '0;
    end else begin
      if (write && access_addr == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~access_wdata[3:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end

      irq <= |(irq_status & irq_enable);
      scroll_request <= write && (access_addr == ADDR_SCROLL);

      if (chirp_complete) begin
        chirps <= chirps + 16'd1;
        last_tag <= complete_tag;
      end

      if (drop) begin
        drops <= drops + 16'd1;
      end

      if (column_written) begin
        retires <= retires + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CTRL: access_rdata = {30'd0, auto_scroll, accept_enable};
      ADDR_STATUS: access_rdata = {27'd0, bist_fail, bist_done, retiring, scattering, ready};
      ADDR_IRQ_STATUS: access_rdata = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: access_rdata = {28'd0, irq_enable};
      ADDR_SCROLL: access_rdata = {28'd0, pending};
      ADDR_BASE: access_rdata = 32'(base);
      ADDR_LEAD: access_rdata = 32'(lead);
      ADDR_CHIRPS: access_rdata = {drops, chirps};
      ADDR_LAST_TAG: access_rdata = 32'(last_tag);
      ADDR_RETIRES: access_rdata = {16'd0, retires};
      ADDR_R0: access_rdata = 32'(r0);
      ADDR_Y0: access_rdata = 32'(y0);
      ADDR_PITCH: access_rdata = 32'(pitch);
      ADDR_DCOL: access_rdata = 32'(dcol);
      ADDR_WINDOW: access_rdata = {6'd0, window_count, 7'd0, window_first};
      ADDR_PHI0: access_rdata = 32'(phi0);
      ADDR_DPHI: access_rdata = 32'(dphi);
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
