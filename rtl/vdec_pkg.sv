// ============================================================================
// vdec_pkg.sv : shared sizes and descriptor fields
// ============================================================================

package vdec_pkg;

  // Lane decode width
  localparam int VALUES_PER_CYCLE = 6;

  // Buffer depths
  localparam int SKID_ENTRIES        = 64;
  localparam int DESC_PER_LANE       = 32;
  localparam int RING_VALUES         = 1024;
  localparam int WRITER_FIFO_VALUES  = 8;
  localparam int DRAIN_PAIR_CREDITS  = 8;
  localparam int DRAIN_END_CREDITS   = 4;
  localparam int MAX_VARINT_BYTES    = 10;
  localparam int LANES               = 4;

  // Descriptor fields
  localparam int DESC_LENGTH_LSB = 0;
  localparam int DESC_LENGTH_MSB = 15;
  localparam int DESC_KIND_LSB   = 16;
  localparam int DESC_KIND_MSB   = 17;
  localparam int DESC_RESTART    = 18;
  localparam int DESC_FINAL      = 19;
  localparam int DESC_FIXED_WIDTH = 20;
  localparam int DESC_TENSOR_LSB = 32;
  localparam int DESC_TENSOR_MSB = 47;

  // Field kinds
  localparam logic [1:0] KIND_INT64  = 2'd0;
  localparam logic [1:0] KIND_SINT64 = 2'd1;
  localparam logic [1:0] KIND_DELTA  = 2'd2;
  localparam logic [1:0] KIND_FIXED  = 2'd3;

endpackage
