module bpa_output_path
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // scroll control
  input  logic        retire_start,
  input  logic [5:0]  retire_ring_slot,
  output logic        retire_busy,
  output logic        retire_finished,
  output logic        column_written,

  // partitions
  output logic [PARTITIONS-1:0]             retire_req,
  output logic [3:0]                        retire_slot,
  input  logic [PARTITIONS-1:0]             retire_done,
  output logic [PARTITIONS-1:0]             ret_ready,
  input  logic [PARTITIONS-1:0]             ret_valid,
  input  logic [PARTITIONS-1:0]             ret_last,
  input  logic [PARTITIONS-1:0][DATA_W-1:0] ret_data,

  // magnitude output
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // BIST access to the buffer macros
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [1:0][31:0] bist_dout
);

  logic room;
  logic reserve;
  logic write_valid;
  logic [31:0] write_data;

  bpa_retire_collector u_collector (
    .clk             (clk),
    .rst_n           (rst_n),
    .retire_start    (retire_start),
    .retire_ring_slot(retire_ring_slot),
    .retire_busy     (retire_busy),
    .retire_finished (retire_finished),
    .column_written  (column_written),
    .retire_req      (retire_req),
    .retire_slot     (retire_slot),
    .retire_done     (retire_done),
    .ret_ready       (ret_ready),
    .ret_valid       (ret_valid),
    .ret_last        (ret_last),
    .ret_data        (ret_data),
    .room            (room),
    .reserve         (reserve),
    .write_valid     (write_valid),
    .write_data      (write_data)
  );

  bpa_output_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reserve      (reserve),
    .room         (room),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout    (bist_dout)
  );

endmodule
