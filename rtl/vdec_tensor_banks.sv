// ============================================================================
// vdec_tensor_banks.sv : eight row banks and the row metadata
// ============================================================================

module vdec_tensor_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic [36:0]  write_meta,
  output logic         write_fire,

  input  logic         read_room,
  output logic         read_valid,
  output logic [511:0] read_data,
  output logic [36:0]  read_meta
);

  // Row q lies in group q mod 2 at address q / 2, value pair j in bank
  // 4 * group + j. The writer owns group phase and the reader the other.
  // The metadata is held in flops, so the row queue is ROWS deep.
  localparam int ROWS = 32;
  localparam int INDEX_BITS = $clog2(ROWS) + 1;

  // ------------------------------------------------------------------------
  // Phase and pointers
  // ------------------------------------------------------------------------
  logic                  phase;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] occupancy_next;
  logic                  read_fire;
  logic                  has_room;
  logic                  has_rows;

  // Room and rows are kept as flags, so that the fire terms stay short
  assign write_fire     = write_valid && (phase == write_index[0]) && has_room;
  assign read_fire      = read_room && has_rows && (phase != read_index[0]);
  assign occupancy_next = (write_index + INDEX_BITS'(write_fire)) - (read_index + INDEX_BITS'(read_fire));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      read_valid  <= 1'b0;
      has_room    <= 1'b1;
      has_rows    <= 1'b0;
    end else begin
      has_room    <= occupancy_next < INDEX_BITS'(ROWS);
      has_rows    <= occupancy_next != '0;
      phase       <= !phase;
      write_index <= write_index + INDEX_BITS'(write_fire);
      read_index  <= read_index + INDEX_BITS'(read_fire);
      read_valid  <= read_fire;
    end
  end

  // ------------------------------------------------------------------------
  // Row metadata
  // ------------------------------------------------------------------------
  logic [ROWS-1:0][36:0] meta;

  always_ff @(posedge clk) begin
    if (write_fire) begin
      meta[write_index[INDEX_BITS-2:0]] <= write_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_meta <= meta[read_index[INDEX_BITS-2:0]];
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  logic [7:0]             write_address;
  logic [7:0]             read_address;
  logic                   read_group;
  logic [1:0][511:0]      group_data;

  assign write_address = 8'(write_index[INDEX_BITS-2:1]);
  assign read_address  = 8'(read_index[INDEX_BITS-2:1]);

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_group <= read_index[0];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic group_write;
    logic group_read;

    assign group_write = write_fire && (write_index[0] == g);
    assign group_read  = read_fire && (read_index[0] == g);

    for (genvar j = 0; j < 4; j++) begin : g_bank
      vdec_sram_256x128 u_bank (
        .clk        (clk),
        .enable     (group_write || group_read),
        .write      (group_write),
        .address    (group_write ? write_address : read_address),
        .write_data (write_data[j*128 +: 128]),
        .read_data  (group_data[g][j*128 +: 128])
      );
    end
  end

  assign read_data = group_data[read_group];

endmodule
