// ============================================================================
// vdec_cluster.sv : cluster top, four lanes and the shared logic
// ============================================================================

module vdec_cluster
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [1:0]   s_axis_tdest,
  input  logic [64:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_sync_rst_n;

  vdec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  vdec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // ------------------------------------------------------------------------
  // Configuration and status
  // ------------------------------------------------------------------------
  logic             copy_request;
  logic             copy_abandon;
  logic [223:0]     copy_status;
  logic             copy_acknowledge;
  logic             abandon_acknowledge;
  logic             apply_pending;
  logic [4:0]       copy_config;
  logic             config_landed;
  logic             config_enable;
  logic [3:0]       config_limit;
  logic [3:0]       max_bytes;
  logic [3:0][15:0] lane_values;
  logic [3:0][15:0] lane_errors;
  logic [3:0][15:0] lane_drops;
  logic             input_enable;

  vdec_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_sync_rst_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .copy_request        (copy_request),
    .copy_abandon        (copy_abandon),
    .copy_status         (copy_status),
    .copy_acknowledge    (copy_acknowledge),
    .abandon_acknowledge (abandon_acknowledge),
    .apply_pending       (apply_pending),
    .copy_config         (copy_config)
  );

  vdec_config_copy u_config_copy (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_running        (ring_sync_rst_n),
    .copy_acknowledge    (copy_acknowledge),
    .abandon_acknowledge (abandon_acknowledge),
    .apply_pending       (apply_pending),
    .copy_config         (copy_config),
    .copy_request        (copy_request),
    .copy_abandon        (copy_abandon),
    .copy_status         (copy_status),
    .lane_values         (lane_values),
    .lane_errors         (lane_errors),
    .lane_drops          (lane_drops),
    .output_valid        (m_axis_tvalid),
    .output_ready        (m_axis_tready),
    .config_landed       (config_landed),
    .config_enable       (config_enable),
    .config_limit        (config_limit)
  );

  // A limit of 0 or above 10 acts as 10
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      max_bytes    <= 4'(MAX_VARINT_BYTES);
      input_enable <= 1'b0;
    end else begin
      max_bytes    <= (config_limit == 4'd0 || config_limit > 4'(MAX_VARINT_BYTES)) ? 4'(MAX_VARINT_BYTES) : config_limit;
      input_enable <= config_landed && config_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Distributor and descriptor queue
  // ------------------------------------------------------------------------
  logic                desc_write_valid;
  logic [1:0]          desc_write_lane;
  logic [17:0]         desc_write_data;
  logic [3:0]          desc_full;
  logic [3:0]          desc_near_full;
  logic [3:0]          desc_want;
  logic [3:0]          desc_issue;
  logic [3:0]          desc_valid;
  logic [17:0]         desc_data;

  logic [3:0]          lane_clk_en;
  logic [3:0]          seg_valid;
  logic [3:0][127:0]   seg_data;
  logic [3:0][4:0]     seg_bytes;
  logic [3:0]          seg_first;
  logic [3:0]          seg_last;
  logic [3:0][63:0]    seg_desc;
  logic [3:0][7:0]     seg_freed;
  logic [3:0][3:0]     drain_grant;
  logic [3:0]          drain_valid;
  logic [3:0][127:0]   drain_data;
  logic [3:0]          drain_pad;
  logic [3:0][3:0]     drain_end_grant;
  logic [3:0]          drain_end_valid;

  vdec_distributor u_distributor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .input_enable     (input_enable),
    .desc_write_valid (desc_write_valid),
    .desc_write_lane  (desc_write_lane),
    .desc_write_data  (desc_write_data),
    .desc_full        (desc_full),
    .desc_near_full   (desc_near_full),
    .lane_clk_en      (lane_clk_en),
    .seg_valid        (seg_valid),
    .seg_data         (seg_data),
    .seg_bytes        (seg_bytes),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_desc         (seg_desc),
    .seg_freed        (seg_freed),
    .end_record       (drain_end_valid),
    .drop_count       (lane_drops)
  );

  vdec_desc_queue u_desc_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (desc_write_valid),
    .write_lane  (desc_write_lane),
    .write_data  (desc_write_data),
    .full        (desc_full),
    .near_full   (desc_near_full),
    .want        (desc_want),
    .issue       (desc_issue),
    .read_valid  (desc_valid),
    .read_data   (desc_data)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------
  // The top relies on arrival order, not on the lane's counts and levels.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]         lane_busy;
  logic [3:0][10:0]   drain_level;
  logic [3:0][15:0]   drain_end_count;
  logic [3:0][3:0]    lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  vdec_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_clk_en     (lane_clk_en[0]),
    .lane_busy       (lane_busy[0]),
    .seg_valid       (seg_valid[0]),
    .seg_data        (seg_data[0]),
    .seg_bytes       (seg_bytes[0]),
    .seg_first       (seg_first[0]),
    .seg_last        (seg_last[0]),
    .seg_desc        (seg_desc[0]),
    .seg_freed       (seg_freed[0]),
    .drain_grant     (drain_grant[0]),
    .drain_valid     (drain_valid[0]),
    .drain_data      (drain_data[0]),
    .drain_pad       (drain_pad[0]),
    .drain_level     (drain_level[0]),
    .drain_end_grant (drain_end_grant[0]),
    .drain_end_valid (drain_end_valid[0]),
    .drain_end_count (drain_end_count[0]),
    .cfg_max_bytes   (max_bytes),
    .stat_values     (lane_values[0]),
    .stat_errors     (lane_errors[0]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (lane_scan_out[0])
  );

  vdec_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_clk_en     (lane_clk_en[1]),
    .lane_busy       (lane_busy[1]),
    .seg_valid       (seg_valid[1]),
    .seg_data        (seg_data[1]),
    .seg_bytes       (seg_bytes[1]),
    .seg_first       (seg_first[1]),
    .seg_last        (seg_last[1]),
    .seg_desc        (seg_desc[1]),
    .seg_freed       (seg_freed[1]),
    .drain_grant     (drain_grant[1]),
    .drain_valid     (drain_valid[1]),
    .drain_data      (drain_data[1]),
    .drain_pad       (drain_pad[1]),
    .drain_level     (drain_level[1]),
    .drain_end_grant (drain_end_grant[1]),
    .drain_end_valid (drain_end_valid[1]),
    .drain_end_count (drain_end_count[1]),
    .cfg_max_bytes   (max_bytes),
    .stat_values     (lane_values[1]),
    .stat_errors     (lane_errors[1]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (lane_scan_out[1])
  );

  vdec_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_clk_en     (lane_clk_en[2]),
    .lane_busy       (lane_busy[2]),
    .seg_valid       (seg_valid[2]),
    .seg_data        (seg_data[2]),
    .seg_bytes       (seg_bytes[2]),
    .seg_first       (seg_first[2]),
    .seg_last        (seg_last[2]),
    .seg_desc        (seg_desc[2]),
    .seg_freed       (seg_freed[2]),
    .drain_grant     (drain_grant[2]),
    .drain_valid     (drain_valid[2]),
    .drain_data      (drain_data[2]),
    .drain_pad       (drain_pad[2]),
    .drain_level     (drain_level[2]),
    .drain_end_grant (drain_end_grant[2]),
    .drain_end_valid (drain_end_valid[2]),
    .drain_end_count (drain_end_count[2]),
    .cfg_max_bytes   (max_bytes),
    .stat_values     (lane_values[2]),
    .stat_errors     (lane_errors[2]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (lane_scan_out[2])
  );

  vdec_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_clk_en     (lane_clk_en[3]),
    .lane_busy       (lane_busy[3]),
    .seg_valid       (seg_valid[3]),
    .seg_data        (seg_data[3]),
    .seg_bytes       (seg_bytes[3]),
    .seg_first       (seg_first[3]),
    .seg_last        (seg_last[3]),
    .seg_desc        (seg_desc[3]),
    .seg_freed       (seg_freed[3]),
    .drain_grant     (drain_grant[3]),
    .drain_valid     (drain_valid[3]),
    .drain_data      (drain_data[3]),
    .drain_pad       (drain_pad[3]),
    .drain_level     (drain_level[3]),
    .drain_end_grant (drain_end_grant[3]),
    .drain_end_valid (drain_end_valid[3]),
    .drain_end_count (drain_end_count[3]),
    .cfg_max_bytes   (max_bytes),
    .stat_values     (lane_values[3]),
    .stat_errors     (lane_errors[3]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (lane_scan_out[3])
  );

  // ------------------------------------------------------------------------
  // Drain engines
  // ------------------------------------------------------------------------
  logic [3:0]         row_ready;
  logic [3:0][511:0]  row_data;
  logic [3:0][23:0]   row_meta;
  logic [3:0]         row_taken;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [15:0] row_tensor;
    logic [3:0]  row_count;
    logic        row_first;
    logic        row_last;

    vdec_drain_engine u_drain (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .drain_grant     (drain_grant[k]),
      .drain_valid     (drain_valid[k]),
      .drain_data      (drain_data[k]),
      .drain_pad       (drain_pad[k]),
      .drain_end_grant (drain_end_grant[k]),
      .drain_end_valid (drain_end_valid[k]),
      .desc_want       (desc_want[k]),
      .desc_issue      (desc_issue[k]),
      .desc_valid      (desc_valid[k]),
      .desc_data       (desc_data),
      .row_ready       (row_ready[k]),
      .row_data        (row_data[k]),
      .row_tensor      (row_tensor),
      .row_count       (row_count),
      .row_first       (row_first),
      .row_last        (row_last),
      .row_taken       (row_taken[k])
    );

    assign row_meta[k] = {row_tensor, 2'(k), row_count, row_first, row_last};
  end

  // ------------------------------------------------------------------------
  // Tensor banks and output
  // ------------------------------------------------------------------------
  logic         write_valid;
  logic [511:0] write_data;
  logic [23:0]  write_meta;
  logic         write_fire;
  logic         bank_row_valid;
  logic [511:0] bank_row_data;
  logic [23:0]  bank_row_meta;
  logic         bank_row_take;

  vdec_row_writer u_row_writer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .row_meta    (row_meta),
    .row_taken   (row_taken),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_meta  (write_meta),
    .write_fire  (write_fire)
  );

  vdec_tensor_banks u_tensor_banks (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_meta  (write_meta),
    .write_fire  (write_fire),
    .row_valid   (bank_row_valid),
    .row_data    (bank_row_data),
    .row_meta    (bank_row_meta),
    .row_take    (bank_row_take)
  );

  vdec_output_assembler u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .row_valid     (bank_row_valid),
    .row_data      (bank_row_data),
    .row_meta      (bank_row_meta),
    .row_take      (bank_row_take),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
