// ============================================================================
// vdec_output_assembler.sv : row reads to the output stream
// ============================================================================

module vdec_output_assembler (
  input  logic         clk,
  input  logic         rst_n,

  output logic         read_room,
  input  logic         read_valid,
  input  logic [511:0] read_data,
  input  logic [36:0]  read_meta,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ------------------------------------------------------------------------
  // Read credit
  // ------------------------------------------------------------------------
  // The output register and two skid entries take every row read, so that
  // the ready input only steers their loads.
  logic [1:0] held;
  logic [1:0] held_next;

  assign read_room = ({1'b0, held} + {2'd0, read_valid}) < 3'd3;

  // ------------------------------------------------------------------------
  // Skid entries
  // ------------------------------------------------------------------------
  logic [1:0][511:0] skid_data;
  logic [1:0][36:0]  skid_meta;
  logic [1:0]        skid_count;
  logic              skid_head;
  logic              skid_tail;
  logic              depart;
  logic              main_free;
  logic              from_skid;
  logic              load;
  logic              push;
  logic [511:0]      source_data;
  logic [36:0]       source_meta;

  // The ready input only reaches the load enables and the counts. The
  // source of the output register and the skid writes never wait for it.
  assign depart    = m_axis_tvalid && m_axis_tready;
  assign main_free = !m_axis_tvalid || depart;
  assign from_skid = skid_count != 2'd0;
  assign load      = main_free && (from_skid || read_valid);
  assign push      = read_valid && !(main_free && !from_skid);

  assign source_data = from_skid ? skid_data[skid_head] : read_data;
  assign source_meta = from_skid ? skid_meta[skid_head] : read_meta;

  always_comb begin
    held_next = held + {1'b0, read_valid} - {1'b0, depart};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= 2'd0;
      skid_count    <= 2'd0;
      skid_head     <= 1'b0;
      skid_tail     <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      held       <= held_next;
      skid_count <= skid_count + {1'b0, push} - {1'b0, load && from_skid};
      skid_head  <= skid_head ^ (load && from_skid);
      skid_tail  <= skid_tail ^ push;
      if (main_free) begin
        m_axis_tvalid <= from_skid || read_valid;
      end
    end
  end

  // The tail entry is free whenever a row arrives
  always_ff @(posedge clk) begin
    if (read_valid) begin
      skid_data[skid_tail] <= read_data;
      skid_meta[skid_tail] <= read_meta;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  logic [63:0] keep;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keep[i*8 +: 8] = (4'(i) < source_meta[4:1]) ? 8'hFF : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= source_data;
      m_axis_tkeep <= keep;
      m_axis_tuser <= source_meta[36:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tlast <= source_meta[0];
    end
  end

endmodule
