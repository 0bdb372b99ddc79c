// ============================================================================
// vdec_skid_buffer.sv : lane input buffer and credit return
// ============================================================================

module vdec_skid_buffer
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Input register side
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [20:0]  in_desc,

  // Sequencer side
  input  logic         take,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_first,
  output logic         out_last,
  output logic [20:0]  out_desc,

  output logic [7:0]   freed,
  output logic         busy
);

  localparam int ENTRY_BITS = $clog2(SKID_ENTRIES);
  localparam int DESC_BITS  = $clog2(DESC_PER_LANE);

  // ---------------------------------------------------------------------------
  // Beat store
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [ENTRY_BITS:0]   count;
  logic                  read;
  logic [SKID_ENTRIES-1:0] last_flags;

  assign read = (count != '0) && (!out_valid || take);

  vdec_regfile_64x64 u_low (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer),
    .write_data    (in_data[63:0]),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (out_data[63:0])
  );

  vdec_regfile_64x64 u_high (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer),
    .write_data    (in_data[127:64]),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (out_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      last_flags[write_pointer] <= in_last;
    end
  end

  // Pointers and credit count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      freed         <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
        freed        <= freed + 1'b1;
      end
      count <= count + {{ENTRY_BITS{1'b0}}, in_valid} - {{ENTRY_BITS{1'b0}}, read};
    end
  end

  // ---------------------------------------------------------------------------
  // Read register flags
  // ---------------------------------------------------------------------------

  logic head_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      head_started <= 1'b0;
    end else begin
      if (!out_valid || take) begin
        out_valid <= read;
      end
      if (take) begin
        head_started <= !out_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      out_last <= last_flags[read_pointer];
    end
  end

  assign out_first = !head_started;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  // One entry per segment in the lane. The last beat's byte count is written
  // into its segment's entry, so the beat store keeps only a last flag.
  logic [20:0]          desc_store  [DESC_PER_LANE];
  logic [4:0]           bytes_store [DESC_PER_LANE];
  logic [DESC_BITS-1:0] desc_write_pointer;
  logic [DESC_BITS-1:0] desc_read_pointer;
  logic [DESC_BITS-1:0] last_segment;

  assign last_segment = in_first ? desc_write_pointer : desc_write_pointer - 1'b1;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      desc_store[desc_write_pointer] <= in_desc;
    end
    if (in_valid && in_last) begin
      bytes_store[last_segment] <= in_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_pointer <= '0;
      desc_read_pointer  <= '0;
    end else begin
      if (in_valid && in_first) begin
        desc_write_pointer <= desc_write_pointer + 1'b1;
      end
      if (take && out_last) begin
        desc_read_pointer <= desc_read_pointer + 1'b1;
      end
    end
  end

  assign out_desc  = desc_store[desc_read_pointer];
  assign out_bytes = out_last ? bytes_store[desc_read_pointer] : 5'd16;

  assign busy = (count != '0) || out_valid;

endmodule
