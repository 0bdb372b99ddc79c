// ============================================================================
// vdec_output_assembler.sv : row reads to the output stream
// ============================================================================

module vdec_output_assembler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_valid,
  input  logic [511:0] row_data,
  input  logic [23:0]  row_meta,
  output logic         row_take,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ------------------------------------------------------------------------
  // Row fields
  // ------------------------------------------------------------------------
  logic [15:0] meta_tensor;
  logic [1:0]  meta_lane;
  logic [3:0]  meta_count;
  logic        meta_first;
  logic        meta_last;

  assign {meta_tensor, meta_lane, meta_count, meta_first, meta_last} = row_meta;

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  // The banks hold a read row until it is taken, so the ready input only
  // reaches load enables and the take count, never a bank enable.
  logic [7:0]       keep;
  logic [7:0]       keep_next;
  logic [3:0][15:0] next_row;
  logic [15:0]      row_number;

  assign row_take   = row_valid && (!m_axis_tvalid || m_axis_tready);
  assign row_number = meta_first ? 16'd0 : next_row[meta_lane];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keep_next[i] = 4'(i) < meta_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      next_row      <= '0;
    end else begin
      if (!m_axis_tvalid || m_axis_tready) begin
        m_axis_tvalid <= row_valid;
      end
      if (row_take) begin
        m_axis_tlast <= meta_last;
      end
      // Each lane's count is stepped beside the metadata read, off its path
      for (int k = 0; k < 4; k++) begin
        if (row_take && meta_lane == 2'(k)) begin
          next_row[k] <= meta_first ? 16'd1 : next_row[k] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      m_axis_tdata <= row_data;
      m_axis_tuser <= {meta_tensor, row_number};
      keep         <= keep_next;
    end
  end

  // Each keep flop drives the eight byte bits of its value
  for (genvar i = 0; i < 8; i++) begin : g_keep
    assign m_axis_tkeep[i*8 +: 8] = {8{keep[i]}};
  end

endmodule
