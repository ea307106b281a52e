module bpa_chirp_input
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // chirp stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // control
  input  logic        accept_enable,
  input  logic        clear_done,
  output logic        drop,

  // buffered chirps
  input  logic        chirp_start,
  input  logic        buffer_release,
  input  logic        release_index,
  output logic        chirp_ready,
  output logic        chirp_buffer,
  output logic [POSITION_W-1:0] chirp_position,
  output logic [TAG_W-1:0]      chirp_tag,

  // range-profile buffer writes
  output logic        write_enable,
  output logic        write_buffer,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  typedef enum logic [1:0] {
    HEADER,
    SAMPLES,
    DISCARD
  } state_t;

  state_t state;
  logic [7:0] beat_count;
  logic load_index;
  logic start_index;
  logic [1:0] held;
  logic [1:0][POSITION_W-1:0] position;
  logic [1:0][TAG_W-1:0] tag;

  // one beat waits here while its two samples are written
  logic [63:0] beat_data;
  logic [7:0] beat_address;
  logic beat_buffer;
  logic beat_last;
  logic first_pending;
  logic second_pending;

  // handshake
  logic accept;
  logic header_beat;
  logic sample_beat;
  logic last_beat;
  logic good_beat;
  logic complete_beat;
  logic drop_beat;

  assign s_axis_tready = clear_done && accept_enable && !first_pending && !(state == HEADER && held[load_index]);
  assign accept = s_axis_tvalid && s_axis_tready;
  assign header_beat = accept && (state == HEADER);
  assign sample_beat = accept && (state == SAMPLES);
  assign last_beat = (beat_count == 8'd255);
  assign good_beat = sample_beat && !s_axis_tuser && (s_axis_tlast == last_beat);
  assign complete_beat = good_beat && last_beat;

  always_comb begin
    drop_beat = 1'b0;
    if (header_beat) begin
      drop_beat = !s_axis_tuser || s_axis_tlast;
    end else if (sample_beat) begin
      drop_beat = !good_beat;
    end
  end

  // packet parsing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      beat_count <= 8'd0;
      drop <= 1'b0;
    end else begin
      drop <= drop_beat;

      if (accept) begin
        case (state)
          HEADER: begin
            beat_count <= 8'd0;
            if (s_axis_tlast) begin
              state <= HEADER;
            end else if (s_axis_tuser) begin
              state <= SAMPLES;
            end else begin
              state <= DISCARD;
            end
          end

          SAMPLES: begin
            beat_count <= beat_count + 8'd1;
            if (s_axis_tlast) begin
              state <= HEADER;
            end else if (!good_beat) begin
              state <= DISCARD;
            end
          end

          default: begin
            if (s_axis_tlast) begin
              state <= HEADER;
            end
          end
        endcase
      end
    end
  end

  // header of the packet being loaded
  always_ff @(posedge clk) begin
    if (header_beat) begin
      position[load_index] <= s_axis_tdata[POSITION_W-1:0];
      tag[load_index] <= s_axis_tdata[32 +: TAG_W];
    end
  end

  // sample beat register
  always_ff @(posedge clk) begin
    if (good_beat) begin
      beat_data <= s_axis_tdata;
      beat_address <= beat_count;
      beat_buffer <= load_index;
      beat_last <= last_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      first_pending <= good_beat;
      second_pending <= first_pending;
    end
  end

  assign write_enable = first_pending || second_pending;
  assign write_buffer = beat_buffer;
  assign write_address = {beat_address, second_pending};
  assign write_data = second_pending ? beat_data[63:32] : beat_data[31:0];

  // buffer ownership
  // a buffer counts as held from the write of its last sample until the
  // rotator has read its window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index <= 1'b0;
      start_index <= 1'b0;
      held <= 2'b00;
    end else begin
      if (complete_beat) begin
        load_index <= !load_index;
      end

      if (chirp_start) begin
        start_index <= !start_index;
      end

      for (int b = 0; b < 2; b++) begin
        if (second_pending && beat_last && beat_buffer == 1'(b)) begin
          held[b] <= 1'b1;
        end else if (buffer_release && release_index == 1'(b)) begin
          held[b] <= 1'b0;
        end
      end
    end
  end

  assign chirp_ready = held[start_index];
  assign chirp_buffer = start_index;
  assign chirp_position = position[start_index];
  assign chirp_tag = tag[start_index];

endmodule
